fpc_top r06: cells added by the flow
====================================

Synthesis gave the top of r06 69,148 instances: 69,124 cells, the 16 bank SRAMs and the
eight partitions. After global routing the top had 111,578 cells of its own, without the
6,690 taps and endcaps and without the 24 blocks, so the flow added 42,454 cells. We read the
logs of the frozen copy of r06's flow folder (``3_3_place_gp``, ``3_4_place_resized``,
``4_1_cts`` and ``5_1_grt``) and counted the instances of its saved databases by name and
master:

.. code-block:: text

   make fpc_top-cell-growth LAYOUT_DIR=/var/cache/fpc/r06_top NUM_CORES=4

The target writes one list a stage with ``scripts/cell_list.tcl`` and tabulates them with
``scripts/cell_growth.py``. It only reads the layout folder, so it runs again on any later
layout. The resizer, the tree builder and our hooks name the cells they add (``rebuffer``,
``load_slew``, ``hold``, ``clkbuf``, ``sram_clock_buffer``), and the rest keep their
synthesis names.

Cells by cause
--------------

=============================  ===================================  =========  =============
Cause                          Stage                                Added      Left after
                                                                               global route
=============================  ===================================  =========  =============
Synthesized cells              synthesis                            69,122     68,810
Tie cells                      floorplan                            930        925
Port buffers                   global placement                     1,828      1,826
Receive clock port buffers     global placement (our hook)          16         16
Timing buffers                 timed global placement               8,844      7,092
                               floorplan, tree and route repairs    421
Slew, load and length          design repair at placement           202        16,716
                               design repair at global route        16,580
Clock tree                     tree                                 1,780      1,780
SRAM clock leaves              after the tree (``post_cts.tcl``)    16         16
Rebuilt logic                  repair after the tree                215        215
Hold buffers                   repair after the tree                7,771      14,182
                               repair at global route               6,411
**Total**                                                                      **111,578**
=============================  ===================================  =========  =============

The repairs also removed 2,173 timing buffers and 312 synthesized cells. The two largest
causes are the design repair at global route (16,580) and hold (14,182).

Design repair at global route
-----------------------------

The log of r06 shows why the design repair at global route added 18,262 buffers, of which
16,564 were left once the timing repair had removed some. The repair counted these nets and
inserted 18,262 buffers in 15,987 of them (tools README, Route repair):

=================================================================  =======
Nets found by the design repair at global route                    Nets
=================================================================  =======
Within their limits by too little for what routing may add         1,959
Slew violations                                                    7
Long wires                                                         2,293
Into or over blocks, cured against noise                           14,204
=================================================================  =======

Only 7 nets broke a slew limit, and the flow sets no wire length limit. The rest is the route
repair's own cure against noise from neighbouring wires, which no limit of the Liberty, the
SDC or sign-off asks for. To see which nets it took, we repeated that step on a copy of r06's
``4_cts.odb`` with ``scripts/route_repair_trial.tcl`` (``make fpc_top-run``), which kept each
signal net's global route guides before the repair, traced every new buffer up its chain to
the net above it, and got the same 18,262 buffers. ``scripts/route_trial_report.py`` sorts
those nets by their guides:

==================  ========  ==============  ===========  ============  =====================
Net                 Buffers   Buffered nets   All signal   Median guide  Top layer of the
                                              nets         length (um)   buffered nets
==================  ========  ==============  ===========  ============  =====================
Into a partition    497       403             3,186        57            M7 110, M6 114, M5 171
Over a partition    150       79              481          102           M7 39, M6 19
Into an SRAM        387       356             2,464        57            M7 118, M6 136
Over an SRAM        627       502             629          92            M7 361, M6 130
Clear of blocks     15,413    12,157          84,753       69            M7 2,486, M6 3,520,
                                                                         M4 4,098
New nets or ports   1,188     556             0
==================  ========  ==============  ===========  ============  =====================

The repair's count speaks of blocks, but only 647 of the buffers sit on nets into or over a
partition, and 15,413 on nets whose routes pass no block at all. Routing the long nets over
the partitions on M7, or any other layer assignment, would therefore remove a few hundred
buffers at most. Half of the buffered nets over partitions (39 of 79) already reach M7.

Fix and trial
-------------

We turned the noise cure off for the route repair and routed r06 again from its own
``4_cts.odb``, so that placement and tree were those of r06. The setting is given in the
tools README (section Route repair). The run used four threads in our own build folder, and
sign-off's slack and electrical groups then ran on its final DEF:

.. code-block:: text

   signoff run signoff/fpc_top.toml --only slack,electrical -j 4 --out build/signoff/noise0_timing

========================================  ====================  ====================
Figure                                    r06                   r06, noise cure off
========================================  ====================  ====================
buffers of the design repair at route     18,262                90
cells after global route                  111,578               95,549
hold buffers                              14,182                13,932
overflow after the repair's reroute       7,676                 1,258
design area with blocks                   94,458 um2, 71%       93,156 um2, 70%
detailed route wire length                964,025 um            937,218 um
router violations, antenna violations     0, 0                  0, 0
flow, last report: setup, hold            +5.4 ps, +6.6 ps      +28.9 ps, +6.2 ps
sign-off setup, SS / TT / FF              +13.2 / +162.2 /      +43.2 / +185.6 /
                                          +226.3 ps             +243.6 ps
sign-off hold, SS / TT / FF               +22.3 / +17.7 /       +20.8 / +17.6 /
                                          +5.6 ps               +5.7 ps
sign-off electrical                       19 of 19 pass         19 of 19 pass
========================================  ====================  ====================

Sign-off figures are the same in func100 and func50, and shift reads +4.05 ns setup. The r06
column is the whole run of r06. The design repair now fixes the 7 slew violations and the
nets near their limits (89 nets). Setup ends 30 ps better at sign-off, most likely because the
buffers that are no longer added were delay on timed paths. We propose that the top's flow turn the
noise cure off before its global route repair.

Hold buffers
------------

Of the 14,182 hold buffers, 11,208 feed a scan input (SI) and 1,410 a D pin
(``scripts/hold_loads.tcl`` on ``5_1_grt.odb``). After the tree it was 6,791 of 7,771.
The chains are stitched by location after global placement, before the tree, so neighbours
in a chain often sit on different leaves, and the flow repairs hold with a 15 ps margin at
both corners. Stitching each column by clock leaf after the tree, or a smaller margin on the
shift paths alone, should save most of them. Neither was tried.

Not checked
-----------

- The trial reused r06's placement and tree. A run from synthesis with the setting was not
  made, and no whole sign-off ran on the trial. DRC, LVS, IR drop, clocks, routing and the
  logic checks were not run on it, and no GDS was written.
- Two runs of the same repair trial ended at +42.4 ps and +36.8 ps setup (by the router's
  own estimate), so the repair after routing is not exactly repeatable.
- The partition's flow was not looked at. Its own design repair may add cells for the same
  reason.
- Whether the 7,092 timing buffers of timed global placement are all needed was not checked.

After the change (r14)
----------------------

The route repair's noise cure is off in the top's global-route hook
(``tools/route_settings.tcl``) from r07 on. r14 is the layout of the last ``make signoff``;
``make fpc_top-cell-growth`` on its flow folder gave, after global routing:

=============================  ============  ============
Cause                          r06           r14
=============================  ============  ============
Port buffers                   1,826         1,830
Timing buffers                 7,092         7,629
Slew, load and length          16,716        72
Clock tree and SRAM leaves     1,796         1,804
Hold buffers                   14,182        17,112
**Cells of the top's own**     **111,578**   **98,133**
=============================  ============  ============

The slew ECO of the route stage then swapped 8 drivers and added 2 buffers. Hold is now the
largest cause. The hold buffers that feed scan inputs, 11,208 of them in r06, were not
reduced: chains stitched by clock leaf after the tree, or a smaller margin on shift paths,
were not tried. Between r06 and r14 the repairs also took a 15 ps setup and a 15% slew
margin (r08), and the status fields into the partitions took a bound of one receive period in
place of one core period, so the hold and timing counts of the two runs are not like for like.
