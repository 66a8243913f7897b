#!/usr/bin/env python3
"""Write one bad input for flow/check_crossings.py from a good route, list or specification."""

import argparse
import json
import re
import sys


def load(path):
    return json.load(open(path, encoding="utf-8"))


def save(data, path):
    with open(path, "w", encoding="utf-8") as handle:
        json.dump(data, handle)


def remove_stage(args):
    """Take the second flop out of a synchronizer and feed its loads from the first."""
    design = load(args.routed)
    cells = design["modules"]["top"]["cells"]
    nets = design["modules"]["top"]["netnames"]
    first = [name for name in cells if re.match(args.first, name) and cells[name]["type"] == "TRELLIS_FF"]
    if len(first) != 1:
        sys.exit(f"make_bad: {len(first)} flops match {args.first}")
    first_q = cells[first[0]]["connections"]["Q"][0]
    second = [name for name, cell in cells.items() if cell["type"] == "TRELLIS_FF"
              and first_q in cell["connections"].get("M", []) + cell["connections"].get("DI", [])]
    if len(second) != 1:
        sys.exit(f"make_bad: {first[0]} feeds {len(second)} flops")
    second_q = cells[second[0]]["connections"]["Q"][0]
    del cells[second[0]]
    for cell in cells.values():
        for port, bits in cell["connections"].items():
            cell["connections"][port] = [first_q if bit == second_q else bit for bit in bits]
    for name in [name for name, net in nets.items() if second_q in net["bits"]]:
        del nets[name]
    save(design, args.out)

    report = load(args.report)
    for net in report["detailed_net_timings"]:
        net["endpoints"] = [endpoint for endpoint in net["endpoints"] if endpoint["cell"] != second[0]]
    report["detailed_net_timings"] = [net for net in report["detailed_net_timings"]
                                      if net["endpoints"] and net["driver"] != second[0]]
    save(report, args.out_report)
    print(f"removed {second[0]}, second stage after {first[0]}")


def set_parameter(args):
    design = load(args.routed)
    cells = design["modules"]["top"]["cells"]
    if args.cell not in cells or args.parameter not in cells[args.cell]["parameters"]:
        sys.exit(f"make_bad: no parameter {args.parameter} on {args.cell}")
    old = cells[args.cell]["parameters"][args.parameter]
    if args.text:
        cells[args.cell]["parameters"][args.parameter] = args.value
    else:
        cells[args.cell]["parameters"][args.parameter] = format(int(args.value), "032b")
        old = int(old, 2)
    save(design, args.out)
    print(f"{args.cell} {args.parameter}: {old} -> {args.value}")


def drop_entry(args):
    data = load(args.list)
    kept = [entry for entry in data["crossings"] if entry["name"] != args.name]
    if len(kept) != len(data["crossings"]) - 1:
        sys.exit(f"make_bad: no crossing named {args.name}")
    data["crossings"] = kept
    save(data, args.out)


def edit_entry(args):
    data = load(args.list)
    entry = next((entry for entry in data["crossings"] if entry["name"] == args.name), None)
    if entry is None or (args.field not in entry and args.rename):
        sys.exit(f"make_bad: no crossing {args.name} with field {args.field}")
    if args.rename:
        entry[args.rename] = entry.pop(args.field)
    else:
        entry[args.field] = args.value
    save(data, args.out)


def drop_section(args):
    report = load(args.report)
    del report[args.section]
    save(report, args.out)


def raise_delay(args):
    report = load(args.report)
    done = 0
    for net in report["detailed_net_timings"]:
        for endpoint in net["endpoints"]:
            if re.match(args.cell, endpoint["cell"]) and net["event"] == args.launch and done == 0:
                endpoint["delay"] = [value + args.ns for value in endpoint["delay"]]
                done = 1
                print(f"{endpoint['cell']}.{endpoint['port']} later by {args.ns} ns")
    if not done:
        sys.exit(f"make_bad: no endpoint matches {args.cell}")
    save(report, args.out)


def break_event(args):
    report = load(args.report)
    report["detailed_net_timings"][0]["endpoints"][0]["event"] = "rising edge of " + args.clock
    save(report, args.out)


def spec_table(args):
    """The specification with the list's table in it, or with one of its bounds changed."""
    text = open(args.spec, encoding="utf-8").read()
    if ".. list-table:: Crossing bounds" not in text:
        text += "\n" + open(args.table, encoding="utf-8").read()
    if args.change:
        lines = text.splitlines()
        start = lines.index(".. list-table:: Crossing bounds")
        row = next(i for i in range(start, len(lines)) if lines[i] == f"   * - {args.change}")
        lines[row + 4] = lines[row + 4].replace("≤", "≤ 2 x", 1)
        text = "\n".join(lines) + "\n"
    with open(args.out, "w", encoding="utf-8") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("remove-stage")
    command.add_argument("--routed", required=True)
    command.add_argument("--report", required=True)
    command.add_argument("--first", required=True, help="pattern of the first stage flop")
    command.add_argument("--out", required=True)
    command.add_argument("--out-report", required=True)
    command.set_defaults(run=remove_stage)

    command = commands.add_parser("set-parameter")
    command.add_argument("--routed", required=True)
    command.add_argument("--cell", required=True)
    command.add_argument("--parameter", required=True)
    command.add_argument("--value", required=True)
    command.add_argument("--text", action="store_true", help="store the value as text, not as a number")
    command.add_argument("--out", required=True)
    command.set_defaults(run=set_parameter)

    command = commands.add_parser("drop-entry")
    command.add_argument("--list", required=True)
    command.add_argument("--name", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=drop_entry)

    command = commands.add_parser("edit-entry")
    command.add_argument("--list", required=True)
    command.add_argument("--name", required=True)
    command.add_argument("--field", required=True)
    command.add_argument("--value")
    command.add_argument("--rename")
    command.add_argument("--out", required=True)
    command.set_defaults(run=edit_entry)

    command = commands.add_parser("drop-section")
    command.add_argument("--report", required=True)
    command.add_argument("--section", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=drop_section)

    command = commands.add_parser("raise-delay")
    command.add_argument("--report", required=True)
    command.add_argument("--cell", required=True)
    command.add_argument("--ns", type=float, required=True)
    command.add_argument("--launch", required=True, help="clock event that launches the path, such as posedge clk_tx")
    command.add_argument("--out", required=True)
    command.set_defaults(run=raise_delay)

    command = commands.add_parser("break-event")
    command.add_argument("--report", required=True)
    command.add_argument("--clock", default="clk_core")
    command.add_argument("--out", required=True)
    command.set_defaults(run=break_event)

    command = commands.add_parser("spec-table")
    command.add_argument("--spec", required=True)
    command.add_argument("--table", required=True)
    command.add_argument("--change", help="crossing whose bound is changed")
    command.add_argument("--out", required=True)
    command.set_defaults(run=spec_table)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
