#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# path_classes.py    Failing endpoints of a timing run by unit and class
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("tsv", help="sta.tsv of one mode and corner of a sign-off run")
parser.add_argument("--below", type=float, default=0.0, help="slack bound (ns)")
parser.add_argument("--check", default="setup")
parser.add_argument("--depth", type=int, default=3)
args = parser.parse_args()


# Unit of a pin: its leading levels of hierarchy, with indices folded
def unit(pin):
    parts = pin.split("/")[:-1]
    levels = []
    for part in parts[: args.depth]:
        if "$" in part or part.startswith("_") or re.match(r"^(rebuffer|split|hold|place|wire)\d", part):
            break
        levels.append(re.sub(r"\[\d+\]", "[*]", part))
    return "/".join(levels) if levels else "(top)"


rows = 0
classes = defaultdict(lambda: [0, 0.0, None])
ends = defaultdict(lambda: [0, None])
with open(args.tsv) as source:
    for line in source:
        fields = line.rstrip("\n").split("\t")
        if fields[0] != "slack" or fields[2] != args.check:
            continue
        rows += 1
        if len(fields) < 7:
            sys.exit(f"path_classes.py: unparsed slack line: {line.strip()}")
        slack = float(fields[4])
        if slack >= args.below:
            continue
        start, end = fields[6], fields[5]
        key = (unit(start), unit(end))
        entry = classes[key]
        entry[0] += 1
        entry[1] += min(slack, 0.0)
        if entry[2] is None or slack < entry[2][0]:
            entry[2] = (slack, start, end)
        end_entry = ends[unit(end)]
        end_entry[0] += 1
        if end_entry[1] is None or slack < end_entry[1]:
            end_entry[1] = slack

if rows == 0:
    sys.exit(f"path_classes.py: no {args.check} slack lines in {args.tsv}")

total = sum(entry[0] for entry in classes.values())
print(f"{total} of {rows} {args.check} endpoints below {args.below * 1000:.0f} ps")
print()
print(f"{'endpoints':>9} {'worst ps':>9}  end unit")
for name, (count, worst) in sorted(ends.items(), key=lambda item: -item[1][0]):
    print(f"{count:9d} {worst * 1000:9.1f}  {name}")
print()
print(f"{'endpoints':>9} {'worst ps':>9} {'TNS ns':>8}  start unit -> end unit")
for (start, end), (count, tns, worst) in sorted(classes.items(), key=lambda item: -item[1][0]):
    print(f"{count:9d} {worst[0] * 1000:9.1f} {tns:8.2f}  {start} -> {end}")
