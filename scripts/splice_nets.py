#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# splice_nets.py    Routed nets of one DEF into another
# ----------------------------------------------------------------------------

"""Replace the entries of the named nets in a DEF's NETS section with those
of a second DEF written from the same netlist, and write the result.

usage: splice_nets.py BASE_DEF ROUTED_DEF NET_LIST OUT_DEF
"""

import re
import sys

# ============================================================================
# NETS section
# ============================================================================


def plain(name):
    return name.replace("\\", "")


def net_entries(lines):
    """Index of the NETS header and END NETS, and each entry's line span."""
    start = end = None
    for index, line in enumerate(lines):
        if start is None and re.match(r"^NETS \d+ ;", line):
            start = index
        elif start is not None and line.startswith("END NETS"):
            end = index
            break
    if start is None or end is None:
        raise SystemExit("no NETS section")

    entries = {}
    index = start + 1
    while index < end:
        match = re.match(r"^\s*- (\S+)", lines[index])
        if not match:
            raise SystemExit(f"unparsed line {index + 1} in NETS: {lines[index][:80]}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= end:
                raise SystemExit(f"net {match.group(1)} does not end")
        entries[plain(match.group(1))] = (first, index + 1)
        index += 1
    return start, end, entries


def pins(text):
    """The ( instance pin ) pairs of an entry, ahead of its routing."""
    head = re.split(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)", text, maxsplit=1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


# ============================================================================
# Splice
# ============================================================================


def main():
    if len(sys.argv) != 5:
        raise SystemExit(__doc__)
    base_def, routed_def, net_list, out_def = sys.argv[1:]

    with open(base_def) as handle:
        base = handle.readlines()
    with open(routed_def) as handle:
        routed = handle.readlines()
    with open(net_list) as handle:
        names = [plain(line.strip()) for line in handle if line.strip()]

    _, _, base_entries = net_entries(base)
    _, _, routed_entries = net_entries(routed)

    replacement = {}
    for name in names:
        if name not in base_entries:
            raise SystemExit(f"net {name} is not in {base_def}")
        if name not in routed_entries:
            raise SystemExit(f"net {name} is not routed in {routed_def}")
        first, last = base_entries[name]
        routed_first, routed_last = routed_entries[name]
        old_text = "".join(base[first:last])
        new_text = "".join(routed[routed_first:routed_last])
        if pins(old_text) != pins(new_text):
            raise SystemExit(f"net {name} has other pins in {routed_def}")
        if "ROUTED" not in new_text and len(pins(new_text)) > 1:
            raise SystemExit(f"net {name} has no routing in {routed_def}")
        replacement[first] = (last, routed[routed_first:routed_last])

    out = []
    index = 0
    while index < len(base):
        if index in replacement:
            last, lines = replacement[index]
            out.extend(lines)
            index = last
        else:
            out.append(base[index])
            index += 1

    with open(out_def, "w") as handle:
        handle.writelines(out)
    print(f"spliced {len(replacement)} routed nets into {out_def}")


if __name__ == "__main__":
    main()
