==========================================
025 D: hash masks and capacity
==========================================

.. sectnum::

D's masks were searched with ``tests/hash_masks.py --derivative d`` on
2026-12-22, over commit 17d65c6 with the script of commit 4b5fc7b, in four
processes. The rules, the selection and the chosen masks are in the
specification, sections Mask rules of D, Choice of masks of D and
Capacity of D.

Search
======

The first search kept the base rules at nine bits (odd weights, field
ranks of 9, 9 and 8, low-byte ranks of 8, stacked ranks of 18 and 34).
Its seed 0 gave banks 1 and 3 only rank 8 on the low three bundle bits
with the low VID byte, and those masks left 464 keys of eight bundles of
250 outer VIDs from 1 for the stash. Rule 4 (rank 9 there in every bank)
was added for that case, and seed 0's masks became the check's bad case
(``tests/cases/hash_masks_d_bad.sv``), which the check refuses.

With all six rules, seeds 0 to 15 each left more than 48 keys in at least
one run, most often in 4 x 500 double-tagged and in 8 x 250 inner. Seed
16 is the first that meets every run of the selection but one, in 26 s.
Of seeds 0 to 199 (3.7 minutes), only 16, 138 and 175 meet it.

The run that no mask set meets
==============================

The selection's 2,000 random keys, with a full commit's new entries on
top, need 70 stash entries with seed 16's masks::

  ok   2000 random              stash 1
  FAIL 2000 random + commit     stash 70
  hash masks: 1 fault(s)

The 2,000 keys reach only 2,007 of the 2,048 rows, so the 64 new versions
leave at least 57 keys over, and with the 8 stash items no placement can
need fewer than 65 entries. No seed can meet it, so it was left out of
the choice, and CI runs the selection without it (``--skip "random +
commit"``, 75 runs, about 20 s). ``make capacity-d`` runs the whole
selection and fails, and ``tb/pending`` lists the miss.

Capacity
========

Sixteen random sets of each size, placed with seed 16's masks, gave the
stash needs of the next table (minimum, mean and maximum).

======== ================== ===================
Keys     Alone              With commit
======== ================== ===================
2,048    32, 41.6, 49       104, 113.4, 121
2,000    0, 1.6, 8          62, 70.5, 79
1,970    0, 0, 0            36, 44.7, 53
1,960    0, 0, 0            29, 36.1, 48
1,950    0, 0, 0            19, 26.7, 39
======== ================== ===================

``STASH_DEPTH`` stays 48, so D's usable capacity is 1,950 random keys with
a full commit in flight and 2,000 at rest. Every structured set of the
selection holds its 2,000 keys with a commit in flight, at 24 to 44
entries. These sets chose the masks and are not held out. The commit on
top is a model of the search script: new versions never land on rows that
the commit holds, and displaced entries are placed again by the random
walk, which never moves an entry of the commit.
