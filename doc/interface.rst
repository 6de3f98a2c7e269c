FPC interface
=============

This note gives every port, data format and register of the fabric packet
correlator at both levels, `fpc_top` and `fpc_port`. It is written to verify
from. Times are in core_clk cycles (740.7 ps) unless a clock is named. Bit
ranges are inclusive and bit 0 is the least significant.

Top ports
---------

Ports of port partition ``p`` (``p`` = 0 to 7) are named ``sd<p>_*``,
``rx_hi_<p>`` and ``rx_lo_<p>``. Ports 0 to 3 sit on the north edge and ports
4 to 7 on the south edge. Link ``k`` uses ports ``k`` and ``k+4``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Description
   * - ``sd<p>_flit[129:0]``
     - in
     - rx of port p
     - Two 65-bit flits, flit 0 in bits 64:0 and flit 1 in bits 129:65
   * - ``sd<p>_vld``
     - in
     - rx of port p
     - Both flits are valid in this receive cycle
   * - ``sd<p>_ltp_end``
     - in
     - rx of port p
     - This flit pair is the last of a link transfer packet (LTP)
   * - ``sd<p>_ltp_crc[13:0]``
     - in
     - rx of port p
     - The LTP's CRC-14, valid with ``sd<p>_ltp_end``
   * - ``sd<p>_ltp_seq[7:0]``
     - in
     - rx of port p
     - The LTP's sequence number, valid with ``sd<p>_ltp_end``
   * - ``rx_hi_<p>``
     - in
     - clock
     - 781.25 MHz recovered clock, used when the port runs at 100G
   * - ``rx_lo_<p>``
     - in
     - clock
     - 390.625 MHz second output, used when the port runs at 50G
   * - ``rec<b>_data[127:0]``
     - out
     - core_clk
     - Latency record of bank ``b`` (``b`` = 0 to 3)
   * - ``rec<b>_valid``
     - out
     - core_clk
     - Record offered
   * - ``rec<b>_ready``
     - in
     - core_clk
     - Capture engine takes the record
   * - ``pclk``
     - in
     - clock
     - 100 MHz APB clock
   * - ``apb_presetn``
     - in
     - async
     - APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``,
       ``apb_pwdata[31:0]``
     - in
     - pclk
     - APB requester signals
   * - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - out
     - pclk
     - APB completer signals
   * - ``core_clk``
     - in
     - clock
     - 1.35 GHz core clock from the PLL
   * - ``rst_n``
     - in
     - async
     - Block reset, active low
   * - ``scan_clk``
     - in
     - clock
     - 100 MHz scan shift clock
   * - ``scan_mode``
     - in
     - static
     - 1 in test: scan_clk replaces every functional clock
   * - ``scan_en``
     - in
     - scan_clk
     - 1 shifts the chains
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - in, out
     - scan_clk
     - Chains 0 to 15 run through the partitions (port ``p`` has chains
       ``2p`` and ``2p+1``), chains 16 to 19 through the top

Partition ports
---------------

`fpc_port` has one parameter, ``NUM_VL``, the number of virtual lanes (4 to
14, default 14). The top instantiates it eight times without an override.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Description
   * - ``sd_flit[129:0]``, ``sd_vld``, ``sd_ltp_end``, ``sd_ltp_crc[13:0]``,
       ``sd_ltp_seq[7:0]``
     - in
     - receive
     - As at the top
   * - ``rx_hi``, ``rx_lo``
     - in
     - clock
     - The two receive clocks
   * - ``ev_data[159:0]``
     - out
     - core_clk
     - Event, see `Event`_
   * - ``ev_valid``
     - out
     - core_clk
     - Event offered, held with its data until taken
   * - ``ev_ready``
     - in
     - core_clk
     - Top takes the event
   * - ``st_addr[5:0]``
     - in
     - core_clk
     - Status word address, see `Port status words`_
   * - ``st_write``
     - in
     - core_clk
     - 1 writes ``st_wdata``, 0 reads
   * - ``st_wdata[31:0]``
     - in
     - core_clk
     - Write data
   * - ``st_req``
     - in
     - core_clk
     - Request, four-phase with ``st_ack``
   * - ``st_ack``
     - out
     - core_clk
     - Acknowledge
   * - ``st_rdata[31:0]``
     - out
     - core_clk
     - Read data, valid while ``st_ack`` is 1
   * - ``cfg_en``
     - in
     - static
     - Port enable. While 0 the port takes no flits and makes no events
   * - ``cfg_rate``
     - in
     - static
     - 0 selects rx_hi (100G), 1 selects rx_lo (50G)
   * - ``cfg_port_reset``
     - in
     - static
     - Soft reset of the port's receive domain and of its event FIFO
   * - ``core_clk``, ``scan_clk``, ``rst_n``, ``scan_en``, ``scan_mode``
     - in
     -
     - As at the top
   * - ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, out
     - scan_clk
     - Chain 0 on the core_clk tree, chain 1 on the receive tree

The ``cfg_*`` inputs come from pclk registers at the top and are
synchronised inside the partition, so they may change at any time.

Status handshake
~~~~~~~~~~~~~~~~

The top raises ``st_req`` with ``st_addr``, ``st_write`` and ``st_wdata``
stable. The top then drops ``st_req`` once ``st_ack`` is 1, and the port drops
``st_ack``. A new request may start once ``st_ack`` is 0. Each direction
passes a two-flop synchroniser:

- ``st_req`` is sampled by two flops on the receive clock. The port takes the
  address and data on the third receive edge that sees ``st_req`` high, and
  answers a counter or register access on that edge. A ``CAP_DATA`` read is
  answered three receive edges later, after the flit buffer read.
- The answer is sampled by two flops on core_clk, and ``st_ack`` is a flop
  behind them. ``st_ack`` therefore rises on the third core_clk edge after
  the answer, with ``st_rdata`` stable. It rises only for a request during
  which the answer has been seen low, so that an answer left over from an
  earlier request is never taken.

A request that the port has not answered never completes while the receive
clock is stopped or the port is in reset. The top covers that case with a
timeout, see `APB access rules`_.

A soft reset discards a request that the port has not answered yet. If
``st_req`` is still high when the reset ends, the port answers it then, from
the cleared state. A request that the port answered before
``cfg_port_reset`` rose can still complete during the reset, with the data
taken before it. The answer is cleared on the first receive edge of the
reset, so ``st_ack`` can be 1 after each of the first 4 core_clk edges that
follow the rise of ``cfg_port_reset`` at 100G, and of the first 6 at 50G. It
is 0 from the next edge until the reset ends. Such an ``st_ack`` can fall
after one cycle, before the top has dropped ``st_req``. The port bench checks
both cases in ``test=softreset`` (100G) and ``test=rateswitch`` (50G).

A request that spans ``rst_n`` may complete with the data taken before it.
The receive domain is not clocked while ``rst_n`` is 0, so an answer given
just before it stays up, and the core side, which ``rst_n`` clears, takes it
as the answer to a request that is still high. The top clears its requester
with ``rst_n``.

Clock selection
---------------

Each port's receive clock comes from a glitch-free mux. ``cfg_rate`` is
synchronised on the falling edge of each receive clock. The gate of the newly
selected clock opens only after the other gate has closed. The clock that is
not selected may be stopped. A switch needs both clocks running, except a
switch away from a clock that has not run since ``rst_n``, because ``rst_n``
cleared that clock's synchroniser. A switch completes within 8 rx_lo cycles
after ``cfg_rate`` changes, and no mux output pulse is shorter than 576 ps.
While ``scan_mode`` is 1 both receive gates are closed and scan_clk drives
the tree. A switch does not reset the port. Flits that arrive while the old
clock's gate is closed and the new one is not yet open are lost, so software
disables the port (``cfg_en`` 0) or accepts the loss.

Link transfer packets
---------------------

An LTP is 16 flits in 8 receive cycles with ``sd_vld`` 1. ``sd_ltp_end`` marks
the eighth pair and carries the LTP's CRC-14 and 8-bit sequence number on the
sideband. A cycle with ``sd_vld`` 0 carries nothing and may fall anywhere.

The link sends LTPs back to back, filled with idle flits, so the PCS holds
``sd_vld`` at 0 in normal operation only for its own rate matching. From
release 1.3 such a run lasts at most 4 receive cycles. A longer run is an
outage (see `Outage at the tap`_). Release 1.2 sets no bound.

The CRC-14 uses the polynomial x^14 + x^13 + x^11 + x^2 + 1 (0x2805, normal
form), an initial value of 0x3FFF, no reflection and no final inversion. It
covers the 16 flits, 65 bits each, flit 0 of the LTP first and bit 64 of each
flit first.

The port releases an LTP only if its CRC is good and its sequence number is
the one expected. The expected number then advances by one, modulo 256.

- A good LTP whose number is behind the expected one (the difference
  expected minus number, modulo 256, is 1 to 128) is a replay. It is dropped
  and counted.
- A good LTP that is ahead is dropped. When 64 good LTPs in a row have been
  dropped this way, the port resynchronises. It releases the next good LTP
  that is not behind, sets the expected number from it and, unless that LTP
  is the expected one, counts one gap. Good LTPs behind the expected number
  are still dropped as replays while the port waits. A release or a replay
  before the 64th starts the run again.
- A bad LTP whose ``sd_ltp_end`` carries the expected number is the link's
  replay of the expected LTP, hit again, and the link will send it once more.
  The port starts the run again and, if it waits to resynchronise, ends the
  wait without a gap and expects that LTP again. Every other bad LTP, and
  every bad LTP in the wait after an outage, neither counts in the run nor
  ends it. Release 1.2's frozen partition treats the expected number's bad
  LTP in the same way as any other.
- The rule holds while the link's sender has at most 65 LTPs outstanding,
  since a replay must reach the expected LTP before 64 others pass.
- An LTP with a bad CRC is dropped and counted. So is a misframed LTP: an
  ``sd_ltp_end`` before the eighth pair, or an eighth pair without it. After
  an eighth pair without ``sd_ltp_end``, the port frames again from the next
  one, as after a reset, and drops the LTP that it ends without a count.
- After a reset, or while the port is disabled, the port is unsynchronised.
  It frames from the first ``sd_ltp_end`` it sees, and drops that partial LTP
  without counting it. The first good LTP after that is released and sets
  the expected number. No gap is counted.

A resynchronisation onto a number other than the expected one, or a port
disable, marks every open packet as damaged, because flits may be missing. A
damaged packet is counted as a framing error at its tail or at the next head
on its lane, and makes no event. A bad CRC marks nothing, because the link
replays the LTP and the released stream stays whole.

Loss at the tap
~~~~~~~~~~~~~~~

An LTP that the link's receiver also missed comes again in the replay, so
the rules above lose nothing. LTPs that the link accepted but the port did
not see (bad CRCs at the tap alone, or ``sd_vld`` held at 0 by the PCS) never
come again. Release 1.3 tells an outage of ``sd_vld`` by its length (see
`Outage at the tap`_). Otherwise the port tells a lost LTP only by the
sequence numbers that follow it, and has no limit on bad LTPs in a row. The
outcome of a loss of ``L`` LTPs by bad CRCs at the tap alone, in both
releases, and of an outage in release 1.2, depends on ``L`` modulo 256 alone:

.. list-table::
   :header-rows: 1

   * - ``L`` modulo 256
     - What the port does
     - LTPs lost
     - Counted
   * - 0
     - Releases the next LTP as the expected one
     - ``L``
     - Nothing
   * - 1 to 63
     - Drops the next 64 LTPs as ahead, then resynchronises on the 65th
     - ``L`` + 64
     - One gap
   * - 64 to 255
     - Drops every LTP until the number comes round to the expected one,
       and releases that one. The last LTPs before it are behind and are
       counted as replays.
     - ``L`` rounded up to a multiple of 256
     - ``min(128, 256 - (L mod 256))`` replays, no gap

In the first and last rows no open packet is marked damaged, so the packets
that were open across the loss take flits of later packets. They end with a
CRC-32 or framing error, unless a CRC-32 matches by chance. Bad LTPs are
counted in ``LTP_CRC_ERR`` in every row. An LTP takes 10.24 ns at 100G, so
the third row starts at a loss of 655 ns (1.31 us at 50G). Software that
must see such a loss watches ``LTP_CRC_ERR`` and ``LTP_REPLAY`` against the
link's own error count, or the banks' ``GAPS``. The release 1.2 bench drives
losses of 63, 64 and 256 LTPs with ``sd_vld`` at 0, and the model's case of
128 bad LTPs at the tap, in ``test=gap``.

Outage at the tap
~~~~~~~~~~~~~~~~~

From release 1.3, an outage is a run of at least 8 receive cycles (one LTP
time, at both rates) with ``sd_vld`` at 0 while the port is enabled and
synchronised. Here the port counts as synchronised from its first release
after a reset or an enable, also while it waits to resynchronise or waits
after an outage. At the end of the eighth cycle of the run the port

- marks every open packet as damaged, as on a resynchronisation,
- counts one gap in ``LTP_GAP``, and
- drops the LTP in progress without a count.

A longer run is still one outage. The PCS resumes on an LTP boundary after a
relock, but it may also resume inside an LTP. After an outage the port
counts pairs from the first cycle with ``sd_vld`` at 1. An LTP whose
``sd_ltp_end`` comes on its eighth pair is checked as usual. One that ends
earlier is the rest of an LTP cut by the outage, and is dropped without a
count.

The port then waits for its first release. A good LTP that is 1 to 65 behind
the expected number may be a replay of an LTP already released, since the
link's sender keeps at most 65 outstanding. It is dropped and counted in
``LTP_REPLAY``. The first good LTP with any other number, the expected one
included, is released and sets the expected number. No further gap is counted
for that outage, and a new outage during the wait is counted as one more.
An outage while the port waits to resynchronise after 64 LTPs ahead ends that
wait, and the outage's gap is the only one counted for both. Bad LTPs are
dropped and counted as usual.

An outage of ``L`` LTPs counts every LTP that the link sent while the port did
not see it whole, including the one cut at each end. With no other fault, its
outcome is

.. list-table::
   :header-rows: 1

   * - ``L`` modulo 256
     - What the port does, release 1.3
     - LTPs lost
     - Counted
   * - 0 to 190
     - Releases the first good LTP after the outage
     - ``L``
     - One gap
   * - 191 to 255
     - Drops the first 256 - (``L`` mod 256) LTPs after the outage as
       replays, since they look 1 to 65 behind, and releases the next one
     - ``L`` + 256 - (``L`` mod 256), at most ``L`` + 65
     - One gap, 256 - (``L`` mod 256) replays

No LTP is released twice. In release 1.2 the same outage costs the rows of
the table in `Loss at the tap`_. For example:

.. list-table::
   :header-rows: 1

   * - ``L``
     - Lost, release 1.2
     - Counted, release 1.2
     - Lost, release 1.3
     - Counted, release 1.3
   * - 1, 63
     - 65, 127
     - One gap
     - 1, 63
     - One gap
   * - 64, 128, 190
     - 256
     - 128, 128, 66 replays
     - 64, 128, 190
     - One gap
   * - 191, 255
     - 256
     - 65, 1 replays
     - 256
     - One gap, 65 and 1 replays
   * - 256
     - 256
     - Nothing
     - 256
     - One gap
   * - 1,000
     - 1,024
     - 24 replays
     - 1,024
     - One gap, 24 replays

Runs of ``sd_vld`` at 0 shorter than 8 cycles and bad CRCs at the tap alone
keep the release 1.2 rules, because they cannot be told from the link's own
errors. A disabled or unsynchronised port, a soft reset and a rate switch
also keep their release 1.2 behaviour. A rate switch while the port is
enabled normally ends in an outage, because the link retrains.

A bad LTP that the port sees between its last release before an outage and
its first release after it is a second fault that the wait does not recover.
The good LTP behind the bad one is released and sets the expected number, so
the link's replay of the bad LTP then arrives behind and is dropped, and that
LTP is lost too. For example, with 50 expected, an outage that ends inside
LTP 60 and LTP 61 bad at the link as well, LTP 62 is released and the replay
of 61 is dropped: 12 LTPs are lost for 11. A bad LTP just before the outage
costs the same way. With 1 expected, LTP 1 bad at the link and the port, and
LTP 2 lost in the outage, LTP 3 is released and the replay of 1 to 3 is
dropped: 2 LTPs are lost for 1. In both cases the bound above holds if the
outage is taken to start or end at the bad LTP. No LTP is released twice.
Recovering such a loss would need a count of bad LTPs in the wait and a
second synchronised state, which release 1.3 leaves out.

Flits
-----

Bit 64 of a flit is the control bit.

.. list-table::
   :header-rows: 1

   * - Bit 64
     - Bits 63:61
     - Flit
   * - 1
     - 000
     - Idle. It belongs to no packet and does not change the current lane.
   * - 1
     - 001
     - Head. Header word 0 of a packet, see below. It makes its lane the
       current lane.
   * - 1
     - 010
     - Lane marker. Bits 3:0 give the lane that becomes the current lane,
       to resume a packet that a head preempted.
   * - 1
     - other
     - Reserved. Counted as a framing error and ignored.
   * - 0
     - any
     - Data. The next flit of the packet open on the current lane.

Flit 0 of a pair comes before flit 1. A pair can hold flits of two lanes, for
example a data flit of lane 2 and then a head of lane 5. A head on a lane
whose packet is still open ends that packet as a framing error. A data flit
with no open packet on the current lane, or with no current lane, is a
framing error. A head or marker with a lane number of ``NUM_VL`` or more is a
framing error, and the current lane becomes none. A flit counts at most one
framing error, so a head that ends an open packet and also has a bad length
counts once.

Packets
-------

A packet is a head, then its data flits, ``length`` flits in total. The last
flit is the tail. Its bits 31:0 carry the packet's CRC-32. Lengths of 3 to
255 are legal. A head with a length under 3 is a framing error. It still
makes its lane the current lane, with no packet open.

Header word 0 (the head flit's bits 63:0):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:61
     - Kind, 001
   * - 60
     - ``long``: 1 for a 16-byte header, whose word 1 is packet flit 1
   * - 59:56
     - ``lane``
   * - 55:48
     - ``length`` in flits
   * - 47:44
     - ``opcode``. Bit 47 set marks an acknowledgment, clear a message
   * - 43:34
     - ``context``
   * - 33:26
     - Short ``tag``
   * - 25:18
     - Short ``seq``
   * - 17:0
     - Source fields, carried in the event only

Header word 1, present when ``long`` is 1:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:48
     - ``tag``
   * - 47:32
     - ``seq``
   * - 31:0
     - Carried in the event only

The parser takes ``tag`` and ``seq`` from word 1 for a long header, and
otherwise the short fields with eight leading zeros. A long header with a
length of 3 is legal, and its data flit is then the tail.

The CRC-32 uses the polynomial 0x04C11DB7, an initial value of 0xFFFFFFFF, no
reflection and no final inversion. It covers bits 63:0 of every flit of the
packet before the tail, in order and most significant bit first, then bits
63:32 of the tail. A packet whose CRC matches is good, and makes exactly one
event. A bad one is counted and makes none.

Preemption
~~~~~~~~~~

A head of lane B may arrive while lane A's packet is open. B becomes the
current lane. After B's tail the sender sends a lane marker for A before A's
next data flit. Up to ``NUM_VL`` packets can be open at once, one per lane.

Flit buffer and capture
-----------------------

The first 16 flits of every packet are written to two 128x64 SRAMs. The
SRAMs are divided into 16 slots of 8 words in each SRAM. Each lane owns one
slot, and the other ``16 - NUM_VL`` slots (at least two) are spare. Flit ``i``
of a packet whose head came in pair position ``h`` (0 or 1) is written to SRAM
``(i + h) mod 2`` at word ``8 * slot + i / 2``. Each SRAM takes at most one
write a cycle, and a short write queue in front of each absorbs the cycles in
which a pair holds two flits for one SRAM.

Software captures one packet at a time. It writes ``CAP_CTRL`` with a lane and
``arm``. The next good packet on that lane is kept. Its slot leaves the lane,
which moves to a spare slot, so later packets cannot overwrite it.
``CAP_STATUS`` then shows ``held`` with the packet's length and long flag.
Software reads the words through ``CAP_INDEX`` and ``CAP_DATA``, then writes
``release``, which returns the slot to the spares. A packet longer than 16
flits is kept with its first 16 flits. Arming a lane that has no packet yet
waits for its next good packet. An arm while a packet is held takes effect
after the release. A write with both arm and release releases, then arms. A
release does not cancel a waiting arm, and a later arm replaces it.

Event
-----

One event for every good packet, in the order of their tails.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 159:96
     - Header word 1 (zero for a short header)
   * - 95:32
     - Header word 0
   * - 31:16
     - ``tag`` as extracted
   * - 15:0
     - ``seq`` as extracted

The top reads ``opcode``, ``context`` and ``lane`` at their header word 0
positions in bits 95:32.

The event FIFO holds 8 events, and one more waits in its output register.
An event that finds both full is dropped and counted in the port's
``EV_DROP`` word. ``ev_valid`` and ``ev_data`` hold until
``ev_ready``.

Port status words
-----------------

Counters are 32 bits, count from 0 after a reset of the port's receive domain
and wrap. The reset values of the other words also apply after every reset of
the receive domain, by ``rst_n`` or by the soft reset. Reads of a counter return a value taken in one receive cycle.
Writes to a read-only word are ignored.

.. list-table::
   :header-rows: 1

   * - ``st_addr``
     - Name
     - Access
     - Content
   * - 0
     - ``FLIT_PAIRS``
     - R
     - Cycles with ``sd_vld`` 1 while enabled
   * - 1
     - ``LTP_GOOD``
     - R
     - LTPs released
   * - 2
     - ``LTP_CRC_ERR``
     - R
     - LTPs with a bad CRC or misframed
   * - 3
     - ``LTP_REPLAY``
     - R
     - Good LTPs dropped as replays (behind)
   * - 4
     - ``LTP_GAP``
     - R
     - Resynchronisations, and outages from release 1.3
   * - 5
     - ``PKT_GOOD``
     - R
     - Good packets
   * - 6
     - ``PKT_CRC_ERR``
     - R
     - Packets with a bad CRC-32
   * - 7
     - ``PKT_FRAME_ERR``
     - R
     - Framing errors
   * - 8
     - ``EV_DROP``
     - R
     - Events dropped at a full FIFO
   * - 9
     - ``EV_SENT``
     - R
     - Events written into the FIFO
   * - 16
     - ``CAP_CTRL``
     - W
     - Bits 3:0 lane, bit 8 arm, bit 9 release. Reads return the last lane
       written, 0 after a reset.
   * - 17
     - ``CAP_STATUS``
     - R
     - Bit 0 armed (waiting for a packet), bit 1 held. Bits 7:4 lane, bits
       15:8 length and bit 16 long of the last packet held, 0 after a reset.
   * - 18
     - ``CAP_INDEX``
     - RW
     - Bits 4:0: flit ``index[4:1]``, half ``index[0]`` (0 selects bits 31:0).
       Reset 0.
   * - 19
     - ``CAP_DATA``
     - R
     - The selected half of the selected flit of the held packet, zero if
       none is held or the flit is past the length

Other addresses read as zero.

Banks
-----

Bank ``b`` takes the events whose context folds to ``b``:
``bank = c[1:0] ^ c[3:2] ^ c[5:4] ^ c[7:6] ^ c[9:8]``. Within the bank the
context is identified by ``c[9:2]``.

Sequence check (messages only)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each context has a 16-bit expected sequence ``E`` and a valid flag, cleared by
``rst_n``. For a message with sequence ``s`` and ``d = (s - E) mod 65536``:

.. list-table::
   :header-rows: 1

   * - Condition
     - Outcome
     - New ``E``
   * - Flag clear
     - First message, no count
     - ``s + 1``
   * - ``d`` = 0
     - In order
     - ``s + 1``
   * - ``d`` = 1 to 32767
     - Gap, counted
     - ``s + 1``
   * - ``d`` = 32768 to 65535
     - Duplicate, counted
     - ``E``

Events of one bank are judged in the order that the bank accepts them.

Outstanding messages
~~~~~~~~~~~~~~~~~~~~

Each bank holds up to 512 messages in 256 sets of two ways. The set is
``c[9:2] ^ tag[7:0] ^ tag[15:8]``. A message is stored in way 0 if that way
is free, else in way 1, else it is counted in ``TABLE_FULL`` and not stored.
An entry holds the context, the tag, the core time at which the crossbar took
the event, the port and bits 2:0 of the opcode.

An acknowledgment from port ``q`` matches an entry of its set whose context
and tag equal its own and whose port is ``q ^ 4``, the other direction of the
same link. Way 0 is tried first. A match frees the entry and makes a record.
An acknowledgment that matches nothing is counted in ``UNMATCHED``.

Entries age out. ``AGE_CTRL`` gives a tick every ``2^(shift + 10)`` cycles.
At each tick, an entry that was already marked is freed and counted in
``AGED_OUT``, and every other valid entry is marked. An entry that is stored is
unmarked. Software sets the tick period longer than the largest latency to be
measured. An entry survives at least one and at most two tick periods.
``AGED_OUT`` is counted at the tick from counts of live and marked entries,
and can lag it by up to 256 cycles (about 3 in this design).

The ticks have a fixed phase. A write that sets the enable bit while it is
clear starts the tick count. We number the core_clk rising edges after the
pclk edge that completes the write from 1. The first tick is in the cycle
that starts at edge ``2^(shift + 10) + 3``, and the next ones follow every
``2^(shift + 10)`` cycles. Where edge 1 falls within the resolving time of
the request's synchroniser, the ticks come one cycle later. In scan mode one
clock drives both sides, so the cycle is exact. The rule assumes that no
other command is in flight from pclk to core_clk, because the copy of
``AGE_CTRL`` waits for a counter or status read, or an earlier copy, to
finish. A write that leaves the enable bit set does not restart the count.
Once its new shift has reached core_clk, after the same delay, the ticks are
in the cycles that start at edges ``k * 2^(shift + 10) + 3`` (``k`` = 1, 2,
...), numbered from the write that set the enable bit, with the new shift. A
write that clears the bit stops the ticks after the same delay.

Each event meets the ticks in one cycle of its bank. Without contention in
the crossbar this is 6 cycles after the event's stamp, and the crossbar's
queues can add up to 51 cycles. In the cycle of a tick, an acknowledgment is
matched and a message chooses its way before the tick acts, and the message
is stored after the tick, unmarked. A message of the cycle before is stored
in the tick's cycle and marked by it.

Latency record
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 127:96
     - Latency in core_clk cycles: acknowledgment time minus send time,
       modulo 2^32
   * - 95:64
     - Send time, the message's core time
   * - 63:48
     - Tag
   * - 47:38
     - Context
   * - 37:35
     - Message port
   * - 34:32
     - Acknowledgment port
   * - 31:29
     - Message opcode bits 2:0
   * - 28:25
     - Acknowledgment opcode
   * - 24:21
     - Acknowledgment lane
   * - 20:5
     - Acknowledgment sequence
   * - 4:0
     - Zero

Core time is a 32-bit counter of core_clk cycles from the end of ``rst_n``.
It reads 1 in the cycle after the third core_clk rising edge after ``rst_n``
rises, or the fourth where the reset synchroniser resolves late. In scan
mode the synchroniser is bypassed, and it reads 1 after the first edge.
The crossbar stamps each event with it in the cycle it takes the event from
the partition.

``rec<b>_valid`` and ``rec<b>_data`` hold until ``rec<b>_ready`` is 1. A new
record that finds the output register full and not being taken in that cycle
is dropped and counted in ``REC_DROP``. With no contention a record leaves
within 9 cycles of the bank taking the acknowledgment.

Crossbar
--------

Each input takes its port's event into an input register, stamps it with
the core time, and moves it to the per-bank queue of its bank when that queue
has room. Each queue holds 4 events. A skid register behind the input
register lets ``ev_ready`` be a flop. While the event in the input register
waits for a full queue, the port's next event waits in the skid register and
later ones in the event FIFO, so a busy bank holds back its own events and, once its queue is full,
that port's. Each bank
takes one event a cycle from its eight queues in round-robin order. Events
from one port to one bank keep their order.

APB
---

The APB completer runs on pclk. Transfers follow the AMBA APB protocol with
wait states. Addresses are byte addresses of 32-bit words, and ``apb_paddr``
bits 1:0 are ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - 0x000
     - ``ID``
     - R
     - 0x4650_4301
   * - 0x004
     - ``PORT_EN``
     - RW
     - Bit ``p`` drives ``cfg_en`` of port ``p``. Reset 0.
   * - 0x008
     - ``PORT_RATE``
     - RW
     - Bit ``p`` drives ``cfg_rate`` of port ``p``. Reset 0.
   * - 0x00C
     - ``PORT_RESET``
     - RW
     - Bit ``p`` drives ``cfg_port_reset`` of port ``p``. Reset 0.
   * - 0x010
     - ``AGE_CTRL``
     - RW
     - Bits 4:0 shift, bit 8 enable. Reset 0x00A (disabled).
   * - 0x100 + 0x40 b + 4 n
     - Bank ``b`` counter ``n``
     - R
     - See below
   * - 0x800 + 0x100 p + 4 w
     - Port ``p`` status word ``w``
     - R or RW
     - See `Port status words`_

Bank counters, 32 bits, cleared by ``rst_n``, wrapping:

.. list-table::
   :header-rows: 1

   * - ``n``
     - Name
     - Content
   * - 0
     - ``EVENTS``
     - Events taken by the bank
   * - 1
     - ``MESSAGES``
     - Messages
   * - 2
     - ``ACKS``
     - Acknowledgments
   * - 3
     - ``GAPS``
     - Sequence gaps
   * - 4
     - ``DUPLICATES``
     - Sequence duplicates
   * - 5
     - ``TABLE_FULL``
     - Messages not stored because both ways were taken
   * - 6
     - ``RECORDS``
     - Acknowledgments matched, including records later dropped
   * - 7
     - ``REC_DROP``
     - Records dropped at a full output register
   * - 8
     - ``UNMATCHED``
     - Acknowledgments without a message
   * - 9
     - ``AGED_OUT``
     - Entries freed by ageing

APB access rules
~~~~~~~~~~~~~~~~

- A write changes ``PORT_EN``, ``PORT_RATE``, ``PORT_RESET`` or
  ``AGE_CTRL`` at the pclk edge that samples its setup phase, one cycle
  before it completes. Where that edge falls in a reset of the completer,
  the write acts at the first edge after the reset instead.
- A read of a counter or status word is carried to core_clk by a handshake
  and completes with wait states.
- An access to an unmapped address completes with ``apb_pslverr`` 1 and reads
  zero.
- An access to a port's status word while that port's ``PORT_RESET`` bit is
  1, or its ``PORT_EN`` bit is 0, completes at once with ``apb_pslverr`` 1.
- An access to a port's status word that is not acknowledged within 1024
  core_clk cycles completes with ``apb_pslverr`` 1. Its request stays
  raised, and further accesses to that port complete with ``apb_pslverr`` 1
  until the port has answered it. A timed-out write can therefore still take
  effect when the port's clock returns or its reset ends. Every other port
  and register stays reachable, because each port has its own request,
  address and data registers.
- Writes to read-only words complete without error and change nothing.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Minimum length
   * - ``rst_n``
     - Every domain: receive, core and pclk of the whole block, both sides
       of every event FIFO
     - 100 ns with core_clk and pclk running. scan_clk and the receive
       clocks may be stopped.
   * - ``apb_presetn``
     - The APB completer and its registers (pclk domain)
     - 4 pclk cycles (40 ns)
   * - ``PORT_RESET`` bit ``p``
     - Port ``p``'s receive domain and both sides of its event FIFO
     - 100 ns, with the selected receive clock running

Each reset is asserted at once and released through a two-stage synchroniser
in each domain. A domain takes no input while its reset is active: a port
takes no flits, the APB completer holds ``apb_pready`` 0 and a bank takes no
events.

With ``scan_mode`` at 0, the clock muxes keep every receive domain unclocked
while ``rst_n`` is 0, so a port's receive domain is reset on the first edges
of its selected clock after ``rst_n``. The core side of a port's event FIFO
stays empty after any reset until the receive side, on a running clock, has
reported through a synchroniser that it is out of reset. A soft reset
reaches the core side through a synchroniser, so an event can still be taken
in the first 3 core_clk cycles after ``cfg_port_reset`` rises. No event
written before a reset is delivered after that.
Resetting ``PORT_RESET`` or ``PORT_EN`` of one port leaves the other ports and
the banks running.

``apb_presetn`` returns the configuration registers to their reset values, so
every port is disabled and every ``cfg_port_reset`` is 0.

Scan
----

Every flop is on a scan chain except the reset synchronisers and the clock
mux synchronisers. The top's test muxes put scan_clk on the core_clk and pclk
trees while ``scan_mode`` is 1. Clock gates take ``scan_en`` on their test
enable, except the mux's two receive gates, which ``scan_mode`` holds closed.
In shift mode (``scan_mode`` 1, ``scan_en`` 1) each chain shifts one bit per
scan_clk cycle from ``scan_in`` to ``scan_out``. Every scan flop drives its
successor from its inverted output, so a bit leaves a chain of odd length
inverted. The chain order and lengths are written by the layout flow.

The functional clocks (core_clk, pclk, ``rx_hi_<p>`` and ``rx_lo_<p>``) may
run or be stopped while ``scan_mode`` is 1, in shift and in capture. No scan
flop sees them, because the test muxes select scan_clk and ``scan_mode``
holds both receive gates closed. The clock mux synchronisers still run on
the receive clocks and follow ``cfg_rate``, which changes with the shifted
``PORT_RATE`` flops. They can then both ask for their clock, which does no
harm while the gates are held closed. The top bench runs its
``test=scan`` with every functional clock running, and the scan shift check
(FPC layout checks, Scan shift) runs with every functional clock stopped.

The test muxes are plain AND-OR cells, not glitch-free muxes, so
``scan_mode`` changes only while ``rst_n`` is 0. ``rst_n`` also clears the
clock mux synchronisers, so the block starts from its reset state after
scan.
