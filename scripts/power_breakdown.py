#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_breakdown.py    Power, cells and clock wire of a signed-off layout
# ----------------------------------------------------------------------------
"""Usage: power_breakdown.py --signoff DIR --def ROUTED.def --stage NAME=DEF...
                             --lef LEF... [--rc setRC.tcl] [--top N]

Reads the sign-off run's power table, figures and activity, the routed DEF
and the DEF of each earlier stage, and prints the breakdown as
reStructuredText tables. Hold buffers are dated by the first stage whose DEF
holds them.
"""

import argparse
import collections
import gzip
import json
import re
import sys

# ============================================================================
# Inputs
# ============================================================================


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = float(words[1]) * float(words[3])
    return sizes


def read_components(def_path):
    masters = {}
    in_components = False
    with open(def_path) as def_file:
        for line in def_file:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if in_components:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    masters[match.group(1).replace("\\", "")] = match.group(2)
    return masters


def read_clock_wires(def_path):
    """Length (um) of clock net wires by layer, from the routed segments."""
    lengths = collections.Counter()
    units = 1000.0
    in_nets = False
    clock_net = False
    statement = []
    with open(def_path) as def_file:
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("NETS"):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            statement.append(line)
            if line.rstrip().endswith(";"):
                text = "".join(statement)
                statement = []
                if "+ USE CLOCK" not in text:
                    continue
                for part in re.split(r"\+ ROUTED|NEW", text)[1:]:
                    words = part.split()
                    if not words:
                        continue
                    layer = words[0]
                    points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", part)
                    last = None
                    for x_text, y_text in points:
                        if last is None:
                            point = (float(x_text), float(y_text))
                        else:
                            point = (last[0] if x_text == "*" else float(x_text),
                                     last[1] if y_text == "*" else float(y_text))
                            lengths[layer] += (abs(point[0] - last[0]) + abs(point[1] - last[1])) / units
                        last = point
                    if "RECT" in part and len(points) == 1:
                        continue
    return lengths


def read_layer_capacitance(rc_path):
    capacitance = {}
    with open(rc_path) as rc_file:
        for line in rc_file:
            match = re.search(r"set_layer_rc -layer (\S+) .*-capacitance (\S+)", line)
            if match:
                capacitance[match.group(1)] = float(match.group(2))
    return capacitance


def pin_key(instance, pin):
    return instance.replace("/", ".") + "." + pin


def read_activity(path):
    activity = {}
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as tcl:
        for line in tcl:
            match = re.match(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}', line)
            if match:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    return activity


# ============================================================================
# Classes
# ============================================================================

PHYSICAL = ("FILLER", "TAPCELL", "DECAP")


def cell_class(name, master, hold_stage):
    if master.startswith(("fakeram", "fakeregfile")):
        return "macro"
    if re.match(r"(DFF|SDF|ASYNC_DFF|DHL|DLL)", master):
        return "register"
    if master.startswith("ICG"):
        return "clock-gate copy" if "_part" in name else "clock gate"
    if name.startswith("clkbuf_leaf_"):
        return "tree buffer, leaf"
    if name.startswith(("clkbuf_", "clock_", "cfg_clock_")):
        return "tree buffer, trunk and inner"
    if re.match(r"hold\d+$", name):
        return "hold buffer, " + hold_stage.get(name, "unknown stage")
    if name.startswith("port_"):
        return "port buffer"
    if name.startswith(("rebuffer", "split", "wire", "max_", "input", "output")):
        return "repair buffer"
    return "logic"


def unit_of(name):
    parts = name.split("/")
    if len(parts) < 3:
        return "inserted at the top"
    return "/".join(parts[:2])


# ============================================================================
# Tables
# ============================================================================


def table(title, header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(title)
    print()
    print(rule)
    print("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)))
    print(rule)
    for row in rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
    print(rule)
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--stage", action="append", default=[])
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--rc")
    parser.add_argument("--top", type=int, default=12)
    args = parser.parse_args()

    report = json.load(open(f"{args.signoff}/report.json"))
    figures = report["figures"]
    sizes = read_sizes(args.lef)
    masters = read_components(args.def_path)

    hold_stage = {}
    for stage in args.stage:
        stage_name, stage_def = stage.split("=", 1)
        for name in read_components(stage_def):
            if re.match(r"hold\d+$", name) and name not in hold_stage:
                hold_stage[name] = stage_name
    for name in masters:
        if re.match(r"hold\d+$", name) and name not in hold_stage:
            hold_stage[name] = "ECO"

    power = {}
    with open(f"{args.signoff}/power/instances.tsv") as tsv:
        next(tsv)
        for line in tsv:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"unparsed power line: {line!r}")
            power[fields[0]] = (fields[1], float(fields[2]), float(fields[3]), float(fields[4]))

    missing = [name for name in masters if name not in power and not masters[name].startswith(PHYSICAL)]
    if missing:
        sys.exit(f"{len(missing)} placed cells have no power row, first {missing[0]}")

    # Power groups of the sign-off run
    groups = ["clock", "sequential", "combinational", "macro", "leakage", "internal", "switching"]
    rows = [[group, f"{figures[group + '_power_mw']:.2f}"] for group in groups]
    rows.append(["total", f"{figures['power_mw']:.2f}"])
    logic = sum(figures[f"{group}_power_mw"] for group in ("clock", "sequential", "combinational"))
    rows.append(["clock + sequential + combinational", f"{logic:.2f}"])
    table("Power by group of the sign-off run (mW)", ["group", "mW"], rows)

    # The macro group splits into the views' own power and the estimate
    # that sign-off adds to each instance
    liberty = sum(value[1] + value[2] + value[3] for value in power.values()
                  if value[0].startswith(("fakeram", "fakeregfile"))) * 1e3
    added = figures["macro_power_mw"] - liberty
    rows = [["cells (clock, sequential, combinational)", f"{logic:.2f}"],
            ["macros, Liberty power", f"{liberty:.2f}"],
            ["macros, estimate added by sign-off", f"{added:.2f}"],
            ["total", f"{figures['power_mw']:.2f}"],
            ["cells and the estimate alone", f"{figures['power_mw'] - liberty:.2f}"]]
    table("Power at the virus load by part (mW)", ["part", "mW"], rows)

    # Cells by class
    count = collections.Counter()
    area = collections.Counter()
    class_power = collections.Counter()
    unit_power = collections.Counter()
    unit_count = collections.Counter()
    for name, (master, internal, switching, leakage) in power.items():
        if master.startswith(PHYSICAL):
            continue
        kind = cell_class(name, master, hold_stage)
        if master not in sizes:
            sys.exit(f"no LEF size for {master}")
        total = internal + switching + leakage
        count[kind] += 1
        area[kind] += sizes[master]
        class_power[kind] += total
        if kind != "macro":
            unit_power[unit_of(name)] += total
            unit_count[unit_of(name)] += 1
    rows = []
    for kind in sorted(count, key=lambda key: -class_power[key]):
        rows.append([kind, count[kind], f"{area[kind]:.1f}", f"{class_power[kind] * 1e3:.3f}"])
    cells = sum(count[kind] for kind in count if kind != "macro")
    cell_area = sum(area[kind] for kind in area if kind != "macro")
    cell_power = sum(class_power[kind] for kind in class_power if kind != "macro")
    rows.append(["all but macros", cells, f"{cell_area:.1f}", f"{cell_power * 1e3:.3f}"])
    table("Cells by class (area from the LEF, power at the virus load)",
          ["class", "cells", "area um2", "mW"], rows)

    rows = [[unit, unit_count[unit], f"{unit_power[unit] * 1e3:.3f}"]
            for unit in sorted(unit_power, key=lambda key: -unit_power[key])]
    table("Power of the cells by unit, macros aside (top-level inserted cells apart)",
          ["unit", "cells", "mW"], rows)

    # Clock wire by layer
    lengths = read_clock_wires(args.def_path)
    capacitance = read_layer_capacitance(args.rc) if args.rc else {}
    rows = []
    for layer in sorted(lengths):
        cap = lengths[layer] * capacitance.get(layer, float("nan"))
        rows.append([layer, f"{lengths[layer]:.0f}", f"{cap:.0f}"])
    total_cap = sum(lengths[layer] * capacitance.get(layer, 0.0) for layer in lengths)
    rows.append(["all", f"{sum(lengths.values()):.0f}", f"{total_cap:.0f}"])
    table("Clock wire by layer (capacitance at the platform's per-layer estimate)",
          ["layer", "um", "fF"], rows)

    # Largest consumers and their activity
    activity = read_activity(f"{args.signoff}/activity/activity.tcl")
    ranked = sorted((item for item in power.items() if not item[1][0].startswith(("fakeram", "fakeregfile"))),
                    key=lambda item: -(item[1][1] + item[1][2] + item[1][3]))
    rows = []
    for name, (master, internal, switching, leakage) in ranked[:args.top]:
        output = "GCLK" if master.startswith("ICG") else ("QN" if master.startswith(("DFF", "SDF")) else "Y")
        toggles, duty = activity.get(pin_key(name, output), (float("nan"), float("nan")))
        rows.append([name, master, f"{(internal + switching + leakage) * 1e6:.1f}",
                     f"{toggles / 2e6:.0f}", f"{duty:.2f}"])
    table("Largest consumers outside the macros (output toggles in millions of cycles a second)",
          ["instance", "cell", "uW", "Mcycle/s", "high"], rows)

    # Clock gates by the share of window cycles in which they pass the clock
    clock_toggles = activity["clk"][0]
    shares = collections.Counter()
    registers_behind = collections.Counter()
    for name, value in power.items():
        if not value[0].startswith("ICG"):
            continue
        key = pin_key(name, "GCLK")
        if key not in activity:
            sys.exit(f"no activity for {key}")
        share = activity[key][0] / clock_toggles
        bucket = "every cycle" if share > 0.99 else ("over half" if share > 0.5 else
                 ("some" if share > 0.0 else "none"))
        shares[bucket] += 1
    rows = [[bucket, shares[bucket]] for bucket in ("every cycle", "over half", "some", "none")]
    table("Clock gates by the cycles of the window in which they pass the clock", ["cycles", "gates"], rows)


if __name__ == "__main__":
    main()
