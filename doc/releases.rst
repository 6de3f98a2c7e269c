FPC releases
============

Each release of the FPC is one commit that rebuilds both levels from its own checkout with
``make release``: the flow to GDS, ``signoff run --release`` at both levels, the project's own
checks and the hand-off. Release 1.0 is commit ``94b74d4`` and signed off the block. Release 1.1
is commit ``ea23070`` and recovered area that the flow added at both levels. Release 1.2 gates
every SRAM clock on its access (FPC specification, Release 1.2). It is commit ``5b2e25e``, which
its release run built and signed off; the commits after it add that run's record, tables and
pictures and the documents that declare it (run record Release 1.2, ``runs/release_1.2.rst``).

Release 1.3 counts an outage of ``sd_vld`` at the tap (FPC specification, Release 1.3), as a
functional ECO on release 1.2's routed partition. It is commit ``2ae1c95`` (run record Release
1.3, ``runs/release_1.3.rst``). Release 1.3.1 adds the failed replay rule to the same ECO. It is
commit ``6b3d1c1`` and the current release (run record Release 1.3.1,
``runs/release_1.3.1.rst``).

Releases 1.0 and 1.1 were signed off under the limits committed with them, and their commits
still build with ``make release``. A sign-off of either against today's limits reads the raised
macro power of release 1.2, which their ungated SRAMs do not need: under it their static drop
would be charged well above the assumption, and ``make sram-gates`` fails on them for want of
gates, as it must.

Release 1.3.1
-------------

Release 1.3.1 changes one rule of the LTP check in the receive domain of ``fpc_port``. A bad
LTP whose ``sd_ltp_end`` carries the expected number, while the port is synchronised or waits to
resynchronise, starts the run of LTPs ahead again and ends the wait (FPC interface, Link
transfer packets). Two link errors on one LTP then lose nothing. Release 1.3 could give the
expected LTP up in the second pass, count a gap and lose it with the LTPs after it, 25 of them
with 41 outstanding. The outcomes of a loss at the tap and of an outage
do not change, and no port, register, clock or SRAM changes.

The rule is part of the same RTL patch, so the ECO stage runs once on release 1.2's routed
partition, as for release 1.3, and the top is again release 1.2's layout with the ECO
partition's GDS merged in. The ECO configurations, their goals and the frozen layouts are
those of release 1.3. Release 1.3's own ``make release`` runs from ``2ae1c95``.

Its figures come from one ``make release`` in a clean clone of ``55b4f00``, with ``build``
linked to an empty folder, and one ``signoff run --release`` of ``fpc_top_eco`` at ``6b3d1c1``
on the layouts of that build. The release run's partition sign-off, project checks and hand-off
passed, and its top sign-off failed only its mutants check (25 of 30). A mutant of the new rule
in port 1 survived, since the top bench drove no failed replay. ``6b3d1c1`` adds a failed
replay at every port to the top bench's ``test=errors`` and changes nothing else. A whole
``make release`` of ``6b3d1c1`` was not run (run record Release 1.3.1).

.. list-table::
   :header-rows: 1

   * - Level
     - ``signoff run --release``
     - Checks
   * - ``fpc_port_eco``, release run of ``55b4f00``
     - SIGNOFF PASS
     - 31 passed, frozen, goals, rebuilt and record included. Not applicable: antenna,
       levels, faults.
   * - ``fpc_top_eco``, release run of ``55b4f00``
     - SIGNOFF FAIL
     - 30 passed, mutants failed (25 of 30 caught, bar 85%)
   * - ``fpc_top_eco`` at ``6b3d1c1``, same layouts
     - SIGNOFF PASS
     - 31 passed, frozen, goals, levels and record included. Not applicable: antenna,
       rebuilt, faults.

.. list-table:: Release 1.3.1 against release 1.3
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.3.1
   * - ECO cells added, removed, resized, moved
     - 152, 84, 0, 0
     - 156, 86, 0, 0
   * - Nets routed again, as sign-off counts them
     - 393
     - 391
   * - Worst setup, partition and top
     - +36.3 and +12.3 ps
     - +34.0 and +9.3 ps
   * - Worst hold, partition and top
     - +8.9 and +13.9 ps
     - +8.9 and +13.9 ps
   * - Mutants caught, partition
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - Mutants caught, top
     - 26 of 30, 17 of 20
     - 26 of 30, 17 of 20
   * - Outage outcomes, 49 cases at each rate
     - within the bound, one gap each
     - unchanged

The worst setup of both levels still runs from ``rst_n`` through the receive reset's scan
bypass, in shift in the partition and through the partition view's arc into ``u_port3`` at the
top. It lost 2.3 ps in the partition and 3.1 ps at the top. The worst ``func100`` path of the
partition still ends at ``u_ltp.ahead_run`` and gained 13.4 ps (+60.1 ps).

Release 1.3
-----------

Release 1.3 changes only the receive domain of ``fpc_port``. After 8 receive cycles with
``sd_vld`` at 0 the port counts one gap, marks its open packets damaged, drops the LTP in
progress, frames from the next pair and releases the first good LTP that is not up to 65
behind (FPC interface, Outage at the tap). The SerDes interface now bounds normal runs of
``sd_vld`` at 0 to 4 cycles. No port, register address, clock, reset length or SRAM changes.

The RTL and bench changes are patches in ``eco/``, applied to a copy under the build folder, so
``rtl/`` and ``tb/`` stay release 1.2's and the lock holds. ``make release`` now builds release
1.2's layouts and then the ECO. Release 1.2's own ``make release`` runs from ``5b2e25e``.

We built the ECO in four steps, each a script under ``make fpc_port_eco``:

- The routed netlist is written from release 1.2's ``5_route.odb``, and the patched RTL is
  synthesised as the frozen flow does it.
- ``scripts/eco_patch.py`` reads both netlists with the cells' Liberty functions, simulates them
  with random values on the ports and on the registers (matched by name), and finds the 44
  registers whose next state changed and the 6 new ones. Each changed cone is copied from the
  patched netlist down to nets that equal, or complement, a net of the routed netlist. Every such
  match is proved with Z3, and so is every register of ``u_ltp`` that looks unchanged, since
  random values never make a good CRC.
- ``flow/scripts/eco.tcl`` applies the patch in one session of the router. The new cells go
  in, and the cells of the replaced cones that lose their last load go out. A routed net that
  gains six or more new loads gets a buffer of its own for them, so that its own loads keep
  their timing. Each new register takes the clock leaf and scan enable of the nearest register
  with the same clock root and no clock gate on its path, and joins that register's chain just
  after it. Each new cell is pulled to the drivers and loads of its nets and takes the nearest
  sites that hold only fill, so that no start cell moves; only that fill is removed, and the
  rest of each opening is filled again. Only the nets whose pins changed are routed again. A
  setup repair may then swap new cells alone to another threshold voltage of the same
  footprint, with every start cell held.
- The stock finish fills, reports and writes the GDS, and the final DEF and the views follow as
  for the frozen partition. The top's database is copied unchanged, and only its GDS is merged
  again with the ECO partition.

The ECO sign-off configurations ``fpc_port_eco`` and ``fpc_top_eco`` include the frozen levels'
locked limits. The partition's ``[frozen]`` table keeps ports, pins, pin order, outline,
placement and clock tree against release 1.2's routed partition, and excepts the replaced cones'
cells and the new registers. The leaf buffers that gain the new registers do not show as changes
of their own, so they are not listed. Fill cells are not start cells.

.. list-table:: ECO of release 1.3 against release 1.2, partition (release run of ``2ae1c95``;
   the ECO sign-off run of ``86ca3a2`` gave the same figures)
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3 ECO
   * - Cells added, removed, resized, moved
     - none
     - 152, 84, 0, 0 (goals: at most 400 added, none moved)
   * - Nets routed again
     - none
     - 393
   * - Registers
     - 6,316
     - 6,322
   * - Scan chains
     - 3,154 and 3,154
     - 3,154 and 3,160
   * - Worst setup at SS: ``func100``, ``func50``, ``shift``
     - +97.5, +107.7, +53.8 ps
     - +46.7, +107.7, +36.3 ps
   * - Worst hold, all modes and corners
     - +8.9 ps
     - +8.9 ps
   * - Power at TT, ``test=b2b`` (with the added macro power)
     - 17.32 mW
     - 17.34 mW
   * - Static drop, VDD and VSS
     - 0.23% and 0.24%
     - 0.23% and 0.24%

The worst setup is still the shift-mode arc from ``rst_n`` through the receive reset's scan
bypass and the hold chain of ``u_ltp.in_vld``, now +36.3 ps against +53.8 ps. The patched cones
read the receive reset from the net ahead of its buffers, and the buffer that the patch gives
them holds the arc's loss to 17.5 ps; without it the inverter on that net went from one load to
20 and the arc fell to about +10 ps. In ``func100`` the worst path now runs from the LTP's
sequence number through the sequence compare and the new release rule into ``u_ltp.ahead_run``
(+46.7 ps, against +97.5 ps on another path in release 1.2). The repair swapped one new cell to
another threshold voltage.

The ECO top's layout is release 1.2's (no cell added, removed or moved, netlist, placement, base
layers and clock tree unchanged), and its worst setup is now the reset bound into a partition,
+12.3 ps, through the partition view's longer ``rst_n`` arc. In its first whole ECO sign-off run
its mutants caught 25 of 30, under the bar of 85%, because a mutant in port 6's outage logic
survived the top bench, whose one outage was at port 2 (run record Release 1.3 ECO sign-off).
The top bench now adds an outage of a whole turn on LTP boundaries at every port, and with it
the top's mutants catch 26 of 30 and 17 of 20.

Its figures come from one ``make release`` in a clean clone of ``2ae1c95``, with ``build``
linked to an empty folder, which ended with exit 0 after 7,734 s (2 h 9 min) and was not
stopped. A first release run of ``d93d57d`` was stopped during the top's sign-off, once a test
of the report targets on the ECO sign-off build had shown that the timing tables would refuse
the ECO top's run. The fix is ``2ae1c95``, and the release run started again in a new clone
with an empty build folder.
The machine was replaced before the release landed, and ``make release`` of ``2ae1c95`` was
repeated on the new one in a clean clone. It passed with every figure and generated table equal,
exit 0 after 11,216 s.

After the release, the top bench gained a case that catches control mutant 98, and ``make
proofs`` shows that control mutants 95 and 108 change no output (run record Release 1.3, After
the release).

.. list-table::
   :header-rows: 1

   * - Level
     - ``signoff run --release``
     - Checks
   * - ``fpc_port_eco``
     - SIGNOFF PASS
     - 31 passed, frozen, goals, rebuilt and record included. Not applicable: antenna,
       levels, faults.
   * - ``fpc_top_eco``
     - SIGNOFF PASS
     - 31 passed, frozen, goals, levels and record included. Not applicable: antenna,
       rebuilt, faults.

With release 1.2 an outage cost ``L`` + 64 LTPs for ``L`` modulo 256 from 1 to 63 and the loss
rounded up to a multiple of 256 otherwise. With release 1.3 the port bench measured, at both
rates, on and off an LTP boundary (``runs/outage_outcomes.rst``):

.. list-table::
   :header-rows: 1

   * - ``L``
     - Lost, release 1.2
     - Counted, release 1.2
     - Lost, release 1.3
     - Counted, release 1.3
   * - 64
     - 256
     - 128 replays
     - 64
     - one gap
   * - 190
     - 256
     - 66 replays
     - 190
     - one gap
   * - 191
     - 256
     - 65 replays
     - 256
     - one gap, 65 replays
   * - 256
     - 256
     - nothing
     - 256
     - one gap

Release 1.2
-----------

Release 1.2 puts a clock gate of its own in front of each of the 56 SRAM clock pins, in the
SRAM wrappers, each on its access enable with ``scan_en`` on its test enable, with the
testbench and every target of release 1.1 unchanged. Its first step gated the clocks and
signed off under the old limits (run record Release 1.2, step 1); the second raised the locked
macro power that static IR drop adds to each SRAM, so that the least charged instance of each
master reaches the 3 mW (register file) or 4 mW (256x64 RAM) assumed (FPC design review, R26):
1.9 mW on each partition register file, 2.3 mW on each top register file and 3.3 mW (was 0.4)
on each top RAM. ``make sram-gates`` now fails where that does not hold.

Its figures come from one ``make release`` in a clean clone of ``5b2e25e``, with ``build`` linked
to an empty folder, which ended with exit 0 after 8,543 s and was not stopped. The main figures
had been recorded before it with the raised limits, from a whole partition sign-off and the
top's power check on the step 1 layouts (``ac413b4``), which the release run's layouts equal.
The commits after ``5b2e25e`` change only the run's tables and pictures, records and
documents.

.. list-table::
   :header-rows: 1

   * - Level
     - ``signoff run --release``
     - Checks
   * - ``fpc_port``
     - SIGNOFF PASS
     - 29 passed, rebuilt and record included. Not applicable: frozen, antenna, levels, goals,
       faults.
   * - ``fpc_top``
     - SIGNOFF PASS
     - 30 passed, levels, goals and record included. Not applicable: frozen, antenna, rebuilt,
       faults.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Setup at SS, partition and top
     - +83.6 ps and +13.0 ps
     - +53.8 ps and +18.5 ps
   * - Hold, partition and top
     - +11.0 ps and +10.4 ps
     - +8.9 ps and +13.9 ps
   * - Flat timing, setup and hold
     - +11.8 ps and +11.4 ps
     - +17.5 ps and +9.0 ps
   * - Static IR drop, partition (VDD, VSS) and top (VDD, VSS)
     - 0.28%, 0.33%; 1.75%, 1.62%
     - 0.23%, 0.24%; 0.94%, 1.07%
   * - Macro power that static drop adds, whole block
     - 3.2 mW
     - 75.2 mW
   * - ``power_mw`` at TT, ``test=workload``
     - 285.4 mW (19.4 mW a partition)
     - 238.1 mW (17.3 mW a partition)
   * - Liberty power of the block without added power (target 225 mW)
     - 282.2 mW
     - 162.9 mW
   * - core_clk insertion and skew at SS, across levels
     - 391.7 ps and 58.0 ps
     - 406.1 ps and 49.2 ps
   * - Receive insertion from the top port at SS (rx_hi, rx_lo; limit 380 ps)
     - 344.2 ps and 344.9 ps
     - 331.5 ps and 331.1 ps
   * - Cells of the whole block, SLVT share
     - 332,108, 2.0%
     - 328,938, 2.45%
   * - Partition cells added by the flow, top own placed cells, top hold buffers
     - 2,779, 83,012, 2,334
     - 2,471, 83,026, 1,688

The partition's setup fell to +53.8 ps on a shift-mode path from ``rst_n`` through the receive
reset synchroniser's scan bypass, which a chain of hold cells now lengthens; the same arc sets
the partition view's larger setup on ``rst_n`` (run record Release 1.2, The partition view's
setup arc on rst_n). The layouts and every other figure of the release run are those of step 1.

Release 1.1
-----------

Release 1.1 keeps the RTL, the testbench and every target of release 1.0, and recovers area
that the flow added at both levels (run record Release 1.1, ``runs/release_1.1.rst``). Its
figures come from one ``make release`` in a clean clone of commit ``1174b9b``, which rebuilt
both levels from the committed files to GDS and ran ``make signoff`` with the release bars
(``signoff run --release``), the project's own checks, the 1.1 targets and the hand-off. The
main figures had been recorded in ``runs/signoff.csv`` by one ``make signoff`` in a clean clone
of ``5659b18``. The commits after ``1174b9b`` change only documents, the run table and the
layout pictures.

.. list-table::
   :header-rows: 1

   * - Level
     - ``signoff run --release``
     - Checks
   * - ``fpc_port``
     - SIGNOFF PASS
     - 29 passed, rebuilt and record included. Not applicable: frozen, antenna, levels, goals,
       faults.
   * - ``fpc_top``
     - SIGNOFF PASS
     - 30 passed, levels, goals and record included. Not applicable: frozen, antenna, rebuilt,
       faults.

We changed the flow in five ways:

- The scan chains are stitched again after the clock tree, by clock leaf, into chains of equal
  length. A chain that crosses from one tree to the other passes a lockup latch (Release 1.1
  trials: chains after the tree, hold, timing buffers).
- The partition's timing views keep scan_clk on its own pin. Before, their core-side arcs
  started at the scan_clk pin, which the top reaches about 150 ps before the core_clk pin, and
  the top padded shift hold for it.
- Hold is repaired to margins derived from the spread between the flow's and sign-off's hold
  slack (Hold repair margin from the flow-to-sign-off spread, Derived margins). The margins are
  14 ps in the partition, 15 ps at the top on global routes and 17 ps in a hold ECO on the
  routed top. The repair stops at the margin and uses the kit's delay cells.
- The buffers of timed global placement at the top hold their room through placement. After
  the tree, those on paths with more than 50 ps of setup slack are taken out. The partition
  does not keep them.
- The routed top gets a setup repair after its hold ECO, on the same extraction.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Partition cells added by the flow (without taps, endcaps, fill)
     - 4,977
     - 2,779 (target 2,986 or fewer)
   * - of which hold, timing and slew buffers
     - 2,601, 1,774, 2
     - 814, 335, 922
   * - of which port buffers, clock tree, ties, lockup latches
     - 370, 182, 131, 0
     - 370, 205, 132, 1
   * - Top own placed cells (without taps and endcaps)
     - 98,135
     - 83,012 (target 87,000 or fewer)
   * - Top hold buffers
     - 17,112
     - 2,334 (target 5,000 or fewer)
   * - Top timing and slew buffers
     - 7,629, 72
     - 3,108, 4,129
   * - Top port buffers, clock tree, ties, lockup latches
     - 1,850, 1,804, 923, 0
     - 1,839, 1,820, 922, 1
   * - Cells of the whole block (partitions eight times)
     - 364,815
     - 332,108
   * - Chains of each partition
     - 219 and 6,089
     - 3,154 and 3,154
   * - Top's own chains
     - 6,608, 6,608, 6,609, 114
     - 4,984, 4,985, 4,985, 4,985
   * - Longest chain (shift cycles)
     - 6,609
     - 4,985
   * - Cell area, partition and top
     - 5,284 and 14,695 um2
     - 5,124 and 13,434 um2
   * - Power at TT, ``test=workload``
     - 289.4 mW (19.7 mW a partition)
     - 285.4 mW (19.4 mW a partition)
   * - SLVT share, top's own and whole block
     - 6.6% and 1.9%
     - 6.4% and 2.0%
   * - Setup, SS with OCV, partition and top
     - +79.5 ps and +15.0 ps
     - +83.6 ps and +13.0 ps
   * - Hold, SS and FF, partition and top
     - +13.7 ps and +7.9 ps
     - +11.0 ps and +10.4 ps
   * - Flat timing, setup and hold
     - +15.5 ps and +7.9 ps
     - +11.8 ps and +11.4 ps
   * - Static IR drop, partition (worse rail) and top (VDD, VSS)
     - 0.29%; 1.74% and 1.60%
     - 0.33%; 1.75% and 1.62%
   * - CI, ``.ci/run`` in a clean clone
     - 1,567 s on an idle machine
     - 2,230 s, exit 0, with the record run on the machine

``make handoff-timing`` times the hand-off's own netlists, SPEF and SDC. On the release 1.1
build every worst setup and hold of the 18 modes and corners equals sign-off's within 1 ps. The
hand-off's scan chain lists carry the lockup latches in their order. The views themselves are
described in FPC integration notes, Hand-off views.

Release 1.0
-----------

Release 1.0 is commit ``94b74d4`` and builds from its own checkout with ``make release``, which
was not run again for 1.1. Its figures come from one ``make release`` in a clean clone of
commit ``4f6b12c``, which rebuilt both levels from the committed files to GDS and ran ``make
signoff`` with the release bars (``signoff run --release``), the project's own checks and the
hand-off (run record Release 1.0, ``runs/release_1.0.rst``). The commits after ``4f6b12c``
change no RTL, testbench, constraint, layout script, sign-off configuration or committed view.
They add the timing tables, the clock-tree tables, the hand-off SPEF and SDC as OpenROAD writes
them, and the documents, which ran on the same build.

.. list-table::
   :header-rows: 1

   * - Level
     - ``signoff run --release``
     - Checks
   * - ``fpc_port``
     - SIGNOFF PASS
     - 29 passed. Not applicable: frozen, antenna, levels, goals, faults.
   * - ``fpc_top``
     - SIGNOFF PASS
     - 30 passed, levels and goals included. Not applicable: frozen, antenna, rebuilt, faults.

Both levels are signed off. ``signoff/pending`` was empty, and each release run compared its
main figures with ``runs/signoff.csv`` (record check passed). The same target then ran the
project's own checks, which all passed: scan shift through 2 chains in the partition and 20 at
the top, the clock-tree checks, flat timing in 12 mode and corner sessions, the equivalence
proofs of both routed netlists and the flit buffer proof. It ended with exit 0 after 5,880 s.

The RTL of release 1.0 was frozen at commit ``72a9944``.

Size and Vt mix
---------------

Figures are those of release 1.1 unless a row names another run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Cells at the first recorded synthesis
     - 27,419 with ``NUM_VL`` = 14, the top of its range, short of 36,000 (fpc_port r01: full
       adders off the receive paths)
     - 66,857 of its own (README of commit ``99af433``)
   * - Cells at synthesis now
     - 28,358
     - 68,874 of its own
   * - Cells placed and routed
     - 31,137
     - 83,012 of its own, 332,108 at both levels
   * - Die
     - 79.056 x 111.510 um (8,815.5 um2)
     - 464 x 290 um (134,560 um2)
   * - LVT, RVT, SLVT cells
     - 514, 30,459, 164
     - 9,603, 68,135, 5,274 of its own

Fourteen lanes are the most that ``NUM_VL`` allows, so the partition stays below the 36,000
cells that the plan asked for. Nothing was padded. The top's own cells are more than twice the
plan's estimate of 35,000, within the ceiling of 110,000, because the banks' outstanding tables,
age flags and context valid flags are flops. The top is synthesized against the partition's slow
view, whose arcs changed in release 1.1 (scan_clk on its own pin), and synthesis then gave 68,874
cells in place of 68,927. The cells that the flow adds are counted by cause for release 1.0 in
Release 1.0: cells added by the flow at both levels, and for release 1.1 in its run record,
Cells by cause.

The pictures below are of the release 1.2 build (``make release`` of ``5b2e25e``), whose layouts
equal those of release 1.2's first step and differ from release 1.1's only in detail.

.. list-table::
   :header-rows: 1

   * - Placed partition
     - Placed top
   * - .. image:: images/fpc_port_placed.png
     - .. image:: images/fpc_top_placed.png

.. image:: images/fpc_port_routed.png

Known weaknesses
----------------

None of these is judged by a sign-off check. The open items of integration are in FPC
integration notes, Known weaknesses and open items.

Timing and the flow:

- The placed view of the top misses the 5% aim. On the release 1.2 build it read -66.9 ps on
  core_clk against +18.5 ps routed (85.4 ps, 11.5% of the period) and -119.4 ps on the reset
  bounds into the partitions against +28.2 ps (run record Release 1.2, Placed view of the top).
  Release 1.0 read 47 ps under routed on core_clk (r08).
- The partition view carries ``rst_n`` through the receive reset synchroniser's scan bypass in
  every mode, because it is one view for all modes. Behind a chain of hold cells, that arc is
  the partition's worst setup (in shift, +53.8 ps in release 1.2 and +36.3 ps in release 1.3)
  and the top's worst reset bound into a partition (+28.2 ps in release 1.2, with the flow's
  bound 30 ps tighter than sign-off's). In release 1.3 that bound is the top's worst setup,
  +12.3 ps.
- In release 1.1, 637 of the partition's 814 hold buffers sat on the SerDes inputs (release 1.2
  has 725 hold buffers; they were not counted by pin again). The SerDes inputs' window starts
  5% of the receive period less 20 ps after the clock pin, while their capture flops sit about
  150 ps down the receive tree at FF. A shallower branch of the tree for those flops was not
  tried.
- Hold repair uses the kit's delay cells, which are slow at SS (an ``HB4xp67`` takes 110 ps
  there against 35 ps at FF). Where such a cell sits on a pin that also ends a long path, the
  route stage's setup ECO has to win the slack back, as it did once in the first clean-clone
  run of 1.1 (Release 1.1 trials, First clean-clone run). The top's worst setup was +13.0 ps on
  such a path in release 1.1; in release 1.2 the partition's worst setup (+53.8 ps, in shift)
  passes such a chain.
- The layout flow reads the mode files with its own copy of sign-off's budget helper, which may
  take another reference register than sign-off does (about 2 ps of clock arrival at the top's
  ports). The hand-off SDC names sign-off's registers, in one file for each mode and corner.
- In release 1.0, at TT, 40 buffer pins of the top's core_clk tree exceeded 60 ps of slew. No
  register clock pin did, which is where sign-off judges it. At SS, 14 sinks exceeded 60 ps,
  where no limit is set.

Test and scan:

- The lockup latches are timed by sign-off and shifted by the scan check without timing. No
  check looks at the latch's phase beyond that.
- No capture mode is timed or simulated, and no test patterns exist. The false hold of the
  shift mode on the resets assumes that the tester changes them only while scan_clk is stopped,
  which no proof or assertion covers.
- Top mutants 16, 17 and 22 survive: bit 28 of a sequence word that holds 16-bit sequences, the
  receive reset bypass inverter while the same reset clears stage 2, and bit 19 of the core
  time, which the bench cannot reach within its 40 s (fpc_top: tests for the surviving
  mutants). The top bench took 46.1 s of simulation in the record run of 1.1 and 26.9 s in
  release 1.0's release run; it was not timed again for 1.2.
- The simulator refuses one line of the top bench's ``errors`` run (an assignment pattern that
  holds a queue), so ``make muxswitch`` compiles a copy with that line rewritten. Sign-off's
  Verilator accepts the line.

SRAMs, layout and extraction:

- The register files' LEF is a run-time copy with its M4 supply bars cut back 0.3 um from the
  signal pins, because no route can reach a pin of the kit's LEF without breaking M4 spacing.
  Both levels' flows and sign-off read the copy.
- Timing, power and drop at the SRAMs rest on their typical views and LEF pins. Ungated, the register
  files drew 7.4 mW each by the kit's Liberty; gated, 0.8 to 1.2 mW, to which static drop adds
  the locked macro power. The SRAM cells of the hand-off GDS are empty.
- DRC runs on a sample of windows in both levels (36 of 96 and 273 of 1,363).
- ASAP7 has one set of extraction rules, so the three SPEF files of a level are one extraction,
  and the corners differ only in their Liberty.

Function:

- A loss of 64 or more LTPs at one port alone, with the link's own receiver unaffected, costs a
  whole turn of 256 LTPs and counts no gap (FPC interface, Loss at the tap).
- The failed replay rule takes the number on a bad LTP's sideband as sent. A corrupted number
  can hide a failed replay or imitate one, and neither case is modelled or tested. No bench case
  drives a failed replay that ends before its eighth pair, or a bad LTP with the expected number
  in the wait after an outage.
- The bank model follows the RTL pipeline with one set of two ways and ticks at least 2 cycles
  apart. Its case of a tick 3 cycles after a message is taken has no directed test.
