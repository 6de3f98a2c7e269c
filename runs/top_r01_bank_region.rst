fpc_top r01: an inclusive region for the bank registers
=======================================================

Cause
-----

After the first placement the banks' registers were spread far from their SRAMs. Bank 3's
registers had a median x of 285 um, while its SRAMs stand west of x = 182 um. The record
ports on the east edge pull each bank's last stage that way.

Trial
-----

The registers of ``u_bank*`` (9,848 cells, found by name) were put into one inclusive region
over the column between partition columns 0 and 1 and the band's west half up to the die's
centre. The APB completer's registers got a second region at the band's east end. Synthesis
flattens the design, so the combinational cells have no unit name and stayed out of the
regions.

Result
------

The placer placed the regions apart from the rest, and the unnamed logic of the banks ended
up across the whole die, much of it in the edge strips:

.. code-block:: text

   Startpoint: u_bank1.s3_tag[9]$_DFF_P_     (158.9, 261.4)
     _078842_/Y (XOR2x1)   538.1 ps          ( 64.3, 154.7)
     _078850_/Y (NOR2x1)   468.4 ps          (204.7, 268.1)
     _094048_/Y (AND5x2)   248.3 ps          (268.8, 148.5)
   Endpoint: u_bank1.s4_context[6]$_DFF_P_   (159.9, 226.3)
                            -5178.3   slack (VIOLATED)

=====================  ==============  ================
Placement, SS           no region       bank region
=====================  ==============  ================
core_clk WNS (ps)       -276            -5,178
core_clk TNS (ps)       -98,240         -15,528,703
=====================  ==============  ================

The figures without a region are from the placement before this change, on an earlier
netlist. The gap is far larger than the netlist's share of it. The regions were removed.
The banks are now kept beside their SRAMs by moving the SRAMs (r02).
