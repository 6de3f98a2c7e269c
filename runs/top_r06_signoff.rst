fpc_top r06: whole sign-off of the routed top
=============================================

r06 is the top laid out again after the reset synchronisers' scan bypass was built from kit
cells (commit ``72a9944``), on the partition's views of r10. The flow's last report read
+5.4 ps setup and +6.6 ps hold with no router violations. The whole run:

.. code-block:: text

   signoff run signoff/fpc_top.toml -j 12 --record --out build/signoff/fpc_top

It started on commit ``826809d`` and took 77 minutes. Two earlier whole runs of the same
database were stopped once they had shown a fault of the configuration or the bench:

- The first read the kit's register file LEF, not the flow's run-time copy with the supply
  bars cut back from the pins. LVS traced VDD and VSS each to three nets at the west edges of
  the register files. With the copy named in ``signoff/fpc_top.toml`` LVS passes
  (``build/signoff/lead_lvs_r06``).
- The second ran ``gatesim`` with the old top bench. From random starts ``rst_n`` was low at
  time zero without a falling edge, so a receive reset synchroniser whose clock the mux held
  off kept its random start and the port's counters were never cleared. The bench now gives
  every reset input a falling edge. The design was not at fault.

Verdict
-------

.. code-block:: text

   SIGNOFF FAIL fpc_top (not signed off): 27 passed; failed: mutants; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The mutants were listed in the pending list after the run, so the same results now read as
open, not failed. ``levels`` found the partition's run of r10 (``SIGNOFF PASS``) on the same
GDS and RTL. ``record`` wrote the top's 17 figures to ``runs/signoff.csv``.

Results
-------

=========================  ==========================================================
Check                       Figure
=========================  ==========================================================
slack, setup at SS          +13.2 ps, ``u_xbar.g_bank[1].grant[0]`` to ``held_stamp[5]``
slack, hold at FF           +5.6 ps
slack, record outputs       +95.6 ps setup on ``rec0_data[104]`` against the 295 ps budget
clocks, slew at TT          30.9 ps (at most 60), 0 of 19,943 pins over
clocks, port skew           27.2 ps on core_clk (at most 37), 0.8 ps on pclk
electrical                  0 pins over slew or capacitance at any corner
crossings                   13 of 13 items, no unlisted crossing in func100 or func50
power                       389.8 mW on ``test=workload`` at TT, func100, partitions included
ir                          6.04% on VDD and 5.87% on VSS (at most 2%), open
routing                     0 violations, 0 opens in 115,786 nets, 0 shorts
lvs                         0 opens or shorts, 0 of 1,896 ports without a label
drc                         258 rules on 273 of 1,363 windows, none broken beyond the stock 16
gatesim                     18 of 18 items, every run from three random starts and all ones
coverage                    99.3% of lines, 99.3% of branches
mutants                     25 of 30 (83.3%, at least 85), control 16 of 20 (80%)
size                        69,013 cells of the top's own, 70,000 planned
=========================  ==========================================================

Setup and hold pass in func100, func50 and shift at SS, TT and FF.

.. code-block:: text

   PASS  slack        63 of 63 items passed, 689 s
   PASS  clocks       21 of 21 items passed, 2990 s
   FAIL  mutants      1 of 2 items passed, 3806 s
           fail all: 83.333 % (at least 85), 25 of 30 caught
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 6.0361 % (at most 2), 42.3 mV at u_bank1.u_seq0.u_macro (152.662, 224.304)
           fail drop/VSS: 5.8694 % (at most 2), 41.1 mV at u_bank2.u_seq0.u_macro (87.43, 64.08)

Static drop
-----------

The drop is worst on the register files of the banks. Each draws 7.4 mW in the workload by
the kit's Liberty, against the 3 mW that the requirements assume for a 128x64 macro, and the
16 SRAMs of the banks take 89 mW of the top's own 129 mW in a column 133 um wide. Cells in
that column drop 3 to 5%, and the register file nodes about 18 mV more than the cells beside
them. Away from the banks the top's cells drop 0.6 to 1.4%.

We tried a denser grid on r06 in a separate build: M6 at a 4 um pitch in place of 8 um, and
M8 and M9 straps 2 um wide (the layers' widest) every 10.8 um in place of 1.6 um every
21.6 um. M6 straps then took too many tracks over the banks, and global routing ended with an
overflow of 147 and detailed routing with 69 violations, so the trial was not signed off. The
next step is a grid of the SRAMs' own on M6 and M7 over the macros only, with the wider M8 and
M9, which leaves the channels between the macros to the signals. The feed points stay the
bumps of ``scripts/power_sources.py``.

Surviving mutants
-----------------

- 16 flips bit 28 of an expected-sequence word. Sequences are 16 bits, so bits 63:16 are
  written as zero and never read.
- 17 holds the receive reset bypass's inverter input at 0 in port 7. The AO22 then passes
  stage 2 or the reset pin, and stage 2 is cleared by the same reset, so no output differs.
- 22 holds bit 19 of the core time at 0, which takes 2^19 core cycles to show, beyond the
  bench's 40 s.
- 25 sits on a write-queue path of the flit buffer that legal traffic did not reach in four
  preempted captures of port 7. It is not proved unreachable.
- 27 needs a store to bank 0, set 157, way 1 in the age tick's own cycle. The specification
  does not fix the tick's phase after ``AGE_CTRL`` is written, so the bench cannot aim at it.

Project checks on r06 and r10
-----------------------------

``make checks`` on both routed levels, with the partition's figures added behind each of its
pins at the top:

================================  ===============  ===============  ==========
Figure (SS)                       func100          func50           Limit
================================  ===============  ===============  ==========
core_clk insertion                391.5 ps         391.5 ps         650 ps
core_clk skew across levels       71.9 ps          71.9 ps          120 ps
core_clk skew in a partition      3.8 ps           3.8 ps           60 ps
Receive insertion                 282.9 ps         286.2 ps         380 ps
Receive skew                      18.9 ps          18.9 ps          60 ps
Scan shift                        20 chains pass, longest 6,609 flops
SLVT share                        1.8% partition, 12.4% of the top's own, 5.0% of the block
================================  ===============  ===============  ==========

The early sign-off of both placed levels passed ``constrained``, ``exceptions`` and ``sdc``
in all three modes (``make early``).

Not checked
-----------

- Paths, power and drop at the SRAMs rest on their typical views and LEF pins.
- DRC ran on 273 of the top's 1,363 windows.
- Flat timing is recorded in ``runs/flat_timing.rst``. The top's own run times the
  partitions by their views.
