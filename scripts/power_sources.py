#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_sources.py    Bump feed points on the M9 straps
# ----------------------------------------------------------------------------

import argparse
import re
import subprocess
import sys


def settings(names):
    # Bump array of the layout's settings
    script = "if {[catch {source flow/settings.tcl} message]} { puts stderr $message; exit 1 }; " + "; ".join(f"puts ${name}" for name in names)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"power_sources.py: cannot read flow/settings.tcl: {result.stderr.strip()}")
    return [[float(value) for value in line.split()] for line in result.stdout.splitlines()]


def straps(text, scale, layer):
    # Vertical straps of each supply net on one layer: (x0, x1, y0, y1) in um
    found = {}
    body = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END\s+SPECIALNETS", text, re.S | re.M)
    if not body:
        sys.exit("power_sources.py: the DEF has no SPECIALNETS")
    for item in body.group(1).split(";"):
        net = re.match(r"\s*-\s+(\S+)", item)
        if not net:
            continue
        for width, x0, y0, x1, y1 in re.findall(
                rf"(?:ROUTED|NEW)\s+{layer}\s+(\d+)\s+\+\s+SHAPE\s+\w+\s+"
                r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", item):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            half = float(width) / 2 / scale
            x = float(x0) / scale
            if x0 != x1:
                continue
            found.setdefault(net.group(1), []).append(
                (x - half, x + half, min(float(y0), float(y1)) / scale, max(float(y0), float(y1)) / scale))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--step", type=float, default=2.0, help="feed point spacing along a strap under a pad, um")
    args = parser.parse_args()
    (args.pitch,), args.origin, (args.pad,) = settings(["bump_pitch", "bump_origin", "bump_pad"])

    text = open(args.def_file).read()
    scale = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(v) / scale for v in re.search(
        r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    found = straps(text, scale, args.layer)
    for net in ("VDD", "VSS"):
        if net not in found:
            sys.exit(f"power_sources.py: no {args.layer} strap on {net}")

    # Checkerboard: the bump at the origin is VDD, its four neighbours VSS.
    # The array runs on past the block, so a bump whose pad only reaches
    # over the die's edge feeds the straps under that part of it.
    sources = {"VDD": [], "VSS": []}
    bumps = 0
    column = 0
    x = die[0] + args.origin[0]
    while x - args.pad / 2 < die[2]:
        row = 0
        y = die[1] + args.origin[1]
        while y - args.pad / 2 < die[3]:
            net = "VDD" if (column + row) % 2 == 0 else "VSS"
            under = [strap for strap in found[net]
                     if strap[1] > x - args.pad / 2 and strap[0] < x + args.pad / 2
                     and strap[2] <= min(y, die[3]) and strap[3] >= min(y, die[3])]
            if not under:
                sys.exit(f"power_sources.py: no {net} strap under the bump at ({x:.1f}, {y:.1f})")
            # The pad lands on the whole length of each strap under it, so
            # the feed points run along the strap across the pad
            for strap in under:
                low = max(y - args.pad / 2, strap[2], die[1])
                high = min(y + args.pad / 2, strap[3], die[3])
                count = max(1, int((high - low) / args.step))
                for step in range(count):
                    point_y = low + (step + 0.5) * (high - low) / count
                    sources[net].append((round((strap[0] + strap[1]) / 2, 3), round(point_y, 3)))
            bumps += 1
            row += 1
            y += args.pitch
        column += 1
        x += args.pitch

    print(f"# {bumps} bumps at a {args.pitch:g} um pitch on a {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um die, "
          f"feed points every {args.step:g} um along the {args.layer} straps under each {args.pad:g} um pad")
    for net in ("VDD", "VSS"):
        points = ", ".join(f'["{args.layer}", {x:.3f}, {y:.3f}]' for x, y in sources[net])
        print(f"sources.{net} = [{points}]")


if __name__ == "__main__":
    main()
