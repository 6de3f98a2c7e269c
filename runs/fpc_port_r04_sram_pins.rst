fpc_port r04: router violations at the register file pins
=========================================================

Cause
-----

Detailed routing stopped with 717 violations, every one within 0.1 um of the west edge of a
register file (x = 69.55 um):

.. code-block:: text

   Viol/Layer          M2     M4     M5     V5     M6
   eolKeepOut           4    102     48      0      4
   Metal Spacing        0    344      5      0      0
   Short                0    156     21      0      2

The macro's signal pins are 0.024 um squares on M4 at x = 0 to 0.024. Its M4 supply bars start
at x = 0.048 and its M4 blockage at 0.1, and many pins lie level with a bar. Any wire or via
that ends on such a pin comes within the M4 spacing of the bar or the blockage. A halo of
4.32 um in place of 2.16 um and off-track routing changed nothing (723 and 709 violations).

Fix
---

The flow reads a run-time copy of the register file's LEF, written by ``macro_lef.py``, in which
the M4 supply bars and the M4 blockage start 0.3 um inside the macro. The pins and every other
shape are unchanged. The macro is a model without layout, so no drawn shape moves, but the
copy must be named to sign-off as the macro's LEF, and the top needs the same copy for its
register files.

Results
-------

=====================  ===========  ===========
Detailed route          before       after
=====================  ===========  ===========
violations              717          0
setup, flow (ps)        n/a          +39.4
hold, flow (ps)         n/a          +14.2
design area (um2)       5,824        5,790
=====================  ===========  ===========

The halo of 4.32 um was kept. Whether 2.16 um also routes clean with the LEF copy was not tried.
