#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_picture.py    Core picture with the spare-cell clusters
# ----------------------------------------------------------------------------

import argparse
import re
import subprocess
import sys

from picture import lef_files, master_sizes, read_def, render


# ============================================================================
# Regions of the sowing script
# ============================================================================

def spare_regions():
    script = ("if {[catch {source flow/settings.tcl; source flow/spares.tcl} message]} "
              "{ puts stderr $message; exit 1 }; "
              "foreach {name box} $spare_regions { puts $box }")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"spare_picture.py: cannot read flow/spares.tcl: {result.stderr.strip()}")
    return [[float(value) for value in line.split()] for line in result.stdout.splitlines() if line.strip()]


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--image", required=True)
    parser.add_argument("--width", type=int, default=400)
    parser.add_argument("--marker", type=float, default=1.2)
    parser.add_argument("--taken", help="change report whose first table lists the spares taken")
    args = parser.parse_args()

    taken = set()
    if args.taken:
        with open(args.taken) as handle:
            text = handle.read()
        found = re.search(r"^Spares taken \((\d+)\)\n\n(.*?)\n\n", text, re.M | re.S)
        if not found:
            sys.exit(f"spare_picture.py: no list of spares taken in {args.taken}")
        taken = set(found.group(2).split())
        if len(taken) != int(found.group(1)):
            sys.exit(f"spare_picture.py: {args.taken} lists {len(taken)} spares, not {found.group(1)}")

    sizes, sites = master_sizes(lef_files())
    die, core, cells, blockages, pins = read_def(args.def_file, sizes, sites)

    macros = []
    logic = []
    clusters = {}
    used = set()
    for name, master, klass, box in cells:
        found = re.match(r"spare_(\d+)_", name)
        if found and name in taken:
            used.add(found.group(1))
        if found:
            bounds = clusters.setdefault(found.group(1), list(box))
            bounds[:] = [min(bounds[0], box[0]), min(bounds[1], box[1]),
                         max(bounds[2], box[2]), max(bounds[3], box[3])]
        elif klass == "BLOCK":
            macros.append(box)
        elif not master.startswith(("TAPCELL", "FILLER", "DECAP")):
            logic.append(box)
    if not clusters:
        sys.exit(f"spare_picture.py: no spare cell in {args.def_file}")

    # Clusters are drawn larger than they are, to be seen at this scale
    grow = args.marker
    markers = [[b[0] - grow, b[1] - grow, b[2] + grow, b[3] + grow]
               for key, b in clusters.items() if key not in used]
    used_markers = [[b[0] - grow, b[1] - grow, b[2] + grow, b[3] + grow]
                    for key, b in clusters.items() if key in used]
    if len(used) != len({name.split("_")[1] for name in taken}):
        sys.exit(f"spare_picture.py: a spare of {args.taken} is not in {args.def_file}")
    regions = [[core[0] + box[0], core[1] + box[1], core[0] + box[2], core[1] + box[3]]
               for box in spare_regions()]

    drawing = [(0x000000, False, [die]), (0xf2f2f2, True, [core]), (0xb8d8a8, True, macros),
               (0xffe0b0, True, blockages), (0xc8c8c8, True, logic), (0x000000, False, regions),
               (0xcc0000, True, markers), (0x0040ff, True, used_markers)]
    render(die, drawing, [], args.image, args.width)
    print(f"{len(clusters)} clusters drawn from {args.def_file}, {len(used)} of them with spares taken")


if __name__ == "__main__":
    main()
