Release 1.3.1
=============

Release 1.3.1 mends the LTP check of release 1.3. A bad LTP whose ``sd_ltp_end`` carries the
expected number is the link's replay of that LTP, hit again, and it now starts the run of LTPs
ahead again and ends a resynchronisation wait (FPC interface, Link transfer packets). It is the
same functional ECO on release 1.2's routed partition, with one more rule in the RTL patch, and
the top's layout is still release 1.2's.

Cause
-----

In release 1.3 a bad LTP neither counted in the run of 64 LTPs ahead nor ended it. When the
link's replay of the expected LTP failed again, the LTPs ahead of it in the first pass and in the
second pass counted as one run. With 41 outstanding the port gave the expected LTP up during the
second pass and released the 25th one after it with a gap, and the good replay of the expected
LTP then arrived behind. With 65 outstanding the first pass already filled the run, and the port
released the first LTP of the second pass with a gap.

The new bench cases on release 1.3's RTL patch (``2ae1c95``), from ``signoff run
signoff/fpc_port_eco.toml --only design,bench`` in a scratch clone, with the error limit raised
so that the second case reports as well:

.. code-block:: text

   REPLAY rate=100G link_failed_replay_run lost=25 released_twice=0 order=kept
   ERROR case link_failed_replay_run at 100G: 25 LTPs lost, 0 released twice, order kept
   LTP_GOOD is 35, expected 60
   LTP_REPLAY is 41, expected 0
   REPLAY rate=100G link_failed_replay_wait lost=1 released_twice=0 order=kept

Both cases lost the same at 50G, and ``test=replay`` and ``test=rate50`` failed, with the other
10 runs passing.

Fix
---

``replay_failed`` in the patched ``fpc_ltp`` is an LTP that ends with ``sd_ltp_end``, is bad
and carries the expected number while the port is synchronised or waits to resynchronise. It
sets ``synced``, clears ``gap_pending`` and ``ahead_run``, and is counted in ``LTP_CRC_ERR`` as
before. An eighth pair without ``sd_ltp_end`` has no valid number and never counts, and the
outage wait is unchanged.

- The port bench (``eco/fpc_tb.patch``) has the directed cases ``link_failed_replay_run`` (0,
  1 bad at the link and the tap, 2 to 41, 1 bad again, 2 to 41, 1 to 42) and
  ``link_failed_replay_wait`` (the same with 65 outstanding) at the end of ``test=replay``
  (100G) and ``test=rate50`` (50G). Each checks fixed released, CRC error, replay and gap
  figures and, from the port's own events, that every LTP is released once and in order. The
  bench's reference model follows the mended rule. ``test=replay`` grows from 2.8 to 6.9 us
  simulated and ``test=rate50`` from 37.8 to 46.1 us.
- Both link models follow the rule. With it the false-gap check passes with up to five errors
  at 16 sequence values, where release 1.2's rule fails with two on the traces of the two cases
  (Protocol models, Link replay and the tap).

ECO stage
---------

``make fpc_port_eco`` in the working build at ``33deac1``, on release 1.2's routed partition
rebuilt there from the committed files:

.. code-block:: text

   edits: 156 new cells, 6 of them registers, 44 register inputs moved
   replaced cones: 86 cells removed
   placed: 156 new cells, 0 of them moved by the legaliser, 144 fill cells removed and 37 added, 0 start cells moved
   routed: 295 touched nets, 139 of them with wires taken off, no violation and no wiring fault
   setup repair: 0 new cells on another threshold voltage; worst setup 30.1 ps before and 30.1 ps after, hold 10.4 ps and 10.4 ps, at the flow's extraction and a margin of 30 ps

The patch script found the same 44 changed and 6 new registers as for release 1.3. It copied 136
cells, 12 inverters for complemented matches and 2 buffers, and proved 122 matches and 1,196
unchanged registers of ``u_ltp`` with Z3, none undecided.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.3.1
   * - Cells added, removed, resized, moved
     - 152, 84, 0, 0
     - 156, 86, 0, 0
   * - Nets touched by the router
     - 293
     - 295
   * - Registers
     - 6,322
     - 6,322
   * - Synthesised cells of the patched RTL, as sign-off counts them
     - 28,349
     - 28,432

Sign-off in the working build
-----------------------------

Before the release run we signed off the ECO partition in the working build at ``33deac1``,
with release 1.3's bench: ``signoff run signoff/fpc_port_eco.toml -j 6`` gave SIGNOFF PASS, 31
checks, with the record at 18 of 18 (setup +34.0 ps, hold +8.9 ps). The top's run on that build
passed 20 checks through ``gatesim``. Its ``power`` and ``ir`` checks could not run, because they
read the partition's report from ``build/signoff/fpc_port_eco``, and the partition's run had
been given another folder. We stopped it during ``mutants`` to leave the machine to the release
run, since its bench was not yet the final one.

Release run
-----------

``make release`` in a clean clone of ``55b4f00``, with ``build`` linked to an empty folder,
started at 06:54:25 UTC and ended at 11:04:13 UTC with exit 1 after 14,988 s (4 h 10 min). For
its first half a trial sign-off of the top ran beside it, and for its last hour a CI run and the
second sign-off of the top below, so it ran at a load average of 12 to 35 on 15 cores.

- The frozen levels, their locked benches (``fpc_port`` 18 of 18 and ``fpc_top`` 33 of 33 bench
  items), the 8 model runs and the ECO stage passed. The ECO stage gave the figures above.
- ``signoff run --release`` of ``fpc_port_eco`` gave SIGNOFF PASS, 31 checks, with the record at
  18 of 18.
- ``signoff run --release`` of ``fpc_top_eco`` gave SIGNOFF FAIL: 30 checks passed and the
  mutants check caught 25 of 30 (Top mutants, below).
- The project's checks on the ECO design (``ECO checks: exit 0``) and the hand-off and reports
  (``ECO reports: exit 0``) passed. Flat timing passed its 12 sessions with +17.5 ps setup at SS
  and +9.0 ps hold at FF, and the outage table gave the 49 cases at each rate of release 1.3.

``6b3d1c1`` adds a failed replay at every port to the top bench and changes nothing else. In a
clone of ``6b3d1c1`` whose build holds hard links to the release run's layouts, the ECO
partition's run and ``build/eco``, ``make eco-sources`` applied the new patches. The RTL copy was
equal to the release run's, and so were the port bench and the reference model.
``signoff run signoff/fpc_top_eco.toml --release -j 12`` there, from 09:56:01 UTC, gave SIGNOFF
PASS after 7,193 s, with 31 checks passed and the record at 19 of 19. The ``fpc_port_eco`` lines
below are from the release run's ``report.json`` and the ``fpc_top_eco`` lines from that of the
second run. Its figures other than the mutants equal the release run's.

.. code-block:: text

   fpc_port_eco  slack   setup/shift/SS     0.033975 ns, rst_n to u_ltp.in_vld$_SDFF_PP0_/D
   fpc_port_eco  slack   setup/func100/SS   0.060082 ns, u_ltp.in_flit[45] to u_ltp.ahead_run[1]
   fpc_port_eco  slack   hold/func100/FF    0.008928 ns, u_flitbuf.held_slot[0] to u_flitbuf.u_ram1.u_macro/raddr_in[3]
   fpc_port_eco  ir      drop/VDD           0.23071 % (at most 0.5), 1.61 mV at clkbuf_3_1__f__06445_
   fpc_port_eco  ir      drop/VSS           0.23814 % (at most 0.5), 1.67 mV at clkbuf_leaf_2_core_clk
   fpc_port_eco  power   total              17.34 mW on the run test=b2b, mode func100, corner TT
   fpc_port_eco  frozen  placement          0 changes (frozen.except allows 86 changes)
   fpc_port_eco  goals   cells_added        156 (at most 400)
   fpc_port_eco  goals   cells_moved        0 (at most 0)
   fpc_port_eco  mutants all                90 % (at least 85), 27 of 30 caught
   fpc_port_eco  mutants control            95 % (at least 70), 19 of 20 caught
   fpc_port_eco  record  setup_slack_ns     0.033975, recorded as 0.03632 (within 0.0148)
   fpc_top_eco   slack   setup/func100/SS   0.009265 ns, rst_n to u_port3/rst_n
   fpc_top_eco   slack   hold/func100/FF    0.013947 ns, u_bank1.s4_lane[0] to u_bank1.s5_data[21]
   fpc_top_eco   ir      drop/VDD           0.94186 % (at most 2.5), 6.59 mV at sram_clock_buffer_8
   fpc_top_eco   ir      drop/VSS           1.0707 % (at most 2.5), 7.5 mV at sram_clock_buffer_8
   fpc_top_eco   power   total              238.2 mW on the run test=workload, mode func100, corner TT
   fpc_top_eco   frozen  netlist, placement, base_layers, clock_tree: 0 changes each
   fpc_top_eco   goals   cells_added, cells_removed, cells_moved: 0 (at most 0) each
   fpc_top_eco   levels  fpc_port           build/signoff/fpc_port_eco/report.json says PASS
   fpc_top_eco   mutants all                86.667 % (at least 85), 26 of 30 caught
   fpc_top_eco   mutants control            85 % (at least 70), 17 of 20 caught
   fpc_top_eco   record  setup_slack_ns     0.009265, recorded as 0.012329 (within 0.0148)

Top mutants
-----------

The patch changes the RTL, so sign-off draws a different set of mutants than for release 1.3.
In the release run the top caught 25 of 30, under the bar of 85%, and 18 of 20 control mutants.
With the top bench of ``6b3d1c1`` it caught 26 of 30 and 17 of 20, in the second top run and in
CI. The survivors of both:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Answer
   * - 6
     - ``!ltp_good`` inverted in ``replay_failed`` of ``u_port1``, which then never fires
     - The top bench had no failed replay. ``test=errors`` now opens with one at every port
       (41 and then 65 outstanding, with the port counters read over APB), and the mutant
       fails it at ``6b3d1c1`` and in its CI
   * - 16, 17, 22
     - The survivors of every release (fpc_top: tests for the surviving mutants)
     - Reasons as before
   * - 26
     - ``want0[1]`` stuck at 0 as the condition that loads flit 0 into the waiting entry of
       SRAM 1 in ``u_port7.u_flitbuf``
     - The mutant that was 25 in earlier draws, under a new number. ``make proofs``
       (``tests/cases/flitbuf_queue.sby``) shows that no entry waits while flit 0 alone goes
       to that SRAM, so it changes no output
   * - 95 (control)
     - The idle state's case match inverted in the logic of ``port_issued``
     - Proved to change no output (``tests/cases/apb_issued_mutant.sby``)
   * - 99 (control)
     - ``flit_pkt[0]`` stuck at 0 where port 5's lane record stages a header's second flit
       from pair position 0
     - Caught by ``test=errors`` in the release run. At ``6b3d1c1`` it survives, since the
       failed replays at the start of that test change the traffic after them, and no other
       test catches it. It needs a better test
   * - 109 (control)
     - ``capture`` stuck at 0 as the condition of the capture branch in the logic of
       ``spare_slot`` of ``u_port2.u_flitbuf``
     - Changes no output. Without the branch, ``spare_slot`` takes ``held_slot`` when
       ``cap_release`` and ``cap_held`` are 1, but ``capture`` already requires ``cap_held``
       at 0, so both branches never meet. ``test=capture`` with the mutant passes. No proof
       was written for it

CI
--

``.ci/run`` of ``6b3d1c1`` in a clean clone, with an empty HOME, passed with exit 0 after 3,987 s
(66 minutes), beside the release run's reports and the second top run. Its ECO top mutants
caught 26 of 30 and 17 of 20, with the survivors of the table above, and its ECO partition
mutants 27 of 30 and 19 of 20.

Unread inputs of the partition
------------------------------

The unread-input entry of both partition configurations named ``st_wdata`` whole, and a bus's
name covers every bit, so the structure check would also have passed with one of the seven bits
that the status port reads (9:8 and 4:0) left unread. The entry now names the 25 bits that the
port does not read, ``st_wdata[5]`` to ``st_wdata[7]`` and ``st_wdata[10]`` to
``st_wdata[31]``, one by one. ``signoff validate`` reads both configurations without a fault.

.. code-block:: text

   signoff run signoff/fpc_port.toml --only structure -v      (frozen partition, working build)
   PASS  structure    7 of 7 items passed, 32 s
           pass unread_input: 0 unlisted unread inputs
           pass listed: 0 [[allow]] names that match no finding
           note: unread inputs that are listed: 25

The release run's sign-off of ``fpc_port_eco`` gave the same items on the ECO partition's final
netlist: 0 unlisted unread inputs, 0 names that match no finding, 25 listed unread inputs.

What was not run or checked
---------------------------

- A whole ``make release`` of ``6b3d1c1`` was not run. Its layouts, partition sign-off, project
  checks and hand-off are those of the release run of ``55b4f00``, and only its top sign-off ran
  at ``6b3d1c1``. The two commits differ only in the top bench's part of ``eco/fpc_tb.patch``.
- The failed replay rule takes the sideband number of a bad LTP as sent. A corrupted number can
  hide a failed replay or imitate one. Neither case is modelled or has a bench case, and no
  bench case drives a failed replay that ends before its eighth pair, or a bad LTP with the
  expected number in the wait after an outage.
- The top bench checks its failed replays at 100G only, and its two cases share one window of
  counter reads. ``LTP_GOOD`` is checked within 2 of the LTPs sent, since idle LTPs run on
  during the reads.
- Top control mutant 109 has no proof, only the reason in the table above and a passing
  ``test=capture`` run with it.
- The ECO top bench's 12 runs took 53 s in all in the bench check at ``6b3d1c1``, over the 40 s
  that sign-off advises for its gate and mutant runs. The runs were not shortened.
- The top's placed view was not measured again, since the top's layout is release 1.2's.
