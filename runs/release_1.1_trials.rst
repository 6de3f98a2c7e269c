Release 1.1 trials: chains after the tree, hold, timing buffers
===============================================================

The changes of release 1.1 were judged on layouts that stopped at global route, from the
cell counts, the flow's slack and the routing overflow, before any detailed route. The
trials ran in build folders of their own, with 4 to 10 threads, from the committed flow of
each step. Counts are own placed cells without taps, endcaps, fill and decap.

Partition
---------

==========================================================  ======  ========  ==========
Trial                                                       Hold    Added     Chains
==========================================================  ======  ========  ==========
Release 1.0                                                 2,601   4,977     219 / 6,089
Chains by leaf, placement buffers not kept, margin 5 ps     2,110   \-        3,154 / 3,154
Chain order corrected, delay cells free for every step      1,322   3,380     3,154 / 3,154
Same, hold repair to the margin alone                       795     2,772     3,154 / 3,154
Delay cells for hold only, port buffers as in release 1.0   740     2,705     3,154 / 3,154
Same at the derived margin of 14 ps                         814     2,779     3,154 / 3,154
==========================================================  ======  ========  ==========

- The first trial put the receive tree's flops at the head of chain 0, whose ports the SDC
  times on core_clk. ``scan_out[1]`` then missed setup by 866 ps and hold by 114 ps, and the
  repair spent about 1,600 buffers on it. In the partition the receive tree is the large
  one (6,089 flops) and core_clk the small one (219). The core_clk flops now head chain 0,
  which crosses to the receive tree through a lockup latch, and ``scan_out[0]`` is timed on
  the receive clocks like both chains' outputs.
- Without the buffers of timed global placement (1,806 in release 1.0), the design repair
  after placement buffered 455 nets for slew and capacitance (1,026 buffers), and the repair
  after the tree added 420 timing buffers. That is 360 fewer than release 1.0, and the
  partition routed without trouble.
- 1,050 of the 1,322 hold buffers of the third trial sat on the SerDes inputs of ``u_ltp``,
  and those capture flops ended 60 to 70 ps over the margin. The repair had padded ends
  that already met it. With the repair limited to the ends that missed their margin (tools
  README, Hold repair), the count fell to 795.
- Freeing the delay cells for every step let the port buffering take ``HB1xp67`` for 357
  port buffers. They are now freed for hold repair alone.

Top
---

========================================================  ======  =======  =========
Trial                                                     Hold    Cells    Overflow
========================================================  ======  =======  =========
Release 1.0                                               17,112  98,135   127
Chains by leaf, placement buffers not kept, margin 8 ps   5,651   \-       1,779
Delay cells free, views with scan_clk on its own pin      2,629   83,284   \-
Same, to the margin alone, margin 15 ps                   1,913   \-       958
Placement buffers kept through placement                  1,826   \-       234
Kept, and those with over 50 ps of slack taken out        2,073   \-       165
  after the tree (routed, with the hold ECO)              2,481   83,446   \-
========================================================  ======  =======  =========

Cells and hold buffers at global route, overflow of the first global route in tracks; the
last row is the finished layout.

- With the chains stitched by leaf, SI pins took 653 of the 5,651 hold buffers of the first
  trial, against 10,150 in release 1.0. Of the rest, 2,787 padded the ``u_xbar`` flops behind
  the partitions' event outputs in shift. The partition's view started those arcs at its
  ``scan_clk`` pin, which the top reaches about 150 ps before the ``core_clk`` pin. With the
  views written with ``scan_clk`` on its own pin the arcs start at the ``core_clk`` pin.
- Without the buffers of timed global placement, the design repair after placement added
  4,406 buffers and the repair after the tree 3,286, into a placement that had not made room
  for them. The first global route overflowed 958 to 1,779 tracks against 127 in release
  1.0. One detailed route was still at 175 violations in its seventh pass after 14 minutes,
  and another at 7,974 after its fourth (release 1.0: 1,359 after the fourth and 66 after
  the sixth), and both were stopped. Keeping the buffers through placement brought the
  overflow to 234.
  After the tree, 7,491 of the 8,605 placement buffers lay on paths with more than 50 ps of
  setup slack and were taken out. The design repair then put back 4,268 buffers on 1,894
  nets for slew and capacitance and the setup repair 1,820, and the overflow fell to 165.
  The detailed route of that trial reached 0 violations.
- The hold ECO on the routed top (margin 17 ps, runs/hold_margin.rst) added 408 hold
  buffers.

First clean-clone run
---------------------

The first ``make signoff`` of the release 1.1 flow in a clean clone (commit f93485a) passed
the partition's whole run (28 checks), but the top's slack check failed on one endpoint:

.. code-block:: text

   fail setup/func100/SS: -0.007295 ns (at least 0), u_bank1.s4_pick_way1$_SDFF_PP1_/QN to
   u_bank1.s5_data[111]$_DFF_P_/D; 1 of 42475 endpoints miss, by 0.007295 ns in all

The repair at global route had put two delay cells (``HB4xp67``, ``HB1xp67``) on that D pin for
a short path from ``s4_ack_time[15]``. They cost the long path from ``s4_pick_way1`` 148 ps at
SS, which global routes still allowed, and the routed wires then took the rest. The flow's own
extraction read -16.1 ps on the routed top. The route stage now repairs setup after its hold
ECO on the same extraction, to 5 ps on the flow's view. Rerouted from the same global route,
it resized 6 cells (4 of them to another threshold voltage) and the flow read +5.4 ps.

What was not tried: a lower limit than 50 ps for the placement buffers, and stitching the
chains before the tree in leaf order of a virtual tree.
