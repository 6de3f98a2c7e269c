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
