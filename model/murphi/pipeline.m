const
  LINE_COUNT: 2;
  READ_QUEUE_DEPTH: 2;
  WRITE_QUEUE_DEPTH: 2;
  TOP_FORWARD_DEPTH: 3;         -- copies and releases waiting for the write-buffer bank
  RELEASE_DEPTH: 2;             -- releases waiting for the fwd_ register
  FETCH_STAGES: 3;              -- fetch_ register, bank read, wdat_ register
  FETCH_READ_STAGE: 2;
  WRITE_LIMIT: 3;
  READ_LIMIT: 3;
  JUNK: WRITE_LIMIT + 1;

  -- DESIGN CHOICES
  -- false: the entry stays in the search until its write data returns
  EXIT_AT_ISSUE: true;

  -- DESIGN RULES
  -- Each broken variant sets one of these to false.
  COPY_BEFORE_RELEASE: true;
  READ_SEES_ISSUE: true;        -- a WR that issues in the search cycle counts as issued
  WRITE_SEES_ISSUE: true;       -- a RD that issues in the search cycle is not waited on
  COUNTED_READ_CREDITS: true;   -- req_read_credit returns up to two credits in a cycle
  WAITED_WRITE_DUE: true;
  OLDER_WRITES_DUE: true;
  WAITED_READ_DUE: true;

type
  Line: 0..LINE_COUNT - 1;
  LineSearch: 0..LINE_COUNT;            -- LINE_COUNT means no free line
  ReadEntry: 0..READ_QUEUE_DEPTH - 1;
  WriteEntry: 0..WRITE_QUEUE_DEPTH - 1;
  ReadSearch: 0..READ_QUEUE_DEPTH;
  WriteSearch: 0..WRITE_QUEUE_DEPTH;
  ReadCount: 0..READ_QUEUE_DEPTH;
  WriteCount: 0..WRITE_QUEUE_DEPTH;
  Version: 0..WRITE_LIMIT;
  Value: 0..JUNK;
  Stage: 1..FETCH_STAGES;

  -- requests offered by the top in a cycle
  SendChoice: enum {SEND_NONE, SEND_READ, SEND_FULL_WRITE, SEND_PARTIAL_WRITE};
  -- 0 no command, 1 to READ_QUEUE_DEPTH a RD, above that a WR
  IssueChoice: 0..READ_QUEUE_DEPTH + WRITE_QUEUE_DEPTH;

  Data: record
    low: Value;
    high: Value;
  end;

  Request: record
    valid: boolean;
    is_write: boolean;
    line: Line;
    full: boolean;
    version: Version;
  end;

  ForwardKind: enum {COPY, RELEASE};

  Forward: record
    valid: boolean;
    kind: ForwardKind;
    line: Line;
    owner: Version;
    expected: Data;             -- copy: the data that the read must return
  end;

  FetchStage: record
    valid: boolean;
    line: Line;
    owner: Version;
    entry: WriteEntry;
  end;

  ReadQueueEntry: record
    valid: boolean;
    waits_on: WriteEntry;       -- undefined when the read may issue
    expected: Data;
  end;

  WriteQueueEntry: record
    valid: boolean;
    line: Line;
    full: boolean;
    version: Version;
    issued: boolean;
    waits_on: array[ReadEntry] of boolean;
  end;

var
  -- START CHOICES
  high_watermark: 1..3;         -- 3 is never reached
  low_watermark: 0..1;
  read_stream: boolean;         -- reads to other lines that could always issue

  -- TOP
  writes_sent: Version;
  reads_sent: 0..READ_LIMIT;
  read_credits: ReadCount;
  write_credits: WriteCount;
  line_held: array[Line] of boolean;
  line_owner: array[Line] of Version;
  line_data: array[Line] of Data;
  spine: Request;               -- cycle 2, on the way to the partition
  read_credit_in: 0..2;
  write_credit_in: 0..1;
  top_forward_count: 0..TOP_FORWARD_DEPTH;
  top_forward: array[0..TOP_FORWARD_DEPTH - 1] of Forward;
  fetch: array[Stage] of FetchStage;

  -- PARTITION
  intake: Request;              -- cycle 3, searched in this cycle
  forward_out: Forward;         -- cycle 4, fwd_ port register
  copy_hold: Forward;           -- only used when a release may take fwd_ first
  release_count: 0..RELEASE_DEPTH;
  release_queue: array[0..RELEASE_DEPTH - 1] of Forward;
  read_credit_out: 0..2;
  write_credit_out: 0..1;
  read_queue: array[ReadEntry] of ReadQueueEntry;
  write_queue: array[WriteEntry] of WriteQueueEntry;
  draining: boolean;
  dram: Data;

  -- REFERENCE
  ordered: Data;

-- QUEUE HELPERS

procedure clear_read_entry(r: ReadEntry);
begin
  undefine read_queue[r];
  read_queue[r].valid := false;
end;

procedure clear_write_entry(w: WriteEntry);
begin
  undefine write_queue[w];
  write_queue[w].valid := false;
end;

procedure clear_request(var request: Request);
begin
  undefine request;
  request.valid := false;
end;

procedure clear_forward(var message: Forward);
begin
  undefine message;
  message.valid := false;
end;

procedure clear_fetch(var stage: FetchStage);
begin
  undefine stage;
  stage.valid := false;
end;

function free_read_entry(): ReadSearch;
begin
  for r: ReadEntry do
    if !read_queue[r].valid then
      return r;
    endif;
  endfor;
  return READ_QUEUE_DEPTH;
end;

function free_write_entry(): WriteSearch;
begin
  for w: WriteEntry do
    if !write_queue[w].valid then
      return w;
    endif;
  endfor;
  return WRITE_QUEUE_DEPTH;
end;

function free_line(): LineSearch;
begin
  for l: Line do
    if !line_held[l] then
      return l;
    endif;
  endfor;
  return LINE_COUNT;
end;

function youngest_write(): WriteSearch;
var found: WriteSearch;
begin
  found := WRITE_QUEUE_DEPTH;
  for w: WriteEntry do
    if write_queue[w].valid then
      if found = WRITE_QUEUE_DEPTH then
        found := w;
      elsif write_queue[w].version > write_queue[found].version then
        found := w;
      endif;
    endif;
  endfor;
  return found;
end;

function pending_writes(): WriteCount;
var count: WriteCount;
begin
  count := 0;
  for w: WriteEntry do
    if write_queue[w].valid & !write_queue[w].issued then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

-- SCHEDULER

function read_unblocked(r: ReadEntry): boolean;
begin
  return read_queue[r].valid & isundefined(read_queue[r].waits_on);
end;

function reads_waiting(): boolean;
begin
  return read_stream | exists r: ReadEntry do read_unblocked(r) endexists;
end;

function write_unblocked(w: WriteEntry): boolean;
begin
  return write_queue[w].valid & !write_queue[w].issued
       & (forall r: ReadEntry do !write_queue[w].waits_on[r] endforall)
       & (forall v: WriteEntry do
            !(write_queue[v].valid & !write_queue[v].issued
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
                 & write_queue[v].version > write_queue[w].version
                 & write_waited_on(v) endexists));
end;

function read_due(r: ReadEntry): boolean;
begin
  return WAITED_READ_DUE
       & exists w: WriteEntry do
           write_queue[w].valid & !write_queue[w].issued & write_queue[w].waits_on[r] endexists;
end;

function read_may_issue(r: ReadEntry): boolean;
begin
  return read_unblocked(r) & (!draining | read_due(r));
end;

function write_may_issue(w: WriteEntry): boolean;
begin
  return write_unblocked(w) & (draining | !reads_waiting() | write_due(w));
end;

function issue_allowed(issue: IssueChoice): boolean;
begin
  if issue = 0 then
    return true;
  elsif issue <= READ_QUEUE_DEPTH then
    return read_may_issue(issue - 1);
  else
    return write_may_issue(issue - READ_QUEUE_DEPTH - 1);
  endif;
end;

function send_allowed(send: SendChoice): boolean;
begin
  switch send
  case SEND_NONE:
    return true;
  case SEND_READ:
    return reads_sent < READ_LIMIT & read_credits > 0;
  else
    return writes_sent < WRITE_LIMIT & write_credits > 0 & free_line() != LINE_COUNT;
  endswitch;
end;

-- LIVENESS TERMS

function reads_done(): boolean;
begin
  return !(spine.valid & !spine.is_write) & !(intake.valid & !intake.is_write)
       & !(forward_out.valid & forward_out.kind = COPY)
       & !copy_hold.valid
       & (forall i: 0..TOP_FORWARD_DEPTH - 1 do
            i >= top_forward_count | top_forward[i].kind != COPY endforall)
       & (forall r: ReadEntry do !read_queue[r].valid endforall);
end;

function quiet(): boolean;
begin
  return reads_done() & !spine.valid & !intake.valid & !forward_out.valid
       & top_forward_count = 0 & release_count = 0
       & (forall s: Stage do !fetch[s].valid endforall)
       & (forall w: WriteEntry do !write_queue[w].valid endforall)
       & (forall l: Line do !line_held[l] endforall)
       & read_credits = READ_QUEUE_DEPTH & write_credits = WRITE_QUEUE_DEPTH;
end;

-- START

ruleset high: 1..3; low: 0..1; stream: boolean do
  startstate "reset"
  begin
    assume low < high;
    high_watermark := high;
    low_watermark := low;
    read_stream := stream;

    writes_sent := 0;
    reads_sent := 0;
    read_credits := READ_QUEUE_DEPTH;
    write_credits := WRITE_QUEUE_DEPTH;
    for l: Line do
      line_held[l] := false;
      undefine line_owner[l];
      undefine line_data[l];
    endfor;
    clear_request(spine);
    read_credit_in := 0;
    write_credit_in := 0;
    top_forward_count := 0;
    for i: 0..TOP_FORWARD_DEPTH - 1 do
      clear_forward(top_forward[i]);
    endfor;
    for s: Stage do
      clear_fetch(fetch[s]);
    endfor;

    clear_request(intake);
    clear_forward(forward_out);
    clear_forward(copy_hold);
    release_count := 0;
    for i: 0..RELEASE_DEPTH - 1 do
      clear_forward(release_queue[i]);
    endfor;
    read_credit_out := 0;
    write_credit_out := 0;
    for r: ReadEntry do
      clear_read_entry(r);
    endfor;
    for w: WriteEntry do
      clear_write_entry(w);
    endfor;
    draining := false;
    dram.low := 0;
    dram.high := 0;
    ordered := dram;
  end;
end;

-- CLOCK CYCLE

-- Every decision reads the registers as they stand at the start of the cycle, and every
-- register takes its next value at the end, as in the RTL.
ruleset send: SendChoice; issue: IssueChoice do
  rule "clk_mc"
    send_allowed(send) & issue_allowed(issue)
  ==>
  var
    bank_busy: boolean;
    served: Forward;
    line: LineSearch;
    next_spine: Request;
    issued_read: ReadSearch;
    issued_write: WriteSearch;
    issued: WriteQueueEntry;
    hit: WriteSearch;
    entry: ReadSearch;
    waits: boolean;
    write_waits: array[ReadEntry] of boolean;
    slot: WriteSearch;
    copy: Forward;
    release: Forward;
    read_frees: 0..2;
    write_frees: 0..1;
    next_forward_out: Forward;
    next_copy_hold: Forward;
  begin
    -- TOP: WRITE-BUFFER BANK
    -- A fetch owns the bank in its read cycle. A release needs no bank read, but it keeps its
    -- place behind any copy.
    bank_busy := fetch[FETCH_READ_STAGE].valid;
    if bank_busy then
      assert line_held[fetch[FETCH_READ_STAGE].line]
             & line_owner[fetch[FETCH_READ_STAGE].line] = fetch[FETCH_READ_STAGE].owner
        "fetch read a line after its release";
    endif;

    clear_forward(served);
    if top_forward_count > 0 then
      if top_forward[0].kind = RELEASE | !bank_busy then
        served := top_forward[0];
        for i: 0..TOP_FORWARD_DEPTH - 2 do
          top_forward[i] := top_forward[i + 1];
        endfor;
        clear_forward(top_forward[TOP_FORWARD_DEPTH - 1]);
        top_forward_count := top_forward_count - 1;
      endif;
    endif;

    if served.valid then
      assert line_held[served.line] & line_owner[served.line] = served.owner
        "copy or release of a line after its release";
      if served.kind = COPY then
        assert line_data[served.line] = served.expected
          "copied read returned other data than the latest write ordered before it";
      endif;
    endif;

    -- TOP: REQUESTS
    clear_request(next_spine);
    switch send
    case SEND_READ:
      reads_sent := reads_sent + 1;
      read_credits := read_credits - 1;
      next_spine.valid := true;
      next_spine.is_write := false;
    case SEND_FULL_WRITE, SEND_PARTIAL_WRITE:
      line := free_line();
      writes_sent := writes_sent + 1;
      write_credits := write_credits - 1;
      line_held[line] := true;
      line_owner[line] := writes_sent;
      line_data[line].low := writes_sent;
      line_data[line].high := (send = SEND_FULL_WRITE) ? writes_sent : JUNK;
      next_spine.valid := true;
      next_spine.is_write := true;
      next_spine.line := line;
      next_spine.full := (send = SEND_FULL_WRITE);
      next_spine.version := writes_sent;
    endswitch;

    -- A line freed in this cycle can be taken again in the next one, by this channel or by
    -- the other channel of the bank.
    if served.valid & served.kind = RELEASE then
      line_held[served.line] := false;
      undefine line_owner[served.line];
      undefine line_data[served.line];
    endif;

    read_credits := read_credits + read_credit_in;
    write_credits := write_credits + write_credit_in;

    -- PARTITION: SCHEDULER
    issued_read := READ_QUEUE_DEPTH;
    issued_write := WRITE_QUEUE_DEPTH;
    if issue >= 1 & issue <= READ_QUEUE_DEPTH then
      issued_read := issue - 1;
    elsif issue > READ_QUEUE_DEPTH then
      issued_write := issue - READ_QUEUE_DEPTH - 1;
      issued := write_queue[issued_write];
    endif;

    -- PARTITION: INTAKE SEARCH
    -- The search sees the queues as they stand at the start of the cycle, so it still finds
    -- an entry that issues or leaves in this cycle.
    read_frees := 0;
    write_frees := 0;
    clear_forward(copy);
    entry := READ_QUEUE_DEPTH;
    slot := WRITE_QUEUE_DEPTH;
    waits := false;
    if intake.valid & !intake.is_write then
      hit := youngest_write();
      if hit != WRITE_QUEUE_DEPTH & write_queue[hit].full then
        copy.valid := true;
        copy.kind := COPY;
        copy.line := write_queue[hit].line;
        copy.owner := write_queue[hit].version;
        copy.expected := ordered;
        read_frees := read_frees + 1;
      else
        entry := free_read_entry();
        assert entry != READ_QUEUE_DEPTH "read arrived with no free read-queue entry";
        if hit != WRITE_QUEUE_DEPTH then
          waits := !write_queue[hit].issued & (hit != issued_write | !READ_SEES_ISSUE);
        endif;
      endif;
    elsif intake.valid then
      slot := free_write_entry();
      assert slot != WRITE_QUEUE_DEPTH "write arrived with no free write-queue entry";
      for r: ReadEntry do
        write_waits[r] := read_queue[r].valid & (r != issued_read | !WRITE_SEES_ISSUE);
      endfor;
    endif;

    cover "copy granted in the cycle that its write leaves the search"
      copy.valid
      & ((EXIT_AT_ISSUE & hit = issued_write)
         | (!EXIT_AT_ISSUE & fetch[FETCH_STAGES].valid & hit = fetch[FETCH_STAGES].entry));
    cover "read search hits a partial write that issues in the same cycle"
      entry != READ_QUEUE_DEPTH & hit != WRITE_QUEUE_DEPTH & hit = issued_write;
    cover "read waits on a partial write" waits;
    cover "write search finds a read that issues in the same cycle"
      slot != WRITE_QUEUE_DEPTH & issued_read != READ_QUEUE_DEPTH;
    cover "copy waits for a fetch at the bank"
      bank_busy & top_forward_count > 0 & top_forward[0].kind = COPY;

    -- PARTITION: COMMAND ISSUE
    if issued_read != READ_QUEUE_DEPTH then
      assert dram = read_queue[issued_read].expected
        "read returned other data than the latest write ordered before it";
      for w: WriteEntry do
        if write_queue[w].valid then
          write_queue[w].waits_on[issued_read] := false;
        endif;
      endfor;
      clear_read_entry(issued_read);
      read_frees := read_frees + 1;
    endif;

    if issued_write != WRITE_QUEUE_DEPTH then
      dram.low := line_data[issued.line].low;
      if issued.full then
        dram.high := line_data[issued.line].high;
      endif;
      for r: ReadEntry do
        if read_queue[r].valid & !isundefined(read_queue[r].waits_on) then
          if read_queue[r].waits_on = issued_write then
            undefine read_queue[r].waits_on;
          endif;
        endif;
      endfor;
      if EXIT_AT_ISSUE then
        clear_write_entry(issued_write);
        write_frees := write_frees + 1;
      else
        write_queue[issued_write].issued := true;
      endif;
    endif;

    -- PARTITION: WRITE DATA RETURN
    -- The release is offered to fwd_ in the same cycle as the data, the earliest cycle in
    -- which all three conditions hold.
    clear_forward(release);
    if fetch[FETCH_STAGES].valid then
      release.valid := true;
      release.kind := RELEASE;
      release.line := fetch[FETCH_STAGES].line;
      release.owner := fetch[FETCH_STAGES].owner;
      if !EXIT_AT_ISSUE then
        clear_write_entry(fetch[FETCH_STAGES].entry);
        write_frees := write_frees + 1;
      endif;
    endif;

    -- PARTITION: NEW QUEUE ENTRY
    if entry != READ_QUEUE_DEPTH then
      read_queue[entry].valid := true;
      read_queue[entry].expected := ordered;
      undefine read_queue[entry].waits_on;
      if waits then
        read_queue[entry].waits_on := hit;
      endif;
    endif;

    if slot != WRITE_QUEUE_DEPTH then
      write_queue[slot].valid := true;
      write_queue[slot].line := intake.line;
      write_queue[slot].full := intake.full;
      write_queue[slot].version := intake.version;
      write_queue[slot].issued := false;
      write_queue[slot].waits_on := write_waits;
      ordered.low := intake.version;
      if intake.full then
        ordered.high := intake.version;
      endif;
    endif;

    -- PARTITION: FWD_ REGISTER
    if release.valid then
      assert release_count < RELEASE_DEPTH "release queue overflow";
      release_queue[release_count] := release;
      release_count := release_count + 1;
    endif;

    cover "release waits for a copy" copy.valid & release_count > 0;
    cover "two read credits in one cycle" read_frees = 2;

    -- A copy has a fixed latency, so it takes fwd_ ahead of a release.
    next_forward_out := copy;
    clear_forward(next_copy_hold);
    if copy_hold.valid then
      next_forward_out := copy_hold;
      next_copy_hold := copy;
    elsif release_count > 0 & (!copy.valid | !COPY_BEFORE_RELEASE) then
      next_forward_out := release_queue[0];
      next_copy_hold := copy;
      for i: 0..RELEASE_DEPTH - 2 do
        release_queue[i] := release_queue[i + 1];
      endfor;
      clear_forward(release_queue[RELEASE_DEPTH - 1]);
      release_count := release_count - 1;
    endif;

    if forward_out.valid then
      assert top_forward_count < TOP_FORWARD_DEPTH "top forward queue overflow";
      top_forward[top_forward_count] := forward_out;
      top_forward_count := top_forward_count + 1;
    endif;
    forward_out := next_forward_out;
    copy_hold := next_copy_hold;

    -- PARTITION: FETCH PIPELINE
    for s := FETCH_STAGES to 2 by -1 do
      fetch[s] := fetch[s - 1];
    endfor;
    clear_fetch(fetch[1]);
    if issued_write != WRITE_QUEUE_DEPTH then
      fetch[1].valid := true;
      fetch[1].line := issued.line;
      fetch[1].owner := issued.version;
      fetch[1].entry := issued_write;
    endif;

    -- PARTITION: CREDITS AND DRAIN STATE
    read_credit_in := read_credit_out;
    write_credit_in := write_credit_out;
    if COUNTED_READ_CREDITS then
      read_credit_out := read_frees;
    else
      read_credit_out := (read_frees > 0) ? 1 : 0;
    endif;
    write_credit_out := write_frees;

    if pending_writes() >= high_watermark then
      cover "drain starts" !draining;
      draining := true;
    elsif pending_writes() <= low_watermark then
      draining := false;
    endif;

    intake := spine;
    spine := next_spine;
  end;
end;

-- PROPERTIES

liveness "every read completes" reads_done();

liveness "every request completes and every credit returns when no read stream runs"
  read_stream | quiet();
