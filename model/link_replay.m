-- Link replay and the tap's sequence tracking (fpc_ltp), one link direction.

-- The LTP sequence number is cut from 8 bits to 4 so that the sequence space
-- wraps within a few replays. LTP identities run modulo twice that, so a
-- release of an LTP that only aliases the expected sequence is caught.

const
  SEQ_MOD : 16;         -- LTP sequence space, 8 bits on the link
  ID_MOD : 32;          -- true LTP identity, checker only
  SEND_WINDOW : 3;      -- sender's maximum outstanding LTPs
  REPLAY_WINDOW : 2;    -- W, good LTPs ahead in a row before the tap resynchronises
  WIRE_DEPTH : 3;       -- LTPs in flight on the link
  BACK_DEPTH : 2;       -- acknowledgments and replay requests in flight
  MAX_ERRORS : 1;       -- corrupted LTPs in one run
  MAX_TAP_RESETS : 1;   -- soft resets of the tap in one run
  FAILED_REPLAY_SYNCS : true; -- false: release 1.2's rule, a bad LTP never ends the run

type
  id_t : 0..ID_MOD-1;
  seq_t : 0..SEQ_MOD-1;
  offset_t : 0..SEND_WINDOW;
  wire_count_t : 0..WIRE_DEPTH;
  back_count_t : 0..BACK_DEPTH;
  miss_t : 0..REPLAY_WINDOW;

  ltp_t : record
    id : id_t;
    rx_bad : boolean;   -- CRC fails at the link's receiver
    tap_bad : boolean;  -- CRC fails at the tap
  end;

  msg_kind_t : enum { ACK, NAK };
  msg_t : record
    kind : msg_kind_t;
    id : id_t;          -- ACK: receiver's next expected; NAK: replay start
  end;

var
  -- SENDER
  base : id_t;          -- oldest unacknowledged LTP
  next_send : offset_t; -- next LTP to transmit, from base
  next_new : offset_t;  -- first LTP never sent, from base
  errors_used : 0..MAX_ERRORS;

  -- CHANNELS
  wire : array [0..WIRE_DEPTH-1] of ltp_t;
  wire_count : wire_count_t;
  back : array [0..BACK_DEPTH-1] of msg_t;
  back_count : back_count_t;

  -- LINK RECEIVER
  rx_expected : id_t;
  rx_nak_sent : boolean;
  rx_accepted : boolean;  -- last delivery was accepted, for liveness

  -- TAP
  tap_synced : boolean;
  tap_expected : seq_t;
  tap_missed : miss_t;
  tap_released : boolean; -- last delivery was released, for liveness
  tap_resets_used : 0..MAX_TAP_RESETS;

  -- CHECKER
  tap_next_id : id_t;     -- identity the tap must release next

function forward(older : id_t; newer : id_t) : id_t;
begin
  return (newer + ID_MOD - older) % ID_MOD;
end;

function is_ahead(distance : id_t) : boolean;
begin
  return distance >= 1 & distance < ID_MOD / 2;
end;

-- The tap sees only the sequence number and splits its space in halves.
function seq_ahead(expected : seq_t; seq : seq_t) : boolean;
var
  distance : seq_t;
begin
  distance := (seq + SEQ_MOD - expected) % SEQ_MOD;
  return distance >= 1 & distance < SEQ_MOD / 2;
end;

procedure push_back(kind : msg_kind_t; id : id_t);
begin
  -- acknowledgments are cumulative, so a newer one replaces a queued one
  if kind = ACK & back_count > 0 & back[back_count - 1].kind = ACK then
    back[back_count - 1].id := id;
  else
    assert back_count < BACK_DEPTH "back channel overflow";
    back[back_count].kind := kind;
    back[back_count].id := id;
    back_count := back_count + 1;
  endif;
end;

procedure pop_wire();
begin
  for i : 0..WIRE_DEPTH-2 do
    wire[i] := wire[i + 1];
  endfor;
  undefine wire[WIRE_DEPTH - 1];
  wire_count := wire_count - 1;
end;

procedure pop_back();
begin
  for i : 0..BACK_DEPTH-2 do
    back[i] := back[i + 1];
  endfor;
  undefine back[BACK_DEPTH - 1];
  back_count := back_count - 1;
end;

startstate "reset"
begin
  base := 0;
  next_send := 0;
  next_new := 0;
  errors_used := 0;
  undefine wire;
  wire_count := 0;
  undefine back;
  back_count := 0;
  rx_expected := 0;
  rx_nak_sent := false;
  rx_accepted := false;
  tap_synced := false;
  undefine tap_expected;
  undefine tap_missed;
  tap_released := false;
  tap_resets_used := 0;
  undefine tap_next_id;
end;

-- SENDER

-- Fault kind: 0 none, 1 link receiver only, 2 tap only, 3 both.
ruleset fault : 0..3 do
  rule "transmit LTP"
    next_send < SEND_WINDOW & wire_count < WIRE_DEPTH
    & (fault = 0 | errors_used < MAX_ERRORS)
  ==>
  begin
    wire[wire_count].id := (base + next_send) % ID_MOD;
    wire[wire_count].rx_bad := fault = 1 | fault = 3;
    wire[wire_count].tap_bad := fault = 2 | fault = 3;
    wire_count := wire_count + 1;
    if fault != 0 then
      errors_used := errors_used + 1;
    endif;
    if next_send = next_new then
      next_new := next_new + 1;
    endif;
    next_send := next_send + 1;
  endrule;
endruleset;

-- The replay timer is taken to expire only on a quiet link, after a replay
-- request was itself lost to a second error.
rule "replay timer"
  wire_count = 0 & back_count = 0 & next_new > 0 & next_send = next_new
==>
begin
  next_send := 0;
endrule;

rule "receive ACK or NAK"
  back_count > 0
==>
var
  distance : id_t;
begin
  distance := forward(base, back[0].id);
  if back[0].kind = ACK then
    assert distance >= 1 & distance <= next_new "ACK outside the outstanding LTPs";
    base := back[0].id;
    next_new := next_new - distance;
    if next_send >= distance then
      next_send := next_send - distance;
    else
      next_send := 0;
    endif;
  else
    assert distance <= next_new "NAK outside the outstanding LTPs";
    next_send := distance;
  endif;
  pop_back();
endrule;

-- LINK RECEIVER AND TAP

-- Both see the same LTP. The tap never holds the link back.
rule "deliver LTP"
  wire_count > 0 & back_count < BACK_DEPTH
==>
var
  ltp : ltp_t;
  seq : seq_t;
  distance : id_t;
begin
  ltp := wire[0];
  seq := ltp.id % SEQ_MOD;
  pop_wire();

  -- link receiver, go-back-N
  rx_accepted := false;
  if ltp.rx_bad then
    if !rx_nak_sent then
      push_back(NAK, rx_expected);
      rx_nak_sent := true;
    endif;
  elsif seq = rx_expected % SEQ_MOD then
    assert ltp.id = rx_expected "link receiver accepted an aliased LTP";
    rx_expected := (rx_expected + 1) % ID_MOD;
    rx_nak_sent := false;
    rx_accepted := true;
    push_back(ACK, rx_expected);
  else
    distance := forward(rx_expected, ltp.id);
    assert !is_ahead(distance) | rx_nak_sent "link receiver got an LTP ahead without an error";
  endif;

  -- tap
  tap_released := false;
  if ltp.tap_bad then
    -- A failed replay of the expected LTP starts the run again, because the
    -- link's next pass repeats the LTPs ahead. Other bad LTPs neither count
    -- in the run nor end it.
    if tap_synced & seq = tap_expected then
      -- a failed replay needs two errors, so a run with one passes these covers
      cover "failed replay after LTPs ahead" tap_missed > 0 & tap_missed < REPLAY_WINDOW | MAX_ERRORS = 1;
      cover "failed replay in the resynchronisation wait" tap_missed = REPLAY_WINDOW | MAX_ERRORS = 1;
      if FAILED_REPLAY_SYNCS then
        tap_missed := 0;
      endif;
    endif;
  elsif !tap_synced then
    tap_synced := true;
    tap_expected := (seq + 1) % SEQ_MOD;
    tap_missed := 0;
    tap_released := true;
    tap_next_id := (ltp.id + 1) % ID_MOD;
  elsif seq = tap_expected then
    assert ltp.id = tap_next_id "tap released an aliased LTP";
    tap_expected := (seq + 1) % SEQ_MOD;
    tap_missed := 0;
    tap_released := true;
    tap_next_id := (ltp.id + 1) % ID_MOD;
  elsif seq_ahead(tap_expected, seq) then
    if tap_missed = REPLAY_WINDOW then
      -- resynchronise and count a gap
      assert is_ahead(forward(tap_next_id, ltp.id)) "tap resynchronised onto an older LTP";
      assert is_ahead(forward(tap_next_id, rx_expected)) "tap counted a gap for an LTP that is still to come";
      tap_expected := (seq + 1) % SEQ_MOD;
      tap_missed := 0;
      tap_released := true;
      tap_next_id := (ltp.id + 1) % ID_MOD;
    else
      tap_missed := tap_missed + 1;
    endif;
  else
    -- replay, which starts the run again
    tap_missed := 0;
  endif;
endrule;

rule "tap soft reset"
  tap_resets_used < MAX_TAP_RESETS
==>
begin
  tap_resets_used := tap_resets_used + 1;
  tap_synced := false;
  undefine tap_expected;
  undefine tap_missed;
  undefine tap_next_id;
  tap_released := false;
endrule;

-- PROPERTIES

invariant "outstanding LTPs within the window"
  next_send <= next_new & next_new <= SEND_WINDOW;

invariant "receiver within the outstanding LTPs"
  forward(base, rx_expected) <= next_new;

liveness "link receiver keeps accepting" rx_accepted;
liveness "tap keeps releasing" tap_released;
