Release 1.2
===========

Release 1.2 of the FPC gates every SRAM clock on its access (FPC specification, Release 1.2)
and is signed off with the raised macro power that static IR drop must assume for gated SRAMs
(FPC design review, R26). The RTL, the testbench and the layout are those of the first step of
release 1.2 (run record Release 1.2, step 1); this step changes the locked limits, the SRAM gate
measurement and the record of the main figures. Release 1.2 is commit ``5b2e25e``, which the
release run below built and signed off; the commits after it add this record, the run's tables
and pictures, and the documents that declare the release. Release 1.1 (``ea23070``) and release 1.0
(``94b74d4``) stay named.

Runs
----

Three runs stand behind the release:

1. **Record of the main figures.** The raised macro power moves ``power_mw`` at both levels by
   more than the 2% that the record allows, so it had to be recorded before a release run. In a
   clone of ``8848b25`` (the raised limits and the new SRAM gate check), with ``build`` holding
   links to the layouts of the step 1 build of ``00f074c`` and a sign-off folder of its own,
   we ran the partition's whole sign-off with ``--record`` (``SIGNOFF PASS fpc_port: 28
   passed``, 396 s at 14 jobs) and then the top's power check with ``--record`` (``power_mw``
   238.11 mW, 537 s). Only the two ``power_mw`` rows of ``runs/signoff.csv`` changed (17.3232
   and 238.109 mW, from 13.5232 and 166.109 mW), committed as ``ac413b4``. A first partition
   run failed its lock check only, because a copy of the shared lock beside the clone was stale;
   the copy was replaced and the run repeated. A first top power check that read the partition
   run at a partial verdict (``--only power``) counted the eight partitions at 0 mW and gave
   99.52 mW; it was not recorded.
2. **Release run.** ``make release`` in a clean clone of ``5b2e25e``, with ``build`` linked to
   an empty folder, started at 00:14 UTC and ended at 02:36 UTC with exit 0 after
   8,543 s (2 h 22 min). Beside it ran only text editing,
   reads of finished reports, and in its first minute the placed timing view on the step 1
   build (four threads, 24 s, 1.7 GB at its peak). It
   rebuilt both levels from the committed files to GDS, ran ``signoff run --release`` at both
   levels, the project's checks, the 1.1 targets and the 1.2 targets, and then the hand-off,
   its timing, the timing and clock-tree tables and the mux switch run. It was not stopped.
3. **Placed view.** ``make fpc_top-timing STAGE=3_place`` on the release build after the
   release run (see Placed view of the top below).

Both levels' layouts of the release run equal those of the step 1 sign-off: the final DEF of
each level and the partition's three Liberty views have the same content hash as in the build of
``00f074c``. The commits between ``00f074c`` and ``5b2e25e`` change the limits, the SRAM gate
check, the record, documents and a trace script, none of them a layout input.

Sign-off
--------

signoff 1.6d with the release bars, under which nothing may stand open and the main figures
are compared with ``runs/signoff.csv``. Nothing was open, and every figure equalled its record
(16 of 16 in the partition, 17 of 17 at the top).

========  ==============  ======================================================
Level     Verdict         Checks
========  ==============  ======================================================
fpc_port  SIGNOFF PASS    29 passed, rebuilt and record included;
                          not applicable: frozen, antenna, levels, goals, faults
fpc_top   SIGNOFF PASS    30 passed, levels, goals and record included;
                          not applicable: frozen, antenna, rebuilt, faults
========  ==============  ======================================================

From the release run's ``report.json``:

.. code-block:: text

   fpc_port  slack  setup/shift/SS     0.053839 ns, rst_n to u_ltp.in_vld$_SDFF_PP0_/D
   fpc_port  slack  setup/func100/SS   0.097538 ns, u_pstat.counters[0][1] to u_pstat.counters[0][30]
   fpc_port  slack  hold/func100/FF    0.008933 ns, u_flitbuf.held_slot[0] to u_flitbuf.u_ram1.u_macro/raddr_in[3]
   fpc_port  ir     drop/VDD           0.23071 % (at most 0.5), 1.61 mV at clkbuf_3_1__f__06445_
   fpc_port  ir     drop/VSS           0.23814 % (at most 0.5), 1.67 mV at clkbuf_leaf_2_core_clk
   fpc_port  power  total              17.32 mW on the run test=b2b, mode func100, corner TT
   fpc_top   slack  setup/func100/SS   0.018536 ns, u_bank0.s2_seq[0] to u_bank0.u_seq1.u_macro/wdata_in[1]
   fpc_top   slack  hold/func100/FF    0.013947 ns, u_bank1.s4_lane[0] to u_bank1.s5_data[21]
   fpc_top   ir     drop/VDD           0.94186 % (at most 2.5), 6.59 mV at sram_clock_buffer_8
   fpc_top   ir     drop/VSS           1.0706 % (at most 2.5), 7.49 mV at sram_clock_buffer_8
   fpc_top   power  total              238.1 mW on the run test=workload, mode func100, corner TT
   fpc_top   record power_mw           238.11, recorded as 238.11 (within 4.76)
   fpc_top   levels fpc_port           report.json says PASS

The sign-off part of the target ended with ``sign-off runs: fpc_port exit 0, fpc_top exit 0;
project checks exit 0`` at 01:33 UTC, 79 minutes in.

Static IR drop with the raised macro power
------------------------------------------

The drop now takes each SRAM at its Liberty charge plus the locked macro power: 1.9 mW on each
partition register file, 2.3 mW on each top register file and 3.3 mW on each top RAM, so that
the least charged instance of each reaches 3.09, 3.12 and 4.12 mW against the 3 and 4 mW
assumed. ``make sram-gates`` checked, for every SRAM, that the drop's script charged exactly
that sum (``ir/VDD.tcl``).

=====================  ===========  =================  ================  ============
Level, rail            Limit        Release 1.1        Step 1            Release 1.2
=====================  ===========  =================  ================  ============
Partition, VDD         0.5%         0.28%              0.23%             0.23%
Partition, VSS         0.5%         0.33%              0.24%             0.24%
Top, VDD               2.5%         1.75%              0.78%             0.94%
Top, VSS               2.5%         1.62%              0.84%             1.07%
=====================  ===========  =================  ================  ============

The worst point of each level is a clock buffer, as in step 1, and not an SRAM. The drop at
the SRAMs' own supply terminals, read from the ir check's voltage files, rose with the added
power: in the partition from 0.31 mV to 0.81 mV (0.12%) at ``u_flitbuf.u_ram0.u_macro``, and at
the top from 2.71 mV to 6.38 mV (0.91%) on VDD at ``u_bank1.u_way0.u_macro`` and to 5.60 mV
(0.80%) on VSS at ``u_bank0.u_way0.u_macro``. The partition's worst point did not move. We
read that as the effect of its M6 supply pins, which are ideal sources in the partition's run
and which the register files reach over their own M5 straps; we did not test it. The sums across levels are 1.17% on VDD and 1.31% on
VSS, against 3%.

SRAM gates, charge and power
----------------------------

``make sram-gates`` in the release run (``scripts/sram_gates.py``), whose new check fails when
a master's least charged instance with the added power falls under the assumption, or when the
limits add nothing to a master with instances. Its self-test passed 17 of 17 cases in the same
target, the two new failures among them.

Liberty charge of each SRAM at TT (power/instances.tsv), the macro power that the limits add, and the charge that static drop takes:

========  ========================  ==================  ===========  ============  ==========  ==========  ========  =============  ==========
Level     Instance                  Master              Internal mW  Switching mW  Leakage mW  Liberty mW  Added mW  Drop takes mW  Assumed mW
========  ========================  ==================  ===========  ============  ==========  ==========  ========  =============  ==========
fpc_port  u_flitbuf.u_ram0.u_macro  fakeregfile_128x64  1.068        0.0000        0.129       1.197       1.90      3.097          3.00
fpc_port  u_flitbuf.u_ram1.u_macro  fakeregfile_128x64  1.065        0.0000        0.129       1.194       1.90      3.094          3.00
fpc_top   u_bank0.u_seq0.u_macro    fakeregfile_128x64  0.693        0.0016        0.129       0.823       2.30      3.123          3.00
fpc_top   u_bank0.u_seq1.u_macro    fakeregfile_128x64  0.688        0.0002        0.129       0.817       2.30      3.117          3.00
fpc_top   u_bank0.u_way0.u_macro    fakeram_256x64      1.376        0.0075        0.129       1.512       3.30      4.812          4.00
fpc_top   u_bank0.u_way1.u_macro    fakeram_256x64      0.692        0.0000        0.129       0.821       3.30      4.121          4.00
fpc_top   u_bank1.u_seq0.u_macro    fakeregfile_128x64  0.706        0.0018        0.129       0.837       2.30      3.137          3.00
fpc_top   u_bank1.u_seq1.u_macro    fakeregfile_128x64  0.700        0.0002        0.129       0.829       2.30      3.129          3.00
fpc_top   u_bank1.u_way0.u_macro    fakeram_256x64      1.401        0.0087        0.129       1.538       3.30      4.838          4.00
fpc_top   u_bank1.u_way1.u_macro    fakeram_256x64      0.705        0.0000        0.129       0.834       3.30      4.134          4.00
fpc_top   u_bank2.u_seq0.u_macro    fakeregfile_128x64  0.692        0.0004        0.129       0.821       2.30      3.121          3.00
fpc_top   u_bank2.u_seq1.u_macro    fakeregfile_128x64  0.705        0.0004        0.129       0.834       2.30      3.134          3.00
fpc_top   u_bank2.u_way0.u_macro    fakeram_256x64      1.391        0.0084        0.129       1.529       3.30      4.829          4.00
fpc_top   u_bank2.u_way1.u_macro    fakeram_256x64      0.700        0.0000        0.129       0.829       3.30      4.129          4.00
fpc_top   u_bank3.u_seq0.u_macro    fakeregfile_128x64  0.693        0.0004        0.129       0.822       2.30      3.122          3.00
fpc_top   u_bank3.u_seq1.u_macro    fakeregfile_128x64  0.690        0.0002        0.129       0.819       2.30      3.119          3.00
fpc_top   u_bank3.u_way0.u_macro    fakeram_256x64      1.378        0.0102        0.129       1.517       3.30      4.817          4.00
fpc_top   u_bank3.u_way1.u_macro    fakeram_256x64      0.693        0.0000        0.129       0.822       3.30      4.122          4.00
========  ========================  ==================  ===========  ============  ==========  ==========  ========  =============  ==========

Least and most charged instance of each master:

========  ==================  ===================  ========================  =====  ========================  =====  ========  ==========  =============
Level     Master              Instances            Least charged             mW     Most charged              mW     Added mW  Assumed mW  Least + added
========  ==================  ===================  ========================  =====  ========================  =====  ========  ==========  =============
fpc_port  fakeregfile_128x64  2 (16 in the block)  u_flitbuf.u_ram1.u_macro  1.194  u_flitbuf.u_ram0.u_macro  1.197  1.90      3.00        reaches
fpc_top   fakeregfile_128x64  8                    u_bank0.u_seq1.u_macro    0.817  u_bank1.u_seq0.u_macro    0.837  2.30      3.00        reaches
fpc_top   fakeram_256x64      8                    u_bank0.u_way1.u_macro    0.821  u_bank1.u_way0.u_macro    1.538  3.30      4.00        reaches
========  ==================  ===================  ========================  =====  ========================  =====  ========  ==========  =============

Power at TT under test=workload, with each partition at its own run under test=b2b (report.json, mW):

==========================  =========  ===================
Group                       Partition  Top with partitions
==========================  =========  ===================
clock                       2.54       12.61
sequential                  5.92       21.63
combinational               2.68       4.48
macro                       6.19       199.39
pad                         0.00       0.00
total (power_mw)            17.32      238.11
of which leakage            0.26       2.21
macro: partitions           -          138.59 (8 x 17.32)
macro: SRAMs, Liberty       2.39       16.00
macro: added by the limits  3.80       44.80
==========================  =========  ===================

Block power without the added macro power: 238.11 less 44.80 at the top and 8 x 3.80 in the partitions, 162.9 mW against the target of 225 mW or less.

All 56 SRAM clock pins stand behind a gate on a clock tree, and every gate opens in the cycles
of its accesses (0.0 points over on every pin), as in step 1. The block charges 162.9 mW at TT
without the 75.2 mW that the limits add (44.8 mW at the top and 8 x 3.8 mW in the partitions),
against the target of 225 mW or less.

Release 1.1 and release 1.2 side by side
----------------------------------------

The release 1.1 column is its release run (``make release`` of ``1174b9b``, run record Release
1.1); the release 1.2 column is the release run above. SLVT shares are those of
``make area-targets``.

================================================  ===========================  ===========================
Figure                                            Release 1.1                  Release 1.2
================================================  ===========================  ===========================
Setup at SS, partition and top (sign-off)         +83.6 ps, +13.0 ps           +53.8 ps, +18.5 ps
Hold, partition and top (sign-off, worst corner)  +11.0 ps, +10.4 ps           +8.9 ps, +13.9 ps
Flat timing, setup at SS and hold at FF           +11.8 ps, +11.4 ps           +17.5 ps, +9.0 ps
Static drop, partition VDD and VSS (limit 0.5%)   0.28%, 0.33%                 0.23%, 0.24%
Static drop, top VDD and VSS (limit 2.5%)         1.75%, 1.62%                 0.94%, 1.07%
Macro power that static drop adds, block          3.2 mW                       75.2 mW
``power_mw`` at TT, top with partitions           285.45 mW                    238.11 mW
``power_mw`` at TT, partition (``test=b2b``)      19.35 mW                     17.32 mW
Liberty power without added power (limit 225 mW)  282.2 mW                     162.9 mW
Register file, partition, least charged           4.05 mW + 0 mW               1.19 mW + 1.9 mW
Register file, top, least charged                 7.40 mW + 0 mW               0.82 mW + 2.3 mW
256x64 RAM, top, least charged                    3.77 mW + 0.4 mW             0.82 mW + 3.3 mW
core_clk insertion and skew at SS, across levels  391.7 ps, 58.0 ps            406.1 ps, 49.2 ps
Receive insertion from the top port, SS, rx_hi    344.2 ps                     331.5 ps
Receive insertion from the top port, SS, rx_lo    344.9 ps                     331.1 ps
Receive skew in the partition, SS, rx_hi, rx_lo   23.7 ps, 23.7 ps             21.0 ps, 21.0 ps
SLVT share, partition, top's own, block           0.5%, 6.4%, 2.0%             0.65%, 7.77%, 2.45%
Cells of the block (partitions 8 times)           332,108                      328,938
Throughput, ``test=workload``                     4,172.2 M events/s, 0 drops  4,172.2 M events/s, 0 drops
Mux switch, ``test=muxswitch``                    640 ps, 3.11 cycles          640 ps, 3.11 cycles
Line and branch coverage, partition               98.9%, 99.5%                 98.9%, 98.6%
Line and branch coverage, top                     99.3%, 99.3%                 99.3%, 98.6%
Mutants caught, partition (all, control)          28 of 30, 19 of 20           28 of 30, 19 of 20
Mutants caught, top (all, control)                26 of 30, 16 of 20           26 of 30, 16 of 20
================================================  ===========================  ===========================

The partition's setup fell from +83.6 to +53.8 ps on the shift-mode reset path described in
The partition view's setup arc on rst_n below; its worst functional setup is +97.5 ps. The
SRAM charges are at TT under each level's power workload. Coverage counts the wrapper's new
gate branches, and the mutants are drawn from the gated RTL. None of the survivors lies in an
SRAM gate: the partition's one gate mutant (a read gate's test enable stuck at 1) was proved
equivalent, and the top's (a read gate's enable stuck at 0) was caught. Top mutant 17, which
survives as in step 1, holds ``scan_mode`` at 0 at one port's receive reset bypass.

Clock trees
-----------

``make clock-reports`` of the release run (``runs/clock_trees.rst``, written by that run) on
sign-off's extraction, in ps, against 650 ps and 60 ps (120 ps across levels) for core_clk and
380 ps and 60 ps for the receive clocks. Release 1.1's figures are in brackets.

============================================  =========================  =========================  =========================  =========================
Figure                                        func100, SS                func100, FF                func50, SS                 func50, FF
============================================  =========================  =========================  =========================  =========================
core_clk insertion, top                       406.1 (391.7)              246.0 (232.0)              406.1 (391.7)              246.0 (232.0)
core_clk skew, both levels                    49.2 (58.0)                36.0 (39.9)                49.2 (58.0)                36.0 (39.9)
core_clk insertion and skew, partition        72.6, 3.6                  44.2, 3.6                  72.6, 3.6                  44.2, 3.6
Receive clock                                 rx_hi                      rx_hi                      rx_lo                      rx_lo
Receive insertion from the top port, largest  331.5 (344.2)              200.0 (205.0)              331.1 (344.9)              199.7 (205.0)
Spread across the 8 ports                     0.1                        0.1                        0.1                        0.0
Receive insertion and skew, partition         282.0, 21.0 (294.5, 23.7)  172.1, 14.8 (177.0, 14.3)  281.5, 21.0 (293.9, 23.7)  171.7, 14.8 (176.3, 14.3)
============================================  =========================  =========================  =========================  =========================

All 18 sessions (three modes at SS, FF and TT at both levels) passed. The SRAM gates stand in
place of release 1.1's leaf buffers, and the receive insertion from the top port is 12.7 ps
shorter at SS.

Targets of release 1.1
----------------------

``make area-targets`` in the same target, against the targets of release 1.1:

=============================================  =========  ================  ===================
Target                                         Limit      Release 1.1       Release 1.2
=============================================  =========  ================  ===================
Partition cells added by the flow              2,986      2,779             2,471
of which hold buffers                          -          814               725
Top own placed cells                           87,000     83,012            83,026
Top hold buffers                               5,000      2,334             1,688
Partition chains                               within 5%  3,154, 3,154      3,154, 3,154
Top's own chains                               within 5%  4,984 to 4,985    4,984 to 4,985
Longest chain on the 20 top ports              5,100      4,985             4,985
SLVT share, partition, top's own, block        32%        0.5%, 6.4%, 2.0%  0.65%, 7.77%, 2.45%
Cells of the whole block (partitions 8 times)  -          332,108           328,938
=============================================  =========  ================  ===================

Project checks
--------------

=======================  ==============================================================
Check                    Result in the release run
=======================  ==============================================================
Scan shift               2 chains in the partition (6,389 shift cycles) and 20 at the top
                         (10,051), four-state, all pass
Clock trees              every mode and corner passes at both levels (9 of 9 each)
Flat timing              12 of 12 sessions pass: +17.5 ps setup at SS (core_clk,
                         ``u_bank0.s2_seq[6]`` to ``u_bank0.u_seq1.u_macro/wdata_in[1]``),
                         +9.0 ps hold at FF (``u_port0/u_flitbuf.held_slot[0]`` to the
                         register file's ``raddr_in[3]``)
Equivalence              both levels' routed netlists EQUIVALENT (exit 0)
Proofs                   flit buffer queue proof; the gate proofs of ``fpc_flitbuf`` and
                         ``fpc_bank`` pass, and their narrowed copies fail as they must
Four-state gate runs     pass at both levels
Area and scan targets    both levels pass, and the self-tests of both target scripts
SRAM gate targets        pass, and its self-test (17 of 17)
=======================  ==============================================================

Hand-off and reports
--------------------

The same target then wrote, from the same build: the hand-off (``HANDOFF PASS 34 views``, after
its self-test), its timing (``HANDOFF TIMING PASS: every worst setup and hold lies within 1 ps
of sign-off's item``), the timing tables by mode and corner (``runs/timing_modes.rst``), the
clock-tree tables (``runs/clock_trees.rst``) and the mux switch run (``MUXSWITCH PASS``, narrowest
pulse 640 ps, switches of 2.34 to 2.96 rx_lo cycles on port 0, its two pictures redrawn). The
tables and pictures are committed as the run wrote them. The layout pictures in FPC releases
were drawn afterwards from the same build (``make fpc_port-image fpc_top-image
fpc_port-final-image readme-picture``) and equal step 1's.

The partition view's setup arc on rst_n
---------------------------------------

Step 1 found that the partition's slow view asks more setup on ``rst_n`` against the receive
clock than in release 1.1. The view's first table entry (smallest slews) reads:

=====================================  ===========  ============  ==========
Arc of ``rst_n`` in ``fpc_port_slow``  Release 1.1  Release 1.2   Change
=====================================  ===========  ============  ==========
setup against rx_hi, rise              360.4 ps     383.0 ps      +22.6 ps
setup against rx_hi, fall              414.7 ps     463.3 ps      +48.7 ps
setup against core_clk, rise           290.1 ps     265.8 ps      -24.4 ps
setup against core_clk, fall           301.9 ps     282.7 ps      -19.2 ps
=====================================  ===========  ============  ==========

``scripts/trace_rst_n.tcl`` loads a finished partition at the slow corner with the view
constraints, as the view is written, and reports the worst ``rst_n`` paths to each clock and the
hold paths into the endpoint of the worst one. We ran it through the flow's run target
(``RUN_SCRIPT``, two threads) on the partition of release 1.1 (the build of ``1174b9b``) and on
that of step 1, whose final DEF and views equal the release run's. The view's arc is set by the
worst of these paths:

=========================================  ==================================  ===================================
Worst ``rst_n`` path captured by rx_hi     Release 1.1                         Release 1.2
=========================================  ==================================  ===================================
Endpoint                                   ``u_pstat.u_sync_req.stage1`` D     ``u_ltp.in_vld`` D
Arrival at SS                              608.6 ps                            661.3 ps
Slack against the 740.7 ps bound           +108.5 ps                           +61.0 ps
Same path to ``u_ltp.in_vld``              348.0 ps (+373.9 ps)                661.3 ps (+61.0 ps)
=========================================  ==================================  ===================================

The cause is where the hold repair put a chain of delay cells. ``u_ltp.in_vld`` takes the
SerDes input ``sd_vld`` through an AND gate with the receive reset. ``sd_vld`` arrives 44 ps
after the rx_hi edge and the flop's clock 256 ps after it, so its hold needs about 150 ps of
delay at SS. In release 1.1 the repair put four delay cells on the ``sd_vld`` branch ahead of the AND
gate; in release 1.2 it put its chain (three HB4xp67, one HB1xp67 and a BUFx4, 403 ps at SS)
behind the AND gate, on the flop's D pin, where the reset term passes it too. Hold on that pin
reads +118.4 ps at SS and +42.6 ps at FF in release 1.2 (+106.8 and +35.9 ps in 1.1).

``rst_n`` reaches that AND gate only through the receive reset synchroniser's bypass
(``u_rx_rstsync.u_mux``, ``rst_in_n`` on its B side with ``scan_mode``), which carries the raw reset
into the domain in scan mode and is blocked by ``scan_mode`` at 0 in the functional modes. The
view serves all three modes and carries no case analysis, so the arc stands in every mode. In
shift the path is real, and it is the partition's worst setup at sign-off (+53.8 ps, shift at
SS, the record's ``setup_slack_ns``). At the top, the same arc gives the worst ``rst_n`` bound into
a partition: +28.2 ps at SS into ``u_port3/rst_n`` in the view session of ``make flat-timing`` of
the release run, with the flow's bound 30 ps tighter than sign-off's.

It needs no change for release 1.2: both levels meet it at sign-off and in flat timing. Two
changes would remove it if the top's reset margin is needed later: views written per mode,
with ``scan_mode`` at 0 for the functional ones, or a hold repair held to the ``sd_vld`` branch
(for example a delay cell placed at the input buffer before the repair). Neither was tried.

Placed view of the top
----------------------

``make fpc_top-timing STAGE=3_place`` on the release build (28 s at four threads; the same
report, byte for byte, as on the step 1 build) gives the placed view: placement parasitics,
ideal clocks with the latencies of ``constraints/fpc_top_pretree.sdc``, and a setup repair of
the session's copy with the flow's margin. Against the routed sign-off of the release run:

===================================  ===============  ================  ==========
Group                                Placed view      Routed, release   Off by
===================================  ===============  ================  ==========
core_clk                             -66.9 ps         +18.5 ps          85.4 ps
Reset bounds into ``u_port*/rst_n``  -119.4 ps        +28.2 ps          147.6 ps
===================================  ===============  ================  ==========

The aim is within 5% of the period (37 ps). The view reads 11.5% of the period under the routed
core_clk slack and misses it, by more than in release 1.0 (6.3% on r08). Its worst core_clk
path runs from ``u_bank3.s1_set[4]`` to ``u_bank3.s2_table_valid[0]`` through an OR3x1 at 120 ps
of slew and two rebuffers, which the view's single repair (18 s, 44 ends left failing) leaves
as they are. The flow repairs again after the tree and on the routes, which the view leaves
out; we did not follow this path into the routed netlist. The reset bounds read worst, as on
r08, where the placed copy's repair did not rebuild the ``rst_n`` net to the partitions.
The routed figure of the reset bounds is the view session of ``make flat-timing``, since
sign-off's report names only the worst item of each group. The view still ranks ideas on
core_clk paths, to within about 90 ps; it was not changed for this release.

CI
--

``.ci/run`` of ``642cb3a`` (this record's first commit) in a clean clone with an empty HOME and
``build`` linked to an empty folder passed in 1,560 s, with only text editing beside it.

What was not run or checked
---------------------------

- The record's figures of step 2 came from a partition sign-off and a top power check on the
  step 1 layouts, not from a whole top sign-off with ``--record``. The release run then
  compared every figure with that record and found each equal.
- The top's power check counted the partitions at 0 mW when the partition's run in the same
  build had a partial verdict, with only a note that names ``fpc_port`` among the macros whose
  power is what Liberty and the limits state. We did not take it further.
- DRC is sampled as in release 1.1. The SRAMs' typical views, the missing capture mode and the
  surviving top mutants 16, 17 and 22 stand as before (FPC releases, Known weaknesses).
