FPC integration notes
=====================

The fabric packet correlator (FPC) is one ASAP7 block, ``fpc_top``, on a die of 464 x 290 um.
It holds eight copies of the hardened port partition ``fpc_port`` (``u_port0`` to ``u_port7``),
each of which checks one direction of a fabric link on its own receive clock, and a
shared top with the 8x4 crossbar, four correlation banks and their 16 SRAMs, the APB completer
and the test clock muxes. The SerDes ports are on the north edge (ports 0 to 3) and the south
edge (ports 4 to 7). Latency records and APB leave on the east edge, and the reset and test pins
sit on the west edge. core_clk comes from the core PLL through a pin inside the die, at the north
edge of the PLL keep-out. Both levels are signed off in three modes (``func100``, ``func50``,
``shift``) on one routed database each.

Figures in these notes come from the ``make signoff`` of commit ``bd4f259`` in a clean clone
(Closure of the first full pass, The final run), which we call the final run, unless another run
is named. We read
its sign-off reports, its clock and scan logs and its flat timing summary, and its main figures
were committed in ``runs/signoff.csv``. The release run (Release 1.0), a ``make release`` of
commit ``4f6b12c`` on the same layout, gave the same sign-off figures. No flow, sign-off or
check was run for these notes.

Release 1.1 changed the layout of both levels (FPC releases, Release 1.1; Release 1.1 record).
The section on scan below gives its figures. The timing, clock and power figures of
the other sections are those of release 1.0 unless they name release 1.1, and the release 1.1
run's own figures are in the README, its release record, the timing tables and the clock-tree
tables. Release 1.2 gates the SRAM clocks, and the section of that name says what changes for
integration.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period
     - Setup uncertainty
     - Source
   * - core_clk
     - ``core_clk``, M5 at (152.700, 145.182) um
     - 740.7 ps
     - 20 ps
     - Core PLL
   * - rx_hi_0 to rx_hi_7
     - ``rx_hi_<p>``, SerDes edge of port p
     - 1280 ps
     - 40 ps
     - SerDes recovered clock at 100G
   * - rx_lo_0 to rx_lo_7
     - ``rx_lo_<p>``, SerDes edge of port p
     - 2560 ps
     - 75 ps
     - SerDes second output at 50G
   * - pclk
     - ``pclk``, east edge
     - 10 ns
     - 300 ps
     - APB
   * - scan_clk
     - ``scan_clk``, west edge
     - 10 ns
     - 300 ps
     - Tester

Hold uncertainty is 8 ps on every clock. Every receive clock is asynchronous to every other
clock, and pclk is asynchronous to core_clk. Cells and nets are derated by 5% early and late,
and the SRAMs, which have a typical view only, by 10%.

Each level has a common SDC file (``constraints/fpc_port.sdc``, ``constraints/fpc_top.sdc``),
arranged by clock and interface, and one file for each mode (``constraints/LEVEL_MODE.sdc``).
A mode file sets ``fpc_mode`` and the case analysis of its mode and then reads the common file,
which stops with an error when it is read alone. Integration should read the three mode files
and nothing else. The other files serve the flow:

- ``LEVEL_flow.sdc`` leaves every clock and the test controls free for synthesis and layout.
- ``fpc_port_view.sdc`` is read when the partition views are written.
- ``fpc_top_pretree.sdc`` is read only by the placed timing report of the top.

.. list-table:: Case analysis of each mode
   :header-rows: 1

   * - Mode
     - Partition (``fpc_port_MODE.sdc``)
     - Top (``fpc_top_MODE.sdc``)
   * - ``func100``
     - ``scan_mode`` 0, ``scan_en`` 0, ``u_clkmux.u_or3`` inputs B (rx_lo) and C (scan_clk) at 0
     - ``scan_mode`` 0, ``scan_en`` 0, every ``u_port*/rx_lo`` and ``u_port*/scan_clk`` at 0
   * - ``func50``
     - ``scan_mode`` 0, ``scan_en`` 0, OR3 inputs A (rx_hi) and C at 0
     - ``scan_mode`` 0, ``scan_en`` 0, every ``u_port*/rx_hi`` and ``u_port*/scan_clk`` at 0
   * - ``shift``
     - ``scan_mode`` 1, ``scan_en`` 1, OR3 inputs A and B at 0
     - ``scan_mode`` 1, ``scan_en`` 1, every ``u_port*/rx_hi`` and ``u_port*/rx_lo`` at 0

Neither level defines a generated clock. A case value on ``cfg_rate`` would not reach the clock
path, because the mux select passes synchroniser flops, so the idle legs are held at the OR3
that joins the three gated clocks. The top sees each partition through its timing view, so it
holds the idle clock pins of the partitions instead. The enable of the live gate stays free.

In shift the test muxes ``u_core_clk_mux`` and ``u_pclk_mux`` put scan_clk on the core_clk and
pclk trees, and every top interface is timed against scan_clk. Inside each partition the third
mux gate passes scan_clk to the receive tree, and the core_clk pin carries scan_clk from the test
mux of the top. The shift file of the partition therefore keeps the name core_clk for the clock
on that pin but gives it the scan_clk period of 10 ns and 300 ps of setup uncertainty. Paths
between its two trees are then timed for setup and hold as paths inside one clock, with no
crossing exception.

Note that OpenSTA passes no rising edge through a kit clock gate whose enable or test enable is
held at 1. In shift ``scan_en`` holds the test enable of every gate at 1, so a plain OpenSTA session
leaves the registers behind the gates untimed there. Sign-off times them (FPC constraints,
Modes), and our flat timing reads copies of the sequential libraries without that condition
(Flat timing, Inputs). A chip-level timing run must do the same.

Every exception has its reason in a comment beside it in the SDC, and FPC constraints,
Exceptions gives the reasoning in full. Crossings keep a maximum delay without clock latency and
are false for hold.

.. list-table:: Exceptions of the sign-off modes
   :header-rows: 1

   * - Level and modes
     - Paths
     - Bound
     - Reason
   * - Top, functional
     - pclk to and from core_clk
     - 740.7 ps
     - APB command handshake with held fields and read data
   * - Top, functional
     - core_clk to each partition's ``st_req``, ``st_addr``, ``st_write`` and ``st_wdata``
     - 1280 ps (``func100``), 2560 ps (``func50``)
     - The fields are held while ``st_req`` is high and are read two receive periods after it
       at the earliest. ``st_req`` only has to reach its synchroniser.
   * - Top, functional
     - To ``u_port*/cfg_en``, ``cfg_rate`` and ``cfg_port_reset``
     - 1280 ps
     - pclk registers synchronised in the receive domain of the partition
   * - Top, functional
     - ``scan_in*`` to core_clk, pclk and the live receive clocks, and from them to ``scan_out*``
     - 10 ns
     - The tester drives and samples the scan ports only in shift
   * - Top, functional
     - From ``rst_n`` and ``apb_presetn``, and to ``u_port*/rst_n``
     - 740.7 ps
     - Asynchronous assertion, release through the synchroniser of each domain
   * - Top, shift
     - From ``rst_n`` and ``apb_presetn``, and to ``u_port*/rst_n``
     - 9000 ps
     - Scan mode bypasses the synchronisers, and the tester drives the resets on scan_clk. The
       hold check is false because the tester changes them only while scan_clk is stopped.
   * - Partition, functional
     - core_clk to and from the receive clock
     - 740.7 ps
     - Event FIFO Gray pointers and the status handshake
   * - Partition, functional
     - ``st_req``, ``st_addr``, ``st_write``, ``st_wdata`` to the receive clock
     - One receive period
     - As at the top
   * - Partition, every mode
     - rx_hi to and from rx_lo
     - 1280 ps
     - The select synchroniser of each mux leg waits for that of the other leg
   * - Partition, every mode
     - From ``cfg_en``, ``cfg_rate``, ``cfg_port_reset``, ``rst_n``
     - 740.7 ps
     - Asynchronous inputs into synchronisers

The flow files add exclusive clock groups on the shared trees and bound ``scan_en`` and
``scan_mode`` to 2500 ps, and the top flow file also cuts ``scan_mode`` through the test mux
outputs. None of these is in a sign-off mode.

No SDC of either level places a slew limit on clock paths. Our clock script reports the worst
clock slew at every corner, and sign-off holds clock pins to 60 ps at TT.

.. list-table:: Clock trees in the final run
   :header-rows: 1

   * - Figure
     - Limit
     - SS
     - FF
   * - core_clk insertion, core_clk pin to the latest register of either level
     - 650 ps
     - 370.5 ps
     - 224.8 ps
   * - core_clk skew across levels
     - 120 ps
     - 56.4 ps
     - 40.5 ps
   * - core_clk insertion and skew inside a partition
     - 650 ps, 60 ps
     - 70.9 ps, 2.4 ps
     - 42.5 ps, 2.4 ps
   * - Receive insertion from the partition pin, rx_hi and rx_lo
     - 380 ps
     - 281.8 ps, 284.3 ps
     - 171.7 ps (rx_hi)
   * - Receive skew
     - 60 ps
     - 19.4 ps
     - 12.3 ps
   * - Worst clock slew, top and partition (our script)
     - None set
     - 94.7 ps, 63.8 ps
     - 82.5 ps, 47.2 ps
   * - Clock pin slew at TT, top and partition (sign-off)
     - 60 ps
     - 26.4 ps, 29.9 ps
     -

The port budgets below count from the mean clock arrival at the port registers inside the block, so
the logic outside must be clocked against that arrival and not against the clock pin.

.. list-table:: Mean clock arrival at the port registers in the final run (sign-off)
   :header-rows: 1

   * - Clock, level
     - SS
     - TT
     - FF
   * - core_clk, top
     - 313.6 ps
     - 233.2 ps
     - 188.1 ps
   * - pclk, top
     - 141.4 ps
     - 105.6 ps
     - 84.8 ps
   * - scan_clk in shift, top
     - 437.1 ps
     - 330.2 ps
     - 270.3 ps
   * - core_clk, partition pin to its registers
     - 63.8 ps
     - 47.5 ps
     - 38.5 ps

Port budgets
------------

The budgets stand in the SDC and are held by sign-off's ``[[timing.port]]`` entries in
``signoff/fpc_top.toml`` and ``signoff/fpc_port.toml`` with their locked limits. Every minimum
not listed is 0. "Mean" counts from the mean clock arrival at the port registers and "pin"
from the clock pin.

.. list-table:: Top ports
   :header-rows: 1

   * - Ports
     - Dir
     - Clock
     - From
     - Maximum
     - Minimum
   * - ``sd<p>_flit[129:0]``, ``sd<p>_vld``, ``sd<p>_ltp_end``, ``sd<p>_ltp_crc[13:0]``,
       ``sd<p>_ltp_seq[7:0]``
     - in
     - rx_hi_p (``func100``), rx_lo_p (``func50``)
     - Pin
     - 576 ps, 1152 ps (45%)
     - 64 ps, 128 ps (5%)
   * - Same
     - in
     - scan_clk (``shift``)
     - Mean
     - 4500 ps
     - 500 ps
   * - ``rec<b>_data[127:0]``, ``rec<b>_valid``
     - out
     - core_clk (scan_clk in ``shift``)
     - Mean
     - 295 ps
     -
   * - ``rec<b>_ready``
     - in
     - core_clk (scan_clk in ``shift``)
     - Mean
     - 295 ps
     -
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``
     - in
     - pclk (scan_clk in ``shift``)
     - Mean
     - 5000 ps
     -
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - pclk (scan_clk in ``shift``)
     - Mean
     - 5000 ps
     -
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - in, out
     - scan_clk in every mode
     - Mean
     - 1000 ps (10%)
     -
   * - ``rst_n``, ``apb_presetn``
     - in
     - Asynchronous
     -
     - Bounded as above
     -
   * - ``scan_mode``, ``scan_en``
     - in
     - Static in each mode
     -
     - Case analysis
     -

Every top input is timed with a ``BUFx4_ASAP7_75t_L`` driver and every output with a 10 fF load.
The SerDes window counts from the receive clock pin of the same port, so the flit bus and its
clock must reach the block pins with their skew inside that window. Each SerDes pin and receive
clock has a buffer in the 2.16 um strip between the die edge and the partition, in pin order, and
each SerDes pin stands on the M5 track of the partition pin that it feeds.

.. list-table:: Partition pins, as the partition is signed off
   :header-rows: 1

   * - Pins
     - Dir
     - Clock
     - From
     - Maximum
     - Minimum
   * - ``sd_*``
     - in
     - rx_hi, rx_lo, scan_clk
     - Pin
     - 596 ps, 1172 ps, 4520 ps
     - 44 ps, 108 ps, 480 ps
   * - ``ev_data``, ``ev_valid``, ``st_ack``, ``st_rdata``
     - out
     - core_clk
     - Mean
     - 296 ps (40%)
     -
   * - ``ev_ready``, ``st_req``, ``st_addr``, ``st_write``, ``st_wdata``
     - in
     - core_clk
     - Mean
     - 296 ps
     -
   * - ``scan_in[0]``, ``scan_out[0]``
     - in, out
     - core_clk
     - Mean
     - 444.4 ps (60%), 6000 ps in ``shift``
     -
   * - ``scan_in[1]``, ``scan_out[1]``
     - in, out
     - rx_hi, rx_lo, scan_clk
     - Mean
     - 768 ps, 1536 ps, 6000 ps (60%)
     -
   * - ``cfg_en``, ``cfg_rate``, ``cfg_port_reset``, ``rst_n``
     - in
     - Asynchronous
     -
     - 740.7 ps bound
     -

The SerDes window of the partition is that of the top, widened by 20 ps on each side for the two
strip buffers on the flit and clock nets (FPC constraints, Port budgets). Its inputs are timed
with a ``BUFx4_ASAP7_75t_L`` driver and its outputs with 4 fF.

Resets
------

The reset rules and minimum lengths are given in FPC interface, Resets, and derived from the
synchronisers in FPC specification, Resets. In short:

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Minimum length
   * - ``rst_n``
     - Every domain of the block
     - 100 ns, with core_clk and pclk running
   * - ``apb_presetn``
     - The APB completer and its registers
     - 4 pclk cycles (40 ns)
   * - ``PORT_RESET`` bit p (``cfg_port_reset``)
     - Receive domain of port p and both sides of its event FIFO
     - 100 ns, with the selected receive clock running

- Each reset is asserted at once and released through a two-stage synchroniser in each domain.
  Integration needs no timing relation between a reset and any clock in the functional modes.
- ``rst_n`` alone brings the block up. It also clears the pclk domain, so ``apb_presetn`` is
  needed only to reset the APB completer on its own.
- After ``rst_n`` every port is disabled and set to 100G. Software selects the rate before it
  enables a port, because flits that arrive during a clock switch are lost (FPC interface,
  Clock selection).
- The receive clocks and scan_clk may be stopped during ``rst_n``, and the receive clock that is
  not selected may be stopped at any time (FPC interface, Resets and Clock selection). A SerDes
  that runs at 50G from reset may therefore hold ``rx_hi_<p>`` still, because a switch away from
  a clock that has not run since ``rst_n`` needs only the new clock.
- While a domain is in reset it takes no input. A port takes no flits, the APB completer holds
  ``apb_pready`` at 0 and a bank takes no events.

Test mode and scan chains
-------------------------

``scan_mode`` at 1 selects scan_clk at both test muxes and closes both receive gates in every
partition, whose third gate then passes scan_clk to the receive tree. ``scan_en`` at 1 shifts
the chains, and every clock gate takes ``scan_en`` on its test enable. The functional clocks may
run or be stopped while ``scan_mode`` is 1. The test muxes are plain AND-OR cells, not
glitch-free muxes. A tester program therefore follows these steps:

#. Hold ``rst_n`` at 0 and set ``scan_mode`` to 1.
#. With scan_clk stopped, release ``rst_n`` and keep ``apb_presetn`` at 1. Scan mode bypasses
   the reset synchronisers, so the resets act on the registers straight from the pins, and they
   change only while scan_clk is stopped. The scan shift check shifts with both resets at 1.
#. Set ``scan_en`` to 1 and shift at up to 100 MHz. The tester takes 10% of the scan_clk period
   on each side of ``scan_in`` and ``scan_out``, counted from the mean arrival of scan_clk
   (437.1 ps at SS in release 1.0). The longest chain takes 4,985 cycles (49.9 us).
#. To leave test mode, set ``rst_n`` to 0, set ``scan_mode`` to 0 and reset the block as above.
   ``rst_n`` also clears the clock mux synchronisers, so the block starts from its reset state.

The flow swaps every flop for its scan twin after the floorplan (``flow/scripts/scan_swap.tcl``)
and stitches the chains by location after global placement, in the partition by
``flow/scripts/scan_stitch.tcl`` and at the top by ``flow/fpc_top/scan_stitch_top.tcl``. Once
the clock tree is built, ``flow/scripts/scan_restitch.tcl`` cuts them and stitches them again
by clock leaf, so that neighbours in a chain share a leaf where they can, into chains of equal
length. Where a chain crosses from one tree to the other it passes a lockup latch
(``DLLx1_ASAP7_75t_L``, named ``scan_lockup_*``), clocked from the leaf of the flop before it.
The latch is open while that clock is low, so the next tree's flop takes the old bit at its
edge however late that tree's clock arrives, and it adds no shift cycle. No chain ends on a
synchroniser's first stage. The kit's scan flops give only QN, and every scan flop drives its
successor from QN, so a bit leaves a chain of odd length inverted. The reset synchronisers,
which keep their asynchronous clear, and the clock mux synchronisers, which run on falling
edges of clocks that scan_clk replaces, stay off the chains. These are 8 flops in each
partition and 4 at the top.

.. list-table:: Scan chains of release 1.1
   :header-rows: 1

   * - Chain
     - Clock trees
     - Flops
     - Out
   * - 2p (p = 0 to 7)
     - ``u_port<p>``: its 219 core_clk flops, a lockup latch, then its receive tree
       (behind ``u_clkmux.u_or3``)
     - 3,154
     - Not inverted
   * - 2p+1
     - ``u_port<p>``: receive tree
     - 3,154
     - Not inverted
   * - 16
     - Top: the 114 pclk flops of the APB completer, a lockup latch, then the core_clk tree
     - 4,984
     - Not inverted
   * - 17 to 19
     - Top: core_clk tree
     - 4,985
     - Inverted

Each level's main tree is cut into bands of leaves, one a chain, sized so that every chain
ends within one flop of its share. A band runs out from the edge that holds the level's scan
pins through one half and back through the other, in slices about two leaf pitches wide, and
within a leaf the flops follow each other nearest first. In each partition the scan pins stand
on the inner edge, ``scan_in[0]`` and ``scan_in[1]`` at x 4.08 and 4.37 um and ``scan_out[0]``
and ``scan_out[1]`` at x 74.64 and 74.93 um, and the two bands lie west and east. At the top
every scan pin is on the west edge, on M4, 0.96 um apart, and the four bands lie one above
the other. Each chain ends on an output buffer of its own beside its last flop.

The flow writes the chain order into ``scan_chains.txt`` and ``scan_chains_top.txt`` beside each
level's results, one line a flop with its position, instance, cell and clock edge, and one line
for each lockup latch (position ``-``, kind ``lockup``). The hand-off copies both lists. The
floorplan and scan check in CI traces every chain in the routed database and holds it to its
list, and the scan shift check (FPC layout checks, Scan shift) takes its lengths from the lists.
It passed in the release 1.1 run with ``SCAN PASS: 2 chains, 6389 shift cycles`` and
``SCAN PASS: 20 chains, 10051 shift cycles``. The chain and port numbering is in FPC
interface, Scan.

The partition abstract
----------------------

The partition is handed to the top as one LEF and three Liberty views, which ``make
fpc_port-views`` writes from the finished partition (``flow/scripts/partition_views.tcl``).

- ``fpc_port.lef`` is a block of 79.056 x 111.51 um. Its signal pins are on M5, the SerDes pins
  on the south edge (y = 0) and the rest on the inner edge (y = 111.51 um), with core_clk at its
  middle. VDD and VSS are the M6 straps across the full width, 4.32 um apart. Its obstructions
  cover M1 to M6 over the whole block, so the top routes over a partition on M7 alone.
- ``fpc_port_slow.lib``, ``fpc_port_typical.lib`` and ``fpc_port_fast.lib`` are written one
  corner a session, each with only the libraries of that corner loaded, from the routed database
  with its extracted parasitics and propagated clocks. With several corners loaded, the fast view
  took the slow clock-to-output and would hide hold misses at the top.
- The views are written from ``constraints/fpc_port_view.sdc``, which is the flow file with no
  driving cell, because the model would count the clock port's driver into every arc. The view
  script stops if a driving cell appears.
- Because the flow file leaves every clock free, one view holds the arcs of every mode. The
  SerDes pins are checked against rx_hi, rx_lo and scan_clk, the event and status outputs launch
  from core_clk and scan_clk, and ``cfg_rate`` is checked against the falling edges of both
  receive clocks. The mode files of the top select a mode by holding the idle clock pins at 0.

Synthesis and layout of the top read the LEF and the slow and fast views
(``flow/fpc_top/config.mk``), and the tree builder takes the core_clk pins of the partitions as
sinks with the insertion of their views. Those pins are therefore clocked about 66 ps ahead of
the registers of the top (FPC top floorplan, Clock trunk). Sign-off times the top with the slow
view at SS, the typical view at TT and the fast view at FF, as the session scripts of the final
run show. The flow merges the routed GDS of the partition into the top GDS.

A view does not show a path that starts in one level and ends in the other, the crossings inside
a partition, or the mux select synchronisers. We therefore time the design flat as a
cross-check (``make flat-timing``, Flat timing). The top netlist is linked with eight copies of
the partition netlist, each annotated with the SPEF of the partition, in every mode at SS and
FF. All 12 sessions passed in the final run (Flat timing of the routed top and partition, Final
run of the closure):

.. list-table::
   :header-rows: 1

   * - Mode
     - Flat setup at SS
     - Flat hold at FF
   * - ``func100``
     - +15.5 ps
     - +7.9 ps
   * - ``func50``
     - +15.5 ps
     - +7.9 ps
   * - ``shift``
     - +546.6 ps
     - +7.9 ps

On r06, flat and view agreed within 10 ps on the ordinary data pins (Flat timing, Differences
from the top's sign-off). The bounded crossings into a partition are budgeted at both levels, so
flat they read about 215 ps (status request) and 240 ps (configuration pins) less slack than the
view. At ``rst_n`` and ``cfg_port_reset`` the view was 370 to 390 ps pessimistic.

The power grid and IR drop
--------------------------

The grid of the partition (``flow/scripts/port_pdn.tcl``) has M1 and M2 rails, vertical M5 straps
of 0.12 um every 4.32 um, and horizontal M6 straps of 0.288 um every 4.32 um that run to the
block edge and are its supply pins. Over each register file, M5 straps every 2.16 um reach the
M4 supply bars of the macro. The grid of the top (``flow/fpc_top/pdn.tcl``) has these parts:

- rails on M1 and M2, M5 of 0.12 um every 4.32 um and M6 of 0.288 um every 8 um for the rows
  of the top,
- M7 of 0.544 um every 10.8 um, which joins M6 to the mesh and lands on the partitions' M6
  supply pins,
- M8 and M9 of 2 um every 10.8 um over the whole die, which carry no signals,
- for each bank SRAM its own M5 and M6 every 2.16 um and M7 every 4.32 um, joined to M8.

The vias from M6 to M7 and from M8 to M9 use a set cut pitch, because the default arrays break
the kit's cut spacing there. Note that M8 and M9 cross the PLL keep-out, whose routing
obstructions cover M1 to M7 only. No signal wire in the final DEF of the top lies over the keep-out.

Sign-off feeds the static drop of the top from bump points on M9, listed in the ``[power]`` section
of ``signoff/fpc_top.toml``. ``scripts/power_sources.py`` writes that section from the M9 straps
of the routed DEF, and ``make power-sources`` fails if the committed copy differs. The pattern
puts one bump of each rail on every fourth M9 strap of that rail, 43.2 um apart, in six rows
45 um apart from y = 22.5 um to 247.5 um. VDD bumps stand at x = 8.08 + 43.2 k um and VSS bumps
at x = 26.68 + 43.2 k um (k = 0 to 10), and each bump feeds its strap at three points 7 um apart
under its 16 um pad. The package must feed M9 at least this densely, or the drop below does not
hold.

The 3% per rail is split between the levels, since their drops add. The top takes 2.5% from the
bumps to the partitions' pins, and the partition 0.5% from its M6 pins, which it takes as ideal
supplies.

.. list-table:: Static IR drop in the release run of release 1.2 (sign-off, func100, ``test=b2b`` in the partition, ``test=workload`` at the top, with the locked macro power)
   :header-rows: 1

   * - Level, rail
     - Limit
     - Drop
     - Worst point
   * - Partition, VDD
     - 0.5%
     - 0.23% (1.61 mV)
     - ``clkbuf_3_1__f__06445_`` at (46.98, 60.21) um
   * - Partition, VSS
     - 0.5%
     - 0.24% (1.67 mV)
     - ``clkbuf_leaf_2_core_clk`` at (30.618, 104.22) um
   * - Top, VDD
     - 2.5%
     - 0.94% (6.59 mV)
     - ``sram_clock_buffer_8`` at (104.49, 63.45) um
   * - Top, VSS
     - 2.5%
     - 1.07% (7.49 mV)
     - ``sram_clock_buffer_8`` at (104.49, 63.72) um

The sums are 1.17% on VDD and 1.31% on VSS. The drop built up at the bank register files until
each SRAM got its own grid to M7 (fpc_top r07: static IR drop at the bank SRAMs). In the release
run the block drew 238.1 mW at TT, with each partition counted at the 17.3 mW of its own bench
run; 75.2 mW of that is macro power that the limits add for static drop (Release 1.2: SRAM clock
gates, below). At the SRAMs' own terminals the drop was at most 0.81 mV in the partition and
6.38 mV at the top. Release 1.1, with ungated SRAMs, read 0.28% and 0.33% in the partition and
1.75% and 1.62% at the top.

The register files' run-time LEF
--------------------------------

The kit's ``fakeregfile_128x64`` has its 210 signal pins on M4 at the west edge (x = 0 to
0.024 um), while its M4 supply bars start at x = 0.048 um and its M4 blockage at 0.1 um. No wire
or via can end on such a pin without breaking the M4 spacing to a bar or to the blockage, and the
first routed partition had 717 router violations there (fpc_port r04: router violations at the
register file pins). ``flow/scripts/macro_lef.py`` therefore writes a copy of the LEF in which
the M4 supply bars and blockage start 0.3 um inside the macro. The pins, the size and every
other shape are unchanged, and the script stops if it finds nothing to cut.

The floorplan stage of each level writes the copy into ``build/LEVEL/macros`` and the flow reads
it through ``FPC_MACRO_LEF`` (``flow/fpc_port/config.mk``, ``flow/fpc_top/config.mk``). Both
sign-off configurations name the same copy as the LEF of the macro. The 256x64 SRAMs use the kit's
LEF as it is. Our floorplan and layout checks read the kit's LEF, whose pins and size are the
same. All 24 register files of the block (two in each partition and two in each bank) were
routed against the copy, so a real macro must keep its M4 supply and blockage 0.3 um clear of
its pin edge, or its pin access must be routed again.

Hand-off views
--------------

``make handoff`` builds the views below from a clean checkout into ``build/handoff/``, with
the flow of both levels first where it has not run. It ends with a check that fails on a
missing or empty view, or on a view that lacks its design's name or its main sections, and
writes ``MANIFEST.txt`` with the size and SHA-256 of each file. The partition's LEF and
Liberty are also committed in ``views/``, and sign-off's rebuilt check compares them with the
ones just built. The record of the release run gives the manifest (Hand-off views of release
1.0).

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Use
   * - ``gds/fpc_top.gds``
     - The top GDS with the eight partition layouts merged in
     - Chip assembly and the DRC and LVS of the chip. The SRAM cells in it are empty, because
       the kit has no layout of these macros.
   * - ``gds/fpc_port.gds``
     - The partition on its own
     - Reference for the partition's LEF
   * - ``lef/fpc_port.lef``
     - The abstract of the partition
     - Reading the top layout with its hardened partitions
   * - ``lib/fpc_port_{slow,typical,fast}.lib``
     - The partition's timing views at SS, TT and FF
     - Timing the top with the partitions as blocks
   * - ``netlist/fpc_port.v``, ``netlist/fpc_top.v``
     - The final netlist of each level, with the scan chains stitched
     - Chip-level timing, flat or with the partition views, and gate-level simulation
   * - ``spef/LEVEL_{SS,TT,FF}.spef``
     - The parasitics of each level
     - Annotating those netlists. The partition SPEF is read once for each instance
       (``read_spef -path u_port<p>``).
   * - ``sdc/LEVEL_MODE_CORNER.sdc``
     - The constraints of each mode, expanded, for each corner
     - Clocks, case analysis, budgets and exceptions of each mode
   * - ``scan/fpc_port_chains.txt``, ``scan/fpc_top_chains.txt``
     - The order of every chain: chain, position, flop, cell
     - Pattern generation and chain diagnosis

The SPEF and SDC are written by OpenROAD from each level's final DEF, as sign-off writes and
reads them. ASAP7 has one set of extraction rules, so one extraction of each level is written
under each corner's name. It equals sign-off's, with 151.892 pF of wire at the top and
31.680 pF in the partition on the bd4f259 layout.

The committed mode files are Tcl for OpenSTA. Each sets ``fpc_mode``, reads the common file of
its level and sources the sign-off command's SDC helper (``/opt/signoff/sdc.tcl``) for
``at_mean_arrival``. The hand-off SDC is the timer's own expansion of them, written with
``clock_tree_built`` set after the SPEF is read, so every budget names its reference register
(``-reference_pin``) and the clocks are propagated. It needs neither the common file nor the
helper. Sign-off takes the reference register at each corner, so each mode has one file for each
corner. The sessions read the kit's sequential Liberty without the condition that stops a clock
gate's rising edge while its test enable is held at 1, as sign-off does, or shift mode finds no
register behind the gates.

``make handoff-timing`` times the hand-off's own netlists, SPEF and SDC in every mode and corner
and compares each worst setup and hold with sign-off's item. On the release build all 36 agree
within 1 ps (Release 1.0, Hand-off and tables).

Release 1.2: SRAM clock gates
-----------------------------

Release 1.2 gates every SRAM clock on its access (FPC specification, Release 1.2). No port of
either level changes, and the partition keeps its pins. Each of the 56 SRAM clock pins, 4 in
each partition and 24 at the top, is driven by a clock gate inside its wrapper:

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Gate
     - Enable
     - Clock pin
   * - ``fpc_rf128x64``
     - ``u_write_gate``
     - ``write_en``
     - ``wclk``
   * - ``fpc_rf128x64``
     - ``u_read_gate``
     - ``read_en``
     - ``rclk``
   * - ``fpc_ram256x64``
     - ``u_gate``
     - ``enable``
     - ``clk``

- The access enables also stay on the macro pins. A port that is neither written nor read
  keeps its words and its read data, so nothing seen at the ports or registers changes.
- Every gate is the common clock gate wrapper with ``scan_en`` on its test enable, so the SRAM
  clocks run in shift as before. The note on OpenSTA in Clocks and modes applies to these
  gates too: in shift a chip-level session must read the sequential libraries without the
  condition that stops a clock gate's rising edge, or the SRAM clock pins are left untimed.
- Each gate stands beside its SRAM's clock pin as the last stage of its branch, in place of
  the leaf buffer that each SRAM had in release 1.1. The gates are sized to ``ICGx8DC`` in the
  layout. An SRAM's gates are fed by a buffer of their own (``sram_clock_buffer_*``), which
  stands one level higher, beside the buffer that it copies; the top's worst drop point in the
  table above is one of them.
- Sign-off's static IR drop adds the locked macro power (``power.macro_mw`` of each level's
  limits) to each SRAM's Liberty charge, so that every SRAM is taken at no less than the power
  that the drop must assume: 3 mW for a ``fakeregfile_128x64`` and 4 mW for a ``fakeram_256x64``.
  The added power is set per master and level from the least charged instance of the first
  step of release 1.2, at TT under the workload of that level's power run:

  .. list-table::
     :header-rows: 1

     * - Level
       - Master
       - Instances
       - Least charged, Liberty
       - Added
       - Least charged, as the drop takes it
     * - ``fpc_port``
       - ``fakeregfile_128x64``
       - 2 a partition (16 in the block)
       - 1.19 mW, ``u_flitbuf.u_ram1.u_macro`` (``test=b2b``)
       - 1.9 mW
       - 3.09 mW
     * - ``fpc_top``
       - ``fakeregfile_128x64``
       - 8
       - 0.82 mW, ``u_bank0.u_seq1.u_macro`` (``test=workload``)
       - 2.3 mW
       - 3.12 mW
     * - ``fpc_top``
       - ``fakeram_256x64``
       - 8
       - 0.82 mW, ``u_bank0.u_way1.u_macro`` (``test=workload``)
       - 3.3 mW
       - 4.12 mW

  The added power is an assumption for static drop only and draws no current in any
  simulation. It enters ``power_mw`` at both levels, and the top counts each partition at its
  own run's ``power_mw``, which carries 2 x 1.9 mW. The block's Liberty power against the
  225 mW target of release 1.2 leaves every added milliwatt out (``make sram-gates``). A chip
  that feeds a partition or the top from its own grid should take the SRAMs at these powers
  or more. Only the IR figures of release 1.2 hold for integration; those of the first step
  were charged below the assumption.

Release 1.3: outage at the tap
------------------------------

Release 1.3 changes the SerDes interface of every port in one respect. The PCS may hold
``sd<p>_vld`` at 0 in normal operation only for its own rate matching, in runs of at most 4
receive cycles. A run of 8 receive cycles or more, while the port is enabled and synchronised,
is an outage: the port counts one gap in ``LTP_GAP``, marks its open packets damaged and
recovers as FPC interface, Outage at the tap, describes. A PCS that idles longer in normal
operation would count false outages and lose the LTP in progress each time, so the chip's
SerDes must be configured to send LTPs back to back with idle flits, as the link does. A
relock, a link retrain and a rate switch while the port is enabled end in an outage.

No port, pin, register address, clock, reset length or SRAM changes. The partition is release
1.2's routed layout with a functional ECO in its receive domain, so its pins, outline,
placement and clock tree are unchanged, and the top's layout is release 1.2's. The hand-off
renews the partition's GDS, abstract, Liberty views and netlist, the top's GDS with the ECO
partition merged in, and the timing files built from them.

The partition's views change in one arc that matters to the top. The patched cones read the
receive reset from the net ahead of its buffers, so the slow view asks about 17.5 ps more setup
on ``rst_n`` against the receive clock. The top's reset bound into ``u_port3`` is then its worst
setup, +12.3 ps at SS in sign-off, where release 1.2's views gave +28.2 ps in the view session
of flat timing. A chip top that drives ``rst_n`` from farther away than the FPC's own port must
allow for that.

Known weaknesses and open items
-------------------------------

These are the open items of the releases (FPC releases, Known weaknesses), of the
closure (Closure of the first full pass, Not run or open) and of the run records named below,
together with the gaps seen in the reports of the final run and in the committed files.

Test, scan and equivalence:

- No capture mode is signed off. Shift times every register on scan_clk with ``scan_en`` at 1,
  and capture with ``scan_en`` at 0 is neither timed as a mode of its own nor simulated. No test
  patterns were generated.
- The false hold of the shift mode on ``rst_n`` and ``apb_presetn`` rests only on the rule that the
  tester changes them while scan_clk is stopped. No proof or testbench assertion covers that
  rule.
- Sign-off's equivalence checks compare the netlists with ``scan_en`` and ``scan_mode`` at 0 and
  leave out ``scan_out``. The scan shift check covers the chains without timing.
- Sign-off's rtl check of the partition is not a full proof. In the record run of release 1.1,
  582 of its 19,437 compare points rested on 20,000 random cycles (185 in release 1.0), among
  them register file write address pins.

Timing and the views:

- The top is timed by the partition views as given, and sign-off's crossing check does not see
  crossings inside a partition or search the shift mode. Flat timing is our cross-check.
- In the final run the view session of ``func100`` at SS listed 16 unclocked register pins and
  1,410 unconstrained endpoints in OpenSTA's ``check_setup``, against 2 unconstrained endpoints
  flat. Sign-off's own constrained check passed. The ``st_wdata`` bits that the partition does
  not read have no arcs in the view, and the logs of the clock script warn that the bound of the
  top to them ends on no valid endpoint.
- The hand-off has no abstract or Liberty view of ``fpc_top``. The chip level must read the top
  netlist, SPEF and SDC, flat or with the partition views.
- The placed timing view of the top misses its 5% aim. On the release 1.2 build it read -66.9 ps
  on core_clk against +18.5 ps routed, and -119.4 ps on the reset bounds against +28.2 ps (run
  record Release 1.2, Placed view of the top).
- The partition view has one set of arcs for all modes, so ``rst_n`` reaches the receive domain
  in it through the reset synchroniser's scan bypass in the functional modes too. That arc sets
  the top's worst reset bound into a partition (+28.2 ps at SS in the release run).
- The flow reads the mode files in the layout tool, whose copy of the budget helper may take
  another reference register than sign-off's (about 2 ps of clock arrival at the top's ports).

SRAMs, layout and power:

- Timing, power and drop at the 32 SRAMs rest on their typical views and LEF pins and are
  estimates. Gated, a register file draws 0.8 to 1.2 mW and a RAM 0.8 to 1.5 mW by the kit's
  Liberty under the workloads, and static drop adds the locked macro power on top.
- The register files' LEF is the run-time copy described above.
- DRC ran on 36 of the 96 windows of the partition and 273 of the 1,363 windows of the top. LVS
  traced the GDS metal to the cells' pins, since ASAP7 has no LVS deck, and no antenna check
  applies, since the kit has no antenna rules.
- The power of the block counts each partition at its own bench run and leaves out glitch power.
- M8 and M9 supply straps cross the PLL keep-out.

Function:

- A loss of 64 or more LTPs at one port alone, with the link's own receiver unaffected, costs a
  whole turn of 256 LTPs and counts no gap (FPC interface, Loss at the tap).
- Top mutants 16, 17 and 22 survive with their reasons, and mutant 25 is proved equivalent
  (fpc_top: tests for the surviving mutants). On the release 1.3 top, control mutants 95 and 108
  are proved to change no output, and 98 is caught by the bench. In the partition, mutants 2 and 9 and control
  mutant 91 survived in the final run.
- The case of an age tick 3 cycles after a message is taken has no directed test in the bank model,
  and the phase of the tick in functional mode is checked only to a window of four cycles.

Comments that disagree with the committed settings, left as they are because the files are
inputs of the signed-off run:

- The comment above the bump list in ``signoff/fpc_top.toml`` says every second M9 strap. The
  generated points lie on every fourth strap of a rail.
- The comment on the register file halo in ``flow/fpc_port/config.mk`` counts 211 signal pins.
  The kit's LEF has 210.
