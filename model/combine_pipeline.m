const
  TOKENS: 2;
  BEATS: 2;                  -- beats of a row, 8 in the design
  LINES: 2 * BEATS;          -- two lines of 8 elements in each beat
  BANKS: 2;                  -- 8 in the design, so a row wraps twice through the banks here too
  COUNT: 2;                  -- contributions of a row, at most 4 in the design
  PASSES: 1;                 -- lane passes per line: 1 at 8 lanes, 2 at 4 lanes
  STEPS: 2 * PASSES;         -- decode steps per beat
  FAULT: 0;                  -- 1 drops the add stage from the in-flight table, 2 the read bubble, 3 the read stage

type
  token_t: 0..TOKENS-1;
  beat_t: 0..BEATS-1;
  line_t: 0..LINES-1;
  bank_t: 0..BANKS-1;
  count_t: 0..COUNT;
  step_t: 0..STEPS-1;
  pass_t: 0..PASSES-1;
  beats_done_t: 0..COUNT * BEATS;
  queue_index_t: 0..TOKENS-1;

  -- One lane pass of one line between decode and its bank write.
  operation_t: record
    valid: boolean;
    token: token_t;
    line: line_t;
    pass: pass_t;
    row_last: boolean;       -- last step of the row's last beat
    operand: count_t;        -- accumulator read at issue, +0 for a first update
    sequence: count_t;       -- arrival number of this update to its line
  end;

  capture_t: record
    valid: boolean;
    token: token_t;
    beat: beat_t;
    count: count_t;          -- contributions that the header gives
  end;

  readout_t: record
    active: boolean;
    token: token_t;
    line: line_t;
    line_valid: array [line_t] of boolean;
    expected: count_t;       -- contributions of the row that is leaving
  end;

  queue_t: record
    count: 0..TOKENS;
    entry: array [queue_index_t] of token_t;
  end;

  -- Returns still to come for a token: its row's count and the beats sent of each index.
  source_t: record
    count: count_t;          -- 0 while the token has no row
    sent: array [beat_t] of count_t;
  end;

var
  source: array [token_t] of source_t;
  capture: capture_t;
  step: step_t;
  line_valid: array [token_t] of array [line_t] of boolean;
  beats_done: array [token_t] of beats_done_t;
  row_count: array [token_t] of count_t;
  leaving: array [token_t] of boolean;
  read_stage: operation_t;
  add_stage: operation_t;
  write_stage: operation_t;
  accumulator: array [token_t] of array [line_t] of count_t;
  queue: queue_t;
  readout: readout_t;
  arrivals: array [token_t] of array [line_t] of count_t;   -- updates issued to each line since the row began

-- BANKS

function bank_of(token: token_t; line: line_t): bank_t;
begin
  return (line + token) % BANKS;
end;

function write_bank_busy(bank: bank_t): boolean;
begin
  return write_stage.valid & write_stage.pass = PASSES - 1
         & bank_of(write_stage.token, write_stage.line) = bank;
end;

function same_line(operation: operation_t; token: token_t; line: line_t): boolean;
begin
  return operation.valid & operation.token = token & operation.line = line;
end;

function all_sent(token: token_t): boolean;
begin
  return forall beat: beat_t do source[token].sent[beat] = source[token].count end;
end;

-- SOURCE

-- An expert begins a row only after the token's previous row has started to leave, so the
-- checker knows the count of every row that is accumulating.
ruleset token: token_t; count: 1..COUNT do
  rule "a row begins"
    source[token].count = 0
  ==>
  begin
    source[token].count := count;
    for beat: beat_t do
      source[token].sent[beat] := 0;
    end;
  end;
end;

-- CLOCK EDGE

-- One rule is one rising edge of clk. The beat presented at capture and the readout's
-- combine-out credit are the inputs chosen for the cycle.
ruleset present: boolean; token_in: token_t; beat_in: beat_t; credit: boolean do
  rule "clock edge"
    !present | (source[token_in].count != 0 & source[token_in].sent[beat_in] < source[token_in].count)
  ==>
  var
    line: line_t;
    pass: pass_t;
    bank: bank_t;
    first_pass: boolean;
    first_update: boolean;
    in_flight: boolean;
    write_conflict: boolean;
    blocked: boolean;
    issue: boolean;
    lane_read: boolean;
    taken: boolean;
    token_count: count_t;
    row_complete: boolean;
    load: boolean;
    readout_start: boolean;
    readout_bank: bank_t;
    readout_has_data: boolean;
    readout_issue: boolean;
    finish: boolean;
    finish_token: token_t;
    accesses: 0..3;
    issued: operation_t;
    head: token_t;
  begin
    -- DECODE
    line := 0;
    if capture.valid then
      line := capture.beat * 2 + step / PASSES;
    end;
    pass := step % PASSES;
    first_pass := pass = 0;
    bank := 0;
    first_update := false;
    blocked := false;
    row_complete := false;
    if capture.valid then
      bank := bank_of(capture.token, line);
      first_update := !line_valid[capture.token][line];
      in_flight := same_line(write_stage, capture.token, line);
      if FAULT != 1 then
        in_flight := in_flight | same_line(add_stage, capture.token, line);
      end;
      if FAULT != 3 then
        in_flight := in_flight | same_line(read_stage, capture.token, line);
      end;
      write_conflict := false;
      if FAULT != 2 then
        write_conflict := !first_update & write_bank_busy(bank);
      end;
      blocked := first_pass & (in_flight | leaving[capture.token] | write_conflict);

      -- ROW TRACKING
      if beats_done[capture.token] = 0 then
        token_count := capture.count;
      else
        token_count := row_count[capture.token];
      end;
      row_complete := beats_done[capture.token] = token_count * BEATS - 1;
    end;
    issue := capture.valid & !blocked;
    lane_read := issue & first_pass & !first_update;
    taken := issue & step = STEPS - 1;

    -- READOUT ISSUE
    readout_start := !readout.active & queue.count > 0;
    readout_issue := false;
    readout_bank := 0;
    readout_has_data := false;
    if readout.active then
      readout_bank := bank_of(readout.token, readout.line);
      readout_has_data := readout.line_valid[readout.line];
      readout_issue := credit & (!readout_has_data | !write_bank_busy(readout_bank) & !(lane_read & bank = readout_bank));
    end;
    finish := write_stage.valid & write_stage.pass = PASSES - 1 & write_stage.row_last;
    if finish then
      finish_token := write_stage.token;
    end;

    -- BANK PORTS
    -- Every bank has one port, so a write, a lane read and a readout read must never meet.
    for k: bank_t do
      accesses := 0;
      if write_bank_busy(k) then accesses := accesses + 1; end;
      if lane_read & bank = k then accesses := accesses + 1; end;
      if readout_issue & readout_has_data & readout_bank = k then accesses := accesses + 1; end;
      assert accesses <= 1 "two accesses to one bank in a cycle";
    end;

    -- BANK WRITE
    if write_stage.valid & write_stage.pass = PASSES - 1 then
      assert write_stage.operand + 1 = write_stage.sequence "an update was lost or applied out of order";
      accumulator[write_stage.token][write_stage.line] := write_stage.sequence;
    end;

    -- READOUT READ
    if readout_issue & readout_has_data then
      assert accumulator[readout.token][readout.line] = readout.expected "a finished line misses a contribution";
      undefine accumulator[readout.token][readout.line];
    end;
    if readout_issue & !readout_has_data then
      error "a finished row has a line without updates";
    end;

    -- PIPELINE ADVANCE
    -- The write-back follows decode by a fixed three cycles, so nothing in these stages waits.
    undefine issued;
    issued.valid := false;
    if issue then
      issued.valid := true;
      issued.token := capture.token;
      issued.line := line;
      issued.pass := pass;
      issued.row_last := taken & row_complete;
      if first_pass then
        arrivals[capture.token][line] := arrivals[capture.token][line] + 1;
        if first_update then
          issued.operand := 0;
        else
          issued.operand := accumulator[capture.token][line];
        end;
      else
        issued.operand := read_stage.operand;
        assert same_line(read_stage, capture.token, line) "second pass apart from its first";
      end;
      issued.sequence := arrivals[capture.token][line];
    end;
    write_stage := add_stage;
    add_stage := read_stage;
    read_stage := issued;

    -- DECODE STATE
    if issue then
      step := (step = STEPS - 1) ? 0 : step + 1;
      if first_pass then
        line_valid[capture.token][line] := true;
      end;
    end;
    if taken then
      beats_done[capture.token] := row_complete ? 0 : beats_done[capture.token] + 1;
      row_count[capture.token] := token_count;
      if row_complete then
        leaving[capture.token] := true;
      end;
    end;

    -- READOUT STATE
    if readout_issue then
      if readout.line = LINES - 1 then
        leaving[readout.token] := false;
        undefine readout;
        readout.active := false;
      else
        readout.line := readout.line + 1;
      end;
    end;
    if readout_start then
      head := queue.entry[0];
      for i: queue_index_t do
        if i + 1 < queue.count then
          queue.entry[i] := queue.entry[i + 1];
        end;
      end;
      queue.count := queue.count - 1;
      undefine queue.entry[queue.count];
      readout.active := true;
      readout.token := head;
      readout.line := 0;
      readout.expected := source[head].count;
      assert all_sent(head) "a row finished before all its beats arrived";
      for l: line_t do
        readout.line_valid[l] := line_valid[head][l];
        assert arrivals[head][l] = source[head].count "a line finished with the wrong number of updates";
        line_valid[head][l] := false;
        arrivals[head][l] := 0;
      end;
      undefine source[head].sent;
      source[head].count := 0;
    end;
    if finish then
      queue.entry[queue.count] := finish_token;
      queue.count := queue.count + 1;
    end;

    -- CAPTURE
    load := present & (!capture.valid | taken);
    if load then
      capture.valid := true;
      capture.token := token_in;
      capture.beat := beat_in;
      capture.count := source[token_in].count;
      source[token_in].sent[beat_in] := source[token_in].sent[beat_in] + 1;
    elsif taken then
      undefine capture;
      capture.valid := false;
    end;
  end;
end;

-- RESET

startstate "after reset"
begin
  for token: token_t do
    source[token].count := 0;
    undefine source[token].sent;
    beats_done[token] := 0;
    row_count[token] := 0;
    leaving[token] := false;
    for line: line_t do
      line_valid[token][line] := false;
      arrivals[token][line] := 0;
      undefine accumulator[token][line];
    end;
  end;
  undefine capture;
  capture.valid := false;
  step := 0;
  undefine read_stage;
  read_stage.valid := false;
  undefine add_stage;
  add_stage.valid := false;
  undefine write_stage;
  write_stage.valid := false;
  queue.count := 0;
  undefine queue.entry;
  undefine readout;
  readout.active := false;
end;

-- PROPERTIES

invariant "a line in flight is marked valid"
  (!read_stage.valid | line_valid[read_stage.token][read_stage.line])
  & (!add_stage.valid | line_valid[add_stage.token][add_stage.line])
  & (!write_stage.valid | line_valid[write_stage.token][write_stage.line]);

liveness "every accepted row leaves"
  !capture.valid & !read_stage.valid & !add_stage.valid & !write_stage.valid & queue.count = 0 & !readout.active;
