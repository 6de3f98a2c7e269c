Closure of the first full pass
==============================

The first full pass left the top with two open sign-off items (the static drop and the
mutants) and flat timing with a hold miss in shift inside a partition. The locked limits
then changed: the partition's core_clk pin carries scan_clk in shift, the drop is split
0.5% partition and 2.5% top, macro power counts on top of the Liberty's, the top may have
110,000 cells of its own, and a die-area goal of 147,700 um2 was added. This record gives
the final run and what changed on the way. The run records named below hold the detail.

The final run
-------------

``make signoff`` ran in a clean clone of commit ``bd4f259``, with ``build`` linked to an
empty folder:

.. code-block:: text

   SIGNOFF PASS fpc_port: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS fpc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SCAN PASS: 2 chains, 12259 shift cycles
   SCAN PASS: 20 chains, 13299 shift cycles
   FLAT PASS 12 sessions
   sign-off runs: fpc_port exit 0, fpc_top exit 0; project checks exit 0
   exit 0 after 6271 s

Both whole runs wrote their main figures with ``--record``. The file they wrote is committed
as ``runs/signoff.csv``.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass (r10, r06)
     - Final run (r12, r14)
   * - Verdict, partition
     - SIGNOFF PASS
     - SIGNOFF PASS (27 checks)
   * - Verdict, top
     - SIGNOFF FAIL: mutants failed, IR drop open
     - SIGNOFF PASS (29 checks, levels and goals included)
   * - Partition setup and hold
     - +30.6 ps, +14.2 ps
     - +79.5 ps, +13.7 ps
   * - Top setup and hold
     - +13.2 ps, +5.6 ps
     - +15.0 ps, +7.9 ps
   * - Partition shift clocking
     - core_clk at 740.7 ps with crossing exceptions
     - core_clk at 10 ns, one scan clock, no crossing exceptions
   * - Flat timing, 12 mode and corner sessions
     - 11 pass, -4.3 ps hold in shift at FF
     - 12 pass: +15.5 ps setup at SS, +7.9 ps hold at FF in every mode
   * - Static IR drop, VDD and VSS
     - 0.33% partition, 6.04% and 5.87% top (macro power added on top)
     - 0.29% partition, 1.74% and 1.60% top (Liberty power, 0.4 mW added to each 256x64 SRAM)
   * - Top mutants caught, control
     - 25 of 30, 16 of 20
     - 26 of 30, 16 of 20
   * - Top cells of its own after global route
     - 111,578
     - 98,133
   * - Placed view of the top against routed setup
     - -368.4 ps against +13.2 ps
     - -5.4 ps on core_clk against +41.2 ps routed (r08), off by 46.6 ps
   * - Power, ``test=workload`` at TT
     - 389.8 mW
     - 289.4 mW (19.7 mW a partition)
   * - CI, ``.ci/run`` in a clean clone
     - 2,196 s (stop 6)
     - 2,174 s, exit 0, with the final top run on the same cores

What changed
------------

- **Partition shift clocking.** The shift mode times core_clk at scan_clk's 10 ns and has
  no crossing exceptions between the two trees. The flow file puts scan_clk on the core_clk
  pin too and gives the event and status ports scan_clk budgets, so hold between the trees
  is repaired in the flow. That repair lengthened the status inputs, which the crossing bound
  of one core period could not take, so ``st_req``, ``st_addr``, ``st_write`` and
  ``st_wdata`` are bounded by one receive period at both levels. Their fields are held while
  ``st_req`` is high and read two receive periods after it at the earliest (FPC constraints,
  Exceptions). The flat timing script takes the partition's core-to-receive bound inside each
  partition.
- **Top grid** (``runs/top_r07_ir.rst``). Each bank SRAM has its own M6 and M7 straps, and
  M8 and M9 are 2 um wide every 10.8 um.
- **Mutants** (``runs/top_mutants.rst``). The age tick's phase is fixed in the interface
  note and the bank model, and the top bench aims a store at the tick's own cycle. Mutant 25
  is proved equivalent (``make proofs``). Mutants 16, 17 and 22 survive with their reasons.
- **Cells** (``runs/top_cell_growth.rst``). The router's noise cure is off at the top.
- **Placed view** (``runs/top_placement_timing.rst``). The top's placed timing report takes
  the clock arrivals of the tree to come and repairs a copy of the placement first.
- **Closing the top.** The repairs aim 15 ps and 15% inside the setup and slew limits, each
  top scan output has a port buffer of its own, and the route stage mends the slew misses
  that show only on routed wires (``flow/fpc_top/route_eco.tcl``).
- **Specification.** The interface note now gives the first age tick's phase, the reset of
  ``CAP_INDEX``, the status synchronisers and the window of ``st_ack`` after a soft reset,
  the functional clocks in scan mode and the rule of a loss at the tap. The bank model follows
  the RTL pipeline, and ``make model`` passes its six runs (FPC protocol models).
- **CI.** Both levels' function checks start at once, and each level's early sign-off starts
  once the level is placed. The equivalence targets are named ``LEVEL-equivalence``.

Not run or open
---------------

- The placed view misses its 5% aim: 46.6 ps under the routed core_clk slack and 106 ps
  under the reset bounds on r08 (``runs/top_placement_timing.rst``).
- CI was run once in a clean clone of ``bd4f259`` (``.ci/run`` with an empty HOME), while
  the final top run shared the cores, so its 2,174 s is not a figure for an idle machine.
  The top's mutants took 2,171 s of it.
- Top mutants 16, 17 and 22 survive (``runs/top_mutants.rst``). Hold buffers on scan inputs
  were not reduced.
- The layout figures of this record come from r14 and r12 as the final run rebuilt them. The
  dev runs r07 to r13 are in ``runs/runs.csv``.
