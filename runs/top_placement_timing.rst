fpc_top r06: placement timing against routed
============================================

The flow's report after detailed placement of r06 read -368.4 ps worst slack, and the whole
sign-off of the routed r06 +13.2 ps (the flow's own last report +5.4 ps). A placement figure
that far off cannot judge an idea, so we looked for the cause in the frozen copy of r06's
flow folder: ``3_detailed_place.rpt``, ``4_cts_final.rpt``, ``5_global_route.rpt``,
``6_finish.rpt`` and the logs of the same stages. We then timed ``3_place.odb`` with the
flow's own libraries, both corners and its ``3_place.sdc``, with
``scripts/placed_timing_trial.tcl``:

.. code-block:: text

   make fpc_top-run SCRIPT=scripts/placed_timing_trial.tcl NUM_CORES=4 FPC_STAGE=3_place \
     FPC_REPAIR=1 FPC_ADDITIONS=build/trials/pretree_latency.sdc FPC_TRIAL_OUT=build/trials/placed_latency

Note that the ``3_place_*.rpt`` files in that folder are from an earlier run (08:02) and were
not used.

Cause
-----

The worst placed path is not a core path. It is ``rst_n`` into ``u_port7``, which
``fpc_top.sdc`` bounds to 740.7 ps with ``-ignore_clock_latency``. The partition's view asks
382.6 ps of setup at its ``rst_n`` pin against ``rx_lo``, so the wire from the west edge to
the east end of the south row has 358 ps:

.. code-block:: text

   Startpoint: rst_n (input port clocked by core_clk)
   Endpoint: u_port7 (rising edge-triggered flip-flop clocked by rx_lo_7)
        8.9 v rst_n (in)
      726.6 v u_port7/rst_n (fpc_port)       20 buffers on the way
     -382.6  358.1   library setup time
     -368.4   slack (VIOLATED)

No setup repair runs between the floorplan and the clock tree. The first one is in
``post_cts.tcl``, which started at -362.5 ps on the same end and finished at -9.8 ps, mostly
by sizing. The repair at global route closed it (+11.1 ps on ``u_port3/rst_n``), and routed
r06 holds that path with +75.0 ps. The core_clk group reads -93.8 ps at placement, on a
register path inside bank 2, for the same reason.

Ideal clocks at placement put the top's flops, the SRAM clock pins and the partitions'
core_clk pins at the same time. The routed r06 (SS, extracted) has them apart:

==========================================  =========================  =================
Sink of core_clk                            Arrival at SS              Against the flops
==========================================  =========================  =================
Top flops (every 20th)                      344.6 ps (319.7 to 382.8)  0
SRAM clock pins (24)                        364.4 ps (342.4 to 391.8)  +19.8 ps
Partition core_clk pins (8)                 268.8 to 288.2 ps          -65.3 ps (mean)  
==========================================  =========================  =================

At FF the offsets are +12.6 ps and -33.4 ps. The receive clocks reach the partition pins
41.5 ps (rx_hi) and 49.4 ps (rx_lo) after their ports. Set on the placed database as clock
latencies, these offsets change neither worst figure (-368.4 ps and -93.8 ps), because the
worst paths touch no SRAM clock pin or partition clock pin, and the reset bound ignores clock
latency. The missing setup repair is the cause, and the latencies matter only once it runs.

Placement view with a repair
----------------------------

The trial script repairs setup on the session's copy of the placement, which is never saved,
and times it again. Setup at SS, flow constraints, placement parasitics:

=============================================  ==========  ==========  =================
Placement view of r06                          Worst       core_clk    Worst against
                                                                       sign-off (+13.2)
=============================================  ==========  ==========  =================
As the flow reports it                         -368.4 ps   -93.8 ps    -381.6 ps
Clock latencies alone                          -368.4 ps   -93.8 ps    -381.6 ps
Setup repair                                   -51.3 ps    +27.9 ps    -64.5 ps
Setup repair, SRAM latency only                -4.7 ps     -4.7 ps     -17.9 ps
Setup repair, partition latency only           +9.9 ps     +21.5 ps    -3.3 ps
**Setup repair and both latencies**            **+10.9**   **+21.2**   **-2.3 ps**
Setup repair, wires at M4 and M5 values        +28.6 ps    +28.6 ps    +15.4 ps
Setup repair, wires at M6 and M7 values        +32.3 ps    +32.3 ps    +19.1 ps
Setup repair, both latencies, M4 and M5 wires  -21.1 ps    +23.3 ps    -34.3 ps
=============================================  ==========  ==========  =================

With both latencies the view reads +10.9 ps, 2.3 ps from sign-off and 5.5 ps from the flow's
last report, well inside the 37 ps (5% of 740.7 ps) that we aimed at. Its worst end is
``u_port3/rst_n``, and the routed worst was a crossbar path (+5.4 ps in the flow, +13.2 ps at
sign-off). The repair takes 34 s on four threads.

Proposal
--------

A pre-tree addition to the top's constraints, with the offsets of the table above (a new
file, here called ``constraints/fpc_top_pretree.sdc``):

.. code-block:: tcl

   # CLOCK ARRIVAL BEFORE THE TREE
   # The top's flops stay ideal at 0. The bank SRAMs join a leaf above their flops and come
   # about 20 ps later. The partitions' core_clk pins are tapped their own insertion (about
   # 66 ps) ahead of the flops. Both from the routed r06 at SS.
   set_clock_latency 20 [get_pins {u_bank*.u_macro/clk u_bank*.u_macro/rclk u_bank*.u_macro/wclk}]
   set_clock_latency -66 [get_pins u_port*/core_clk]

and in ``flow/scripts/report_timing.tcl``, for the placed stage only, after ``load_design``:

.. code-block:: tcl

   set placed [expr {$::env(FPC_STAGE) eq "3_place" && [info exists ::env(FPC_PRETREE_SDC)]}]
   if {$placed} {
     source $::env(FPC_PRETREE_SDC)
   }
   estimate_parasitics -placement

   # The flow's first setup repair comes after the tree, so the placed view repairs this
   # session's copy first. It is never written back.
   if {$placed} {
     repair_timing -setup -setup_margin 0 -repair_tns 100
     detailed_placement
     estimate_parasitics -placement
   }

with ``export FPC_PRETREE_SDC = $(FPC_ROOT)/constraints/fpc_top_pretree.sdc`` in
``flow/fpc_top/config.mk``. ``make fpc_top-timing`` then gives the placed view. The flow's
own placement reports stay as they are.

Not checked
-----------

- The repair is sensitive. Without the latencies the same repair left the reset net at
  -51.3 ps, and with M4 and M5 wire values and the latencies at -21.1 ps. With no latency
  on any pin the repair times clock gate enables for the tree to come, which may explain the
  difference, but we did not confirm it. On r06 the proposed view is good to about 40 ps.
- Only r06 was timed. The offsets come from its tree and will move with a new tree.
- The latencies are SS values and OpenSTA sets one value for every corner. Hold in this view
  reads -24.5 ps at FF, against +6.6 ps routed, so the view predicts setup only.
- The view was not tried on the partition, and the flow files were not changed.

The view on r08
---------------

The proposal went into ``flow/scripts/report_timing.tcl`` and
``constraints/fpc_top_pretree.sdc``. r08 differs from r06 in its grid, in the router's noise
cure (off) and in the flow's setup margin of 15 ps, which the view's repair now takes too.
``make fpc_top-timing STAGE=3_place`` against the whole sign-off's slack group of r08
(``build/signoff/fpc_top_r08_timing``), setup at SS:

===================================  ===============  ==============  ==========
Group                                Placed view      Routed r08      Off by
===================================  ===============  ==============  ==========
core_clk                             -5.4 ps          +41.2 ps        46.6 ps
Reset bounds into ``u_port*/rst_n``  -63.2 ps         +42.9 ps        106.1 ps
===================================  ===============  ==============  ==========

On r08 the view reads 6.3% of the period under the routed core_clk slack, against 0.3% on r06,
and so misses the 5% aim. Without the flow's margin in the view's repair it read -30.5 ps.
The reset bounds are the worst end of the view. The repair of the placed copy does not
rebuild the 20-buffer ``rst_n`` net to the partitions, which the repair after the tree does,
and that gap alone is 106 ps. The view therefore still ranks ideas on core_clk paths to
within about 50 ps, and not on the reset bounds. The latency offsets were not measured again
on r08's tree.
