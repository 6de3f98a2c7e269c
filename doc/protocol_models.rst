Protocol models
===============

Three Murphi models check the protocol logic of the design before its RTL is
written. ``model/link_replay.m`` covers the link's go-back-N replay and the
sequence tracking in ``fpc_ltp``. ``model/link_outage.m`` adds outages of
``sd_vld`` at the tap and the outage rule of release 1.3. ``model/bank_pipe.m``
covers the sequence compare and the outstanding table of ``fpc_bank`` cycle
by cycle against a sequential reference. All are checked with Rumur by
``make model``, which is not part of CI. Every counterexample that the models
found is a directed case in ``tests/cases/model_counterexamples.txt``.

Link replay and the tap
-----------------------

The model holds one link direction: a sender with a go-back-N replay buffer,
the link in flight, the link's own receiver with its acknowledgment and replay
request channel back to the sender, and our tap on the same wire. Each LTP
that is sent can have a bad CRC at the link's receiver, at the tap, or at both.
The tap cannot hold the link back.

The tap follows the rule of FPC interface, Link transfer packets. It
releases a good LTP with the expected number, drops good LTPs behind it as
replays, and resynchronises after a run of W good LTPs ahead of it. A replay
starts the run again. A bad LTP that carries the expected number while the
tap is synchronised or waits to resynchronise is a failed replay of that LTP.
It returns the tap to synchronised on the same number with its run at 0,
because the link's next pass repeats the LTPs already counted. Any other bad
LTP neither counts in the run nor ends it. The interface sets W to 64. In both
link models, ``FAILED_REPLAY_SYNCS`` set to false gives release 1.2's rule, in
which no bad LTP ends the run.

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

With two errors the replay of the expected LTP can fail as well. The link's
receiver then sends no second replay request, the sender's timer resends the
whole window, and the tap sees the LTPs ahead of the expected one once in each
pass. The failed replay starts the run again, so no run spans two passes, and
with W = N - 1 the runs listed under Results find no false gap with up to
eight errors. Under release 1.2's rule two errors give a false gap in two
ways. The runs of two passes add up (case ``link_failed_replay_run``), or the
failed replay arrives in the resynchronisation wait and the next LTP ahead is
taken with a gap (case ``link_failed_replay_wait``). The LTPs from the
expected one to the one before the LTP taken are then lost, because their
replays arrive behind.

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
- A gap is counted only for an LTP that the link has already accepted, which
  is one that the tap alone missed. This holds whatever the number of errors.
- An acknowledgment or replay request outside the sender's outstanding LTPs,
  and an LTP ahead of the expected one at the link's receiver without an error
  before it, are errors.
- Rumur's deadlock check, and liveness: from every state the link's receiver
  can accept again and the tap can release again.
- Each run must reach a failed replay that arrives after LTPs ahead and one
  that arrives in the resynchronisation wait, or it fails. A run with one
  error passes these two covers, since a failed replay needs two errors.

The tap's framing after a reset (the first, possibly partial, LTP is dropped)
is not modelled. The model takes the first good LTP after a reset as the
start.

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
   * - ``link_failed_replay_run``
     - Release 1.2's rule, N = 3, W = 2, two errors
     - 0, 1 both, 2, 1 both, 2, 3
     - Gap counted at LTP 3 while LTP 1 was still to come
   * - ``link_failed_replay_wait``
     - Same rule
     - 0, 1 both, 2, 3, 1 both, 2
     - Gap counted at LTP 2 while LTP 1 was still to come
   * - ``link_tap_outage_alias``
     - Interface rule, 8 sequence values, N = 2, W = 1, three errors
     - 0, 1 tap, 2, 3 tap, 4 tap, 5, 6, 7, 0, 1
     - Second LTP 1 released in order, eight LTPs lost without a gap

The first three show why a replay must be neither counted in the run nor taken
at a resynchronisation. The fourth gives the rule for W. Its directed cases
use W = 64 and put 64 and then 65 good LTPs between the lost one and its
replay.

The fifth and sixth show why a failed replay must start the run again. Their
directed cases have 41 and 65 LTPs outstanding. The expected LTP fails at the
link and at the tap in the first pass and in its replay, the timer's pass
brings it good, and every LTP must be released once, in order, with no gap.
Under release 1.2's rule the first loses 25 LTPs and the second one.

The last is a limit of any rule that looks only at sequence numbers. When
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
values, N = 3 and W = 2 the model passes with five errors and fails this way
with six. With 8 values it fails with three, so N + W must stay well inside
half the sequence space. N = 65 and W = 64 are inside the 128 of an 8-bit
number.

Outage at the tap
-----------------

``model/link_outage.m`` adds the tap's PCS to the link of the previous
section, so that ``sd_vld`` can stay at 0 while the link runs on, and gives
the tap the outage rule of release 1.3 as the patched ``fpc_ltp`` holds it.
The sender, the link and the link's receiver are those of ``link_replay.m``,
which models the current rule without outages. The PCS, the fourth tap state
and the checker's counters would change all of its figures, so the outage has
a file of its own.

The tap has the four states of the RTL. Distances in the table are for 16
sequence values, where the RTL's are 1 to 128 and 1 to 65.

.. list-table::
   :header-rows: 1

   * - State
     - RTL
     - Good LTP released
     - Good LTP dropped as a replay
   * - Unsynchronised
     - none of the flags below
     - Any
     - None
   * - Synchronised
     - ``synced``
     - The expected one
     - 1 to 8 behind
   * - Resynchronisation wait
     - ``gap_pending``
     - The expected one, or one ahead with a gap
     - 1 to 8 behind
   * - Outage wait
     - ``outage_wait``
     - Any other, with no gap
     - 1 to N behind

A bad LTP with the expected number takes the synchronised state and the
resynchronisation wait to synchronised, with the run at 0, as in
``link_replay``. In the outage wait a bad LTP changes nothing.

An outage is modelled as follows:

- It can start only while the tap holds an expected number, because the RTL
  counts idle cycles only then. The model takes the tap's outage step when
  the outage starts: one gap, the LTP in progress dropped, framing from the
  next pair and the outage wait. The tap sees nothing more until the outage
  ends, so this is the same as taking it at the eighth idle cycle.
- During the outage the link's receiver gets every LTP and the tap none. The
  outage lasts at least one LTP, since T is one LTP time.
- It ends on an LTP boundary, and the next LTP is whole and checked as usual,
  or inside an LTP, and the tap sees only the rest of that one and drops it
  without a count.
- An outage that starts inside an LTP is not a case of its own. The tap never
  sees the end of the partly seen LTP, so that LTP is lost like one missed
  whole.
- A second outage can start in the outage wait once the tap has seen part of
  an LTP after the first.

Sizes and runs
~~~~~~~~~~~~~~

The link keeps the sizes of ``link_replay``: 16 sequence values, N = 3 and
W = 2. The outage wait drops good LTPs up to N behind, where the RTL drops up
to 65.

.. list-table::
   :header-rows: 1

   * - Constant
     - Value
   * - LTPs that the link delivers during one outage
     - 1 to 17
   * - Outages in one run
     - 2 (``link_outage``) or 1 (``link_outage_errors``)
   * - Corrupted LTPs in one run
     - 1 (``link_outage``) or 2 (``link_outage_errors``)
   * - True LTP number, checker only
     - modulo 128

With 16 values and N = 3, outages of 13 to 15 LTPs are the lengths that cost
more than L, 16 is a whole turn and 17 is past it, so 17 is the shortest
limit that reaches every case of the bound. The true number runs modulo 128
so that the longest jump of a release after two outages stays under half of
it, and a release of an LTP already released is told apart from a jump
forward. The model moves every number down by a multiple of 16 at each
acknowledgment, which keeps the states to those of 16 start positions.

One error lets a replay be in flight when an outage starts or ends, or a bad
LTP follow it. Two errors let both happen around one outage, and let the
replay of the expected LTP fail so that the sender's timer resends the whole
window.

The loss bound
~~~~~~~~~~~~~~

We count L as every LTP that the link delivers from the start of the outage to
the end of the last outage in the same wait, whether the tap sees it or not.
A cut LTP counts, and so do replayed LTPs on the wire and LTPs that the tap
saw and dropped between two outages. The cost is the number of LTPs from the
one after the tap's last release before the outage up to the one before its
first release after it, by true number. The model asserts:

- The cost is at most L when L modulo 16 is 0 to 12 (the space less N less
  1), and at most L rounded up to a multiple of 16 otherwise, which is at
  most L + N. At full size this is L for L modulo 256 from 0 to 190, and L
  rounded up to a multiple of 256, at most L + 65, otherwise.
- The cost equals that bound when the tap saw no bad LTP and no LTP on the
  wire from the outage's start to the release was a replay. A replay can only
  lower the cost, because the tap then sees again an LTP that it missed.

The bound fails when the tap sees a bad LTP between its last release before
the outage and its first release after it. The model therefore lengthens the
outage for the check. A bad LTP at the tap before the outage moves the
outage's start back to that LTP, and one in the outage wait moves its end up
to it. With that, the bound holds in every reachable state of both runs, and also with
three errors and one outage. With ``FAULT_EXTENDS`` set to false the model
fails (cases ``link_outage_fault_before`` and ``link_outage_fault_in_wait``),
so a bad LTP at the tap in that span is the only way past the bound.

Note that this span is wider than the second fault of review row R28, which is
a link error on the first LTPs after an outage. A link error on an LTP that
the tap saw bad just before the outage costs in the same way. The tap waits
for the replay, the outage comes first, and the outage wait releases the
first good LTP after it, which is ahead of the bad one. The replay then
arrives behind and is dropped. A CRC error at the tap alone in the span loses
its own LTP as well, since the link never sends that one again.

Gaps and the wait's window
~~~~~~~~~~~~~~~~~~~~~~~~~~

The tap counts one gap at each outage, by the rule, and none at the release
from the outage wait. The model asserts that a resynchronisation gap comes
only after a bad LTP at the tap since the last release, so an outage never
leads to a second gap. The gap is also counted only for an LTP that the link
has accepted, as in ``link_replay``, whatever the number of errors.

A wait that drops good LTPs only up to N - 1 behind still releases in order,
and never twice, with one error. That run passes once the bound's assertions
are taken out. With them it fails only because the smaller window loses less
than the bound for N. With two errors
a replay request can be lost, the timer resends the whole window, and that
wait releases an LTP twice (case ``link_outage_recent_short``). A wait
that drops up to N + 1 behind costs a whole turn at L modulo 16 = 12 (case
``link_outage_recent_long``). N is therefore the only window for the bound,
and at full size it is the link's 65.

Other checks
~~~~~~~~~~~~

Every assertion of ``link_replay`` is kept, with its deadlock check and both
liveness properties. The cut flag must be set only in the outage wait, and a
cut LTP must follow an outage. Each of the following must be reached at least
once in each run, or the run fails:

- an outage that ends inside an LTP, and a second outage in the wait (in
  ``link_outage``),
- an outage that starts or ends while the link's replay is in flight, and one
  that starts in the resynchronisation wait,
- a release after outages of 13 to 15, 16 and more than 16 LTPs,
- a replay dropped in the outage wait, a bad LTP in it, and a release after
  a replay on the wire or a bad LTP at the tap,
- a failed replay after LTPs ahead and one in the resynchronisation wait (in
  ``link_outage_errors``).

We saw the model fail on copies with one fault each. Framing after an outage
as after a reset, which drops the first LTP even when it is whole (review row
R27), breaks the bound. Release 1.2's tap, with no outage rule, counts a gap
without a bad LTP at the tap. The windows of N - 1 and N + 1 fail as described
above.

Counterexamples
~~~~~~~~~~~~~~~

The traces are in the model's numbers, with 16 values, N = 3 and W = 2. An
LTP that the tap misses is in brackets with the outage.

.. list-table::
   :header-rows: 1

   * - Case
     - Rule under test
     - LTPs on the wire
     - Fault found
   * - ``link_outage_first_whole``
     - First LTP after an outage dropped, as after a reset
     - 0, [1], 2, 3
     - 2 dropped whole and 3 released, so one outage LTP costs 2
   * - ``link_outage_ahead_run``
     - Release 1.2, no outage rule
     - 0 tap, 1, [2], 3, 4, 5
     - 3 and 4 dropped as ahead, 5 taken with a gap without a bad LTP at the
       tap
   * - ``link_outage_fault_before``
     - Outage rule, bound without lengthening
     - 0, 1 both, [2], 3
     - 3 released, so one outage LTP costs 2
   * - ``link_outage_fault_in_wait``
     - Outage rule, bound without lengthening
     - 0, [1], 2 tap, 3
     - 3 released, so one outage LTP costs 2
   * - ``link_outage_recent_short``
     - Wait drops up to N - 1 behind, two errors
     - 0 rx, 1, 2, 0 rx, 1, [2], (timer) 0
     - 0 released twice
   * - ``link_outage_recent_long``
     - Wait drops up to N + 1 behind
     - 0, 1 both, 2, [1], 2, [3 to 14], 15 to 19
     - 15 to 18 dropped and 19 released, so 12 outage LTPs cost 16

The directed cases carry the traces to the 8-bit sequence with the RTL's
window of 65. In ``link_outage_fault_before`` the bad LTP is bad at the link
as well, so that its replay is seen to arrive behind. ``link_outage_recent_long``
becomes an outage of 190 LTPs, the longest that costs exactly L, after which
the first LTP is 66 behind. ``link_outage_recent_short`` puts the timer's copy
of an LTP 65 behind the expected one.

Bank pipeline
-------------

The model runs ``fpc_bank`` and its flag table one core_clk cycle per rule,
as the RTL is built. In each cycle the bank can take an event (B0) and
``age_tick`` can be 1. The event is a message or an acknowledgment with a
context, sequence, tag, send time and port. The reference processes the same
events one at a time in the order that the bank takes them, and each decision
of the pipeline is compared with it in the cycle in which it is made.

.. list-table::
   :header-rows: 1

   * - Stage
     - Sequence path
     - Outstanding table path
   * - B0
     - Expected-sequence SRAM read at the message's context
     -
   * - S1
     - Read word registered. Bypass flags for the messages now in S2 and S3
     - Valid and mark flags of the set read, with this cycle's S4 update and
       tick applied. An acknowledgment sets up the read of both way SRAMs
   * - S2
     - Compare with the value of the message in S3 or S4, or else the word,
       classify and write back
     - Lookup: flags with the updates of S3 and S4 forwarded, then this
       cycle's tick, then the free of the acknowledgment in S3. A message
       takes the first free way into the write buffer, or counts
       ``TABLE_FULL``. An acknowledgment's way SRAM read
   * - S3
     -
     - Acknowledgment compared with both SRAM outputs, or with the write
       buffer for a way that the lookup saw still there, masked by its lookup
       flags. Way 0 first. The match frees the way
   * - S4
     -
     - The store or free lands in the flags, marked if this cycle has a tick,
       and the live and marked counts follow

The write buffer holds the newest stored message. Its SRAM write waits for
a cycle whose pins are not taken by an acknowledgment's read, which is at the
latest the next message's own cycle. ``AGED_OUT`` is counted one cycle after
the tick, from the marked count less an entry whose acknowledgment was in S3
at the tick, since that acknowledgment matched it.

Bypasses and ordering rules
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pipeline equals the sequential reference for every order and spacing of
events with exactly these bypasses. There are no stalls.

- The compare in S2 takes its expected value from the message in S3 if it has
  the same context, else from the message in S4 if it has the same context,
  else from the SRAM word if the context's valid flop is set. Otherwise the
  context is new.
- The lookup in S2 forwards the store of a message in S3, then the store or
  free of the event in S4, over the flags that S1 registered. The free of the
  acknowledgment in S3 comes from its match in the same cycle and is applied
  last.
- An acknowledgment compares the write buffer instead of a way's SRAM output
  when its lookup found the buffer holding that way.
- A tick acts after every event in S3 or later, and before the events in S2
  and earlier. The message in S3 is the exception. It chose its way before
  the tick, but it is stored unmarked, as if after it.

Counted from the cycle in which the bank takes an event, a tick 0 to 2
cycles later therefore acts before the event and a tick 3 or more cycles
later acts after it, except that it leaves a message taken 3 cycles earlier
unmarked. That message's entry outlives two tick periods by up to 3 cycles.
The reference applies the exception, and without it the model fails (case
``bank_tick_after_placement``).

The plan first placed the acknowledgment's match and free in the stage of the
sequence compare. That fails on a message, an acknowledgment and a message on
three successive cycles (case ``bank_msg_ack_msg``), so the RTL matches one
stage later than the message behind it looks up, and forwards that free into
the lookup.

The S4 bypass covers the message whose write-back lands on the same clock edge
as the read. The expected-sequence SRAM's result for a read and a write of
one address in the same cycle is therefore never used. The model passes with
the old word and with an arbitrary word. Without the S4 bypass it fails with
either (case ``bank_seq_two_back``).

Which way a message takes is seen outside only when two stored messages have
the same context, tag and port, because an acknowledgment then takes the one
in way 0. The model still requires the exact way.

Sizes and runs
~~~~~~~~~~~~~~

Only messages are checked for sequence, as the interface states. The bank has
2 contexts, a 2-bit sequence space (a distance of 1 is a gap, 2 and 3 are
duplicates), one set of two ways, two tags, two send times and two ports,
which are each other's partners. Ticks come at least 2 cycles apart, where the
RTL's come at least 1,024 apart. Within a bank the set and the full tag give
the context, so the RTL's match compares tag and port alone, and the table
runs hold the context at 0. The sequence path and the table path share only
the pipeline registers, so they are checked in separate runs:

- ``bank_pipe_sequence`` and ``bank_pipe_sequence_any_read`` vary the
  context and sequence of messages, with no tick.
- ``bank_pipe_table`` varies the kind, tag, send time and acknowledgment port,
  with no tick, and sends messages from one port.
- ``bank_pipe_ageing`` adds the tick and has one send time. With two it had
  not finished after five minutes (2.4 million states). It still checks
  which way each match frees, but not which message's data the record
  carries, which ``bank_pipe_table`` covers without ticks.

The way SRAMs keep the last word written to them after the entry is freed, as
the RTL's do. Their outputs hold a value only in the cycle after a read, so a
pipeline that used them at any other time would read an undefined value, which
Rumur reports as an error.

The model asserts that the classification, the expected value, the stored
way, ``TABLE_FULL``, the matched way, the matched entry's tag, send time and
port, the unmatched outcome and the aged count equal the reference. The live
and marked counts must equal the flags in every state, and the tables must
equal the reference whenever the pipeline and the write buffer are empty. The
pipeline has no stall, so the deadlock check cannot fail, and it is left on.

We saw the model fail on copies with one fault each: without the buffer
comparison (undefined SRAM output at the match), without the forward of the
store in S3 (a message in a different way than the reference), without
clearing the mark of the message in S3 for the count (marked count below
zero), and without the S4 sequence bypass (undefined word with the old word,
a wrong classification with an arbitrary one).

Counterexamples
~~~~~~~~~~~~~~~

Each event is given with the cycle in which the bank takes it. The directed
cases add sequence numbers and a later acknowledgment, so that the outcome is
seen at the ports. The table path ignores the sequence, so the fault stays.

.. list-table::
   :header-rows: 1

   * - Case
     - Pipeline under test
     - Events
     - Fault found
   * - ``bank_seq_two_back``
     - Bypass from S3 only, old or arbitrary word
     - 0: message context 0 sequence 0. 2: message context 0 sequence 0
     - Second event classified in order instead of duplicate
   * - ``bank_msg_ack_msg``
     - Match in the compare stage, or the free a stage late, or no free-way
       bypass
     - 0: message tag 0. 1: acknowledgment tag 0 from the partner port.
       2: message tag 0
     - Acknowledgment unmatched, or second message lost, or stored in way 1
   * - ``bank_tick_then_msg``
     - No free-way bypass from the tick
     - 0: message. 1: tick. 2: message and tick
     - Second message stored in way 1 instead of the aged way 0
   * - ``bank_tick_during_match``
     - Tick ages the way that the matching acknowledgment frees
     - 0: message. 1: acknowledgment and tick. 2: tick
     - Entry counted aged as well as matched
   * - ``bank_tick_after_placement``
     - The RTL as built, against a reference whose tick marks every entry
       placed before it
     - 0: message. 3: tick
     - Entry unmarked in the pipeline and marked in the reference

The first four were found on the planned pipeline and are kept as directed
cases of the top bench. The fifth is the RTL's own ordering. Its directed
case needs ticks at known cycles, which the top bench does not place yet, so
it has no test.

Directed cases
--------------

``tests/cases/model_counterexamples.txt`` holds one case a line: the model,
the case name, its settings, a colon, the events and, after ``->``, the
expected outcome. Link events are sequence numbers in wire order, with
``/rx``, ``/tap`` or ``/both`` for a bad CRC there, ``/dark`` for an LTP
that the tap does not see because ``sd_vld`` is 0 through it, ``A-B`` for a
run of numbers and ``(reset)`` for a soft reset of the port. A run of
``/dark`` LTPs is one outage on LTP boundaries. Link cases use the full 8-bit
sequence and give the replay window W as ``window``. Bank events are
``cycle:msg/context/tag/sequence/port``, ``cycle:ack/context/tag/sequence/port``
and ``cycle:tick``, where ports 0 and 4 are partners.

Results
-------

``make model`` builds each run with ``rumur --threads 4`` and
``cc -O2 -mcx16``, and runs it with a five-minute limit. The figures below
are from one ``make model MODEL_THREADS=4`` of the current models, where every
run reported no error. The whole of it, builds included, took 246 s, with
other jobs loading the machine.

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
     - 618,257
     - 1,583,952
     - 4 s
   * - ``link_outage``
     - Link and outages, one error, two outages
     - 1,647,929
     - 5,109,788
     - 11 s
   * - ``link_outage_errors``
     - Link and outages, two errors, one outage
     - 1,937,730
     - 4,887,339
     - 16 s
   * - ``bank_pipe_sequence``
     - Bank, sequence path, old word
     - 117,202
     - 1,054,818
     - 14 s
   * - ``bank_pipe_sequence_any_read``
     - Bank, sequence path, arbitrary word
     - 297,682
     - 10,716,552
     - 53 s
   * - ``bank_pipe_table``
     - Bank, outstanding table, two send times, no tick
     - 600,931
     - 5,408,379
     - 70 s
   * - ``bank_pipe_ageing``
     - Bank, outstanding table and tick, one send time
     - 374,921
     - 4,029,284
     - 28 s

With ``LATE_MARK`` set to false, so that a tick marks the message in S3 as
well, ``bank_pipe_ageing`` fails after 729 states with the trace of
``bank_tick_after_placement``. That run is not part of ``make model``.

The link models were also run with other settings through ``MODEL_RUNS``, on
4 threads and with the same five-minute limit. These runs are not part of
``make model``. A run with fewer errors is contained in one with more, so the
four errors of ``link_replay_errors`` include every case of two.

.. list-table::
   :header-rows: 1

   * - Model
     - Errors and outages
     - Rule
     - Result
     - States
     - Time
   * - ``link_replay``
     - 2
     - Current
     - Pass
     - 78,634
     - under 1 s
   * - ``link_replay``
     - 3
     - Current
     - Pass
     - 265,088
     - 1 s
   * - ``link_replay``
     - 5
     - Current
     - Pass
     - 1,115,825
     - 7 s
   * - ``link_replay``
     - 6
     - Current
     - Fails, an LTP released as an alias after the tap alone lost half the
       sequence space (the limit of ``link_tap_outage_alias``)
     -
     - 2 s
   * - ``link_replay``, 32 sequence values, true number modulo 64
     - 6
     - Current
     - Pass
     - 3,439,007
     - 30 s
   * - ``link_replay``, 32 sequence values, true number modulo 64
     - 8
     - Current
     - Pass
     - 6,498,102
     - 61 s
   * - ``link_replay``
     - 1
     - Release 1.2
     - Pass
     - 13,663
     - under 1 s
   * - ``link_replay``
     - 2
     - Release 1.2
     - Fails, gap for an LTP still to come (trace of
       ``link_failed_replay_run`` or ``link_failed_replay_wait``)
     -
     - under 1 s
   * - ``link_outage``
     - 2 errors, 2 outages
     - Current
     - Pass
     - 12,457,874
     - 121 s
   * - ``link_outage``
     - 3 errors, 1 outage
     - Current
     - Pass
     - 8,893,080
     - 80 s
   * - ``link_outage``
     - 4 errors, 1 outage
     - Current
     - Not finished. The search ended without an error at about 28 million
       states, and the liveness proof was cut at five minutes
     -
     - 300 s
   * - ``link_outage``
     - 3 errors, 2 outages
     - Current
     - Not finished. The search ended without an error at about 55 million
       states, and the liveness proof was cut at five minutes
     -
     - 300 s
   * - ``link_outage``
     - 1 error, 2 outages
     - Release 1.2
     - Pass
     - 1,647,929
     - 10 s
   * - ``link_outage``
     - 2 or 3 errors, 1 outage
     - Release 1.2
     - Fails, gap for an LTP still to come (trace of
       ``link_failed_replay_wait``)
     -
     - under 1 s

With one error the two rules give the same states, because a failed replay
needs two errors. On 4 threads the release 1.2 runs of ``link_replay`` find
either trace, depending on the threads' timing. On one thread, with the
false-gap assertion limited to traces in which the failed replay did or did
not arrive in the resynchronisation wait, ``link_replay`` gives the shortest
trace of each case, as listed under Counterexamples. With ``FAULT_EXTENDS`` set to
false the outage model still fails at once on the outage's loss bound, and so
do the outage wait's windows of N - 1 and N + 1.

What the models leave out
-------------------------

- Link: one direction only, CRC errors but no lost or inserted LTPs, no null
  LTPs and the replay timer as described above. ``link_replay`` has no outage
  of ``sd_vld``. The tap's hold buffer, its CRC-14 and its timing in receive
  cycles are not modelled.
- A bad LTP carries its sequence number as sent. A number corrupted on the
  sideband, which could hide a failed replay or make another bad LTP look
  like one, is not modelled.
- In ``link_replay`` a replay in the resynchronisation wait ends the wait,
  where the RTL goes on waiting. ``link_outage`` has the RTL's states. A copy
  of ``link_replay`` that keeps the wait gives the same states in both of its
  runs in ``make model``.
- Outage: no soft reset, disable or rate switch of the port during an outage,
  and no outage while the port is unsynchronised, since the RTL does not
  detect one then. Runs of ``sd_vld`` at 0 shorter than T are not modelled,
  because they lose no LTP. The eighth idle cycle, a release in progress at
  the outage and the damage marks are timing that the model does not have,
  and the counts other than gaps are not kept. These are left to the port
  bench.
- Bank: one set instead of 256, so every set compare is true and a
  forward applied to the wrong set would not be seen. Also the context hash,
  the crossbar and its arbitration, the record register, the valid/ready
  hand-off and its drop count, the latency arithmetic, reset, ``AGE_CTRL``
  and the tick counter. Send times are one bit, and a record is checked as
  the entry that it frees.
- No model checks the widths of the counters.
