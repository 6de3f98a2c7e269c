Protocol models
===============

Two Murphi models check the protocol logic of the design before its RTL is
written. ``model/link_replay.m`` covers the link's go-back-N replay and the
sequence tracking in ``fpc_ltp``. ``model/bank_pipe.m`` covers the sequence
compare and the outstanding table of ``fpc_bank`` cycle by cycle against a
sequential reference. Both are checked with Rumur by ``make model``, which is
not part of CI. Every counterexample found while the models were written is a
directed case in ``tests/cases/model_counterexamples.txt``.

Link replay and the tap
-----------------------

The model holds one link direction: a sender with a go-back-N replay buffer,
the link in flight, the link's own receiver with its acknowledgment and replay
request channel back to the sender, and our tap on the same wire. Each LTP
that is sent can have a bad CRC at the link's receiver, at the tap, or at both.
The tap cannot hold the link back.

The tap follows the rule in ``doc/interface.rst`` (link transfer packets).
It releases a good LTP with the expected number, drops good LTPs behind it as
replays, and resynchronises after a run of W good LTPs ahead of it. A replay
starts the run again, and an LTP with a bad CRC neither counts nor ends it.
The interface sets W to 64.

Note that the LTP the link's receiver missed is always replayed, so the tap
must wait for it. The LTP that the tap alone missed has been accepted by the
link and never comes again. The only way to tell the two apart is the number
of LTPs that the link's sender can put on the wire after a lost LTP before it
replays it. That number is bounded by the sender's outstanding window N, so
the rule is:

- W must be at least N - 1, where N is the link sender's maximum outstanding
  LTPs. The round trip of the replay request is already inside N, because a
  sender with N LTPs outstanding stops until the request or an acknowledgment
  arrives. With W = 64 the link's replay window must therefore not exceed 65
  LTPs.

With W = N - 2 the model finds a gap counted for an LTP that is still to come
(case ``link_window_exceeded``). A false gap of this kind is not a data fault,
because the replayed LTPs are dropped as behind, but the gap count is wrong.

Sizes and checks
~~~~~~~~~~~~~~~~

The LTP sequence number is cut from 8 bits to 4 (16 values), so it wraps
within a few replays. The checker tags every LTP with its true number modulo
32, which the tap and the link's receiver never see.

.. list-table::
   :header-rows: 1

   * - Constant
     - Value
   * - Sequence space
     - 16
   * - Sender's outstanding window N
     - 3
   * - Replay window W
     - 2
   * - LTPs in flight on the link
     - 3
   * - Acknowledgments and replay requests in flight
     - 2
   * - Tap soft resets in one run
     - 1
   * - Corrupted LTPs in one run
     - 1 (``link_replay``) or 4 (``link_replay_errors``)

The model asserts the following:

- The link's receiver accepts LTPs in order, with no duplicate and no alias.
- The tap releases, in sync, exactly the LTP that follows its last release, so
  its stream has no duplicate, no loss and no alias.
- A resynchronisation moves forward, never onto an LTP already released.
- With a single error, a gap is counted only for an LTP that the link has
  already accepted, which is one that the tap alone missed.
- An acknowledgment or replay request outside the sender's outstanding LTPs,
  and an LTP ahead of the expected one at the link's receiver without an error
  before it, are errors.
- Rumur's deadlock check, and liveness: from every state the link's receiver
  can accept again and the tap can release again.

The tap's framing after a reset (the first, possibly partial, LTP is dropped)
is not modelled. The model takes the first good LTP after a reset as the
start.

The check for false gaps runs with one error only. With two or more errors in
one replay, a replay request can itself be lost and the sender's replay timer
then resends the whole window, so no finite W avoids a false gap. Safety and
liveness still hold with four errors.

Link's receiver and sender
~~~~~~~~~~~~~~~~~~~~~~~~~~

We had to choose a concrete go-back-N for the link. The choices only make the
link's behaviour definite. None of them is a rule for our RTL.

- The receiver sends one replay request per error and ignores later bad LTPs
  until it accepts the expected one.
- Acknowledgments are cumulative and a newer one replaces a queued one.
- The sender's replay timer is taken to expire only when the link and the
  back channel are empty and LTPs are outstanding. This covers a lost replay
  request without modelling time.

Counterexamples
~~~~~~~~~~~~~~~

The LTPs are listed in wire order, by sequence number. A suffix marks a bad
CRC at the link's receiver (``rx``), at the tap (``tap``) or at both.

.. list-table::
   :header-rows: 1

   * - Case
     - Rule under test
     - LTPs on the wire
     - Fault found
   * - ``link_behind_counted``
     - Earlier rule: every good LTP other than the expected one counts, and the
       resync takes any good LTP. N = 2, W = 1.
     - 0 rx, 1, 0, 1
     - Tap releases 1 twice
   * - ``link_behind_counted_two_errors``
     - Same rule, N = 2, W = 2
     - 0 rx, 1, 0 rx, 1, (timer) 0, 1
     - Tap releases 0 twice
   * - ``link_reset_during_replay``
     - Same rule, N = 2, W = 1, tap reset after LTP 1
     - 0, 1 both, (reset) 2, 1, 2
     - Tap releases 2 twice
   * - ``link_window_exceeded``
     - Interface rule, N = 3, W = 1
     - 0, 1 both, 2, 3
     - Gap counted at LTP 3 while LTP 1 was still to come
   * - ``link_tap_outage_alias``
     - Interface rule, 8 sequence values, N = 2, W = 1, three errors
     - 0, 1 tap, 2, 3 tap, 4 tap, 5, 6, 7, 0, 1
     - Second LTP 1 released in order, eight LTPs lost without a gap

The first three show why a replay must be neither counted in the run nor taken
at a resynchronisation. The fourth gives the rule for W. Its directed cases
use W = 64 and put 64 and then 65 good LTPs between the lost one and its
replay.

The fifth is a limit of any rule that looks only at sequence numbers. When
the tap alone loses LTPs that the link accepted, the LTPs after the loss look
like replays once they are 128 or more ahead, and the next one with the
expected number is released as if nothing had been lost. The design has no
timeout on ``sd_vld`` and no limit on bad LTPs in a row, so the interface
states the outcome by the length of the loss instead (FPC interface, Loss at
the tap). A loss of 1 to 63 LTPs is counted as a gap. From 64 on, the LTP
that would resynchronise the port is already 128 or more ahead and looks like
a replay, so the port waits for the number to come round and loses a whole
turn of 256 LTPs without a gap. The directed case of the model's trace (128 bad at the tap)
gives two releases, 128 CRC errors, 128 replays and no gap. With 16 sequence
values, N = 3 and W = 2 the model passes with four errors. With 8 values it
fails with three, so N + W must stay well inside half the sequence space.
N = 65 and W = 64 are inside the 128 of an 8-bit number.

Bank pipeline
-------------

The model runs the bank one core_clk cycle per rule. In each cycle an event
can enter B0 and an age tick can arrive. The event is a message or an
acknowledgment with a context, sequence, tag and port. The reference processes
the same events one at a time in arrival order, and every output of the
pipeline is compared with it when the event leaves B2.

.. list-table::
   :header-rows: 1

   * - Stage
     - Sequence path
     - Outstanding table path
   * - B0
     - Expected-sequence SRAM read at the event's context, at the end of the
       cycle
     - Acknowledgment: both ways read at its set. Message: entry written into
       the first free way and its valid flop set, or table_full counted
   * - B1
     - Read word registered
     - Acknowledgment matched on the SRAM output and the matching way freed
       at the end of the cycle
   * - B2
     - Compare, classify and write back the new expected value
     - Record emitted for the registered match, or unmatched counted

Bypasses and ordering rules
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pipeline equals the sequential reference for every order and spacing of
events with exactly these bypasses. There are no stalls.

- The compare in B2 takes its expected value from the event that left B2 one
  cycle earlier if it had the same context, else from the event that left two
  cycles earlier if it had the same context, else from the SRAM word if the
  context's valid flop is set. Otherwise the context is new.
- An acknowledgment is matched in B1 on the SRAM output. A way matches if its
  valid flop is set and its context, tag and partner port equal the
  acknowledgment's, with way 0 first. The way is freed at the end of B1 and
  the record leaves in B2.
- The message in B0 treats a way as free if its valid flop is clear, if the
  acknowledgment in B1 frees it in this cycle, or if the tick in this cycle
  ages it.
- A tick in a cycle is ordered after every event that entered before that
  cycle and before the event that enters in it. It ages a way that is valid and
  marked unless the acknowledgment in B1 frees it, and it marks every other
  valid way. The entry that the message in B0 writes in the same cycle is
  unmarked.

The plan placed the match and the free in B2. That fails on a message, an
acknowledgment and a message on three successive cycles, whichever bypass is
added. The message behind the acknowledgment must see the way that the
acknowledgment frees, and a free at the end of B2 then clears the entry that
this message wrote a cycle earlier. The specification must therefore move the
match to B1. This puts the SRAM read data, the tag compare, the way priority
and the write enable of the next message in one core cycle, which is the
bank's second timing loop beside the sequence compare.

The bypass from two cycles back covers the event whose write-back lands on the
same clock edge as the read. The expected-sequence SRAM's result for a read
and a write of one address in the same cycle is therefore never used, and the
design needs neither the old word nor the new one. The model passes with the
old word and with an arbitrary word. With only the one-cycle bypass it fails
with either.

Which way a message takes is seen outside only when two stored messages have
the same context, tag and port, because an acknowledgment then takes the one
in way 0. The model still requires the exact way, so the rule holds for those
cases too.

Sizes and runs
~~~~~~~~~~~~~~

Only messages are checked for sequence, as the interface states. The bank has
2 contexts, a 2-bit sequence space (a distance of 1 is a gap, 2 and 3 are
duplicates), one set of two ways, two tags and two ports, which are
each other's partners. The sequence path and the table path share only the
pipeline registers, so one model checks them in separate runs. The sequence
runs vary the context and sequence of messages and have no ticks. The table
run varies the kind, tag, acknowledgment port and tick, holds the context at 0
because it is compared exactly as the tag is, and sends messages from one
port.

The model asserts that the classification, the expected value, the record (the
way that matched), the stored way, table_full, the unmatched count and the
aged count of each tick equal the reference, and that the tables equal the
reference whenever the pipeline is empty. A second record for one message
would differ from the reference. The pipeline has no stall, so the deadlock
check cannot fail, and it is left on.

Counterexamples
~~~~~~~~~~~~~~~

Each event is given with the cycle in which it enters B0. The directed cases
add sequence numbers and a later acknowledgment, so that the outcome is seen
at the ports. The table path ignores the sequence, so the fault stays.

.. list-table::
   :header-rows: 1

   * - Case
     - Pipeline under test
     - Events
     - Fault found
   * - ``bank_seq_two_back``
     - Bypass from one cycle back only, old or arbitrary word
     - 0: message context 0 sequence 0. 2: message context 0 sequence 0
     - Second event classified in order instead of duplicate
   * - ``bank_msg_ack_msg``
     - Match in B2, or match in B1 with the free in B2, or no free-way bypass
     - 0: message tag 0. 1: acknowledgment tag 0 from the partner port.
       2: message tag 0
     - Acknowledgment unmatched, or second message lost, or stored in way 1
   * - ``bank_tick_then_msg``
     - No free-way bypass from the tick
     - 0: message. 1: tick. 2: message and tick
     - Second message stored in way 1 instead of the aged way 0
   * - ``bank_tick_during_match``
     - Tick ages the way that the B1 acknowledgment frees
     - 0: message. 1: acknowledgment and tick. 2: tick
     - Entry counted aged as well as matched

Directed cases
--------------

``tests/cases/model_counterexamples.txt`` holds one case a line: the model,
the case name, its settings, a colon, the events and, after ``->``, the
expected outcome. Link events are sequence numbers in wire order, with
``/rx``, ``/tap`` or ``/both`` for a bad CRC there, ``A-B`` for a run of
numbers and ``(reset)`` for a soft reset of the port. Link cases use the full
8-bit sequence and give the replay window W as ``window``. Bank events are
``cycle:msg/context/tag/sequence/port``, ``cycle:ack/context/tag/sequence/port``
and ``cycle:tick``, where ports 0 and 4 are partners.

Results
-------

``make model`` builds each run with ``rumur --threads 4`` and
``cc -O2 -mcx16``, and runs it with a five-minute limit. The run below used 4
threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Model and settings
     - States
     - Rules fired
     - Time
   * - ``link_replay``
     - Link, one error
     - 13,663
     - 31,167
     - under 1 s
   * - ``link_replay_errors``
     - Link, four errors
     - 647,889
     - 1,658,736
     - 3 s
   * - ``bank_pipe_sequence``
     - Bank, sequence path, old word
     - 165,361
     - 1,488,249
     - 8 s
   * - ``bank_pipe_sequence_any_read``
     - Bank, sequence path, arbitrary word
     - 344,409
     - 12,398,724
     - 28 s
   * - ``bank_pipe_table``
     - Bank, outstanding table and tick
     - 14,577
     - 204,078
     - 1 s

What the models leave out
-------------------------

- Link: one direction only, CRC errors but no lost or inserted LTPs, no null
  LTPs, the replay timer as described above, and no outage of ``sd_vld``.
  An outage of ``sd_vld`` acts as a run of bad LTPs that is not counted, and
  the port bench covers it.
  The tap's hold buffer, its CRC-14 and its timing in receive cycles are not
  modelled.
- Bank: one set instead of 256, the context hash, the crossbar and its
  arbitration, the record's valid/ready hand-off and its drop count, send
  times and latency, and reset. A record is checked as the entry that it
  frees.
- Neither model checks the widths of the counters.
