Release 1.2, step 1: SRAM clock gates
=====================================

Release 1.2 gates every SRAM clock on its access (FPC specification, Release 1.2). This first
step closes the gated design at both levels under the current lock and measures each SRAM's
gated charge. The locked macro power is raised from these figures in the next step, so the IR
drop figures below are charged below the assumption of 3 mW a register file and 4 mW a
256x64 RAM. Release 1.1 (commit ``ea23070``) stays declared.

Sign-off of the step
--------------------

One ``make signoff`` in a clean clone of ``00f074c``, with ``build`` linked to an empty folder,
stands behind this step. Its first invocation rebuilt both levels to GDS and signed off the
partition, and then its top run was killed after 20 minutes by the kernel's out-of-memory
killer, while we ran a clock-tree session of a trial beside it. ``make signoff`` was invoked
once more in the same clone: every layout stage found its inputs unchanged and was kept, and
both sign-off runs, the project's checks, the 1.1 targets and the SRAM gate measurement ran in
full. It ended with exit 0 after 4,384 s:

.. code-block:: text

   SIGNOFF PASS fpc_port: 28 passed; not applicable: frozen, antenna, levels, goals, faults, record
   SIGNOFF PASS fpc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SRAM GATES PASS: 56 of 56 pins gated, worst open over access +0.00 points, block 162.9 mW
   sign-off runs: fpc_port exit 0, fpc_top exit 0; project checks exit 0

Both runs used signoff 1.6d with ``--record``, which wrote ``runs/signoff.csv`` (committed as
``3b3f894``). From their ``report.json``:

.. code-block:: text

   fpc_port  setup/func100/SS  0.097538 ns, u_pstat.counters[0][1] to u_pstat.counters[0][30]
   fpc_port  setup (worst)     0.053839 ns, shift at SS
   fpc_port  hold (worst)      0.008933 ns, func100 at FF
   fpc_port  drop/VDD          0.23071 % (at most 0.5), 1.61 mV at clkbuf_3_1__f__06445_
   fpc_port  drop/VSS          0.23814 % (at most 0.5), 1.67 mV at clkbuf_leaf_2_core_clk
   fpc_top   setup/func100/SS  0.018536 ns, u_bank0.s2_seq[0] to u_bank0.u_seq1.u_macro/wdata_in[1]
   fpc_top   hold/func100/FF   0.013947 ns, u_bank1.s4_lane[0] to u_bank1.s5_data[21]
   fpc_top   drop/VDD          0.78114 % (at most 2.5), 5.47 mV at sram_clock_buffer_8
   fpc_top   drop/VSS          0.84457 % (at most 2.5), 5.91 mV at sram_clock_buffer_8
   fpc_top   slew/func100/TT   29.211 ps (at most 60); 0 of 19944 pins over
   fpc_top   power             166.1 mW on the run test=workload, mode func100, corner TT

The IR figures are charged below the assumption: every SRAM of both levels charges less than
3 mW (register file) or 4 mW (256x64 RAM) with the macro power that the lock now adds.

SRAM gates, charge and power
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From ``make sram-gates`` in the same run (``scripts/sram_gates.py``). The partition's figures
are under its own workload ``test=b2b``, the top's under ``test=workload``. The open share is a
gated pin's toggle rate over that of the clock at its gate. The access share is the enable's
time high over the time its clock runs. The partition's receive clock runs 93.2% of its run,
because the mux starts it after reset.

SRAM clock pins of this step, with the open share of each gate against the share of cycles with an access on its pin:

========  =============================  ===================  ====================  ======  ======  =============  ============  ========  =============
Level     Pin                            Gate                 Clock at gate         Open %  Enable  Enable high %  Clock runs %  Access %  Open - access
========  =============================  ===================  ====================  ======  ======  =============  ============  ========  =============
fpc_port  u_flitbuf.u_ram0.u_macro/wclk  ICGx8DC_ASAP7_75t_L  rx_hi/rx_lo/scan_clk  54.51   wen_in  50.82          93.22         54.51     -0.00
fpc_port  u_flitbuf.u_ram0.u_macro/rclk  ICGx8DC_ASAP7_75t_L  rx_hi/rx_lo/scan_clk  0.00    ren_in  0.00           93.22         0.00      +0.00
fpc_port  u_flitbuf.u_ram1.u_macro/wclk  ICGx8DC_ASAP7_75t_L  rx_hi/rx_lo/scan_clk  54.33   wen_in  50.65          93.22         54.33     -0.00
fpc_port  u_flitbuf.u_ram1.u_macro/rclk  ICGx8DC_ASAP7_75t_L  rx_hi/rx_lo/scan_clk  0.00    ren_in  0.00           93.22         0.00      +0.00
fpc_top   u_bank0.u_seq0.u_macro/wclk    ICGx8DC_ASAP7_75t_L  core_clk/scan_clk     9.46    wen_in  9.46           100.00        9.46      +0.00
fpc_top   u_bank0.u_seq0.u_macro/rclk    ICGx8DC_ASAP7_75t_L  core_clk/scan_clk     9.46    ren_in  9.46           100.00        9.46      +0.00
fpc_top   u_bank0.u_seq1.u_macro/wclk    ICGx8DC_ASAP7_75t_L  core_clk/scan_clk     9.39    wen_in  9.39           100.00        9.39      +0.00
fpc_top   u_bank0.u_seq1.u_macro/rclk    ICGx8DC_ASAP7_75t_L  core_clk/scan_clk     9.39    ren_in  9.39           100.00        9.39      +0.00
fpc_top   u_bank0.u_way0.u_macro/clk     ICGx8DC_ASAP7_75t_L  core_clk/scan_clk     37.70   ce_in   37.70          100.00        37.70     +0.00
fpc_top   u_bank0.u_way1.u_macro/clk     ICGx8DC_ASAP7_75t_L  core_clk/scan_clk     18.85   ce_in   18.85          100.00        18.85     +0.00
fpc_top   u_bank1.u_seq0.u_macro/wclk    ICGx8DC_ASAP7_75t_L  core_clk/scan_clk     9.65    wen_in  9.65           100.00        9.65      +0.00
fpc_top   u_bank1.u_seq0.u_macro/rclk    ICGx8DC_ASAP7_75t_L  core_clk/scan_clk     9.65    ren_in  9.65           100.00        9.65      -0.00
fpc_top   u_bank1.u_seq1.u_macro/wclk    ICGx8DC_ASAP7_75t_L  core_clk/scan_clk     9.55    wen_in  9.55           100.00        9.55      +0.00
fpc_top   u_bank1.u_seq1.u_macro/rclk    ICGx8DC_ASAP7_75t_L  core_clk/scan_clk     9.55    ren_in  9.55           100.00        9.55      +0.00
fpc_top   u_bank1.u_way0.u_macro/clk     ICGx8DC_ASAP7_75t_L  core_clk/scan_clk     38.41   ce_in   38.41          100.00        38.41     +0.00
fpc_top   u_bank1.u_way1.u_macro/clk     ICGx8DC_ASAP7_75t_L  core_clk/scan_clk     19.20   ce_in   19.20          100.00        19.20     +0.00
fpc_top   u_bank2.u_seq0.u_macro/wclk    ICGx8DC_ASAP7_75t_L  core_clk/scan_clk     9.45    wen_in  9.45           100.00        9.45      +0.00
fpc_top   u_bank2.u_seq0.u_macro/rclk    ICGx8DC_ASAP7_75t_L  core_clk/scan_clk     9.45    ren_in  9.45           100.00        9.45      +0.00
fpc_top   u_bank2.u_seq1.u_macro/wclk    ICGx8DC_ASAP7_75t_L  core_clk/scan_clk     9.62    wen_in  9.62           100.00        9.62      +0.00
fpc_top   u_bank2.u_seq1.u_macro/rclk    ICGx8DC_ASAP7_75t_L  core_clk/scan_clk     9.62    ren_in  9.62           100.00        9.62      +0.00
fpc_top   u_bank2.u_way0.u_macro/clk     ICGx8DC_ASAP7_75t_L  core_clk/scan_clk     38.14   ce_in   38.14          100.00        38.14     +0.00
fpc_top   u_bank2.u_way1.u_macro/clk     ICGx8DC_ASAP7_75t_L  core_clk/scan_clk     19.07   ce_in   19.07          100.00        19.07     +0.00
fpc_top   u_bank3.u_seq0.u_macro/wclk    ICGx8DC_ASAP7_75t_L  core_clk/scan_clk     9.46    wen_in  9.46           100.00        9.46      +0.00
fpc_top   u_bank3.u_seq0.u_macro/rclk    ICGx8DC_ASAP7_75t_L  core_clk/scan_clk     9.46    ren_in  9.46           100.00        9.46      +0.00
fpc_top   u_bank3.u_seq1.u_macro/wclk    ICGx8DC_ASAP7_75t_L  core_clk/scan_clk     9.42    wen_in  9.42           100.00        9.42      +0.00
fpc_top   u_bank3.u_seq1.u_macro/rclk    ICGx8DC_ASAP7_75t_L  core_clk/scan_clk     9.42    ren_in  9.42           100.00        9.42      +0.00
fpc_top   u_bank3.u_way0.u_macro/clk     ICGx8DC_ASAP7_75t_L  core_clk/scan_clk     37.76   ce_in   37.76          100.00        37.76     +0.00
fpc_top   u_bank3.u_way1.u_macro/clk     ICGx8DC_ASAP7_75t_L  core_clk/scan_clk     18.88   ce_in   18.88          100.00        18.88     +0.00
========  =============================  ===================  ====================  ======  ======  =============  ============  ========  =============

56 of 56 SRAM clock pins of the block are behind a gate on a clock tree (the partition's 4 counted 8 times). Limits: open at most 5 points over access, and at most 0.5 points under it beyond the time in which the gate's clock is stopped.

Liberty charge of each SRAM at TT (power/instances.tsv), the macro power that the limits add, and the charge that static drop takes:

========  ========================  ==================  ===========  ============  ==========  ==========  ========  =============  ==========
Level     Instance                  Master              Internal mW  Switching mW  Leakage mW  Liberty mW  Added mW  Drop takes mW  Assumed mW
========  ========================  ==================  ===========  ============  ==========  ==========  ========  =============  ==========
fpc_port  u_flitbuf.u_ram0.u_macro  fakeregfile_128x64  1.068        0.0000        0.129       1.197       0.00      1.197          3.00
fpc_port  u_flitbuf.u_ram1.u_macro  fakeregfile_128x64  1.065        0.0000        0.129       1.194       0.00      1.194          3.00
fpc_top   u_bank0.u_seq0.u_macro    fakeregfile_128x64  0.693        0.0016        0.129       0.823       0.00      0.823          3.00
fpc_top   u_bank0.u_seq1.u_macro    fakeregfile_128x64  0.688        0.0002        0.129       0.817       0.00      0.817          3.00
fpc_top   u_bank0.u_way0.u_macro    fakeram_256x64      1.376        0.0075        0.129       1.512       0.40      1.912          4.00
fpc_top   u_bank0.u_way1.u_macro    fakeram_256x64      0.692        0.0000        0.129       0.821       0.40      1.221          4.00
fpc_top   u_bank1.u_seq0.u_macro    fakeregfile_128x64  0.706        0.0018        0.129       0.837       0.00      0.837          3.00
fpc_top   u_bank1.u_seq1.u_macro    fakeregfile_128x64  0.700        0.0002        0.129       0.829       0.00      0.829          3.00
fpc_top   u_bank1.u_way0.u_macro    fakeram_256x64      1.401        0.0087        0.129       1.538       0.40      1.938          4.00
fpc_top   u_bank1.u_way1.u_macro    fakeram_256x64      0.705        0.0000        0.129       0.834       0.40      1.234          4.00
fpc_top   u_bank2.u_seq0.u_macro    fakeregfile_128x64  0.692        0.0004        0.129       0.821       0.00      0.821          3.00
fpc_top   u_bank2.u_seq1.u_macro    fakeregfile_128x64  0.705        0.0004        0.129       0.834       0.00      0.834          3.00
fpc_top   u_bank2.u_way0.u_macro    fakeram_256x64      1.391        0.0084        0.129       1.529       0.40      1.929          4.00
fpc_top   u_bank2.u_way1.u_macro    fakeram_256x64      0.700        0.0000        0.129       0.829       0.40      1.229          4.00
fpc_top   u_bank3.u_seq0.u_macro    fakeregfile_128x64  0.693        0.0004        0.129       0.822       0.00      0.822          3.00
fpc_top   u_bank3.u_seq1.u_macro    fakeregfile_128x64  0.690        0.0002        0.129       0.819       0.00      0.819          3.00
fpc_top   u_bank3.u_way0.u_macro    fakeram_256x64      1.378        0.0102        0.129       1.517       0.40      1.917          4.00
fpc_top   u_bank3.u_way1.u_macro    fakeram_256x64      0.693        0.0000        0.129       0.822       0.40      1.222          4.00
========  ========================  ==================  ===========  ============  ==========  ==========  ========  =============  ==========

Least and most charged instance of each master:

========  ==================  ===================  ========================  =====  ========================  =====  ========  ==========  =============
Level     Master              Instances            Least charged             mW     Most charged              mW     Added mW  Assumed mW  Least + added
========  ==================  ===================  ========================  =====  ========================  =====  ========  ==========  =============
fpc_port  fakeregfile_128x64  2 (16 in the block)  u_flitbuf.u_ram1.u_macro  1.194  u_flitbuf.u_ram0.u_macro  1.197  0.00      3.00        below
fpc_top   fakeregfile_128x64  8                    u_bank0.u_seq1.u_macro    0.817  u_bank1.u_seq0.u_macro    0.837  0.00      3.00        below
fpc_top   fakeram_256x64      8                    u_bank0.u_way1.u_macro    0.821  u_bank1.u_way0.u_macro    1.538  0.40      4.00        below
========  ==================  ===================  ========================  =====  ========================  =====  ========  ==========  =============

Power at TT under test=workload, with each partition at its own run under test=b2b (report.json, mW):

==========================  =========  ===================
Group                       Partition  Top with partitions
==========================  =========  ===================
clock                       2.54       12.61
sequential                  5.92       21.63
combinational               2.68       4.48
macro                       2.39       127.39
pad                         0.00       0.00
total (power_mw)            13.52      166.11
of which leakage            0.26       2.21
macro: partitions           -          108.19 (8 x 13.52)
macro: SRAMs, Liberty       2.39       16.00
macro: added by the limits  0.00       3.20
==========================  =========  ===================

Block power without the added macro power: 166.11 less 3.20 at the top and 8 x 0.00 in the partitions, 162.9 mW against the target of 225 mW or less.

Static drop (report.json) and SLVT share of the signed netlists (layout/final.v, without macros, partitions, taps and fill):

========  ==========  ==========  =======  =================================================================  ======  ======
Level     VDD drop %  VSS drop %  Limit %  SRAM charge                                                        Cells   SLVT %
========  ==========  ==========  =======  =================================================================  ======  ======
fpc_port  0.23        0.24        0.5      charged below the assumption (fakeregfile_128x64)                  30739   0.65
fpc_top   0.78        0.84        2.5      charged below the assumption (fakeregfile_128x64, fakeram_256x64)  83026   7.77
block     -           -           -        -                                                                  328938  2.45
========  ==========  ==========  =======  =================================================================  ======  ======

SRAM GATES PASS: 56 of 56 pins gated, worst open over access +0.00 points, block 162.9 mW

Against release 1.1 (the release run of ``1174b9b``, read with the same script):

==============================================  =============  =============  ==========================
Figure                                          release 1.1    step 1         Target
==============================================  =============  =============  ==========================
SRAM clock pins behind a gate                   0 of 56        56 of 56       all 56
Worst open over access, points                  +100.0         +0.0           5 or less
Block power_mw                                  285.45         166.11         -
Added macro power, mW                           3.20           3.20           -
Block power without added macro power, mW       282.2          162.9          225 or less
Partition power_mw                              19.35          13.52          -
Top clock group, mW                             12.23          12.61          -
Top sequential group, mW                        21.45          21.63          -
Top combinational group, mW                     4.39           4.48           -
Top macro group, mW                             247.38         127.39         -
fpc_port fakeregfile_128x64, least and most mW  4.05 and 4.05  1.19 and 1.20  least + added 3.00 or more
fpc_top fakeregfile_128x64, least and most mW   7.40 and 7.40  0.82 and 0.84  least + added 3.00 or more
fpc_top fakeram_256x64, least and most mW       3.77 and 3.78  0.82 and 1.54  least + added 4.00 or more
fpc_port drop VDD and VSS, %                    0.28 and 0.33  0.23 and 0.24  0.5
fpc_top drop VDD and VSS, %                     1.75 and 1.62  0.78 and 0.84  2.5
SLVT share, fpc_port                            0.53%          0.65%          -
SLVT share, fpc_top                             6.35%          7.77%          -
SLVT share, block                               1.98%          2.45%          32% or less
==============================================  =============  =============  ==========================

The flit buffer's read ports open only for capture reads, none of which the ``test=b2b`` run
makes, and its write ports open with the flits (54%). The bank's sequence tables open on 9.5%
of cycles, way 0 of the RAMs on 38% and way 1 on 19%. The block fell from 282.2 mW to
162.9 mW without the added macro power, 62 mW under the target: 46.6 mW in the partitions and
73.4 mW in the top's SRAMs, while the clock group grew 0.4 mW with the 24 gates and 16 buffers
(R23).

Targets of release 1.1
~~~~~~~~~~~~~~~~~~~~~~

``make area-targets`` in the same run: partition 2,471 cells added by the flow (2,986 or fewer;
release 1.1: 2,779), of them 725 hold buffers (814); top 83,026 own placed cells (87,000 or
fewer; 83,012), 1,688 hold buffers (5,000 or fewer; 2,334); chains 3,154 and 3,154 in the
partition and 4,984 to 4,985 at the top, longest 4,985. SLVT 0.65% of the partition, 7.77% of
the top's own cells and 2.45% of the block's 328,938. The gates are counted as synthesized
cells at both levels, since the RTL instantiates them, so the partition's count adds none of
them. The flow adds each SRAM's gate buffer (``sram_clock_buffer_*``, 2 in the partition and 16
at the top), in place of release 1.1's leaf buffer of each SRAM, and the cell tables still
class it as an SRAM clock leaf. The top's own cells include its 24 gates.

Flat timing passed in 12 of 12 sessions (+17.5 ps setup at SS, +9.0 ps hold at FF on a
partition's flit buffer read address). Scan shift passed on 2 chains in 6,389 cycles in the
partition and on 20 chains in 10,051 cycles at the top. Equivalence, both proofs of the gates,
the flit buffer queue proof and the four-state runs of the gates passed.

Clock trees on the final layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make checks-<level>`` of the same run, on sign-off's extraction:

.. list-table::
   :header-rows: 1

   * - Level, corner
     - core_clk insertion
     - core_clk skew
     - Receive insertion
     - Receive skew
   * - Partition, SS
     - 72.6 ps
     - 3.6 ps
     - 282.0 ps (release 1.1: 294.5)
     - 21.0 ps (23.7)
   * - Partition, FF
     - 44.2 ps
     - 3.6 ps
     - 172.1 ps
     - 14.8 ps
   * - Top, SS
     - 406.1 ps (391.7)
     - 49.2 ps (58.0)
     - 331.5 ps from the top port (344.2)
     - 0.1 ps across ports
   * - Top, FF
     - 246.0 ps
     - 36.0 ps
     - 200.0 ps from the top port
     - 0.1 ps across ports

The SRAM pins are the partition's earliest receive sinks, 21 ps before its latest flop, and
the receive insertion from the top port fell 12.7 ps against release 1.1, well inside 380 ps.

CI
~~

``.ci/run`` of ``ea23070`` (release 1.1) in a clean clone, on an otherwise idle machine with
an empty HOME, passed in 1,580 s (26 min). Only text editing ran beside it. The landing of that
commit reported its CI run at 1,656 s.

RTL
---

Each wrapper holds its gates (``fpc_rf128x64``: ``u_write_gate`` on ``wclk`` and
``u_read_gate`` on ``rclk``; ``fpc_ram256x64``: ``u_gate`` on ``clk``), each the common clock
gate wrapper with ``scan_en`` on its test enable. Every gate takes its access enable inside
the wrapper, and the enable stays on the macro pin. The flit buffer's write enable is decoded
in the cycle (``pend_valid | want0 | want1``), but it reached the macro pin with 620 ps of
setup slack at SS in release 1.1, and it reaches the gate with 659 ps in this step's sign-off
(``u_flitbuf.u_ram0.u_write_gate.u_icg/ENA``). So no separate covering enable was needed, and
none exists. ``fpc_flitbuf`` gained a ``scan_en`` input from ``fpc_port``. Nothing else in the
RTL changed, and the testbench is the released one.

Each wrapper asserts that its access enable implies its gate enable. The bench runs check the
assertions at both levels. ``make proofs`` proves the same relation, at the gate cell's
``ENA`` pin, on ``fpc_flitbuf`` (4 pins) and ``fpc_bank`` (6 pins) with free inputs (abc pdr,
``tests/cases/flitbuf_gates.sby`` and ``bank_gates.sby``), and each proof was seen to fail on a
wrapper copy whose gate enable is narrowed (``write_en & write_addr[0]``). With every gate on
its own access enable the property is true by construction, so the proofs guard the structure
rather than a timing choice. ``make gates-fourstate`` runs the partition's reset bench and the
top bench's ``test=muxswitch`` four-state in the simulator, and watches every gated clock and
SRAM clock pin after reset: 4 pins and 9,960 edges at the partition, 56 pins and 160,972 edges
at the top, none unknown. At the top, 20 values are unknown at the first receive edge of ports
whose receive reset is still asserted, because the flit buffer's enables have had no clock
yet. The check counts values from the release of each unit's own reset, and reports those 20
apart. It failed as it must on a wrapper copy whose gate enable takes an undriven term (9,938
and 104,008 unknown values).

Mutants
-------

The function checks of the gated RTL, with the locked bench, gave 28 of 30 and 19 of 20 at the
partition (one more proved equivalent) and 26 of 30 and 16 of 20 at the top, as in release 1.1
(fpc_top: tests for the surviving mutants, Release 1.2). One gate mutant was drawn at each
level. The partition's holds a read gate's test enable at 1, which sign-off proved changes no
output. The top's holds a read gate's enable at 0 and was caught by ``test=scan``. Neither kind
of mutant that R24 lists as equivalent was drawn, and no survivor lies in a gate.

Layout
------

The SRAM clock pins no longer take a leaf buffer of their own. Before the tree is built, each
gate's clock input leaves its net (``flow/scripts/sram_clock_detach.tcl``), which also fails
the run where an SRAM clock pin is not driven by a gate. After the tree (``post_cts.tcl``), each
SRAM's gates are sized to ``ICGx8DC``, placed beside its clock pins, and fed by a buffer of
their own, a copy of the buffer two levels above the leaf of the nearest flop on the same
clock and placed beside it. The gate takes the place of the leaf buffer, so the SRAM pin sits
at the level of the flops around it.

The trials below were judged on the flow's extraction with ``make clock-<level>`` and at global
route (``runs/runs.csv``, rows ``s1`` to ``s4`` and ``tA``, ``tC``):

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Finding
   * - s1
     - Wrapper's ICGx2 on the net above the leaf
     - 160.9 ps slew at SS and 105.4 ps at TT on the SRAM pins, receive skew 64.1 ps
   * - s1, s2
     - ICGx8DC, then the net's driver sized up
     - The gates' clock inputs at the far end of a leaf-level net: 60.0 ps, then 53.1 ps at TT
   * - s3
     - Own buffer two levels up, placed beside the SRAM
     - Partition good; at the top its input wire ran up to 30 um, 204 ps slew at SS, core_clk
       skew 78.4 ps
   * - s4
     - Own buffer placed beside the buffer that it copies
     - Partition receive insertion 281.8 ps and skew 22.1 ps at SS (release 1.1: 294.5 and
       23.7). Top routed with four shorts at the corner of u_port1 (below)

Routing the top
---------------

The first clean-clone ``make signoff`` (of ``d12baf8``) stopped in the top's finish, with four
shorts left by the router, as trial s4 had. The main detailed route had closed. The route
stage's slew ECO then swapped 12 drivers and routed their nets again, and the router could not
close one spot at the south-west corner of u_port1, where the channel between u_port0 and
u_port1 meets the middle band. The four shorts lay on M2 to M4 within 0.3 um of
(215.9, 176.2) um, on the nets of a crossbar skid entry, a partition event output and two slew
buffers. Global routing had put 29 wires on 26 tracks in the gcell below the corner and 8 on 5
in the gcell that the partition's edge cuts.

The partition's edge halves that gcell row, and the crossbar's cells stood packed against the
corner. Routing the spot again, alone or after spreading the 31 cells around it, left 4 to 43
violations. Taking capacity away from the corner in global routing pushed its overflow to 5.
Four changes were routed in full (``runs/runs.csv``):

- tC, the noise cure off in the repair after the tree (the top's slew buffers, see Release
  1.1: where the slew and load buffers went): 796 fewer buffers, routed clean, but sign-off's
  electrical check failed on two hold buffers at 327 ps against 320 ps and on two ports left
  without a buffer. Not taken.
- tA, a soft placement blockage of 4 x 2.16 um (8 rows) at every partition corner on the band
  side: global routing had 176 congested gcells against 472, none at the corners, and the route
  closed. Sign-off then read setup -4.8 ps from ``rst_n`` to ``u_port3/rst_n`` at SS, against
  +2.7 ps in the flow.
- tT2, tA with the route ECO's setup margin at 15 ps: the same path read -0.85 ps in the flow.
  Not taken.
- tT1, tA with the flow timing ``rst_n`` to the partitions' reset pins 30 ps tighter than
  sign-off (``constraints/fpc_top_flow.sdc``): routed clean with +5.6 ps in the flow on the
  tighter bound, and sign-off read +28.1 ps on that path and +18.5 ps worst at SS.

The path from ``rst_n`` on the west edge to the far partitions crosses the die with a bound of
one core_clk cycle less the partition's reset setup. The partition's view asks 23 ps more there
than in release 1.1 (383 ps against 360 ps at the smallest slews, against rx_hi). We did not
trace why; the gated partition's receive tree is 13 ps shorter at SS, which would move the
synchroniser's capture earlier. Release 1.1 met the path with 38 ps in hand.

tT1's flow is committed (``4aa0923``), and the clean-clone run built the same top: its final
DEF is byte for byte that of tT1.

Clock trees at global route
---------------------------

Read before any detailed route of the final flow, with placement estimates of the wires
(``make clock-<level>`` on ``5_1_grt.odb``; the top's total receive insertion adds the
partition's figure of its own global route):

.. list-table::
   :header-rows: 1

   * - Level, corner
     - core_clk insertion
     - core_clk skew
     - Receive insertion
     - Receive skew
   * - Partition, SS
     - 76.4 ps
     - 4.4 ps
     - 306.2 ps
     - 21.9 ps
   * - Partition, FF
     - 47.2 ps
     - 6.1 ps
     - 185.3 ps
     - 15.4 ps
   * - Top, SS
     - 415.3 ps
     - 42.6 ps
     - 356.0 ps from the top port
     - 0.2 ps across ports
   * - Top, FF
     - 258.9 ps
     - 42.4 ps
     - 213.3 ps from the top port
     - 0.1 ps across ports

The latest core_clk sink at the top is a bank RAM's clock pin (``u_bank0.u_way0``), which has no
flop within 30 um of its pin. Placement estimates run late against extracted routes: on the
final layout the partition read 281.8 ps and 22.1 ps at SS (trial s4, the same partition).

Release 1.1 in the same terms, from its final layout: partition receive insertion 294.5 ps and
skew 23.7 ps, top core_clk insertion 391.7 ps and skew 58.0 ps, receive insertion from the top
port 344.2 ps (Clock trees of the build of commit 1174b9b). The gates took the place of the
SRAMs' leaf buffers without lengthening the trees (R25).

Not checked
-----------

- The SRAMs have typical views only, so their charges and the paths through them are
  estimates.
- The mutant draw did not reach the two kinds of equivalent mutant that R24 names.
- The four-state runs read the RTL with ``scan_en`` at 0 and one top test.
