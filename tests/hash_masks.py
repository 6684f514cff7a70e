#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# hash_masks.py    Hash mask rules: check, search and placement
# ----------------------------------------------------------------------------

import argparse
import itertools
import multiprocessing
import random
import re
import sys
import time

KEY_BITS = 34
BANKS = 4


# ============================================================================
# Configurations
# ============================================================================

class Derivative:
    def __init__(self, name, index_bits, vid_low_name, scale, bank_columns=None):
        self.name = name
        self.index_bits = index_bits
        self.rows = 1 << index_bits
        self.scale = scale
        vid_low = index_bits - 1

        # Key fields as (low bit, high bit)
        self.fields = {
            "outer VID": (13, 24),
            "inner VID": (0, 11),
            "outer VID " + vid_low_name: (13, 13 + vid_low),
            "inner VID " + vid_low_name: (0, vid_low),
            "bundle": (26, 33),
        }

        # Keys that differ only in the low bundle bits and the low VID bits
        # (neighbouring bundles with contiguous VLANs) must never collide in
        # two banks at once, so any two banks together give full rank on
        # those bits
        self.pair_columns = {
            "low bundle bits and outer VID " + vid_low_name: [26, 27, 28] + list(range(13, 14 + vid_low)),
            "low bundle bits and inner VID " + vid_low_name: [26, 27, 28] + list(range(0, 1 + vid_low)),
        }

        # Column groups that every bank alone must map to full rank
        self.bank_columns = bank_columns or {}

    def field_rank(self, low, high):
        return min(self.index_bits, high - low + 1)

    def stacked_rank(self, count):
        return min(count * self.index_bits, KEY_BITS)


BASE = Derivative("base", 8, "low byte", 1)
DERIVATIVES = {
    "base": BASE,
    "d": Derivative("d", 9, "low nine bits", 2, {
        "low bundle bits and outer VID low byte": [26, 27, 28] + list(range(13, 21)),
        "low bundle bits and inner VID low byte": [26, 27, 28] + list(range(0, 8)),
    }),
}


# ============================================================================
# Rules
# ============================================================================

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


def pair_faults(first, second, derivative=BASE):
    faults = []
    if rank(first + second) < derivative.stacked_rank(2):
        faults.append("stacked rank below %d" % derivative.stacked_rank(2))
    for name, columns in derivative.pair_columns.items():
        if rank(column_rows(first + second, columns)) < len(columns):
            faults.append("%s below rank %d" % (name, len(columns)))
    return faults


def index(rows, key):
    value = 0
    for bit, mask in enumerate(rows):
        value |= (bin(key & mask).count("1") & 1) << bit
    return value


def rule_faults(banks, derivative=BASE):
    faults = []
    index_bits = derivative.index_bits
    if len(banks) != BANKS or any(len(rows) != index_bits for rows in banks):
        return ["expected %d banks of %d masks" % (BANKS, index_bits)]
    for b, rows in enumerate(banks):
        for j, mask in enumerate(rows):
            if mask >> KEY_BITS:
                faults.append("bank %d bit %d: mask wider than the key" % (b, j))
            if bin(mask).count("1") % 2 == 0:
                faults.append("bank %d bit %d: even number of key bits" % (b, j))
        for name, (low, high) in derivative.fields.items():
            if rank(field_rows(rows, low, high)) < derivative.field_rank(low, high):
                faults.append("bank %d: %s below rank %d" % (b, name, derivative.field_rank(low, high)))
        for name, columns in derivative.bank_columns.items():
            if rank(column_rows(rows, columns)) < index_bits:
                faults.append("bank %d: %s below rank %d" % (b, name, index_bits))
    for a in range(BANKS):
        for b in range(a + 1, BANKS):
            for fault in pair_faults(banks[a], banks[b], derivative):
                faults.append("banks %d and %d: %s" % (a, b, fault))

    # Three banks stacked are checked only where the four cannot reach full
    # row rank, since full rank of all four covers every three
    if BANKS * index_bits > KEY_BITS:
        for group in itertools.combinations(range(BANKS), 3):
            if rank(sum((banks[b] for b in group), [])) < derivative.stacked_rank(3):
                faults.append("banks %d, %d and %d: stacked rank below %d"
                              % (group + (derivative.stacked_rank(3),)))
    if rank(sum(banks, [])) < derivative.stacked_rank(BANKS):
        faults.append("all banks stacked below rank %d" % derivative.stacked_rank(BANKS))
    return faults


# ============================================================================
# Package
# ============================================================================

# Keeps the derivative's branch of every `ifdef LIF_DERIVATIVE_D block
def select_branch(text, derivative):
    block = re.compile(r"`ifdef\s+LIF_DERIVATIVE_D\b((?:(?!`else|`endif).)*)"
                       r"(?:`else\b((?:(?!`endif).)*))?`endif", re.S)
    return block.sub(lambda match: (match.group(1) if derivative.name == "d" else match.group(2)) or "", text)


def read_masks(path, derivative=BASE):
    index_bits = derivative.index_bits
    text = select_branch(open(path).read(), derivative)
    body = re.search(r"HASH_MASK\s*\[[^=]*=\s*'\{(.*?)\};", text, re.S)
    if not body:
        sys.exit("%s: no HASH_MASK table" % path)
    values = [int(v, 16) for v in re.findall(r"34'h([0-9a-fA-F_]+)", body.group(1).replace("_", ""))]
    if len(values) != BANKS * index_bits:
        sys.exit("%s: %d masks, expected %d" % (path, len(values), BANKS * index_bits))
    return [values[b * index_bits:(b + 1) * index_bits] for b in range(BANKS)]


# ============================================================================
# Placement
# ============================================================================

def key(bundle, outer_present, outer_vid, inner_present, inner_vid):
    return bundle << 26 | outer_present << 25 | outer_vid << 13 | inner_present << 12 | inner_vid


def random_keys(count, seed):
    draw = random.Random(seed)
    keys = set()
    while len(keys) < count:
        keys.add(draw.getrandbits(KEY_BITS))
    return sorted(keys)


def key_sets(derivative=BASE):
    scale = derivative.scale
    return {
        "%d random" % (1000 * scale): random_keys(1000 * scale, 99),
        "4 x %d outer from 100" % (250 * scale):
            [key(b, 1, 100 + v, 0, 0) for b in range(4) for v in range(250 * scale)],
        "2 x %d outer from 1" % (500 * scale):
            [key(b, 1, 1 + v, 0, 0) for b in (3, 9) for v in range(500 * scale)],
        "8 x %d inner from 200" % (125 * scale):
            [key(b, 1, 10, 1, 200 + v) for b in range(8) for v in range(125 * scale)],
        "1 x %d outer from 1" % (1000 * scale):
            [key(5, 1, 1 + v, 0, 0) for v in range(1000 * scale)],
        "4 x %d double" % (250 * scale):
            [key(b, 1, 300 + v, 1, 2000 + v) for b in range(4) for v in range(250 * scale)],
    } | contiguous_sets(scale)


# Bundles from 0 or 1, VIDs from 1 or 100, outer or inner tag
def contiguous_sets(scale=1):
    sets = {}
    for first in (0, 1):
        for bundles, vids in ((4, 250 * scale), (2, 500 * scale), (8, 125 * scale), (1, 1000 * scale)):
            for start in (1, 100):
                label = "%d x %d from %d, bundles from %d" % (bundles, vids, start, first)
                sets[label + ", outer"] = [key(first + b, 1, start + v, 0, 0)
                                           for b in range(bundles) for v in range(vids)]
                sets[label + ", inner"] = [key(first + b, 1, 10, 1, start + v)
                                           for b in range(bundles) for v in range(vids)]
    return sets


class Table:
    def __init__(self, banks, derivative=BASE, seed=5, walk=5000):
        self.banks = banks
        self.draw = random.Random(seed)
        self.walk = walk
        self.rows = [[None] * derivative.rows for _ in range(BANKS)]
        self.slots = {}
        self.held = set()

    def slot(self, key):
        if key not in self.slots:
            self.slots[key] = [index(rows, key) for rows in self.banks]
        return self.slots[key]

    # Random-walk insertion, which never moves an entry of a change in
    # flight. Returns False when the key left over needs the stash.
    def insert(self, new_key):
        current = new_key
        for _ in range(self.walk):
            slots = self.slot(current)
            for b in range(BANKS):
                if self.rows[b][slots[b]] is None:
                    self.rows[b][slots[b]] = current
                    return True
            if self.held:
                movable = [b for b in range(BANKS) if (b, slots[b]) not in self.held]
                if not movable:
                    return False
                b = movable[self.draw.randrange(len(movable))]
            else:
                b = self.draw.randrange(BANKS)
            row = slots[b]
            current, self.rows[b][row] = self.rows[b][row], current
        return False

    def place(self, keys):
        return sum(1 for new_key in keys if not self.insert(new_key))


def stash_count(banks, keys, seed=5, walk=5000, derivative=BASE):
    return Table(banks, derivative, seed, walk).place(keys)


# ============================================================================
# Commit on top
# ============================================================================

COMMIT_PER_QUEUE = 8
COMMIT_STASH_ITEMS = 8


# New versions of keys already placed, COMMIT_PER_QUEUE for each bank queue
# (one bank, one value of index bit 7), each in a bank other than the old
# version's. Places that hold an old or new version of the change are never
# shared, because neither version can move while the commit runs.
def commit_items(table, seed):
    draw = random.Random(seed)
    home = {}
    for b in range(BANKS):
        for row, old_key in enumerate(table.rows[b]):
            if old_key is not None:
                home[old_key] = (b, row)
    order = sorted(home)
    draw.shuffle(order)

    queues = {(b, half): [] for b in range(BANKS) for half in (0, 1)}
    held = set()
    for old_key in order:
        if home[old_key] in held:
            continue
        slots = table.slot(old_key)
        choices = [(b, slots[b]) for b in range(BANKS)
                   if b != home[old_key][0] and (b, slots[b]) not in held
                   and len(queues[b, slots[b] >> 7 & 1]) < COMMIT_PER_QUEUE]
        if not choices:
            continue
        b, row = choices[draw.randrange(len(choices))]
        queues[b, row >> 7 & 1].append((old_key, b, row))
        held |= {home[old_key], (b, row)}
        if all(len(items) == COMMIT_PER_QUEUE for items in queues.values()):
            break
    return [item for items in queues.values() for item in items], held


# Stash need of the set with a full commit's new entries written on top.
# An entry that a new version displaces is placed again by the random walk.
def commit_stash_count(banks, keys, derivative, seed=5, walk=5000, commit_seed=7):
    table = Table(banks, derivative, seed, walk)
    stashed = table.place(keys)
    items, held = commit_items(table, commit_seed)
    if len(items) < BANKS * 2 * COMMIT_PER_QUEUE:
        raise RuntimeError("only %d bank items of a commit found places" % len(items))
    table.held = held
    displaced = []
    for new_key, b, row in items:
        if table.rows[b][row] is not None:
            displaced.append(table.rows[b][row])
        table.rows[b][row] = new_key
    stashed += sum(1 for old_key in displaced if not table.insert(old_key))
    return stashed + COMMIT_STASH_ITEMS


# ============================================================================
# Search
# ============================================================================

def search(seed, derivative=BASE):
    draw = random.Random(seed)
    banks = []
    while len(banks) < BANKS:
        rows = [sum(1 << bit for bit in draw.sample(range(KEY_BITS), draw.choice([7, 9, 11])))
                for _ in range(derivative.index_bits)]
        if bank_faults(rows, derivative):
            continue
        if all(not pair_faults(rows, other, derivative) for other in banks) and stacks_full(banks, rows, derivative):
            banks.append(rows)
    return banks


def bank_faults(rows, derivative=BASE):
    if any(bin(mask).count("1") % 2 == 0 for mask in rows):
        return True
    if any(rank(column_rows(rows, columns)) < derivative.index_bits
           for columns in derivative.bank_columns.values()):
        return True
    return any(rank(field_rows(rows, low, high)) < derivative.field_rank(low, high)
               for low, high in derivative.fields.values())


# Every stack of kept banks with the candidate reaches its full rank
def stacks_full(banks, rows, derivative):
    for count in range(2, len(banks) + 1):
        for group in itertools.combinations(banks, count):
            if rank(sum(group, rows)) < derivative.stacked_rank(count + 1):
                return False
    return True


# ============================================================================
# Selection
# ============================================================================

def selection(derivative, only=None, skip=None):
    runs = []
    for name, keys in key_sets(derivative).items():
        runs.append((name, keys, False))
        if derivative.name == "d":
            runs.append((name + " + commit", keys, True))
    return [run for run in runs if (not only or only in run[0]) and (not skip or skip not in run[0])]


def run_placement(job):
    banks, derivative_name, name, keys, commit = job
    derivative = DERIVATIVES[derivative_name]
    if commit:
        return name, commit_stash_count(banks, keys, derivative)
    return name, stash_count(banks, keys, derivative=derivative)


def place_runs(banks, derivative, runs, jobs):
    work = [(banks, derivative.name, name, keys, commit) for name, keys, commit in runs]
    if jobs <= 1:
        return [run_placement(job) for job in work]
    with multiprocessing.Pool(jobs) as pool:
        return pool.map(run_placement, work, chunksize=1)


# A seed stops at its first set over the limit or at the end of its budget
def try_seed(job):
    seed, derivative_name, limit, budget, only, skip = job
    derivative = DERIVATIVES[derivative_name]
    start = time.time()
    banks = search(seed, derivative)
    worst = (0, "")
    for name, keys, commit in selection(derivative, only, skip):
        if time.time() - start > budget:
            return seed, worst, "over the time budget at " + name, time.time() - start
        count = run_placement((banks, derivative_name, name, keys, commit))[1]
        worst = max(worst, (count, name))
        if count > limit:
            return seed, worst, "%s stash %d" % (name, count), time.time() - start
    return seed, worst, None, time.time() - start


# Rows that no key of the set reaches, a floor on the stash need
def unreached_rows(banks, keys, derivative):
    reached = {(b, index(rows, new_key)) for new_key in keys for b, rows in enumerate(banks)}
    return BANKS * derivative.rows - len(reached)


def capacity(banks, derivative, size, draws, jobs):
    work = []
    unreached = []
    for draw in range(1, draws + 1):
        keys = random_keys(size, 1000 + draw)
        unreached.append(unreached_rows(banks, keys, derivative))
        work.append((banks, derivative.name, "%d random, draw %d" % (size, draw), keys, False))
        work.append((banks, derivative.name, "%d random, draw %d + commit" % (size, draw), keys, True))
    if jobs <= 1:
        results = [run_placement(job) for job in work]
    else:
        with multiprocessing.Pool(jobs) as pool:
            results = pool.map(run_placement, work, chunksize=1)
    for (name, count), rows in zip(results, [rows for rows in unreached for _ in (0, 1)]):
        print("%-32s stash %3d   %d rows unreached" % (name, count, rows))
    for label, part in (("alone", results[0::2]), ("with commit", results[1::2])):
        counts = [count for _, count in part]
        print("%d random %-12s stash min %d mean %.1f max %d"
              % (size, label, min(counts), sum(counts) / len(counts), max(counts)))
    print("%d random unreached rows     min %d mean %.1f max %d"
          % (size, min(unreached), sum(unreached) / len(unreached), max(unreached)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("package", nargs="?", default="rtl/lif_pkg.sv")
    parser.add_argument("--derivative", choices=sorted(DERIVATIVES), default="base",
                        help="configuration whose masks are read, checked and searched")
    parser.add_argument("--place", action="store_true", help="also run the placement study")
    parser.add_argument("--sets", metavar="TEXT", help="place only the sets whose name contains TEXT")
    parser.add_argument("--skip", metavar="TEXT", help="leave out the sets whose name contains TEXT")
    parser.add_argument("--stash", type=int, default=32, help="stash depth allowed in the study")
    parser.add_argument("--search", type=int, metavar="SEED", help="print the masks that SEED gives")
    parser.add_argument("--seeds", type=int, nargs=2, metavar=("FIRST", "LAST"),
                        help="search and place every seed from FIRST to LAST")
    parser.add_argument("--budget", type=float, default=600, help="seconds allowed for one seed")
    parser.add_argument("--capacity", type=int, metavar="KEYS", help="stash need of random sets of KEYS keys")
    parser.add_argument("--draws", type=int, default=8, help="random sets in the capacity study")
    parser.add_argument("--jobs", type=int, default=1, help="processes for placement")
    args = parser.parse_args()
    derivative = DERIVATIVES[args.derivative]

    if args.search is not None:
        for rows in search(args.search, derivative):
            print(", ".join("34'h%09x" % mask for mask in rows))
        return 0

    if args.seeds:
        first, last = args.seeds
        work = [(seed, derivative.name, args.stash, args.budget, args.sets, args.skip)
                for seed in range(first, last + 1)]
        chosen = None
        with multiprocessing.Pool(max(1, args.jobs)) as pool:
            for seed, worst, miss, seconds in pool.imap(try_seed, work):
                verdict = "miss at " + miss if miss else "worst stash %d (%s)" % worst
                print("seed %d: %s, %.0f s" % (seed, verdict, seconds), flush=True)
                if not miss and chosen is None:
                    chosen = seed
        if chosen is None:
            print("no seed from %d to %d meets the selection" % (first, last))
            return 1
        print("first seed meeting the selection: %d" % chosen)
        return 0

    banks = read_masks(args.package, derivative)
    if args.capacity:
        capacity(banks, derivative, args.capacity, args.draws, args.jobs)
        return 0

    faults = rule_faults(banks, derivative)
    for fault in faults:
        print("FAIL", fault)
    if args.place:
        runs = selection(derivative, args.sets, args.skip)
        if not runs:
            faults.append("no set left to place")
        for name, count in place_runs(banks, derivative, runs, args.jobs):
            verdict = "ok" if count <= args.stash else "FAIL"
            print("%-4s %-24s stash %d" % (verdict, name, count))
            if count > args.stash:
                faults.append(name)
    print("hash masks: %d fault(s)" % len(faults))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
