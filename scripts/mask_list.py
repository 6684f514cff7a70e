#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# mask_list.py    Masks that change between two GDS releases
# ----------------------------------------------------------------------------

import argparse
import collections
import hashlib
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb

SIGNAL_LAYERS = ["V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7"]
POWER_LAYERS = ["V7", "M8", "V8", "M9", "V9", "Pad"]
GROUPS = [
    ("base", "Base layers"),
    ("V0", "V0"),
    ("M1", "M1"),
    ("signal", "Signal layers"),
    ("power", "Power layers"),
]
PURPOSES = {"drawing", "pin", "label", "net", "blockage"}
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LAYER_TABLE = os.path.join(FLOW_HOME, "platforms/asap7/KLayout/asap7.lyp")


class CheckError(Exception):
    pass


# ============================================================================
# Inputs
# ============================================================================

def read_layer_table(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError(f"cannot read layer table {path}: {error}")
    table = {}
    order = []
    for node in root.iter("properties"):
        source = re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", node.findtext("source") or "")
        name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", node.findtext("name") or "").split()
        if not source or not name:
            continue
        if len(name) > 1 and name[-1].lower() in PURPOSES:
            mask, purpose = " ".join(name[:-1]), name[-1].lower()
        else:
            mask, purpose = " ".join(name), ""
        key = (int(source.group(1)), int(source.group(2)))
        table[key] = (mask, purpose)
        if mask not in order:
            order.append(mask)
    if not table:
        raise CheckError(f"layer table {path} names no layer")
    return table, order


def read_gds(path, top_name):
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError(f"cannot read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        raise CheckError(f"{path} has no cell {top_name}")
    return layout, top


def common_grid(before, after):
    fine, coarse = sorted((before, after), key=lambda layout: layout.dbu)
    ratio = coarse.dbu / fine.dbu
    if abs(ratio - round(ratio)) > 1e-9:
        raise CheckError(f"database units {before.dbu:g} and {after.dbu:g} um have no common grid")
    if round(ratio) != 1:
        coarse.transform(kdb.ICplxTrans(round(ratio)))
        coarse.dbu = fine.dbu


def placements(layout, top):
    counts = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        if index not in counts:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            counts[child] = counts.get(child, 0) + counts[index] * instance.size()
    return counts


def flat_shape_count(layout, counts, layer):
    return sum(number * layout.cell(index).shapes(layer).size() for index, number in counts.items())


# Cells are matched by content, never by name
def signatures(layout, top):
    found = {}
    for index in layout.each_cell_bottom_up():
        if index == top.cell_index():
            continue
        cell = layout.cell(index)
        digest = hashlib.sha1()
        for layer in sorted(layout.layer_indexes(), key=lambda layer: layout.get_info(layer).to_s()):
            shapes = sorted(str(shape) for shape in cell.shapes(layer).each())
            if shapes:
                digest.update(f"{layout.get_info(layer)}:{';'.join(shapes)}".encode())
        for key in sorted(instance_keys(cell, found)):
            digest.update(key.encode())
        found[index] = digest.hexdigest()
    return found


# The placement text of an instance starts with the cell index, which is
# replaced by the cell's signature so that keys compare across files
def instance_keys(cell, found):
    return [found[instance.cell_index] + instance.cell_inst.to_s().partition(" ")[2]
            for instance in cell.each_inst()]


def changed_instances(layout, top, keys, extra):
    remaining = collections.Counter(keys)
    remaining.subtract(extra)
    changed = layout.create_cell(f"{top.name}_changed")
    for instance, key in zip(top.each_inst(), keys):
        if remaining[key] > 0:
            changed.insert(instance.cell_inst)
            remaining[key] -= 1
    return changed


def flat_texts(layout, cell, layer):
    texts = kdb.Texts(layout.begin_shapes(cell, layer))
    return collections.Counter((text.string, text.x, text.y) for text in texts.each())


def top_texts(top, layer):
    return collections.Counter((shape.text_string, shape.text_pos.x, shape.text_pos.y)
                               for shape in top.shapes(layer).each(kdb.Shapes.STexts))


def group_of(mask, named):
    if not named:
        return "base"
    if mask in ("V0", "M1"):
        return mask
    if mask in SIGNAL_LAYERS:
        return "signal"
    if mask in POWER_LAYERS:
        return "power"
    return "base"


def describe(row):
    layer = f"{row['key'][0]}/{row['key'][1]}"
    if not row["named"]:
        return f"{layer} (not in the layer table)"
    return f"{row['mask']} {row['purpose']} {layer}"


def area_text(value):
    return "0" if value == 0 else f"{value:.6g}"


# ============================================================================
# Comparison
# ============================================================================

def compare(args):
    table, mask_order = read_layer_table(args.layer_table)
    unknown = [name for name in args.may_change if name not in mask_order]
    if unknown:
        raise CheckError(f"the layer table names no layer {' '.join(unknown)}")

    before, before_top = read_gds(args.before, args.top)
    after, after_top = read_gds(args.after, args.top)
    cells = (before.cells(), after.cells())
    common_grid(before, after)
    dbu = before.dbu
    before_counts = placements(before, before_top)
    after_counts = placements(after, after_top)

    # A flat XOR of the whole die takes minutes, so it is taken only where
    # the two top cells differ: in their own shapes or in instances that
    # have no twin of the same content and placement in the other file
    before_keys = instance_keys(before_top, signatures(before, before_top))
    after_keys = instance_keys(after_top, signatures(after, after_top))
    before_changed = changed_instances(before, before_top, before_keys, after_keys)
    after_changed = changed_instances(after, after_top, after_keys, before_keys)

    keys = set()
    for layout in (before, after):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))

    # Layer by layer
    rows = []
    for key in sorted(keys):
        info = kdb.LayerInfo(*key)
        before_layer, after_layer = before.layer(info), after.layer(info)
        named = key in table
        mask, purpose = table[key] if named else (f"{key[0]}/{key[1]}", "unnamed")
        try:
            # Difference window
            window = kdb.Region(before_top.shapes(before_layer)) ^ kdb.Region(after_top.shapes(after_layer))
            window += kdb.Region(before.begin_shapes(before_changed, before_layer))
            window += kdb.Region(after.begin_shapes(after_changed, after_layer))
            window.merge()
            difference = kdb.Region()
            if not window.is_empty():
                old_shapes = kdb.Region(
                    kdb.RecursiveShapeIterator(before, before_top, before_layer, window, False))
                new_shapes = kdb.Region(
                    kdb.RecursiveShapeIterator(after, after_top, after_layer, window, False))
                difference = (old_shapes ^ new_shapes) & window

            # Texts of the common instances cancel
            old_texts = flat_texts(before, before_changed, before_layer) + top_texts(before_top, before_layer)
            new_texts = flat_texts(after, after_changed, after_layer) + top_texts(after_top, after_layer)
            xor_area = difference.area() * dbu * dbu
        except RuntimeError as error:
            raise CheckError(f"cannot compare {mask} {purpose} {key[0]}/{key[1]}: {error}")
        text_changes = sum(((old_texts - new_texts) + (new_texts - old_texts)).values())
        rows.append({
            "mask": mask,
            "purpose": purpose,
            "key": key,
            "named": named,
            "group": group_of(mask, named),
            "before": flat_shape_count(before, before_counts, before_layer),
            "after": flat_shape_count(after, after_counts, after_layer),
            "xor": xor_area,
            "texts": text_changes,
            "extent": difference.bbox().to_dtype(dbu) if not difference.is_empty() else None,
            "changes": xor_area > 0 or text_changes > 0,
            "frozen": mask not in args.may_change,
        })
    return rows, mask_order, cells, dbu


# ============================================================================
# Report
# ============================================================================

def write_report(args, rows, mask_order, cells, dbu, seconds):
    lines = [
        f"Mask list for {args.top}",
        "",
        f"Before       {args.before}  ({cells[0]} cells)",
        f"After        {args.after}  ({cells[1]} cells)",
        f"Grid         {dbu:g} um",
        f"Layer table  {args.layer_table}",
        f"May change   {' '.join(args.may_change)}",
        f"Run time     {seconds:.1f} s",
        "",
    ]

    header = ("Mask", "Purpose", "GDS", "Shapes before", "Shapes after", "XOR um2", "Texts", "Changes")
    body = []
    for row in rows:
        body.append((row["mask"], row["purpose"], f"{row['key'][0]}/{row['key'][1]}",
                     str(row["before"]), str(row["after"]), area_text(row["xor"]),
                     str(row["texts"]), "yes" if row["changes"] else "no"))
    widths = [max(len(line[column]) for line in [header] + body) for column in range(len(header))]
    rule = "  ".join("-" * width for width in widths)
    lines.append("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    lines.append(rule)
    for line in body:
        lines.append("  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip())
    lines.append(rule)
    lines.append("")

    lines += [
        "The XOR is taken on the flattened polygons, boxes and paths of the top cell,",
        "within the area where its shapes or instances differ. Texts are compared by",
        "string and position, and the Texts column counts those without a twin in the",
        "other file. Pin, label, net and blockage datatypes count with their mask's",
        "layer. Marker layers (BOUNDARY, TEXT, Die Area) and layers that the layer",
        "table does not name are held with the base layers.",
        "",
    ]

    recount = [row for row in rows if not row["changes"] and row["before"] != row["after"]]
    if recount:
        lines.append("Shape counts differ with no change in area or texts on these layers:")
        for row in recount:
            lines.append(f"  {describe(row)}")
        lines.append("")

    changed = [row for row in rows if row["changes"]]
    if changed:
        lines.append("Extent of each difference in um:")
        for row in changed:
            extent = row["extent"]
            where = (f"({extent.left:.3f}, {extent.bottom:.3f}) to ({extent.right:.3f}, {extent.top:.3f})"
                     if extent else "texts only")
            lines.append(f"  {describe(row):24s} {where}")
        lines.append("")

    # One entry per mask, in the order of the layer table
    masks = {}
    for row in rows:
        entry = masks.setdefault(row["mask"], {"group": row["group"], "changes": False})
        entry["changes"] = entry["changes"] or row["changes"]
    ordered = [mask for mask in mask_order if mask in masks]
    ordered += [row["mask"] for row in rows if not row["named"]]
    absent = [mask for mask in mask_order if mask not in masks]

    for title, wanted in (("Masks that change", True), ("Masks unchanged", False)):
        lines.append(title)
        empty = True
        for group, label in GROUPS:
            names = [mask for mask in ordered
                     if masks[mask]["group"] == group and masks[mask]["changes"] == wanted]
            if names:
                lines.append(f"  {label:15s} {' '.join(names)}")
                empty = False
        if empty:
            lines.append("  none")
        lines.append("")
    if absent:
        lines.append("Not drawn in either file")
        lines.append(f"  {' '.join(absent)}")
        lines.append("")
    return lines


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", help="GDS of the released layout")
    parser.add_argument("after", help="GDS of the new release")
    parser.add_argument("--top", default="lif_top")
    parser.add_argument("--layer-table", default=LAYER_TABLE, help="KLayout .lyp of the kit")
    parser.add_argument("--report", required=True)
    parser.add_argument("--may-change", nargs="+", default=SIGNAL_LAYERS, metavar="MASK")
    parser.add_argument("--allow-no-change", action="store_true")
    args = parser.parse_args()

    # Exit status 1 is kept for a refused release, so that a crash
    # can never pass for a refusal in the self-test
    start = time.monotonic()
    try:
        rows, mask_order, cells, dbu = compare(args)
    except CheckError as error:
        print(f"FAIL mask list: {error}")
        return 2
    except Exception as error:
        print(f"FAIL mask list: {type(error).__name__}: {error}")
        return 2
    seconds = time.monotonic() - start

    lines = write_report(args, rows, mask_order, cells, dbu, seconds)

    # Verdict
    failures = []
    for row in rows:
        if row["changes"] and row["frozen"]:
            failures.append(f"frozen layer {describe(row)} "
                            f"differs (XOR {area_text(row['xor'])} um2, {row['texts']} texts)")
    changed = sorted({row["mask"] for row in rows if row["changes"] and not row["frozen"]},
                     key=mask_order.index)
    if not changed and not args.allow_no_change:
        failures.append("no mask that may change differs")

    if failures:
        verdict = f"FAIL mask list: {len(failures)} {'problem' if len(failures) == 1 else 'problems'}"
    else:
        verdict = f"PASS mask list, masks that change: {' '.join(changed) or 'none'}"
    lines += failures + [verdict]
    try:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as report:
            report.write("\n".join(lines) + "\n")
    except OSError as error:
        print(f"FAIL mask list: cannot write {args.report}: {error}")
        return 2

    for failure in failures:
        print(failure)
    print(f"{verdict}, {seconds:.1f} s, report {args.report}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
