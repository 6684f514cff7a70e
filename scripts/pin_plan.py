#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pin_plan.py    Pin map of a DEF, written or checked
# ----------------------------------------------------------------------------

import argparse
import re
import sys


def fail(message):
    sys.exit(f"pin_plan.py: {message}")


# Signal pins of a DEF: layer, shape and placed point (dbu), by name
def read_def(path):
    pins = {}
    units = None
    inside = False
    name = None
    text = open(path).read()
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not match:
        fail(f"{path} has no UNITS line")
    units = int(match.group(1))
    for line in text.splitlines():
        if line.startswith("PINS "):
            inside = True
            continue
        if line.startswith("END PINS"):
            break
        if not inside:
            continue
        start = re.match(r"\s*-\s+(\S+)\s+\+ NET", line)
        if start:
            name = start.group(1)
            if "USE POWER" in line or "USE GROUND" in line:
                name = None
            else:
                pins[name] = {}
            continue
        if name is None:
            continue
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if layer:
            pins[name]["layer"] = layer.group(1)
            pins[name]["shape"] = tuple(int(value) for value in layer.groups()[1:])
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
        if placed:
            pins[name]["point"] = (int(placed.group(1)), int(placed.group(2)))
            pins[name]["orient"] = placed.group(3)
    if not pins:
        fail(f"{path} has no signal pin")
    for name, pin in pins.items():
        if set(pin) != {"layer", "shape", "point", "orient"}:
            fail(f"{path}: pin {name} has no single placed shape")
        if pin["orient"] != "N":
            fail(f"{path}: pin {name} is placed {pin['orient']}, only N is read")
    return pins, units


# Centre and size (um) of a placed pin
def geometry(pin, units):
    x0, y0, x1, y1 = pin["shape"]
    x, y = pin["point"]
    return ((x + (x0 + x1) / 2) / units, (y + (y0 + y1) / 2) / units,
            (x1 - x0) / units, (y1 - y0) / units)


def plan_lines(pins, units):
    lines = []
    for name in sorted(pins):
        x, y, width, height = geometry(pins[name], units)
        lines.append(f"place_pin -pin_name {{{name}}} -layer {pins[name]['layer']} "
                     f"-location {{{x:.3f} {y:.3f}}} -pin_size {{{width:.3f} {height:.3f}}}")
    return lines


# Tracks of the pin layers (um): offset and pitch across the edge
TRACKS = {"M4": (0.012, 0.048), "M5": (0.012, 0.048)}
PIN_DEPTH = 0.084
PIN_WIDTH = 0.024


def expand(port):
    bus = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", port)
    if not bus:
        return [port]
    low, high = int(bus.group(2)), int(bus.group(3))
    return [f"{bus.group(1)}[{bit}]" for bit in range(low, high + 1)]


# place_pin lines of a pin table: each port on the track nearest its slot
def table_lines(path):
    die = None
    lines = []
    for number, raw in enumerate(open(path), 1):
        text = raw.split("#", 1)[0].split()
        if not text:
            continue
        if text[0] == "die":
            die = (float(text[1]), float(text[2]))
            continue
        if die is None or len(text) < 6:
            fail(f"{path}:{number}: expected the die line first, then group, edge, layer, start, pitch and ports")
        group, edge, layer, start, pitch = text[0], text[1], text[2], float(text[3]), float(text[4])
        if edge not in ("south", "north", "west", "east") or layer not in TRACKS:
            fail(f"{path}:{number}: group {group} has edge {edge} on layer {layer}")
        offset, track = TRACKS[layer]
        ports = [name for port in text[5:] for name in expand(port)]
        for index, name in enumerate(ports):
            along = round((start + index * pitch - offset) / track) * track + offset
            if edge in ("south", "north"):
                x, y = along, (PIN_DEPTH / 2 if edge == "south" else die[1] - PIN_DEPTH / 2)
                size = (PIN_WIDTH, PIN_DEPTH)
                limit = die[0]
            else:
                x, y = (PIN_DEPTH / 2 if edge == "west" else die[0] - PIN_DEPTH / 2), along
                size = (PIN_DEPTH, PIN_WIDTH)
                limit = die[1]
            if not 0 < along < limit:
                fail(f"{path}:{number}: {name} at {along:.3f} um lies off the {edge} edge")
            lines.append((name, f"place_pin -pin_name {{{name}}} -layer {layer} "
                                f"-location {{{x:.3f} {y:.3f}}} -pin_size {{{size[0]:.3f} {size[1]:.3f}}}"))
    names = [name for name, _ in lines]
    if len(set(names)) != len(names):
        fail(f"{path} names a port twice")
    places = [line.split("-location")[1] for _, line in lines]
    if len(set(places)) != len(places):
        fail(f"{path} puts two pins on one track")
    return [line for _, line in sorted(lines)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path", nargs="?")
    parser.add_argument("--table", help="pin table to write the plan from, in place of a DEF")
    parser.add_argument("--write", help="Tcl file of place_pin commands to write")
    parser.add_argument("--source", default="", help="what the DEF is, for the note in the plan")
    parser.add_argument("--check", help="Tcl plan that the DEF's pins must equal")
    args = parser.parse_args()
    if bool(args.write) == bool(args.check):
        fail("give exactly one of --write and --check")

    if args.table:
        if not args.write:
            fail("a pin table is written to a plan with --write")
        lines = table_lines(args.table)
    elif args.def_path:
        pins, units = read_def(args.def_path)
        lines = plan_lines(pins, units)
    else:
        fail("give a DEF or a pin table")

    if args.write:
        name = args.write.split("/")[-1]
        if args.table:
            note = [f"# Generated by scripts/pin_plan.py from {args.table}.",
                    "# The floorplan places every signal pin here."]
        else:
            note = ["# Generated by scripts/pin_plan.py from",
                    "# " + (args.source or args.def_path) + ".",
                    "# The floorplan places every signal pin here, so that the level above",
                    "# keeps its wiring from release to release."]
        header = [
            "# " + "-" * 76,
            f"# {name}    Signal pin map of the block",
            "# " + "-" * 76,
            "",
        ] + note + [""]
        open(args.write, "w").write("\n".join(header + lines) + "\n")
        print(f"pin plan: {len(lines)} pins written to {args.write}")
        return

    planned = [line for line in open(args.check).read().splitlines() if line.startswith("place_pin ")]
    if not planned:
        fail(f"{args.check} holds no place_pin line")
    missing = sorted(set(planned) - set(lines))
    extra = sorted(set(lines) - set(planned))
    for line in missing[:10]:
        print(f"FAIL planned, not in the DEF: {line}")
    for line in extra[:10]:
        print(f"FAIL in the DEF, not planned: {line}")
    if missing or extra:
        print(f"PIN PLAN FAIL: {len(missing)} planned pins differ, of {len(planned)}")
        sys.exit(1)
    print(f"PIN PLAN PASS: {len(lines)} signal pins as planned")


if __name__ == "__main__":
    main()
