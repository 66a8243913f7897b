#!/usr/bin/env python3
"""Place the ports of aoip_top on LFE5U-85F CABGA554 balls and write the LPF."""

import argparse
import json
import os
import re
import sys

DEFAULT_IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA554"

VCCIO = {"LVCMOS18": 1.8, "LVCMOS25": 2.5, "LVCMOS33": 3.3}

# BANK PLAN
BANK_VCCIO = {0: 1.8, 1: 3.3, 2: 3.3, 3: 3.3, 6: 2.5, 7: 2.5}
UNUSED_BANKS = {4}

# Balls with these functions are kept for clocks and references.
RESERVED = re.compile(r"GPLL|PCLK|VREF")

# OUTPUT SETTINGS
FAST = "DRIVE=8 SLEWRATE=FAST"
SLOW = "DRIVE=8 SLEWRATE=SLOW"


def rgmii(port, bank):
    p = f"rgmii{port}"
    phy = f"phy{port}"
    return [
        # name, bank, IO_TYPE, output settings, ball function
        (f"{p}_rxc", bank, "LVCMOS25", "", f"PCLKT{bank}_0"),
        *[(f"{p}_rxd[{i}]", bank, "LVCMOS25", "", None) for i in range(4)],
        (f"{p}_rx_ctl", bank, "LVCMOS25", "", None),
        (f"{p}_txc", bank, "LVCMOS25", FAST, None),
        *[(f"{p}_txd[{i}]", bank, "LVCMOS25", FAST, None) for i in range(4)],
        (f"{p}_tx_ctl", bank, "LVCMOS25", FAST, None),
        (f"{phy}_mdc", bank, "LVCMOS25", SLOW, None),
        (f"{phy}_mdio", bank, "LVCMOS25", SLOW + " PULLMODE=UP", None),
        (f"{phy}_reset_n", bank, "LVCMOS25", SLOW, None),
    ]


def tdm(lanes, bank, groups):
    pins = [(f"tdm_sdin[{i}]", bank, "LVCMOS33", "", None) for i in lanes]
    for g in groups:
        pins.append((f"tdm_bclk[{g}]", bank, "LVCMOS33", FAST, None))
        pins.append((f"tdm_fs[{g}]", bank, "LVCMOS33", FAST, None))
    return pins


PLAN = [
    # PHY 0 AND PHY 1
    *rgmii(0, 7),
    ("clk_25m", 6, "LVCMOS25", "", "LLC_GPLL0T_IN"),
    *rgmii(1, 6),

    # TDM AND JITTER CLEANER
    ("audio_clk", 3, "LVCMOS33", "", "PCLKT3_0"),
    *tdm(range(0, 16), 2, (0, 1)),
    *tdm(range(16, 32), 3, (2, 3)),
    ("jc_lock", 3, "LVCMOS33", "", None),
    ("ref_48k", 3, "LVCMOS33", SLOW, None),

    # HYPERRAM
    ("hr_ck", 0, "LVCMOS18", FAST, "pair"),
    ("hr_ck_n", 0, "LVCMOS18", FAST, "pair"),
    ("hr_cs_n", 0, "LVCMOS18", FAST, None),
    ("hr_reset_n", 0, "LVCMOS18", SLOW, None),
    ("hr_rwds", 0, "LVCMOS18", FAST, None),
    *[(f"hr_dq[{i}]", 0, "LVCMOS18", FAST, None) for i in range(8)],

    # HOST
    ("reset_n", 1, "LVCMOS33", "PULLMODE=UP", None),
    ("spi_sclk", 1, "LVCMOS33", "", None),
    ("spi_cs_n", 1, "LVCMOS33", "PULLMODE=UP", None),
    ("spi_mosi", 1, "LVCMOS33", "", None),
    ("spi_miso", 1, "LVCMOS33", SLOW, None),
    ("irq_n", 1, "LVCMOS33", SLOW, None),
    ("pps", 1, "LVCMOS33", SLOW, None),
]

CLOCKS = [("clk_25m", 25.0), ("audio_clk", 24.576), ("rgmii0_rxc", 125.0), ("rgmii1_rxc", 125.0)]


class PlanError(Exception):
    pass


def top_ports(path):
    """Expand every port of the top module into single bits."""
    text = re.sub(r"//[^\n]*", "", open(path, encoding="utf-8").read())
    header = re.search(r"module\s+aoip_top\s*\((.*?)\);", text, re.S)
    if not header:
        raise PlanError(f"no module aoip_top in {path}")
    ports = {}
    for item in header.group(1).split(","):
        match = re.fullmatch(r"\s*(input|output|inout)\s+(?:logic|wire)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*", item)
        if not match:
            raise PlanError(f"port declaration not understood: {item.strip()!r}")
        direction, msb, lsb, name = match.groups()
        if msb is None:
            ports[name] = direction
        else:
            for i in range(int(lsb), int(msb) + 1):
                ports[f"{name}[{i}]"] = direction
    return ports


def package_balls(iodb_path):
    if not os.path.isfile(iodb_path):
        raise PlanError(f"Trellis database not found at {iodb_path} (set TRELLIS_IODB)")
    iodb = json.load(open(iodb_path, encoding="utf-8"))
    if PACKAGE not in iodb.get("packages", {}):
        raise PlanError(f"package {PACKAGE} missing from {iodb_path}")
    metadata = {(m["row"], m["col"], m["pio"]): m for m in iodb["pio_metadata"]}
    balls = {}
    for ball, site in iodb["packages"][PACKAGE].items():
        meta = metadata.get((site["row"], site["col"], site["pio"]))
        if meta is None:
            raise PlanError(f"ball {ball} has no PIO metadata")
        balls[ball] = {
            "bank": meta["bank"], "row": site["row"], "col": site["col"],
            "pio": site["pio"], "function": meta.get("function", ""),
        }
    return balls


def edge_order(ball):
    # Along the bank edge, then the PIO letter, so pairs stay together
    info = ball[1]
    return (info["row"] + info["col"], info["pio"])


def assign(balls, overrides):
    placed = {}
    taken = {}

    def take(port, ball):
        if ball not in balls:
            raise PlanError(f"{port}: ball {ball} is not in {PACKAGE}")
        if ball in taken:
            raise PlanError(f"pin conflict: {port} and {taken[ball]} both on ball {ball}")
        taken[ball] = port
        placed[port] = ball

    # Fixed balls first: overrides, then clock and reference functions
    for port, ball in overrides.items():
        take(port, ball)
    for port, bank, _, _, function in PLAN:
        if port in placed or function in (None, "pair"):
            continue
        match = [b for b, info in balls.items() if info["function"] == function]
        if len(match) != 1:
            raise PlanError(f"{port}: function {function} found on {len(match)} balls")
        if balls[match[0]]["bank"] != bank:
            raise PlanError(f"{port}: {function} is in bank {balls[match[0]]['bank']}, plan says {bank}")
        take(port, match[0])

    # Differential-style pair on the A and B PIO of one site
    pair = [port for port, _, _, _, function in PLAN if function == "pair" and port not in placed]
    if pair:
        bank = next(b for p, b, _, _, _ in PLAN if p == pair[0])
        free = sorted((b for b in balls.items() if b[1]["bank"] == bank and b[0] not in taken
                       and not RESERVED.search(b[1]["function"])), key=edge_order)
        for (ball_a, info_a), (ball_b, info_b) in zip(free, free[1:]):
            same_site = (info_a["row"], info_a["col"]) == (info_b["row"], info_b["col"])
            if same_site and (info_a["pio"], info_b["pio"]) in (("A", "B"), ("C", "D")):
                take(pair[0], ball_a)
                take(pair[1], ball_b)
                break
        else:
            raise PlanError(f"no free true/complement pair in bank {bank} for {pair}")

    # Everything else in plan order along the edge, nearest to the bank's clock ball first
    for bank in sorted({b for _, b, _, _, _ in PLAN}):
        anchors = [balls[placed[p]] for p, b, _, _, f in PLAN if b == bank and f and "PCLK" in f and p in placed]
        free = [b for b in balls.items() if b[1]["bank"] == bank and b[0] not in taken
                and not RESERVED.search(b[1]["function"])]
        if anchors:
            anchor = anchors[0]["row"] + anchors[0]["col"]
            free.sort(key=lambda b: (abs(edge_order(b)[0] - anchor), edge_order(b)))
        else:
            free.sort(key=edge_order)
        for port, port_bank, _, _, _ in PLAN:
            if port_bank != bank or port in placed:
                continue
            if not free:
                raise PlanError(f"bank {bank} has no free ball left for {port}")
            take(port, free.pop(0)[0])
    return placed


def check(placed, balls, ports):
    plan = {p[0]: p for p in PLAN}
    missing = sorted(set(ports) - set(placed))
    extra = sorted(set(placed) - set(ports))
    if missing:
        raise PlanError(f"ports of aoip_top without a ball: {', '.join(missing)}")
    if extra:
        raise PlanError(f"placed names that are not ports of aoip_top: {', '.join(extra)}")

    voltages = {}
    for port, ball in placed.items():
        bank = balls[ball]["bank"]
        if bank in UNUSED_BANKS:
            raise PlanError(f"{port} on ball {ball} in bank {bank}, which is kept unused")
        io_type = plan[port][2]
        voltages.setdefault(bank, {}).setdefault(VCCIO[io_type], []).append(port)
    for bank, by_voltage in sorted(voltages.items()):
        if len(by_voltage) > 1:
            detail = "; ".join(f"{v} V: {', '.join(sorted(p)[:3])}" for v, p in sorted(by_voltage.items()))
            raise PlanError(f"bank voltage clash in bank {bank}: {detail}")
        voltage = next(iter(by_voltage))
        if BANK_VCCIO.get(bank) != voltage:
            raise PlanError(f"bank {bank} would need {voltage} V, the bank plan gives {BANK_VCCIO.get(bank)} V")


def write_lpf(path, placed, balls, ports):
    plan = {p[0]: p for p in PLAN}
    lines = ["# Generated by flow/make_lpf.py from the Trellis database. Do not edit.", ""]

    # The PLL outputs get their constraints from nextpnr, which derives them from the PLL settings.
    lines.append("# CLOCKS")
    for port, frequency in CLOCKS:
        lines.append(f'FREQUENCY PORT "{port}" {frequency} MHZ;')
    lines.append("")

    for title, members in [("PHY 0", lambda p: "rgmii0" in p or "phy0" in p),
                           ("PHY 1 AND OSCILLATOR", lambda p: "rgmii1" in p or "phy1" in p or p == "clk_25m"),
                           ("TDM AND JITTER CLEANER", lambda p: p.startswith(("tdm_", "audio_clk", "jc_", "ref_"))),
                           ("HYPERRAM", lambda p: p.startswith("hr_")),
                           ("HOST", lambda p: p in ("reset_n", "irq_n", "pps") or p.startswith("spi_"))]:
        lines.append(f"# {title}")
        for port, _, io_type, settings, _ in PLAN:
            if not members(port):
                continue
            extra = settings
            if ports[port] == "input":
                extra = " ".join(s for s in settings.split() if s.startswith("PULLMODE"))
            lines.append(f'LOCATE COMP "{port}" SITE "{placed[port]}";')
            lines.append(f'IOBUF PORT "{port}" IO_TYPE={io_type}{(" " + extra) if extra else ""};')
        lines.append("")
    counted = sum(1 for line in lines if line.startswith("LOCATE"))
    if counted != len(plan):
        raise PlanError(f"wrote {counted} LOCATE lines for {len(plan)} ports")
    with open(path, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines))


def write_table(path, placed, balls, ports):
    plan = {p[0]: p for p in PLAN}
    rows = sorted(placed, key=lambda p: (balls[placed[p]]["bank"], p))
    with open(path, "w", encoding="utf-8") as handle:
        handle.write(f"{'Port':<16} {'Dir':<7} {'Ball':<5} {'Bank':>4} {'VCCIO':>6}  {'IO_TYPE':<9} Function\n")
        for port in rows:
            info = balls[placed[port]]
            io_type = plan[port][2]
            handle.write(f"{port:<16} {ports[port]:<7} {placed[port]:<5} {info['bank']:>4} {VCCIO[io_type]:>5}V"
                         f"  {io_type:<9} {info['function']}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default="rtl/top/aoip_top.sv")
    parser.add_argument("--iodb", default=os.environ.get("TRELLIS_IODB", DEFAULT_IODB))
    parser.add_argument("--out", default="constraints/aoip.lpf")
    parser.add_argument("--table", default="build/flow/pins.txt")
    parser.add_argument("--override", help="JSON file of port to ball assignments taken before the plan")
    args = parser.parse_args()

    try:
        overrides = json.load(open(args.override, encoding="utf-8")) if args.override else {}
        ports = top_ports(args.top)
        balls = package_balls(args.iodb)
        placed = assign(balls, overrides)
        check(placed, balls, ports)
    except (PlanError, OSError, json.JSONDecodeError) as error:
        sys.stderr.write(f"make_lpf: {error}\n")
        return 1

    os.makedirs(os.path.dirname(args.table) or ".", exist_ok=True)
    write_lpf(args.out, placed, balls, ports)
    write_table(args.table, placed, balls, ports)
    print(f"make_lpf: {len(placed)} ports placed, {args.out} and {args.table} written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
