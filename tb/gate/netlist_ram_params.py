#!/usr/bin/env python3
"""Drop the block RAM parameters that tb/unit/wrap/ecp5_ebr_model.sv does not declare, after checking that each holds its default."""

import argparse
import json
import sys

RAMS = ("DP16KD", "PDPW16KD")


def default_of(name, value):
    # Pin multiplexers pass their pin, INITVAL words are zero, INIT_DATA is static and WID zero.
    if name.endswith("MUX"):
        return value.strip() == name[:-3]
    if name.startswith("INITVAL_"):
        return set(value) <= {"0"}
    if name == "INIT_DATA":
        return value.strip() == "STATIC"
    if name == "WID":
        return set(value) <= {"0"}
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="synthesis JSON")
    parser.add_argument("out", help="JSON without the dropped parameters")
    args = parser.parse_args()

    with open(args.netlist, encoding="utf-8") as handle:
        design = json.load(handle)
    tops = [module for module in design["modules"].values() if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        sys.exit(f"netlist_ram_params: {len(tops)} top modules in {args.netlist}")

    cells = 0
    dropped = 0
    for name, cell in tops[0]["cells"].items():
        if cell["type"] not in RAMS:
            continue
        cells += 1
        for parameter in list(cell["parameters"]):
            kept = default_of(parameter, cell["parameters"][parameter])
            if kept is False:
                sys.exit(f"netlist_ram_params: {name} has {parameter} = {cell['parameters'][parameter]}, "
                         "which the RAM model does not take")
            if kept:
                del cell["parameters"][parameter]
                dropped += 1
    if cells == 0:
        sys.exit("netlist_ram_params: no block RAM in the netlist")

    with open(args.out, "w", encoding="utf-8") as handle:
        json.dump(design, handle)
    print(f"netlist_ram_params: {cells} block RAMs, {dropped} default parameters dropped")


if __name__ == "__main__":
    main()
