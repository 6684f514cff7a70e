#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# mask_list_bad.py    GDS pair for the mask list self-test
# ----------------------------------------------------------------------------

import argparse
import os

import klayout.db as kdb

# ASAP7 layers as numbered in the kit's layer table
WELL = (1, 0)
GATE = (7, 0)
ACTIVE = (11, 0)
V0 = (18, 0)
M1 = (19, 0)
M1_LABEL = (19, 2)
M2 = (20, 0)
M2_LABEL = (20, 2)
V1 = (21, 0)

parser = argparse.ArgumentParser()
parser.add_argument("folder", help="where before.gds and after.gds are written")
parser.add_argument("--good", action="store_true", help="change only M2 and V1")
args = parser.parse_args()


def write(path, changed):
    layout = kdb.Layout()
    layout.dbu = 0.00025

    # Standard cell
    cell = layout.create_cell("unit_cell")

    def shapes(layer):
        return cell.shapes(layout.layer(*layer))

    shapes(WELL).insert(kdb.DBox(0.0, 0.0, 0.432, 0.27))
    active_top = 0.243 if changed and not args.good else 0.216
    shapes(ACTIVE).insert(kdb.DBox(0.054, 0.054, 0.378, active_top))
    shapes(GATE).insert(kdb.DBox(0.207, 0.0, 0.225, 0.27))
    shapes(V0).insert(kdb.DBox(0.099, 0.117, 0.117, 0.135))
    shapes(M1).insert(kdb.DBox(0.090, 0.045, 0.126, 0.225))
    shapes(M1_LABEL).insert(kdb.DText("A", 0.108, 0.126))

    # Placement and routing
    top = layout.create_cell("lif_top")
    pitch = kdb.DVector(0.432, 0.0), kdb.DVector(0.0, 0.27)
    top.insert(kdb.DCellInstArray(cell.cell_index(), kdb.DTrans(), pitch[0], pitch[1], 4, 2))

    def route(layer):
        return top.shapes(layout.layer(*layer))

    for row, y in enumerate((0.117, 0.387)):
        end = 1.62 if changed and row == 1 else 1.44
        route(M2).insert(kdb.DBox(0.090, y - 0.009, end, y + 0.027))
    via_x = 0.963 if changed and args.good else 0.531
    route(V1).insert(kdb.DBox(0.099, 0.117, 0.117, 0.135))
    route(V1).insert(kdb.DBox(via_x, 0.387, via_x + 0.018, 0.405))
    route(M2_LABEL).insert(kdb.DText("spike", 0.2, 0.126))

    layout.write(path)


os.makedirs(args.folder, exist_ok=True)
write(os.path.join(args.folder, "before.gds"), changed=False)
write(os.path.join(args.folder, "after.gds"), changed=True)
print(f"mask list {'good' if args.good else 'bad'} pair in {args.folder}")
