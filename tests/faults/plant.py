#!/usr/bin/env python3
"""Draw planted faults into the fault table, and run the project's checks on a copy of the tree with each."""

import argparse
import csv
import difflib
import os
import random
import re
import shutil
import signal
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor

COLUMNS = ["id", "seed", "draw", "commit", "category", "file", "scope", "block", "line", "duplicate",
           "operator", "site", "original", "faulted", "checks", "status", "note"]
DESIGN_OPERATORS = ("inverted-condition", "off-by-one", "swapped-operands", "stuck-enable")
FLOW_OPERATORS = ("wrong-frequency", "dropped-option")
OPERATORS = DESIGN_OPERATORS + FLOW_OPERATORS
STATUSES = ("active", "equivalent", "removed")

# POOLS
FLOW_FILES = ("constraints/aoip.lpf", "flow/make_lpf.py", "mk/flow.mk", "flow/synth.sh", "flow/pnr.sh", "flow/ooc.sh")
CHECK_TARGETS = ("lpf-check", "test-flow")
MAKE_HEADER = re.compile(r"^([^\t#=\s][^=]*?)\s*:(?!=)")
FREQUENCIES = (24.576, 25.0, 50.0, 100.0, 125.0)
UNITS = ("time", "audio", "store", "sched", "engine", "mac", "host")

# CHECKS
FLOW_CHECKS = ["lpf-check", "test-flow", "pack"]
# Seconds per check, several times a normal run. A unit testbench takes under a minute, but
# scheduler_tb compiles for several minutes when the machine is busy.
CHECK_TIMEOUT = {"lint": 300, "lpf-check": 120, "test-flow": 300, "sim-short": 1800, "pack": 1800,
                 "test-sched": 1500}
DEFAULT_TIMEOUT = 420

# A fragment is matched as a whole token, never inside a longer name or number.
WORD = re.compile(r"[\w$']")
OPERAND = (r"(?:[A-Za-z_][\w$]*(?:::[A-Za-z_]\w*)?(?:\.[A-Za-z_]\w*)*(?:\[[^\[\]]*\])*"
           r"|\d*'[sS]?[bBoOdDhH][0-9a-fA-F_]+|\d[\d_]*)")
SV_KEYWORDS = {"begin", "end", "if", "else", "case", "endcase", "logic", "assign", "always_ff", "always_comb",
               "posedge", "negedge", "or", "and", "not", "default", "return", "for", "int", "bit", "unique",
               "priority", "localparam", "parameter", "typedef", "struct", "packed", "module", "endmodule"}
ENABLE_NAME = re.compile(r"(?:^|_)(?:en|enable|valid|ready|we|wren|ce|start|load|push|pop|req|request|strobe|"
                         r"fire|accept|grant|go)(?:_[nioqd]|\d)*$")
BLOCK_HEADER = re.compile(r"^(always_ff|always_comb|always_latch|always|function|task|initial|final|generate)\b")


class FaultError(Exception):
    pass


# SOURCE VIEWS
def kind_of(path):
    if path.endswith((".sv", ".v", ".svh")):
        return "sv"
    return "flow"


def code_view(lines, kind):
    """Each line with comments (and SystemVerilog strings) blanked, so offsets stay those of the text."""
    out = []
    in_block = False
    for line in lines:
        chars = list(line)
        i = 0
        quote = None
        while i < len(chars):
            c = chars[i]
            if kind == "sv":
                if in_block:
                    if line.startswith("*/", i):
                        chars[i] = chars[i + 1] = " "
                        in_block = False
                        i += 2
                        continue
                    chars[i] = " "
                elif quote:
                    if c == "\\":
                        chars[i] = " "
                        if i + 1 < len(chars):
                            chars[i + 1] = " "
                        i += 2
                        continue
                    if c == quote:
                        quote = None
                    else:
                        chars[i] = " "
                elif c == '"':
                    quote = c
                elif line.startswith("//", i):
                    chars[i:] = " " * (len(chars) - i)
                    break
                elif line.startswith("/*", i):
                    chars[i] = chars[i + 1] = " "
                    in_block = True
                    i += 2
                    continue
            else:
                if quote:
                    if c == quote:
                        quote = None
                elif c in "\"'" and kind == "flow-py":
                    quote = c
                elif c == "#" and (i == 0 or line[i - 1].isspace()):
                    chars[i:] = " " * (len(chars) - i)
                    break
            i += 1
        out.append("".join(chars))
    return out


def occurrences(code, fragment):
    """Start offsets of fragment in code where it stands as a whole token."""
    starts = []
    start = code.find(fragment)
    while start >= 0:
        end = start + len(fragment)
        before = code[start - 1] if start > 0 else " "
        after = code[end] if end < len(code) else " "
        ok = True
        if WORD.match(fragment[0]) and (WORD.match(before) or before in ".]"):
            ok = False
        if not WORD.match(fragment[0]) and not fragment[0].isspace() and before in "=!<>&|~^+-*/%":
            ok = False
        if WORD.match(fragment[-1]) and (WORD.match(after) or after in "[.("):
            ok = False
        if not WORD.match(fragment[-1]) and fragment[-1] in "=!<>&|" and after in "=!<>&|":
            ok = False
        if ok:
            starts.append(start)
        start = code.find(fragment, start + 1)
    return starts


def matching_paren(code, open_at):
    depth = 0
    for i in range(open_at, len(code)):
        if code[i] == "(":
            depth += 1
        elif code[i] == ")":
            depth -= 1
            if depth == 0:
                return i
    return -1


# SITES
class Site:
    def __init__(self, operator, start, fragment, choices):
        self.operator = operator
        self.start = start
        self.fragment = fragment
        self.choices = choices


def number_value(token):
    match = re.fullmatch(r"(\d[\d_]*)?'([sS]?)([bBoOdDhH])([0-9a-fA-F_]+)", token)
    if match:
        width, signed, base, digits = match.groups()
        radix = {"b": 2, "o": 8, "d": 10, "h": 16}[base.lower()]
        try:
            value = int(digits.replace("_", ""), radix)
        except ValueError:
            return None
        return value, (int(width.replace("_", "")) if width else None), signed, base, radix
    return int(token.replace("_", "")), None, "", None, 10


def format_number(value, width, signed, base, radix, original):
    if base is None:
        return str(value)
    digits = {2: "b", 8: "o", 10: "d", 16: "x"}[radix]
    text = format(value, digits)
    if any(ch.isupper() for ch in original.split("'")[1]):
        text = text.upper()
    return f"{width if width is not None else ''}'{signed}{base}{text}"


def sv_sites(lines, code, index, ports):
    text = lines[index]
    line = code[index]
    stripped = line.strip()
    if not stripped or stripped.startswith("`"):
        return []
    sites = []

    # INVERTED CONDITION
    for match in re.finditer(r"\b(if|while)\s*\(", line):
        open_at = match.end() - 1
        close = matching_paren(line, open_at)
        if close < 0:
            continue
        fragment = text[match.start():close + 1]
        condition = text[open_at + 1:close]
        sites.append(Site("inverted-condition", match.start(), fragment,
                          [text[match.start():open_at + 1] + "!(" + condition + "))"]))
    for match in re.finditer(r"(?<![=!<>])(==|!=)(?!=)", line):
        sites.append(Site("inverted-condition", match.start(), match.group(1),
                          ["!=" if match.group(1) == "==" else "=="]))

    # OFF-BY-ONE CONSTANT
    for match in re.finditer(r"(?<![\w$'.])(?:\d[\d_]*)?'[sS]?[bBoOdDhH][0-9a-fA-F_]+(?![\w$'])"
                             r"|(?<![\w$'.#])\d[\d_]*(?![\w$'.])", line):
        token = match.group(0)
        parsed = number_value(token)
        if parsed is None:
            continue
        value, width, signed, base, radix = parsed
        choices = []
        for new in (value - 1, value + 1):
            if new < 0 or (width is not None and new >= 1 << width):
                continue
            choices.append(format_number(new, width, signed, base, radix, token))
        if choices:
            sites.append(Site("off-by-one", match.start(), text[match.start():match.end()], choices))

    # SWAPPED OPERANDS
    binary = re.compile(rf"(?<![\w$'.\])])({OPERAND})(\s*)(-(?![>:=\-])|<<(?![<=])|>>(?![>=])|>=|<(?![<=])|>(?![>=]))"
                        rf"(\s*)({OPERAND})(?![\w$'\[.(])")
    for match in binary.finditer(line):
        left, space_a, operator, space_b, right = match.groups()
        if match.start() > 0 and line[match.start() - 1] in "<>-":
            continue
        if left == right or left in SV_KEYWORDS or right in SV_KEYWORDS:
            continue
        sites.append(Site("swapped-operands", match.start(), text[match.start():match.end()],
                          [right + space_a + operator + space_b + left]))
    for match in re.finditer(rf"\?(\s*)({OPERAND})(\s*):(?!:)(\s*)({OPERAND})(?=\s*[;),}}])", line):
        space_a, first, space_b, space_c, second = match.groups()
        if first != second:
            sites.append(Site("swapped-operands", match.start(), text[match.start():match.end()],
                              ["?" + space_a + second + space_b + ":" + space_c + first]))
    for match in re.finditer(rf"\{{(\s*)({OPERAND})(\s*),(\s*)({OPERAND})(\s*)\}}", line):
        space_a, first, space_b, space_c, second, space_d = match.groups()
        if first != second:
            sites.append(Site("swapped-operands", match.start(), text[match.start():match.end()],
                              ["{" + space_a + second + space_b + "," + space_c + first + space_d + "}"]))

    # STUCK ENABLE
    for match in re.finditer(r"(?<![\w$'.])([A-Za-z_]\w*)((?:\[[^\[\]]*\])*)(\s*)(<=|=)(?!=)(\s*)([^;]+?)\s*;", line):
        name, _, _, _, _, value = match.groups()
        before = line[:match.start()].rstrip()
        if not (before == "" or before.endswith(("begin", "else", ")", ":", ";")) or re.search(r"\bassign$", before)):
            continue
        if not ENABLE_NAME.search(name.lower()) or name in SV_KEYWORDS:
            continue
        value_start = match.start(6)
        stuck = stuck_values(value)
        sites.append(Site("stuck-enable", match.start(), text[match.start():value_start + len(value)],
                          [text[match.start():value_start] + v for v in stuck]))
    for match in re.finditer(r"\.([A-Za-z_]\w*)(\s*)\(([^()]*(?:\([^()]*\)[^()]*)*)\)", line):
        name, space, value = match.groups()
        if not ENABLE_NAME.search(name.lower()) or ports.get(name) != {"input"} or not value.strip():
            continue
        stuck = stuck_values(value)
        sites.append(Site("stuck-enable", match.start(), text[match.start():match.end()],
                          [f".{name}{space}({v})" for v in stuck]))
    return findable(sites, text, line)


def findable(sites, text, line):
    kept = []
    for site in sites:
        if not site.choices or line[site.start:site.start + len(site.fragment)] != site.fragment:
            continue
        if site.start in fragment_offsets(line, text, site.fragment):
            kept.append(site)
    return kept


def fragment_offsets(code, text, fragment):
    if fragment.strip() == fragment:
        return occurrences(code, fragment)
    return fragment_starts(code, text, fragment)


def stuck_values(value):
    compact = value.replace(" ", "")
    zero = {"'0", "1'b0", "0", "1'd0", "'b0"}
    one = {"'1", "1'b1", "1", "1'd1", "'b1"}
    return [v for v, same in (("'0", zero), ("'1", one)) if compact not in same]


def format_frequency(value, original):
    if value != int(value):
        return f"{value:g}"
    if "." in original:
        return f"{int(value)}." + "0" * len(original.split(".")[1])
    return str(int(value))


def frequency_choices(original):
    return [format_frequency(f, original) for f in FREQUENCIES if abs(f - float(original)) > 1e-6]


def read_token(line, start):
    """One shell or make word from start: a quoted string, or characters up to a space at bracket depth 0."""
    if start >= len(line):
        return start
    if line[start] == '"':
        close = line.find('"', start + 1)
        return -1 if close < 0 else close + 1
    depth = 0
    i = start
    while i < len(line):
        c = line[i]
        if c == "(":
            depth += 1
        elif c == ")":
            if depth == 0:
                break
            depth -= 1
        elif depth == 0 and (c.isspace() or c in ';|>"\\'):
            break
        i += 1
    return i


def command_lines(path, lines, code):
    """Indexes of the lines that belong to a flow tool's command."""
    tool = re.compile(r"(?:^|\s)(yosys|nextpnr-ecp5|ecppack|python3\s+flow/\w+\.py|-?flow/\w+\.sh)\s")
    members = []
    target = None
    open_quote = False
    continued = False
    for index, line in enumerate(code):
        if path.endswith(".mk"):
            header = MAKE_HEADER.match(line)
            if header:
                target = header.group(1).split()[0]
                continued = open_quote = False
                continue
            if not line.startswith("\t") and not continued:
                continued = False
                continue
            if target is None or target in CHECK_TARGETS:
                continue
        starts = bool(tool.search(" " + line + " "))
        if starts or continued or open_quote:
            members.append(index)
            if line.count('"') % 2:
                open_quote = not open_quote
            # A command ends where the shell goes on to another one.
            continued = line.rstrip().endswith("\\") and not re.search(r"(;|\||&&|\bthen|\bdo)\s*\\$", line.rstrip())
        else:
            continued = False
    return members


def flow_sites(path, lines, code, index, commands):
    text = lines[index]
    line = code[index]
    sites = []

    # WRONG CLOCK OR FREQUENCY
    clock_sets = []
    if path.endswith(".lpf"):
        clock_sets = [(m.start(1), m.group(1), m.start(2), m.group(2))
                      for m in re.finditer(r'FREQUENCY\s+PORT\s+"(\w+)"\s+([\d.]+)\s+MHZ', line)]
        names = [m.group(1) for c in code for m in re.finditer(r'FREQUENCY\s+PORT\s+"(\w+)"', c)]
    elif path.endswith("make_lpf.py") and line.startswith("CLOCKS"):
        clock_sets = [(m.start(1), m.group(1), m.start(2), m.group(2))
                      for m in re.finditer(r'\("(\w+)",\s*([\d.]+)\)', line)]
        names = [c[1] for c in clock_sets]
    elif path.endswith("flow.mk") and re.match(r"FLOW_(CLOCKS|UNTIMED)\s*:=", line):
        clock_sets = [(m.start(1), m.group(1), m.start(2), m.group(2))
                      for m in re.finditer(r"(?<![\w=])(\w+)=([\d.]+)", line)]
        names = [m.group(1) for c in code if re.match(r"FLOW_(CLOCKS|UNTIMED)\s*:=", c)
                 for m in re.finditer(r"(?<![\w=])(\w+)=([\d.]+)", c)]
    for name_at, name, value_at, value in clock_sets:
        # The fragment runs from the name to the value, so that it is unique in the line.
        fragment = text[name_at:value_at + len(value)]
        middle = text[name_at + len(name):value_at]
        sites.append(Site("wrong-frequency", name_at, fragment,
                          [name + middle + v for v in frequency_choices(value)]))
        sites.append(Site("wrong-frequency", name_at, fragment,
                          [other + middle + value for other in sorted(set(names)) if other != name]))

    # DROPPED OPTION
    if index in commands:
        for match in re.finditer(r"(?<![\w$./-])(--[A-Za-z0-9][\w-]*|-[A-Za-z][\w-]*)(?=[\s=;\"]|$)", line):
            end = match.end()
            gap = re.match(r"[ =]+", line[end:])
            value_end = end
            if gap:
                value_start = end + gap.end()
                if value_start < len(line) and line[value_start] not in "-;|>\\" and not line[value_start].isspace():
                    token_end = read_token(line, value_start)
                    if token_end < 0:
                        continue
                    if match.group(1) == "-p" and line[value_start] == '"':
                        continue
                    value_end = token_end
            if match.group(1) == "-p" and value_end == end:
                continue
            start = match.start()
            while start > 0 and text[start - 1] in " \t":
                start -= 1
            if start == 0:
                start = match.start()
            sites.append(Site("dropped-option", start, text[start:value_end], [""]))
    return sites


# Options that never take a value, so the word after them is positional.
FLAGS = {"-q", "-nowidelut", "--pack-only", "--85k", "-remove", "-v", "-h", "--out-of-context"}


def fix_flags(sites):
    fixed = []
    for site in sites:
        if site.operator == "dropped-option":
            option = site.fragment.strip().split()[0].split("=")[0]
            if option in FLAGS and site.fragment.strip() != option:
                begin = site.fragment.index(option)
                site = Site(site.operator, site.start, site.fragment[:begin + len(option)], [""])
        fixed.append(site)
    return fixed


def port_directions(files):
    directions = {}
    for lines in files.values():
        for line in lines:
            match = re.match(r"\s*(input|output|inout)\b.*?(\w+)\s*(?:\[[^\]]*\])*\s*,?\s*(?://.*)?$", line)
            if match:
                directions.setdefault(match.group(2), set()).add(match.group(1))
    return directions


# CONTEXT
def sv_scope(code, index):
    module = ""
    module_at = 0
    for i in range(index, -1, -1):
        match = re.match(r"\s*module\s+(\w+)", code[i])
        if match:
            module, module_at = match.group(1), i
            break
    block = ""
    for i in range(index, module_at, -1):
        if BLOCK_HEADER.match(code[i].strip()):
            block = code[i].strip()
            break
    return (f"module {module}" if module else ""), block


def flow_scope(path, lines, index):
    if path.endswith(".mk"):
        variable = re.match(r"^([A-Z_]+)\s*[:?+]?=", lines[index])
        if variable:
            return "variable " + variable.group(1)
        for i in range(index, -1, -1):
            header = MAKE_HEADER.match(lines[i])
            if header:
                return "target " + header.group(1).split()[0]
        return ""
    for i in range(index, -1, -1):
        comment = re.match(r"\s*#\s+([A-Z][A-Z0-9 ]*[A-Z0-9])\s*$", lines[i])
        if comment:
            return "section " + comment.group(1)
    return ""


def region(kind, lines, code, scope):
    """Line numbers that the scope covers: the module for RTL, the whole file otherwise."""
    if kind == "sv" and scope.startswith("module "):
        name = scope.split()[1]
        for i, line in enumerate(code):
            if re.match(rf"\s*module\s+{re.escape(name)}\b", line):
                end = next((j for j in range(i, len(code)) if re.match(r"\s*endmodule\b", code[j])), len(code) - 1)
                return list(range(i, end + 1))
        return []
    return list(range(len(lines)))


def normal(text):
    return " ".join(text.split())


def duplicate_rank(lines, members, index):
    return sum(1 for i in members if i < index and normal(lines[i]) == normal(lines[index]))


# DRAW
def git(*args, root):
    return subprocess.run(["git", *args], cwd=root, check=True, capture_output=True, text=True).stdout


def committed_files(root, commit, category):
    names = git("ls-tree", "-r", "--name-only", commit, root=root).split("\n")
    if category == "design":
        chosen = sorted(n for n in names if n.startswith("rtl/") and n.endswith(".sv"))
    else:
        chosen = [n for n in FLOW_FILES if n in names]
    return {name: git("show", f"{commit}:{name}", root=root).split("\n") for name in chosen}


def unit_checks(path, makefiles):
    units = []
    base = os.path.basename(path)
    for unit in UNITS:
        text = makefiles.get(f"mk/{unit}.mk", "")
        named = path in text or path.startswith(f"rtl/{unit}/")
        if path.startswith("rtl/wrap/generic/"):
            named = named or any("rtl/wrap/generic/" in line and base in line for line in text.split("\n"))
        if named:
            units.append(f"test-{unit}")
    return units


def checks_for(path, makefiles):
    if not path.startswith("rtl/"):
        return list(FLOW_CHECKS)
    if path.startswith("rtl/wrap/ecp5/"):
        return ["lint", "pack"]
    return ["lint"] + unit_checks(path, makefiles) + ["sim-short"]


def all_sites(files, category):
    ports = port_directions(files) if category == "design" else {}
    by_line = {}
    for path, lines in files.items():
        kind = kind_of(path)
        code = code_view(lines, "sv" if kind == "sv" else ("flow-py" if path.endswith(".py") else "flow"))
        commands = set(command_lines(path, lines, code)) if kind == "flow" else set()
        for index in range(len(lines)):
            if kind == "sv":
                sites = sv_sites(lines, code, index, ports)
            else:
                sites = findable(fix_flags(flow_sites(path, lines, code, index, commands)), lines[index], code[index])
            if sites:
                by_line[(path, index)] = (sites, code)
    return by_line


def draw_row(root, seed, number, commit, category):
    files = committed_files(root, commit, category)
    makefiles = {f"mk/{u}.mk": git("show", f"{commit}:mk/{u}.mk", root=root) for u in UNITS}
    by_line = all_sites(files, category)
    if not by_line:
        raise FaultError(f"no {category} line has a site")
    rng = random.Random(f"{seed}:{number}")
    key = rng.choice(sorted(by_line))
    sites, code = by_line[key]
    operator = rng.choice(sorted({s.operator for s in sites}))
    site = rng.choice([s for s in sites if s.operator == operator])
    faulted = rng.choice(site.choices)
    path, index = key
    lines = files[path]
    kind = kind_of(path)
    if kind == "sv":
        scope, block = sv_scope(code, index)
    else:
        scope, block = flow_scope(path, lines, index), ""
    members = region(kind, lines, code, scope)
    rank = fragment_offsets(code[index], lines[index], site.fragment)
    return {
        "seed": str(seed), "draw": str(number), "commit": commit, "category": category,
        "file": path, "scope": scope, "block": block, "line": normal(lines[index]),
        "duplicate": str(duplicate_rank(lines, members, index)), "operator": operator,
        "site": str(rank.index(site.start)), "original": site.fragment, "faulted": faulted,
        "checks": " ".join(checks_for(path, makefiles)), "status": "active", "note": "",
    }


def fragment_starts(code, text, fragment):
    """Occurrences of a fragment that begins with blanks, found on the words after the blanks."""
    core = fragment.lstrip()
    lead = len(fragment) - len(core)
    return [s - lead for s in occurrences(code, core) if s - lead >= 0 and text[s - lead:s + len(core)] == fragment]


# TABLE
def read_table(path):
    if not os.path.isfile(path):
        raise FaultError(f"no fault table at {path}")
    with open(path, newline="", encoding="utf-8") as handle:
        reader = csv.reader(handle)
        try:
            header = next(reader)
        except StopIteration:
            raise FaultError(f"{path}: empty table") from None
        if header != COLUMNS:
            raise FaultError(f"{path}: header is not {','.join(COLUMNS)}")
        rows = []
        for number, values in enumerate(reader, start=2):
            if len(values) != len(COLUMNS):
                raise FaultError(f"{path}:{number}: {len(values)} fields, {len(COLUMNS)} expected")
            row = dict(zip(COLUMNS, values))
            problems = []
            if not re.fullmatch(r"F\d{2,}", row["id"]):
                problems.append(f"id {row['id']!r}")
            if row["operator"] not in OPERATORS:
                problems.append(f"operator {row['operator']!r}")
            if row["category"] not in ("design", "flow"):
                problems.append(f"category {row['category']!r}")
            if row["status"] not in STATUSES:
                problems.append(f"status {row['status']!r}")
            if row["status"] != "active" and not row["note"].strip():
                problems.append(f"status {row['status']} without a reason")
            for field in ("seed", "draw", "duplicate", "site"):
                if not row[field].isdigit():
                    problems.append(f"{field} {row[field]!r}")
            if not row["checks"].split() or not all(re.fullmatch(r"[\w-]+", c) for c in row["checks"].split()):
                problems.append(f"checks {row['checks']!r}")
            if not row["line"] or not row["original"] or row["original"] == row["faulted"]:
                problems.append("empty line or fragment, or a fault that changes nothing")
            if problems:
                raise FaultError(f"{path}:{number}: unparsed row: {', '.join(problems)}")
            rows.append(row)
    ids = [row["id"] for row in rows]
    if len(set(ids)) != len(ids):
        raise FaultError(f"{path}: repeated id")
    return rows


def write_rows(path, rows, append):
    exists = os.path.isfile(path)
    with open(path, "a" if append and exists else "w", newline="", encoding="utf-8") as handle:
        writer = csv.DictWriter(handle, fieldnames=COLUMNS, lineterminator="\n")
        if not (append and exists):
            writer.writeheader()
        for row in rows:
            writer.writerow(row)


# LOCATE AND APPLY
def find_file(tree, row):
    path = os.path.join(tree, row["file"])
    if os.path.isfile(path):
        return row["file"]
    if row["scope"].startswith("module "):
        name = row["scope"].split()[1]
        for folder, _, names in sorted(os.walk(os.path.join(tree, "rtl"))):
            for name_ in sorted(names):
                candidate = os.path.join(folder, name_)
                if name_.endswith(".sv") and re.search(rf"^\s*module\s+{re.escape(name)}\b",
                                                       open(candidate, encoding="utf-8").read(), re.M):
                    return os.path.relpath(candidate, tree)
    raise FaultError(f"{row['id']}: {row['file']} is gone and no file holds its {row['scope'] or 'line'}")


def locate(tree, row):
    """The line that carries the row's fault now, and the offset of its fragment."""
    relative = find_file(tree, row)
    lines = open(os.path.join(tree, relative), encoding="utf-8").read().split("\n")
    kind = kind_of(relative)
    code = code_view(lines, "sv" if kind == "sv" else ("flow-py" if relative.endswith(".py") else "flow"))
    members = region(kind, lines, code, row["scope"])
    if not members:
        raise FaultError(f"{row['id']}: {row['scope']} not found in {relative}")

    def starts(index):
        return [(offset, row["original"], row["faulted"])
                for offset in fragment_offsets(code[index], lines[index], row["original"])]

    def rewritten(index):
        # A rewritten condition or enable keeps its keyword or signal name, and the fault is made anew on it.
        key = re.match(r"(if|while)\s*\(", row["original"]) if row["operator"] == "inverted-condition" else \
            re.match(r"\.?[A-Za-z_]\w*", row["original"]) if row["operator"] == "stuck-enable" else None
        if key is None or kind != "sv":
            return starts(index)
        name = key.group(0).lstrip(".")
        sites = sv_sites(lines, code, index, {name: {"input"}})
        found = []
        for site in sites:
            if site.operator != row["operator"] or not site.fragment.startswith(key.group(0).rstrip("(").rstrip()):
                continue
            if row["operator"] == "stuck-enable":
                if not re.match(rf"\.?{re.escape(name)}\b", site.fragment):
                    continue
                choices = [c for c in site.choices if c.rstrip(")").endswith(row["faulted"].rstrip(")")[-2:])]
            else:
                choices = [c for c in site.choices if c.startswith(key.group(0).split("(")[0])]
            if choices:
                found.append((site.start, site.fragment, choices[0]))
        return found

    # The same line, perhaps moved: identical text, told apart by its block and then its rank.
    exact = [i for i in members if normal(lines[i]) == row["line"]]
    if len(exact) > 1 and row["block"]:
        same_block = [i for i in exact if kind == "sv" and sv_scope(code, i)[1] == row["block"]]
        exact = same_block or exact
    how = "same line"
    if exact:
        rank = int(row["duplicate"])
        index = exact[rank] if rank < len(exact) else (exact[0] if len(exact) == 1 else None)
        if index is None:
            raise FaultError(f"{row['id']}: {len(exact)} copies of the line in {relative}, rank {rank} is gone")
    else:
        # A rewritten line: the most similar line of the scope that still holds the fragment.
        scored = sorted(((difflib.SequenceMatcher(None, row["line"], normal(lines[i])).ratio(), i)
                         for i in members if rewritten(i)), reverse=True)
        if not scored or scored[0][0] < 0.6 or (len(scored) > 1 and scored[1][0] > scored[0][0] - 0.05):
            best = f", best match {scored[0][0]:.2f}" if scored else ""
            raise FaultError(f"{row['id']}: anchor not found in {relative} ({row['scope']}){best}: {row['line']}")
        index = scored[0][1]
        how = f"rewritten line, similarity {scored[0][0]:.2f}"
    found = starts(index) if how == "same line" else rewritten(index)
    site = int(row["site"])
    if site < len(found):
        edit = found[site]
    elif len(found) == 1:
        edit = found[0]
    else:
        raise FaultError(f"{row['id']}: {len(found)} copies of {row['original']!r} in line {index + 1} of {relative}")
    return relative, lines, index, edit, how


def apply_fault(tree, row):
    relative, lines, index, (offset, original, faulted), how = locate(tree, row)
    text = lines[index]
    lines[index] = text[:offset] + faulted + text[offset + len(original):]
    path = os.path.join(tree, relative)
    mode = os.stat(path).st_mode
    os.unlink(path)
    with open(path, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines))
    os.chmod(path, mode)
    return relative, index + 1, how, lines[index].strip()


# RUNNING CHECKS
def tree_files(root):
    """The checkout's tracked and new files, or every file of a plain folder, never build/."""
    if os.path.isdir(os.path.join(root, ".git")):
        listed = subprocess.run(["git", "ls-files", "-z", "--cached", "--others", "--exclude-standard"],
                                cwd=root, check=True, capture_output=True).stdout.decode().split("\0")
    else:
        listed = [os.path.relpath(os.path.join(folder, name), root)
                  for folder, _, names in os.walk(root) for name in names]
    return sorted(f for f in listed if f and not f.startswith(("build/", ".git/")) and f != "build"
                  and os.path.isfile(os.path.join(root, f)) and not os.path.islink(os.path.join(root, f)))


def copy_tree(root, files, destination):
    for name in files:
        target = os.path.join(destination, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy2(os.path.join(root, name), target)


KEY_PATTERNS = [re.compile(p) for p in (
    r"^FAIL\b", r"\bFAIL\b", r"%Warning-", r"%Error(?!: Exiting due to)", r"\bERROR\b",
    r"^(report|make_lpf|synth\.sh|run_case|test-\w+): ", r"^[-+](?![-+])\S",
    r"\b[1-9]\d* failed\b", r"\bfail\b", r"[Ee]rror", r"%Error")]
HARNESS_FAULTS = re.compile(r"No rule to make target|No targets specified|Permission denied|No space left")
BUILD_ERROR = re.compile(r"%Error(?!: Exiting due to)(?!-ASSERT)|syntax error|ERROR: .*(?:parse|syntax|[Uu]nknown)")


def key_line(log):
    lines = [line.rstrip() for line in log.split("\n") if line.strip() and not line.startswith("make")]
    for pattern in KEY_PATTERNS:
        for line in lines:
            if pattern.search(line):
                return line.strip()[:220]
    return (lines[-1].strip()[:220] if lines else "no output")


class Runner:
    def __init__(self, out, jobs, timeout):
        self.out = out
        self.slots = threading.Semaphore(jobs)
        self.timeout = timeout
        self.lock = threading.Lock()
        self.baselines = {}
        self.pool = ThreadPoolExecutor(max_workers=32)

    def make(self, source, build, check, log_path):
        limit = self.timeout or CHECK_TIMEOUT.get(check, DEFAULT_TIMEOUT)
        env = {k: v for k, v in os.environ.items() if k not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES")}
        env["TMPDIR"] = "/tmp"
        with self.slots:
            start = time.monotonic()
            with open(log_path, "w", encoding="utf-8") as log:
                process = subprocess.Popen(["make", "-s", "--no-print-directory", "-C", source, f"BUILD={build}", check],
                                           stdout=log, stderr=subprocess.STDOUT, env=env, start_new_session=True)
                try:
                    status = process.wait(timeout=limit)
                except subprocess.TimeoutExpired:
                    os.killpg(process.pid, signal.SIGTERM)
                    try:
                        process.wait(timeout=30)
                    except subprocess.TimeoutExpired:
                        os.killpg(process.pid, signal.SIGKILL)
                        process.wait()
                    status = None
            seconds = time.monotonic() - start
        text = open(log_path, encoding="utf-8", errors="replace").read()
        return status, seconds, text, limit

    def baseline(self, check):
        with self.lock:
            if check not in self.baselines:
                source = os.path.join(self.out, "base", "src")
                build = os.path.join(self.out, "base", f"build-{check}")
                log = os.path.join(self.out, "base", f"{check}.log")
                self.baselines[check] = self.pool.submit(self.make, source, build, check, log)
            return self.baselines[check]


def run_row(runner, row, say):
    folder = os.path.join(runner.out, row["id"])
    source = os.path.join(folder, "src")
    name = f"{row['id']} {row['file']} {row['operator']}"
    try:
        shutil.copytree(os.path.join(runner.out, "base", "src"), source, symlinks=True)
        relative, number, how, new_text = apply_fault(source, row)
    except (FaultError, OSError) as error:
        say(f"ERROR {name}: {error}")
        return "error"
    with open(os.path.join(folder, "fault.txt"), "w", encoding="utf-8") as handle:
        handle.write(f"{relative}:{number} ({how})\n{new_text}\n")
    passed = []
    for check in row["checks"].split():
        runner.baseline(check)
        status, seconds, log, limit = runner.make(source, os.path.join(folder, "build"), check,
                                                  os.path.join(folder, f"{check}.log"))
        if status is None:
            say(f"ERROR {name}: {check} timed out after {limit} s with the fault in {relative}:{number}")
            return "error"
        if status == 0:
            passed.append(f"{check} ({seconds:.0f} s)")
            continue
        if HARNESS_FAULTS.search(log):
            say(f"ERROR {name}: {check} could not run: {HARNESS_FAULTS.search(log).group(0)}")
            return "error"
        base_status, _, base_log, base_limit = runner.baseline(check).result()
        if base_status != 0:
            reason = f"timed out after {base_limit} s" if base_status is None else f"fails: {key_line(base_log)}"
            say(f"ERROR {name}: {check} on the unfaulted copy {reason}")
            return "error"
        tag = " (does not build)" if BUILD_ERROR.search(key_line(log)) else ""
        say(f"caught {name} at {relative}:{number}{' (' + how + ')' if how != 'same line' else ''} "
            f"by {check} in {seconds:.0f} s{tag}: {key_line(log)}")
        return "caught"
    say(f"NOT CAUGHT {name} at {relative}:{number}: passed {', '.join(passed)}")
    return "missed"


def command_run(args):
    root = os.path.abspath(args.root)
    out = os.path.abspath(args.out)
    rows = read_table(args.table)
    active = [row for row in rows if row["status"] == "active"]
    if args.only:
        active = [row for row in active if row["id"] in args.only.split(",")]
    elif len(active) < args.minimum or sum(row["category"] == "flow" for row in active) < args.flow_minimum:
        raise FaultError(f"{args.table}: {len(active)} active faults, {args.minimum} needed with "
                         f"{args.flow_minimum} in constraints or flow settings")
    if not active:
        raise FaultError(f"{args.table}: no active fault to run")

    for name in ["base"] + [row["id"] for row in rows]:
        shutil.rmtree(os.path.join(out, name), ignore_errors=True)
    os.makedirs(os.path.join(out, "base"), exist_ok=True)
    copy_tree(root, tree_files(root), os.path.join(out, "base", "src"))

    runner = Runner(out, args.jobs, args.timeout)
    start = time.monotonic()
    printed = threading.Lock()

    def say(text):
        with printed:
            print(text, flush=True)

    for row in rows:
        if row["status"] != "active":
            say(f"{row['status']} {row['id']} {row['file']} {row['operator']}: {row['note']}")
    for check in sorted({row["checks"].split()[0] for row in active}):
        runner.baseline(check)
    with ThreadPoolExecutor(max_workers=len(active)) as rows_pool:
        results = list(rows_pool.map(lambda row: run_row(runner, row, say), active))
    runner.pool.shutdown(wait=True)

    caught, missed, errors = (results.count(k) for k in ("caught", "missed", "error"))
    print(f"faults: {caught} caught, {missed} not caught, {errors} could not run, "
          f"of {len(active)} active in {args.table} ({time.monotonic() - start:.0f} s)")
    return 2 if errors else (1 if missed else 0)


def command_draw(args):
    root = os.path.abspath(args.root)
    commit = git("rev-parse", args.commit, root=root).strip()
    rows = read_table(args.table) if os.path.isfile(args.table) else []
    if rows and args.seed is not None:
        raise FaultError(f"{args.table} exists: later draws only add rows, with the table's own seed")
    if not rows and args.seed is None:
        raise FaultError("a first draw needs --seed")
    seed = args.seed if args.seed is not None else int(rows[0]["seed"])
    number = max((int(row["draw"]) for row in rows), default=0)
    new = []
    for category, count in (("flow", args.flow), ("design", args.design)):
        for _ in range(count):
            number += 1
            row = draw_row(root, seed, number, commit, category)
            row["id"] = f"F{len(rows) + len(new) + 1:02d}"
            new.append({column: row[column] for column in COLUMNS})
    write_rows(args.table, new, append=bool(rows))
    for row in new:
        print(f"{row['id']} {row['file']} {row['operator']}: {row['original']!r} -> {row['faulted']!r}")
    return 0


def command_locate(args):
    status = 0
    for row in read_table(args.table):
        try:
            relative, lines, index, _, how = locate(os.path.abspath(args.root), row)
            print(f"{row['id']} {row['status']}: {relative}:{index + 1} ({how}): {lines[index].strip()}")
        except FaultError as error:
            print(f"{row['id']} {row['status']}: {error}")
            status = 2
    return status


def command_verify(args):
    """Draw every row again from its seed, number and commit, and compare."""
    root = os.path.abspath(args.root)
    status = 0
    for row in read_table(args.table):
        again = draw_row(root, int(row["seed"]), int(row["draw"]), row["commit"], row["category"])
        differ = [c for c in COLUMNS if c not in ("id", "status", "note") and again[c] != row[c]]
        print(f"{row['id']}: {'reproduced' if not differ else 'differs in ' + ', '.join(differ)}")
        status = status or (1 if differ else 0)
    return status


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", default=".")
    commands = parser.add_subparsers(dest="command", required=True)
    draw = commands.add_parser("draw", help="add rows to the table")
    draw.add_argument("--table", required=True)
    draw.add_argument("--seed", type=int)
    draw.add_argument("--commit", default="HEAD")
    draw.add_argument("--design", type=int, default=0)
    draw.add_argument("--flow", type=int, default=0)
    run = commands.add_parser("run", help="plant each active fault in a copy and run its checks")
    run.add_argument("--table", required=True)
    run.add_argument("--out", required=True)
    run.add_argument("--jobs", type=int, default=4)
    run.add_argument("--timeout", type=int, default=0, help="seconds per check, instead of the defaults")
    run.add_argument("--only", help="comma-separated ids")
    run.add_argument("--minimum", type=int, default=3)
    run.add_argument("--flow-minimum", type=int, default=1)
    for name in ("locate", "verify"):
        sub = commands.add_parser(name)
        sub.add_argument("--table", required=True)
    args = parser.parse_args()
    try:
        return {"draw": command_draw, "run": command_run, "locate": command_locate,
                "verify": command_verify}[args.command](args)
    except (FaultError, subprocess.CalledProcessError) as error:
        sys.stdout.flush()
        sys.stderr.write(f"plant: {error}\n")
        return 2


if __name__ == "__main__":
    sys.exit(main())
