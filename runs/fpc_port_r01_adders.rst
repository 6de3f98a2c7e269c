fpc_port r01: full adders off the receive paths
===============================================

Cause
-----

At placement 76 rx_hi endpoints failed by up to 69.5 ps. Every one ran from the flit
register through three ``FAx1`` cells into the capture length. Synthesis maps the CRC's
three-input XORs onto the full adder's sum output, and at SS each stage costs 110 to 190 ps:

.. code-block:: text

   1   4.1  196.4  186.3   698.3 v _32044_/SN (FAx1_ASAP7_75t_R)
   1   1.6   94.6  138.8   837.0 v _32045_/SN (FAx1_ASAP7_75t_R)
   1   1.5   82.7  112.3   949.3 v _32046_/SN (FAx1_ASAP7_75t_R)
                                 -69.5  slack (VIOLATED)

The worst path of all was ``scan_out[1]`` at -377.7 ps. The flow constraints bound rx_hi to
rx_lo at 1280 ps, and that bound also covers a path from an rx_hi flop to the rx_lo output delay
of ``scan_out[1]`` (1536 ps), which cannot be met. The clock groups of the flow mode do not
remove it.

Fix
---

- ``FAx1*`` joins the barred cells of synthesis and placement. The half adder was already barred
  under ``*xp*``.
- The runs used a run-time copy of the flow constraints that adds false paths between each pair
  of the three receive clocks, which outrank the bound. The same change is needed in
  ``constraints/fpc_port_flow.sdc``.

No RTL was changed.

Results
-------

======================  ===========  ===========
Placement, SS, ideal     before       after
======================  ===========  ===========
core_clk setup (ps)      +117.4       +125.6
rx_hi setup (ps)         -69.5        +11.5
rx_lo setup (ps)         +827.3       +712.6
scan_clk setup (ps)      +1358.3      +1513.0
all groups setup (ps)    -377.7       +11.5
hold, fast (ps)          -6.7         -9.6
cells after synthesis    27,419       28,515
======================  ===========  ===========

Hold at placement is left to the repair after the clock tree. The SLVT share after placement
was 2.1% of cells.
