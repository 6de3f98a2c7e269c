Release 1.3 ECO sign-off
========================

Release 1.3 counts an outage of ``sd_vld`` at the tap (FPC specification, Release 1.3) and is
built as a functional ECO on release 1.2's routed partition (FPC releases, Release 1.3, in
progress). This record gives the first whole sign-off of both ECO configurations, which wrote
their figures into ``runs/signoff.csv``. The release run came after it, from ``2ae1c95``, and
declared the release (run record Release 1.3).

Runs
----

In a clone of ``86ca3a2`` with ``build`` linked to an empty folder, ``make signoff-eco
NUM_CORES=8`` rebuilt release 1.2's layouts from the committed files, ran the ECO stage, merged
the top's GDS again with the ECO partition and checked the committed ``[frozen]`` table against
the stage's report. It then ran ``signoff run --record`` on ``fpc_port_eco`` (8 jobs) and on
``fpc_top_eco`` (12 jobs). A first attempt in the same clone was stopped during the top's route,
because the ECO scripts were changed; the second reused the stages that had finished.

The frozen layouts of the clone equal those of release 1.2's release run (the same
``6_final.def`` at both levels, by MD5), and its ECO partition equals the one that the same
commit built in the main build (the same ``final.def``).

ECO stage
---------

The stage's report (``build/fpc_port_eco/eco/eco_layout.txt``), on release 1.2's routed
partition:

.. code-block:: text

   edits: 152 new cells, 6 of them registers, 44 register inputs moved
   chain 0: 3154 flops
   chain 1: 3160 flops
   replaced cones: 84 cells removed
   placed: 152 new cells, 0 of them moved by the legaliser, 147 fill cells removed and 37 added, 0 start cells moved
   routed: 293 touched nets, 141 of them with wires taken off, no violation and no wiring fault
   setup repair: 1 new cells on another threshold voltage; worst setup 16.2 ps before and 30.1 ps after, hold 10.4 ps and 10.4 ps, at the flow's extraction and a margin of 30 ps

The patch script found 44 changed and 6 new registers. It copied 127 cells and 16 inverters for
complemented matches from the patched netlist, and 3 buffers for routed nets that gained six or
more new loads. All 121 matches and 1,196 unchanged registers of ``u_ltp`` were proved with Z3.
The four ``idle_run`` flops and ``outage_wait`` sit on ``clknet_leaf_61__06445_`` and
``outage_cut`` on ``clknet_leaf_57__06445_``, both ungated leaves of the receive tree
(root ``u_clkmux.u_or3``). The stage took about two minutes.

Partition
---------

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 73 s
           note: placement: frozen.except allows 84 changes
           note: clock_tree: frozen.except allows 6 changes
   PASS  equiv        6 of 6 items passed, 216 s
   PASS  slack        63 of 63 items passed, 193 s
   PASS  gatesim      24 of 24 items passed, 465 s
   PASS  mutants      2 of 2 items passed, 656 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS fpc_port_eco: 30 passed; not applicable: antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (``fpc_port``)
     - Release 1.3 ECO (``fpc_port_eco``)
   * - Cells added, removed, resized, moved
     - none
     - 152, 84, 0, 0
   * - Nets routed again
     - none
     - 393
   * - Worst setup at SS: ``func100``, ``func50``, ``shift``
     - +97.5, +107.7, +53.8 ps
     - +46.7, +107.7, +36.3 ps
   * - Worst hold
     - +8.9 ps
     - +8.9 ps
   * - Power at TT, ``test=b2b``
     - 17.32 mW
     - 17.34 mW
   * - Static drop, VDD and VSS
     - 0.23% and 0.24%
     - 0.23% and 0.24%
   * - Line and branch coverage
     - 98.9% and 98.6%
     - 98.9% and 98.7%
   * - Mutants, all and control
     - 28 of 30 and 19 of 20
     - 27 of 30 and 19 of 20

Release 1.2's figures are from its release run (run record Release 1.2).

The mutant survivors are 2, 10 and 91, which release 1.2 also left, and 4, which sets the idle
counter's saturation at 12 instead of 8. The counter is read only by the decode of its seventh
count, which fires once a run either way, so the mutant changes no output.

Top
---

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 351 s
   PASS  slack        63 of 63 items passed, 410 s
   PASS  lvs          7 of 7 items passed, 910 s
   PASS  ir           2 of 2 items passed, 1545 s
   FAIL  mutants      1 of 2 items passed, 3620 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
           note: survivor 7 (all): ../r13a_build/eco/src/rtl/port/fpc_ltp.sv:209: 'seq_behind != 8'd0' stuck at 1 in 'seq_behind != 8'd0 && seq_behind <= 8'(REPLAY_OUTSTANDING)', in the logic of u_port6.u_ltp.seq_recent
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF FAIL fpc_top_eco (not signed off): 29 passed; failed: mutants; not applicable: antenna, rebuilt, faults, record

The top's layout is release 1.2's: ``frozen`` found no change of netlist, placement, base layers
or clock tree, and the goals of no cell added, removed or moved hold. Its ``levels`` check read
the ECO partition's run (PASS), and LVS traced the top's GDS with the ECO partition merged in.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (``fpc_top``)
     - Release 1.3 ECO (``fpc_top_eco``)
   * - Cells added, removed, moved
     - none
     - 0, 0, 0
   * - Worst setup at SS
     - +18.5 ps (bank path); reset bounds +28.2 ps
     - +12.3 ps, the reset bound from ``rst_n`` into ``u_port3``
   * - Worst hold
     - +13.9 ps
     - +13.9 ps
   * - ``power_mw`` at TT, ``test=workload``
     - 238.11 mW
     - 238.26 mW
   * - Static drop, VDD and VSS
     - 0.94% and 1.07%
     - 0.94% and 1.07%
   * - Line and branch coverage
     - 99.3% and 98.6%
     - 99.3% and 98.6%
   * - Mutants, all and control
     - 26 of 30 and 16 of 20
     - 25 of 30 in the whole run, under the bar of 85%; 26 of 30 and 17 of 20 with the new bench case

The top's worst setup is now the reset bound into a partition. The partition's view is one view
for every mode, so it carries the shift-mode arc from ``rst_n`` through the receive reset's scan
bypass, which the ECO made 17.5 ps longer (above); the bound lost 15.9 ps.

The new survivor sits in the outage wait of ``u_port6``. The top bench's one outage was at
port 2, so no outage ever reached port 6's logic. A mutant that takes an LTP 0 behind as a
recent replay counts a replay when the first LTP after an outage carries the expected number,
which needs an outage of a whole turn of 256 LTPs. The top bench now adds such an outage on LTP
boundaries at every port at once (``c8d4c9f``), and checks each port's status words against the
model. The same mutation at every port was caught by that case alone, in a run of the top bench
on a mutated copy with the one-port outage left out: ``port 0 status word 3 reads 0x00000002,
expected 0x00000000``.

With that bench, ``signoff run signoff/fpc_top_eco.toml --only lock,design,bench,coverage,mutants``
in the same clone, pulled to ``c8d4c9f``, passed (1,686 s of mutants on 8 jobs, beside CI):

.. code-block:: text

   PASS  bench        33 of 33 items passed, 68 s
   PASS  coverage     3 of 3 items passed, 76 s
   PASS  mutants      2 of 2 items passed, 1686 s
           note: survivor 16 (all): ...fakeregfile_128x64.sv:25: bit 28 of 'memory[raddr_in]' inverted, in the logic of u_bank2.u_seq1.u_macro.rdata_out
           note: survivor 17 (all): ...fpc_rstsync.sv:27: u_port0.u_clkmux.u_gate_scan.enable stuck at 0 at pin A of u_port7.u_rx_rstsync.u_inv
           note: survivor 22 (all): ...fpc_time.sv:8: u_time.core_time[19] stuck at 0
           note: survivor 25 (all): ...fpc_flitbuf.sv:199: u_port7.u_flitbuf.want0[1] stuck at 0 as the condition of 'end else if (want0[sram]) begin'
           note: survivor 95 (control): ...fpc_apb.sv:338: the case match for 'CORE_IDLE: begin' inverted, in the logic of u_apb.port_issued
           note: survivor 98 (control): ...fpc_vl.sv:216: u_port3.u_evfifo.u_sync_rd_gray.rst_n stuck at 0 in 'lanes[lane].open <= 1'b0;'
           note: survivor 108 (control): ...fpc_ltp.sv:241: u_port3.u_ltp.ahead_ltp stuck at 1 as the condition of 'if (ahead_run == 6'(REPLAY_WINDOW - 1)) begin'

The mutants caught 26 of 30 and 17 of 20. Survivors 16, 17, 22 and 25 are those of release 1.2
(fpc_top: tests for the surviving mutants; 25 is covered by the project's flit buffer proof).
Survivors 95, 98 and 108 are control draws. 108 sits in the ahead run of ``u_port3``, which
release 1.2 already had, and not in the outage logic; it was not chased here. After the release,
95 and 108 were proved to change no output and a bench case catches 98 (run record Release 1.3,
After the release). So every check of ``fpc_top_eco`` has passed on the ECO top.

A second whole run of ``fpc_top_eco`` with ``--record`` on ``c8d4c9f``, in the same clone and
with nothing heavy beside it, gave ``SIGNOFF PASS fpc_top_eco: 30 passed`` after 3,086 s on 14
jobs. Its record left ``runs/signoff.csv`` unchanged, so its figures equal the first run's.

Outage outcomes
---------------

The port bench drives every outage at both rates, on and off an LTP boundary
(``runs/outage_outcomes.rst``, written by ``make outage-table`` from the ``fpc_port_eco`` run).
Every case lost exactly the rule's bound, counted one gap and released no LTP twice.

CI
--

``.ci/run`` of ``c8d4c9f`` in a clean clone, with ``build`` linked to an empty folder and an
empty HOME, ended with exit 0 after 2,218 s. It ran beside the top's function checks above on
eight jobs. In it the ECO stage gave the same ``[frozen]`` table as the committed one (84
removed cells, 6 new registers), the ECO's final netlist was proved equal to the patched RTL
(``EQUIVALENT``), the committed ECO views equalled the rebuilt ones, the proof of survivor 4
passed (``make proofs``) and the ECO configurations' function checks passed at both levels.

What was not run
----------------

- The release run (``make release``), and with it the project's checks on the ECO design
  (``make eco-checks``) and the hand-off from it, which the run record Release 1.3 gives. At
  the time of this record only the partition's scan shift and clock checks had run on the ECO
  design, in the main build: both chains shifted (3,154 and 3,160 flops), and the partition's
  clock trees passed.
- ``make model`` ran in the main build, not in the clone.
