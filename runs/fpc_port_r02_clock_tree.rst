fpc_port r02: clock trees and the post-tree constraints
=======================================================

Cause
-----

Two faults showed in the first tree run.

- The two register files were built onto a macro tree of their own, ahead of the flops around
  them.
- ``scan_in[1]`` failed hold at FF by 20.2 ps after 1,740 hold buffers, and the buffers then
  took its setup. The post-tree step reads the constraints again, and their scan port delays are
  added per clock against a reference pin. The ideal delays of placement stayed beside them, so
  the flop was timed against an input at time zero with the full 173 ps of insertion.

Fix
---

- ``sram_clock_detach.tcl`` takes the register files' clock pins off their net before the tree,
  and ``post_cts.tcl`` puts each on the leaf net of the nearest flop that shared it (4 to 5 um
  away).
- ``post_cts.tcl`` removes every port delay of each clock before it reads the constraints.
- The tree uses LVT ``BUFx12f``, ``BUFx8`` and ``BUFx4f`` on M5 wire values, with its skew
  bounded to 40 ps.

Results
-------

Tree figures from the tree's own report, SS, placement wires:

============  ============  ==========
Clock          insertion     skew
============  ============  ==========
core_clk       64.5-66.5     2.0
rx_hi          265.9-269.6   3.7
rx_lo          up to 284.8   (see below)
============  ============  ==========

The rx_lo figure of 97.6 to 284.8 ps covers its two select synchronisers, which sit on the pin
ahead of the mux, together with the path through the mux into the shared tree.

=====================  ===========  ===========
After the tree, SS/FF   before       after
=====================  ===========  ===========
setup, all (ps)         +8.6         +21.6
rx_hi setup (ps)        +8.6         +11.4
hold, FF (ps)           -20.2        +15.0
hold buffers            1,740        1,937
=====================  ===========  ===========
