#!/usr/bin/env python3
"""Gates whose antenna ratio lies within a margin of the rule, read from
OpenROAD's check_antennas -verbose report."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("--margin", type=float, default=10.0, help="percent of the required ratio")
parser.add_argument("--list", type=int, default=40, help="rows to print")
arguments = parser.parse_args()

net = pin = layer = None
ratio = None
nets = set()
pins = 0
close = []
try:
    report = open(arguments.report)
except OSError as error:
    print(f"ANTENNA MARGIN FAIL: {error}")
    sys.exit(1)

# REPORT
# Each judged value is a line "... area ratio: X" followed by its rule,
# "Required ratio: Y (kind)". A rule of 0 means that none applies.
with report:
    for number, line in enumerate(report, 1):
        text = line.strip()
        if not text:
            continue
        if text.startswith("Net:"):
            net = text.split(None, 1)[1]
            nets.add(net)
        elif text.startswith("Pin:"):
            pin = text.split()[1]
            pins += 1
        elif text.startswith("Layer:"):
            layer = text.split()[1]
        elif "area ratio:" in text:
            ratio = float(text.rsplit(":", 1)[1])
        elif text.startswith("Required ratio:"):
            match = re.match(r"Required ratio:\s+([0-9.]+)\s+\((.+)\)$", text)
            if not match or ratio is None or pin is None:
                print(f"ANTENNA MARGIN FAIL: line {number} not understood: {text}")
                sys.exit(1)
            required = float(match.group(1))
            if required > 0 and ratio >= required * (1 - arguments.margin / 100):
                close.append((ratio / required, ratio, required, match.group(2), layer, pin, net))
            ratio = None
        elif text.startswith("[INFO") or text.startswith("[WARNING"):
            continue
        else:
            print(f"ANTENNA MARGIN FAIL: line {number} not understood: {text}")
            sys.exit(1)

if pins == 0:
    print("ANTENNA MARGIN FAIL: the report lists no gate")
    sys.exit(1)

# RESULT
close.sort(reverse=True)
print(f"{pins} gates on {len(nets)} nets read; {len(close)} values within {arguments.margin:g}% of their rule")
for share, ratio, required, kind, layer, pin, net in close[:arguments.list]:
    print(f"  {share * 100:6.1f}%  {ratio:9.2f} of {required:9.2f}  {kind:22s} {layer:7s} {pin}  ({net})")
if close:
    print(f"ANTENNA MARGIN FAIL: {len(close)} values within {arguments.margin:g}% of the rule")
    sys.exit(1)
print(f"ANTENNA MARGIN PASS: no gate within {arguments.margin:g}% of its rule")
