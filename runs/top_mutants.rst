fpc_top: tests for the surviving mutants
========================================

The whole run of r06 caught 25 of 30 drawn mutants against the 85% bar, with
control mutants at 16 of 20. Five survived: 16, 17, 22, 25 and 27. The RTL is
frozen, so every change here is in the testbench, its bank model or the
specification. The mutant draw comes from the RTL's own text, so the new run
drew the same 30 and 20 mutants.

Mutant 27: a store in the tick's own cycle
------------------------------------------

The mutant keeps one age flag clear: ``entry_mark`` of set 0x9d, way 1 in
bank 0, when a store lands in the cycle of an age tick. The mutant netlist
shows that the mutated AND drives only that flag. The ageing burst of r06 did
land a store in the tick's cycle at bank 0, but in set 145, way 0, and the
burst's counters cannot show which entry it was.

The specification did not fix the tick's phase, so no test could aim at that
cycle. We read it from the RTL. The write of ``AGE_CTRL`` completes at once on
pclk, and its copy is raised at the same edge. It crosses a two-stage
synchroniser, the core side loads the enable on the next edge, and the tick
count starts one edge later. The first tick is then in the cycle that starts at
core_clk edge ``2^(shift + 10) + 3`` after the completing pclk edge. An event
without contention meets the ticks 6 cycles after its stamp. The interface
note (FPC interface, Outstanding messages) now states both, with the late
synchroniser case and the command channel's rule, and gives the core time's
first count after ``rst_n``.

The bank model now places the ticks at core times and frees each entry at the
second tick after its cycle. The old model allowed any life between one and two
periods. The new test is in ``test=scan``, where scan_clk drives every domain,
so every crossing has a fixed latency:

- lone packets on silent links give the port's latency, which must be the same
  for every port,
- way 0 of set 0x9d of every bank is taken before the enable,
- way 1 stores reach banks 0 and 1 in the tick's own cycle and banks 2 and 3
  one cycle later, and
- acknowledgments after the second tick find the first two gone and pair with
  the last two.

A copy of the bank with prints, not committed, showed the first tick at core
time 1815 as predicted in scan mode, and at the predicted count less 2 in the
table and ageing runs. A local build of the r06 mutant netlist with the new
bench fails the scan run with the mutant on:

.. code-block:: text

   BENCH FAIL at 29873.1 ns: bank 0 record 0x00000476000007103254fb44730bcfa0: no record expected
   BENCH FAIL at 31913.1 ns: bank 0 RECORDS reads 8, expected 7
   BENCH FAIL at 32233.1 ns: bank 0 UNMATCHED reads 1, expected 2

Mutant 25: the write queue's lone flit 0
----------------------------------------

The mutant removes the branch of ``fpc_flitbuf`` that loads flit 0 into the
waiting entry of SRAM 1. That branch matters only when an entry already waits
and flit 0, but not flit 1, goes to SRAM 1. No traffic reaches it, preemption
included:

- An entry starts to wait only when both flits of a pair go to one SRAM. The
  two flits then belong to different lanes, so flit 1 is a head, and a head in
  pair position 1 goes to SRAM 1. Only SRAM 1 ever holds a waiting entry.
- The entry stays only while the next pair writes SRAM 1 too. After a flit 1
  in SRAM 1, the next flit 0 is the same lane's next flit or a head in
  position 0, and both go to SRAM 0, or it is an idle or a marker, which is
  not written.

We proved this on ``fpc_vl`` and ``fpc_flitbuf`` with free pair inputs, for
both SRAMs (``tests/cases/flitbuf_queue.sby``, task ``prove``, abc pdr). The
task ``reach`` asserts that no entry ever waits, and is expected to fail. It
fails at step 5, so the properties see the real queue. Mutant 25 is therefore
equivalent, and the tool could not show it because the design is too large for
its own proof.

Mutant 22: core time bit 19
---------------------------

The mutant holds bit 19 of the core time at 0, which shows in a record only
after 2^19 core cycles. The specification gives no way to preset or read the
core time, and the scan chains that could load it are stitched in the layout,
not in the RTL. We tried the cheapest such run: a message before and its
acknowledgment after 2^19 cycles in ``test=pairing``, with the links silent,
their clocks stopped and the bench's own core processes asleep. That run took
22.2 s in place of 2.5 s. The simulator still spends about 37 us on each core
cycle, mostly on the banks' logic. The 12 runs took 30.3 s together, so the run
was taken out again and the mutant stays a survivor.

Mutants 16 and 17
-----------------

Both keep the reasons of r06. Mutant 16 inverts bit 28 of a sequence register
file's read word, and the words hold 16-bit sequences. Mutant 17 sticks the
receive reset bypass inverter, which is equivalent while the same reset clears
stage 2.

Runs and results
----------------

.. code-block:: text

   signoff run signoff/fpc_top.toml --only lock,design,bench -j 4 --out build/signoff/bench_top
   signoff run signoff/fpc_top.toml --only mutants -j 4 --out build/signoff/mutants_top
   sby -f --prefix build/proof/flitbuf_queue tests/cases/flitbuf_queue.sby

The bench passed its 12 runs in 30.3 s together, and the mutants check passed
both bars. It failed only on the pending row, which is now removed:

.. code-block:: text

   PASS  bench        33 of 33 items passed, 50 s
   FAIL  mutants      2 of 3 items passed, 2539 s
           fail pending/*: nothing fails under the pending row fpc_top:mutants: remove the row

=====================  ======================  ===========================================
Item                   r06 (whole run)         ``build/signoff/mutants_top``
=====================  ======================  ===========================================
All mutants            25 of 30 (83.3%)        26 of 30 (86.7%)
Control mutants        16 of 20 (80%)          16 of 20 (80%)
Mutant 27              survived                caught by ``test=scan``
Mutants 16, 17, 22     survived                survived, reasons above
Mutant 25              survived                survived, proved equivalent
Mutants check          3806 s                  2539 s
Bench, 12 runs         38.4 s                  30.3 s (``build/signoff/bench_top``)
``test=scan``          0.9 s, 5 us simulated   1.0 s, 37 us simulated
=====================  ======================  ===========================================

The control survivors are those of r06 (95, 99, 107 and 109). Mutant 26, which
``test=ageing`` caught in r06, is now caught first by ``test=scan``.

Not run or not passed
---------------------

- ``lock`` fails in this worktree, which has no copy of the locked limits beside
  it. The two limits files equal the locked copies.
- ``gatesim`` and ``coverage`` were not run on the new bench. The scan run is
  longer (37 us of simulated time against 5 us) and runs the ageing part on
  scan_clk alone.
- The port level's bench was not run, since no file that it reads changed.
- The tick's phase in functional mode is checked only to a window of four
  cycles, because the core time's offset from the bench's count and the
  synchroniser's late case are allowed for. Only scan mode pins the exact cycle.
- The Murphi bank model orders a message of the cycle before a tick wholly
  before it, so it would be marked. The RTL stores that message after the tick,
  unmarked, which the interface note now states. The model was not changed.

Release 1.2: mutants of the SRAM clock gates
--------------------------------------------

The gated RTL (commit 8b9f502) was run through sign-off's function checks at
both levels, with the locked bench unchanged (``signoff run ... --only
lock,design,bench,coverage,mutants``, 3 jobs at the partition and 5 at the
top). The draw comes from each expression's own text, so it moved only where
the wrappers' new lines came into it.

=======================  =========================  =========================
Item                     Partition                  Top
=======================  =========================  =========================
All mutants              28 of 30, 1 equivalent     26 of 30
Control mutants          19 of 20                   16 of 20
Gate mutants drawn       1: test enable of a read   1: enable of a read gate
                         gate stuck at 1            stuck at 0
Gate mutant verdict      proved equivalent          caught by ``test=scan``
Survivors                2, 10 and 91               16, 17, 22, 25; control
                                                    95, 99, 107, 109
Mutants check            358 s                      2015 s
=======================  =========================  =========================

The partition's gate mutant (number 7) holds ``SE`` of
``u_flitbuf.u_ram1.u_read_gate.u_icg`` at 1. With ``scan_en`` at 0 in every
run the gate then opens in every cycle, which changes power only, and sign-off
proved that no output changes. The top's (number 12) holds the read gate's
``ENA`` of ``u_bank2.u_seq1`` at 0, so that SRAM is never read, and the scan
run caught it.

Neither kind of mutant that the review lists as equivalent (R24) was drawn:
no mutant ties a macro pin's enable to 1 behind its gate, and no gate has a
separate covering enable to widen, since every gate takes its own access
enable. No survivor lies in a wrapper or a gate. The survivors are those of
release 1.1 at both levels. The partition's survivor 10 (``rst_n`` of
``u_parse.wr_valid`` held at 1) is release 1.1's mutant 9, numbered one later
because the gate mutant entered the draw ahead of it.
