-- Correlation bank pipeline (fpc_bank), cycle by cycle, against a sequential reference.

-- Two contexts, a 2-bit sequence space and one set of two ways. Only messages
-- are checked for sequence. The sequence path never looks at the table fields
-- and the table path never looks at the sequence, so one run varies the
-- context and sequence of messages and the other varies kind, tag,
-- acknowledgment port and the age tick. The table run
-- holds the context at 0 because the match compares it exactly as the tag,
-- and sends messages from port 0 only.

const
  CONTEXTS : 2;
  SEQ_MOD : 4;            -- sequence space, in order / gap / duplicate by halves
  WAYS : 2;
  TAGS : 2;
  PORTS : 2;              -- port 1 is port 0's partner
  SEQUENCE_RUN : true;    -- false: table run
  RDW_OLD : true;         -- false: read during write returns an arbitrary word

type
  ctx_t : 0..CONTEXTS-1;
  seq_t : 0..SEQ_MOD-1;
  way_t : 0..WAYS-1;
  tag_t : 0..TAGS-1;
  port_t : 0..PORTS-1;
  kind_t : enum { MSG, ACK };
  class_t : enum { IN_ORDER, GAP, DUPLICATE, FIRST };
  outcome_t : enum { STORED, TABLE_FULL, MATCHED, UNMATCHED };
  aged_t : 0..WAYS;

  entry_t : record
    ctx : ctx_t;
    tag : tag_t;
    port : port_t;
  end;

  event_t : record
    kind : kind_t;
    ctx : ctx_t;
    seq : seq_t;
    tag : tag_t;
    port : port_t;
  end;

  stage_t : record
    full : boolean;
    event : event_t;
    word : seq_t;                          -- expected-sequence SRAM read
    ways : array [way_t] of entry_t;       -- outstanding table read, ACK only
    stored : boolean;                      -- MSG: entry written at B0
    way : way_t;                           -- MSG: way written at B0
    claimed : array [way_t] of boolean;    -- ACK: way matched in B1
    tick_after : boolean;                  -- reference applies a tick after this event
    aged_count : 0..WAYS;                  -- entries that tick freed in the pipeline
  end;

  result_t : record
    full : boolean;
    ctx : ctx_t;
    expected : seq_t;
  end;

var
  -- PIPELINE
  b1 : stage_t;
  b2 : stage_t;
  b3 : result_t;          -- write-back one cycle ago
  b4 : result_t;          -- write-back two cycles ago

  -- EXPECTED-SEQUENCE TABLE
  seq_word : array [ctx_t] of seq_t;
  seq_valid : array [ctx_t] of boolean;

  -- OUTSTANDING TABLE
  way_entry : array [way_t] of entry_t;
  way_valid : array [way_t] of boolean;
  way_marked : array [way_t] of boolean;

  -- SEQUENTIAL REFERENCE
  ref_expected : array [ctx_t] of seq_t;
  ref_seq_valid : array [ctx_t] of boolean;
  ref_entry : array [way_t] of entry_t;
  ref_valid : array [way_t] of boolean;
  ref_marked : array [way_t] of boolean;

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
  return entry.ctx = event.ctx & entry.tag = event.tag & entry.port = partner(event.port);
end;

procedure clear_stage(var stage : stage_t);
begin
  undefine stage;
  stage.full := false;
end;

-- One event at a time, in arrival order.
function reference_tick() : aged_t;
var
  count : aged_t;
begin
  count := 0;
  for w : way_t do
    if ref_valid[w] & ref_marked[w] then
      count := count + 1;
      ref_valid[w] := false;
      undefine ref_entry[w];
      undefine ref_marked[w];
    elsif ref_valid[w] then
      ref_marked[w] := true;
    endif;
  endfor;
  return count;
end;

startstate "reset"
begin
  clear_stage(b1);
  clear_stage(b2);
  undefine b3;
  b3.full := false;
  undefine b4;
  b4.full := false;
  for c : ctx_t do
    seq_word[c] := 0;
    seq_valid[c] := false;
    undefine ref_expected[c];
    ref_seq_valid[c] := false;
  endfor;
  for w : way_t do
    undefine way_entry[w];
    way_valid[w] := false;
    undefine way_marked[w];
    undefine ref_entry[w];
    ref_valid[w] := false;
    undefine ref_marked[w];
  endfor;
end;

-- CLOCK EDGE

-- The rule computes every stage's cycle and then updates the registers and
-- tables as the clock edge at the end of the cycle would.
ruleset
  present : boolean; kind : kind_t; ctx : ctx_t; seq : seq_t; tag : tag_t;
  port : port_t; tick : boolean; arbitrary_word : seq_t
do
  rule "core_clk cycle"
    (present | (kind = MSG & ctx = 0 & seq = 0 & tag = 0 & port = 0))
    & (SEQUENCE_RUN -> (kind = MSG & tag = 0 & port = 0 & !tick))
    & (!SEQUENCE_RUN -> (seq = 0 & ctx = 0 & (kind = MSG -> port = 0)))
    & (RDW_OLD -> arbitrary_word = 0)
  ==>
  var
    event : event_t;
    new_b1 : stage_t;
    new_b3 : result_t;
    class : class_t;
    ref_class : class_t;
    expected : seq_t;
    expected_valid : boolean;
    matched : array [way_t] of boolean;   -- B2 acknowledgment's record
    claimed : array [way_t] of boolean;   -- B1 acknowledgment frees this way
    aged : array [way_t] of boolean;
    aged_count : aged_t;
    free : array [way_t] of boolean;
    outcome : outcome_t;
    ref_outcome : outcome_t;
    found : boolean;
  begin
    for w : way_t do
      matched[w] := false;
      claimed[w] := false;
      aged[w] := false;
    endfor;
    undefine new_b3;
    new_b3.full := false;

    -- B2 SEQUENCE COMPARE
    if b2.full & b2.event.kind = MSG then
      if b3.full & b3.ctx = b2.event.ctx then
        expected := b3.expected;
        expected_valid := true;
      elsif b4.full & b4.ctx = b2.event.ctx then
        expected := b4.expected;
        expected_valid := true;
      elsif seq_valid[b2.event.ctx] then
        expected := b2.word;
        expected_valid := true;
      else
        undefine expected;
        expected_valid := false;
      endif;
      class := classify(expected_valid, expected, b2.event.seq);
      new_b3.full := true;
      new_b3.ctx := b2.event.ctx;
      new_b3.expected := next_expected(class, expected, b2.event.seq);

      ref_class := classify(ref_seq_valid[b2.event.ctx], ref_expected[b2.event.ctx], b2.event.seq);
      assert class = ref_class "classification differs from the reference";
      ref_expected[b2.event.ctx] := next_expected(ref_class, ref_expected[b2.event.ctx], b2.event.seq);
      ref_seq_valid[b2.event.ctx] := true;
      assert new_b3.expected = ref_expected[b2.event.ctx] "expected sequence differs from the reference";
    endif;

    -- B2 RECORD OR UNMATCHED COUNT, REFERENCE TABLE
    if b2.full & b2.event.kind = ACK then
      found := false;
      for w : way_t do
        if b2.claimed[w] then
          found := true;
          matched[w] := true;
        endif;
      endfor;
      outcome := found ? MATCHED : UNMATCHED;

      found := false;
      for w : way_t do
        if !found & ref_valid[w] & entry_matches(ref_entry[w], b2.event) then
          found := true;
          ref_valid[w] := false;
          undefine ref_entry[w];
          undefine ref_marked[w];
          for v : way_t do
            assert matched[v] = (v = w) "record from a different entry than the reference";
          endfor;
        endif;
      endfor;
      ref_outcome := found ? MATCHED : UNMATCHED;
      assert outcome = ref_outcome "acknowledgment outcome differs from the reference";
    elsif b2.full then
      found := false;
      for w : way_t do
        if !found & !ref_valid[w] then
          found := true;
          ref_valid[w] := true;
          ref_entry[w].ctx := b2.event.ctx;
          ref_entry[w].tag := b2.event.tag;
          ref_entry[w].port := b2.event.port;
          ref_marked[w] := false;
          assert b2.stored & b2.way = w "message stored in a different way than the reference";
        endif;
      endfor;
      assert found | !b2.stored "message stored where the reference counts table_full";
    endif;

    if b2.full & b2.tick_after then
      assert reference_tick() = b2.aged_count "aged count differs from the reference";
    endif;

    -- B1 ACKNOWLEDGMENT MATCH
    -- The match is decided on the SRAM output in B1 and frees the way at the
    -- end of B1, because the message in B0 and a tick in this cycle are
    -- younger and must already see the way as free. A free at the end of B2
    -- would clear the entry that such a message has just written there.
    if b1.full & b1.event.kind = ACK then
      found := false;
      for w : way_t do
        if !found & way_valid[w] & entry_matches(b1.ways[w], b1.event) then
          found := true;
          claimed[w] := true;
        endif;
      endfor;
      b1.claimed := claimed;
    endif;

    -- AGE TICK
    if tick then
      for w : way_t do
        aged[w] := way_valid[w] & way_marked[w] & !claimed[w];
      endfor;
      aged_count := 0;
      for w : way_t do
        if aged[w] then
          aged_count := aged_count + 1;
        endif;
      endfor;
      if b1.full then
        b1.tick_after := true;
        b1.aged_count := aged_count;
      else
        assert reference_tick() = aged_count "aged count differs from the reference";
      endif;
    endif;

    -- B0 EVENT AND TABLE READ OR WRITE
    clear_stage(new_b1);
    if present then
      event.kind := kind;
      event.ctx := ctx;
      event.seq := seq;
      event.tag := tag;
      event.port := port;
      new_b1.full := true;
      new_b1.event := event;
      new_b1.tick_after := false;
      if !RDW_OLD & b2.full & b2.event.ctx = ctx then
        new_b1.word := arbitrary_word;
      else
        new_b1.word := seq_word[ctx];
      endif;
      if kind = ACK then
        for w : way_t do
          if way_valid[w] then
            new_b1.ways[w] := way_entry[w];
          endif;
        endfor;
      else
        for w : way_t do
          free[w] := !way_valid[w] | claimed[w] | aged[w];
        endfor;
        new_b1.stored := false;
        for w : way_t do
          if !new_b1.stored & free[w] then
            new_b1.stored := true;
            new_b1.way := w;
          endif;
        endfor;
      endif;
    endif;

    -- CLOCK EDGE
    if new_b3.full then
      seq_word[new_b3.ctx] := new_b3.expected;
      seq_valid[new_b3.ctx] := true;
    endif;
    for w : way_t do
      if claimed[w] | aged[w] then
        way_valid[w] := false;
        undefine way_entry[w];
        undefine way_marked[w];
      elsif tick & way_valid[w] then
        way_marked[w] := true;
      endif;
    endfor;
    if new_b1.full & kind = MSG & new_b1.stored then
      way_entry[new_b1.way].ctx := ctx;
      way_entry[new_b1.way].tag := tag;
      way_entry[new_b1.way].port := port;
      way_valid[new_b1.way] := true;
      way_marked[new_b1.way] := false;
    endif;
    b4 := b3;
    b3 := new_b3;
    b2 := b1;
    b1 := new_b1;
  endrule;
endruleset;

-- PROPERTIES

-- With the pipeline drained the tables must hold the reference state.
invariant "drained tables equal the reference"
  (!b1.full & !b2.full) ->
    forall c : ctx_t do
      seq_valid[c] = ref_seq_valid[c] & (seq_valid[c] -> seq_word[c] = ref_expected[c])
    endforall
    & forall w : way_t do
      way_valid[w] = ref_valid[w]
      & (way_valid[w] -> (way_entry[w] = ref_entry[w] & way_marked[w] = ref_marked[w]))
    endforall;
