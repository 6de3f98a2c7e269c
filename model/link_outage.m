const
  SEQ_MOD : 16;              -- LTP sequence space, 8 bits on the link
  ID_MOD : 128;              -- true LTP identity, checker only, above twice the longest jump
  SEND_WINDOW : 3;           -- N, sender's maximum outstanding LTPs
  REPLAY_WINDOW : 2;         -- W, good LTPs ahead in a row before the tap resynchronises
  REPLAY_RECENT : 3;         -- the outage wait drops good LTPs up to this many behind
  WIRE_DEPTH : 3;            -- LTPs in flight on the link
  BACK_DEPTH : 2;            -- acknowledgments and replay requests in flight
  MAX_ERRORS : 1;            -- corrupted LTPs in one run
  MAX_OUTAGES : 2;           -- outages in one run
  MAX_OUTAGE_LTPS : 17;      -- LTPs that the link delivers during one outage
  FAULT_EXTENDS : true;      -- false: a bad LTP at the tap leaves the outage's length as it is
  FAILED_REPLAY_SYNCS : true; -- false: release 1.2's rule, a bad LTP never ends the run

type
  id_t : 0..ID_MOD-1;
  seq_t : 0..SEQ_MOD-1;
  offset_t : 0..SEND_WINDOW;
  wire_count_t : 0..WIRE_DEPTH;
  back_count_t : 0..BACK_DEPTH;
  ahead_t : 0..REPLAY_WINDOW-1;
  outage_ltps_t : 0..MAX_OUTAGE_LTPS;
  wait_ltps_t : 0..2*MAX_OUTAGE_LTPS+4*SEND_WINDOW;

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

  -- DARK_START: sd_vld has stopped, no LTP missed yet
  -- RESUMED, RESUMED_CUT: sd_vld is back on an LTP boundary or inside an LTP
  pcs_t : enum { LIVE, DARK_START, DARK, RESUMED, RESUMED_CUT };
  tap_state_t : enum { UNSYNCED, SYNCED, RESYNC, OUTAGE_WAIT };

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

  -- TAP PCS
  pcs : pcs_t;
  outages_used : 0..MAX_OUTAGES;
  dark_ltps : outage_ltps_t;  -- LTPs missed in this outage

  -- TAP
  tap_state : tap_state_t;
  tap_expected : seq_t;
  tap_ahead : ahead_t;    -- SYNCED only
  tap_cut : boolean;      -- first LTP after an outage not yet ended
  tap_released : boolean; -- last delivery was released, for liveness

  -- CHECKER
  -- L is counted from the outage's start to the end of its last outage. A bad
  -- LTP at the tap after the last release moves the start back to it, and one
  -- in the wait moves the end up to it.
  wire_top : id_t;        -- newest LTP delivered so far
  tap_next_id : id_t;     -- identity that follows the tap's last release
  tap_fault : boolean;    -- bad LTP seen by the tap since its last release
  fault_ltps : wait_ltps_t;   -- LTPs delivered since that bad LTP, outside the wait
  wait_ltps : wait_ltps_t;    -- LTPs delivered since the outage started
  outage_ltps : wait_ltps_t;  -- L, wait_ltps at the end of the last outage
  wait_resent : boolean;  -- a replayed LTP was delivered since the outage started

function forward(older : id_t; newer : id_t) : id_t;
begin
  return (newer + ID_MOD - older) % ID_MOD;
end;

function is_ahead(distance : id_t) : boolean;
begin
  return distance >= 1 & distance < ID_MOD / 2;
end;

-- LTPs lost to an outage of L LTPs
function loss_bound(ltps : wait_ltps_t) : wait_ltps_t;
begin
  if ltps % SEQ_MOD <= SEQ_MOD - SEND_WINDOW - 1 then
    return ltps;
  else
    return ltps + SEQ_MOD - ltps % SEQ_MOD;
  endif;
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

-- Every identity moves down by a multiple of SEQ_MOD, which keeps every
-- sequence number and distance. Base then stays below SEQ_MOD, which cuts the
-- states by ID_MOD / SEQ_MOD.
procedure shift_ids(delta : id_t);
begin
  base := (base + ID_MOD - delta) % ID_MOD;
  for i : 0..WIRE_DEPTH-1 do
    if i < wire_count then
      wire[i].id := (wire[i].id + ID_MOD - delta) % ID_MOD;
    endif;
  endfor;
  for i : 0..BACK_DEPTH-1 do
    if i < back_count then
      back[i].id := (back[i].id + ID_MOD - delta) % ID_MOD;
    endif;
  endfor;
  rx_expected := (rx_expected + ID_MOD - delta) % ID_MOD;
  wire_top := (wire_top + ID_MOD - delta) % ID_MOD;
  if !isundefined(tap_next_id) then
    tap_next_id := (tap_next_id + ID_MOD - delta) % ID_MOD;
  endif;
end;

procedure tap_release(ltp : ltp_t);
begin
  tap_state := SYNCED;
  tap_expected := (ltp.id + 1) % SEQ_MOD;
  tap_ahead := 0;
  tap_fault := false;
  undefine fault_ltps;
  tap_released := true;
  tap_next_id := (ltp.id + 1) % ID_MOD;
  undefine wait_ltps;
  undefine outage_ltps;
  undefine wait_resent;
end;

-- Whole LTP framed by the tap, as fpc_ltp checks it
procedure tap_receive(ltp : ltp_t);
var
  seq : seq_t;
  behind : seq_t;
  cost : id_t;
begin
  seq := ltp.id % SEQ_MOD;
  if !isundefined(tap_expected) then
    behind := (tap_expected + SEQ_MOD - seq) % SEQ_MOD;
  endif;

  if ltp.tap_bad then
    -- counted as a CRC error and dropped
    if (tap_state = SYNCED | tap_state = RESYNC) & behind = 0 then
      -- failed replay of the expected LTP, which the link sends again
      -- a failed replay needs two errors, so a run with one passes these covers
      cover "failed replay after LTPs ahead" tap_state = SYNCED & tap_ahead > 0 | MAX_ERRORS = 1;
      cover "failed replay in the resynchronisation wait" tap_state = RESYNC | MAX_ERRORS = 1;
      if FAILED_REPLAY_SYNCS then
        tap_state := SYNCED;
        tap_ahead := 0;
      endif;
    endif;
    if tap_state = OUTAGE_WAIT then
      cover "bad LTP in the outage wait" true;
      if FAULT_EXTENDS then
        outage_ltps := wait_ltps;
      endif;
    elsif tap_state != UNSYNCED & !tap_fault then
      fault_ltps := 1;
    endif;
    if tap_state != UNSYNCED then
      tap_fault := true;
    endif;

  elsif tap_state = UNSYNCED then
    tap_release(ltp);

  elsif tap_state = OUTAGE_WAIT then
    if behind >= 1 & behind <= REPLAY_RECENT then
      -- dropped as a replay
      cover "replay dropped in the outage wait" true;
    else
      cover "outage cost rounded up to a turn" loss_bound(outage_ltps) > outage_ltps;
      cover "outage of a whole turn" outage_ltps = SEQ_MOD;
      cover "outage longer than a turn" outage_ltps > SEQ_MOD;
      cover "release after an outage with a replay delivered" wait_resent;
      cover "release after an outage and a bad LTP at the tap" tap_fault;
      cost := forward(tap_next_id, ltp.id);
      assert cost < ID_MOD / 2 "tap released an LTP again after an outage";
      assert cost <= loss_bound(outage_ltps) "outage cost more than its bound";
      if !tap_fault & !wait_resent then
        assert cost = loss_bound(outage_ltps) "outage without a fault or a replay cost less than its bound";
      endif;
      tap_release(ltp);
    endif;

  elsif behind = 0 then
    assert ltp.id = tap_next_id "tap released an aliased LTP";
    tap_release(ltp);

  elsif behind <= SEQ_MOD / 2 then
    -- dropped as a replay, which starts the ahead run again
    if tap_state = SYNCED then
      tap_ahead := 0;
    endif;

  elsif tap_state = SYNCED then
    if tap_ahead = REPLAY_WINDOW - 1 then
      tap_state := RESYNC;
      undefine tap_ahead;
    else
      tap_ahead := tap_ahead + 1;
    endif;

  else
    -- resynchronise and count a gap
    assert is_ahead(forward(tap_next_id, ltp.id)) "tap resynchronised onto an older LTP";
    assert tap_fault "gap counted without a bad LTP at the tap";
    assert is_ahead(forward(tap_next_id, rx_expected)) "tap counted a gap for an LTP that is still to come";
    tap_release(ltp);
  endif;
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
  pcs := LIVE;
  outages_used := 0;
  undefine dark_ltps;
  tap_state := UNSYNCED;
  undefine tap_expected;
  undefine tap_ahead;
  tap_cut := false;
  tap_released := false;
  wire_top := ID_MOD - 1;
  undefine tap_next_id;
  tap_fault := false;
  undefine fault_ltps;
  undefine wait_ltps;
  undefine outage_ltps;
  undefine wait_resent;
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
  shift_ids(base - base % SEQ_MOD);
endrule;

-- LINK RECEIVER, PCS AND TAP

-- Both see the same LTP unless the tap's PCS is dark. The tap never holds
-- the link back.
rule "deliver LTP"
  wire_count > 0 & back_count < BACK_DEPTH
  & !((pcs = DARK_START | pcs = DARK) & dark_ltps = MAX_OUTAGE_LTPS)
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

  -- outage bookkeeping
  if tap_state = OUTAGE_WAIT then
    wait_ltps := wait_ltps + 1;
    if ltp.id != (wire_top + 1) % ID_MOD then
      wait_resent := true;
    endif;
  elsif tap_fault then
    fault_ltps := fault_ltps + 1;
  endif;
  if ltp.id = (wire_top + 1) % ID_MOD then
    wire_top := ltp.id;
  endif;

  -- tap
  tap_released := false;
  if pcs = DARK_START | pcs = DARK then
    pcs := DARK;
    dark_ltps := dark_ltps + 1;
    outage_ltps := wait_ltps;
  elsif pcs = RESUMED_CUT then
    -- rest of a cut LTP, dropped without a count
    assert tap_cut "cut LTP without an outage";
    cover "outage ended inside an LTP" true;
    pcs := LIVE;
    tap_cut := false;
    outage_ltps := wait_ltps;
  else
    pcs := LIVE;
    tap_cut := false;
    tap_receive(ltp);
  endif;
endrule;

-- The tap's eighth idle cycle: the LTP in progress is dropped, open packets
-- are marked, one gap is counted and framing restarts. The PCS keeps sd_vld
-- at 0 for at least one LTP time, so the outage cannot end before the link
-- has delivered one LTP.
rule "tap outage starts"
  pcs = LIVE & outages_used < MAX_OUTAGES & tap_state != UNSYNCED
==>
begin
  cover "outage starts during a link replay" rx_nak_sent;
  cover "outage starts during a resynchronisation wait" tap_state = RESYNC;
  -- a run with one outage passes this cover trivially
  cover "second outage in the wait" tap_state = OUTAGE_WAIT | MAX_OUTAGES = 1;
  outages_used := outages_used + 1;
  pcs := DARK_START;
  dark_ltps := 0;
  if tap_state != OUTAGE_WAIT then
    if tap_fault & FAULT_EXTENDS then
      wait_ltps := fault_ltps;
    else
      wait_ltps := 0;
    endif;
    outage_ltps := wait_ltps;
    wait_resent := false;
    undefine fault_ltps;
  endif;
  tap_state := OUTAGE_WAIT;
  undefine tap_ahead;
  tap_cut := true;
endrule;

ruleset inside : boolean do
  rule "tap outage ends"
    pcs = DARK
  ==>
  begin
    cover "outage ends during a link replay" rx_nak_sent;
    if inside then
      pcs := RESUMED_CUT;
    else
      pcs := RESUMED;
    endif;
    undefine dark_ltps;
  endrule;
endruleset;

-- PROPERTIES

invariant "outstanding LTPs within the window"
  next_send <= next_new & next_new <= SEND_WINDOW;

invariant "receiver within the outstanding LTPs"
  forward(base, rx_expected) <= next_new;

invariant "cut flag only in the outage wait"
  !tap_cut | tap_state = OUTAGE_WAIT;

liveness "link receiver keeps accepting" rx_accepted;
liveness "tap keeps releasing" tap_released;
