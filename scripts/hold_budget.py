#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# hold_budget.py    Hold buffers of a routed DEF against their budget
# ----------------------------------------------------------------------------

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_path")
parser.add_argument("--limit", type=int, required=True)
args = parser.parse_args()

# Hold repair names its buffers hold<number>
component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
in_components = False
seen_end = False
count = 0
masters = {}
with open(args.def_path) as source:
    for line in source:
        if line.startswith("COMPONENTS"):
            in_components = True
            continue
        if line.startswith("END COMPONENTS"):
            seen_end = True
            break
        if in_components:
            match = component.match(line)
            if match and re.fullmatch(r"hold\d+", match.group(1)):
                count += 1
                masters[match.group(2)] = masters.get(match.group(2), 0) + 1

if not seen_end:
    print(f"HOLD BUDGET FAIL: no COMPONENTS section in {args.def_path}")
    sys.exit(1)

for master, number in sorted(masters.items()):
    print(f"{master:28s} {number:6d}")
verdict = "PASS" if count <= args.limit else "FAIL"
print(f"HOLD BUDGET {verdict}: {count} hold buffers, budget {args.limit}")
sys.exit(0 if verdict == "PASS" else 1)
