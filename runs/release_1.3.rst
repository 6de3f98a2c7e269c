Release 1.3
===========

Release 1.3 of the FPC counts an outage of ``sd_vld`` at the tap (FPC specification, Release
1.3). After 8 receive cycles with ``sd_vld`` at 0 the port counts one gap in ``LTP_GAP``, marks
its open packets damaged, drops the cut LTP and recovers, so that an outage costs no more LTPs
than it took, up to a whole turn of 256 (FPC interface, Outage at the tap). It is a functional
ECO on release 1.2's routed partition: the RTL and bench changes are patches in ``eco/``, the
ECO stage ``make fpc_port_eco`` works on the database that ``make`` rebuilds from release 1.2's
committed scripts, and the top's layout is release 1.2's with the ECO partition merged into its
GDS. Release 1.3 is commit ``2ae1c95``, which the release run below built and signed off; the
commits after it add this record and the documents that declare the release, and later a
bench case, two proofs and a check for rumur (After the release). Release 1.2
(``5b2e25e``), release 1.1 (``ea23070``) and release 1.0 (``94b74d4``) stay named.

Release run
-----------

``make release`` in a clean clone of ``2ae1c95``, with ``build`` linked to an empty folder,
started at 12:21:57 UTC and ended at 14:30:52 UTC with exit 0 after 7,734 s (2 h 9 min). It
was not stopped. In order, it

- rebuilt release 1.2's partition and top from the committed files to GDS, with the partition's
  views and both final DEFs;
- applied the patches in ``eco/`` to a copy of ``rtl/`` and ``tb/`` (``make eco-sources``) and
  ran sign-off's lock, design and bench checks of the frozen configurations on the locked bench;
- ran the protocol models (``make model``);
- ran the ECO stage on the rebuilt partition, merged the top's GDS again, checked the committed
  ``[frozen]`` table against the stage's report, and ran ``signoff run --release`` on
  ``fpc_port_eco`` and then on ``fpc_top_eco`` (``make signoff-eco``);
- ran the project's checks on the ECO design (``make eco-checks``);
- wrote the hand-off, its timing, the timing and clock-tree tables and the mux switch run from
  the ECO design (``make eco-reports``).

Beside it ran only text editing and reads of finished reports.

A first release run, of ``d93d57d``, was started at 10:53 UTC and stopped by us at 11:57 UTC
during the top's sign-off, after its partition had passed. A test of the report targets on the
build of the ECO sign-off runs, running beside it on one thread, had shown that the timing
tables would refuse the ECO top's run (Hand-off and reports, below). We fixed that in
``2ae1c95``, tested the report targets again on the same build with the machine otherwise idle,
and then started the run above in a new clone with an empty build folder. Nothing of the first
run was reused.

The rebuilt frozen layouts equal release 1.2's: the final DEF of each level and the partition's
three Liberty views have the same MD5 as in release 1.2's release run. The ECO stage gave the
committed ``[frozen]`` table again, and its final DEF, its slow view and the ECO top's final DEF
equal those of the ECO sign-off runs (run record Release 1.3 ECO sign-off). The GDS files
differ by MD5 between the two builds, as they carry the time they were written.

Release run repeated on a new machine
-------------------------------------

The machine that ran the release was replaced before release 1.3 landed, and every build folder
went with it. On the new machine we ran ``make release`` again in a clean clone of ``2ae1c95``,
with ``build`` linked to an empty folder and the locked limits folder beside the clone. It
started at 16:52:08 UTC and ended at 19:59:04 UTC with exit 0 after 11,216 s (3 h 7 min).

- Both ECO configurations gave SIGNOFF PASS under ``--release`` with 31 checks each, and every
  figure equalled its record (18 of 18 and 19 of 19). The top's run took about 78 minutes, its
  mutants check 4,636 s, against 58 minutes on the old machine. We did not look into why.
- The ECO stage gave 152 cells added, 84 removed, 0 resized, 0 moved and 306 nets routed again
  as the stage counts them.
- The partition's slow, typical and fast views, frozen and ECO, equal the committed copies in
  ``views/`` but for their version line.
- The tables and pictures that the run wrote (timing by mode and corner, clock trees, outage
  outcomes and both mux switch pictures) equal the committed ones, but for the width of the
  folder column in the clock-tree table.
- ``make eco-checks`` and ``make eco-reports`` passed with the same results as the first release
  run.

A first attempt, in another clone, was stopped by us about 25 minutes in. The new machine had
no rumur, so the protocol models failed, and no locked limits folder stood beside the clone, so
sign-off's lock check could compare nothing. We installed Debian's rumur 2025.02.02-1, put the
folder beside the clone and began again in a new clone with an empty build folder. Since then
``make release`` and ``make model`` stop at once, with a message, where rumur is missing
(``0740d34``, ``ad6589d``).

Beside the run, a testbench case for top control mutant 98 was written and simulated one run at
a time on one thread (17:00 to 17:32 UTC), and the proofs of control mutants 108 and 95 ran on
two jobs for about two minutes each (After the release, below).

Sign-off
--------

signoff 1.6d with the release bars, under which nothing may stand open and the
main figures are compared with ``runs/signoff.csv``.

Nothing was open, and every figure equalled its record (18 of 18 in the partition, 19 of 19
at the top).

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Time
     - Checks
   * - ``fpc_port_eco``
     - SIGNOFF PASS
     - 661 s on 8 jobs
     - 31 passed, frozen, goals, rebuilt and record included; not applicable: antenna, levels,
       faults
   * - ``fpc_top_eco``
     - SIGNOFF PASS
     - 3,471 s on 12 jobs
     - 31 passed, frozen, goals, levels and record included; not applicable: antenna, rebuilt,
       faults

From the release run's ``report.json``:

.. code-block:: text

   fpc_port_eco  slack   setup/shift/SS     0.03632 ns, rst_n to u_ltp.in_vld$_SDFF_PP0_/D
   fpc_port_eco  slack   setup/func100/SS   0.046655 ns, u_ltp.in_flit[106] to u_ltp.ahead_run[3]
   fpc_port_eco  slack   hold/func100/FF    0.008929 ns, u_flitbuf.held_slot[0] to u_flitbuf.u_ram1.u_macro/raddr_in[3]
   fpc_port_eco  ir      drop/VDD           0.23071 % (at most 0.5), 1.61 mV at clkbuf_3_1__f__06445_
   fpc_port_eco  ir      drop/VSS           0.23814 % (at most 0.5), 1.67 mV at clkbuf_leaf_2_core_clk
   fpc_port_eco  power   total              17.34 mW on the run test=b2b, mode func100, corner TT
   fpc_port_eco  frozen  placement          0 changes (frozen.except allows 84 changes)
   fpc_port_eco  frozen  clock_tree         0 changes (frozen.except allows 6 changes)
   fpc_port_eco  goals   cells_added        152 (at most 400)
   fpc_port_eco  goals   cells_moved        0 (at most 0)
   fpc_port_eco  mutants all                90 % (at least 85), 27 of 30 caught
   fpc_top_eco   slack   setup/func100/SS   0.012329 ns, rst_n to u_port3/rst_n
   fpc_top_eco   slack   hold/func100/FF    0.013947 ns, u_bank1.s4_lane[0] to u_bank1.s5_data[21]
   fpc_top_eco   ir      drop/VDD           0.94186 % (at most 2.5), 6.59 mV at sram_clock_buffer_8
   fpc_top_eco   ir      drop/VSS           1.0707 % (at most 2.5), 7.5 mV at sram_clock_buffer_8
   fpc_top_eco   power   total              238.3 mW on the run test=workload, mode func100, corner TT
   fpc_top_eco   frozen  netlist, placement, base_layers, clock_tree: 0 changes each
   fpc_top_eco   goals   cells_added, cells_removed, cells_moved: 0 (at most 0) each
   fpc_top_eco   levels  fpc_port           build/signoff/fpc_port_eco/report.json says PASS
   fpc_top_eco   mutants all                86.667 % (at least 85), 26 of 30 caught
   fpc_top_eco   record  setup_slack_ns     0.012329, recorded as 0.012329 (within 0.0148)

Outage outcomes
---------------

The port bench of ``fpc_port_eco`` drives each outage at both rates, on and off an LTP
boundary, and checks every release against the reference model with the outage rule. The table
is written by ``make outage-table`` from the release run's partition sign-off
(``runs/outage_outcomes.rst``, 49 cases at each rate). Release 1.2's outcomes are those that
FPC interface, Loss at the tap, gives for it, which its locked ``test=gap`` checked.

.. list-table::
   :header-rows: 1

   * - ``L`` (LTPs)
     - Lost, release 1.2
     - Counted, release 1.2
     - Lost, release 1.3, 100G and 50G
     - Gaps, release 1.3
     - Replays, release 1.3
   * - 64
     - 256
     - nothing (128 replays)
     - 64
     - 1
     - 0
   * - 190
     - 256
     - nothing (66 replays)
     - 190
     - 1
     - 0
   * - 191
     - 256
     - nothing (65 replays)
     - 256
     - 1
     - 65
   * - 255
     - 256
     - nothing (1 replay)
     - 256
     - 1
     - 1
   * - 256
     - 256
     - nothing
     - 256
     - 1
     - 0
   * - 257
     - 321
     - one gap
     - 257
     - 1
     - 0
   * - 1,000
     - 1,024
     - nothing (24 replays)
     - 1,024
     - 1
     - 24

Every case lost at most its bound, counted exactly one gap for one outage and released no LTP
twice, at both rates and on and off a boundary. Runs of 4 and 7 cycles counted nothing, and 8
cycles counted one gap. A link error on the first LTP after an outage lost 12 for 11, the
second fault that FPC interface lists.

Protocol model
--------------

``make model`` ran the eight Murphi runs in the release run, on four threads. The outage model
(``model/link_outage.m``, FPC protocol models, Link outage at the tap) holds a sender with its
replay buffer, the link, the link's receiver, the tap's PCS and the tap with the four states of
the patched RTL, at 16 sequence values with N = 3 and a limit of 17. It checks order, that no
LTP is released twice, and the loss bound, with an outage on and off an LTP boundary, a replay
in flight and a bad LTP on either side of the outage.

=======================  ===================================  ============  ===============
Run                      Holds                                States        Time
=======================  ===================================  ============  ===============
``link_replay``          release 1.2's replay rule            13,663        0 s
``link_replay_errors``   the same, with errors                647,889       3 s
``link_outage``          two outages, one bad LTP             1,647,929     8 s
``link_outage_errors``   one outage, two bad LTPs             1,918,594     11 s
=======================  ===================================  ============  ===============

The four bank runs passed with the states of release 1.2, and the eight runs took 159 s of
checking in all. Each assertion of the outage model was seen to fail on a faulty copy when the
model was written, and its six counterexamples are port bench cases.
The model leaves out a soft reset, a disable and a rate switch during an outage, runs shorter
than 8 cycles and the timing within an LTP, which the port bench covers.

ECO
---

The stage's report (``build/fpc_port_eco/eco/eco_layout.txt``) in the release run:

.. code-block:: text

   edits: 152 new cells, 6 of them registers, 44 register inputs moved
   chain 0: 3154 flops
   chain 1: 3160 flops
   replaced cones: 84 cells removed
   placed: 152 new cells, 0 of them moved by the legaliser, 147 fill cells removed and 37 added, 0 start cells moved
   routed: 293 touched nets, 141 of them with wires taken off, no violation and no wiring fault
   setup repair: 1 new cells on another threshold voltage; worst setup 16.2 ps before and 30.1 ps after, hold 10.4 ps and 10.4 ps, at the flow's extraction and a margin of 30 ps

The four ``idle_run`` flops and ``outage_wait`` sit on ``clknet_leaf_61__06445_`` and
``outage_cut`` on ``clknet_leaf_57__06445_``, both ungated leaves of the receive tree under the
clock mux (R30). Sign-off counts 393 rerouted nets where the stage counts 306 without fill,
because the router also reshapes wires of untouched neighbours.

.. list-table:: ECO figures of ``fpc_port_eco`` (``[frozen]`` and ``goals`` of the release run)
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Goal
   * - ``cells_added``
     - 152
     - 400 or fewer
   * - ``cells_removed``
     - 84
     - -
   * - ``cells_resized``
     - 0
     - -
   * - ``cells_moved``
     - 0
     - 0
   * - ``nets_rerouted``
     - 393
     - -

The top's ``[frozen]`` check found no change of netlist, placement, base layers or clock tree,
and its goals of no cell added, removed or moved held.

.. figure:: ../doc/images/fpc_port_eco_routed.png
   :width: 560

   The ECO partition, routed, with the new cells marked (ECO stage of the ECO sign-off build,
   whose final DEF equals the release run's).

Release 1.2 and release 1.3 side by side
----------------------------------------

The release 1.2 column is its release run (run record Release 1.2); the release 1.3 column is
the release run above.

================================================  ===========================  ===========================
Figure                                            Release 1.2                  Release 1.3
================================================  ===========================  ===========================
Outage of 64 LTPs at the tap                      256 lost, no gap             64 lost, one gap
Outage of 191 LTPs at the tap                     256 lost, no gap             256 lost, one gap
Partition cells added, removed, moved by the ECO  -                            152, 84, 0
Top cells added, removed, moved by the ECO        -                            0, 0, 0
Setup at SS, partition and top (sign-off)         +53.8 ps, +18.5 ps           +36.3 ps, +12.3 ps
Worst setup at SS in func100, partition           +97.5 ps                     +46.7 ps
Hold, partition and top (sign-off, worst corner)  +8.9 ps, +13.9 ps            +8.9 ps, +13.9 ps
Flat timing, setup at SS and hold at FF           +17.5 ps, +9.0 ps            +17.5 ps, +9.0 ps
Reset bound into a partition, top view, SS        +28.2 ps                     +12.4 ps (``u_port3``)
Static drop, partition VDD and VSS (limit 0.5%)   0.23%, 0.24%                 0.23%, 0.24%
Static drop, top VDD and VSS (limit 2.5%)         0.94%, 1.07%                 0.94%, 1.07%
``power_mw`` at TT, top with partitions           238.11 mW                    238.26 mW
``power_mw`` at TT, partition (``test=b2b``)      17.32 mW                     17.34 mW
Liberty power without added power (limit 225 mW)  162.9 mW                     163.1 mW
core_clk insertion and skew at SS, across levels  406.1 ps, 49.2 ps            406.1 ps, 49.2 ps
Receive insertion from the top port, SS           331.5 ps, 331.1 ps           331.5 ps, 331.1 ps
Receive skew in the partition, SS, rx_hi, rx_lo   21.0 ps, 21.0 ps             21.0 ps, 21.0 ps
Registers and scan chains of the partition        6,316; 3,154 and 3,154       6,322; 3,154 and 3,160
SLVT share, partition, top's own, block           0.65%, 7.77%, 2.45%          0.65%, 7.77%, 2.44%
Cells of the block (partitions 8 times)           328,938                      329,482
Throughput, ``test=workload``                     4,172.2 M events/s, 0 drops  4,172.2 M events/s, 0 drops
Mux switch, ``test=muxswitch``                    640 ps, 3.11 cycles          640 ps, 3.11 cycles
Line and branch coverage, partition               98.9%, 98.6%                 98.9%, 98.7%
Line and branch coverage, top                     99.3%, 98.6%                 99.3%, 98.6%
Mutants caught, partition (all, control)          28 of 30, 19 of 20           27 of 30, 19 of 20
Mutants caught, top (all, control)                26 of 30, 16 of 20           26 of 30, 17 of 20
CI, ``.ci/run`` in a clean clone                  1,560 s                      1,877 s
Release run                                       8,543 s                      7,734 s
================================================  ===========================  ===========================

The partition's worst setup is still the shift-mode arc from ``rst_n`` through the receive
reset's scan bypass and the hold chain of ``u_ltp.in_vld``. The patched cones read the receive
reset from the net ahead of its buffers, so the arc lost 17.5 ps, and the top's reset bound into
``u_port3``, which reads the same arc through the partition's slow view, became the top's worst
setup. In flat timing the same path has about 420 ps more, because the flat netlist sees the
bypass closed in the functional modes (FPC releases, Known weaknesses). In ``func100`` the
partition's worst path now runs from the LTP's sequence number through the new release rule into
``u_ltp.ahead_run`` (+46.7 ps). The mutants are drawn from the patched RTL, so they differ from
release 1.2's; the partition's new survivor (the idle counter saturating at 12) is proved
equivalent by ``make proofs``.

Clock trees
-----------

``make clock-reports`` of the release run (``runs/clock_trees.rst``, written by that run) on
sign-off's extraction, in ps, against 650 ps and 60 ps (120 ps across levels) for core_clk and
380 ps and 60 ps for the receive clocks. Release 1.2's figures are in brackets.

============================================  =========================  =========================  =========================  =========================
Figure                                        func100, SS                func100, FF                func50, SS                 func50, FF
============================================  =========================  =========================  =========================  =========================
core_clk insertion, top                       406.1 (406.1)              246.0 (246.0)              406.1 (406.1)              246.0 (246.0)
core_clk skew, both levels                    49.2 (49.2)                36.0 (36.0)                49.2 (49.2)                36.0 (36.0)
core_clk insertion and skew, partition        72.6, 3.6 (72.6, 3.6)      44.2, 3.6 (44.2, 3.6)      72.6, 3.6 (72.6, 3.6)      44.2, 3.6 (44.2, 3.6)
Receive insertion from the top port, largest  331.5 (331.5)              200.1 (200.0)              331.1 (331.1)              199.7 (199.7)
Receive insertion and skew, partition         282.0, 21.0 (282.0, 21.0)  172.1, 14.8 (172.1, 14.8)  281.5, 21.0 (281.5, 21.0)  171.7, 14.8 (171.7, 14.8)
Receive clock slew, worst pin, partition      59.1 (59.0)                41.7 (41.7)                59.1 (59.0)                41.7 (41.7)
============================================  =========================  =========================  =========================  =========================

All 18 sessions passed. The six new registers sit on two existing leaves of the receive tree,
which now drive 6,486 tree pins in place of 6,480. The worst receive clock slew in the partition
rose by 0.1 ps at SS, to 59.1 ps against the kit's 60 ps, which sign-off judges at TT only
(46.8 ps there). The core_clk figures did not change, and the top's receive figures moved by
0.1 ps at most, through the pin loads of the new partition views.

Targets of releases 1.1 and 1.2
-------------------------------

``make area-targets`` and ``make sram-gates`` of ``make eco-checks`` in the release run, on the
ECO design:

=============================================  ================  ===================  ===================
Target                                         Limit             Release 1.2          Release 1.3
=============================================  ================  ===================  ===================
Partition cells added by the flow and the ECO  2,986             2,471                2,539
of which hold buffers                          -                 725                  725
Top own placed cells                           87,000            83,026               83,026
Top hold buffers                               5,000             1,688                1,688
Partition chains                               within 5%         3,154, 3,154         3,154, 3,160
Top's own chains                               within 5%         4,984 to 4,985       4,984 to 4,985
Longest chain on the 20 top ports              5,100             4,985                4,985
SLVT share, partition, top's own, block        32%               0.65%, 7.77%, 2.45%  0.65%, 7.77%, 2.44%
SRAM clock pins behind a gate                  all 56            56                   56
Worst gate open share over access share        5 points          +0.0 points          +0.0 points
Least charged SRAM with the added power        3 mW and 4 mW     3.09, 3.12, 4.12 mW  3.09, 3.12, 4.12 mW
Block power without added power at TT          225 mW            162.9 mW             163.1 mW
=============================================  ================  ===================  ===================

The self-tests passed in the same target: the area targets on made-up layouts (9 of 9), the
floorplan and scan check on made-up chains (9 of 9), and the SRAM gate check on made-up runs and
on a copy of the release run's runs with every gate opened (17 of 17).

Project checks
--------------

.. list-table:: Project checks on the ECO design, ``make eco-checks`` of the release run
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift
     - 2 chains in the partition (3,154 and 3,160 flops, 6,401 shift cycles) and 20 at the top
       (10,051), four-state, all pass
   * - Clock trees
     - every mode and corner passes at both levels (9 of 9 each)
   * - Flat timing
     - 12 of 12 sessions pass: +17.5 ps setup at SS (core_clk, ``u_bank0.s2_seq[6]`` to
       ``u_bank0.u_seq1.u_macro/wdata_in[1]``), +9.0 ps hold at FF
       (``u_port0/u_flitbuf.held_slot[0]`` to the register file's ``raddr_in[3]``); the ECO's
       path in every port reads +46.2 ps at SS
   * - ECO equivalence
     - the ECO's final netlist against the patched RTL, EQUIVALENT (exit 0)
   * - Proofs
     - the flit buffer queue proof, the gate proofs of ``fpc_flitbuf`` and ``fpc_bank`` and the
       proof of the surviving outage mutant pass, and their narrowed or faulty copies fail as
       they must
   * - Four-state gate runs
     - pass at both levels on the patched RTL (9,960 and 160,972 clock edges, none unknown)
   * - Area and scan targets
     - both levels pass, and the self-tests of both target scripts
   * - SRAM gate targets
     - pass (56 of 56 pins gated, block 163.1 mW), and its self-test (17 of 17)
   * - Outage outcomes
     - 49 cases at 100G and 49 at 50G within the rule, and the table's self-test

The checks ran in ``build/eco_view``, a build folder of links that lays the ECO partition's
results, views and sign-off run over release 1.2's, so that each check reads the ECO design from
the places where it reads the frozen one. Each level's final database is named to the checks
there. A first run of ``make eco-checks`` on the build of the ECO sign-off runs, before the
release, failed the top's scan shift on 4 of 20 chains, because the checks took the newest
database by the links' own times and read the top's placed database, whose chains are not yet
stitched again. It also failed the SRAM gate check, which refused the ECO runs' configuration
names. Both were fixed in ``d93d57d``, and the same target then passed there in 13 minutes.

Hand-off and reports
--------------------

``make eco-reports`` then wrote, from the ECO design: the hand-off (``HANDOFF PASS 34
views``, after its self-test), its timing (``HANDOFF TIMING PASS: every worst setup and hold lies within 1 ps of
sign-off's item``), the timing tables by mode and corner (``runs/timing_modes.rst``, 204 rows,
none more than 1 ps from sign-off), the clock-tree tables (``runs/clock_trees.rst``) and the mux
switch run (``MUXSWITCH PASS``, narrowest pulse 640 ps, switches of 2.34 to 2.96 rx_lo cycles on
port 0, its two pictures redrawn). The hand-off holds the ECO partition's GDS, abstract, three
Liberty views, netlist and chain list, the top's GDS with the ECO partition merged in, and the
SPEF and SDC of both levels. The tables and pictures are committed as the run wrote them.

A first ``make eco-reports`` on the build of the ECO sign-off runs stopped at the timing tables,
which looked for the partition views' checksums under release 1.2's folder name; the ECO top's
run records them under ``build/fpc_port_eco/views``. That was fixed in ``2ae1c95``, which also
runs each report's timing sessions four side by side and lets a failed report not stop the next.
The target then passed there, in 22 minutes on eight jobs.

CI
--

``.ci/run`` of ``2ae1c95`` in a clean clone, with ``build`` linked to an empty folder and an
empty HOME, started at 14:33 UTC after the release run and passed with exit 0 after 1,877 s
(31 minutes), with only text editing beside it. It ran the frozen configurations' lock, design
and bench, the ECO configurations' lock, design, bench, coverage and mutants, the flow of both
levels through GDS, the ECO stage with its frozen table, views and equivalence proof, and the
project's proofs. The ECO top's mutants are its longest part. Up to ``4567690`` the commits after
``2ae1c95`` change only records, tables, pictures and documents. The CI of the last landing
(``206bf2d``)
passed in 1,809 s.

On the new machine, ``.ci/run`` of ``4567690`` in a clean clone, with an empty HOME and no tool
caches, passed with exit 0 after 2,035 s. ``.ci/run`` of ``40bbcf6``, which adds the bench case and
the proofs below, passed with exit 0 after 2,049 s, after the repeated release run and with only
text editing beside it.

After the release
-----------------

The release's top run left three control mutants alive, and we answered each of them after the
release commit. None changes the design or the draw.

=======  ================================================  ===========================================
Mutant   Change                                            Answer
=======  ================================================  ===========================================
95       Idle match of ``u_apb.port_issued`` inverted, so  Changes no output. Every reader of
         the bit is cleared in the bank and done states    ``port_issued`` is gated by the port state,
         and held in idle                                  which is entered from idle with the bit at
                                                           0 in both copies. Proved by
                                                           ``tests/cases/apb_issued_mutant.sby``
98       Lane 7 of ``u_port3`` never marked damaged        Caught. The whole-turn outage of the top
         while another lane takes a pair                   bench now cuts a packet open on each of the
                                                           14 lanes of every port, lets its rest
                                                           follow intact and expects a framing error
                                                           for each (``test=pairing``)
108      ``gap_pending`` of ``u_port3`` set at every good  Changes no output. Every reader of
         LTP ahead, not only the 64th                      ``gap_pending`` ignores it while ``synced``
                                                           is 1. Proved by
                                                           ``tests/cases/ltp_ahead_mutant.sby``
=======  ================================================  ===========================================

Each proof is an induction (abc pdr) on a miter of the module and a mutant copy that a script
makes from the patched RTL, with both copies powering up in the same state. Each has a second
copy on which it must fail, and fails (a copy that never clears ``port_issued`` at step 13, one
that also drops ``synced`` at the first LTP ahead at step 20). ``make proofs`` runs all four.
With the new case, mutant 98 fails ``test=pairing`` on sign-off's mutated netlist (port 3 reads
status word 5 as 0x44 against 0x43), the unmutated bench passes all 12 runs, and ``pairing`` ends
60 ns later in simulated time. CI of ``40bbcf6`` counts the top's mutants at 26 of 30 and 18 of 20.

What was not run or checked
---------------------------

- The placed view of the top was not measured again, since the top's layout is release 1.2's.
- ``tb/`` holds release 1.2's locked bench. The bench of release 1.3 is ``eco/fpc_tb.patch``,
  which ``make eco-sources`` applies to a copy; it has not joined the lock.
- The patch script proves registers unchanged only in the modules that hold a changed register.
  For the rest, the random runs of the script and sign-off's equivalence checks of the ECO
  netlist (``equiv`` and ``rtl``, and ``make fpc_port_eco-equivalence``) stand.
- The proof of the surviving partition mutant assumes that both copies power up in the same
  state.
- The top's control survivors 95 and 108 are proved to change no output, and 98 is caught, only
  after the release (below). Sign-off's own count does not know the proofs.
- The ECO top bench's 12 runs took 51 s in all in the repeated release run's sign-off and in CI of
  ``40bbcf6`` (the frozen top bench 48 s and 45 s), over the 40 s that sign-off advises for its
  gate and mutant runs. Both checks passed. The runs were not shortened. No bench case drives
  an eighth pair without ``sd_ltp_end``.
- DRC is sampled as in release 1.2 (36 of the partition's 96 windows). The SRAMs' typical views,
  the missing capture mode and the surviving top mutants 16, 17 and 22 stand as before (FPC
  releases, Known weaknesses).
