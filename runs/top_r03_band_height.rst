fpc_top r03: the middle band's height
=====================================

Cause
-----

With each bank's SRAMs together (r02), the first global route of the 432 x 270 um die did not
converge. It started with 101,000 tracks of overflow and still had about 101,000 after eight
extra passes. Nearly all of it was horizontal and in the band between x = 144 and 324 um,
around the crossbar:

.. code-block:: text

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Congestion
   M2        785804   249339      31.73%       4 /  0 / 13920
   M4        856657   419783      49.00%       3 /  0 / 16513
   M6        669334   276896      41.37%       3 /  0 / 18814
   GRT-9011 Tightest area (270.2, 156.2) um: 142% of what detailed routing can fill

The top has only M7 over a partition, and M7 runs north and south, so every route from west
to east passes through the band. At the crossbar about 2,600 routes cross a line across the
band, and the 42.66 um band held about 1,800 tracks with a quarter of each layer held back.

Fix
---

- The die grew to 464 x 290 um (still 1.6:1), which gives the band 62.66 um. The keep-out grew
  with it to 73.44 um, and the M6 strap pitch became 8 um to keep a pair in each edge strip.
- Global routing holds back 10% of each layer (``global_route.tcl``) while placement keeps the
  platform's 25%, and the placement density target fell from 0.60 to 0.50 to spread the
  crossbar.

Results
-------

Global route after the tree. The RTL moved on between the runs, so each column has its own
netlist:

=========================  ==============  ==============  ==================
Setting                     432 x 270       464 x 290       464 x 290, 10%,
                            25%, 0.60       25%, 0.60       density 0.50
=========================  ==============  ==============  ==================
overflow, first routes      146,921         75,326          30,195
overflow, last pass         about 101,000   12,555          16
=========================  ==============  ==============  ==================

The first run was stopped after eight passes and the second after fifteen. The 16 tracks
that stay over capacity lie in 14 gcells, by one or two tracks each, at the corners of column 1,
at the keep-out's south-west corner and at two pins of ``u_port2``. Holding back 7% or 5%
left 7 and 9. Detailed routing closed them (r04).
