FPC design review
=================

The plan was reviewed against the requirements before any RTL, by working
concrete cases through it. Findings R1 to R10 came from that review and were
fixed in the plan. Findings R11 to R16 came from a second reading of the plan
and are fixed in the specification and the RTL. Findings R17 to R22 came with
release 1.1 (area recovery) and the SRAM clock gates planned after it. Findings
R23 to R26 came from a reading of the plan for release 1.2 (SRAM clock gates)
against the requirements, and the plan was fixed as each row states. Findings
R27 to R31 came from a reading of the plan for release 1.3 (outage at the tap,
as a functional ECO) against the released LTP rules. Each row
names the test or run that covers it. A state of "open" means that the covering run has not
passed yet, and the row says why.

.. list-table::
   :header-rows: 1
   :widths: 5 20 8 25 22 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - R1
     - Back-to-back 3-flit packets put flits 0 and 2 of every packet into
       one SRAM, 1.33 writes a cycle into a single write port
     - Critical
     - Flit ``i`` of a packet whose head came in pair position ``h`` goes to
       SRAM ``(i + h) mod 2``, with a short write queue per SRAM
     - RTL assertion of one write per SRAM per cycle in ``fpc_flitbuf``;
       port bench runs ``test=b2b`` and ``test=capture``
     - passes in both runs; the assertion never fired
   * - R2
     - Packet ``n+1`` on the same lane overwrites the header that the parser
       is reading for packet ``n``
     - Critical
     - The parser takes the header from the lane's flop staging, copied in
       the tail's cycle
     - Port bench ``test=b2b``: back-to-back 3-flit packets on one lane and
       on every lane, every event compared with the model
     - passes
   * - R3
     - One queue per crossbar input saturates at 0.82 events a bank-cycle,
       against a workload of 0.77
     - Major
     - Four per-bank queues at each input, round-robin per bank
     - Top bench ``test=workload`` (``event_rate_meps`` and
       ``event_drops``) and ``test=hotbank``
     - passes: 4,169 M events/s, no drops; the hot bank takes one event a cycle
   * - R4
     - Queue depth and area were not budgeted
     - Major
     - Depths from a queue model, flops counted in the cell budget
     - Queue model (FPC queue model); cell counts in README
     - passes: 8-entry FIFO and 4-entry queues drop nothing on the even workload
   * - R5
     - Two messages of one context with different tags share one table
       entry, so an acknowledgment gets the wrong send time
     - Major
     - 256 sets of two ways, each entry with context, full tag, time and
       port; a full set is counted
     - Top bench ``test=table``: colliding sets, many outstanding messages
       per context, ``TABLE_FULL`` checked
     - passes
   * - R6
     - After an LTP error, releasing any new sequence reorders the stream or
       stalls until the sequence wraps
     - Major
     - Go-back-N: release only the expected LTP; resynchronise after 64
       good LTPs ahead and count a gap
     - Port bench ``test=replay`` and ``test=gap``: CRC error with replay,
       error seen only at the tap, sequence wrap, losses at the tap alone;
       link replay model
     - passes; a loss of 64 or more LTPs at the tap alone costs a whole
       sequence turn without a gap, as the interface states (Loss at the tap)
   * - R7
     - Case analysis on the mux select does not reach the clock path
     - Major
     - Case 0 on the idle leg's gated clock in each functional mode
     - ``signoff run --early`` at both levels in every mode, check_setup
       clean
     - passes: both levels' early runs of r10 and r06 pass ``constrained``,
       ``exceptions`` and ``sdc`` in func100, func50 and shift
       (``runs/top_r06_signoff.rst``)
   * - R8
     - Receive insertion spends most of the 380 ps before the flops
     - Major
     - Three ICGs and one OR3, then an LVT tree on M5; SerDes input hold
       repaired at SS and FF
     - Our clock script on the routed layouts, both rates; sign-off
       ``slack`` at SS and FF on the SerDes inputs
     - passes: receive insertion 282.9 ps (rx_hi) and 286.2 ps (rx_lo),
       skew 18.9 ps, at SS; core_clk insertion 391.5 ps and skew 71.9 ps
       across the levels (``runs/top_r06_signoff.rst``)
   * - R9
     - Partition rows on the die edge leave no room for the top's SerDes
       port buffers
     - Major
     - Rows about 2 um in from the die edge, port buffers in that strip
     - Top sign-off, checks ``electrical`` and ``slack`` on the SerDes
       ports
     - passes: 19 of 19 electrical items and every slack item of the top's
       whole run of r06 (``runs/top_r06_signoff.rst``)
   * - R10
     - ``st_addr[7:0]`` cannot address 384 flit words
     - Minor
     - Counters mapped directly, flit words read through ``CAP_INDEX`` and
       ``CAP_DATA``
     - Port bench ``test=capture``; top bench ``test=apb`` (capture of a
       frozen lane over APB)
     - passes
   * - R11
     - A soft reset clears only the FIFO's write pointer, so the core side
       delivers up to 27 stale events; the same at power-up with the
       selected receive clock absent
     - Major
     - Both FIFO sides cleared by ``rst_n`` and the soft reset; the core
       side stays empty until the receive side confirms its reset through a
       synchroniser
     - Port bench ``test=softreset``; top bench ``test=resets``
     - passes
   * - R12
     - Lost acknowledgments leave entries valid forever, so sets fill and
       the bank stops making records
     - Major
     - Age flag per entry; a tick frees and counts entries marked at the
       previous tick
     - Top bench ``test=table`` (``AGED_OUT`` and reuse of the set),
       ``test=ageing`` (every set and way held across a tick, and a burst
       of stores across a tick) and ``test=scan`` (stores in the tick's own
       cycle and the cycle after, on the scan clock)
     - passes
   * - R13
     - A status read of a port in reset or without a receive clock hangs
       the APB, and the write that would end the reset cannot start
     - Major
     - ``apb_pslverr`` at once for a port in reset or disabled, and after
       1024 core cycles without an acknowledge; that port refused until its
       old request clears
     - Top bench ``test=resets`` (port in reset) and ``test=apb`` (receive
       clock stopped, 1024-cycle timeout)
     - passes
   * - R14
     - The expected-sequence SRAM holds stale or random values after reset,
       so the first message of a context is flagged
     - Major
     - One valid flop per context, cleared by reset and included in the
       bypass; the first message loads its expected value
     - Top bench ``test=pairing``: first message of each context after reset
       flags nothing, then in order, gap, duplicate and wrap; bank pipeline
       model
     - passes
   * - R15
     - The lane's next packet overwrites the capture view while software
       reads it
     - Major
     - 16 slots per SRAM, lanes own slots; a captured packet keeps its slot
       until released, and the lane moves to a spare slot
     - Port bench ``test=capture`` with traffic on the captured lane during
       the read; top bench ``test=capture`` (every port, lanes moved through
       the spare slots, before and after a port reset)
     - passes
   * - R16
     - It is not stated whether an offered record is held until ready
     - Minor
     - ``rec_valid`` and ``rec_data`` hold until ``rec_ready``; only a new
       record that finds the register full and not taken is dropped
     - Top bench ``test=backpressure``: hold checked every cycle,
       ``REC_DROP`` compared with the model
     - passes
   * - R17
     - Gated SRAMs fall below the IR drop's assumed macro power (about 2.8 mW
       for a bank register file and 2.5 mW for a 256x64 RAM at the workload's
       access rate, against the 3 and 4 mW that the check must assume)
     - Major
     - SRAM clock gates move to a release of their own, which first measures
       each SRAM's gated charge and sets the locked macro power from it
     - Whole sign-off of that release, ``ir``, with each macro's charge read
       from ``power/instances.tsv``
     - open: release 1.1 gates no SRAM clock, so the release 1.0 charges stand.
       Release 1.2 gates them and covers this case as R26.
   * - R18
     - Gating on the exact enable makes the SRAM's own enable pin redundant, so
       a mutant that ties ``wen_in`` to 1 survives
     - Minor
     - Gate on an earlier superset of the enable where the exact one is late,
       and keep the exact enable on the pin
     - Mutants of that release
     - open: no SRAM clock gate in release 1.1. Release 1.2 gates on the access
       enable itself, so this mutant is equivalent (R24). Step 1 drew none of that kind.
   * - R19
     - The floorplan and scan target check reads chains that are no longer
       delivered, since the chains are stitched again after the tree
     - Minor
     - The chain part of the check reads the routed database and the chain
       lists of the hand-off
     - ``make floorplan-check`` in CI (``--routed``, ``--chains``), and its
       self-test, which fails on a chain list with two entries swapped
     - passes: CI of ``5659b18`` read the routed chains of both levels
       (3,154 and 3,154 flops in the partition, 4,984 to 4,985 at the top)
   * - R20
     - The top cell target does not follow from the hold target (98,135 less
       17,112 plus 5,000 is 86,023, over the 86,000 first planned, before any
       lockup latch)
     - Minor
     - Cell target set to 87,000 or fewer, derived from the hold target
     - ``make area-targets`` in ``make signoff``
     - passes: 83,012 own placed cells and 2,334 hold buffers in the
       release 1.1 run
   * - R21
     - A short write queue in front of each flit buffer SRAM never drains at
       full rate if preemption by an even-length packet shifts the preempted
       lane's flits to the other SRAM
     - Checked, no fault
     - The lane marker before the preempted lane's next flit is not written,
       and the unbounded proof of the flit buffer shows that no entry waits
       beside a second write for its SRAM
     - ``make proofs``
     - passes in the record run and the release run of 1.1
   * - R22
     - The SLVT share rises as cells are removed (12,000 fewer cells raise it
       about 1.14 times)
     - Checked, no fault
     - The share was 6.6% of the top's own cells and 1.9% of the block in
       release 1.0, far from 32%
     - ``make area-targets`` (SLVT share of the top and of the block)
     - passes: 6.4% of the top's own cells and 2.0% of the block in the
       release 1.1 run
   * - R23
     - The plan overstated the SRAMs' share of block power. At 2.69 pJ a cycle
       on each clock pin, the 16 flit buffer register files on rx_hi (4.2 mW
       each), the 8 bank register files (7.3 mW) and the 8 bank RAMs (3.6 mW)
       draw 154.4 mW, with about 4 mW of leakage. The first figure of 211 mW
       had the flit buffers on 1.35 GHz.
     - Minor
     - The plan states about 158 mW of the 285.4 mW. The 225 mW target does
       not rest on the share and is kept.
     - Power by instance at TT in the step 1 record of release 1.2
       (``runs/release_1.2_step1.rst``), before and after gating
     - passes in step 1 and again in the release run of release 1.2: 162.9 mW without the added macro power against
       282.2 mW, by instance in the record
   * - R24
     - A mutant that widens a gate enable cannot be killed. Tying a covering
       write-gate enable of the flit buffer, or a separate gate-enable input,
       to 1 keeps every access and every output, and the testbench is held as
       released.
     - Minor
     - Each gate takes its access enable inside the wrapper wherever that
       enable is early enough, so no separate enable is left to mutate. In
       release 1.2 every gate does. A mutant that widens a covering enable, or
       ties a pin enable to 1 behind a gate on the same enable, is listed as
       equivalent, because it changes power only.
     - Mutants of release 1.2 at both levels, with the survivors and their
       reasons in fpc_top: tests for the surviving mutants, Release 1.2
       (``runs/top_mutants.rst``)
     - passes in step 1 and again in the release run of release 1.2: no mutant of either kind was drawn, and no survivor lies in a
       gate (28 of 30 and 19 of 20 in the partition, 26 of 30 and 16 of 20 at the top)
   * - R25
     - A gate that adds a stage lengthens the receive tree past its budget.
       The top's receive insertion is 344.9 ps at SS against 380 ps. A gate of
       about 30 ps below the leaf buffers of the SRAM branch, with every other
       sink balanced to it, leaves about 5 ps.
     - Major
     - The gate takes the place of the leaf buffer that each SRAM had in
       release 1.1, beside the SRAM's clock pin as the last stage of its
       branch. The clock-tree tables are read at global route before the gates
       go further.
     - Clock-tree tables of both levels at global route and on the final
       layout, in the step 1 record of release 1.2
       (``runs/release_1.2_step1.rst``)
     - passes in step 1 and again in the release run of release 1.2: receive insertion from the top port 331.5 ps at SS
       (release 1.1: 344.2 ps), partition receive skew 21.0 ps
   * - R26
     - Sign-off's static IR drop passes the gated SRAMs at too low a load. As
       in R17, now in this release: gated, a flit buffer register file written
       in every cycle and read only on capture draws about 2.1 mW against the
       3 mW assumed, and the lock adds nothing to it.
     - Major
     - Two steps. Step 1 closes the gated design at both levels under the
       current lock and measures each SRAM's gated charge. Step 2 raises the
       locked macro power for each master at each level, so that the least
       charged instance reaches the assumption.
     - Charge by instance in the step 1 record of release 1.2
       (``runs/release_1.2_step1.rst``); then the release run of release 1.2,
       ``make release`` of ``5b2e25e`` in a clean clone (``runs/release_1.2.rst``):
       ``ir`` at both levels under ``--release`` with the raised lock, and
       ``make sram-gates``, which fails where a master's least charged instance
       with the added power is under the assumption
     - passes: the lock adds 1.9 mW to each partition register file, 2.3 mW to
       each top register file and 3.3 mW to each top RAM (least charged 3.09,
       3.12 and 4.12 mW as the drop takes them); drop 0.23% and 0.24% in the
       partition, 0.94% and 1.07% at the top
   * - R27
     - The first whole LTP after an outage is dropped as a partial one.
       Framing again from the next ``sd_ltp_end``, as after a reset, drops the
       LTP that ends there. With 10 expected and LTPs 10 to 13 lost, LTP 14
       arrives whole and is dropped, and LTP 15 is 251 behind and is released:
       five lost for four. An outage of 190 on an LTP boundary costs 256.
     - Major
     - After an outage the port counts pairs from the first cycle with
       ``sd_vld`` at 1. An LTP that ends on its eighth pair is checked as
       usual, and only a shorter one is dropped, without a count.
     - Protocol model with the outage (``make model``); port bench outages on
       and off an LTP boundary at both rates, in the ECO configuration
       ``fpc_port_eco``
     - passes in the release run of release 1.3 (commit ``2ae1c95``, run record Release 1.3):
       ``make model`` passes with the outage, and the port bench's outages on and off an LTP
       boundary lose exactly L at both rates up to L modulo 256 of 190
   * - R28
     - A link error just after an outage is not recovered. With 50 expected,
       the outage ends inside LTP 60 and LTP 61 is bad at the link too. LTP 62
       is released and sets 63, and the replay of 61 arrives behind and is
       dropped: 12 lost for 11.
     - Minor
     - Listed in FPC interface, Outage at the tap, as the cost of a second
       fault within the wait. Recovering it would need a count of bad LTPs in
       the wait and a second synchronised state, which the ECO leaves out to
       stay small. The protocol model showed that a bad LTP seen just before
       the outage, whose replay is still due, costs the same way, so the
       listed span runs from the last release before the outage to the first
       after it.
     - Port bench case of a link error on the first LTP after an outage, with
       the listed outcome; the model's cases ``link_outage_fault_in_wait``
       and ``link_outage_fault_before`` (``make model``)
     - passes in the release run of release 1.3: the case loses 12 LTPs for 11 with one gap,
       as listed
   * - R29
     - A threshold of 16 cycles leaves short outages at the old cost. The PCS
       drops LTP 40 alone (8 cycles of ``sd_vld`` at 0). LTPs 41 to 104 are
       dropped as ahead, and 105 is released after the run of 64: 65 lost for
       one.
     - Minor
     - The specification bounds a normal run of ``sd_vld`` at 0 to 4 cycles,
       and the threshold is 8 cycles, one LTP time, so every LTP dropped whole
       starts an outage. The bench's normal traffic holds to the bound.
     - Port bench runs of 4 and 7 cycles (no outage) and 8 cycles (outage) at
       both rates
     - passes in the release run of release 1.3: runs of 4 and 7 cycles count nothing, and 8
       cycles count one gap, at both rates
   * - R30
     - The nearest clock leaf can be a gated one. Joined to a leaf behind a
       gate that opens on a pair load, the outage counter gets no edge while
       ``sd_vld`` is 0 and never reaches 8, so an outage of 10 LTPs still
       costs 74.
     - Major
     - Each new register takes a leaf with the gating that the patched
       synthesis gives it, an ungated one for the counter. The leaf buffers
       that gain sinks are listed in the ECO's frozen exceptions.
     - Sign-off's ``equiv`` and ``frozen`` checks of ``fpc_port_eco``, and the
       ECO's gate-level bench run
     - passes in the release run of release 1.3: ``equiv``, ``frozen`` and ``gatesim`` of
       ``fpc_port_eco``; each new register sits on an ungated leaf of the receive tree
   * - R31
     - The locked bench and the ECO's bench disagree. The locked ``test=gap``
       expects a loss of 64 LTPs to cost 256, with 128 replays and no gap. On
       the ECO's RTL it costs 64 with one gap, so the locked bench fails there.
     - Major
     - The frozen configurations run the locked bench on the frozen RTL. The
       ECO configurations run a patched copy outside ``tb/``, whose patch
       changes only the outcomes that the outage rule changes. The patched
       bench joins the lock once release 1.3 is declared.
     - Bench of the frozen configurations in CI and in the release run; whole
       sign-off of both ECO configurations
     - passes in CI and in the release run of release 1.3: the frozen configurations' bench
       passes on the frozen RTL, and both ECO configurations pass whole with the patched bench.
       Open: the patched bench has not joined the lock, so ``tb/`` still holds release 1.2's
