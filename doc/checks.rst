FPC layout checks
=================

Sign-off judges timing, electrical rules, the power grid and the physical
deck. Three targets of the specification lie outside it, so we check them with
scripts of our own on the newest layout of each level: the scan chains in
shift, the clock trees' insertion, skew and slew, and the area and Vt mix.
Each script prints one line a result, ends with a PASS or FAIL line, and exits
non-zero on a failure. A missing database, report or figure fails the check.

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - Limit
     - Script
   * - Scan shift
     - ``scan-<level>``
     - Every chain returns every bit after exactly its length in cycles, with
       the chain's inversion
     - ``scripts/scan_shift_tb.sv``
   * - Clock trees
     - ``clock-<level>``
     - core_clk insertion 650 ps, core_clk skew 60 ps in a partition and
       120 ps across levels, receive insertion 380 ps, receive skew 60 ps,
       clock slew under the SDC's clock-path limit
     - ``scripts/clock_report.tcl``
   * - Clock-tree reports
     - ``clock-reports``
     - Both levels' clock runs, then the tables of ``runs/clock_trees.rst``
     - ``scripts/clock_tables.py``
   * - Measurement
     - ``measure-<level>``
     - SLVT 32% of the cells or less
     - ``scripts/measure.py``

``make checks-fpc_port`` runs all three on the partition, and
``make checks-fpc_top`` on the top after the partition. ``make -k`` carries on
past a failed check.

Layout and build folder
-----------------------

The checks read the newest of ``6_final.odb``, ``5_route.odb``, ``4_cts.odb``
and ``3_place.odb`` of a level. Only the router reads its own database, so a
copy of it is written out as ``layout.def`` and ``layout.v`` in
``build/checks/<level>`` (``CHECKS_DIR``), where every log and result of the
checks is kept.

The clock runs read the layout and parasitics of the level's sign-off run
when one exists (``build/signoff/<level>``, with ``layout/final.def`` and
``parasitics/SS.spef``, ``FF.spef`` and ``TT.spef``). Note that a run folder
left from an older layout is read all the same, so it must be removed or
``CLOCK_<level>_RUN`` set empty after a new layout. Without a run they read
``layout.def`` and the level's ``6_final.spef`` when it runs on the final
database, and otherwise estimate the parasitics from the placement with the
flow's own RC values (``flow/scripts/rc.tcl``).

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
   * - ``<level>_CHECK_DB``
     - Newest database of the level
   * - ``<level>_CHECK_SPEF``
     - ``6_final.spef``, with the final database only
   * - ``fpc_port_CHAINS``, ``fpc_top_CHAINS``
     - ``scan_chains.txt`` and ``scan_chains_top.txt`` of the level's results
   * - ``SCAN_NETLIST_<level>``
     - ``layout.v`` of the level (and of the partition, for the top)
   * - ``CLOCK_<level>_RUN``
     - ``build/signoff/<level>``
   * - ``CHECK_MODES``, ``CHECK_CORNERS``
     - ``func100 func50 shift`` and ``ss ff tt``
   * - ``CHECK_THREADS``
     - 3
   * - ``CLOCK_JOBS``, ``CLOCK_THREADS``
     - 4 clock sessions at once, 1 thread each
   * - ``CLOCK_RUN_NAME``
     - The run named in ``runs/clock_trees.rst``, by default the build of the
       checked-out commit

Scan shift
----------

The bench holds ``scan_mode`` and ``scan_en`` at 1 and runs scan_clk at
100 MHz. In the partition bench scan_clk also drives the ``core_clk`` pin,
as the top's test mux does in shift. Every chain is shifted at once. Each
``scan_in`` takes a lone one, 16 zeros and a random word 64 bits longer than
the longest chain. The bench reads ``scan_out`` while scan_clk is low and
checks every bit against the bit driven a chain length earlier, inverted where
the chain is odd, since every scan flop drives its successor from QN. A chain
fails on any wrong or unknown bit, and also when its first known bit is not
the lone one at exactly its length.

The chain lengths come from the layout's chain lists, which count the scan
flops and leave out the lockup latches, since a latch adds no shift cycle. A
line of a list that is neither a flop nor a latch stops the check. At the
top, scan ports 0 to 15 carry the partitions' chains and ports 16 to 19 the
top's own.

The simulation is four-state and has no timing. The kit's behavioural models
cover RVT cells only, so they are copied under their LVT and SLVT names in the
build folder. Every flop output is given 20 ps there, so that a flop on a later
leaf of the zero-delay clock tree cannot take its predecessor's new bit in the
same time step. The SRAMs are our own models from ``rtl/macros``.

We saw the check fail on a copy of the routed partition netlist in which the
SI pin of flop 100 of chain 1 was reconnected to the SI net of flop 99, so
that the chain skips one flop. The copy is given to the bench with
``make scan-fpc_port SCAN_NETLIST_fpc_port=COPY.v``, and the bench reported
chain 1 with its walking one after 6,088 cycles, uninverted, and 3,083 of
6,170 bits wrong.

Clock trees
-----------

The clock script runs in OpenROAD, once for each mode (func100, func50,
shift) and corner (SS, FF and TT), on the mode's SDC with every clock
propagated. Each session is a make target of its own
(``clock-<level>-<mode>-<corner>``), and ``clock-<level>`` runs them four at
a time and then reads their logs. The script walks each tree from its pin
through buffers, inverters, the mux cells and the clock gates' CLK to GCLK
arcs, and stops at register clock pins. Arrivals are the late ones, with the
SDC's derates, measured from the clock pin.

.. list-table::
   :header-rows: 1

   * - Level
     - Trees in func100 and func50
     - Trees in shift
   * - Partition
     - core_clk, and rx_hi (func100) or rx_lo (func50) through the mux
     - core_clk, and scan_clk through the mux
   * - Top
     - core_clk, pclk, and rx_hi_0 to rx_hi_7 (func100) or rx_lo_0 to
       rx_lo_7 (func50), each from its port to the partition pin
     - scan_clk, which the test muxes put on the core_clk and pclk trees and
       on every partition pin

.. list-table::
   :header-rows: 1

   * - Figure
     - Sinks
     - Limit at SS and FF
   * - core_clk insertion
     - Flop and SRAM clock pins on core_clk, and at the top each partition's
       core_clk pin plus that partition's own latest arrival
     - 650 ps
   * - core_clk skew
     - The same, latest less earliest
     - 60 ps in the partition, 120 ps at the top across levels
   * - Receive insertion
     - Flop and SRAM clock pins behind ``u_clkmux.u_or3``, from the rx_hi pin
       in func100 and the rx_lo pin in func50
     - 380 ps
   * - Receive skew
     - The same, latest less earliest
     - 60 ps
   * - Clock slew
     - Every pin of the trees, at every corner and in every mode
     - The SDC's ``set_max_transition -clock_path``

The mux's own select synchronisers are clocked before the OR3 and are listed,
but not counted. A clock that reaches a register's data pin fails the check.
The partition's figures are a share of the top's insertion. The top run adds
them behind each partition pin, from the partition's logs of the same mode
and corner. Shift has no insertion or skew target, so only the slew of its
trees is read.

The top also reports each partition instance on its own: the arrival at its
core_clk pin, the total with the partition's own earliest and latest arrival,
and the skew of that range against the top's own registers. For each port it
reports the receive arrival from the top port (``rx_hi_<k>`` or ``rx_lo_<k>``)
to the partition pin, the total insertion with the partition's latest arrival
behind the mux, and the spread of that total across the eight ports. These
receive figures are not judged, because the 380 ps limit runs from the
partition pin and the eight receive clocks are asynchronous to each other. A
top session fails when the partition's figures are missing from its log or
when a port's clock reaches anything but its own partition pin.

No SDC of ours sets a clock-path slew limit, and the script says so. The
kit's 60 ps at typical, which sign-off judges at register clock pins, is then
the reference, and every session counts the pins over it in each tree and
how many of them are sinks. ``FPC_CLOCK_SLEW_PS`` can tighten the limit. Every
pin's slew is written to ``clock_slew_<mode>_<corner>.csv``, and
``clock-<level>`` joins them into ``clock_slew.csv`` (level, mode, corner,
tree, pin, slew_ps).

``make clock-reports`` runs the partition's sessions, then the top's, and then
``scripts/clock_tables.py``, which writes ``runs/clock_trees.rst`` from the
logs and slew files. The script fails on a missing log or slew file, a log
without its verdict, a CLOCK or FIGURE line that it cannot read, a slew row it
cannot read, and a tree whose pin count or worst slew differs between the log
and the slew file. It computes the 99th percentile of each tree's slew by
nearest rank.

We saw these fail on bad inputs, each in a build folder of its own, with the
layouts of the bd4f259 sign-off run:

- The partition in func100 and shift at SS, with ``RX_INSERTION_PS=280`` and
  ``FPC_CLOCK_SLEW_PS=50``. func100 failed on its receive insertion of
  283.7 ps and on 7 pins over 50 ps, and shift on 6 pins over 50 ps.
- The top in func100 at FF, given a partition log without its rx_hi
  figures. It failed with ``CLOCK FAIL the ports' rx_hi insertion has no
  partition figures (FPC_PARTITION_RX)``.
- ``clock_tables.py`` on a copy of the logs with one ``slew of`` line
  altered, which it rejected as an unparsed line, on a copy without one slew
  file, and on the top's logs while its sessions were still running, which
  had no verdict yet.

Measurement
-----------

``measure.py`` reads a level's DEF and the LEFs of its masters. The core is the
bounding box of the rows. Fill, decap and tap cells are left out of the cell
count and area, and utilization is the remaining cell area over the core less
the macros. Each cell's Vt is read from its name (``_L``, ``_R``, ``_SL``). At
the top, each partition adds its cells once for each placed copy, read from
the partition's own line, so the SLVT share is that of the whole block. The
script writes one CSV line a level (``measure.csv``) for the run table in
``runs/``. We saw it fail on a copy of the partition DEF in which every third
RVT cell was renamed to SLVT (33.5%).

Area and scan targets
---------------------

``make area-targets`` (``scripts/area_targets.py``) holds release 1.1's targets. It writes a
cell list of each level's synthesized and final databases and counts the own placed cells
without taps, endcaps, fill and decap, and the hold buffers, by the causes of
``scripts/cell_growth.py``. The partition may add at most 2,986 cells to its synthesized ones
(40% fewer than the 4,977 of release 1.0), and the top may have at most 87,000 own placed
cells and 5,000 hold buffers. From the chain lists it checks that each partition's two
chains and the top's four own chains are within 5% of each other, and that no chain on the
top's 20 scan ports is longer than 5,100 flops. It also prints the SLVT share of the top's
own cells and of the whole block, each partition counted eight times. ``make signoff`` runs
it with its self-test, which feeds it made-up inputs over each target, an unreadable cell
list and a missing chain list, and passes only if each of them fails and the good inputs
pass.

The scan part of the floorplan check (``scripts/check_floorplan.py``, run in CI) reads the
routed DEF, since the chains are stitched again after the tree. It traces each chain from
``scan_in`` through buffers, inverters and lockup latches to ``scan_out``, and the traced
order must equal the chain list line by line. A chain may change clock tree only across a
lockup latch that takes its clock from the tree before it. Its self-test builds small
layouts and chain lists, and shows the check failing on a list with two entries swapped, on
chains over the length and balance targets, on a tree change without a latch, on a latch on
the wrong tree and on a line it cannot read.

Bump feed points
----------------

Sign-off's static drop at the top is fed from the bumps, not from every strap.
``scripts/power_sources.py`` reads the M9 straps of VDD and VSS from the top's
routed DEF and writes the ``[power]`` feed points into ``signoff/fpc_top.toml``
between two marker lines. Each rail's bumps stand 43.2 um apart on its straps,
with the VDD and VSS bumps 18.6 um apart, in rows 45 um apart, and each bump
feeds its strap at three points 7 um apart under its 16 um pad. The strap
pitch must divide the bump pitch into an even number of steps.
``make power-sources`` rewrites the section and fails if the committed copy
differs. The script stops on a DEF with fewer than four straps of a rail, an
M9 stripe line it cannot read, or a settings file without exactly one pair of
markers, and on a strap pitch that does not fit the bump pitch. We saw it stop
on the partition's DEF, which has no M9.

What the checks leave out
-------------------------

- The shift bench has no timing, so hold on the chains is left to sign-off's
  shift mode. Capture is not simulated.
- Insertion and skew use the late arrivals only. OCV between the launch and
  capture branches is left to sign-off.
- In shift only the slew of the trees is measured.
- The receive figures of each port at the top rest on the partition's own
  arrivals, measured with the partition's driving cell on its receive pin.
- Without a SPEF the clock figures rest on estimated parasitics. The SRAMs
  have a typical view only, so figures at their clock pins are estimates.
- The top's across-level figures assume that every partition copy sees its
  own tree as measured in the partition.
- Utilization does not take the PLL keep-out or other placement blockages off
  the core.

SRAM clock gates
----------------

From release 1.2 every SRAM clock pin sits behind a clock gate of its own: the write and read
clocks of each register file and the clock of each RAM. That is 4 pins in the partition and 24
at the top, 56 in the block with the partition counted eight times. ``make sram-gates``
(``scripts/sram_gates.py``) reads the sign-off runs of both levels (``SRAM_GATES_PORT_RUN`` and
``SRAM_GATES_TOP_RUN``, by default ``build/signoff/fpc_port`` and ``build/signoff/fpc_top``) and
the checkout's ``signoff/<level>.toml`` with the limits files that it includes. It writes its
tables as reStructuredText for a run record to ``build/sram_gates/sram_gates.rst``, then a FAIL
line for each miss and a closing PASS or FAIL line. A file, figure, report item or activity
entry that it cannot read fails the check.

.. list-table::
   :header-rows: 1

   * - Figure
     - Read from
     - Limit
   * - Gated pins
     - ``layout/final.v``
     - Each SRAM clock pin is driven by the GCLK of an ICG cell that drives nothing else, and the
       gate's CLK reaches a clock of the run through buffers, inverters, clock gates and muxes.
       4 pins in the partition, 24 at the top.
   * - Open share over access share
     - ``activity/activity.tcl``
     - At most 5 points over, and at most 0.5 points under beyond the clock's stopped time
   * - Charge of each SRAM
     - ``power/instances.tsv``, ``ir/VDD.tcl``
     - The drop must charge each SRAM its Liberty charge plus the limits' ``power.macro_mw``
   * - Least charged SRAM of each master at each level
     - ``power/instances.tsv`` and the limits
     - Its Liberty charge plus the limits' added power at least 3 mW (register file) or 4 mW
       (256x64 RAM), and the limits add power to every master that has instances (from
       release 1.2)
   * - Block power at TT under ``test=workload``
     - ``report.json`` and the limits
     - 225 mW or less without the added macro power
   * - Static drop and SLVT share
     - ``report.json``, ``layout/final.v``
     - Reported only. Sign-off judges the drop, and ``measure.py`` the SLVT share.

Open and access share
~~~~~~~~~~~~~~~~~~~~~

The open share of a pin is the toggle rate of the macro's clock pin over that of its gate's CLK,
and a pin without a gate counts as open in every cycle. The access share is the static
probability of the pin's enable (``wen_in``, ``ren_in`` or ``ce_in``). A gate on its access
enable opens in exactly the cycles of an access, so the two differ only by the counting at the
ends of the window, which is under 0.1 points in the partition's 1,175 receive cycles.

The partition's receive clock runs only once the mux's synchronisers let it through, about 7% into
the partition's run, and the activity covers the whole run. The enable's share of time is
therefore divided by the share of time in which the gate's clock runs, taken as twice the static
probability at the gate's CLK, which holds for a clock that stops low. This assumes that the
enable is low while the clock is stopped. It may not be, because the receive flops keep their
first state until the clock starts, so the lower limit is widened by the stopped time (7.3 points
in the partition, none at the top). A lost access within that margin is left to the testbench.

Power and drop
~~~~~~~~~~~~~~

Sign-off's ``power_mw`` of the top counts each partition at its own run (``test=b2b``) and
includes the macro power that the limits add (``power.macro_mw`` of each master times its
instances, the partition's eight times). The check takes that power off for the block's Liberty
charge, which the 1.2 target holds to 225 mW. It fails unless the clock, sequential,
combinational, macro and pad groups add up to ``power_mw``, the macro group holds exactly the
partitions, the SRAMs' Liberty charge and the added power, and the drop charged each SRAM its
Liberty charge plus the added power. A run made under other limits fails for that reason, so
``--before-config`` names the checkout of an earlier release when its limits differ.

Each SRAM's internal, switching, leakage and total charge is listed, and for each master at each
level the least and the most charged instance. Where the least charged instance with its added
power falls below the specification's 3 mW for a register file or 4 mW for a 256x64 RAM, the
check fails (item ``assumption``) and the level's drop is marked as charged below the
assumption; where the limits add nothing to a master with instances, it fails too (item
``nothing_added``). The added power is read from the limits, never typed into the script. The drop of each rail comes from the ir
check's items. The SLVT share is counted on the signed netlist without macros, partitions, taps
and fill. On release 1.1 it gave the cell counts and, to rounding, the shares of ``area-targets``
(0.5% in the partition, 6.4% of the top's own cells and 2.0% of the block).

``SRAM_GATES_BEFORE='PORT_RUN TOP_RUN'`` adds a before-and-after table against the runs of an
earlier release (``SRAM_GATES_BEFORE_LABEL`` names it).

Release 1.1 and the self-test
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the sign-off runs of release 1.1 the check fails, as it must. None of the 56 pins has a gate,
and every pin opens in every cycle, 45.5 points over its accesses on the partition's write clocks
and 62 to 91 points at the top. The block charges 282.2 mW without the 3.2 mW that the limits add
to the RAMs. The figures read there are listed below.

==========================================  =====================  ======================
Figure                                      Partition (``b2b``)    Top (``workload``)
==========================================  =====================  ======================
``power_mw``                                19.35 mW               285.45 mW
Clock, sequential, combinational groups     2.57, 5.97, 2.72 mW    12.23, 21.45, 4.39 mW
Macro group                                 8.09 mW                247.38 mW
Register file, least and most               4.05 mW                7.40 mW
256x64 RAM, least and most                  -                      3.77 and 3.78 mW
Static drop, VDD and VSS                    0.28% and 0.33%        1.75% and 1.62%
SLVT share                                  0.53%                  6.35% (block 1.98%)
==========================================  =====================  ======================

``make sram-gates-self-test`` writes a small made-up partition and top, one good pair and copies
each broken in one way: a pin driven by a buffer at either level, a gate clocked from a flop, a
gate opened in every cycle, a gate open in fewer cycles than its accesses, a missing SRAM, a block
over 225 mW, limits that differ from what the run added, a partition register file and a top
RAM whose least charged instance with the added power falls under the assumption (by 0.1 mW), a
top register file to which the limits add nothing, an enable missing from the activity, no
power by instance, no ``power_mw`` and no limits file. It passes only if the good pair passes and
each copy fails on the item that was broken. It then copies the runs that ``sram-gates`` reads,
with every gate opened in every cycle in the activity file, and each gated pin must fail. Runs
without a gate must fail on every pin as they stand. We saw it pass on the release 1.1 runs,
which failed on all 28 pins, and on a copy of them with a made-up gate in front of every pin,
where all 28 pins failed with their gates opened. In the release run of release 1.2 it passed
17 of 17 cases, the two new ones among them, and ``make sram-gates`` passed with every master
reaching the assumption (run record Release 1.2, SRAM gates, charge and power).

The check does not look at where the gates are placed, at the insertion that they add (the clock
tree checks measure it), or at their test enable, which the equivalence checks cover.

Gate enable proofs and four-state runs
--------------------------------------

Each SRAM wrapper asserts that its access enable implies its gate enable, which every bench run
checks in the cycles that the run reaches. Two more checks of ours cover the rest: a proof over
every reachable state of the units that drive the wrappers, and a four-state run that looks for
unknown SRAM clocks after reset.

Proofs
~~~~~~

``make proofs`` runs ``tests/cases/flitbuf_gates.sby`` and ``tests/cases/bank_gates.sby``
(``tests/cases/gates.mk``) ahead of the write queue proof. Each reads one unit with free inputs,
``fpc_flitbuf`` or ``fpc_bank``, with rst_n assumed low in the first cycle. For every wrapper
instance in the unit, the checker states that the macro's enable pin (``wen_in``, ``ren_in`` or
``ce_in``) implies the enable pin of the gate cell in front of it. That is 4 properties in the flit
buffer and 6 in the bank. abc pdr proves them unbounded, one task at a time on one core, and a
task that runs past 300 s fails.

The formal front end cannot read the wrappers' concurrent assertions (it rejects ``|->`` as an
unsupported SVA feature), so every proof reads the RTL with ``--ignore-assertions``. The checkers
give each property as a wire, and the proof script makes it an assertion with ``add -assert``.
The write queue proof (``flitbuf_queue.sby``) now reads the RTL the same way, and its checker
states the flit buffer's own write rule beside the queue properties, so that the proof still
covers it. ``fpc_bank.sv`` uses ``s3_set`` ahead of its declaration and needs
``--allow-use-before-declare``.

The kit's ICG cell is replaced by ``tests/cases/icg_formal.sv``, which passes its clock through.
Every flop steps on the one formal clock, so a gate would change nothing in the proof. An AND
of the clock with the enables is refused by the single-clock flow as soon as a flop behind a gate
is in a property's cone, as the bank's ``pend_data`` behind ``u_pend_gate`` is in the bad-input
task below.

Each .sby file has a second task, ``narrow``, which runs the same proof on a copy of a wrapper
whose gate enable is narrowed, and which must fail. Before the proofs, ``gates.mk`` checks that
each copy differs from its wrapper in the first line and the gate enable only.

.. list-table::
   :header-rows: 1

   * - File
     - Task
     - Input
     - Result
     - Time
   * - ``flitbuf_gates``
     - prove
     - RTL
     - pass
     - under 1 s
   * - ``flitbuf_gates``
     - narrow
     - ``fpc_rf128x64_narrow.sv``, write gate on ``write_en & write_addr[0]``
     - fails, as it must, on ``ram0_write_covered``
     - under 1 s
   * - ``bank_gates``
     - prove
     - RTL
     - pass
     - 18 s
   * - ``bank_gates``
     - narrow
     - ``fpc_ram256x64_narrow.sv``, gate on ``enable & addr[0]``
     - fails, as it must, on ``way0_covered``
     - 3 s
   * - ``flitbuf_queue``
     - prove
     - RTL
     - pass
     - 2 s
   * - ``flitbuf_queue``
     - reach
     - RTL, asserting that no entry ever waits
     - fails, as it must, at step 5
     - 2 s

The whole ``make proofs`` took 24 s. While every gate takes its own access enable, the two pins
of each property are one net, and the proof's front end folds the property to a constant before
the solver runs. The proofs start to carry weight once a gate takes a separate covering enable, as the plan
allows for the flit buffer's write gate.

Four-state runs
~~~~~~~~~~~~~~~

``make gates-fourstate`` runs the simulator twice, four-state and without timing, with the kit's
RVT cell models under their LVT names:

- ``gates-fourstate-fpc_port``: ``tests/cases/gates_fourstate_port_tb.sv`` instantiates the
  partition's reset testbench (``tb/fpc_port_reset_tb.sv``) as ``u_bench``.
- ``gates-fourstate-fpc_top``: ``tests/cases/gates_fourstate_top_tb.sv`` instantiates the top
  testbench with ``+test=muxswitch`` (``GATES_TOP_TEST``). That run carries traffic through every
  port and bank and switches each port's rate four times in about 3 us.

A watch (``tests/cases/sram_clock_watch.sv``) is bound into each unit that drives a wrapper, two
in each flit buffer and four in each bank. It watches the wrapper's gated clocks and the macro's
clock pins, 4 signals for a register file and 2 for a RAM. It judges them 1 ps after each edge of
the wrapper's clock and on every change, from the moment the testbench starts its own checks
(``u_bench.checking``, after rst_n). An unknown value fails the run once the driving unit's reset
is released. Before that it is only counted. A receive clock starts when its mux opens after the
block reset, so the receive flops, and the gate enables that they drive, are unknown at the
first receive edge while the receive domain is still in reset. The macro's enable pins were
unknown at that edge before the gates as well.

The run of a level fails on a non-zero exit of the simulator, an error line in its log, a
testbench that does not print its pass line, a missing figure, a wrapper without a judged edge,
an SRAM clock pin count other than 4 in the partition or 56 at the top (the eight partitions
included), or any unknown value after reset. Each level prints one ``GATES PASS`` or
``GATES FAIL`` line, and its log stays in ``build/gates``.

==========  ========  ==========  =============  =======  ================  ======
Level       Wrappers  SRAM pins   Edges checked  Unknown  Unknown in reset  Time
==========  ========  ==========  =============  =======  ================  ======
Partition   2         4           9,960          0        0                 1.3 s
Top         32        56          160,972        0        20                2.2 s
==========  ========  ==========  =============  =======  ================  ======

The 20 values in reset at the top are those of the first receive edge in the ports whose clock
started after the testbench's checks, two wrappers each, judged at the edge and on the change.

We saw both levels fail on ``tests/cases/fpc_rf128x64_open_enable.sv``, a copy of the register
file wrapper whose write gate enable adds a covering term that is left unconnected, given with
``make gates-fourstate GATES_RF_WRAPPER=tests/cases/fpc_rf128x64_open_enable.sv``. Both
testbenches still passed, and the wrapper's own assertion held, because the gate opens on every
write. The partition failed with 9,938 unknown values and the top with 104,008.

The runs read the RTL, not the netlists, and hold scan_en at 0, so shift is not covered. The top
is judged in one test only.
