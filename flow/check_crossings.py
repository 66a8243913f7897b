#!/usr/bin/env python3
"""Check every clock crossing of a routed design against the crossing list and its bounds."""

import argparse
import collections
import json
import math
import os
import re
import sys


class CheckError(Exception):
    """The check cannot run: a missing file or section, or an input it does not understand."""


# ROUTED NETLIST
# Ports through which a value passes combinationally, by cell type. A DPRAM read port is
# combinational from its address only, because its stored word is a source of the write clock.
COMBINATIONAL = {
    "TRELLIS_COMB": ("A", "B", "C", "D", "M", "FCI", "FXA", "FXB", "F1", "DI0", "DI1"),
    "TRELLIS_RAMW": ("A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1"),
}
DPRAM_READ_ADDRESS = ("A", "B", "C", "D")
FF_DATA_PORTS = ("DI", "M", "CE")
DPRAM_WRITE_PORTS = ("WD", "WAD0", "WAD1", "WAD2", "WAD3", "WRE")
IOLOGIC_INPUTS = ("TXDATA0", "TXDATA1", "TSDATA0", "CE", "LSR", "PADDI", "DI")
IOLOGIC_OUTPUTS = ("RXDATA0", "RXDATA1", "INFF")
IO_LOGIC = ("IOLOGIC", "SIOLOGIC")
CONSTANT_NETS = ("$PACKER_GND_NET", "$PACKER_VCC_NET")
KNOWN_CELLS = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "DCCA",
               "EHXPLLL")


def is_dpram(cell):
    return cell["type"] == "TRELLIS_COMB" and cell["parameters"].get("MODE") == "DPRAM"


class Netlist:
    def __init__(self, path):
        if not os.path.isfile(path):
            raise CheckError(f"missing {path}")
        try:
            design = json.load(open(path, encoding="utf-8"))
            top = design["modules"]["top"]
            self.cells = top["cells"]
            self.nets = top["netnames"]
            self.settings = top.get("settings", {})
        except (json.JSONDecodeError, KeyError, TypeError, AttributeError) as error:
            raise CheckError(f"{path}: not a routed nextpnr netlist ({error})") from None
        self.path = path
        self.net_name = {}
        for name, net in self.nets.items():
            for bit in net["bits"]:
                if isinstance(bit, int) and (bit not in self.net_name or not net.get("hide_name", 0)):
                    self.net_name[bit] = name
        self.driver = {}
        self.sinks = collections.defaultdict(list)
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                direction = cell["port_directions"].get(port)
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if direction == "output":
                        self.driver[bit] = (name, port)
                    else:
                        self.sinks[bit].append((name, port))
        if not any(cell["type"] == "TRELLIS_FF" for cell in self.cells.values()):
            raise CheckError(f"{path}: no flops, not a packed ECP5 design")
        # A cell type whose timing arcs are not modelled here could carry a crossing unseen
        unknown = sorted({cell["type"] for cell in self.cells.values()} - set(KNOWN_CELLS))
        if unknown:
            raise CheckError(f"{path}: cell type {unknown[0]} is not understood by this check")
        unplaced = [name for name, cell in self.cells.items() if "NEXTPNR_BEL" not in cell["attributes"]]
        if unplaced:
            raise CheckError(f"{path}: {len(unplaced)} cells are not placed, such as {unplaced[0]}")

    def net(self, cell_name, port):
        bits = self.cells[cell_name]["connections"].get(port, [])
        return bits[0] if bits and isinstance(bits[0], int) else None

    def is_constant(self, bit):
        return bit is None or self.net_name.get(bit) in CONSTANT_NETS

    def routed(self, bit):
        name = self.net_name.get(bit)
        return bool(name and self.nets[name].get("attributes", {}).get("ROUTING"))

    def clock(self, cell_name, port=None):
        """Clock net name and edge of a sequential cell, or of one port of a block RAM."""
        cell = self.cells[cell_name]
        kind = cell["type"]
        params = cell["parameters"]
        if kind == "TRELLIS_FF":
            clock_port, inverted = "CLK", params.get("CLKMUX") == "INV"
        elif is_dpram(cell):
            clock_port, inverted = "WCK", params.get("WCKMUX") == "INV"
        elif kind in ("IOLOGIC", "SIOLOGIC"):
            clock_port = "CLK"
            inverted = params.get("CLKIMUX" if port in IOLOGIC_OUTPUTS + ("PADDI", "DI") else "CLKOMUX") == "INV"
        elif kind == "DP16KD":
            side = "A" if re.match(r"(DI|DO|AD|CE|WE|OCE|RST|CS)A", port or "") else "B"
            clock_port, inverted = "CLK" + side, params.get(f"CLK{side}MUX") == "INV"
        else:
            return None
        bit = self.net(cell_name, clock_port)
        if bit is None:
            raise CheckError(f"{cell_name}: sequential cell without a clock")
        return self.net_name[bit], "negedge" if inverted else "posedge"

    def sequential_inputs(self, cell_name):
        """Inputs of a cell that a clock captures, each with its role."""
        cell = self.cells[cell_name]
        kind = cell["type"]
        if kind == "TRELLIS_FF":
            ports = [(port, "data") for port in FF_DATA_PORTS] + [("LSR", "reset")]
        elif is_dpram(cell):
            ports = [(port, "data") for port in DPRAM_WRITE_PORTS]
        elif kind in ("IOLOGIC", "SIOLOGIC"):
            ports = [(port, "reset" if port == "LSR" else "data") for port in IOLOGIC_INPUTS]
        elif kind == "DP16KD":
            ports = [(port, "data") for port, direction in cell["port_directions"].items()
                     if direction == "input" and not port.startswith("CLK")]
        else:
            return []
        return [(port, role) for port, role in ports if not self.is_constant(self.net(cell_name, port))]

    def flop_d(self, cell_name):
        """The net on the data input of a flop, whichever of DI and M carries it."""
        for port in ("M", "DI"):
            bit = self.net(cell_name, port)
            if bit is not None:
                return port, bit
        return None, None

    def io_register(self, cell_name, mode):
        """Whether a cell is an I/O cell with its input (FF.INREGMODE) or output (OUTREG.OUTREGMODE) flop in use."""
        cell = self.cells[cell_name]
        return cell["type"] in IO_LOGIC and cell["parameters"].get(mode, "").strip() == "FF"

    def parameter(self, cell_name, name):
        value = self.cells[cell_name]["parameters"].get(name)
        if value is None:
            raise CheckError(f"{cell_name}: no parameter {name}")
        value = value.strip()
        return int(value, 2) if re.fullmatch(r"[01]+", value) else value


# CLOCK DOMAINS
class Domains:
    """Which clocks, pins and PLL lock outputs launch the value on each net."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.launch = collections.defaultdict(set)
        cells = netlist.cells
        work = []
        for name, cell in cells.items():
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) != "output" or not bits or not isinstance(bits[0], int):
                    continue
                domain = self.source_domain(name, port)
                if domain is not None:
                    self.launch[bits[0]].add(domain)
                    work.append(bits[0])

        # Through combinational cells until nothing changes
        while work:
            bit = work.pop()
            for sink, port in netlist.sinks.get(bit, ()):
                if port not in self.passes(sink):
                    continue
                for out_port, out_bits in cells[sink]["connections"].items():
                    if cells[sink]["port_directions"].get(out_port) != "output" or not out_bits:
                        continue
                    out = out_bits[0]
                    if not isinstance(out, int) or self.launch[bit] <= self.launch[out]:
                        continue
                    self.launch[out] |= self.launch[bit]
                    work.append(out)

    def passes(self, cell_name):
        cell = self.netlist.cells[cell_name]
        if is_dpram(cell):
            return DPRAM_READ_ADDRESS
        return COMBINATIONAL.get(cell["type"], ())

    def source_domain(self, name, port):
        netlist = self.netlist
        cell = netlist.cells[name]
        kind = cell["type"]
        if kind == "TRELLIS_FF" and port == "Q":
            return netlist.clock(name)[0]
        if is_dpram(cell) and port == "F":
            return netlist.clock(name)[0]
        if kind in ("IOLOGIC", "SIOLOGIC") and port in IOLOGIC_OUTPUTS:
            return netlist.clock(name, port)[0]
        if kind == "DP16KD" and port.startswith("DO"):
            return netlist.clock(name, port)[0]
        if kind == "TRELLIS_IO" and port == "O":
            return "pin"
        if kind == "EHXPLLL" and port == "LOCK":
            return "pll_lock"
        return None

    def two_clock_rams(self):
        """Block RAMs whose two ports run on different clocks, which carry data between them."""
        netlist = self.netlist
        found = []
        for name, cell in netlist.cells.items():
            if cell["type"] == "DP16KD":
                clocks = {netlist.net_name[bit] for bit in (netlist.net(name, "CLKA"), netlist.net(name, "CLKB"))
                          if bit is not None}
                if len(clocks) > 1:
                    found.append(f"block RAM {name} has ports on {' and '.join(sorted(clocks))}")
        return found

    def crossing_inputs(self):
        """Every captured input whose value comes from another clock, a pin or a PLL lock."""
        netlist = self.netlist
        found = []
        for name in netlist.cells:
            for port, role in netlist.sequential_inputs(name):
                own = netlist.clock(name, port)[0]
                foreign = self.launch.get(netlist.net(name, port), set()) - {own}
                if foreign:
                    found.append((name, port, role, own, foreign))
        return found

    def starts(self, cell_name, port, domain):
        """Cells of one domain that launch a value into a captured input."""
        netlist = self.netlist
        seen = set()
        starts = set()
        stack = [netlist.net(cell_name, port)]
        while stack:
            bit = stack.pop()
            if bit is None or bit in seen or domain not in self.launch.get(bit, ()):
                continue
            seen.add(bit)
            if bit not in netlist.driver:
                continue
            driver, driver_port = netlist.driver[bit]
            if self.source_domain(driver, driver_port) == domain:
                starts.add(driver)
            for in_port in self.passes(driver):
                stack.append(netlist.net(driver, in_port))
        return starts


def reset_chains(netlist, flops):
    """Flops reset by one net and chained data input to output, keyed by each flop.

    Returns the first flop of its chain and the chain's length for every flop given."""
    by_reset = collections.defaultdict(set)
    for name in flops:
        by_reset[netlist.net(name, "LSR")].add(name)
    result = {}
    for members in by_reset.values():
        previous = {}
        for name in members:
            _, bit = netlist.flop_d(name)
            driver = netlist.driver.get(bit, (None, None))[0] if bit is not None else None
            if driver in members and driver != name:
                previous[name] = driver
        for name in members:
            chain = [name]
            while chain[-1] in previous and previous[chain[-1]] not in chain:
                chain.append(previous[chain[-1]])
            first = chain[-1]
            length = 1
            following = {v: k for k, v in previous.items()}
            walker = first
            while walker in following:
                walker = following[walker]
                length += 1
            result[name] = (first, length)
    return result


def stage_output(netlist, name):
    """The output of a first stage: INFF for an I/O cell's input register, else Q."""
    return "INFF" if netlist.cells[name]["type"] in IO_LOGIC else "Q"


def half_cycle(first_clock, second_clock):
    """Whether a first stage on the falling edge feeds a second stage on the rising edge of its clock."""
    return first_clock[1] == "negedge" and second_clock == (first_clock[0], "posedge")


def sync_depth(netlist, name):
    """Flops in a row from a first stage, each the only load of the one before.

    A first stage in an I/O cell is its input register, whose output is INFF. A first stage on
    the falling edge may feed a second stage on the rising edge of the same clock."""
    output = stage_output(netlist, name)
    clock = netlist.clock(name, output)
    depth = 1
    seen = {name}
    while True:
        loads = netlist.sinks.get(netlist.net(name, output), [])
        output = "Q"
        if len(loads) != 1:
            return depth
        load, port = loads[0]
        if netlist.cells[load]["type"] != "TRELLIS_FF" or port not in ("M", "DI") or load in seen:
            return depth
        load_clock = netlist.clock(load)
        if load_clock != clock:
            if depth != 1 or not half_cycle(clock, load_clock):
                return depth
            clock = load_clock
        seen.add(load)
        name = load
        depth += 1


# ROUTED DELAYS
EVENT = re.compile(r"(?:(posedge|negedge) (\S+)|<async>)")


class Report:
    """Arrival times at each timing endpoint from nextpnr's detailed timing report."""

    def __init__(self, path, netlist):
        if not os.path.isfile(path):
            raise CheckError(f"missing {path}")
        try:
            report = json.load(open(path, encoding="utf-8"))
        except json.JSONDecodeError as error:
            raise CheckError(f"{path}: not JSON ({error})") from None
        if not isinstance(report, dict) or "detailed_net_timings" not in report:
            raise CheckError(f"{path}: no detailed_net_timings section (run nextpnr with --detailed-timing-report)")
        self.arrivals = collections.defaultdict(list)
        self.crossing = set()
        for index, net in enumerate(report["detailed_net_timings"]):
            where = f"{path}: detailed_net_timings[{index}]"
            if not isinstance(net, dict) or not {"net", "driver", "port", "event", "endpoints"} <= set(net):
                raise CheckError(f"{where} not understood")
            if not EVENT.fullmatch(str(net["event"])):
                raise CheckError(f"{where}: event {net['event']!r} not understood")
            for endpoint in net["endpoints"]:
                if not isinstance(endpoint, dict) or set(endpoint) != {"cell", "port", "event", "delay"}:
                    raise CheckError(f"{where}: endpoint {endpoint!r} not understood")
                match = EVENT.fullmatch(str(endpoint["event"]))
                delay = endpoint["delay"]
                if not match or not isinstance(delay, list) or len(delay) != 2 \
                        or not all(isinstance(value, (int, float)) and math.isfinite(value) for value in delay):
                    raise CheckError(f"{where}: endpoint {endpoint!r} not understood")
                if endpoint["cell"] not in netlist.cells:
                    raise CheckError(f"{where}: cell {endpoint['cell']} is not in {netlist.path}, "
                                     "so the report belongs to another design")
                self.arrivals[(endpoint["cell"], endpoint["port"])].append(
                    (match.group(2), float(delay[0]), float(delay[1])))
            # The report names the launching clock of a net's first row only
            first = net["endpoints"][0] if net["endpoints"] else None
            if first:
                launch = EVENT.fullmatch(net["event"]).group(2)
                capture = EVENT.fullmatch(first["event"]).group(2)
                if capture is not None and launch != capture:
                    self.crossing.add((first["cell"], first["port"]))
        if not self.arrivals:
            raise CheckError(f"{path}: detailed_net_timings is empty")

    def arrival(self, cell, port, clock):
        """Earliest and latest arrival at an input captured by a clock, and whether the pin
        has paths from more than one launching clock, which the report does not tell apart."""
        rows = [row for row in self.arrivals.get((cell, port), []) if row[0] == clock]
        if not rows:
            return None
        return min(row[1] for row in rows), max(row[2] for row in rows), len(rows) > 1


class CellTiming:
    """Setup and hold of slice flops, the DPRAM write-to-read delay, pad buffers and I/O registers
    from the Trellis database."""

    def __init__(self, path):
        if not os.path.isfile(path):
            raise CheckError(f"missing Trellis timing database {path}")
        try:
            cells = json.load(open(path, encoding="utf-8"))
            self.setup = {}
            self.hold = {}
            for row in cells["SLOGICB"]:
                if row["type"] == "SetupHold":
                    pin = re.sub(r"\d$", "", row["pin"])
                    self.setup[pin] = max(self.setup.get(pin, 0), row["setup"][2] / 1000)
                    self.hold[pin] = max(self.hold.get(pin, 0), row["hold"][2] / 1000)
            self.write_to_read = max(row["rising"][2] / 1000 for row in cells["SDPRAME"]
                                     if row["type"] == "IOPath" and row["from_pin"] == "WCK")
            # Pad buffers, which nextpnr leaves out of the arrival at and from an I/O cell
            self.pad_in = {}
            self.pad_out = {}
            self.pad_in_least = {}
            self.pad_out_least = {}
            for key, rows in cells.items():
                match = re.fullmatch(r"PIO:IOTYPE=(\w+)", key)
                for row in rows if match else ():
                    least = min(row["rising"][0], row["falling"][0]) / 1000 if row["type"] == "IOPath" else None
                    if row["type"] == "IOPath" and (row["from_pin"], row["to_pin"]) == ("PAD", "PADDI"):
                        self.pad_in[match.group(1)] = max(row["rising"][2], row["falling"][2]) / 1000
                        self.pad_in_least[match.group(1)] = least
                    if row["type"] == "IOPath" and (row["from_pin"], row["to_pin"]) == ("PADDO", "PAD"):
                        self.pad_out[match.group(1)] = max(row["rising"][2], row["falling"][2]) / 1000
                        self.pad_out_least[match.group(1)] = least

            # I/O registers, whose paths to and from the pad nextpnr does not report
            self.input_register = {}
            for row in cells.get("IOLOGIC:MODE=IREG", []):
                if row["type"] == "SetupHold" and row["pin"] == "DI":
                    self.input_register = {"setup": row["setup"][2] / 1000, "hold": row["hold"][2] / 1000}
            self.output_register = None
            for row in cells.get("IOLOGIC:MODE=OREG", []):
                if row["type"] == "IOPath" and (row["from_pin"], row["to_pin"]) == ("CLK", "IOLDO"):
                    self.output_register = (min(row["rising"][0], row["falling"][0]) / 1000,
                                            max(row["rising"][2], row["falling"][2]) / 1000)
        except (json.JSONDecodeError, KeyError, TypeError, ValueError) as error:
            raise CheckError(f"{path}: not understood ({error})") from None
        for pin in ("DI", "M", "CE", "LSR"):
            if pin not in self.setup:
                raise CheckError(f"{path}: no setup figure for flop pin {pin}")
        self.path = path

    def pad(self, netlist, cell, direction, least=False):
        io_type = netlist.cells[cell]["attributes"].get("IO_TYPE")
        if direction == "in":
            table = self.pad_in_least if least else self.pad_in
        else:
            table = self.pad_out_least if least else self.pad_out
        if io_type not in table:
            raise CheckError(f"{self.path}: no pad delay for {cell} ({io_type})")
        return table[io_type]

    def pad_to_register(self, netlist, pin):
        """Earliest and latest arrival from the pad at a pin's input register, and its setup and hold."""
        if not self.input_register:
            raise CheckError(f"{self.path}: no setup figure for the I/O input register (IOLOGIC:MODE=IREG)")
        return (self.pad(netlist, pin, "in", least=True), self.pad(netlist, pin, "in"),
                self.input_register["setup"], self.input_register["hold"])

    def register_to_pad(self, netlist, pin):
        """Earliest and latest time from the clock edge at a pin's output register to its pad."""
        if self.output_register is None:
            raise CheckError(f"{self.path}: no clock-to-out figure for the I/O output register (IOLOGIC:MODE=OREG)")
        return (self.output_register[0] + self.pad(netlist, pin, "out", least=True),
                self.output_register[1] + self.pad(netlist, pin, "out"))


# SPECIFICATION TABLES
def list_tables(text):
    """Every list-table of an RST text as (section, title, rows), each row a list of cells."""
    lines = text.splitlines()
    tables = []
    section = ""
    index = 0
    while index < len(lines):
        line = lines[index]
        if index + 1 < len(lines) and re.fullmatch(r"(-+|~+|\^+|=+)", lines[index + 1]) and line.strip():
            section = line.strip()
        match = re.match(r"\.\. list-table::(.*)$", line)
        if not match:
            index += 1
            continue
        title = match.group(1).strip()
        index += 1
        rows = []
        while index < len(lines) and (lines[index].startswith("   ") or not lines[index].strip()):
            row_line = lines[index]
            if re.match(r"   \* -( |$)", row_line):
                rows.append([row_line[7:].strip()])
            elif re.match(r"     -( |$)", row_line):
                if not rows:
                    raise CheckError(f"line {index + 1}: table cell before the first row")
                rows[-1].append(row_line[7:].strip())
            elif row_line.startswith("       ") and rows:
                rows[-1][-1] = (rows[-1][-1] + " " + row_line.strip()).strip()
            elif row_line.strip() and not row_line.strip().startswith(":"):
                raise CheckError(f"line {index + 1}: table line not understood: {row_line!r}")
            index += 1
        tables.append((section, title, rows))
    return tables


def spec_clocks(text):
    """The Clocks table: each clock with its frequency, tolerance, phase and source."""
    tables = [rows for section, title, rows in list_tables(text) if section == "Clocks" and not title]
    if len(tables) != 1:
        raise CheckError(f"specification: {len(tables)} untitled tables under Clocks, expected 1")
    rows = tables[0]
    if rows[0] != ["Clock", "Frequency", "Source"]:
        raise CheckError(f"specification: Clocks table header {rows[0]} not understood")
    clocks = {}
    for row in rows[1:]:
        if len(row) != 3:
            raise CheckError(f"specification: Clocks row {row} not understood")
        names = re.findall(r"``(clk_\w+)``", row[0])
        match = re.fullmatch(r"([\d.]+) MHz(?:, (\d+)° and (\d+)°| ±(\d+) ppm)?", row[1])
        if not names or not match or re.sub(r"``clk_\w+``|,|\s", "", row[0]):
            raise CheckError(f"specification: Clocks row {row} not understood")
        phases = [int(match.group(2)), int(match.group(3))] if match.group(2) else [0] * len(names)
        if len(phases) != len(names):
            raise CheckError(f"specification: Clocks row {row} gives {len(phases)} phases for {len(names)} clocks")
        source = row[2]
        fed = re.search(r"fed from PLL (\d) ``(CLK\w+)`` \(([\d.]+) MHz\)", source)
        own = re.sub(r"fed from PLL \d ``CLK\w+`` \([\d.]+ MHz\)", "", source)
        pll = re.match(r"PLL (\d)\b", own)
        ports = re.findall(r"``(CLK\w+)``", own)
        if pll and ports and len(ports) != len(names):
            raise CheckError(f"specification: Clocks row {row} names {len(ports)} outputs for {len(names)} clocks")
        reference = re.search(r"from the ([\d.]+) MHz oscillator", own)
        vco = re.search(r"VCO ([\d.]+) MHz", own)
        for position, name in enumerate(names):
            clocks[name] = {
                "mhz": float(match.group(1)),
                "ppm": float(match.group(4) or 0),
                "phase": phases[position],
                "pll": int(pll.group(1)) if pll else None,
                "port": ports[position] if pll and ports else None,
                "fed": (int(fed.group(1)), fed.group(2), float(fed.group(3))) if fed else None,
                "reference": float(reference.group(1)) if reference else None,
                "vco": float(vco.group(1)) if vco else None,
            }
    return clocks


def period(clocks, name):
    if name not in clocks:
        raise CheckError(f"clock {name} is not in the specification's Clocks table")
    clock = clocks[name]
    return 1000.0 / (clock["mhz"] * (1 + clock["ppm"] * 1e-6))


# PLL SETTINGS
def check_plls(netlist, clocks, lpf_path):
    """Compare each clock's PLL output, frequency and phase with the Clocks table."""
    plls = [name for name, cell in netlist.cells.items() if cell["type"] == "EHXPLLL"]
    lines = []
    failures = []

    def source_of(bit):
        # Through global buffers back to a PLL output or a pin
        while bit in netlist.driver:
            cell, port = netlist.driver[bit]
            kind = netlist.cells[cell]["type"]
            if kind == "DCCA":
                bit = netlist.net(cell, "CLKI")
                continue
            return cell, port, kind
        return None, None, None

    index = {}
    for name in plls:
        cell, _, kind = source_of(netlist.net(name, "CLKI"))
        if kind == "TRELLIS_IO":
            index[name] = 0
    for name in plls:
        cell, _, kind = source_of(netlist.net(name, "CLKI"))
        if kind == "EHXPLLL" and index.get(cell) == 0:
            index[name] = 1
    if sorted(index.values()) != list(range(len(plls))):
        raise CheckError(f"cannot tell PLL 0 from PLL 1 among {plls}")
    by_index = {number: name for name, number in index.items()}

    lpf_mhz = {}
    if os.path.isfile(lpf_path):
        for match in re.finditer(r'FREQUENCY PORT "([^"]+)" ([\d.]+) MHZ;', open(lpf_path, encoding="utf-8").read()):
            lpf_mhz[match.group(1)] = float(match.group(2))
    else:
        raise CheckError(f"missing {lpf_path}")

    def output(pll, port, reference):
        p = lambda key: netlist.parameter(pll, key)
        if p("FEEDBK_PATH") != "CLKOP":
            raise CheckError(f"{pll}: feedback {p('FEEDBK_PATH')} not understood")
        vco = reference / p("CLKI_DIV") * p("CLKFB_DIV") * p("CLKOP_DIV")
        divide = p(f"{port}_DIV")
        steps = (p(f"{port}_CPHASE") - (divide - 1)) * 8 + p(f"{port}_FPHASE")
        phase = steps * 45.0 / divide % 360
        return vco, vco / divide, phase, p(f"{port}_ENABLE") == "ENABLED"

    references = {}
    pll0 = by_index.get(0)
    pin, _, _ = source_of(netlist.net(pll0, "CLKI"))
    pin_name = pin.replace("$tr_io", "") if pin else None
    for name, clock in sorted(clocks.items()):
        bit = next((b for b, n in netlist.net_name.items() if n == name), None)
        if bit is None:
            failures.append(f"clock {name} of the Clocks table is not in the netlist")
            continue
        cell, port, kind = source_of(bit)
        if clock["pll"] is None:
            ok = kind == "TRELLIS_IO"
            lines.append(f"{name:<11} pin {cell or '?':<24} {'':>30}  {'PASS' if ok else 'FAIL'}")
            if not ok:
                failures.append(f"{name} should come from a pin, comes from {cell}.{port}")
            continue
        pll = by_index.get(clock["pll"])
        if kind != "EHXPLLL" or cell != pll:
            failures.append(f"{name} should come from PLL {clock['pll']}, comes from {cell}.{port}")
            continue
        if clock["pll"] == 0:
            if clock["reference"] is not None:
                references[0] = clock["reference"]
            reference = references.get(0) or lpf_mhz.get(pin_name)
        else:
            fed = clock["fed"]
            source_cell, source_port, _ = source_of(netlist.net(pll, "CLKI"))
            if fed is None or by_index.get(fed[0]) != source_cell or source_port != fed[1]:
                failures.append(f"PLL {clock['pll']} should be fed from {fed}, is fed from {source_cell}.{source_port}")
                continue
            reference = output(source_cell, source_port, references.get(0) or lpf_mhz.get(pin_name))[1]
            feed_ok = abs(reference - fed[2]) <= 1e-6
            if not feed_ok:
                failures.append(f"PLL {clock['pll']} is fed at {reference:.3f} MHz, the table says {fed[2]}")
            feed_line = (f"PLL {clock['pll']} in  PLL {fed[0]} {source_port:<7} {reference:8.3f} MHz"
                         f"{'':>27}  {'PASS' if feed_ok else 'FAIL'}")
            if feed_line not in lines:
                lines.append(feed_line)
        if reference is None:
            raise CheckError(f"no reference frequency for PLL {clock['pll']}")
        vco, mhz, phase, enabled = output(pll, port, reference)
        problems = []
        if clock["port"] and port != clock["port"]:
            problems.append(f"output {port}, the table says {clock['port']}")
        if abs(mhz - clock["mhz"]) > 1e-6:
            problems.append(f"{mhz:.3f} MHz")
        if abs(phase - clock["phase"]) > 1e-6:
            problems.append(f"{phase:.1f} degrees")
        if clock["vco"] and abs(vco - clock["vco"]) > 1e-6:
            problems.append(f"VCO {vco:.1f} MHz")
        if not enabled:
            problems.append(f"{port} not enabled")
        lines.append(f"{name:<11} PLL {clock['pll']} {port:<7} {mhz:8.3f} MHz {phase:5.1f} deg VCO {vco:6.1f} MHz"
                     f"  {'PASS' if not problems else 'FAIL'}")
        failures += [f"{name}: {problem}" for problem in problems]
    if pin_name and 0 in references and lpf_mhz.get(pin_name) != references[0]:
        failures.append(f"PLL 0 input {pin_name} is {lpf_mhz.get(pin_name)} MHz in {lpf_path}, "
                        f"the table says {references[0]}")
    return lines, failures


# CROSSING LIST
KINDS = {
    "sync": {"role": "data"},
    "gray": {"role": "data"},
    "bus": {"role": "data"},
    "handshake": {"role": "data"},
    "fifo": {"role": "data"},
    "phase": {"role": "data"},
    "reset": {"role": "reset"},
    "io": {"role": "data"},
}
ENTRY_KEYS = {"name", "kind", "from", "to", "role", "source", "destination", "instances", "bits", "sources", "depth",
              "input", "first_stage", "first_stage_edge", "checks", "structure", "basis", "reason", "toggle", "untimed", "hold"}
CHECK_KEYS = {"figure", "limit", "at_least", "over", "plus", "plus_register"}
PLACES = ("fabric", "io")
EDGES = {"rising": "CLK", "falling": "INV"}     # an I/O register's CLKIMUX setting
FIGURES = {"max_delay", "min_delay", "skew", "lead", "handshake_setup", "handshake_hold", "fifo_data"}
LIMIT_TERM = re.compile(r"\s*([+-]?)\s*(?:([\d.]+)\s*\*\s*)?(period:(\w+)|[\d.]+)\s*")


def limit_value(text, clocks):
    """A limit in ns: numbers and multiples of clock periods added and subtracted."""
    if isinstance(text, (int, float)):
        return float(text)
    position = 0
    total = 0.0
    while position < len(text):
        match = LIMIT_TERM.match(text, position)
        if not match or match.end() == position or (position and not match.group(1)):
            raise CheckError(f"limit {text!r} not understood")
        factor = float(match.group(2) or 1)
        value = period(clocks, match.group(4)) if match.group(4) else float(match.group(3))
        total += (-1 if match.group(1) == "-" else 1) * factor * value
        position = match.end()
    return total


def load_list(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing {path}")
    try:
        data = json.load(open(path, encoding="utf-8"))
    except json.JSONDecodeError as error:
        raise CheckError(f"{path}: not JSON ({error})") from None
    if not isinstance(data, dict) or set(data) != {"crossings"} or not isinstance(data["crossings"], list):
        raise CheckError(f"{path}: expected one key, crossings, holding a list")
    entries = []
    names = set()
    for position, entry in enumerate(data["crossings"]):
        where = f"{path}: crossing {position + 1}"
        if not isinstance(entry, dict):
            raise CheckError(f"{where} is not an object")
        unknown = set(entry) - ENTRY_KEYS
        if unknown:
            raise CheckError(f"{where} ({entry.get('name')}): field {sorted(unknown)[0]} not understood")
        for key in ("name", "kind", "from", "to", "structure"):
            if key not in entry:
                raise CheckError(f"{where}: no {key}")
        if entry["name"] in names:
            raise CheckError(f"{where}: name {entry['name']} used twice")
        names.add(entry["name"])
        where = f"{path}: crossing {entry['name']}"
        if entry["kind"] not in KINDS:
            raise CheckError(f"{where}: kind {entry['kind']!r} not understood")
        entry = dict(entry)
        entry["role"] = entry.get("role") or KINDS[entry["kind"]]["role"]
        if entry["role"] not in ("data", "reset"):
            raise CheckError(f"{where}: role {entry['role']!r} not understood")
        for key in ("from", "to"):
            value = entry[key]
            entry[key] = [value] if isinstance(value, str) else value
            if not isinstance(entry[key], list) or not all(isinstance(v, str) for v in entry[key]):
                raise CheckError(f"{where}: {key} is not a clock name or a list of them")
        for key in ("source", "destination"):
            try:
                entry[key + "_pattern"] = re.compile(entry.get(key, ".*"))
            except re.error as error:
                raise CheckError(f"{where}: {key} pattern not understood ({error})") from None
        for key in ("instances", "bits", "sources", "depth"):
            if key in entry and entry[key] is not None and (not isinstance(entry[key], int) or entry[key] < 1):
                raise CheckError(f"{where}: {key} is not a positive number")
        if entry.get("input", "flop") not in ("flop", "logic"):
            raise CheckError(f"{where}: input {entry['input']!r} not understood")
        if entry.get("input") == "logic" and not entry.get("reason"):
            raise CheckError(f"{where}: a synchronizer fed from logic needs a reason")
        if entry.get("first_stage", "fabric") not in PLACES:
            raise CheckError(f"{where}: first_stage {entry['first_stage']!r} not understood")
        if entry.get("first_stage") == "io" and (entry["kind"] != "sync" or entry.get("from") != ["pin"]
                                                 or "source" not in entry or not entry.get("depth")):
            raise CheckError(f"{where}: a first stage in an I/O cell needs a sync from a pin, its source pin and a depth")
        if entry.get("first_stage_edge", "rising") not in EDGES \
                or ("first_stage_edge" in entry and entry.get("first_stage") != "io"):
            raise CheckError(f"{where}: first_stage_edge {entry['first_stage_edge']!r} not understood")
        checks = entry.get("checks", [])
        if not isinstance(checks, list):
            raise CheckError(f"{where}: checks is not a list")
        for check in checks:
            if not isinstance(check, dict) or set(check) - CHECK_KEYS or check.get("figure") not in FIGURES \
                    or ("limit" in check) == ("at_least" in check):
                raise CheckError(f"{where}: check {check!r} not understood")
            if check["figure"] in ("lead",) and "over" not in check:
                raise CheckError(f"{where}: a lead needs the crossing it leads over")
            if check.get("plus_register", "fabric") not in PLACES or ("plus_register" in check and "plus" not in check):
                raise CheckError(f"{where}: check {check!r} not understood")
        if entry["kind"] == "handshake" and "toggle" not in entry:
            raise CheckError(f"{where}: a handshake needs its toggle crossing")
        if not checks and entry["kind"] != "io" and not entry.get("reason"):
            raise CheckError(f"{where}: no bound and no reason for none")
        entries.append(entry)
    by_name = {entry["name"]: entry for entry in entries}
    for entry in entries:
        for other in [entry.get("toggle")] + [check.get("over") for check in entry.get("checks", [])]:
            if other is not None and other not in by_name:
                raise CheckError(f"{path}: crossing {entry['name']} refers to {other}, which is not listed")
    return entries


def instance_key(entry, identity, start):
    for pattern, text in ((entry["destination_pattern"], identity), (entry["source_pattern"], start)):
        if pattern.groups:
            match = pattern.match(text)
            if match:
                return match.group(1)
    return ""


# MATCHING
def match_crossings(netlist, domains, entries):
    """Assign every crossing input to exactly one listed crossing."""
    found = domains.crossing_inputs()
    reset_flops = [name for name, port, role, own, foreign in found
                   if role == "reset" and netlist.cells[name]["type"] == "TRELLIS_FF"]
    chains = reset_chains(netlist, reset_flops)
    members = {entry["name"]: collections.defaultdict(dict) for entry in entries}
    unlisted = []

    # A pin's synchronizer listed with its first stage in the I/O cell is still assigned to its
    # entry when that stage is a fabric flop, so that the check names the misplaced stage.
    def placed(entry, identity):
        if entry["destination_pattern"].match(identity):
            return True
        return entry.get("first_stage") == "io" and netlist.cells[identity]["type"] == "TRELLIS_FF"

    for name, port, role, own, foreign in found:
        identity = chains[name][0] if role == "reset" and name in chains else name
        for domain in sorted(foreign):
            for start in sorted(domains.starts(name, port, domain)):
                candidates = [entry for entry in entries
                              if entry["role"] == role and domain in entry["from"] and own in entry["to"]
                              and entry["source_pattern"].match(start) and placed(entry, identity)]
                if len(candidates) > 1:
                    raise CheckError(f"{name}.{port} from {start} fits {len(candidates)} listed crossings: "
                                     + ", ".join(entry["name"] for entry in candidates))
                if not candidates:
                    unlisted.append(f"{domain} -> {own}: {name}.{port} from {start}")
                    continue
                entry = candidates[0]
                key = instance_key(entry, identity, start)
                record = members[entry["name"]][key].setdefault((name, port), {
                    "identity": identity, "own": own, "starts": set(), "domains": set()})
                record["starts"].add(start)
                record["domains"].add(domain)
    return members, unlisted, chains


# FIGURES
class CrossingFigures:
    def __init__(self, entry, found, netlist, report, timing, clocks, chains):
        self.entry = entry
        self.found = found
        self.netlist = netlist
        self.problems = []
        self.shared = False
        self.untimed = False
        self.fixed_figures = set()
        self.arrivals = {}
        routed = False
        for key, records in found.items():
            self.arrivals[key] = {}
            for (cell, port), record in records.items():
                pins = [start for start in record["starts"] if netlist.cells[start]["type"] == "TRELLIS_IO"]
                if entry.get("first_stage") == "io" and port == "PADDI" and netlist.io_register(cell, "FF.INREGMODE") \
                        and pins:
                    figures = [timing.pad_to_register(netlist, pin) for pin in pins]
                    self.arrivals[key][(cell, port)] = tuple(function(values) for function, values in
                                                             zip((min, max, max, max), zip(*figures)))
                    continue
                routed = True
                arrival = report.arrival(cell, port, record["own"])
                if arrival is None:
                    self.untimed = True
                    continue
                earliest, latest, shared = arrival
                self.shared |= shared
                if pins:
                    pad = max(timing.pad(netlist, pin, "in") for pin in pins)
                    latest += pad
                    if record["domains"] == {"pin"}:
                        earliest += pad
                setup = timing.setup.get(port, 0.0) if netlist.cells[cell]["type"] == "TRELLIS_FF" else 0.0
                hold = timing.hold.get(port, 0.0) if netlist.cells[cell]["type"] == "TRELLIS_FF" else 0.0
                self.arrivals[key][(cell, port)] = (earliest, latest, setup, hold)

        # Figures of I/O registers are the database's pad and register delays, with no routing
        self.fixed = bool(found) and not routed
        self.depth = None
        if entry.get("depth"):
            depths = []
            for records in found.values():
                for (cell, port), record in records.items():
                    if entry["role"] == "reset":
                        depths.append(chains[cell][1] if cell in chains else 1)
                    elif netlist.cells[cell]["type"] in ("TRELLIS_FF",) + IO_LOGIC:
                        depths.append(sync_depth(netlist, cell))
            self.depth = min(depths) if depths else 0

        # Time left to the first stage for settling before the second stage samples it
        self.settle = None
        if entry["kind"] in ("sync", "gray", "bus") and entry.get("depth"):
            for records in found.values():
                for (cell, port), record in records.items():
                    output = stage_output(netlist, cell)
                    loads = netlist.sinks.get(netlist.net(cell, output), [])
                    if len(loads) != 1:
                        continue
                    load, load_port = loads[0]
                    arrival = report.arrival(load, load_port, record["own"])
                    if arrival is None:
                        continue
                    # nextpnr times an I/O register on the rising edge whatever its CLKIMUX, so a
                    # falling first stage has half the period, checked here
                    share = 0.5 if half_cycle(netlist.clock(cell, output), netlist.clock(load)) else 1.0
                    taken = arrival[1] + timing.setup.get(load_port, 0.0)
                    left = share * period(clocks, record["own"]) - taken
                    if share < 1.0 and left < 0.0:
                        self.problems.append(f"{cell} to {load} takes {taken:.2f} ns with setup, "
                                             f"more than half the period")
                    if self.settle is None or left < self.settle[0]:
                        self.settle = (left, cell)

    def latest(self, key=None):
        rows = [row for k, values in self.arrivals.items() if key is None or k == key for row in values.values()]
        return max((row[1] + row[2] for row in rows), default=None)

    def earliest(self, key=None, with_hold=False):
        rows = [row for k, values in self.arrivals.items() if key is None or k == key for row in values.values()]
        return min((row[0] - (row[3] if with_hold else 0) for row in rows), default=None)


def output_delay(check, item, report, timing):
    """Latest time from the clock edge to the pad of the outputs that a max_delay check adds, and
    whether it is the fixed figure of their output registers."""
    netlist = item.netlist
    if check.get("plus_register") == "io":
        pins = sorted(name for name, cell in netlist.cells.items()
                      if cell["type"] == "TRELLIS_IO" and re.fullmatch(check["plus"], name))
        if not pins:
            raise CheckError(f"{item.entry['name']}: no pin {check['plus']} in {netlist.path}")
        values = []
        for pin in pins:
            bit = netlist.net(pin, "IOLDO")
            driver = netlist.driver.get(bit, (None, None))[0] if bit is not None else None
            if driver is None or not netlist.io_register(driver, "OUTREG.OUTREGMODE"):
                bit = netlist.net(pin, "I")
                source = netlist.driver.get(bit, ("nothing", None))[0] if bit is not None else "nothing"
                item.problems.append(f"{pin} is driven from {source}, not from its output register")
                values = None
                break
            values.append(timing.register_to_pad(netlist, pin)[1])
        if values:
            return max(values), True
    extra = [row[2] + timing.pad(netlist, cell, "out")
             for (cell, port), arrivals in report.arrivals.items()
             if re.fullmatch(check["plus"], cell) for row in arrivals]
    if not extra:
        raise CheckError(f"{item.entry['name']}: no output {check['plus']} in the report")
    return max(extra), False


def difference(later, earlier):
    """later - earlier, or None when either has no figure."""
    return None if later is None or earlier is None else later - earlier


def entry_figures(item, items, report, timing, clocks):
    """Each check of an entry as (figure text, limit text, value, limit, verdict)."""
    entry = item.entry
    rows = []
    if entry["kind"] == "io":
        return [("input", "", None, None, "LISTED")]
    if item.untimed and entry.get("untimed"):
        for check in entry.get("checks", []):
            rows.append((check["figure"], "", None, None, "NOT TIMED"))
        if not entry.get("checks"):
            rows.append(("delay", "", None, None, "NOT TIMED"))
        return rows
    if item.untimed:
        rows.append(("delay", "", None, None, "FAIL"))
        item.problems.append("inputs without a routed figure in the report")
        return rows
    for check in entry.get("checks", []):
        figure = check["figure"]
        values = []
        keys = sorted(item.arrivals)
        fixed = item.fixed
        if figure == "max_delay":
            value = item.latest()
            if "plus" in check:
                extra, output_fixed = output_delay(check, item, report, timing)
                value = None if value is None else value + extra
                fixed = fixed and output_fixed
            values.append(value)
        elif figure == "min_delay":
            values.append(item.earliest(with_hold=True))
        elif figure == "skew":
            values += [difference(item.latest(key), item.earliest(key)) for key in keys]
        elif figure == "lead":
            other = items[check["over"]]
            for key in keys:
                if key not in other.arrivals:
                    raise CheckError(f"{entry['name']}: instance {key!r} has no counterpart in {check['over']}")
                values.append(difference(item.latest(key), other.earliest(key)))
            fixed = item.fixed and other.fixed
        elif figure == "handshake_setup":
            toggle = items[entry["toggle"]]
            values.append(difference(item.latest(), toggle.earliest()))
        elif figure == "handshake_hold":
            toggle = items[entry["toggle"]]
            capture = 4 * period(clocks, entry["to"][0])
            latest = toggle.latest()
            values.append(difference(None if latest is None else latest + capture, item.earliest(with_hold=True)))
        elif figure == "fifo_data":
            values.append(timing.write_to_read + item.latest())
        if not values or any(value is None for value in values):
            rows.append((figure, "", None, None, "FAIL"))
            item.problems.append(f"no figure for {figure}")
            continue
        if "limit" in check:
            value = max(values)
            bound = limit_value(check["limit"], clocks)
            verdict = "PASS" if value <= bound else "FAIL"
        else:
            value = min(values)
            bound = limit_value(check["at_least"], clocks)
            verdict = "PASS" if value >= bound else "FAIL"
        if verdict == "FAIL":
            item.problems.append(f"{figure} {value:.2f} ns against {bound:.2f} ns")
        if fixed:
            item.fixed_figures.add(figure)
        rows.append((figure, check.get("limit", check.get("at_least")), value, bound, verdict))
    if entry.get("hold"):
        rows.append(("handshake_hold", "", None, None, "BY PROTOCOL"))
    if not entry.get("checks"):
        rows.append(("delay", "", item.latest(), None, "NO BOUND"))
    return rows


def bound_text(entry, clocks):
    """The bounds of an entry as the specification's table states them."""
    parts = []
    names = {"max_delay": "delay", "min_delay": "earliest", "skew": "skew", "lead": "later than {over}",
             "handshake_setup": "data after toggle", "handshake_hold": "capture before the next word",
             "fifo_data": "word to read"}
    for check in entry.get("checks", []):
        label = names[check["figure"]].format(over=check.get("over", ""))
        if "plus" in check:
            label += " with the output"
        if "limit" in check:
            parts.append(f"{label} ≤ {limit_value(check['limit'], clocks):.2f} ns")
        else:
            parts.append(f"{label} ≥ {limit_value(check['at_least'], clocks):.2f} ns")
    if entry.get("hold"):
        parts.append(entry["hold"])
    if not parts:
        parts.append("none")
    return "; ".join(parts)


def check_spec_table(text, entries, clocks):
    """The specification's crossing table must list exactly the crossings of the list."""
    tables = [rows for section, title, rows in list_tables(text) if title == "Crossing bounds"]
    if len(tables) != 1:
        return [f"the specification has {len(tables)} tables titled Crossing bounds, expected 1"]
    rows = tables[0]
    header = ["Crossing", "From", "To", "Structure", "Bound"]
    if rows[0][:5] != header:
        return [f"Crossing bounds header {rows[0]} differs from {header}"]
    problems = []
    listed = {entry["name"]: entry for entry in entries if entry["kind"] != "io"}
    seen = set()
    for row in rows[1:]:
        name = row[0].strip("`")
        if name not in listed:
            problems.append(f"table row {name!r} is not in the crossing list")
            continue
        seen.add(name)
        entry = listed[name]
        expected = [", ".join(entry["from"]), ", ".join(entry["to"]), entry["structure"], bound_text(entry, clocks)]
        got = [cell.replace("``", "") for cell in row[1:5]]
        for column, want, have in zip(header[1:], expected, got):
            if want != have:
                problems.append(f"{name}: {column} is {have!r} in the specification, {want!r} in the list")
    for name in sorted(set(listed) - seen):
        problems.append(f"crossing {name} has no row in the specification's table")
    return problems


def table_rows(entries, results, items, clocks, run):
    """The specification's table, with this run's figures."""
    out = [".. list-table:: Crossing bounds", "   :header-rows: 1", ""]
    for cell in ("Crossing", "From", "To", "Structure", "Bound", f"Routed ({run})"):
        out.append(("   * - " if cell == "Crossing" else "     - ") + cell)
    for entry in entries:
        if entry["kind"] == "io":
            continue
        figures = results[entry["name"]]
        fixed = items[entry["name"]].fixed_figures
        routed = "; ".join("by protocol" if verdict == "BY PROTOCOL" else "not timed" if value is None
                           else f"{value:.2f} ns" + (" (I/O registers)" if figure in fixed else "")
                           for figure, _, value, _, verdict in figures)
        cells = [entry["name"], ", ".join(f"``{c}``" for c in entry["from"]), ", ".join(f"``{c}``" for c in entry["to"]),
                 entry["structure"], bound_text(entry, clocks), routed or "-"]
        for position, cell in enumerate(cells):
            out.append(("   * - " if position == 0 else "     - ") + cell)
    return "\n".join(out) + "\n"


# REPORT
def run_check(args):
    spec_text = open(args.spec, encoding="utf-8").read() if os.path.isfile(args.spec) else None
    if spec_text is None:
        raise CheckError(f"missing {args.spec}")
    clocks = spec_clocks(spec_text)
    entries = load_list(args.list)
    netlist = Netlist(args.routed)
    report = Report(args.report, netlist)
    speed = netlist.settings.get("arch.speed", "").strip()
    timing = CellTiming(args.trellis_db.format(speed=speed))
    domains = Domains(netlist)
    members, unlisted, chains = match_crossings(netlist, domains, entries)
    unlisted += domains.two_clock_rams()
    inputs = {(name, port) for name, port, _, _, _ in domains.crossing_inputs()}
    missed = sorted(report.crossing - inputs)
    if missed:
        raise CheckError(f"nextpnr times {len(missed)} crossing inputs that the netlist analysis did not find, "
                         f"such as {missed[0][0]}.{missed[0][1]}")

    failures = []
    out = []
    items = {}
    for entry in entries:
        found = members[entry["name"]]
        item = CrossingFigures(entry, found, netlist, report, timing, clocks, chains)
        items[entry["name"]] = item
        if not found:
            item.problems.append("not found in the routed netlist")
            continue
        if len(found) != entry.get("instances", 1):
            item.problems.append(f"{len(found)} instances, the list says {entry.get('instances', 1)}")
        for key, records in found.items():
            destinations = {record["identity"] for record in records.values()}
            starts = set().union(*(record["starts"] for record in records.values()))
            if entry.get("bits") and len(destinations) != entry["bits"]:
                item.problems.append(f"instance {key or '-'}: {len(destinations)} destinations, "
                                     f"the list says {entry['bits']}")
            if entry.get("sources") and len(starts) != entry["sources"]:
                item.problems.append(f"instance {key or '-'}: {len(starts)} sources, the list says {entry['sources']}")
        if entry.get("depth") and item.depth < entry["depth"]:
            item.problems.append(f"synchronizer depth {item.depth}, the list says {entry['depth']}")
        if entry.get("first_stage") == "io":
            for records in found.values():
                for (cell, port), record in records.items():
                    pins = sorted(record["starts"])
                    if netlist.cells[cell]["type"] == "TRELLIS_FF":
                        item.problems.append(f"first stage {cell} is a fabric flop, the list places it in the "
                                             f"input register of {', '.join(pins)}")
                    elif port != "PADDI" or not netlist.io_register(cell, "FF.INREGMODE"):
                        item.problems.append(f"{cell}.{port} is not the input register of {', '.join(pins)}")
                    else:
                        edge = entry.get("first_stage_edge", "rising")
                        clock = netlist.parameter(cell, "CLKIMUX")
                        if clock != EDGES[edge]:
                            item.problems.append(f"input register {cell} takes CLKIMUX {clock}, the list says "
                                                 f"the {edge} edge ({EDGES[edge]})")
        elif entry["kind"] in ("sync", "gray", "bus"):
            for records in found.values():
                for (cell, port), record in records.items():
                    _, bit = netlist.flop_d(cell)
                    driver = netlist.driver.get(bit, ("", ""))[0]
                    kind = netlist.cells[driver]["type"] if driver in netlist.cells else None
                    source = "flop" if kind in ("TRELLIS_FF", "TRELLIS_IO", "EHXPLLL") else "logic"
                    if source != entry.get("input", "flop"):
                        item.problems.append(f"{cell} is fed from {source} ({driver}), "
                                             f"the list says {entry.get('input', 'flop')}")
        for records in found.values():
            for (cell, port) in records:
                if not netlist.routed(netlist.net(cell, port)):
                    raise CheckError(f"{cell}.{port} is not routed in {netlist.path}")

    results = {}
    for entry in entries:
        item = items[entry["name"]]
        item.structure_problems = list(item.problems)
        results[entry["name"]] = entry_figures(item, items, report, timing, clocks) if item.found else []

    out.append(f"run {args.run}: {args.routed}, {args.report}, {args.list}")
    out.append("")
    out.append(f"{'Crossing':<34} {'From -> To':<30} {'Found':>9} {'Depth':>5}  {'Figure':<16} "
               f"{'Value':>8} {'Limit':>8}  Result")
    for entry in entries:
        item = items[entry["name"]]
        found = item.found
        count = sum(len(records) for records in found.values())
        route = f"{','.join(entry['from'])} -> {','.join(entry['to'])}"
        depth = "-" if item.depth is None else str(item.depth)
        figures = list(results[entry["name"]])
        if item.structure_problems:
            figures.append(("structure", "", None, None, "FAIL"))
        for position, (figure, _, value, bound, verdict) in enumerate(figures):
            label = figure + (" fixed" if figure in item.fixed_figures else "") \
                + ("*" if item.shared and value is not None else "")
            value_text = "-" if value is None else f"{value:.2f}"
            bound_text_ = "-" if bound is None else f"{bound:.2f}"
            head = (entry["name"], route, f"{count}/{len(found)}", depth) if position == 0 else ("", "", "", "")
            out.append(f"{head[0]:<34} {head[1]:<30} {head[2]:>9} {head[3]:>5}  {label:<16} "
                       f"{value_text:>8} {bound_text_:>8}  {verdict}")
        for problem in item.problems:
            failures.append(f"{entry['name']}: {problem}")
        if item.untimed and entry.get("untimed"):
            out.append(f"{'':<34} not timed: {entry['untimed']}")
    settles = [(item.settle[0], name, item.settle[1]) for name, item in items.items() if item.settle]
    if settles:
        least = min(settles)
        out.append("")
        out.append(f"least settling time of a first stage before the second samples it: {least[0]:.2f} ns "
                   f"({least[1]}, {least[2]})")
    out.append("")
    out.append("Found: destination inputs and instances. Figures and limits in ns.")
    out.append("* the inputs have paths from more than one launching clock, which the report does not tell apart,")
    out.append("  so the figure covers all of them")
    if any(item.fixed_figures for item in items.values()):
        out.append("fixed: the first stage or the output is the pin's I/O register, and the figure is the Trellis")
        out.append(f"  database's pad buffer and register delays (speed {speed}), with no routing")
    out.append("")
    out.append(f"unlisted crossings: {len(unlisted)}")
    for line in unlisted:
        out.append(f"  {line}")
    failures += [f"unlisted crossing {line}" for line in unlisted]

    pll_lines, pll_failures = check_plls(netlist, clocks, args.lpf)
    out.append("")
    out.append("PLL outputs against the Clocks table:")
    out += ["  " + line for line in pll_lines]
    failures += pll_failures

    if args.check_spec:
        spec_problems = check_spec_table(spec_text, entries, clocks)
        out.append("")
        out.append(f"specification table: {'agrees with the list' if not spec_problems else 'differs'}")
        out += ["  " + problem for problem in spec_problems]
        failures += spec_problems

    out.append("")
    out.append("result: " + ("every listed crossing is found and within its bound" if not failures
                             else f"{len(failures)} failures"))
    text = "\n".join(out) + "\n"
    if args.table:
        with open(args.table, "w", encoding="utf-8") as handle:
            handle.write(table_rows(entries, results, items, clocks, args.run))
    return text, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--routed", required=True, help="routed netlist written by nextpnr --write")
    parser.add_argument("--report", required=True, help="nextpnr --report JSON with --detailed-timing-report")
    parser.add_argument("--list", default="constraints/crossings.json")
    parser.add_argument("--spec", default="doc/specification.rst")
    parser.add_argument("--lpf", default="constraints/aoip.lpf")
    parser.add_argument("--trellis-db", default="/usr/local/share/trellis/database/ECP5/timing/speed_{speed}/cells.json")
    parser.add_argument("--check-spec", action="store_true", help="also compare the specification's crossing table")
    parser.add_argument("--table", help="write the specification's table with this run's figures")
    parser.add_argument("--run", default="this run", help="run and commit named in the table")
    parser.add_argument("--out")
    args = parser.parse_args()
    try:
        text, failures = run_check(args)
    except CheckError as error:
        sys.stderr.write(f"check_crossings: {error}\n")
        return 2
    if args.out:
        with open(args.out, "w", encoding="utf-8") as handle:
            handle.write(text)
    sys.stdout.write(text)
    for failure in failures:
        sys.stderr.write(f"check_crossings: {failure}\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
