#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# hash_masks.py    Hash mask rules: check, search and placement
# ----------------------------------------------------------------------------

import argparse
import random
import re
import sys

KEY_BITS = 34
BANKS = 4
INDEX_BITS = 8

# Key fields as (low bit, high bit)
FIELDS = {
    "outer VID": (13, 24),
    "inner VID": (0, 11),
    "outer VID low byte": (13, 20),
    "inner VID low byte": (0, 7),
    "bundle": (26, 33),
}

# Keys that differ only in the low bundle bits and the low byte of one VID
# (neighbouring bundles with contiguous VLANs) must never collide in two
# banks at once, so any two banks together give full rank on those bits
PAIR_COLUMNS = {
    "low bundle bits and outer VID low byte": [26, 27, 28] + list(range(13, 21)),
    "low bundle bits and inner VID low byte": [26, 27, 28] + list(range(0, 8)),
}


def rank(rows):
    rows = list(rows)
    pivot_row = 0
    for bit in range(KEY_BITS - 1, -1, -1):
        pivot = next((i for i in range(pivot_row, len(rows)) if rows[i] >> bit & 1), None)
        if pivot is None:
            continue
        rows[pivot_row], rows[pivot] = rows[pivot], rows[pivot_row]
        for i in range(len(rows)):
            if i != pivot_row and rows[i] >> bit & 1:
                rows[i] ^= rows[pivot_row]
        pivot_row += 1
    return pivot_row


def field_rows(rows, low, high):
    field = ((1 << (high - low + 1)) - 1) << low
    return [row & field for row in rows]


def column_rows(rows, columns):
    mask = sum(1 << column for column in columns)
    return [row & mask for row in rows]


def pair_faults(first, second):
    faults = []
    if rank(first + second) < 2 * INDEX_BITS:
        faults.append("stacked rank below 16")
    for name, columns in PAIR_COLUMNS.items():
        if rank(column_rows(first + second, columns)) < len(columns):
            faults.append("%s below rank %d" % (name, len(columns)))
    return faults


def index(rows, key):
    value = 0
    for bit, mask in enumerate(rows):
        value |= (bin(key & mask).count("1") & 1) << bit
    return value


def rule_faults(banks):
    faults = []
    if len(banks) != BANKS or any(len(rows) != INDEX_BITS for rows in banks):
        return ["expected %d banks of %d masks" % (BANKS, INDEX_BITS)]
    for b, rows in enumerate(banks):
        for j, mask in enumerate(rows):
            if mask >> KEY_BITS:
                faults.append("bank %d bit %d: mask wider than the key" % (b, j))
            if bin(mask).count("1") % 2 == 0:
                faults.append("bank %d bit %d: even number of key bits" % (b, j))
        for name, (low, high) in FIELDS.items():
            if rank(field_rows(rows, low, high)) < INDEX_BITS:
                faults.append("bank %d: %s below rank 8" % (b, name))
    for a in range(BANKS):
        for b in range(a + 1, BANKS):
            for fault in pair_faults(banks[a], banks[b]):
                faults.append("banks %d and %d: %s" % (a, b, fault))
    if rank(sum(banks, [])) < BANKS * INDEX_BITS:
        faults.append("all banks stacked below rank 32")
    return faults


def read_masks(path):
    text = open(path).read()
    body = re.search(r"HASH_MASK\s*\[[^=]*=\s*'\{(.*?)\};", text, re.S)
    if not body:
        sys.exit("%s: no HASH_MASK table" % path)
    values = [int(v, 16) for v in re.findall(r"34'h([0-9a-fA-F_]+)", body.group(1).replace("_", ""))]
    if len(values) != BANKS * INDEX_BITS:
        sys.exit("%s: %d masks, expected %d" % (path, len(values), BANKS * INDEX_BITS))
    return [values[b * INDEX_BITS:(b + 1) * INDEX_BITS] for b in range(BANKS)]


# ============================================================================
# Placement
# ============================================================================

def key(bundle, outer_present, outer_vid, inner_present, inner_vid):
    return bundle << 26 | outer_present << 25 | outer_vid << 13 | inner_present << 12 | inner_vid


def key_sets():
    draw = random.Random(99)
    random_keys = set()
    while len(random_keys) < 1000:
        random_keys.add(draw.getrandbits(KEY_BITS))
    return {
        "1000 random": sorted(random_keys),
        "4 x 250 outer from 100": [key(b, 1, 100 + v, 0, 0) for b in range(4) for v in range(250)],
        "2 x 500 outer from 1": [key(b, 1, 1 + v, 0, 0) for b in (3, 9) for v in range(500)],
        "8 x 125 inner from 200": [key(b, 1, 10, 1, 200 + v) for b in range(8) for v in range(125)],
        "1 x 1000 outer from 1": [key(5, 1, 1 + v, 0, 0) for v in range(1000)],
        "4 x 250 double": [key(b, 1, 300 + v, 1, 2000 + v) for b in range(4) for v in range(250)],
    } | contiguous_sets()


# Bundles from 0 or 1, VIDs from 1 or 100, outer or inner tag
def contiguous_sets():
    sets = {}
    for first in (0, 1):
        for bundles, vids in ((4, 250), (2, 500), (8, 125), (1, 1000)):
            for start in (1, 100):
                label = "%d x %d from %d, bundles from %d" % (bundles, vids, start, first)
                sets[label + ", outer"] = [key(first + b, 1, start + v, 0, 0)
                                           for b in range(bundles) for v in range(vids)]
                sets[label + ", inner"] = [key(first + b, 1, 10, 1, start + v)
                                           for b in range(bundles) for v in range(vids)]
    return sets


def stash_count(banks, keys, seed=5, walk=5000):
    draw = random.Random(seed)
    table = [[None] * 256 for _ in range(BANKS)]
    stash = 0
    for new_key in keys:
        current = new_key
        placed = False
        for _ in range(walk):
            for b in range(BANKS):
                row = index(banks[b], current)
                if table[b][row] is None:
                    table[b][row] = current
                    placed = True
                    break
            if placed:
                break
            b = draw.randrange(BANKS)
            row = index(banks[b], current)
            current, table[b][row] = table[b][row], current
        if not placed:
            stash += 1
    return stash


# ============================================================================
# Search
# ============================================================================

def search(seed):
    draw = random.Random(seed)
    banks = []
    while len(banks) < BANKS:
        rows = [sum(1 << bit for bit in draw.sample(range(KEY_BITS), draw.choice([7, 9, 11])))
                for _ in range(INDEX_BITS)]
        candidate = banks + [rows]
        if bank_faults(rows):
            continue
        if all(not pair_faults(rows, other) for other in banks) and rank(sum(candidate, [])) == 8 * len(candidate):
            banks.append(rows)
    return banks


def bank_faults(rows):
    if any(bin(mask).count("1") % 2 == 0 for mask in rows):
        return True
    return any(rank(field_rows(rows, low, high)) < INDEX_BITS for low, high in FIELDS.values())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("package", nargs="?", default="rtl/lif_pkg.sv")
    parser.add_argument("--place", action="store_true", help="also run the placement study")
    parser.add_argument("--stash", type=int, default=32, help="stash depth allowed in the study")
    parser.add_argument("--search", type=int, metavar="SEED", help="print the masks that SEED gives")
    args = parser.parse_args()

    if args.search is not None:
        for rows in search(args.search):
            print(", ".join("34'h%09x" % mask for mask in rows))
        return 0

    banks = read_masks(args.package)
    faults = rule_faults(banks)
    for fault in faults:
        print("FAIL", fault)
    if args.place:
        for name, keys in key_sets().items():
            count = stash_count(banks, keys)
            verdict = "ok" if count <= args.stash else "FAIL"
            print("%-4s %-24s stash %d" % (verdict, name, count))
            if count > args.stash:
                faults.append(name)
    print("hash masks: %d fault(s)" % len(faults))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
