fpc_port r08: a leaf buffer for each register file
===================================================

Cause
-----

In r06 sign-off failed the clock slew at TT on 82 of 6,316 clock pins, at 68.5 ps against
60 ps. They were the sinks of the two leaf nets that also carried the register files' clock
pins. Each register file has a read and a write clock pin of 25 fF, which together load a leaf
about as much as its 64 flops, and the leaf buffers were sized before the pins joined them.

Fix
---

``post_cts.tcl`` no longer puts the register file clock pins on a flop leaf. Each register
file gets a buffer of its own beside its clock pins, of the same cell as the leaf buffer of the
nearest flop that shared its clock, and fed from the net that drives that leaf buffer. The
register file is then clocked at the same tree level as the flops around it. The layout was
rebuilt from the committed files, with this change and the scan_out port buffers of r07.

.. code-block:: text

   u_flitbuf.u_ram0.u_macro on sram_clock_buffer_0 (BUFx12f_ASAP7_75t_L) from clknet_4_9__f__06445_,
     above the leaf of u_flitbuf.cap_read_data\[6\]$_DFFE_PP_, 6.5 um away
   u_flitbuf.u_ram1.u_macro on sram_clock_buffer_1 (BUFx12f_ASAP7_75t_L) from clknet_4_5__f__06445_,
     above the leaf of u_evfifo.entries\[1\]\[86\]$_DFFE_PP_, 4.9 um away

Results
-------

Sign-off with ``--only slack,electrical,clocks,sdc,constrained,exceptions``:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 312 s
   PASS  slack        63 of 63 items passed, 314 s
   PASS  clocks       24 of 24 items passed, 770 s
   PASS  constrained  26 of 26 items passed, 770 s
   PASS  exceptions   3 of 3 items passed, 771 s
   PASS  sdc          32 of 32 items passed, 771 s
   slew/func100/TT  28.669 ps (at most 60)

=============================  ===========  ===========
Sign-off                        r06          r08
=============================  ===========  ===========
clock slew at TT (ps)           68.5         28.7
clock pins over 60 ps           82           0
setup, SS (ps)                  +39.1        +43.0
hold, SS (ps)                   +35.9        +39.1
hold, FF (ps)                   +13.8        +13.8
port skew, rx_hi at SS (ps)     2.0          3.6
ports without a buffer          2            0
router violations               0            0
design area (um2)               5,790        5,816
=============================  ===========  ===========

The slack figures are the same in all three modes. Paths that touch the register files are
estimates, since their timing view is typical only.
