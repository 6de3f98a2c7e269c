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
checks is kept. The clock script reads the level's ``6_final.spef`` when it
runs on the final database, and otherwise estimates the parasitics from the
placement with the flow's own RC values (``flow/scripts/rc.tcl``).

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
   * - ``CHECK_MODES``, ``CHECK_CORNERS``
     - ``func100 func50`` and ``ss ff tt``
   * - ``CHECK_THREADS``
     - 3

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

The chain lengths come from the layout's chain lists, so the check ties the
netlist to the order that the flow wrote. At the top, scan ports 0 to 15 carry
the partitions' chains and ports 16 to 19 the top's own.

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

The clock script runs in OpenROAD, once for each mode (func100, func50) and
corner (SS, FF and TT), on the mode's SDC with every clock propagated. It
walks each tree from its pin through buffers, inverters, the mux cells and the
clock gates' CLK to GCLK arcs, and stops at register clock pins. Arrivals are
the late ones, with the SDC's derates, measured from the clock pin.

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
     - Every pin of the trees, at every corner
     - The SDC's ``set_max_transition -clock_path``

The mux's own select synchronisers are clocked before the OR3 and are listed,
but not counted. A clock that reaches a register's data pin fails the check.
The partition's figures are a share of the top's insertion. The top run adds
them behind each partition pin, from the partition's logs of the same mode
and corner.

No SDC of ours sets a clock-path slew limit, and the script says so. It still
reports the worst clock slew at each corner, and at TT it marks the result
against the kit's 60 ps. ``FPC_CLOCK_SLEW_PS`` can tighten the limit. We saw the
check fail with ``FPC_CLOCK_SLEW_PS=50`` and ``RX_INSERTION_PS=280`` on the
routed partition.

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
- The shift mode's trees are not measured. Their slew is covered by sign-off's
  own limit.
- Without a SPEF the clock figures rest on estimated parasitics. The SRAMs
  have a typical view only, so figures at their clock pins are estimates.
- The top's across-level figures assume that every partition copy sees its
  own tree as measured in the partition.
- Utilization does not take the PLL keep-out or other placement blockages off
  the core.
