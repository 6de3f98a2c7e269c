fpc_top r02: each bank's four SRAMs together
============================================

Cause
-----

The first floorplan put all eight 256x64 ways in the north gap above the keep-out and all
eight 128x64 sequence tables in the strip west of it. A bank reads both kinds in one stage,
so its logic spread over the 150 to 200 um between them. At placement the worst core_clk
paths were wire inside one bank:

.. code-block:: text

   Startpoint: u_bank3.s2_seq[9]$_DFF_P_
     rebuffer3143 ... rebuffer10846 (6 buffers)   481.7
     _104807_/Y (AND2x2_ASAP7_75t_SL)            1073.7
   Endpoint: u_bank3.s3_duplicate$_SDFF_PP0_
                            -416.7   slack (VIOLATED)

Fix
---

- Banks 0 and 1 take the west and east halves of the north gap, with their ways at the top and
  their tables under them, each pair facing across the channel that holds the logic.
- Banks 2 and 3 put their ways in the pocket south of the keep-out, which keeps its rows again,
  and their tables in the strip west of the keep-out, directly above bank 2's ways.
- The test muxes ``u_core_clk_mux`` and ``u_pclk_mux`` are moved next to their clock pins
  after global placement and stay there.

Results
-------

Placement parasitics, SS, flow constraints with the two workarounds of the top's run notes
(``scan_mode`` through the clock muxes, and the odd scan outputs against the receive clocks):

=====================  ==============  ==============
Placement, SS           r01 floorplan   r02 floorplan
=====================  ==============  ==============
core_clk WNS (ps)       -416.7          -177.5
core_clk TNS (ps)       -128,497        -15,235
failing endpoints       2,683           369
bank 0 register span    x 60 to 398     x 94 to 367
bank 2 register span    y 101 to 172    y 29 to 146
=====================  ==============  ==============

The RTL of the banks changed between the two runs (2,462 to 2,603 registers a bank), so part of
the gain is not the floorplan's. The worst path after the change is
``u_bank0.rec_data[53]`` to ``rec0_data[53]``, 320 um from bank 0 to the east edge. The
register spans are the 10th to 90th percentiles of the registers' places.
