#!/usr/bin/env python3
"""Compare the ports and parameter defaults of one cell in two Icarus builds, the installed cell and our model."""

import re
import sys

SCOPE = re.compile(r'^S_\S+ \.scope module, "(\S+)" "(\S+)" \d+ \d+;$')
PORT = re.compile(r'^\s+\.port_info (\d+) /(INPUT|OUTPUT|INOUT) (\d+) "(\S+)";$')
PARAM = re.compile(r'^P_\S+ \.param/(\w+) "(\S+)" ([01]) \d+ \d+, (.+);$')


def read_cell(path, cell):
    ports, parameters = [], {}
    inside = False
    found = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip('\n')
            if line.startswith('S_'):
                # Only the root scope of the cell counts, never an instance inside it
                match = SCOPE.match(line)
                inside = bool(match) and match.group(1) == cell and match.group(2) == cell
                found = found or inside
                continue
            if not inside:
                continue
            if '.port_info' in line:
                match = PORT.match(line)
                if not match:
                    sys.exit(f'{path}:{number}: port line not understood: {line}')
                if int(match.group(1)) != len(ports):
                    sys.exit(f'{path}:{number}: port {match.group(1)} out of order')
                ports.append((match.group(2), int(match.group(3)), match.group(4)))
            elif '.param/' in line:
                match = PARAM.match(line)
                if not match:
                    sys.exit(f'{path}:{number}: parameter line not understood: {line}')
                if match.group(3) == '0':
                    parameters[match.group(2)] = (match.group(1), match.group(4))
    if not found:
        sys.exit(f'{path}: no root scope of module {cell}')
    if not ports:
        sys.exit(f'{path}: module {cell} has no ports')
    return ports, parameters


def main():
    if len(sys.argv) != 4:
        sys.exit('usage: compare_cells.py INSTALLED.vvp MODEL.vvp CELL')
    installed_path, model_path, cell = sys.argv[1:]
    installed_ports, installed_parameters = read_cell(installed_path, cell)
    model_ports, model_parameters = read_cell(model_path, cell)
    errors = []

    # PORTS
    if len(installed_ports) != len(model_ports):
        errors.append(f'{len(installed_ports)} ports installed, {len(model_ports)} in the model')
    for index, (installed, model) in enumerate(zip(installed_ports, model_ports)):
        if installed != model:
            errors.append(f'port {index}: installed {" ".join(map(str, installed))}, model {" ".join(map(str, model))}')

    # PARAMETERS
    if not model_parameters:
        errors.append('the model has no parameters')
    for name, value in sorted(model_parameters.items()):
        if name not in installed_parameters:
            errors.append(f'parameter {name} is not in the installed cell')
        elif installed_parameters[name] != value:
            errors.append(f'parameter {name}: installed default {installed_parameters[name][1]}, model {value[1]}')
    only_installed = sorted(set(installed_parameters) - set(model_parameters))

    for error in errors:
        print(f'FAIL {cell}: {error}')
    print(f'{cell}: {len(installed_ports)} ports, {len(model_parameters)} parameters of the model checked, '
          f'{len(only_installed)} only in the installed cell ({summary(only_installed)})')
    sys.exit(1 if errors else 0)


def summary(names):
    # The installed cells carry 64 INITVAL words and a routing parameter per pin
    groups = {}
    for name in names:
        key = 'INITVAL_xx' if name.startswith('INITVAL_') else '*MUX' if name.endswith('MUX') else name
        groups[key] = groups.get(key, 0) + 1
    return ', '.join(key if count == 1 else f'{count} {key}' for key, count in sorted(groups.items()))


if __name__ == '__main__':
    main()
