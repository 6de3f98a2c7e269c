Release 1.1
===========

Release 1.1 of the FPC recovers area that the flow added at both levels of release 1.0, with
the RTL, the testbench and every target unchanged. It is the commit that carries this record
and the release section of the README. Two runs in clean clones, each with ``build`` linked to
an empty folder, stand behind it:

- ``make signoff`` of ``5659b18`` with ``--record``, which wrote the main figures of both levels
  into ``runs/signoff.csv`` (committed as ``1174b9b``). It ended with exit 0 after 6,116 s, while a
  CI run shared the machine at low priority for its first 37 minutes.
- ``make release`` of ``1174b9b``, which rebuilt both levels, ran ``signoff run --release``,
  the project's checks and the 1.1 targets, and built the hand-off and the reports. It ended
  with exit 0 after 9,304 s (2 h 35 min). The sign-off part ended with ``sign-off runs:
  fpc_port exit 0, fpc_top exit 0; project checks exit 0``, then ``make handoff`` (34 views,
  ``HANDOFF PASS``), ``make handoff-timing`` (every worst setup and hold within 1 ps of sign-off's
  item), the timing tables (runs/timing_modes.rst), the clock-tree tables (runs/clock_trees.rst)
  and the mux switch run (``MUXSWITCH PASS``, its two pictures redrawn) ran one after the other
  on the same build.

The commits between ``5659b18`` and ``1174b9b`` change only ``runs/signoff.csv``, the run
table and documents. Both runs built the same layouts: every cell count, slack and drop below
was the same in both.

Sign-off
--------

Both runs used signoff 1.6d with the release bars, under which nothing may stand open and the
main figures are compared with ``runs/signoff.csv``. Nothing was open, and every figure equalled
its record (18 of 18 in the partition, 19 of 19 at the top).

========  ==============  ======================================================
Level     Verdict         Checks
========  ==============  ======================================================
fpc_port  SIGNOFF PASS    29 passed, rebuilt (4 of 4) and record included;
                          not applicable: frozen, antenna, levels, goals, faults
fpc_top   SIGNOFF PASS    30 passed, levels, goals and record included;
                          not applicable: frozen, antenna, rebuilt, faults
========  ==============  ======================================================

From the release run's ``report.json``:

.. code-block:: text

   fpc_port  slack  setup/func100/SS  0.083634 ns, u_vl.frame_errors[0]$_SDFF_PP0_/QN to u_pstat.counters[7][31]$_SDFFE_PP0P_/D
   fpc_port  slack  hold/func100/FF   0.010988 ns, scan_in[0] to u_evfifo.ev_data[158]$_DFFE_PP_/SI
   fpc_port  ir     drop/VDD          0.28429 % (at most 0.5), 1.99 mV at sram_clock_buffer_0
   fpc_port  ir     drop/VSS          0.33243 % (at most 0.5), 2.33 mV at sram_clock_buffer_0
   fpc_top   slack  setup/func100/SS  0.013008 ns, u_bank1.s4_pick_way1$_SDFF_PP1_/QN to u_bank1.s5_data[110]$_DFF_P_/D
   fpc_top   slack  hold/func100/FF   0.014032 ns, u_bank3.s2_seq[6]$_DFF_P_/QN to u_bank3.u_seq1.u_macro/wdata_in[7]
   fpc_top   slack  hold/shift/FF     0.010375 ns, apb_paddr[2] to u_apb.cmd_addr[0]$_DFFE_PP_/D
   fpc_top   ir     drop/VDD          1.7543 % (at most 2.5), 12.3 mV at u_bank1.u_seq0.u_macro
   fpc_top   ir     drop/VSS          1.6211 % (at most 2.5), 11.3 mV at clkbuf_7_1__f__022521_
   fpc_top   levels fpc_port: report.json says PASS

Targets of release 1.1
----------------------

``make area-targets`` in the same target (``scripts/area_targets.py``):

=============================================  ==============  =========  ===========
Target                                         Release 1.0     Limit      Release 1.1
=============================================  ==============  =========  ===========
Partition cells added by the flow              4,977           2,986      2,779
Top own placed cells                           98,135          87,000     83,012
Top hold buffers                               17,112          5,000      2,334
Partition chains                               219, 6,089      within 5%  3,154, 3,154
Top's own chains                               6,608 to 114    within 5%  4,984 to 4,985
Longest chain on the 20 top ports              6,609           5,100      4,985
SLVT share, top's own and block                6.6%, 1.9%      32%        6.4%, 2.0%
=============================================  ==============  =========  ===========

Cells by cause
--------------

``make LEVEL-cell-growth`` on the release build, against the release 1.0 breakdown
(runs/release_1.1_breakdown.rst). Counts are own placed cells at the end of the flow, without
taps, endcaps, fill and decap.

==============================  ========  ========  ========  ========
Cause                           Partition           Top
------------------------------  ------------------  ------------------
\                               1.0       1.1       1.0       1.1
==============================  ========  ========  ========  ========
Hold buffers                    2,601     814       17,112    2,334
Timing buffers                  1,774     335       7,629     3,108
Slew, load and length           2         922       72        4,129
Port buffers                    370       370       1,850     1,839
Clock tree and SRAM leaves      182       205       1,804     1,820
Tie cells                       131       132       923       922
Rebuilt logic                   0         0         114       278
Lockup latches                  0         1         0         1
Synthesized cells removed       -83       0         -296      -293
**Added by the flow**           4,977     2,779     29,208    14,138
Synthesized                     28,358    28,358    68,927    68,874
**Placed**                      33,335    31,137    98,135    83,012
==============================  ========  ========  ========  ========

The top's synthesis reads the partition's slow view, and the view's arcs changed with
scan_clk on its own pin, so the top synthesized to 68,874 cells in place of 68,927. The
whole block has 332,108 cells against 364,815.

Hold buffers of the release build by pin and by the hold that they repair
(``scripts/growth_paths.tcl``, as in the breakdown):

=========================  ==========  ==========
Hold buffers               Partition   Top
=========================  ==========  ==========
Into D of a flop           658         835
Into a gate or SRAM pin    149         544
Into SI of a scan flop     7           943 (12 more with a gate)
Functional modes, FF       764         1,323
Shift, FF                  50          1,011
=========================  ==========  ==========

As in release 1.0, no hold buffer repairs the slow corner. 637 of the partition's buffers
sit on the SerDes inputs of ``u_ltp``. The top's SI pins took 955 against 10,633 in release
1.0. The timing buffers left after routing (335 and 3,108) again serve paths with more than
200 ps of setup slack once they stand, all but 11 at the top. That slack is read with the
buffer in place, so it does not tell whether a path needs it, which is why release 1.1 takes
the placement's buffers out after the tree and lets the repair put back what the paths need.

Power and area
--------------

================================  ===============  ===============
Figure                            Release 1.0      Release 1.1
================================  ===============  ===============
Power at TT, ``test=workload``    289.4 mW         285.4 mW
Partition power                   19.74 mW         19.35 mW
Partition cell area               5,284.3 um2      5,123.7 um2
Top cell area (own)               14,695.3 um2     13,434.2 um2
Partition wire length             193,059 um       185,426 um
Top wire length                   920,225 um       968,838 um
================================  ===============  ===============

The block draws 4.0 mW less at TT, 3.1 mW of it in the eight partitions (0.39 mW each). The
eight partitions and the 16 bank SRAMs take 247.4 of the 285.4 mW, as macros of the top's
run. The top's wire grew by 5%. We did not break that growth down by net.

Project checks
--------------

The same target then ran the project's checks on the routed levels. Every one passed.

=======================  ==============================================================
Check                    Result
=======================  ==============================================================
Scan shift               2 chains in the partition (6,389 shift cycles) and 20 at the
                         top (10,051), four-state, all pass, lockup latches included
Clock trees              every mode and corner passes at both levels: core_clk
                         391.7 ps insertion at SS at the top and 58.0 ps skew across
                         levels; 73.3 ps and 2.1 ps in the partition
Flat timing              12 of 12 sessions pass: +11.8 ps setup at SS, +11.4 ps hold
Equivalence              both levels' routed netlists EQUIVALENT (exit 0)
Flit buffer proof        passes
Area and scan targets    both levels pass, and the self-tests of both target scripts
=======================  ==============================================================

The floorplan and scan check is part of CI and not of this target. It ran in the CI run of
``5659b18`` on the same layouts and passed (24 items in the partition and 54 at the top, after its
self-test of 9 cases). On a trial build of the release 1.1 partition, whose views equal the
release's, a copy of the chain list with members 99 and 100 of chain 1 swapped failed it
(``scan/chain1_order: member 100 ...``).

What was not run or checked
---------------------------

- The placed view of the top was not measured again.
- The lockup latches are timed by sign-off and shifted without timing by the scan check.
- DRC is sampled as in release 1.0.
