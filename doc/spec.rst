FPC specification
=================

The fabric packet correlator (FPC) sits in a 100G HPC-fabric analyzer. It
taps four full-duplex fabric links, one port partition per direction, checks
the link transfer packets (LTPs) and packets that it sees, and turns every
good packet header into an event. Four correlation banks on the 1.35 GHz core
clock check each context's message sequence, hold outstanding messages, and
pair each acknowledgment with its message into a latency record for the
capture engine.

The ports, formats, registers and reset rules are given in the interface
note (FPC interface). This document gives the structure, clocking, modes,
floorplan and targets, and the reasons behind the main sizes.

Block structure
---------------

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Content
   * - `fpc_top`
     - one
     - Crossbar, four banks, APB completer, core time, test clock muxes,
       reset synchronisers, and the eight partitions as hardened blocks
   * - `fpc_port`
     - ``u_port0`` to ``u_port7``
     - Receive clock mux, LTP check, lane tracking, lane records, flit
       buffer, parser, event FIFO and status port

Port partition
~~~~~~~~~~~~~~

Flits move from the SerDes edge to the inner edge in this order:

- ``fpc_clkmux`` selects rx_hi or rx_lo for the receive domain, or scan_clk
  in scan mode. It is built from three clock gates and one OR3, so only two
  cells precede the receive tree.
- ``fpc_ltp`` computes the CRC-14 of each LTP over its 16 flits while the
  flit pairs wait in an eight-entry hold buffer. It releases an LTP only if
  the CRC is good and the sequence number is the expected one. This is the
  go-back-N rule of the link's own receiver, so the released stream equals
  the receiver's.
- ``fpc_vl`` follows heads and lane markers and tags each flit with its
  lane, its index in the packet, and head and tail flags. The two flits of a
  pair can belong to two lanes.
- ``fpc_lane`` holds ``NUM_VL`` lane records in flops: header staging of 16
  bytes, running CRC-32, length, flit index and state. It reads, updates over
  up to two flits and writes back in one receive cycle.
- ``fpc_flitbuf`` writes the first 16 flits of each packet into two
  128x64 two-port SRAMs, and keeps the capture view.
- ``fpc_parse`` builds the 160-bit event at a good tail, from the lane's
  header staging copied in the tail's cycle.
- ``fpc_evfifo`` carries events to core_clk through an eight-entry
  asynchronous FIFO with Gray pointers.
- ``fpc_pstat`` holds the status counters and capture registers in the
  receive domain and answers the top's status requests.

Top
~~~

- ``fpc_xbar`` registers each port's event at the partition edge, stamps it
  with the core time and sorts it into one of four per-bank queues of 4 at
  that input. A skid register behind the input register keeps ``ev_ready`` a
  flop. Each bank takes one event a cycle from its eight queues in
  round-robin order. A full queue holds back its bank's events, and once its
  input register is held, that port's.
- ``fpc_bank`` (four) checks message sequences against a table of expected
  values in two 128x64 two-port SRAMs, holds outstanding messages in two
  256x64 SRAMs used as two ways of 256 sets, pairs acknowledgments and drives
  its record port.
- ``fpc_apb`` is the APB completer on pclk. It holds the configuration and
  reads counters and status words through a pclk to core_clk handshake.
- ``fpc_time`` is the free-running 32-bit core time.

All 32 SRAMs are kit macros behind wrappers (``fpc_rf128x64`` and
``fpc_ram256x64``). The kit's models of these macros do not match their LEF,
so the project has its own models with the LEF's pins.

Throughput
----------

A 3-flit packet takes 1.5 receive cycles, so a port at 100G makes at most
2/3 of an event per rx_hi cycle, 521 M events/s. Eight ports make 4,167 M
events/s, 1,042 M events/s per bank with contexts spread evenly, against
1,350 M events/s that a bank takes. That is a load of 0.77 per bank. A
crossbar with one queue per input would saturate near 0.82 from head-of-line
blocking, so each input has one queue per bank. The queue model (FPC queue
model) sizes the event FIFO and the per-bank queues.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup uncertainty
     - Source
   * - core_clk
     - 740.7 ps
     - 20 ps
     - PLL pin at the keep-out's north edge
   * - rx_hi_0 to rx_hi_7
     - 1280 ps
     - 40 ps
     - SerDes, 100G mode
   * - rx_lo_0 to rx_lo_7
     - 2560 ps
     - 75 ps
     - SerDes, 50G mode
   * - pclk
     - 10 ns
     - 300 ps
     - APB
   * - scan_clk
     - 10 ns
     - 300 ps
     - Tester

Hold uncertainty is 8 ps on every clock. Every receive clock is asynchronous
to every other clock, and pclk is asynchronous to core_clk. No uncertainty is
given for scan_clk, so we use pclk's.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Scheme
   * - Receive
     - core_clk
     - Event FIFO with Gray pointers; status acknowledge and data held while
       the acknowledge is high
   * - core_clk
     - Receive
     - Status request with address and write data held while it is high
   * - pclk
     - Receive
     - ``cfg_en`` and ``cfg_rate`` through two-stage synchronisers;
       ``cfg_port_reset`` into the receive reset synchroniser
   * - pclk
     - core_clk
     - APB request handshake with held address and data; ``AGE_CTRL``
       through synchronisers
   * - core_clk
     - pclk
     - Handshake acknowledge with held read data

Each crossing's data is bounded in the constraints by a maximum delay of one
period of the faster clock, without clock latency, and is false for hold.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - Setting
     - Clocks reaching the registers
   * - ``func100``
     - ``scan_mode`` 0, ``scan_en`` 0, case 0 on each mux's rx_lo leg
     - core_clk, rx_hi_p, pclk
   * - ``func50``
     - ``scan_mode`` 0, ``scan_en`` 0, case 0 on each mux's rx_hi leg
     - core_clk, rx_lo_p, pclk
   * - ``shift``
     - ``scan_mode`` 1, ``scan_en`` 1
     - scan_clk on every register

The mux select does not pass a case value to the clock path, because it
reaches the gates through synchroniser flops. The functional modes therefore
set the case value on the idle leg's gated clock, where the OR3 takes it. The
live gate's enable stays free, because the timer would pass no edge through
a gate whose enable is held at 1. All three modes are signed off on one
routed database. The constraints note (FPC constraints) gives each mode's
file and every exception with its reason.

Both rates share the receive tree after each mux. Hold at 50G is therefore
timed in its own mode and is not a copy of 100G.

Resets
------

Reset rules, minimum lengths and what each reset clears are in the interface
note. The minimum lengths follow from the synchronisers:

- ``rst_n`` asserts every domain's synchroniser at once and releases them
  two edges later. The domains' synchronous resets then act on the next
  edge. The slowest clock, pclk, needs 3 edges (30 ns), and 100 ns covers
  that with margin. scan_clk reaches no flop in the functional modes. The
  receive domains are not clocked during ``rst_n`` and are reset on the first
  edges of their selected clocks after it. The event FIFO's core side then
  waits for the receive side's confirmation through a further two-stage
  synchroniser, about 6 rx_lo cycles (15 ns), and takes no event until then.
- ``apb_presetn`` needs 3 pclk edges, rounded up to 4 cycles.
- A port's soft reset crosses from pclk into the receive reset synchroniser
  and into the core side of the event FIFO. 100 ns covers 3 rx_lo edges, the
  two synchronisers and the FIFO confirmation.

Scan
----

Every flop is a scan flop except the reset synchronisers (which must keep
their asynchronous assertion) and the four clock mux synchronisers (which
run on falling edges of clocks that scan_clk replaces). Each partition has
two chains of equal length: chain 0 takes the core_clk tree's flops and
crosses to the receive tree through a lockup latch, and chain 1 stays on the
receive tree. The top has four chains of its own, within one flop of each
other: chain 16 takes the pclk tree's flops and crosses to the core_clk tree
through a lockup latch, and chains 17 to 19 stay on the core_clk tree. The
flops are swapped for scan flops after the floorplan, stitched by location
after global placement and stitched again by clock leaf once the tree is
built. Clock gates take ``scan_en`` on their test enable.

Floorplan
---------

The die is 464 x 290 um (1.6:1). Partitions are 79.056 x 111.51 um, with
their narrow edge on the SerDes side, and sit in two rows of four 2.16 um in
from the north and south die edges. That strip holds a buffer for each SerDes
port, in pin order. The north row is mirrored (MX), with ``u_portk`` above
``u_port(k+4)``. Channels between partitions in columns 1 to 3 are 4.32 um.
The top floorplan note (FPC top floorplan) derives every size.

The middle band between the rows is 62.66 um high. Over a partition the top
has only M7, which runs north and south, so every west-to-east route of the
top passes through the band. Global routing of a first die of 432 x 270 um,
whose band was 42.66 um, did not converge at the crossbar, and the band sets
the die's height.

The core PLL's keep-out is a square of side 0.2 times the square root of the
die area (73.44 um), with a hard placement blockage and routing blockages on
M1 to M7. Its west edge is a quarter of the die width in from the west edge,
and its north edge lies on the die's centre line, the south edge of the band.
``u_port4`` is west of it and ``u_port5`` to ``u_port7`` east of it. core_clk
enters at the middle of its north edge.

The band holds the crossbar at its centre and the APB completer at the east
end. Each bank's four SRAMs sit together: banks 0 and 1 in the gap in the north
row above the keep-out, banks 2 and 3 in the pocket south of the keep-out and
the strip west of it, with their pins towards the bank's logic. A bank's
logic is placed beside its SRAMs, because the way RAM read, compare and the
next write enable form one core cycle.

The core_clk tree is built by the tree builder from the test mux beside the
pin. Its first levels run along the band's centre line, west to column 0 and
east to column 3, and tap every partition's core_clk pin and the banks.

Partitions route on M1 to M6 with supply pins on M6. The top routes signals on
M1 to M7, and only on M7 over the partitions. M8 and M9 carry the top's
supply mesh, fed at bump points on M9. The static drop of 3% per rail is
shared out as 2.5% at the top and 0.5% in each partition.

Inside a partition the SerDes pins are on the outer edge in the SerDes
neighbour's order, and the event, status, configuration, clock and test pins
on the inner edge. The two SRAMs stand in one column against the partition's
east edge, centred in height, with their pin edge (left, M4) towards the
logic.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured by
   * - Setup, SS 0.63 V 100 C, 5% OCV
     - Slack 0 or more in all three modes
     - Sign-off, timing
   * - Hold, SS and FF
     - Slack 0 or more in all three modes
     - Sign-off, timing
   * - SerDes input delay
     - 5% to 45% of the receive period, from the clock pin
     - Sign-off, timing
   * - Record ports
     - 295 ps, from the mean clock arrival
     - Sign-off, timing
   * - APB ports
     - 5 ns in and out
     - Sign-off, timing
   * - core_clk insertion
     - 650 ps or less from the PLL pin to any flop
     - Our flat clock script
   * - core_clk skew
     - 120 ps across levels, 60 ps within a partition
     - Our flat clock script
   * - Receive clock insertion and skew
     - 380 ps and 60 ps from the partition pin, both rates
     - Our clock script
   * - Static IR drop
     - 2.5% at the top, 0.5% in each partition
     - Sign-off at each level
   * - SLVT share
     - 32% of cells or less
     - Our script
   * - Throughput
     - 4,150 M events/s or more, no drops, workload run
     - Top bench figures
   * - Mux switch
     - No pulse under 576 ps, switch within 8 rx_lo cycles
     - Top bench figures
   * - Cells
     - About 36,000 a partition, 35,000 at the top
     - First synthesis, then ``NUM_VL``

Known risks
-----------

- The lane update must fit one receive cycle (1280 ps) and the bank's
  compare, increment and bypass one core cycle (740.7 ps). Both are designed
  for timing in the RTL.
- SerDes inputs are timed from the receive clock pin, so the receive tree's
  insertion (up to 380 ps) must be matched by hold delay on about 155 inputs
  a port, at SS as well as FF. The receive tree is kept short and the two
  rate legs are balanced.
- The crossbar's buses and the core_clk trunk share the middle band.
  Congestion is read at global route.

Release 1.2: SRAM clock gates
-----------------------------

In release 1.1 every SRAM clock ran in every cycle, and the kit's Liberty
charges an SRAM at each edge of each clock pin whatever its enables. Release
1.2 gates every SRAM clock on its access. Function, the testbench and every
target of release 1.1 stay as they are.

- Each SRAM wrapper holds its own gates. ``fpc_rf128x64`` has a gate on the
  write clock, enabled by the write enable, and one on the read clock,
  enabled by the read enable. ``fpc_ram256x64`` has one gate, enabled by its
  enable.
- Every gate is the common clock gate wrapper ``fpc_clkgate`` with
  ``scan_en`` on its test enable, so the SRAM clocks run in shift as before.
  ``fpc_flitbuf`` takes ``scan_en`` from ``fpc_port`` for its two wrappers.
- The access enables also stay on the macro pins. A port that is neither
  written nor read keeps its words and its read data, so no port or register
  of the block sees a change.
- The flit buffer's write gate takes the decoded write enable
  (``pend_valid | want0 | want1``) directly. That path had about 620 ps of
  setup slack at SS on the macro pin in release 1.1, so no separate covering
  enable is needed.
- Each wrapper asserts that the access enable implies the gate enable.

The layout flow places each gate beside its SRAM's clock pin as the last
stage of that branch, in place of the leaf buffer that each SRAM had in
release 1.1 (fpc_port r08: a leaf buffer for each register file). The
flit buffer's gates sit on the receive tree after the mux and the banks'
gates on core_clk. The insertion and skew targets do not change. The gate's
enable is checked at the gate's clock pin, which the clock reaches earlier
than the macro pin, so setup is tighter there than on the macro pin and hold
easier.

Sign-off's static IR drop adds the locked macro power to each SRAM's
Liberty charge at the workload. That power was set against ungated charges,
and a gated SRAM can charge less than the 3 mW (register file) and 4 mW
(256x64 RAM) that the drop must assume. The release therefore comes in two
steps:

#. The gated design is closed at both levels under the current lock, and
   each SRAM's gated charge at the workload is read from sign-off's
   ``power/instances.tsv``. IR figures of this step are marked as charged
   below the assumption.
#. The locked macro power is raised for each master at each level, so that
   the least charged instance plus the added power reaches the assumption.
   The release's sign-off then runs with that lock.

.. list-table::
   :header-rows: 1

   * - Target of release 1.2
     - Release 1.1
     - Limit
   * - SRAM clock pins behind a gate
     - none of 56
     - all 56 (4 in each partition, 24 at the top)
   * - Share of cycles a gate is open, over the share with an access on its
       pin, under the workload
     - not gated
     - 5 points or less on every pin
   * - Block power at TT under ``test=workload``, Liberty charge without
       added macro power
     - 282.2 mW
     - 225 mW or less
   * - Static IR drop with the raised macro power
     - 0.33% partition, 1.75% top
     - 0.5% partition, 2.5% top
   * - Every target of release 1.1 and every locked limit
     - met
     - still met

Release 1.3: outage at the tap, a functional ECO
------------------------------------------------

Release 1.2 tells a lost LTP only by the sequence numbers that follow it. When
the tap's PCS holds ``sd_vld`` at 0 while the link runs on (a relock, say), an
outage of 1 to 63 LTPs costs 64 more than were lost, and one of 64 or more
costs the loss rounded up to a whole turn of 256 LTPs, up to 2.6 us of traffic
at 100G, with no gap counted. Release 1.3 tells an outage by its length, in
the receive domain of ``fpc_port``:

- The SerDes interface now bounds a normal run of ``sd_vld`` at 0 to 4
  receive cycles. A run of 8 cycles (one LTP time, at both rates) while the
  port is enabled and synchronised is an outage.
- At the eighth cycle the port marks every open packet damaged, counts one
  gap in ``LTP_GAP`` and drops the LTP in progress without a count.
- After an outage the port frames from the first pair it sees. An LTP that
  ends on its eighth pair is checked as usual, and a shorter one is the rest
  of a cut LTP, dropped without a count.
- Until its first release after the outage, the port drops a good LTP that is
  1 to 65 behind as a replay, and releases the first good LTP with any other
  number, which sets the expected number.

FPC interface, Outage at the tap, gives the rule and its outcome by ``L``
modulo 256 beside release 1.2's, and the cost of a link error in the wait. No
port, register address, clock, reset length or SRAM changes.

Release 1.3.1 adds one rule to the same ECO. A bad LTP whose ``sd_ltp_end``
carries the expected number starts the run of LTPs ahead again and ends a
resynchronisation wait (FPC interface, Link transfer packets), so that two
link errors on one LTP lose nothing. Its targets are those of release 1.3.

The change is a functional ECO on the routed partition of release 1.2, which
stays buildable and signed off as it is. The RTL and bench changes are patches
in ``eco/``, applied by ``make`` to a copy outside ``rtl/`` and ``tb/``, so
the frozen configurations still run the locked bench on the frozen RTL. A
scripted stage synthesises the patched RTL as the frozen flow does, brings the
changed registers' fan-in cones into the routed partition database, places
the new cells in free sites beside their logic with no start cell moved,
reroutes only the changed nets, and ends with fill, GDS and the partition's
views. The top's layout does not change. The ECO top is release 1.2's routed
top with the ECO partition's views, netlist and GDS. Each level has its own
ECO sign-off configuration (``fpc_port_eco``, ``fpc_top_eco``), which
includes the same locked limits as its frozen level.

.. list-table::
   :header-rows: 1

   * - Target of release 1.3
     - Release 1.2
     - Limit
   * - LTPs lost to an outage of ``L`` LTPs, at 100G and 50G
     - ``L`` + 64 for ``L`` modulo 256 from 1 to 63, else ``L`` rounded up to
       a multiple of 256
     - ``L`` for ``L`` modulo 256 from 0 to 190, at most ``L`` + 65 otherwise
   * - Gaps counted for one outage
     - one for ``L`` modulo 256 from 1 to 63, else none
     - exactly one
   * - LTPs released twice
     - none
     - none
   * - Partition cells added by the ECO
     - none
     - 400 or fewer
   * - Start cells moved, partition and top
     - none
     - none
   * - Top netlist, placement and base layers
     - release 1.2
     - unchanged
   * - Every locked limit and every target of releases 1.1 and 1.2
     - met
     - still met
