const
  ADDRESS_COUNT: 1;
  LINE_COUNT: 2;                -- write-buffer lines of the bank
  SLOT_COUNT: 2;                -- reorder-buffer slots of the bank
  PORT_COUNT: 2;
  READ_QUEUE_DEPTH: 2;
  WRITE_QUEUE_DEPTH: 2;
  REQUEST_DEPTH: 2;             -- requests on the spine at one time
  FORWARD_DEPTH: 4;             -- one copy per slot and one release per line
  FETCH_DEPTH: 2;               -- one fetch per line
  COMMAND_DEPTH: 2;             -- DRAM commands issued and not yet done
  WRITE_LIMIT: 3;
  READ_LIMIT: 3;
  LOW_WATERMARK: 1;
  JUNK: WRITE_LIMIT + 1;        -- bytes that no write of this channel wrote

  -- DESIGN RULES
  -- Each broken variant sets one of these to false.
  RELEASE_AFTER_SEARCH: true;
  RELEASE_WITH_COPIES: true;
  SEARCH_EXIT_IN_ORDER: true;
  READY_READS_ONLY: true;
  WAITED_WRITE_DUE: true;
  OLDER_WRITES_DUE: true;
  WAITED_READ_DUE: true;

type
  Address: 0..ADDRESS_COUNT - 1;
  Line: scalarset(LINE_COUNT);
  Slot: scalarset(SLOT_COUNT);
  Port: scalarset(PORT_COUNT);
  ReadEntry: 0..READ_QUEUE_DEPTH - 1;
  WriteEntry: 0..WRITE_QUEUE_DEPTH - 1;
  WriteSearch: 0..WRITE_QUEUE_DEPTH;    -- WRITE_QUEUE_DEPTH means no hit
  ReadCount: 0..READ_QUEUE_DEPTH;
  WriteCount: 0..WRITE_QUEUE_DEPTH;
  SlotCount: 0..SLOT_COUNT;
  Version: 0..WRITE_LIMIT;              -- 0 is the DRAM's content before any write
  ReadNumber: 0..READ_LIMIT;
  Value: 0..JUNK;

  Data: record
    low: Value;                 -- the bytes that a partial write enables
    high: Value;
  end;

  Request: record
    is_write: boolean;
    address: Address;
    line: Line;
    full: boolean;
    slot: Slot;
    version: Version;
  end;

  ForwardKind: enum {COPY, RELEASE};

  Forward: record
    kind: ForwardKind;
    line: Line;
    slot: Slot;
    owner: Version;             -- the write that must still hold the line
  end;

  Fetch: record
    line: Line;
    entry: WriteEntry;
    owner: Version;
  end;

  Command: record
    is_write: boolean;
    address: Address;
    slot: Slot;
    version: Version;
    loaded: boolean;            -- write data is in the write-data FIFO
    full: boolean;
    data: Data;
  end;

  LineState: enum {LINE_FREE, LINE_WRITE, LINE_OTHER};
  SlotState: enum {SLOT_FREE, SLOT_WAIT, SLOT_FILLED};

  ReadQueueEntry: record
    valid: boolean;
    address: Address;
    slot: Slot;
    waits_on: WriteEntry;       -- undefined when the read may issue
  end;

  WriteQueueEntry: record
    valid: boolean;
    address: Address;
    line: Line;
    full: boolean;
    version: Version;
    issued: boolean;
    fetched: boolean;
    searchable: boolean;
    released: boolean;
    waits_on: array[ReadEntry] of boolean;
  end;

var
  -- START CHOICES
  high_watermark: 2..3;         -- 3 is never reached, so the queue stays under it
  read_stream: boolean;         -- reads to other lines that could always issue

  -- AXI PORTS
  writes_accepted: Version;
  reads_accepted: ReadNumber;
  id_count: array[Port] of SlotCount;
  id_order: array[Port] of array[0..SLOT_COUNT - 1] of Slot;
  returned: array[Port] of ReadNumber;

  -- WRITE-BUFFER BANK
  line_state: array[Line] of LineState;
  line_owner: array[Line] of Version;
  line_data: array[Line] of Data;
  line_full: array[Line] of boolean;

  -- REORDER-BUFFER BANK
  slot_state: array[Slot] of SlotState;
  slot_data: array[Slot] of Data;
  slot_expected: array[Slot] of Data;
  slot_number: array[Slot] of ReadNumber;

  -- PATHS
  request_count: 0..REQUEST_DEPTH;
  request_path: array[0..REQUEST_DEPTH - 1] of Request;
  forward_count: 0..FORWARD_DEPTH;
  forward_path: array[0..FORWARD_DEPTH - 1] of Forward;
  release_count: 0..FORWARD_DEPTH;
  release_path: array[0..FORWARD_DEPTH - 1] of Forward;
  fetch_count: 0..FETCH_DEPTH;
  fetch_path: array[0..FETCH_DEPTH - 1] of Fetch;

  -- CHANNEL
  read_queue: array[ReadEntry] of ReadQueueEntry;
  write_queue: array[WriteEntry] of WriteQueueEntry;
  draining: boolean;
  command_count: 0..COMMAND_DEPTH;
  commands: array[0..COMMAND_DEPTH - 1] of Command;
  dram: array[Address] of Data;

  -- REFERENCE
  ordered: array[Address] of Data;      -- each line as the channel's order defines it
  last_written: array[Address] of Version;

-- PATH OPERATIONS

procedure push_request(message: Request);
begin
  assert request_count < REQUEST_DEPTH "request path overflow";
  request_path[request_count] := message;
  request_count := request_count + 1;
end;

procedure pop_request();
begin
  for i: 0..REQUEST_DEPTH - 2 do
    if i + 1 < request_count then
      request_path[i] := request_path[i + 1];
    endif;
  endfor;
  request_count := request_count - 1;
  undefine request_path[request_count];
end;

procedure push_forward(message: Forward);
begin
  assert forward_count < FORWARD_DEPTH "forward path overflow";
  forward_path[forward_count] := message;
  forward_count := forward_count + 1;
end;

procedure pop_forward();
begin
  for i: 0..FORWARD_DEPTH - 2 do
    if i + 1 < forward_count then
      forward_path[i] := forward_path[i + 1];
    endif;
  endfor;
  forward_count := forward_count - 1;
  undefine forward_path[forward_count];
end;

procedure push_release(message: Forward);
begin
  assert release_count < FORWARD_DEPTH "release path overflow";
  release_path[release_count] := message;
  release_count := release_count + 1;
end;

procedure pop_release();
begin
  for i: 0..FORWARD_DEPTH - 2 do
    if i + 1 < release_count then
      release_path[i] := release_path[i + 1];
    endif;
  endfor;
  release_count := release_count - 1;
  undefine release_path[release_count];
end;

procedure push_fetch(message: Fetch);
begin
  assert fetch_count < FETCH_DEPTH "fetch path overflow";
  fetch_path[fetch_count] := message;
  fetch_count := fetch_count + 1;
end;

procedure pop_fetch();
begin
  for i: 0..FETCH_DEPTH - 2 do
    if i + 1 < fetch_count then
      fetch_path[i] := fetch_path[i + 1];
    endif;
  endfor;
  fetch_count := fetch_count - 1;
  undefine fetch_path[fetch_count];
end;

procedure push_command(command: Command);
begin
  commands[command_count] := command;
  command_count := command_count + 1;
end;

procedure pop_command();
begin
  for i: 0..COMMAND_DEPTH - 2 do
    if i + 1 < command_count then
      commands[i] := commands[i + 1];
    endif;
  endfor;
  command_count := command_count - 1;
  undefine commands[command_count];
end;

-- TOP

function line_in_use(line: Line): boolean;
begin
  return (exists i: 0..FETCH_DEPTH - 1 do
            i < fetch_count & fetch_path[i].line = line endexists)
       | (exists i: 0..FORWARD_DEPTH - 1 do
            i < forward_count & forward_path[i].kind = COPY & forward_path[i].line = line endexists)
       | (exists w: WriteEntry do
            write_queue[w].valid & write_queue[w].searchable & write_queue[w].line = line endexists);
end;

function line_held(line: Line; owner: Version): boolean;
begin
  return line_state[line] = LINE_WRITE & line_owner[line] = owner;
end;

procedure free_line(line: Line);
begin
  line_state[line] := LINE_FREE;
  undefine line_owner[line];
  undefine line_data[line];
  undefine line_full[line];
end;

procedure fill_slot(slot: Slot; data: Data);
begin
  assert slot_state[slot] = SLOT_WAIT "reorder-buffer slot filled twice or while free";
  slot_data[slot] := data;
  slot_state[slot] := SLOT_FILLED;
end;

function reads_in_flight(): ReadCount;
var count: ReadCount;
begin
  count := 0;
  for r: ReadEntry do
    if read_queue[r].valid then
      count := count + 1;
    endif;
  endfor;
  for i: 0..REQUEST_DEPTH - 1 do
    if i < request_count & !request_path[i].is_write then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function writes_in_flight(): WriteCount;
var count: WriteCount;
begin
  count := 0;
  for w: WriteEntry do
    if write_queue[w].valid then
      count := count + 1;
    endif;
  endfor;
  for i: 0..REQUEST_DEPTH - 1 do
    if i < request_count & request_path[i].is_write then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

-- CHANNEL

function youngest_write(address: Address): WriteSearch;
var found: WriteSearch;
begin
  found := WRITE_QUEUE_DEPTH;
  for w: WriteEntry do
    if write_queue[w].valid & write_queue[w].searchable & write_queue[w].address = address then
      if found = WRITE_QUEUE_DEPTH then
        found := w;
      elsif write_queue[w].version > write_queue[found].version then
        found := w;
      endif;
    endif;
  endfor;
  return found;
end;

function free_read_entry(): ReadEntry;
begin
  for r: ReadEntry do
    if !read_queue[r].valid then
      return r;
    endif;
  endfor;
  error "read queue full at intake";
  return 0;
end;

function free_write_entry(): WriteEntry;
begin
  for w: WriteEntry do
    if !write_queue[w].valid then
      return w;
    endif;
  endfor;
  error "write queue full at intake";
  return 0;
end;

procedure clear_write_entry(w: WriteEntry);
begin
  undefine write_queue[w];
  write_queue[w].valid := false;
end;

procedure update_drain();
var pending: WriteCount;
begin
  pending := 0;
  for w: WriteEntry do
    if write_queue[w].valid & !write_queue[w].issued then
      pending := pending + 1;
    endif;
  endfor;
  if pending >= high_watermark then
    cover "drain starts" !draining;
    draining := true;
  elsif pending <= LOW_WATERMARK then
    draining := false;
  endif;
end;

-- SCHEDULER

function read_unblocked(r: ReadEntry): boolean;
begin
  return read_queue[r].valid & isundefined(read_queue[r].waits_on);
end;

function reads_waiting(): boolean;
begin
  return read_stream
       | (exists r: ReadEntry do
            read_unblocked(r) | (!READY_READS_ONLY & read_queue[r].valid) endexists);
end;

function write_unblocked(w: WriteEntry): boolean;
begin
  return write_queue[w].valid & !write_queue[w].issued
       & (forall r: ReadEntry do !write_queue[w].waits_on[r] endforall)
       & (forall v: WriteEntry do
            !(write_queue[v].valid & !write_queue[v].issued
              & write_queue[v].address = write_queue[w].address
              & write_queue[v].version < write_queue[w].version) endforall);
end;

function write_waited_on(w: WriteEntry): boolean;
begin
  return exists r: ReadEntry do
           read_queue[r].valid & !isundefined(read_queue[r].waits_on)
           & read_queue[r].waits_on = w endexists;
end;

function write_due(w: WriteEntry): boolean;
begin
  return WAITED_WRITE_DUE
       & (write_waited_on(w)
          | (OLDER_WRITES_DUE
             & exists v: WriteEntry do
                 write_queue[v].valid & !write_queue[v].issued
                 & write_queue[v].address = write_queue[w].address
                 & write_queue[v].version > write_queue[w].version
                 & write_waited_on(v) endexists));
end;

function read_due(r: ReadEntry): boolean;
begin
  return WAITED_READ_DUE
       & exists w: WriteEntry do
           write_queue[w].valid & !write_queue[w].issued & write_queue[w].waits_on[r] endexists;
end;

-- LIVENESS TERMS

function reads_done(): boolean;
begin
  return forall s: Slot do slot_state[s] = SLOT_FREE endforall;
end;

function quiet(): boolean;
begin
  return reads_done() & request_count = 0 & forward_count = 0 & release_count = 0
       & fetch_count = 0 & command_count = 0
       & (forall w: WriteEntry do !write_queue[w].valid endforall)
       & (forall l: Line do line_state[l] != LINE_WRITE endforall);
end;

-- START

ruleset watermark: 2..3; stream: boolean do
  startstate "idle"
  begin
    high_watermark := watermark;
    read_stream := stream;
    writes_accepted := 0;
    reads_accepted := 0;
    for p: Port do
      id_count[p] := 0;
      undefine id_order[p];
      returned[p] := 0;
    endfor;
    for l: Line do
      undefine line_owner[l];
      undefine line_data[l];
      undefine line_full[l];
      line_state[l] := LINE_FREE;
    endfor;
    for s: Slot do
      slot_state[s] := SLOT_FREE;
      undefine slot_data[s];
      undefine slot_expected[s];
      undefine slot_number[s];
    endfor;
    request_count := 0;
    undefine request_path;
    forward_count := 0;
    undefine forward_path;
    release_count := 0;
    undefine release_path;
    fetch_count := 0;
    undefine fetch_path;
    for r: ReadEntry do
      undefine read_queue[r];
      read_queue[r].valid := false;
    endfor;
    for w: WriteEntry do
      clear_write_entry(w);
    endfor;
    draining := false;
    command_count := 0;
    undefine commands;
    for a: Address do
      dram[a].low := 0;
      dram[a].high := 0;
      ordered[a] := dram[a];
      last_written[a] := 0;
    endfor;
  end;
end;

-- AXI PORTS AND TOP

-- Writes of the two ports differ only in the order in which they join the request path,
-- which is left free here, so the port is not part of a write.
ruleset line: Line; address: Address; full: boolean do
  rule "AXI write accepted"
    writes_accepted < WRITE_LIMIT & line_state[line] = LINE_FREE
    & request_count < REQUEST_DEPTH & writes_in_flight() < WRITE_QUEUE_DEPTH
  ==>
  var message: Request;
  begin
    assert !line_in_use(line) "write-buffer line reallocated while a copy or fetch can read it";
    cover "line taken again by this channel" writes_accepted >= LINE_COUNT;
    writes_accepted := writes_accepted + 1;
    line_state[line] := LINE_WRITE;
    line_owner[line] := writes_accepted;
    line_full[line] := full;
    line_data[line].low := writes_accepted;
    line_data[line].high := full ? writes_accepted : JUNK;

    undefine message;
    message.is_write := true;
    message.address := address;
    message.line := line;
    message.full := full;
    message.version := writes_accepted;
    push_request(message);
  end;
end;

ruleset port: Port; slot: Slot; address: Address do
  rule "AXI read accepted"
    reads_accepted < READ_LIMIT & slot_state[slot] = SLOT_FREE
    & request_count < REQUEST_DEPTH & reads_in_flight() < READ_QUEUE_DEPTH
  ==>
  var message: Request;
  begin
    reads_accepted := reads_accepted + 1;
    slot_state[slot] := SLOT_WAIT;
    slot_number[slot] := reads_accepted;
    id_order[port][id_count[port]] := slot;
    id_count[port] := id_count[port] + 1;

    undefine message;
    message.is_write := false;
    message.address := address;
    message.slot := slot;
    push_request(message);
  end;
end;

ruleset line: Line do
  rule "other channel takes a line"
    line_state[line] = LINE_FREE
  ==>
  begin
    assert !line_in_use(line) "write-buffer line reallocated while a copy or fetch can read it";
    line_state[line] := LINE_OTHER;
    line_data[line].low := JUNK;
    line_data[line].high := JUNK;
  end;

  rule "other channel releases a line"
    line_state[line] = LINE_OTHER
  ==>
  begin
    free_line(line);
  end;
end;

rule "fetch served"
  fetch_count > 0
==>
var
  message: Fetch;
  loaded: boolean;
begin
  message := fetch_path[0];
  assert line_held(message.line, message.owner) "fetch read a line that its write no longer holds";

  loaded := false;
  for c: 0..COMMAND_DEPTH - 1 do
    if !loaded & c < command_count & commands[c].is_write & !commands[c].loaded then
      assert commands[c].version = message.owner "write data returned out of WR order";
      commands[c].loaded := true;
      commands[c].data := line_data[message.line];
      commands[c].full := line_full[message.line];
      loaded := true;
    endif;
  endfor;
  assert loaded "write data with no WR waiting for it";

  assert write_queue[message.entry].valid & write_queue[message.entry].version = message.owner
    "write data for a write-queue entry that has gone";
  write_queue[message.entry].fetched := true;
  pop_fetch();
end;

rule "forward message served"
  forward_count > 0
==>
var message: Forward;
begin
  message := forward_path[0];
  cover "copy served after the write left the search"
    message.kind = COPY
    & !(exists w: WriteEntry do
          write_queue[w].valid & write_queue[w].version = message.owner
          & write_queue[w].searchable endexists);
  if message.kind = COPY then
    assert line_held(message.line, message.owner) "copy read a line that its write no longer holds";
    fill_slot(message.slot, line_data[message.line]);
  else
    assert line_held(message.line, message.owner) "release of a line that the channel does not hold";
    free_line(message.line);
  endif;
  pop_forward();
end;

rule "release served"
  release_count > 0
==>
var message: Forward;
begin
  message := release_path[0];
  assert line_held(message.line, message.owner) "release of a line that the channel does not hold";
  free_line(message.line);
  pop_release();
end;

ruleset port: Port do
  rule "R returned"
    id_count[port] > 0 & slot_state[id_order[port][0]] = SLOT_FILLED
  ==>
  var slot: Slot;
  begin
    slot := id_order[port][0];
    cover "younger read of an ID filled first"
      id_count[port] > 1 & slot_state[id_order[port][1]] = SLOT_FILLED
      & slot_number[id_order[port][1]] > slot_number[slot];
    assert slot_data[slot] = slot_expected[slot]
      "read returned other data than the latest write ordered before it";
    assert slot_number[slot] > returned[port] "read returned out of ID order";
    returned[port] := slot_number[slot];

    slot_state[slot] := SLOT_FREE;
    undefine slot_data[slot];
    undefine slot_expected[slot];
    undefine slot_number[slot];
    for i: 0..SLOT_COUNT - 2 do
      if i + 1 < id_count[port] then
        id_order[port][i] := id_order[port][i + 1];
      endif;
    endfor;
    id_count[port] := id_count[port] - 1;
    undefine id_order[port][id_count[port]];
  end;
end;

-- CHANNEL

-- The top sends a request only with a queue credit, so intake never stalls. The forward path
-- has room for every copy and release that can be outstanding at once.
rule "request enters the channel"
  request_count > 0
==>
var
  message: Request;
  hit: WriteSearch;
  copy: Forward;
  r: ReadEntry;
  w: WriteEntry;
begin
  message := request_path[0];
  pop_request();

  if message.is_write then
    w := free_write_entry();
    write_queue[w].valid := true;
    write_queue[w].address := message.address;
    write_queue[w].line := message.line;
    write_queue[w].full := message.full;
    write_queue[w].version := message.version;
    write_queue[w].issued := false;
    write_queue[w].fetched := false;
    write_queue[w].searchable := true;
    write_queue[w].released := false;
    for q: ReadEntry do
      write_queue[w].waits_on[q] := read_queue[q].valid & read_queue[q].address = message.address;
    endfor;
    cover "write waits on a read" exists q: ReadEntry do write_queue[w].waits_on[q] endexists;

    ordered[message.address].low := message.version;
    if message.full then
      ordered[message.address].high := message.version;
    endif;
    update_drain();
  else
    slot_expected[message.slot] := ordered[message.address];
    hit := youngest_write(message.address);
    if hit != WRITE_QUEUE_DEPTH & write_queue[hit].full then
      undefine copy;
      copy.kind := COPY;
      copy.line := write_queue[hit].line;
      copy.slot := message.slot;
      copy.owner := write_queue[hit].version;
      push_forward(copy);
    else
      r := free_read_entry();
      read_queue[r].valid := true;
      read_queue[r].address := message.address;
      read_queue[r].slot := message.slot;
      undefine read_queue[r].waits_on;
      if hit != WRITE_QUEUE_DEPTH then
        if !write_queue[hit].issued then
          read_queue[r].waits_on := hit;
          cover "read waits on a partial write" true;
        endif;
      endif;
    endif;
  endif;
end;

ruleset w: WriteEntry do
  rule "WR issued"
    write_unblocked(w) & (draining | !reads_waiting() | write_due(w))
    & command_count < COMMAND_DEPTH
  ==>
  var
    fetch: Fetch;
    command: Command;
  begin
    write_queue[w].issued := true;

    fetch.line := write_queue[w].line;
    fetch.entry := w;
    fetch.owner := write_queue[w].version;
    push_fetch(fetch);

    undefine command;
    command.is_write := true;
    command.address := write_queue[w].address;
    command.version := write_queue[w].version;
    command.loaded := false;
    push_command(command);

    for r: ReadEntry do
      if read_queue[r].valid & !isundefined(read_queue[r].waits_on) then
        if read_queue[r].waits_on = w then
          undefine read_queue[r].waits_on;
        endif;
      endif;
    endfor;
    update_drain();
  end;

  rule "write leaves the search"
    write_queue[w].valid & write_queue[w].issued & write_queue[w].searchable
    & (!SEARCH_EXIT_IN_ORDER
       | forall v: WriteEntry do
           !(write_queue[v].valid & write_queue[v].searchable
             & write_queue[v].address = write_queue[w].address
             & write_queue[v].version < write_queue[w].version) endforall)
  ==>
  begin
    write_queue[w].searchable := false;
    if write_queue[w].released then
      clear_write_entry(w);
    endif;
  end;

  rule "RELEASE sent"
    write_queue[w].valid & write_queue[w].issued & write_queue[w].fetched
    & !write_queue[w].released
    & (!write_queue[w].searchable | !RELEASE_AFTER_SEARCH)
  ==>
  var message: Forward;
  begin
    undefine message;
    message.kind := RELEASE;
    message.line := write_queue[w].line;
    message.owner := write_queue[w].version;
    if RELEASE_WITH_COPIES then
      push_forward(message);
    else
      push_release(message);
    endif;

    write_queue[w].released := true;
    if !write_queue[w].searchable then
      clear_write_entry(w);
    endif;
  end;
end;

ruleset r: ReadEntry do
  rule "RD issued"
    read_unblocked(r) & (!draining | read_due(r)) & command_count < COMMAND_DEPTH
  ==>
  var command: Command;
  begin
    undefine command;
    command.is_write := false;
    command.address := read_queue[r].address;
    command.slot := read_queue[r].slot;
    push_command(command);

    for w: WriteEntry do
      if write_queue[w].valid then
        write_queue[w].waits_on[r] := false;
      endif;
    endfor;
    undefine read_queue[r];
    read_queue[r].valid := false;
  end;
end;

-- DRAM

-- Commands take effect in issue order. A WR waits for its data, which stands for the rule
-- that the DFI write latency covers the fetch bound.
rule "DRAM command done"
  command_count > 0 & (!commands[0].is_write | commands[0].loaded)
==>
var command: Command;
begin
  command := commands[0];
  if command.is_write then
    assert command.version > last_written[command.address] "WRs to one line out of arrival order";
    last_written[command.address] := command.version;
    dram[command.address].low := command.data.low;
    if command.full then
      dram[command.address].high := command.data.high;
    endif;
  else
    fill_slot(command.slot, dram[command.address]);
  endif;
  pop_command();
end;

-- PROPERTIES

liveness "every read completes" reads_done();

liveness "every request completes when no read stream runs" read_stream | quiet();
