Release 1.0: cells added by the flow at both levels
===================================================

Release 1.1 recovers area that the flow adds to both levels. Before any change we counted
what the release 1.0 layouts hold, by cause and by the paths that the added buffers serve.
Every figure below comes from the release 1.0 build (the clean-clone ``make release`` of
4f6b12c, whose flow folders we kept), read with:

.. code-block:: text

   make fpc_port-cell-growth LAYOUT_DIR=<release build>/fpc_port NUM_CORES=4
   make fpc_top-cell-growth LAYOUT_DIR=<release build>/fpc_top NUM_CORES=4
   make LEVEL-run SCRIPT=scripts/growth_paths.tcl BUILD_DIR=<release build> FPC_GROWTH_OUT=LEVEL.tsv
   python3 scripts/growth_tables.py LEVEL.tsv

``scripts/growth_paths.tcl`` loads the finished level in the layout tool with the flow's
libraries, both corners, the flow's SDC and the flow's own SPEF of the routed wires. For each
chain of hold buffers it takes the pins that the chain feeds and each pin's worst hold path
at either corner. A chain into a gate is judged by the worst hold path through that pin. The
capture clock of that path gives the mode (``scan_clk`` is shift, every other clock is
functional, since the flow times all modes in one SDC). For each timing buffer it takes the
worst setup path through the buffer's output at the slow corner.

Partition
---------

The partition adds 4,977 cells to the 28,358 that synthesis gives, not counting 1,281 taps
and endcaps and 25,472 fill and decap cells.

==============================  ================================  ========
Cause                           Stage                             Cells
==============================  ================================  ========
Hold buffers                    repair after the tree             1,875
                                repair at global route            726
Timing buffers                  timed global placement            1,806
                                repair after the tree             121 (153 removed)
Port buffers                    global placement                  370
Clock tree and SRAM leaves      tree                              182
Tie cells                       floorplan                         131 (after removals)
Slew, load and length           placement and global route        2
Synthesized cells removed       placement and tree                -83
**Total added**                                                   **4,977**
==============================  ================================  ========

The route repair's noise cure, which added 16,580 buffers at the top, added none here: the
design repair at global route inserted no buffer in the partition. The two large causes are
hold (2,601) and the timing buffers of timed global placement (1,774 left after routing).

Hold buffers by what they feed and by the hold that they repair:

=======================  ========  ====================  ========
Pin fed                  Buffers   Mode and corner       Buffers
=======================  ========  ====================  ========
D of a flop              879       functional, fast      2,313
input of a gate          1,542     shift, fast           288
SRAM pin                 54
SI of a scan flop        181
D and a gate             2
=======================  ========  ====================  ========

Most of the gate inputs lie on the SerDes inputs (``sd_flit``, ``sd_ltp_crc``,
``sd_ltp_seq``) on their way to ``u_ltp``. Their window of 5% of the receive period less
20 ps is counted from the receive clock pin, while the capturing flops sit about 150 ps down
the receive tree at the fast corner. No hold buffer repairs the slow corner.

All 1,774 timing buffers serve paths with more than 100 ps of setup slack at the slow corner
after routing, and 1,773 of them more than 200 ps.

Top
---

The top adds 29,208 cells to the 68,927 that synthesis gives, not counting 6,690 taps and
endcaps and 168,516 fill and decap cells, for 98,135 own placed cells.

==============================  ================================  ========
Cause                           Stage                             Cells
==============================  ================================  ========
Hold buffers                    repair after the tree             9,216
                                repair at global route            7,896
Timing buffers                  timed global placement            8,582
                                repair after the tree             371 (1,319 removed)
Port buffers                    global placement                  1,850
Clock tree and SRAM leaves      tree                              1,804
Tie cells                       floorplan                         923 (after removals)
Rebuilt logic                   repairs                           114
Slew, load and length           placement and global route        72
Synthesized cells removed       placement, tree and route         -296
**Total added**                                                   **29,208**
==============================  ================================  ========

Hold buffers by what they feed and by the hold that they repair (16 buffers lead only to
ports and are not in the right-hand table):

=======================  ========  ====================  ========
Pin fed                  Buffers   Mode and corner       Buffers
=======================  ========  ====================  ========
SI of a scan flop        10,150    functional, fast      8,598
D of a flop              3,267     shift, fast           8,498
input of a gate          3,609
SI and a gate            483
D and a gate             1,564
D and SI                 3
=======================  ========  ====================  ========

Of the shift-mode buffers on D pins, 3,065 sit in ``u_xbar`` in front of the flops that take
the partitions' event outputs. There the partition's timing view starts its ``ev_data`` arcs
at the partition's ``scan_clk`` pin, because the flow SDC that writes the views puts
``scan_clk`` on both the ``scan_clk`` and the ``core_clk`` pins. At the top the ``scan_clk``
pin is reached about 150 ps before the ``core_clk`` pin, which is behind the test mux and the
tree, so the top pads hold for a launch that comes that much too early.

Of the 7,629 timing buffers left after routing, 7,616 serve paths with more than 200 ps of
setup slack at the slow corner, and none serves a path under 50 ps.

Scan chains
-----------

The chains are stitched by location after global placement, one root a chain, before the
tree exists. The partition's chains hold 219 flops (``core_clk``) and 6,089 (receive tree),
and the top's own chains 6,608, 6,608, 6,609 (``core_clk``) and 114 (``pclk``). A chain's
neighbours in that order often lie on different clock leaves, and every such link is a hold
path across the tree's skew, which is why SI pins take 10,150 of the top's hold buffers.

What follows for release 1.1
----------------------------

- Stitch the chains again after the tree, by clock leaf, in balanced lengths, with a lockup
  latch where a chain crosses trees.
- Write the partition's timing views with ``scan_clk`` on its own pin.
- Let timed global placement weight nets without keeping its buffers, so that the repairs
  after the tree add only what the placed and routed paths need.
- Let hold repair use the kit's delay cells (HB1xp67 to HB4xp67), which the bar on all
  reduced-drive cells kept out.
- Derive the hold margin from the measured spread between the flow's and sign-off's slack
  (runs/hold_margin.rst) in place of a flat 15 ps.

What was not read: the leakage and switching power of the added cells by cause, and the
partition's buffers by net (only the top's design repair at global route was traced to nets
in release 1.0).
