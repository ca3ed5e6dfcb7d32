-- =============================================================================
-- line_handoff.m
-- Z-buffer set handoff between splat, readout and output
-- =============================================================================

const
  WORDS       : 2;
  TAGS        : 3;
  LATENCY     : 3;
  BUFFER_SIZE : 5;
  CLEAR_GAP   : 2;

type
  set_t    : 0..1;
  word_t   : 0..WORDS-1;
  index_t  : 0..WORDS;
  tag_t    : 0..TAGS-1;
  data_t   : 0..TAGS;
  age_t    : 0..CLEAR_GAP;
  slot_t   : 0..BUFFER_SIZE-1;
  op_t     : 0..WORDS+1;

  splat_state_t : enum { SPLATTING, CLOSING };
  fill_state_t  : enum { IDLE, READING };
  word_state_t  : enum { UNREAD, READ_ISSUED, READ_DONE };

  access_r : record
    valid : boolean;
    set   : set_t;
    word  : word_t;
    data  : data_t;
  end;

  read_r : record
    valid  : boolean;
    set    : set_t;
    word   : word_t;
    tag    : tag_t;
    expect : data_t;
  end;

  clear_r : record
    valid : boolean;
    set   : set_t;
    word  : word_t;
  end;

  entry_r : record
    word : word_t;
    tag  : tag_t;
  end;

var
  memory  : array [set_t] of array [word_t] of data_t;
  written : array [set_t] of array [word_t] of boolean;

  -- Splat side
  splat_set   : set_t;
  splat_tag   : tag_t;
  splat_state : splat_state_t;
  access_1    : access_r;
  access_2    : access_r;
  access_3    : access_r;
  write_1     : access_r;
  write_2     : access_r;

  -- Readout set
  line_valid_q    : boolean;
  readout_free_q  : boolean;
  readout_tag     : tag_t;

  -- Hole fill readout and clear
  fill_state  : fill_state_t;
  next_read   : index_t;
  next_clear  : index_t;
  word_state  : array [set_t] of array [word_t] of word_state_t;
  read_issued : array [word_t] of boolean;
  read_age    : array [word_t] of age_t;
  read_1      : read_r;
  read_2      : read_r;
  read_3      : read_r;
  clear_1     : clear_r;
  clear_2     : clear_r;

  -- Read buffer and output
  buffer_count : 0..BUFFER_SIZE;
  buffer       : array [slot_t] of entry_r;
  output_word  : word_t;
  output_tag   : tag_t;
  line_out     : boolean;

-- -----------------------------------------------------------------------------
-- Functions
-- -----------------------------------------------------------------------------

procedure idle_access(var stage : access_r);
begin
  undefine stage;
  stage.valid := false;
end;

procedure idle_read(var stage : read_r);
begin
  undefine stage;
  stage.valid := false;
end;

procedure idle_clear(var stage : clear_r);
begin
  undefine stage;
  stage.valid := false;
end;

function reads_in_flight() : 0..LATENCY;
var
  count : 0..LATENCY;
begin
  count := 0;
  if read_1.valid then count := count + 1; end;
  if read_2.valid then count := count + 1; end;
  if read_3.valid then count := count + 1; end;
  return count;
end;

-- Reads issue only against free buffer entries.
function read_allowed() : boolean;
begin
  return line_valid_q
         & next_read < WORDS
         & buffer_count + reads_in_flight() < BUFFER_SIZE;
end;

function clear_allowed() : boolean;
begin
  if fill_state != READING | next_clear >= next_read then
    return false;
  end;
  return read_issued[next_clear] & read_age[next_clear] >= CLEAR_GAP;
end;

-- Done may come in the cycle of the last clear or later.
function done_allowed(last_clear : boolean) : boolean;
begin
  if fill_state != READING then
    return false;
  end;
  return next_clear = WORDS | (last_clear & next_clear = WORDS - 1);
end;

function splat_pipeline_empty() : boolean;
begin
  return !access_1.valid & !access_2.valid & !access_3.valid;
end;

-- -----------------------------------------------------------------------------
-- One core clock cycle
-- -----------------------------------------------------------------------------

procedure clock(splat_op : op_t; issue_read : boolean; issue_clear : boolean;
                issue_done : boolean; sv_ready : boolean);
var
  read_data : data_t;
  swap      : boolean;
begin
  line_out := false;

  -- Set swap, only with the readout set free and the splat drained
  swap := splat_state = CLOSING & splat_pipeline_empty() & readout_free_q;

  -- Messages into the splat engine
  if issue_read then
    assert line_valid_q "read with no line valid";
  end;
  if issue_clear then
    assert line_valid_q "clear with no line valid";
  end;
  if issue_done then
    assert line_valid_q & !readout_free_q "done with no line in readout";
  end;

  -- Falling edge: splat z-test read
  if access_2.valid then
    assert access_2.set = splat_set "splat read outside the splat set";
    assert !(clear_2.valid & clear_2.set = access_2.set & clear_2.word = access_2.word)
      "splat read latched with a clear of its word";
    assert memory[access_2.set][access_2.word] = 0
           | memory[access_2.set][access_2.word] = access_2.data
      "splat read found a word not cleared since the last readout";
  end;

  -- Falling edge: readout read
  if read_2.valid then
    assert !(write_2.valid & write_2.set = read_2.set)
      "readout read while a splat write to its set is landing";
    assert !(write_1.valid & write_1.set = read_2.set)
      "readout read before the last splat write landed";
    assert !(clear_2.valid & clear_2.set = read_2.set & clear_2.word = read_2.word)
      "readout read latched with a clear of its word";
    read_data := memory[read_2.set][read_2.word];
    assert read_data = read_2.expect "readout data differs from the splatted line";
    word_state[read_2.set][read_2.word] := READ_DONE;
  end;

  -- Falling edge: writes and clears land
  if write_2.valid then
    memory[write_2.set][write_2.word] := write_2.data;
  end;
  if clear_2.valid then
    assert word_state[clear_2.set][clear_2.word] = READ_DONE "clear before the read of its word was latched";
    assert !(read_2.valid & read_2.word = clear_2.word) "clear lands with the read of its word";
    memory[clear_2.set][clear_2.word] := 0;
  end;

  -- Output stage
  if sv_ready & buffer_count != 0 then
    assert buffer[0].word = output_word & buffer[0].tag = output_tag "output out of order";
    for s : slot_t do
      if s < BUFFER_SIZE - 1 then
        buffer[s] := buffer[s + 1];
      end;
    end;
    undefine buffer[BUFFER_SIZE - 1];
    buffer_count := buffer_count - 1;
    if output_word = WORDS - 1 then
      output_word := 0;
      output_tag  := (output_tag + 1) % TAGS;
      line_out    := true;
    else
      output_word := output_word + 1;
    end;
  end;

  -- Read data into the buffer
  if read_3.valid then
    assert buffer_count < BUFFER_SIZE "read buffer overflow";
    buffer[buffer_count].word := read_3.word;
    buffer[buffer_count].tag  := read_3.tag;
    buffer_count := buffer_count + 1;
  end;

  -- Read and clear pipelines
  read_3 := read_2;
  read_2 := read_1;
  idle_read(read_1);
  clear_2 := clear_1;
  idle_clear(clear_1);
  for w : word_t do
    if read_issued[w] then
      if read_age[w] < CLEAR_GAP then
        read_age[w] := read_age[w] + 1;
      end;
    end;
  end;

  if issue_read then
    read_1.valid  := true;
    read_1.set    := 1 - splat_set;
    read_1.word   := next_read;
    read_1.tag    := readout_tag;
    if written[1 - splat_set][next_read] then
      read_1.expect := readout_tag + 1;
    else
      read_1.expect := 0;
    end;
    word_state[1 - splat_set][next_read] := READ_ISSUED;
    read_issued[next_read] := true;
    read_age[next_read]    := 0;
    next_read  := next_read + 1;
    fill_state := READING;
  end;

  if issue_clear then
    clear_1.valid := true;
    clear_1.set   := 1 - splat_set;
    clear_1.word  := next_clear;
    next_clear    := next_clear + 1;
  end;

  -- Splat pipeline
  write_2 := write_1;
  if access_3.valid then
    write_1 := access_3;
  else
    idle_access(write_1);
  end;
  access_3 := access_2;
  access_2 := access_1;
  idle_access(access_1);
  if splat_op != 0 then
    assert splat_state = SPLATTING "splat access after the end of line";
    if splat_op = WORDS + 1 then
      splat_state := CLOSING;
    else
      access_1.valid := true;
      access_1.set   := splat_set;
      access_1.word  := splat_op - 1;
      access_1.data  := splat_tag + 1;
      written[splat_set][splat_op - 1] := true;
    end;
  end;

  if issue_done then
    line_valid_q   := false;
    readout_free_q := true;
    fill_state     := IDLE;
    next_read      := 0;
    next_clear     := 0;
    for w : word_t do
      read_issued[w] := false;
      undefine read_age[w];
    end;
  end;

  if swap then
    line_valid_q   := true;
    readout_free_q := false;
    readout_tag    := splat_tag;
    splat_tag      := (splat_tag + 1) % TAGS;
    splat_set      := 1 - splat_set;
    splat_state    := SPLATTING;
    for w : word_t do
      written[splat_set][w] := false;
      word_state[1 - splat_set][w] := UNREAD;
    end;
  end;
  if !line_valid_q then
    undefine readout_tag;
  end;
end;

-- -----------------------------------------------------------------------------
-- Reset state
-- -----------------------------------------------------------------------------

startstate "after the initial clear"
begin
  for s : set_t do
    for w : word_t do
      memory[s][w]  := 0;
      written[s][w] := false;
    end;
  end;
  splat_set   := 0;
  splat_tag   := 0;
  splat_state := SPLATTING;
  idle_access(access_1);
  idle_access(access_2);
  idle_access(access_3);
  idle_access(write_1);
  idle_access(write_2);

  line_valid_q   := false;
  readout_free_q := true;
  undefine readout_tag;

  fill_state := IDLE;
  next_read  := 0;
  next_clear := 0;
  for w : word_t do
    word_state[0][w] := UNREAD;
    word_state[1][w] := UNREAD;
    read_issued[w]   := false;
    undefine read_age[w];
  end;
  idle_read(read_1);
  idle_read(read_2);
  idle_read(read_3);
  idle_clear(clear_1);
  idle_clear(clear_2);

  buffer_count := 0;
  for s : slot_t do
    undefine buffer[s];
  end;
  output_word := 0;
  output_tag  := 0;
  line_out    := false;
end;

-- -----------------------------------------------------------------------------
-- Splat, hole fill and output choices for one cycle
-- -----------------------------------------------------------------------------

-- Clears go out at the earliest cycle that the readout rules permit, which is
-- the hardest case for the clear-after-read rule. A later clear only delays done.
ruleset splat_op : op_t; issue_read : boolean; issue_done : boolean;
        sv_ready : boolean do
  rule "clock"
    (splat_op = 0 | splat_state = SPLATTING)
    & (!issue_read | read_allowed())
    & (!issue_done | done_allowed(clear_allowed()))
  ==>
  begin
    clock(splat_op, issue_read, clear_allowed(), issue_done, sv_ready);
  end;
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

invariant "one set splatted, the other read out"
  line_valid_q -> !readout_free_q;

invariant "read buffer and reads in flight fit the buffer"
  buffer_count + reads_in_flight() <= BUFFER_SIZE;

cover "readout and splat overlap"
  line_valid_q & access_2.valid;

cover "read buffer full"
  buffer_count = BUFFER_SIZE;

cover "done in the cycle after the last clear is latched"
  clear_2.valid & !line_valid_q;

cover "a line reaches the output"
  line_out;
