fpc_port r03: global route overflow from the scan order
=======================================================

Cause
-----

The first global route overflowed on 64% of the die, mostly on the vertical layers:

.. code-block:: text

   M3              282417        299599          106.08%
   M5              206662        228363          110.50%
   Total          1003525        817131           81.43%

Wire length after global placement was 137,205 um, and 362,605 um after detailed placement.
The vertical part alone was 291,476 um. The scan stitch sorts its flops with a chain of stable
sorts, and the key for x was applied after the key for the position along the column. Within
each column the flops were then taken in x order, so consecutive flops jumped over the whole
height of the partition.

Fix
---

The sort keys in ``scan_stitch.tcl`` now run from the least significant (x) to the most
significant (clock edge), so each column is walked along its length.

Results
-------

=======================  ===========  ===========
Global route              before       after
=======================  ===========  ===========
HPWL after placement      362,605 um   143,498 um
routed wire               569,502 um   249,132 um
overflow (tracks)         122,398      0
M3 / M5 use               106% / 110%  35% / 27%
rx_hi setup at placement  +11.5 ps     +72.0 ps
=======================  ===========  ===========
