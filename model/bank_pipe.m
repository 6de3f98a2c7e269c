-- Correlation bank pipeline (fpc_bank with fpc_bank_table), cycle by cycle, against a sequential reference.

-- Two contexts, a 2-bit sequence space and one set of two ways. Only messages
-- are checked for sequence. The sequence path never looks at the table fields
-- and the table path never looks at the sequence, so one run varies the
-- context and sequence of messages and the other varies kind, tag, send
-- time, acknowledgment port and the age tick. Within one bank, the set and
-- the full tag give the context, so the match compares tag and port alone,
-- and the table run holds the context at 0.

const
  CONTEXTS : 2;
  SEQ_MOD : 4;            -- sequence space, in order / gap / duplicate by halves
  WAYS : 2;
  TAGS : 2;
  STAMPS : 2;             -- send times, which tell two messages of one tag apart
  PORTS : 2;              -- port 1 is port 0's partner
  TICK_GAP : 2;           -- fewest cycles from one age tick to the next
  SEQUENCE_RUN : true;    -- false: table run
  AGEING : true;          -- false: no age tick
  RDW_OLD : true;         -- false: read during write returns an arbitrary word
  LATE_MARK : true;       -- false: a tick marks the entry of the message in S3

type
  ctx_t : 0..CONTEXTS-1;
  seq_t : 0..SEQ_MOD-1;
  way_t : 0..WAYS-1;
  tag_t : 0..TAGS-1;
  stamp_t : 0..STAMPS-1;
  port_t : 0..PORTS-1;
  count_t : 0..WAYS;
  wait_t : 0..TICK_GAP-1;
  kind_t : enum { MSG, ACK };
  class_t : enum { IN_ORDER, GAP, DUPLICATE, FIRST };
  flags_t : array [way_t] of boolean;

  entry_t : record                       -- one word of a way SRAM
    tag : tag_t;
    stamp : stamp_t;
    port : port_t;
  end;

  event_t : record
    kind : kind_t;
    ctx : ctx_t;
    seq : seq_t;
    tag : tag_t;
    stamp : stamp_t;
    port : port_t;
  end;

  s1_t : record                          -- input register
    full : boolean;
    event : event_t;
    word : seq_t;                        -- expected-sequence SRAM output
  end;

  s2_t : record
    full : boolean;
    event : event_t;
    word : seq_t;                        -- s2_stored
    known : boolean;                     -- s2_known
    seq_bypass : boolean;                -- the message in S3 has this context
    older_seq_bypass : boolean;          -- the message in S4 has this context
    set_bypass : boolean;                -- the event in S3 (one set, so any event)
    valid : flags_t;                     -- s2_table_valid
    mark : flags_t;                      -- s2_table_mark
  end;

  s3_t : record
    full : boolean;
    event : event_t;
    message : boolean;
    ctx : ctx_t;                         -- s3_key, message only
    expected : seq_t;                    -- s3_expected, message only
    store : boolean;
    way : way_t;                         -- store only
    live : flags_t;                      -- ACK only
    pend_hit : flags_t;                  -- ACK only
    kept_mark : flags_t;                 -- ACK only
  end;

  s4_t : record
    message : boolean;
    ctx : ctx_t;                         -- message only
    expected : seq_t;                    -- message only
    store : boolean;
    way : way_t;                         -- store only
    free : flags_t;
    live : flags_t;                      -- free only
    marked : flags_t;                    -- free only
  end;

var
  -- PIPELINE
  s1 : s1_t;
  s2 : s2_t;
  s3 : s3_t;
  s4 : s4_t;

  -- EXPECTED-SEQUENCE TABLE
  seq_word : array [ctx_t] of seq_t;
  context_known : array [ctx_t] of boolean;

  -- OUTSTANDING TABLE
  table_valid : flags_t;
  table_mark : flags_t;
  way_word : array [way_t] of entry_t;   -- SRAM contents
  way_read : array [way_t] of entry_t;   -- SRAM outputs
  pin_enable : flags_t;                  -- SRAM pins, registered a cycle ahead
  pin_write : boolean;
  pend_valid : boolean;                  -- one-entry write buffer
  pend_way : way_t;
  pend_data : entry_t;

  -- ENTRY COUNTS AND AGEING
  live_count : count_t;
  marked_count : count_t;
  tick_aged : count_t;
  tick_wait : wait_t;
  ref_aged : count_t;                    -- reference count of the tick one cycle ago
  ref_aged_due : boolean;

  -- SEQUENTIAL REFERENCE
  ref_expected : array [ctx_t] of seq_t;
  ref_seq_valid : array [ctx_t] of boolean;
  ref_entry : array [way_t] of entry_t;
  ref_valid : flags_t;
  ref_marked : flags_t;

function partner(port : port_t) : port_t;
begin
  return PORTS - 1 - port;
end;

function classify(valid : boolean; expected : seq_t; seq : seq_t) : class_t;
var
  distance : seq_t;
begin
  if !valid then
    return FIRST;
  endif;
  distance := (seq + SEQ_MOD - expected) % SEQ_MOD;
  if distance = 0 then
    return IN_ORDER;
  elsif distance < SEQ_MOD / 2 then
    return GAP;
  else
    return DUPLICATE;
  endif;
end;

function next_expected(class : class_t; expected : seq_t; seq : seq_t) : seq_t;
begin
  if class = DUPLICATE then
    return expected;
  else
    return (seq + 1) % SEQ_MOD;
  endif;
end;

function entry_matches(entry : entry_t; event : event_t) : boolean;
begin
  return entry.tag = event.tag & entry.port = partner(event.port);
end;

function entry_of(event : event_t) : entry_t;
var
  entry : entry_t;
begin
  entry.tag := event.tag;
  entry.stamp := event.stamp;
  entry.port := event.port;
  return entry;
end;

function same_entry(a : entry_t; b : entry_t) : boolean;
begin
  return a.tag = b.tag & a.stamp = b.stamp & a.port = b.port;
end;

-- Ages the reference table. The exempt way holds a message that the pipeline
-- has placed but not yet stored, which the tick leaves unmarked.
function reference_tick(exempt : boolean; exempt_way : way_t) : count_t;
var
  count : count_t;
begin
  count := 0;
  for w : way_t do
    if ref_valid[w] & ref_marked[w] then
      count := count + 1;
      ref_valid[w] := false;
      undefine ref_entry[w];
      undefine ref_marked[w];
    elsif ref_valid[w] & !(exempt & exempt_way = w) then
      ref_marked[w] := true;
    endif;
  endfor;
  return count;
end;

procedure clear_s1(var stage : s1_t);
begin
  undefine stage;
  stage.full := false;
end;

procedure clear_s2(var stage : s2_t);
begin
  undefine stage;
  stage.full := false;
end;

procedure clear_s3(var stage : s3_t);
begin
  undefine stage;
  stage.full := false;
  stage.message := false;
  stage.store := false;
end;

procedure clear_s4(var stage : s4_t);
begin
  undefine stage;
  stage.message := false;
  stage.store := false;
  for w : way_t do
    stage.free[w] := false;
  endfor;
end;

startstate "reset"
begin
  clear_s1(s1);
  clear_s2(s2);
  clear_s3(s3);
  clear_s4(s4);
  for c : ctx_t do
    undefine seq_word[c];
    context_known[c] := false;
    undefine ref_expected[c];
    ref_seq_valid[c] := false;
  endfor;
  for w : way_t do
    table_valid[w] := false;
    table_mark[w] := false;
    undefine way_word[w];
    undefine way_read[w];
    pin_enable[w] := false;
    undefine ref_entry[w];
    ref_valid[w] := false;
    undefine ref_marked[w];
  endfor;
  pin_write := false;
  pend_valid := false;
  undefine pend_way;
  undefine pend_data;
  live_count := 0;
  marked_count := 0;
  tick_aged := 0;
  tick_wait := 0;
  undefine ref_aged;
  ref_aged_due := false;
end;

-- CLOCK EDGE

-- The rule computes every stage's cycle from the registers and then updates
-- the registers, SRAMs and flags as the clock edge at the end of the cycle
-- would. The tick input is age_tick in this cycle.
ruleset
  present : boolean; kind : kind_t; ctx : ctx_t; seq : seq_t; tag : tag_t;
  stamp : stamp_t; port : port_t; tick : boolean; arbitrary_word : seq_t
do
  rule "core_clk cycle"
    (present | (kind = MSG & ctx = 0 & seq = 0 & tag = 0 & stamp = 0 & port = 0))
    & (SEQUENCE_RUN -> (kind = MSG & tag = 0 & stamp = 0 & port = 0 & !tick))
    & (!SEQUENCE_RUN -> (seq = 0 & ctx = 0 & (kind = MSG -> port = 0) & (kind = ACK -> stamp = 0)))
    & (tick -> (AGEING & tick_wait = 0))
    & (RDW_OLD -> arbitrary_word = 0)
  ==>
  var
    event : event_t;
    new_s1 : s1_t;
    new_s2 : s2_t;
    new_s3 : s3_t;
    new_s4 : s4_t;
    expected : seq_t;
    class : class_t;
    ref_class : class_t;
    hit : flags_t;
    free : flags_t;                      -- s3_free
    matched : boolean;
    picked : entry_t;
    current_valid : flags_t;
    current_mark : flags_t;
    lookup_valid : flags_t;
    lookup_mark : flags_t;
    table_full : boolean;
    pend_valid_next : boolean;
    s1_ack : boolean;
    update_valid : boolean;
    update_way : way_t;
    free_way : way_t;
    free_live : boolean;
    free_marked : boolean;
    free_aged : boolean;
    live_left : count_t;
    marked_left : count_t;
    aged_next : count_t;
    tick_count : count_t;
    found : boolean;
    aged_flag : boolean;
  begin
    clear_s1(new_s1);
    clear_s2(new_s2);
    clear_s3(new_s3);
    clear_s4(new_s4);
    s1_ack := s1.full & s1.event.kind = ACK;

    -- S3: MATCH
    -- The acknowledgment compares the way SRAM outputs, or the write buffer
    -- where the lookup saw its way still there, masked by the flags of its
    -- lookup. It is older than a tick in this cycle.
    for w : way_t do
      hit[w] := false;
      free[w] := false;
    endfor;
    if s3.full & s3.event.kind = ACK then
      for w : way_t do
        if s3.live[w] then
          if s3.pend_hit[w] then
            hit[w] := entry_matches(pend_data, s3.event);
          else
            hit[w] := entry_matches(way_read[w], s3.event);
          endif;
        endif;
      endfor;
      free[0] := hit[0];
      free[1] := hit[1] & !hit[0];
      matched := hit[0] | hit[1];

      found := false;
      for w : way_t do
        if !found & ref_valid[w] & entry_matches(ref_entry[w], s3.event) then
          found := true;
          assert free[w] "acknowledgment matched a different way than the reference";
          if s3.pend_hit[w] then
            picked := pend_data;
          else
            picked := way_read[w];
          endif;
          assert same_entry(picked, ref_entry[w]) "record from a different message than the reference";
          ref_valid[w] := false;
          undefine ref_entry[w];
          undefine ref_marked[w];
        endif;
      endfor;
      assert matched = found "acknowledgment outcome differs from the reference";

      for w : way_t do
        new_s4.free[w] := free[w];
        new_s4.live[w] := !(tick & s3.kept_mark[w]);
        new_s4.marked[w] := tick | s3.kept_mark[w];
      endfor;
    endif;
    if s3.message then
      new_s4.message := true;
      new_s4.ctx := s3.ctx;
      new_s4.expected := s3.expected;
      new_s4.store := s3.store;
      if s3.store then
        new_s4.way := s3.way;
      endif;
    endif;

    -- REFERENCE TICK
    if tick then
      if s3.message & s3.store & LATE_MARK then
        tick_count := reference_tick(true, s3.way);
      else
        tick_count := reference_tick(false, 0);
      endif;
    endif;

    -- S2: SEQUENCE CHECK
    if s2.full & s2.event.kind = MSG then
      if s2.seq_bypass then
        expected := s3.expected;
      elsif s2.older_seq_bypass then
        expected := s4.expected;
      elsif s2.known then
        expected := s2.word;
      endif;
      class := classify(s2.known, expected, s2.event.seq);
      new_s3.message := true;
      new_s3.ctx := s2.event.ctx;
      new_s3.expected := next_expected(class, expected, s2.event.seq);

      ref_class := classify(ref_seq_valid[s2.event.ctx], ref_expected[s2.event.ctx], s2.event.seq);
      assert class = ref_class "classification differs from the reference";
      ref_expected[s2.event.ctx] := next_expected(ref_class, ref_expected[s2.event.ctx], s2.event.seq);
      ref_seq_valid[s2.event.ctx] := true;
      assert new_s3.expected = ref_expected[s2.event.ctx] "expected sequence differs from the reference";
    endif;

    -- S2: TABLE LOOKUP
    -- The flags come from S1 with the update and tick of that cycle. The
    -- updates of the events now in S3 and S4 are forwarded, then this
    -- cycle's tick acts, then the free of the acknowledgment in S3.
    pend_valid_next := false;
    if s2.full then
      for w : way_t do
        current_valid[w] := s2.valid[w];
        current_mark[w] := s2.mark[w];
        if s4.free[w] then
          current_valid[w] := false;
          current_mark[w] := false;
        endif;
        if s4.store then
          if s4.way = w then
            current_valid[w] := true;
            current_mark[w] := false;
          endif;
        endif;
        if s2.set_bypass & s3.store then
          if s3.way = w then
            current_valid[w] := true;
            current_mark[w] := false;
          endif;
        endif;
        if tick then
          lookup_mark[w] := current_valid[w];
          lookup_valid[w] := current_valid[w] & !current_mark[w];
        else
          lookup_mark[w] := current_mark[w];
          lookup_valid[w] := current_valid[w];
        endif;
        if s2.set_bypass & free[w] then
          lookup_valid[w] := false;
          lookup_mark[w] := false;
        endif;
      endfor;

      if s2.event.kind = MSG then
        table_full := lookup_valid[0] & lookup_valid[1];
        new_s3.store := !table_full;
        pend_valid_next := !table_full;
        if !table_full then
          new_s3.way := lookup_valid[0] ? 1 : 0;

          found := false;
          for w : way_t do
            if !found & !ref_valid[w] then
              found := true;
              assert new_s3.way = w "message placed in a different way than the reference";
              ref_valid[w] := true;
              ref_entry[w] := entry_of(s2.event);
              ref_marked[w] := false;
            endif;
          endfor;
          assert found "message placed where the reference counts table_full";
        else
          for w : way_t do
            assert ref_valid[w] "table_full where the reference has a free way";
          endfor;
        endif;
      else
        pend_valid_next := pend_valid;
        for w : way_t do
          new_s3.live[w] := lookup_valid[w];
          new_s3.pend_hit[w] := pend_valid & pend_way = w;
          -- A message in S3 is stored unmarked, even when this tick marks it here.
          new_s3.kept_mark[w] := lookup_mark[w];
          if s2.set_bypass & s3.store then
            if s3.way = w then
              new_s3.kept_mark[w] := false;
            endif;
          endif;
        endfor;
      endif;
    endif;

    -- S1: SEQUENCE BYPASS FLAGS AND TABLE FLAGS
    update_valid := s4.store | s4.free[0] | s4.free[1];
    if s4.store then
      update_way := s4.way;
    else
      update_way := s4.free[1] ? 1 : 0;
    endif;
    if s1.full then
      new_s2.full := true;
      new_s2.event := s1.event;
      if !isundefined(s1.word) then
        new_s2.word := s1.word;
      endif;
      new_s2.seq_bypass := s2.full & s2.event.kind = MSG & s2.event.ctx = s1.event.ctx;
      new_s2.older_seq_bypass := s3.message & s3.ctx = s1.event.ctx;
      new_s2.known := context_known[s1.event.ctx] | new_s2.seq_bypass;
      new_s2.set_bypass := s2.full;
      for w : way_t do
        if update_valid & update_way = w then
          new_s2.valid[w] := s4.store;
          new_s2.mark[w] := s4.store & tick;
        elsif tick then
          new_s2.valid[w] := table_valid[w] & !table_mark[w];
          new_s2.mark[w] := table_valid[w];
        else
          new_s2.valid[w] := table_valid[w];
          new_s2.mark[w] := table_mark[w];
        endif;
      endfor;
    endif;

    -- B0: EVENT TAKEN, SEQUENCE READ
    if present then
      event.kind := kind;
      event.ctx := ctx;
      event.seq := seq;
      event.tag := tag;
      event.stamp := stamp;
      event.port := port;
      new_s1.full := true;
      new_s1.event := event;
      -- The message in S2 writes at the same edge, and its bypass covers this read.
      if kind = MSG then
        if !RDW_OLD & new_s3.message & new_s3.ctx = ctx then
          new_s1.word := arbitrary_word;
        elsif context_known[ctx] then
          new_s1.word := seq_word[ctx];
        endif;
      endif;
    endif;

    -- S4: FLAG UPDATE AND ENTRY COUNTS
    free_way := s4.free[1] ? 1 : 0;
    free_live := false;
    free_marked := false;
    free_aged := false;
    if s4.free[0] | s4.free[1] then
      free_live := s4.live[free_way] & !s4.marked[free_way];
      free_marked := s4.live[free_way] & s4.marked[free_way];
      free_aged := !s4.live[free_way];
    endif;
    assert !(s4.free[0] & s4.free[1]) "two ways freed at once";
    assert !(free_aged & tick_aged = 0) "aged entry freed without a tick before it";
    live_left := live_count - (free_live ? 1 : 0);
    marked_left := marked_count - (free_marked ? 1 : 0);
    aged_next := tick_aged - (free_aged ? 1 : 0);
    if ref_aged_due then
      assert aged_next = ref_aged "aged count differs from the reference";
    else
      assert aged_next = 0 "aged count without a tick";
    endif;
    if tick then
      live_count := 0;
      marked_count := live_left + (s4.store ? 1 : 0);
      tick_aged := marked_left;
      ref_aged := tick_count;
      ref_aged_due := true;
      tick_wait := TICK_GAP - 1;
    else
      live_count := live_left + (s4.store ? 1 : 0);
      marked_count := marked_left;
      tick_aged := 0;
      undefine ref_aged;
      ref_aged_due := false;
      if tick_wait > 0 then
        tick_wait := tick_wait - 1;
      endif;
    endif;

    for w : way_t do
      if update_valid & update_way = w then
        table_valid[w] := s4.store;
        table_mark[w] := s4.store & tick;
      elsif tick then
        aged_flag := table_valid[w] & table_mark[w];
        table_mark[w] := table_valid[w];
        table_valid[w] := table_valid[w] & !aged_flag;
      endif;
    endfor;

    -- CLOCK EDGE: SEQUENCE TABLE
    if new_s3.message then
      seq_word[new_s3.ctx] := new_s3.expected;
      context_known[new_s3.ctx] := true;
    endif;

    -- CLOCK EDGE: WAY SRAMS AND WRITE BUFFER
    -- The pins of this cycle act, and the next cycle's are registered: an
    -- acknowledgment in S1 reads both ways, else the buffer is written.
    for w : way_t do
      if pin_enable[w] & pin_write then
        way_word[w] := pend_data;
        undefine way_read[w];
      elsif pin_enable[w] & !isundefined(way_word[w].tag) then
        way_read[w] := way_word[w];
      else
        undefine way_read[w];
      endif;
    endfor;
    if s2.full & s2.event.kind = MSG then
      if new_s3.store then
        pend_way := new_s3.way;
        pend_data := entry_of(s2.event);
      else
        undefine pend_way;
        undefine pend_data;
      endif;
    elsif !pend_valid_next then
      undefine pend_way;
      undefine pend_data;
    endif;
    pend_valid := pend_valid_next;
    for w : way_t do
      pin_enable[w] := s1_ack | (pend_valid_next & pend_way = w);
    endfor;
    pin_write := !s1_ack;

    -- CLOCK EDGE: PIPELINE
    if new_s3.message | (s2.full & s2.event.kind = ACK) then
      new_s3.full := true;
      new_s3.event := s2.event;
    endif;
    s4 := new_s4;
    s3 := new_s3;
    s2 := new_s2;
    s1 := new_s1;
  endrule;
endruleset;

-- PROPERTIES

invariant "entry counts follow the flags"
  live_count = (table_valid[0] & !table_mark[0] ? 1 : 0) + (table_valid[1] & !table_mark[1] ? 1 : 0)
  & marked_count = (table_valid[0] & table_mark[0] ? 1 : 0) + (table_valid[1] & table_mark[1] ? 1 : 0);

-- With the pipeline and the write buffer drained the tables must hold the
-- reference state.
invariant "drained tables equal the reference"
  (!s1.full & !s2.full & !s3.full & !s4.store & !s4.free[0] & !s4.free[1] & !pend_valid) ->
    forall c : ctx_t do
      context_known[c] = ref_seq_valid[c] & (context_known[c] -> seq_word[c] = ref_expected[c])
    endforall
    & forall w : way_t do
      table_valid[w] = ref_valid[w]
      & (table_valid[w] -> (same_entry(way_word[w], ref_entry[w]) & table_mark[w] = ref_marked[w]))
    endforall;
