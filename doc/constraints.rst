FPC constraints
===============

The constraints are OpenSTA SDC in ps and fF. Each level has one common file,
arranged by clock and interface, and a small file for each mode that sets the
mode's case analysis and then reads the common file. The layout flow reads a
third kind of file, which leaves every clock and the test controls free.

.. list-table::
   :header-rows: 1

   * - File
     - Read by
     - Content
   * - ``constraints/fpc_port.sdc``, ``constraints/fpc_top.sdc``
     - The files below
     - Clocks, derates, drivers and loads, port budgets, asynchronous inputs
       and crossings
   * - ``constraints/<level>_func100.sdc``, ``_func50.sdc``, ``_shift.sdc``
     - Sign-off, one session for each mode and corner
     - Case analysis of the mode
   * - ``constraints/<level>_flow.sdc``
     - Synthesis and layout
     - No case analysis, exclusive groups on the shared trees, bounds on the
       test controls
   * - ``constraints/fpc_port_view.sdc``
     - The partition's timing views
     - The flow file without drivers

A mode file sets ``fpc_mode`` before it reads the common file. The common file
takes from it the clocks that time each interface in that mode, and stops
with an error if it is read alone.

Clocks
------

Every clock is defined in every mode, with the period and uncertainty of the
specification. Hold uncertainty is 8 ps everywhere. Cells and nets are derated
by 5% early and late. The SRAM macros have a typical view only, so their
cells are derated by 10%.

Every input is driven by ``BUFx4_ASAP7_75t_L``. Outputs carry 4 fF at the
partition, which is a short top wire to a buffer or register, and 10 fF at the
top for the wire to the neighbouring block.

Modes
-----

Case analysis on ``cfg_rate`` cannot select a receive clock, because the
select reaches the gates through synchroniser flops. We therefore hold the
idle legs at the partition's OR3, which takes the three gated clocks (A from
rx_hi, B from rx_lo, C from scan_clk). The other idle legs are held at the
OR3 as well, although ``scan_mode`` already closes their gates, so that no
gate's latch is relied on to stop a clock.

Note that OpenSTA passes no rising edge through a clock gate whose enable or
test enable is held at 1. In shift both inputs of ``u_gate_scan`` are 1, so a
plain OpenSTA session sees no clock on the receive tree. Sign-off times that
tree, and the flow file leaves both controls free.

.. list-table::
   :header-rows: 1

   * - Mode
     - Partition
     - Top
   * - ``func100``
     - ``scan_mode`` 0, ``scan_en`` 0, OR3 B and C held at 0
     - ``scan_mode`` 0, ``scan_en`` 0, every ``u_port*/rx_lo`` and
       ``u_port*/scan_clk`` pin held at 0
   * - ``func50``
     - ``scan_mode`` 0, ``scan_en`` 0, OR3 A and C held at 0
     - ``scan_mode`` 0, ``scan_en`` 0, every ``u_port*/rx_hi`` and
       ``u_port*/scan_clk`` pin held at 0
   * - ``shift``
     - ``scan_mode`` 1, ``scan_en`` 1, OR3 A and B held at 0
     - ``scan_mode`` 1, ``scan_en`` 1, every ``u_port*/rx_hi`` and
       ``u_port*/rx_lo`` pin held at 0

At the top the partitions are hardened blocks, and their views time the
SerDes pins against both receive clock pins and the scan clock pin. The top
therefore holds the partition's idle clock pins instead of the OR3 inputs.
In shift the test muxes ``u_core_clk_mux`` and ``u_pclk_mux`` put scan_clk on
the core_clk and pclk trees, and every interface is timed against scan_clk.
The partition's core_clk pin then carries scan_clk, so the partition's shift
mode times core_clk at scan_clk's 10 ns with 300 ps of setup uncertainty. Both
of its trees run on the same edges there, and paths between them are timed for
setup and hold like paths inside one clock.

Neither ``rst_n`` nor ``scan_en`` keeps one value in every mode, so the reset
paths and both values of the scan enable are timed.

Port budgets
------------

Budgets on core_clk, pclk and scan ports count from the mean clock arrival
(``at_mean_arrival``). SerDes budgets count from the receive clock pin. All
minimum delays not listed are 0.

.. list-table::
   :header-rows: 1

   * - Level
     - Ports
     - Clock
     - Maximum delay
     - Minimum delay
   * - Top
     - ``sd<p>_*``
     - rx_hi_p or rx_lo_p, pin
     - 45% of the period (576 ps, 1152 ps)
     - 5% (64 ps, 128 ps)
   * - Top
     - ``rec<b>_*``
     - core_clk
     - 295 ps in and out
     -
   * - Top
     - ``apb_*``
     - pclk
     - 5000 ps in and out
     -
   * - Top
     - ``scan_in``, ``scan_out``
     - scan_clk, in every mode
     - 10% of its period (1000 ps)
     -
   * - Partition
     - ``sd_*``
     - rx_hi or rx_lo, pin
     - 596 ps, 1172 ps
     - 44 ps, 108 ps
   * - Partition
     - ``ev_*``, ``st_*``
     - core_clk
     - 296 ps in and out
     -
   * - Partition
     - ``scan_in``, ``scan_out``
     - The chain's clock
     - 60% of its period
     -

The partition's SerDes window is derived from the top's. At the top the flit
bus and the receive clock each pass one buffer in the strip between the die
edge and the partition, about 2 um from the partition's pins. Both buffers
are ``BUFx4`` cells with a few fF of load, about 15 to 20 ps at SS. Their
difference, from cell choice, load and 5% OCV on each, stays below 20 ps. The
partition's pins therefore see the data up to 20 ps later or earlier,
relative to its own clock pin, than the top's pins do. We widen the top's
window by 20 ps on each side:

- 100G: 576 + 20 = 596 ps latest and 64 - 20 = 44 ps earliest.
- 50G: 1152 + 20 = 1172 ps latest and 128 - 20 = 108 ps earliest.

A partition that meets this window meets the top's at the top's ports. The
shift mode times the same window of scan_clk's period (480 to 4520 ps),
where no flit is captured.

The event and status pins give the top 40% of the core_clk cycle on each
side (296 ps), which covers the top's short wire to the register at the
partition edge. The scan nets run across the die from the west edge, so the
top takes 60% of the chain's period at the partition pins and the tester 10%
at the top's ports. Chains 2p and 2p+1 run through port p and chains 16 to 19
on the top's own trees. In a partition chain 0 starts on the core_clk tree and
ends on the receive tree, so ``scan_in[0]`` is timed on core_clk and both
``scan_out`` pins on the receive clocks.

The tester drives ``scan_in`` and samples ``scan_out`` on scan_clk, so the
top's scan ports are timed against scan_clk in every mode. In shift that is
an ordinary path. In the functional modes the chains' flops run on core_clk,
pclk and the receive clocks, and the tester neither drives nor samples the
scan ports. Each of them is then a crossing to or from scan_clk (see below).
Timing ``scan_out[2p+1]`` against the receive clock with the tester's 10%,
as we did before, asked for a path that the tester never uses and missed by
236 ps at SS.

Exceptions
----------

Every exception has its reason in a comment right above it. Crossings are
bounded by a maximum delay of one period of the faster clock, without clock
latency, and are false for hold.

.. list-table::
   :header-rows: 1

   * - Level
     - Exception
     - Bound
     - Reason
   * - Partition, functional modes
     - core_clk to and from the receive tree's clock
     - 740.7 ps
     - Event FIFO Gray pointers and open handshake, status request and
       acknowledge, and the words that they qualify
   * - Partition, functional modes
     - From ``st_req``, ``st_addr``, ``st_write`` and ``st_wdata`` to the
       receive clock, at both levels
     - 1280 ps (``func100``), 2560 ps (``func50``)
     - The fields are held by the top while ``st_req`` is high and read only
       after ``st_req`` has passed its two-flop synchroniser, two receive
       periods later at the earliest. ``st_req`` only has to reach that
       synchroniser.
   * - Partition
     - rx_hi to and from rx_lo
     - 1280 ps
     - Each mux leg's select synchroniser waits for the other leg's
   * - Partition
     - From ``cfg_en``, ``cfg_rate``, ``cfg_port_reset``, ``rst_n``
     - 740.7 ps
     - Asynchronous inputs into synchronisers. ``cfg_port_reset`` also
       reaches the FIFO's core_clk side, so the core period bounds them all.
   * - Top
     - pclk to and from core_clk
     - 740.7 ps
     - APB command handshake with held fields and read data
   * - Top
     - core_clk through each partition's ``st_req``, ``st_addr``,
       ``st_write`` and ``st_wdata`` to its live receive clock
     - 1280 ps (``func100``), 2560 ps (``func50``)
     - The partition's view times these pins against its receive clock pin,
       because they cross into the receive domain inside it. The bound is
       the partition's own, so that flat timing agrees with the views.
   * - Top
     - From ``rst_n`` and ``apb_presetn``, to ``u_port*/rst_n``
     - 740.7 ps
     - Asynchronous resets, released through synchronisers
   * - Top, shift
     - From ``rst_n`` and ``apb_presetn``, to ``u_port*/rst_n``
     - 9000 ps
     - Scan mode bypasses the synchronisers, and the tester drives the
       resets on scan_clk. One scan_clk period less the tester's 10%.
   * - Top
     - To ``u_port*/cfg_*``
     - 1280 ps
     - Configuration from pclk registers, synchronised in the partition's
       receive domain, so one period of the faster receive clock bounds it
   * - Top, functional modes
     - From ``scan_in*`` to core_clk, pclk and the live receive clocks, and
       from those clocks to ``scan_out*``
     - 10000 ps
     - Tester pins on scan_clk, unused outside shift. One scan_clk period
       keeps every scan port constrained.

The partition's crossings between core_clk and the receive tree also exist
only in the functional modes. In shift the top drives both of its trees with
scan_clk, so no exception stands between them there.

The top's crossings exist only in the functional modes. In shift every
register runs on scan_clk, so those paths are timed as ordinary paths there,
and no false path inside one clock is needed. The one exception is the
removal relation of the two resets in shift, which is false because the test
program must change ``rst_n`` and ``apb_presetn`` only while scan_clk is
stopped. Integration must keep that rule.

The asynchronous inputs also carry an input delay of 0 on a clock of their
domain. It only gives the timer a launch, so that no endpoint is left
unconstrained, and the bound replaces the clocked relation.

Layout variants
---------------

The flow files leave ``scan_mode`` and ``scan_en`` free, so placement, the
tree builder and repair see both receive rates and the shift paths at once.
The three legs of the receive mux are then made physically exclusive, and at
the top scan_clk is exclusive with every functional clock and each port's two
receive clocks with each other. The groups also drop the bound between the
two select synchronisers, which the sign-off modes keep. The test controls
are bounded to a quarter of a scan_clk period (2500 ps). That bound would run
from ``scan_mode`` through the test muxes down both clock trees to the SRAM
clock pins, which have no check, so the path through the muxes' outputs is
false. The select is held for the whole of each mode.

Shift times the APB inputs against scan_clk at the registers of the pclk
tree, whose latency there differs from pclk's own. The top's flow file
therefore also gives the APB inputs their shift delays on scan_clk, so that
hold repair sees that relation. Before this the shift mode missed hold by up
to 20 ps at FF on 33 APB inputs.

The partition's flow file puts scan_clk on the core_clk pin as well as on
the scan_clk pin, false between core_clk and scan_clk, and gives the event and
status ports their budgets on scan_clk too. Hold between the core side and the
receive tree in shift is then repaired in the flow. With the status inputs
still bounded by one core period, that repair took back its buffers on the
status read paths, and the partition missed hold by 48 ps in shift at SS.

The flow reads its file again after the clock tree is built, with
``clock_tree_built`` set, so that the port budgets follow the tree's mean
arrival. The partition's timing views are written from
``fpc_port_view.sdc``, which leaves out the drivers, because the model would
count the clock port's driver into every arc.

Checks
------

Sign-off's early run (``signoff run CONFIG --early``) holds these files to the
limits in every mode and corner. The partition is judged on its placed DEF,
with the scan chains stitched, and the top on its synthesized netlist with
the placed partition's views. The top's exceptions into the partitions rest
on those views, so they must be judged again whenever the views change.

OpenSTA's own ``check_setup`` still lists the receive registers under several
clocks when the idle legs are held at the OR3, although no path is timed
through them. Sign-off's check is clean, and we rely on it.
