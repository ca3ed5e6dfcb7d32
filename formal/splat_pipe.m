-- =============================================================================
-- splat_pipe.m
-- Splat bank queues and pipeline, cycle by cycle
-- =============================================================================

const
  LANES      : 2;
  BANKS      : 2;
  WORDS      : 2;
  COLUMNS    : 3;
  QUEUE_SIZE : 2;
  SKID_SIZE  : 2;
  BEATS      : 3;
  MAX_DEPTH  : 2;
  COLORS     : 4;
  CHOICES    : 6;
  BEAT_CODES : 49;
  MAX_POTENTIAL : 200;

type
  lane_t   : 0..LANES-1;
  bank_t   : 0..BANKS-1;
  word_t   : 0..WORDS-1;
  column_t : 0..COLUMNS-1;
  depth_t  : 0..MAX_DEPTH;
  color_t  : 0..COLORS-1;
  slot_t   : 0..QUEUE_SIZE-1;
  skid_t   : 0..SKID_SIZE-1;
  age_t    : 1..3;
  choice_t : 0..CHOICES;

  lane_r : record
    valid  : boolean;
    column : column_t;
    depth  : depth_t;
    color  : color_t;
  end;

  beat_r : array [lane_t] of lane_r;

  -- A buffered beat after the fold, with the join of lane 0 to the last run
  slot_r : record
    lane : beat_r;
    join : boolean;
    win  : boolean;
  end;

  zword_r : record
    depth : depth_t;
    color : color_t;
  end;

  request_r : record
    valid        : boolean;
    word         : word_t;
    depth        : depth_t;
    color        : color_t;
    expect_write : boolean;
  end;

  queue_r : record
    count : 0..QUEUE_SIZE;
    entry : array [slot_t] of request_r;
  end;

  compare_r : record
    request       : request_r;
    match         : array [age_t] of boolean;
    read_depth    : depth_t;
    read_poisoned : boolean;
  end;

  write_r : record
    valid : boolean;
    word  : word_t;
    depth : depth_t;
    color : color_t;
  end;

var
  offer_valid   : boolean;
  offer         : beat_r;
  beats_offered : 0..BEATS;
  beats_retired : 0..BEATS;
  outstanding   : 0..LANES*BEATS;

  ready_q    : boolean;
  skid_count : 0..SKID_SIZE;
  skid       : array [skid_t] of slot_r;

  run_valid  : boolean;
  run_column : column_t;
  run_depth  : depth_t;

  merge_event : enum { NO_MERGE, MERGE_TAIL, MERGE_HEAD, MERGE_LOST };
  merge_full  : boolean;
  fold_event  : boolean;
  fold_apart  : boolean;

  queue      : array [bank_t] of queue_r;
  issue_q    : array [bank_t] of request_r;
  latch_q    : array [bank_t] of request_r;
  compare_q  : array [bank_t] of compare_r;
  decision_q : array [bank_t] of write_r;
  written_q  : array [bank_t] of write_r;
  landed_q   : array [bank_t] of write_r;

  memory    : array [bank_t] of array [word_t] of zword_r;
  issued    : array [bank_t] of array [word_t] of zword_r;
  reference : array [column_t] of zword_r;

-- -----------------------------------------------------------------------------
-- Functions
-- -----------------------------------------------------------------------------

function bank_of(column : column_t) : bank_t;
begin
  return column % BANKS;
end;

function word_of(column : column_t) : word_t;
begin
  return column / BANKS;
end;

-- The color is the source position, so a tie won by the later pixel shows.
procedure make_lane(var lane : lane_r; beat_code : 0..BEAT_CODES-1; index : lane_t);
var
  choice : choice_t;
  code   : 0..CHOICES-1;
  rest   : 0..BEAT_CODES-1;
begin
  rest := beat_code;
  for l : lane_t do
    if l < index then
      rest := rest / (CHOICES + 1);
    end;
  end;
  choice := rest % (CHOICES + 1);
  undefine lane;
  lane.valid := false;
  if choice != 0 then
    code        := choice - 1;
    lane.valid  := true;
    lane.column := code % COLUMNS;
    lane.depth  := code / COLUMNS + 1;
    lane.color  := (beats_offered * LANES + index) % COLORS;
  end;
end;

procedure idle_request(var request : request_r);
begin
  undefine request;
  request.valid := false;
end;

procedure idle_write(var stage : write_r);
begin
  undefine stage;
  stage.valid := false;
end;

procedure idle_slot(var slot : slot_r);
begin
  undefine slot;
  for l : lane_t do
    slot.lane[l].valid := false;
  end;
  slot.join := false;
  slot.win  := false;
end;

procedure idle_compare(var stage : compare_r);
begin
  undefine stage;
  idle_request(stage.request);
end;

function pipeline_empty() : boolean;
begin
  if skid_count != 0 then
    return false;
  end;
  for b : bank_t do
    if queue[b].count != 0 | issue_q[b].valid | latch_q[b].valid
       | compare_q[b].request.valid | decision_q[b].valid | written_q[b].valid then
      return false;
    end;
  end;
  return true;
end;

function held_requests() : 0..LANES*BEATS;
var
  held : 0..LANES*BEATS;
begin
  held := 0;
  for k : skid_t do
    if k < skid_count then
      for l : lane_t do
        if skid[k].lane[l].valid then
          held := held + 1;
        end;
      end;
    end;
  end;
  for b : bank_t do
    for s : slot_t do
      if queue[b].entry[s].valid then
        assert s < queue[b].count "queue entry beyond the count";
        held := held + 1;
      end;
    end;
    if issue_q[b].valid then
      held := held + 1;
    end;
    if latch_q[b].valid then
      held := held + 1;
    end;
    if compare_q[b].request.valid then
      held := held + 1;
    end;
  end;
  return held;
end;

-- Remaining work, weighted by how far each item is from its landed write
function potential() : 0..MAX_POTENTIAL;
var
  total : 0..MAX_POTENTIAL;
begin
  total := 0;
  if offer_valid then
    total := total + 1;
    for l : lane_t do
      if offer[l].valid then
        total := total + 12;
      end;
    end;
  end;
  for k : skid_t do
    if k < skid_count then
      total := total + 1;
      for l : lane_t do
        if skid[k].lane[l].valid then
          total := total + 11;
        end;
      end;
    end;
  end;
  for b : bank_t do
    for s : slot_t do
      if queue[b].entry[s].valid then
        total := total + 6 + s;
      end;
    end;
    if issue_q[b].valid then
      total := total + 5;
    end;
    if latch_q[b].valid then
      total := total + 4;
    end;
    if compare_q[b].request.valid then
      total := total + 3;
    end;
    if decision_q[b].valid then
      total := total + 2;
    end;
    if written_q[b].valid then
      total := total + 1;
    end;
  end;
  return total;
end;

-- -----------------------------------------------------------------------------
-- One core clock cycle
-- -----------------------------------------------------------------------------

procedure clock();
var
  pop        : array [bank_t] of boolean;
  head       : array [bank_t] of request_r;
  decision   : array [bank_t] of write_r;
  next_match : array [bank_t] of array [age_t] of boolean;
  read_depth : array [bank_t] of depth_t;
  poisoned   : array [bank_t] of boolean;
  current    : depth_t;
  free       : 0..QUEUE_SIZE;
  rank       : 0..LANES;
  count      : 0..QUEUE_SIZE;
  taken      : array [lane_t] of boolean;
  remaining  : boolean;
  target     : array [lane_t] of lane_t;
  first      : lane_t;
  blocked    : boolean;
  run_max    : depth_t;
begin

  -- Compare stage: newest matching write, else the captured read
  for b : bank_t do
    idle_write(decision[b]);
    if compare_q[b].request.valid then
      if compare_q[b].match[1] & decision_q[b].valid then
        current := decision_q[b].depth;
      elsif compare_q[b].match[2] & written_q[b].valid then
        current := written_q[b].depth;
      elsif compare_q[b].match[3] & landed_q[b].valid then
        current := landed_q[b].depth;
      else
        assert !compare_q[b].read_poisoned "read latched with a write to the same word was used";
        current := compare_q[b].read_depth;
      end;
      assert (compare_q[b].request.depth > current) = compare_q[b].request.expect_write
        "write decision differs from the sequential z-test";
      outstanding := outstanding - 1;
      if compare_q[b].request.depth > current then
        decision[b].valid := true;
        decision[b].word  := compare_q[b].request.word;
        decision[b].depth := compare_q[b].request.depth;
        decision[b].color := compare_q[b].request.color;
      end;
    end;
  end;

  -- Hazard match, one cycle ahead of the compare
  for b : bank_t do
    for a : age_t do
      next_match[b][a] := false;
    end;
    if latch_q[b].valid then
      if compare_q[b].request.valid then
        next_match[b][1] := compare_q[b].request.word = latch_q[b].word;
      end;
      if decision_q[b].valid then
        next_match[b][2] := decision_q[b].word = latch_q[b].word;
      end;
      if written_q[b].valid then
        next_match[b][3] := written_q[b].word = latch_q[b].word;
      end;
    end;
  end;

  -- Falling edge: latched read and latched write
  for b : bank_t do
    undefine read_depth[b];
    poisoned[b] := false;
    if latch_q[b].valid then
      if written_q[b].valid & written_q[b].word = latch_q[b].word then
        poisoned[b] := true;
      else
        read_depth[b] := memory[b][latch_q[b].word].depth;
      end;
    end;
    if written_q[b].valid then
      memory[b][written_q[b].word].depth := written_q[b].depth;
      memory[b][written_q[b].word].color := written_q[b].color;
    end;
  end;

  -- Lane 0 of the head beat joins the queue tail. The tail is the last
  -- request of its bank, and when it is also the head it issues merged.
  merge_event := NO_MERGE;
  merge_full  := false;
  fold_event  := false;
  fold_apart  := false;
  if skid_count != 0 & skid[0].lane[0].valid & skid[0].join then
    alias b : bank_of(skid[0].lane[0].column) do
      count := queue[b].count;
      if count != 0 then
        alias tail : queue[b].entry[count - 1] do
          assert tail.valid & tail.word = word_of(skid[0].lane[0].column)
            "lane 0 joins a tail of another word";
          if skid[0].win then
            tail.depth := skid[0].lane[0].depth;
            tail.color := skid[0].lane[0].color;
            if count = 1 then
              merge_event := MERGE_HEAD;
            else
              merge_event := MERGE_TAIL;
            end;
            merge_full := count = QUEUE_SIZE;
          else
            merge_event := MERGE_LOST;
          end;
        end;
        outstanding := outstanding - 1;
        undefine skid[0].lane[0];
        skid[0].lane[0].valid := false;
      end;
    end;
  end;

  -- Queue head issue
  for b : bank_t do
    pop[b] := queue[b].count != 0;
    idle_request(head[b]);
    if pop[b] then
      head[b] := queue[b].entry[0];
      if head[b].depth > issued[b][head[b].word].depth then
        head[b].expect_write := true;
        issued[b][head[b].word].depth := head[b].depth;
        issued[b][head[b].word].color := head[b].color;
      else
        head[b].expect_write := false;
      end;
      for s : slot_t do
        if s < QUEUE_SIZE - 1 then
          queue[b].entry[s] := queue[b].entry[s + 1];
        end;
      end;
      idle_request(queue[b].entry[QUEUE_SIZE - 1]);
      queue[b].count := queue[b].count - 1;
    end;
  end;

  -- Bank pipeline shift
  for b : bank_t do
    landed_q[b]  := written_q[b];
    written_q[b] := decision_q[b];
    decision_q[b] := decision[b];
    if latch_q[b].valid then
      compare_q[b].request       := latch_q[b];
      compare_q[b].match         := next_match[b];
      compare_q[b].read_poisoned := poisoned[b];
      if poisoned[b] then
        undefine compare_q[b].read_depth;
      else
        compare_q[b].read_depth := read_depth[b];
      end;
    else
      idle_compare(compare_q[b]);
    end;
    latch_q[b] := issue_q[b];
    issue_q[b] := head[b];
  end;

  -- Dispatch of the head beat in lane order
  if skid_count != 0 then
    for l : lane_t do
      taken[l] := false;
      if skid[0].lane[l].valid then
        rank := 0;
        for m : lane_t do
          if m < l & skid[0].lane[m].valid then
            if bank_of(skid[0].lane[m].column) = bank_of(skid[0].lane[l].column) then
              rank := rank + 1;
            end;
          end;
        end;
        alias b : bank_of(skid[0].lane[l].column) do
          free := QUEUE_SIZE - queue[b].count;
          if rank < free then
            taken[l] := true;
          end;
        end;
      end;
    end;

    for l : lane_t do
      if taken[l] then
        alias b : bank_of(skid[0].lane[l].column) do
          count := queue[b].count;
          assert count < QUEUE_SIZE "queue overflow";
          queue[b].entry[count].valid := true;
          queue[b].entry[count].word  := word_of(skid[0].lane[l].column);
          queue[b].entry[count].depth := skid[0].lane[l].depth;
          queue[b].entry[count].color := skid[0].lane[l].color;
          undefine queue[b].entry[count].expect_write;
          queue[b].count := count + 1;
        end;
        undefine skid[0].lane[l];
        skid[0].lane[l].valid := false;
      end;
    end;

    remaining := false;
    for l : lane_t do
      if skid[0].lane[l].valid then
        remaining := true;
      end;
    end;
    if !remaining then
      for k : skid_t do
        if k < SKID_SIZE - 1 then
          skid[k] := skid[k + 1];
        end;
      end;
      idle_slot(skid[SKID_SIZE - 1]);
      skid_count := skid_count - 1;
      beats_retired := beats_retired + 1;
    end;
  end;

  -- Source beat and sequential reference
  if offer_valid & ready_q then
    assert skid_count < SKID_SIZE "skid buffer overflow";
    for l : lane_t do
      if offer[l].valid then
        if offer[l].depth > reference[offer[l].column].depth then
          reference[offer[l].column].depth := offer[l].depth;
          reference[offer[l].column].color := offer[l].color;
        end;
      end;
    end;

    -- Fold of equal columns into the first lane of the column, which keeps
    -- the earlier pixel on a tie. Lanes between them are on other words.
    alias slot : skid[skid_count] do
      slot.lane := offer;
      for l : lane_t do
        target[l] := l;
        for m : lane_t do
          if m < l & target[l] = l & offer[m].valid & offer[l].valid
             & offer[m].column = offer[l].column then
            target[l] := m;
          end;
        end;
        if target[l] != l then
          fold_event := true;
          if !(offer[l - 1].valid & offer[l - 1].column = offer[l].column) then
            fold_apart := true;
          end;
          if offer[l].depth > slot.lane[target[l]].depth then
            slot.lane[target[l]].depth := offer[l].depth;
            slot.lane[target[l]].color := offer[l].color;
          end;
          undefine slot.lane[l];
          slot.lane[l].valid := false;
        end;
      end;

      -- Join of lane 0 to the run that ended the last beat
      slot.join := run_valid & offer[0].valid & offer[0].column = run_column;
      if slot.join then
        slot.win := slot.lane[0].depth > run_depth;
      else
        slot.win := false;
      end;

      for l : lane_t do
        if slot.lane[l].valid then
          outstanding := outstanding + 1;
        end;
      end;

      -- The last lane's column starts or extends the run, unless a later
      -- request of another word in its bank follows its queue entry.
      blocked := !offer[LANES - 1].valid;
      if !blocked then
        first := target[LANES - 1];
        for m : lane_t do
          if first < m & slot.lane[m].valid
             & bank_of(offer[m].column) = bank_of(offer[LANES - 1].column) then
            blocked := true;
          end;
        end;
      end;
      if blocked then
        run_valid := false;
        undefine run_column;
        undefine run_depth;
      else
        run_max := slot.lane[first].depth;
        if first = 0 & slot.join & run_depth > run_max then
          run_max := run_depth;
        end;
        run_valid  := true;
        run_column := offer[LANES - 1].column;
        run_depth  := run_max;
      end;
    end;
    skid_count := skid_count + 1;
    undefine offer;
    offer_valid := false;
  end;

  -- Registered ready
  ready_q := skid_count < SKID_SIZE;
end;

-- -----------------------------------------------------------------------------
-- Reset state
-- -----------------------------------------------------------------------------

startstate "after the initial clear"
begin
  undefine offer;
  offer_valid   := false;
  beats_offered := 0;
  beats_retired := 0;
  outstanding   := 0;
  ready_q       := true;
  skid_count    := 0;
  for k : skid_t do
    idle_slot(skid[k]);
  end;
  run_valid := false;
  undefine run_column;
  undefine run_depth;
  merge_event := NO_MERGE;
  merge_full  := false;
  fold_event  := false;
  fold_apart  := false;
  for b : bank_t do
    queue[b].count := 0;
    for s : slot_t do
      idle_request(queue[b].entry[s]);
    end;
    idle_request(issue_q[b]);
    idle_request(latch_q[b]);
    idle_compare(compare_q[b]);
    idle_write(decision_q[b]);
    idle_write(written_q[b]);
    idle_write(landed_q[b]);
    for w : word_t do
      memory[b][w].depth := 0;
      memory[b][w].color := 0;
      issued[b][w].depth := 0;
      issued[b][w].color := 0;
    end;
  end;
  for c : column_t do
    reference[c].depth := 0;
    reference[c].color := 0;
  end;
end;

-- -----------------------------------------------------------------------------
-- Source and clock
-- -----------------------------------------------------------------------------

-- The source holds an offered beat until it is accepted.
ruleset beat_code : 0..BEAT_CODES-1 do
  rule "source offers a beat"
    !offer_valid & beats_offered < BEATS
  ==>
  begin
    for l : lane_t do
      make_lane(offer[l], beat_code, l);
    end;
    offer_valid   := true;
    beats_offered := beats_offered + 1;
    clock();
  end;
end;

-- Without a new beat every cycle must move some request or write forward,
-- which bounds the drain and rules out a deadlock or a livelock.
rule "clock without a new beat"
  true
==>
var
  before : 0..MAX_POTENTIAL;
begin
  before := potential();
  clock();
  assert before = 0 | potential() < before "no progress: a beat or a write is stuck";
  assert before != 0 | (beats_retired = beats_offered & pipeline_empty()) "idle with work left";
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

invariant "z-buffer equals the sequential z-test when idle"
  (pipeline_empty() & !offer_valid)
  -> forall c : column_t do
       memory[bank_of(c)][word_of(c)].depth = reference[c].depth
       & memory[bank_of(c)][word_of(c)].color = reference[c].color
     end;

invariant "requests issue to each word in source order"
  (skid_count = 0 & !offer_valid & forall b : bank_t do queue[b].count = 0 end)
  -> forall c : column_t do
       issued[bank_of(c)][word_of(c)].depth = reference[c].depth
       & issued[bank_of(c)][word_of(c)].color = reference[c].color
     end;

invariant "every accepted request is held in exactly one place"
  held_requests() = outstanding;


cover "a queue is full"
  exists b : bank_t do queue[b].count = QUEUE_SIZE end;

cover "the skid buffer is full and ready is low"
  skid_count = SKID_SIZE & !ready_q;

cover "a beat waits with one lane queued"
  skid_count != 0 & !skid[0].lane[0].valid & skid[0].lane[1].valid;

cover "lane 0 joins the queue tail"
  merge_event = MERGE_TAIL;

cover "lane 0 joins the tail as it issues"
  merge_event = MERGE_HEAD;

cover "lane 0 joins a full queue"
  merge_full;

cover "lane 0 loses its join and is dropped"
  merge_event = MERGE_LOST;

cover "two lanes of a beat fold"
  fold_event;

cover "two lanes apart fold"
  fold_apart;

cover "forwarding from the write decision"
  exists b : bank_t do compare_q[b].request.valid & compare_q[b].match[1] & decision_q[b].valid end;

cover "forwarding from the last write"
  exists b : bank_t do compare_q[b].request.valid & compare_q[b].match[2] & written_q[b].valid end;

cover "forwarding from the landed write"
  exists b : bank_t do compare_q[b].request.valid & compare_q[b].match[3] & landed_q[b].valid end;

cover "a read latched with a write to its word"
  exists b : bank_t do compare_q[b].request.valid & compare_q[b].read_poisoned end;
