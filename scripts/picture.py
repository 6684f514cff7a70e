#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# picture.py    Placed layout picture and density by region
# ----------------------------------------------------------------------------

import argparse
import re
import subprocess
import sys

import klayout.db as kdb
import klayout.lay as klay


# ============================================================================
# LEF and DEF
# ============================================================================

def lef_files():
    # The layout's own list, so that the picture reads what the flow read
    script = "if {[catch {source flow/settings.tcl} message]} { puts stderr $message; exit 1 }; puts [join $lef_files \\n]"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"picture.py: cannot read flow/settings.tcl: {result.stderr.strip()}")
    return result.stdout.split()


def master_sizes(files):
    sizes = {}
    sites = {}
    for name in files:
        text = open(name).read()
        for macro, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            klass = re.search(r"CLASS\s+(\w+)", body)
            sizes[macro] = (float(size.group(1)), float(size.group(2)), klass.group(1) if klass else "")
        for site, body in re.findall(r"^SITE\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            sites[site] = (float(size.group(1)), float(size.group(2)))
    return sizes, sites


def section(text, name):
    found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
    if not found:
        return []
    return [item.strip() for item in found.group(1).split(";") if item.strip().startswith("-")]


def read_def(path, sizes, sites):
    text = open(path).read()
    scale = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(v) / scale for v in re.search(
        r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]

    core = [float("inf"), float("inf"), float("-inf"), float("-inf")]
    for site, x, y, count, step in re.findall(
            r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)", text, re.M):
        x0, y0 = float(x) / scale, float(y) / scale
        core = [min(core[0], x0), min(core[1], y0),
                max(core[2], x0 + int(count) * float(step) / scale),
                max(core[3], y0 + sites[site][1])]

    cells = []
    for item in section(text, "COMPONENTS"):
        found = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                         item, re.S)
        if not found:
            continue
        name, master, x, y, orient = found.groups()
        width, height, klass = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = float(x) / scale, float(y) / scale
        cells.append((name.replace("\\", ""), master, klass, [x0, y0, x0 + width, y0 + height]))

    blockages = []
    for item in section(text, "BLOCKAGES"):
        if "PLACEMENT" in item:
            for box in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item):
                blockages.append([float(v) / scale for v in box])

    pins = []
    for item in section(text, "PINS"):
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", item):
            continue
        rect = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        if rect and place:
            x, y = float(place.group(1)) / scale, float(place.group(2)) / scale
            lx, ly, ux, uy = [float(v) / scale for v in rect.groups()]
            pins.append([x + min(lx, ux), y + min(ly, uy), x + max(lx, ux), y + max(ly, uy)])
    return die, core, cells, blockages, pins


# ============================================================================
# Regions and units
# ============================================================================

def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0.0


def regions(core, macros, halo):
    # Places of the floorplan's regions, from the core and the placed macros
    x0, y0, x1, y1 = core
    tables = sorted(box for master, box in macros if master == "fakeram7_2048x39")
    banks = sorted(box for master, box in macros if master == "fakeregfile_128x64")
    if len(tables) != 2 or len(banks) not in (8, 16):
        sys.exit("picture.py: expected 2 table macros and 8 or 16 bank macros")
    table_x0 = tables[0][0] - halo
    table_y0 = min(box[1] for box in tables) - halo
    column_x0 = min(box[0] for box in banks) - halo
    found = {
        "result stage":  [table_x0, y0, x1, table_y0],
        "engine":        [x0 + 15.0, y0, table_x0, y0 + 70.0],
        "ingress":       [x0, y0 + 30.0, x0 + 31.0, y0 + 110.0],
        "stash":         [x0, y0 + 110.0, column_x0, y1 - 60.0],
        "register port": [x0, y1 - 60.0, column_x0, y1],
        "table channel": [tables[0][2], tables[0][1], tables[1][0], tables[0][3]],
    }
    if len(banks) == 8:
        middle = (banks[0][0] + banks[-1][2]) / 2
        west = sorted((box for box in banks if box[2] < middle), key=lambda box: -box[1])
        east = sorted((box for box in banks if box[0] > middle), key=lambda box: -box[1])
        pairs = list(zip(west, east))
    else:
        # Two columns of tiles: the macros of a tile share their rows and
        # face each other across the tile channel
        rows = sorted(banks, key=lambda box: (-box[1], box[0]))
        pairs = [(rows[i], rows[i + 1]) for i in range(0, len(rows), 2)]
    for tile, (west_box, east_box) in enumerate(pairs):
        found[f"tile {tile} channel"] = [west_box[2], west_box[1], east_box[0], west_box[3]]
    found["whole core"] = list(core)
    return found


def unit_of(name):
    levels = name.split("/")[:-1]
    return "/".join(levels[:2]) if levels else "top"


def density_report(core, cells, halo, out):
    macros = [(master, box) for _, master, klass, box in cells if klass == "BLOCK"]
    footprints = [[b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo] for _, b in macros]
    logic = [(name, box) for name, master, klass, box in cells
             if klass == "CORE" and not master.startswith(("TAPCELL", "FILLER", "DECAP"))]

    out.write("Standard-cell density by region (cell area over the area free of macros and halos)\n\n")
    out.write(f"{'region':<16} {'x0':>7} {'y0':>7} {'x1':>7} {'y1':>7} {'free_um2':>9} "
              f"{'cells_um2':>10} {'density':>8}\n")
    for name, box in regions(core, macros, halo).items():
        area = (box[2] - box[0]) * (box[3] - box[1])
        free = area - sum(overlap(box, footprint) for footprint in footprints)
        if "channel" in name:
            free = area - sum(overlap(box, macro) for _, macro in macros)
            free -= 2 * halo * (box[3] - box[1])
        used = sum(overlap(box, cell) for _, cell in logic)
        density = used / free if free > 0 else 0.0
        out.write(f"{name:<16} {box[0]:7.1f} {box[1]:7.1f} {box[2]:7.1f} {box[3]:7.1f} "
                  f"{free:9.0f} {used:10.0f} {density:8.2f}\n")

    units = {}
    for name, box in logic:
        entry = units.setdefault(unit_of(name), [0, 0.0, 0.0, 0.0])
        area = (box[2] - box[0]) * (box[3] - box[1])
        entry[0] += 1
        entry[1] += area
        entry[2] += area * (box[0] + box[2]) / 2
        entry[3] += area * (box[1] + box[3]) / 2
    out.write("\nColours of the density map, in 5 um bins: ")
    out.write(", ".join(f"#{colour:06x} under {limit:.1f}" if limit < 9 else f"#{colour:06x} above"
                        for limit, colour in DENSITY_STEPS) + "\n")

    out.write("\nCentre of each unit's cells, in um from the die's corner, and its colour in the picture\n\n")
    out.write(f"{'unit':<30} {'cells':>7} {'area_um2':>9} {'x':>7} {'y':>7}  colour\n")
    for unit, (count, area, sum_x, sum_y) in sorted(units.items()):
        out.write(f"{unit:<30} {count:7d} {area:9.0f} {sum_x / area:7.1f} {sum_y / area:7.1f}  "
                  f"#{unit_colour(unit):06x}\n")


# ============================================================================
# Picture
# ============================================================================

UNIT_COLOURS = {
    "u_lookup/u_ingress":     0x1f77b4,
    "u_lookup/u_member_map":  0x17becf,
    "u_lookup/u_stash":       0xd62728,
    "u_lookup/u_merge":       0xff7f0e,
    "u_lookup/u_subif_table": 0x8c564b,
    "u_lookup/u_result":      0x9467bd,
    "u_control/u_engine":     0x2ca02c,
    "u_control/u_regs":       0xbcbd22,
    "u_control/u_cfg_port":   0xe377c2,
}


def unit_colour(unit):
    if unit in UNIT_COLOURS:
        return UNIT_COLOURS[unit]
    if ".u_tile" in unit:
        return 0x006d6f
    return 0x7f7f7f


def render(die, drawing, texts, image, width):
    # drawing: (colour, filled, boxes) for each layer, drawn in order
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("lif_top")
    styles = {}
    for number, (colour, filled, boxes) in enumerate(drawing, start=1):
        layer = layout.layer(number, 0)
        styles[number] = (colour, filled)
        for bounds in boxes:
            top.shapes(layer).insert(kdb.DBox(*bounds))
    if texts:
        layer = layout.layer(len(drawing) + 1, 0)
        styles[len(drawing) + 1] = (0x000000, False)
        for x, y, text in texts:
            top.shapes(layer).insert(kdb.DText(text, kdb.DTrans(x, y)))

    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true" if texts else "false")
    view.set_config("default-text-size", "0.1")
    view.set_config("text-font", "1")
    view.show_layout(layout, False)
    view.max_hier()
    layer = view.begin_layers()
    while not layer.at_end():
        properties = layer.current().dup()
        colour, filled = styles[properties.source_layer]
        properties.fill_color = colour
        properties.frame_color = colour if filled else 0x000000
        properties.dither_pattern = 0 if filled else 1
        properties.width = 1
        view.set_layer_properties(layer, properties)
        layer.next()
    view.zoom_box(kdb.DBox(*die).enlarged(2.0, 2.0))
    height = int(width * (die[3] - die[1] + 4) / (die[2] - die[0] + 4))
    view.save_image(image, width, height)


def placed_picture(die, core, cells, blockages, pins, image, width):
    by_colour = {}
    macros = []
    for name, master, klass, bounds in cells:
        if klass == "BLOCK":
            macros.append(bounds)
        elif not master.startswith(("TAPCELL", "FILLER", "DECAP")):
            by_colour.setdefault(unit_colour(unit_of(name)), []).append(bounds)
    drawing = [(0x000000, False, [die]), (0xf2f2f2, True, [core]), (0xb8d8a8, True, macros),
               (0xffc080, True, blockages)]
    drawing += [(colour, True, boxes) for colour, boxes in sorted(by_colour.items())]
    drawing.append((0xcc0000, True, [[b[0] - 0.6, b[1] - 0.6, b[2] + 0.6, b[3] + 0.6] for b in pins]))
    render(die, drawing, [], image, width)


# Density steps and their colours, from empty to full
DENSITY_STEPS = [(0.2, 0xffffff), (0.4, 0xfff2b0), (0.5, 0xffd966), (0.6, 0xffa040),
                 (0.7, 0xf06020), (0.8, 0xc02010), (9.9, 0x700000)]


def density_picture(die, core, cells, halo, image, width, step=5.0):
    macros = [box for _, _, klass, box in cells if klass == "BLOCK"]
    footprints = [[b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo] for b in macros]
    logic = [box for _, master, klass, box in cells
             if klass == "CORE" and not master.startswith(("TAPCELL", "FILLER", "DECAP"))]
    columns = int((core[2] - core[0]) / step + 0.999)
    rows = int((core[3] - core[1]) / step + 0.999)
    used = [[0.0] * columns for _ in range(rows)]
    for box in logic:
        column = min(columns - 1, int(((box[0] + box[2]) / 2 - core[0]) / step))
        row = min(rows - 1, int(((box[1] + box[3]) / 2 - core[1]) / step))
        used[row][column] += (box[2] - box[0]) * (box[3] - box[1])
    by_colour = {}
    for row in range(rows):
        for column in range(columns):
            bin_box = [core[0] + column * step, core[1] + row * step,
                       min(core[2], core[0] + (column + 1) * step), min(core[3], core[1] + (row + 1) * step)]
            free = (bin_box[2] - bin_box[0]) * (bin_box[3] - bin_box[1])
            free -= sum(overlap(bin_box, footprint) for footprint in footprints)
            if free < 0.25 * step * step:
                continue
            density = used[row][column] / free
            colour = next(colour for limit, colour in DENSITY_STEPS if density < limit)
            by_colour.setdefault(colour, []).append(bin_box)
    drawing = [(0x000000, False, [die]), (0xe8e8e8, True, [core])]
    drawing += [(colour, True, boxes) for colour, boxes in by_colour.items()]
    drawing.append((0x9a9a9a, True, macros))
    found = regions(core, [(master, box) for _, master, klass, box in cells if klass == "BLOCK"], halo)
    drawing.append((0x000000, False, [box for name, box in found.items() if name != "whole core"]))
    render(die, drawing, [], image, width)


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--image", required=True)
    parser.add_argument("--density", required=True)
    parser.add_argument("--density-image", required=True)
    parser.add_argument("--width", type=int, default=400)
    parser.add_argument("--halo", type=float, default=2.0)
    args = parser.parse_args()

    sizes, sites = master_sizes(lef_files())
    die, core, cells, blockages, pins = read_def(args.def_file, sizes, sites)
    if not cells:
        sys.exit(f"picture.py: no placed component in {args.def_file}")
    with open(args.density, "w") as out:
        density_report(core, cells, args.halo, out)
    placed_picture(die, core, cells, blockages, pins, args.image, args.width)
    density_picture(die, core, cells, args.halo, args.density_image, args.width)


if __name__ == "__main__":
    main()
