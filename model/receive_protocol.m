const
  DEVICES: 2;
  BUFFERS: 2;
  BEATS: 2;              -- beats of a chunk, 4 in the design
  ROUNDS: 4;             -- round numbers are kept modulo this
  LINK_DEPTH: 8;         -- two rounds of data and round ends, and two releases
  ROWS: DEVICES * BEATS; -- rows of one slot buffer at one slot per sender
  FAULT: 0;              -- 1 sends a chunk without credits, 2 holds releases for credits, 3 keeps round ends from the sender
  DRAIN_OLDEST: 0;       -- 1 drains the buffer that completed first instead of the round in turn

type
  device_t: 0..DEVICES-1;
  buffer_t: 0..BUFFERS-1;
  beat_t: 0..BEATS-1;
  count_t: 0..BEATS;
  round_t: 0..ROUNDS-1;
  row_t: 0..ROWS;

  kind_t: enum { DATA, FLAG, RELEASE };

  message_t: record
    kind: kind_t;
    buffer: buffer_t;
    beat: beat_t;        -- data only
    round: round_t;      -- data only, kept to check the order
  end;

  link_t: record
    count: 0..LINK_DEPTH;
    entry: array [0..LINK_DEPTH-1] of message_t;
  end;

  buffer_state_t: enum { FILLING, COMPLETE, DRAINING };

  slot_buffer_t: record
    state: buffer_state_t;
    flag: array [device_t] of boolean;
    written: array [device_t] of count_t;  -- beats written in the slot of each sender
    round: array [device_t] of round_t;    -- round of the rows in that slot
    next: row_t;                           -- drain position, sender major
  end;

  dispatch_t: record
    round: round_t;
    open: boolean;                         -- the round holds the credits of its buffer
    sent: count_t;                         -- beats of this round's chunk sent
    credit: array [device_t] of array [buffer_t] of boolean;
    release: array [buffer_t] of boolean;  -- asked for by the own receive
  end;

  receive_t: record
    slot_buffer: array [buffer_t] of slot_buffer_t;
    round: round_t;                        -- round that drains next
    oldest: buffer_t;                      -- the buffer that completed first, with DRAIN_OLDEST only
  end;

var
  dispatch: array [device_t] of dispatch_t;
  receive: array [device_t] of receive_t;
  link: array [device_t] of array [device_t] of link_t;              -- [source][destination]
  outstanding: array [device_t] of array [device_t] of array [buffer_t] of boolean;
                                           -- chunk sent from source to destination, not drained yet

-- LINK

-- The link keeps the messages of one source to one destination in order. Messages
-- from different sources meet at receive-in in any order.
procedure send(source: device_t; destination: device_t; message: message_t);
begin
  alias queue: link[source][destination] do
    assert queue.count < LINK_DEPTH "link deeper than the protocol allows";
    queue.entry[queue.count] := message;
    queue.count := queue.count + 1;
  end;
end;

procedure pop(source: device_t; destination: device_t);
begin
  alias queue: link[source][destination] do
    for i: 0..LINK_DEPTH-2 do
      if i + 1 < queue.count then
        queue.entry[i] := queue.entry[i + 1];
      end;
    end;
    queue.count := queue.count - 1;
    undefine queue.entry[queue.count];
  end;
end;

procedure broadcast(source: device_t; kind: kind_t; buffer: buffer_t);
var message: message_t;
begin
  undefine message;
  message.kind := kind;
  message.buffer := buffer;
  for destination: device_t do
    if FAULT != 3 | kind != FLAG | destination != source then
      send(source, destination, message);
    end;
  end;
end;

-- DISPATCH

function round_buffer(round: round_t): buffer_t;
begin
  return round % BUFFERS;
end;

function may_open(source: device_t): boolean;
begin
  alias sender: dispatch[source] do
    return sender.open | FAULT = 1 | forall destination: device_t do sender.credit[destination][round_buffer(sender.round)] end;
  end;
end;

-- A round is opened by its first transfer, which takes the credit of every receiver.
procedure open_round(source: device_t);
begin
  alias sender: dispatch[source] do
    if !sender.open then
      for destination: device_t do
        sender.credit[destination][round_buffer(sender.round)] := false;
      end;
      sender.open := true;
    end;
  end;
end;

procedure send_beat(source: device_t);
var message: message_t;
begin
  alias sender: dispatch[source] do
    message.kind := DATA;
    message.buffer := round_buffer(sender.round);
    message.beat := sender.sent;
    message.round := sender.round;
    for destination: device_t do
      send(source, destination, message);
    end;
    sender.sent := sender.sent + 1;
  end;
end;

ruleset source: device_t do
  rule "chunk starts"
    dispatch[source].sent = 0 & may_open(source)
  ==>
  begin
    alias sender: dispatch[source] do
      open_round(source);
      for destination: device_t do
        assert !outstanding[source][destination][round_buffer(sender.round)] "chunk sent on a buffer that has not drained";
        outstanding[source][destination][round_buffer(sender.round)] := true;
      end;
      send_beat(source);
    end;
  end;

  rule "chunk continues"
    dispatch[source].sent > 0 & dispatch[source].sent < BEATS
  ==>
  begin
    send_beat(source);
  end;

  -- The marker closes the round and opens it first when the round has no chunk.
  rule "round ends"
    (dispatch[source].sent = 0 | dispatch[source].sent = BEATS) & may_open(source)
  ==>
  begin
    alias sender: dispatch[source] do
      open_round(source);
      broadcast(source, FLAG, round_buffer(sender.round));
      sender.round := (sender.round + 1) % ROUNDS;
      sender.open := false;
      sender.sent := 0;
    end;
  end;

  -- Releases go between chunks and never wait for a credit.
  ruleset buffer: buffer_t do
    rule "release leaves"
      dispatch[source].release[buffer] & (dispatch[source].sent = 0 | dispatch[source].sent = BEATS)
      & (FAULT != 2 | may_open(source))
    ==>
    begin
      dispatch[source].release[buffer] := false;
      broadcast(source, RELEASE, buffer);
    end;
  end;
end;

-- RECEIVE

procedure take_data(source: device_t; destination: device_t; message: message_t);
begin
  alias slot_buffer: receive[destination].slot_buffer[message.buffer] do
    assert slot_buffer.state = FILLING "data row for a complete or draining buffer";
    assert !slot_buffer.flag[source] "data row after the sender's own flag";
    assert slot_buffer.written[source] = message.beat "beat out of order";
    if message.beat != 0 then
      assert slot_buffer.round[source] = message.round "beats of one slot from two rounds";
    end;
    slot_buffer.round[source] := message.round;
    slot_buffer.written[source] := slot_buffer.written[source] + 1;
  end;
end;

procedure take_flag(source: device_t; destination: device_t; message: message_t);
begin
  alias slot_buffer: receive[destination].slot_buffer[message.buffer] do
    assert slot_buffer.state = FILLING "completion flag for a complete or draining buffer";
    assert !slot_buffer.flag[source] "second completion flag from one sender";
    slot_buffer.flag[source] := true;
    if forall sender: device_t do slot_buffer.flag[sender] end then
      slot_buffer.state := COMPLETE;
      if DRAIN_OLDEST = 1 & receive[destination].slot_buffer[1 - message.buffer].state != COMPLETE then
        receive[destination].oldest := message.buffer;
      end;
    end;
  end;
end;

procedure take_release(source: device_t; destination: device_t; message: message_t);
begin
  alias credit: dispatch[destination].credit[source][message.buffer] do
    assert !credit "release of a buffer that the sender holds already";
    credit := true;
  end;
end;

ruleset source: device_t; destination: device_t do
  rule "receive-in takes a message"
    link[source][destination].count > 0
  ==>
  var message: message_t;
  begin
    message := link[source][destination].entry[0];
    pop(source, destination);
    switch message.kind
      case DATA: take_data(source, destination, message);
      case FLAG: take_flag(source, destination, message);
      case RELEASE: take_release(source, destination, message);
    end;
  end;
end;

-- DRAIN

-- Rows drain in order of sender and beat, which stands for the expert order of the design.
function next_row(slot_buffer: slot_buffer_t): row_t;
begin
  for row: 0..ROWS-1 do
    if row >= slot_buffer.next & slot_buffer.written[row / BEATS] = BEATS then
      return row;
    end;
  end;
  return ROWS;
end;

procedure end_drain(destination: device_t; buffer: buffer_t);
begin
  alias slot_buffer: receive[destination].slot_buffer[buffer] do
    for source: device_t do
      assert !outstanding[source][destination][buffer] "a chunk that was sent did not drain";
      assert slot_buffer.written[source] = 0 | slot_buffer.written[source] = BEATS "part of a chunk left behind";
      slot_buffer.flag[source] := false;
      slot_buffer.written[source] := 0;
    end;
    undefine slot_buffer.round;
    undefine slot_buffer.next;
    slot_buffer.state := FILLING;
    receive[destination].round := (receive[destination].round + 1) % ROUNDS;
    assert !dispatch[destination].release[buffer] "release asked for twice";
    dispatch[destination].release[buffer] := true;
  end;
end;

-- A drain takes the buffer of the round in turn. Choosing the buffer that completed first
-- instead gives the same order only while a release takes longer to come back than the
-- next drain takes to start.
ruleset destination: device_t do
  rule "drain starts"
    exists buffer: buffer_t do receive[destination].slot_buffer[buffer].state = COMPLETE end
    & forall buffer: buffer_t do receive[destination].slot_buffer[buffer].state != DRAINING end
  ==>
  var buffer: buffer_t;
  begin
    alias slot_buffers: receive[destination].slot_buffer do
      if DRAIN_OLDEST = 0 then
        buffer := round_buffer(receive[destination].round);
      elsif slot_buffers[1].state = COMPLETE & (slot_buffers[0].state != COMPLETE | receive[destination].oldest = 1) then
        buffer := 1;
      else
        buffer := 0;
      end;
      assert slot_buffers[buffer].state = COMPLETE & buffer = round_buffer(receive[destination].round)
        "buffers drain out of round order";
      slot_buffers[buffer].state := DRAINING;
      slot_buffers[buffer].next := 0;
    end;
  end;
end;

ruleset destination: device_t; buffer: buffer_t do
  rule "row leaves on expert-out"
    receive[destination].slot_buffer[buffer].state = DRAINING
  ==>
  var row: row_t;
  begin
    alias slot_buffer: receive[destination].slot_buffer[buffer] do
      row := next_row(slot_buffer);
      if row = ROWS then
        end_drain(destination, buffer);
      else
        assert slot_buffer.round[row / BEATS] = receive[destination].round "row of another round";
        if row % BEATS = BEATS - 1 then
          assert outstanding[row / BEATS][destination][buffer] "row drained twice";
          outstanding[row / BEATS][destination][buffer] := false;
        end;
        slot_buffer.next := row + 1;
        if next_row(slot_buffer) = ROWS then
          end_drain(destination, buffer);
        end;
      end;
    end;
  end;
end;

-- RESET

startstate "both ends from buffer 0"
begin
  for device: device_t do
    alias sender: dispatch[device] do
      sender.round := 0;
      sender.open := false;
      sender.sent := 0;
      for peer: device_t do
        for buffer: buffer_t do
          sender.credit[peer][buffer] := true;
        end;
      end;
      for buffer: buffer_t do
        sender.release[buffer] := false;
      end;
    end;

    receive[device].round := 0;
    undefine receive[device].oldest;
    if DRAIN_OLDEST = 1 then
      receive[device].oldest := 0;
    end;
    for buffer: buffer_t do
      alias slot_buffer: receive[device].slot_buffer[buffer] do
        slot_buffer.state := FILLING;
        for peer: device_t do
          slot_buffer.flag[peer] := false;
          slot_buffer.written[peer] := 0;
        end;
        undefine slot_buffer.round;
        undefine slot_buffer.next;
      end;
    end;

    for peer: device_t do
      link[device][peer].count := 0;
      undefine link[device][peer].entry;
      for buffer: buffer_t do
        outstanding[device][peer][buffer] := false;
      end;
    end;
  end;
end;

-- PROPERTIES

invariant "a buffer is written by one round at a time"
  forall source: device_t do forall destination: device_t do forall buffer: buffer_t do
    receive[destination].slot_buffer[buffer].state = FILLING
    | receive[destination].slot_buffer[buffer].written[source] = 0
    | receive[destination].slot_buffer[buffer].round[source] % BUFFERS = buffer
  end end end;

invariant "one drain at a time"
  forall destination: device_t do
    !forall buffer: buffer_t do receive[destination].slot_buffer[buffer].state = DRAINING end
  end;

invariant "a sender runs at most one round ahead of a receiver"
  forall source: device_t do forall destination: device_t do
    (dispatch[source].round + ROUNDS - receive[destination].round) % ROUNDS <= 2
  end end;

ruleset destination: device_t; buffer: buffer_t do
  liveness "every buffer drains again"
    receive[destination].slot_buffer[buffer].state = DRAINING;
end;
