#!/usr/bin/env python3
"""Passes a testbench log whose only failures are the listed known misses."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--log", required=True)
parser.add_argument("--misses", required=True)
args = parser.parse_args()

try:
    log = open(args.log).read().splitlines()
    misses = [line.strip() for line in open(args.misses) if line.strip() and not line.startswith("#")]
except OSError as error:
    sys.exit(f"known_misses: {error}")

summary = [line for line in log if re.fullmatch(r"\d+ passed, \d+ failed", line.strip())]
if len(summary) != 1:
    sys.exit(f"known_misses: {args.log} has {len(summary)} summary lines, expected one")
passed, failed = (int(n) for n in re.findall(r"\d+", summary[0]))
failures = [line[len("FAIL "):].strip() for line in log if line.startswith("FAIL ")]
if len(failures) != failed:
    sys.exit(f"known_misses: {failed} failures counted, {len(failures)} FAIL lines")
if passed == 0:
    sys.exit("known_misses: no check passed")

status = 0
for failure in failures:
    if failure in misses:
        print(f"known miss: {failure}")
    else:
        print(f"FAIL not a known miss: {failure}")
        status = 1
for miss in misses:
    if miss not in failures:
        print(f"FAIL known miss passed, remove it from {args.misses}: {miss}")
        status = 1
print(f"known_misses: {passed} passed, {len(failures)} known misses" if status == 0 else "known_misses: failed")
sys.exit(status)
