=============================
Bowness-LIF design review
=============================

.. sectnum::

Each row below is a case in which the design, as first specified, fails. It
gives the severity, the fix that the specification now carries or the
reason for none, and the test or run that covers it. A later change to the
architecture is checked the same way and adds its rows here.

Findings
========

The findings against the architecture, and the release 1.2, 1.3 and 2.0
changes and derivatives Q and D with the findings against them, are given
in the next table.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Stash entries, staging queues and stage registers were gated on their
       writes or valid bits, which are low in reset. A stash entry of epoch
       0 then survives a core reset and hits after the tables are reloaded,
       and at power-up the stash valid bits stay unknown, so ``res_hit`` is
       unknown.
     - high
     - The domain's reset is ORed into every clock-gate enable. Valid bits,
       slot flags, state machines and status registers are never gated.
     - Four-state simulation (``tools/xcheck.sh``). ``+test=core_reset``,
       with a reset in mid-traffic while the stash is loaded.
   * - 2
     - ``rst_n`` falls 0.3 ns after edge k with ``desc_valid`` high.
       ``desc_ready``, a synchronously reset flop, is still high at edge
       k+1, so the parser counts a descriptor that ACC drops, and no result
       returns. ``cfg_ack`` and the macro enables fail alike.
     - high
     - ``desc_ready``, ``cfg_ack`` and every macro enable are forced low by
       the reset synchronizer output, which asserts asynchronously.
     - ``+test=core_reset`` and ``+test=cfg_reset``, with the reset
       asserted mid-cycle, an assertion that no macro is written in reset,
       and an access in the first cycle after release.
   * - 3
     - A register-port reset drops ``cfg_req`` just after the core sampled
       it for a subinterface read. The next request takes the old read's
       acknowledge and data, and its write is lost. A core reset one cycle
       after an acknowledge can also give a 1 ns acknowledge with read data
       0.
     - medium
     - The core acknowledges only while the synchronized request is high
       and holds the acknowledge until the request falls. An access whose
       request falls early completes without an acknowledge. The read-data
       register is not reset. The outcome of an access cut by either reset
       is specified.
     - ``+test=cfg_reset``, ``+test=core_reset``, ``+test=protocol``, the
       protocol models (``make model``).
   * - 4
     - Software polls a commit and the core is reset during drain. The
       status returns to its reset value, which either reads complete over
       empty tables or never completes.
     - medium
     - A sticky ``CORE_RESET`` status bit records the reset until software
       clears it, and a commit cut short reads aborted.
     - ``+test=core_reset``, with a reset in each commit phase. The
       protocol models.
   * - 5
     - A register read of bank 2, row 0x85, reads the row in its slot, but
       only a hit bit and a pointer leave the tile, so stale data is
       returned.
     - medium
     - A 64-bit read-back path runs from the tiles and the member map to the
       register block and is loaded only on read slots.
     - ``+test=slots`` for reads of every table. ``+test=changes`` for
       reads in the slot window of a commit's writes.
   * - 6
     - With each bank's index a rotation of one fold, VLANs 1, 256, 515, 770
       and 1029 on one bundle fall into one row in every bank, and 700
       random VLANs on two bundles leave about 62 keys for a 32-entry stash.
     - medium
     - Each bank has its own 34 x 8 matrix. Each VID field has full rank in
       every bank, and the banks stacked have full rank, so no two banks
       share a collision set.
     - ``tests/hash_masks.py`` with its placement study, ``+test=placement``.
   * - 7
     - A single-tagged frame on VLAN 100 whose inner VID field holds 0x3A7
       forms another key than the installed entry, and misses. Whether the
       port VLAN ID sets outer present was not stated.
     - medium
     - Applying the port VLAN ID sets outer present, and a VID whose present
       bit is low is zero in the key.
     - ``+test=tags``, with untagged, single-tagged and double-tagged frames
       and garbage in every absent field.
   * - 8
     - A slot is a bubble, so a stage gated on its own valid bit never
       captures a table read's data. ACC gated on the incoming valid keeps
       its valid bit and resolves a descriptor twice.
     - medium
     - A stage's data registers are enabled by the incoming valid bit or a
       slot flag. Valid bits are never gated.
     - ``+test=lookup``, a stream with one-cycle gaps checked result for
       result. ``+test=slots``.
   * - 9
     - The table's region ran from 0.3H to 0.98H, 164.3 um of a 241.6 um
       core, but the macro is 166.6 um tall. The region's 45.9 um width left
       1.2 um of channel between the two macros and their halos.
     - high
     - Regions are given in um from the LEF sizes with 2 um halos and 8 um
       channels, and the floorplan script derives them from the outline by
       query.
     - ``make check-floorplan`` (``scripts/check_floorplan.py``) at both
       outlines, with macro placement, orientation and halos.
   * - 10
     - The engine, queues and register port need about 3,250 um2 of cells,
       but their strips north and west of the banks gave about 2,000 um2
       before halos, about 160% density.
     - high
     - The engine and queues sit in the south centre, each bank's write
       register sits in its tile, and only the register block sits in the
       north-west.
     - The trial placement's density map per region, kept in ``runs/`` with
       the layout picture.
   * - 11
     - The pipeline, compare and stash come to about 8,500 cells, not
       25,000. At 20,000 cells the core is 104.8 x 209.5 um, and a 2 x 2
       bank block beside the table needs 110 um of width.
     - medium
     - The bank tiles stand in one column beside the table at every
       outline, and the fit is checked at the smallest likely outline.
     - The first synthesis count in ``runs/``, and ``make check-floorplan``
       at that outline.
   * - 12
     - One clock tap at the sink centroid, near (36, 157) um, leaves the
       result registers at (118, 5) 234 um from the tap after a 183 um
       trunk. With RVT buffers that path takes about 400 to 420 ps at SS,
       against the 350 ps limit.
     - medium
     - The trunk splits at the pin into an east branch and a north spine,
       clock cells are LVT or SLVT, and the longest branch has a budget of
       150 ps trunk, 120 ps tree, 60 ps gate and leaf and 20 ps margin. An
       orientation trial decides R0 against MX for the table.
     - ``make clock-report`` on every routed run, with the longest branch
       by segment. Run route-6 gave 352.6 ps of insertion and 76.0 ps of
       skew at SS, over the limit, because deep trees behind widely spread
       clock gates made the tree builder delay every other register.
       With every gate split by register cluster (run record 008), run
       route-8 gives 308.6 ps and 53.8 ps at SS and 197.7 and 44.1 ps at
       FF. The orientation trial chose MX (run record 003).
   * - 13
     - Soft blockages in every channel between macros, found by query,
       covered the tile channels and the table channel, which hold the
       addressing, compare and read capture.
     - medium
     - Blockages cover only the gaps between tiles and between the bank
       column and the table.
     - ``make check-floorplan`` lists the blockages and fails on one that
       overlaps a logic channel.
   * - 1.2
     - Release 1.2 change. Integration needs to count the results that
       miss and to tell a port with no slot from a key with no entry. Both
       give ``res_hit`` low, and bundle 0 is a legal bundle, so the result
       alone does not separate them.
     - change
     - ``MISS_COUNT`` at 0x007 counts table misses and port misses,
       ``CONTROL`` bit 4 (``CLEAR_MISSES``) clears it, and
       ``CONFIG.REVISION`` reads 0x12 from one tie cell a bit. It is
       delivered as a functional ECO on the 1.1 layout, with ports,
       latency, lookup rate and every other register unchanged.
     - ``+test=misses``, every other run's reads of ``MISS_COUNT``, and the
       sign-off of ``signoff/lif_eco.toml``.
   * - 14
     - The bit that tells whether the port had a matching slot existed only
       at MMS. From HSH to the result only the bundle was carried, and
       bundle 0 stands both for no slot and for a legal bundle, so a table
       miss on a port mapped to bundle 0 counted as a port miss.
     - high
     - A slot-found bit is carried down the pipe beside the bundle, behind
       the existing stage clock gates, and counted at RES with the valid
       bit. These flops are part of the ECO patch and of the clock-tree
       exceptions.
     - ``+test=misses``, with table misses on port 8, which is mapped to
       bundle 0, and port misses on ports with no slot.
   * - 15
     - The frozen placement check failed on the ECO layout. Fill was
       replaced by new cells and put back as new instances, and repair that
       resized and legalized start cells moved them.
     - high
     - Fill is taken out only for the change and put back under its own
       name wherever no new cell stands. The frozen check does not count
       fill, so it needs no exception, and one that matches nothing is
       refused. Every start cell is locked while cells are legalized and
       held from repair, which adds buffers and sizes new cells only. The
       spare flops, whose clock pins are tied low, are excepted from the
       clock-tree keep with the 39 new registers.
     - The frozen check of the ECO's sign-off configuration
       (``signoff/lif_eco.toml``, check ``frozen``), judged and passed,
       with its figures in the README.
   * - 16
     - Stitching into the nearest chain can cross clock domains, because
       near the register port the nearest chain is the ``cfg_clk`` chain.
       The scan-shift step also reads the chain lengths from the scan
       stage's report, so a lengthened chain fails it.
     - medium
     - New flops join the nearest ``clk`` chain, never next to a
       synchronizer's first stage. The ECO writes its own chain report,
       which the scan-shift step reads for the ECO layout.
     - The scan shift through every chain of the ECO layout, reading the
       ECO's own chain report.
   * - 17
     - The frozen RTL was edited in place and 1.1 rebuilt from history.
       That breaks the rule that an ECO's RTL and test change is a patch
       applied to a copy, and it fails on a checkout without history.
     - high
     - ``rtl/``, ``tb/`` and the flow stay at 1.1 and rebuild the start
       database. The change is a patch in ``eco/`` (``rtl.patch`` and
       ``tb.patch``), applied to a copy for resynthesis, the testbench and
       equivalence. The ECO has its own sign-off configuration with the
       same limits, a frozen table and its own targets.
     - ``make signoff`` on a clean checkout, which rebuilds 1.1, applies the
       ECO and signs off both configurations.
   * - 18
     - ``CLEAR_MISSES`` reaches ``clk`` through the request synchronizer,
       so the testbench knows its edge only within a window and accepts a
       range of counts. A mutant that swaps the priority of the clear and
       the count then survives.
     - medium
     - The interface document states in section 7 that the clear wins and
       the count at that edge is lost, as for ``MULTI_HIT``. An assertion
       in the register block, on the internal clear strobe and the counters
       that the miss pulses drive, checks it, and ``+test=misses`` clears
       while a miss arrives every cycle.
     - The assertion under ``+test=misses``, the sign-off fault
       ``tests/faults/miss_clear_priority.patch``, which swaps the priority
       and must fail that run, and the mutant check over the patched RTL.
   * - 1.3
     - Release 1.3 change. Software needs to count misses over a window
       that it opens and closes without reading the counter twice, and to
       tell 1.3 silicon from 1.2. The base layers of 1.2 are at the mask
       shop, so the change must be made in metal and vias alone.
     - change
     - ``CONTROL`` bits 5 and 6 (``FREEZE_MISSES``, ``THAW_MISSES``) set
       and clear ``STATUS`` bit 9 (``MISSES_FROZEN``), which stops both
       fields of ``MISS_COUNT``, and ``CONFIG.REVISION`` reads 0x13. It is
       made on ten spare cells of 1.2 and two rewired tie pins, with no
       cell added, removed, resized or moved.
     - ``+test=misses``, the mask list (``make mask-list``) and the
       sign-off of ``signoff/lif_13.toml``.
   * - 19
     - Most leaves of the register block come from clock gates that open
       only on a write or a load. A spare flop on such a leaf would see no
       edge at a ``CONTROL`` write, or keep ``MISSES_FROZEN`` set through a
       core reset, and the reset case alone can pass.
     - high
     - The flop is clocked from the leaf of ``MULTI_HIT`` bit 0, which the
       1.2 counters share. The change script traces that leaf to the
       ``clk`` port through buffers alone and fails on any other cell. The
       flop taken is the spare flop nearest the leaf buffer, among clusters
       within 20 um of a scan register.
     - The freeze, thaw and reset cases of ``+test=misses``, the register
       block's assertions, and the equiv check, which compares each
       register's clock.
   * - 20
     - A frozen table that names M1 "with its vias" freezes V1, which every
       pin taken needs, since a spare's output pin has no via yet.
     - high
     - The frozen layers are V0, M1 and the power-only layers V7, M8, V8,
       M9, V9 and Pad. V1 and M2 to M7 may change, and the mask list
       expects them to. The sign-off command still counts each new V1 via
       on a pin as an M1 change, although the via's M1 enclosure lies
       inside the pin. That item stands in the pending list as a fault of
       the command, and the GDS XOR shows M1 unchanged.
     - The frozen check of ``signoff/lif_13.toml`` (judged, with its
       M1 item pending), and the mask list.
   * - 21
     - The rtl check, the bench, coverage, mutants and faults follow the
       design file. On 1.2's design file the 1.3 layout is compared with
       1.2 RTL, and 1.3 patches applied to 1.2's copies would make 1.2's
       configuration judge its layout against 1.3 RTL.
     - high
     - The 1.3 patches (``eco/rtl_1.3.patch``, ``eco/tb_1.3.patch``) are
       applied to a copy of their own in ``build/eco13``, with their own
       design file, synthesis and fault patches. ``signoff/lif_13.toml``
       points ``design`` and ``files.synth`` at them, and 1.2's copies and
       configuration stay as released.
     - ``make signoff``, which signs off 1.2 on its rebuilt layout and 1.3
       on its own.
   * - 22
     - The spares are tied at their lowest-leakage level, which is the
       level that forces the output for NAND2 and OAI21 (low) and NOR2,
       AOI21 and AO22 (high). A taken gate with one input left on its tie
       net drives a constant and sticks ``STATUS`` bit 9 or a count
       enable.
     - high
     - Every input of a taken gate is wired to the fix or left on the tie
       net at its non-controlling level, and no product or sum term is left
       whole on tie nets. The change script checks both and fails
       otherwise. The one input left tied is the AO22's ``A2``, high.
     - The equiv and rtl checks on the 1.3 netlist, the placed-netlist
       equivalence proof (``make metal-eq``), and the freeze and thaw
       cases of ``+test=misses``.
   * - 23
     - The bench has twelve runs, the most that the sign-off command
       takes, and may not reach inside the design, so a new freeze run or a
       bench assertion on internal strobes fails the design and bench
       checks.
     - medium
     - The 1.3 cases join ``+test=misses``, and every run together stays
       under 40 s. The freeze and thaw edges are checked by assertions in
       the register block, beside 1.2's clear-wins assertion.
     - The bench and design checks of the 1.3 sign-off, and the fault
       ``tests/faults/freeze_one_field.patch``, which lets port misses
       count while frozen and must fail the miss run.
   * - 2.0
     - Release 2.0 change. The block is spun again on all layers and is to
       run at 1.2 GHz as well as at 1.0 GHz, with the function of 1.3 and
       no budget of the specification eased.
     - change
     - ``rtl/`` carries the 1.3 function, with the 1.2 and 1.3 changes and
       the register block's assertions folded in, and ``CONFIG.REVISION``
       reads 0x13 from one kept tie cell a bit. ``tb/`` is the 1.3 bench,
       unchanged. One layout, made at 0.833 ns, is signed off in a fast
       grade (``signoff/lif_fast.toml`` with ``design_fast.json``) and a
       base grade (``signoff/lif.toml``), and the constraints take the core
       period from the grade.
     - The locked 1.3 bench on the 2.0 RTL at 0.833 ns and at 1.0 ns, and
       the sign-off of ``signoff/lif_fast.toml`` and ``signoff/lif.toml``.
   * - 24
     - A configuration without its own design file takes ``design.json``,
       whose first clock is ``clk`` at 1.0 ns. Sign-off runs every bench
       run at that period, and its power check requires that period to
       match the SDC's within 1%. With the SDC at 0.833 ns the power check then fails, and
       otherwise power and IR would be 1.0 GHz figures. The virus write
       count also sets the period itself.
     - high
     - The fast grade has its own design file with ``clk`` at 0.833 ns.
       Every project script takes the period from the grade, and the virus
       write count and the four-state check take it as an argument. The
       lock, design and bench of the fast configuration were run early.
     - The early run of lock, design and bench of the fast configuration
       (passed, 16 bench items, latency 9, lookup rate 100%, virus window
       of 45 cycles), and the power, IR and virus write count of the fast
       grade's sign-off.
   * - 25
     - The locked bench fixes the virus window in cycles. The first write
       comes 11 cycles after the edge that samples the request. The
       prepare writes then take 16 cycles, flip and drain 13, and the
       retire writes 16. A register added between a walker's index and its write
       value keeps the latency at 9 and passes every functional check, but
       the first write lands a cycle late, the virus write count fails and
       the power window holds an idle cycle.
     - high
     - An RTL change for timing keeps the engine's write schedule as well
       as the cycle behaviour at the ports. A walker that gains a stage
       wins the cycle back inside the commit's start.
     - The virus write count and the virus run of both grades.
   * - 26
     - As first drawn up, the 2.0 change let a fixed point of the
       architecture, or a target missed three times, stay listed as open.
       The release run with its release bars admits no open item, and
       ``make signoff`` fails unless the verdict is SIGNOFF PASS. The bank
       tiles' collision forward into the compare lies inside a fixed point
       and had under 167 ps of slack at 1.0 GHz.
     - high
     - A change of a fixed point lies outside the 2.0 change and needs a
       review of its own. A target still missed after three attempts stays
       listed. Release 2.0 then goes out with that grade not signed off at
       that target, as 1.3 did, and the README says so.
     - The release run's verdicts as the README gives them.
   * - 27
     - With ``tb/`` made equal to the 1.3 bench while ``rtl/`` is still 1.1
       and the ECO stages still apply 1.2's bench patch, the patch no
       longer applies and CI fails, and the base grade judges 1.1 RTL
       against a bench that expects ``REVISION`` 0x13. An earlier release
       rebuilt beside a checkout whose locked files are newer than its own
       fails its lock item.
     - medium
     - The bench lock, the RTL fold-in and the removal of the ECO stages
       from make and CI land in one commit. The README states that the
       verdict of each earlier release is the one in its release record.
     - CI on that commit, and the README's section on earlier releases.
       On that commit (df34e7b) the four-state check of the RTL, which CI
       runs, fails because its file list lacked the kit's models of the
       revision tie cells, so CI fails there (the check was run alone on
       that commit, not the whole of CI). The tools commit that followed
       (4f20bd4) added them, and CI passed on 72a3e3d in 16.3 minutes.
   * - 28
     - As first drawn up, the 2.0 change set a cell-area target of
       8,600 um2 for both grades, but the specification's budget of
       8,300 um2 holds for every layout after release 1.0. A layout at
       8,450 um2 would have passed both goals while missing the budget.
     - medium
     - Both configurations hold cell area to 8,300 um2, and a miss is listed
       with its figure and cause. The fast grade's power budget, 21.6 mW,
       is the 18.0 mW budget at the same energy per cycle, and the
       specification gives it beside the base grade's.
     - The cell-area and power goals of both configurations.
   * - Q
     - Derivative Q. The 2.0 netlist is laid out again for the square slot
       of a four-pipeline chip (178.47 um die), with descriptors on the
       south edge, results on the north and the register port on the west,
       and signed off at 1.0 GHz beside the 2.0 layout.
     - change
     - One flow serves both layouts. ``LAYOUT`` selects the settings that
       place the design in its outline (``flow/layout_lif.tcl``,
       ``flow/layout_q.tcl``), each layout builds in its own folder, and
       ``signoff/lif_q.toml`` judges Q with the locked limits of Q.
     - The sign-off of ``signoff/lif_q.toml``, and the release run, in
       which both 2.0 grades and Q are signed off.
   * - 29
     - Synthesis took the flow's period into its stamp, and 2.0's netlist
       was made at 833 ps. A Q build at 1,000 ps would synthesize again
       and rewrite the one netlist, so whichever layout was built last
       would leave its netlist for every configuration, and one layout's
       equivalence proof would run against the other's synthesis.
     - high
     - Synthesis runs once, at 833 ps (``SYNTH_PERIOD``), whatever period
       a layout's stages repair toward, and Q's layout reads that netlist
       and never writes it.
     - The release run, in which 2.0's DEF and netlist rebuild byte-equal
       to route-2.0-4 after the flow change, and Q's equivalence proof.
   * - 30
     - A square die of 2.0's die area (177.93 um) with 2.16 um margins on
       every side gives a 173.61 um core and 54.87%, outside the floorplan
       check's band of 54 ± 0.5%, and the die-area goal admitted no outline
       at 54%.
     - medium
     - The die is 178.47 x 178.47 um. With 2.0's margins its core is
       176.31 x 174.15 um (3,265 sites by 645 rows), which holds the 2.0
       netlist at 54.0%. The locked goal is that die's area.
     - The floorplan check on Q (53.98%) and the die-area goal of
       ``signoff/lif_q.toml``.
   * - 31
     - The plan let Q be released SIGNOFF OPEN after three failed attempts
       at a target, but the release bars admit no open item, so the
       release run would end SIGNOFF FAIL on ``lif_q`` and ``make
       signoff`` would exit 1, as 1.3's release run did.
     - medium
     - As for 1.3, a listed miss gives the OPEN verdict in the recorded
       sign-off alone, the release run then passes ``lif`` and
       ``lif_fast`` and fails ``lif_q`` only on the listed rows, and the
       README quotes both verdicts.
     - The release record and the README. No target of Q was missed, so
       ``tb/pending`` lists no row and the case did not arise.
   * - 32
     - Q's placed netlist has its own scan stitching and spare clusters.
       The Makefile proved one placed netlist in one folder, so Q's
       netlist would go unproved or overwrite 2.0's proof, and CI left out
       Q's scan shift and SLVT share.
     - medium
     - Q's placed netlist is proved in its own folder (``build/eq_q``), in
       CI and in ``make signoff``, and CI runs Q's scan shift, SLVT share,
       floorplan and pin checks with their self-tests and the early
       sign-off beside 2.0's.
     - CI's equivalence step on Q, and the CI rows of the runs table
       before and after.
   * - 33
     - The clock-tree stage split the sinks by 2.0's geometry, the south
       taps taking what lies below the table. In Q the table stands from
       about 6 um to 172 um, so the south taps would get only the rows
       below it and the two upper taps about 6,800 sinks each, which
       takes insertion past 340 ps, and the east trunk would run under the
       table's halo.
     - medium
     - Everything that encodes a layout's geometry is chosen per layout,
       the clock-tree plan and the scan-port order included. Q splits its
       registers into four quarters of equal load, and 2.0's own path
       stays byte-equal.
     - Q's clock report at both corners, and 2.0's rebuild byte-equal to
       route-2.0-4.
   * - D
     - Derivative D. Every hash bank grows to four ``fakeregfile_128x64``
       macros, 512 entries a bank and 19 macros in all, so that 2,048 keys
       fit for the same 1,024 subinterfaces, with every port, the stash, the
       member map and the subinterface table unchanged, at 1.0 GHz in an
       outline of its own.
     - change
     - One RTL serves both configurations, and the define
       ``LIF_DERIVATIVE_D`` selects D's sizes, masks and added logic. The
       base configuration synthesizes byte-equal to release 2.1's netlist.
       ``LAYOUT=d`` lays D out in its own folder, and
       ``signoff/lif_d.toml`` judges it with D's design file and the locked
       limits of D.
     - The base netlist's md5 at every RTL change, the rebuild of 2.0 and
       Q byte-equal to route-2.0-4 and route-q-3, the base bench before and
       after, and D's sign-off (run records 026, 028 and 029).
   * - 34
     - ``cfg_addr`` stays 12 bits, and the ``BANK`` window at 0x800 to
       0xFFF already takes 4 banks x 256 entries x 2 halves, 2,048 words. D's
       banks would need 4 x 512 x 2 = 4,096 words, the whole address space,
       while the other registers and windows take 245 words.
     - high
     - The window keeps its 2,048 words and its decode. ``BANK_PAGE`` at
       0x008 supplies index bit 8 of a window read, and the interface
       document gives its bits, reset value and effect.
     - D's ``+test=lookup`` reads every page of every bank and reads the
       window again after each page change.
   * - 35
     - With 2,048 random keys in 4 x 512 rows, about 37 rows receive no
       key, so at least 37 keys go to the stash before any cuckoo loss, and
       the four-way load threshold (0.977) bounds the need near 48. That
       leaves 0 to 10 stash entries for a commit's new versions, and the
       plan's doubled sets, at the base block's load, could pass while
       2,048 keys could not be held.
     - high
     - Each doubled set runs alone and with a full commit's new entries
       on top (64 bank items and 8 stash items), each must leave at most
       48 keys for the stash, random sets of 2,048 keys are reported as a
       figure, and ``STASH_DEPTH`` stays 48. The specification states D's
       usable capacity as these runs show it.
     - The mask search's placement of D's selection
       (``tests/hash_masks.py``), and D's ``+test=placement``. The random
       sets under a commit need more than 48 entries: ``make capacity-d``
       fails on them, and the miss stands in ``tb/pending``.
   * - 36
     - Sign-off adds 1.345 pJ at each edge of each macro clock pin to the
       macro estimates. For D that is about 97 mW on top of 49.5 mW of
       estimates, about 128 mW of it in the 16 bank macros, and scaled by
       current from 2.0's drops the IR drop would come to about 2.8% and
       2.5% against the locked 2.4%. 2.0's bump registration also leaves
       the north 45 um of D's die without a bump.
     - high
     - The specification gives D's power by part as sign-off computes it
       and an IR budget by part. In D a bank macro is clocked only in the
       cycles that access it, the bump array is centred on the die (3 x 6
       sites), and each arrangement trial is judged on the IR drop of its
       placed design.
     - The arrangement trials' IR figures (run record 027), and sign-off's
       IR check on D's first full pass, 1.35% and 1.65% (run record 028).
   * - 37
     - The walkers sweep 128 rows through their own write port, so with
       256 rows behind each bank queue and one write a cycle,
       initialization would take 256 cycles. The virus write count expects
       32 writes per bank macro per window, and a change list that writes
       on every queue could leave 8 of the 16 bank macros unwritten.
     - medium
     - Initialization writes the same row of both macros behind a queue in
       one cycle, 128 cycles in all. D's virus splits each bank queue's
       items four and four by index bit 8, and its write count expects 16
       writes per bank macro per window.
     - D's four-state check and ``+test=core_reset`` (every row of all 16
       bank macros reads zero after initialization), and D's virus write
       count.
   * - 38
     - D's netlist is about 1.034 times 2.0's, which the plan applied to
       cell power and area, but it raised the hold-buffer budget from 1,000
       to 1,200, a factor of 1.2 with no derivation, where Q needed three
       trials to bring the same netlist from 1,054 to 972.
     - medium
     - All three budgets scale by the ratio of D's freeze netlist to
       2.0's, with no larger hold figure derived before the first routed
       run.
     - The hold budget step and the cell-power and cell-area goals of
       ``signoff/lif_d.toml``.

Further cases
=============

Ten further cases are given in the next table.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A
     - A bank queue item that replaces a key's entry writes the old and the
       new version to the same row. The prepare write of the new version
       then overwrites the old one, which lookups of the current epoch still
       need.
     - high
     - A push is refused when one of its places repeats a place of the same
       item or of an item already in the queue. Each row appears once in a
       commit, and a key's new version goes to another bank or to the
       stash.
     - ``+test=protocol``.
   * - B
     - The reset forces the subinterface table's enables low
       asynchronously, which can cut a slot write and corrupt a row. The
       initialization sweep never rewrites that table.
     - medium
     - The table's content is undefined after a core reset, and software
       rewrites every row before an entry points at it. The reference model
       randomizes the table at each core reset.
     - ``+test=core_reset``.
   * - C
     - A ``COMMIT`` cut by a core reset inside its acknowledge window is
       performed again after initialization, and could run on the emptied
       queues and read complete.
     - medium
     - A ``COMMIT`` while ``CORE_RESET`` is set is acknowledged and not run,
       and ``RESULT`` reads aborted.
     - ``+test=core_reset``, the protocol models (``make model``).
   * - D
     - The virus run stages its change list through the register port at
       about 25 core cycles a write, so the write ports stay idle over 99%
       of its cycles, and activity over the whole run nearly omits the
       engine.
     - high
     - The virus fills all ten queues, and the power window is one full
       commit's prepare and retire writes, named by figures that the run
       prints.
     - ``+test=virus``, and sign-off's power and IR checks on that window.
   * - E
     - An index bit whose mask has an even number of key bits cannot toggle
       under complementary keys, so the virus misses part of the hash and
       bank address activity.
     - medium
     - Every mask has an odd number of key bits.
     - ``tests/hash_masks.py``, ``+test=placement``.
   * - F
     - The first hash masks met every rank rule, but eight bundles of 125
       contiguous inner VLANs left 104 keys for the stash, because keys of
       neighbouring bundles that differ in the low VID byte collided in two
       banks at once.
     - medium
     - A further rule: any two banks stacked have full rank on the low three
       bundle bits and the low byte of either VID. New masks were chosen on
       38 key sets, which are therefore not held out.
     - ``tests/hash_masks.py``, ``+test=placement``.
   * - G
     - A ``CLEAR_RESET`` held across a core reset was performed again after
       initialization, clearing the ``CORE_RESET`` bit that the reset had
       just set, so software never saw the reset. With ``COMMIT`` in the
       same write it also committed the emptied queues.
     - high
     - The register-port side synchronizes the core's open level and
       completes an access in flight when the core is reset, with read data
       0, so no access made before the reset reaches the core after it
       while the ``cfg_clk`` period is at most 20 ns (the interface
       document, section Register port). Open as a stated limit: a request
       raised just after a register-port reset is held, not cut, by a core
       reset that begins within three ``cfg_clk`` cycles of the release, and
       is performed after initialization (the interface document, section
       Register-port reset); no project test drives this case.
     - ``make model`` (command model, fault 8), ``+test=core_reset``.
   * - H
     - Routed in the routed 1.2 database, the changed nets of 1.3 let the
       router rip up and move neighbouring wires and the clock trunk, so
       nets that the change does not touch would change on V1 and above.
     - high
     - The changed nets are routed in a scratch session in which every
       other net is held as special wires, and only their wiring is spliced
       into the changed DEF.
     - The frozen check of ``signoff/lif_13.toml`` (27 nets rerouted, the
       changed nets alone), and the DEF comparison of run record 015.
   * - I
     - A bench ``CONTROL`` write that starts no commit, performed while a
       commit runs, restarted the bench's tracking of that commit, so a
       thaw inside a commit failed on the RTL with a lookup "from an
       earlier commit".
     - medium
     - Only a write that starts a commit restarts the tracking. The thaw
       inside a commit and the freeze and thaw held behind commits are
       cases of ``+test=misses``.
     - ``+test=misses``.
   * - J
     - The equivalence checker pairs registers by name, and the spare flop
       that holds ``MISSES_FROZEN`` keeps its spare name, so the proof of
       the 1.3 change ended without an answer.
     - low
     - In the proof copy alone the flop takes the name that resynthesis
       gives the register. The layout keeps the spare's name, since a
       renamed cell would count as removed and added.
     - ``make metal-eq``, and sign-off's ``equiv`` and ``rtl`` checks on
       the routed 1.3 netlist.
