// Request intake with the address search of both queues, copies, releases and credits.
module request_intake #(
  parameter READS  = 32,
  parameter WRITES = 24
) (
  input  wire                  clk,
  input  wire                  reset_n,
  input  wire                  stop,
  input  wire                  scan_en,

  // REQUESTS FROM THE TOP
  input  wire                  req_valid,
  input  wire                  req_write,
  input  wire                  req_full,
  input  wire [3:0]            req_bank,
  input  wire [17:0]           req_row,
  input  wire [4:0]            req_column,
  input  wire [5:0]            req_tag,
  output reg                   req_read_credit,
  output reg  [3:0]            req_write_credit,

  // COPIES AND RELEASES TO THE TOP
  output reg                   fwd_valid,
  output reg                   fwd_release,
  output reg  [5:0]            fwd_line,
  output reg  [5:0]            fwd_slot,

  // READ QUEUE
  input  wire [READS-1:0]      read_valid,
  input  wire [READS-1:0]      read_latest,
  input  wire [READS*4-1:0]    read_bank,
  input  wire [READS*18-1:0]   read_row,
  input  wire [READS*5-1:0]    read_column,
  input  wire [READS-1:0]      read_vacant,
  output wire [READS-1:0]      read_load,         // payload register of the entry that may be taken
  output wire [READS-1:0]      read_enqueue,
  output wire [READS-1:0]      read_latest_clear,
  output wire [READS-1:0]      read_urgent_set,

  // WRITE QUEUE
  input  wire [WRITES-1:0]     write_valid,
  input  wire [WRITES-1:0]     write_latest,
  input  wire [WRITES-1:0]     write_full,
  input  wire [WRITES*4-1:0]   write_bank,
  input  wire [WRITES*18-1:0]  write_row,
  input  wire [WRITES*5-1:0]   write_column,
  input  wire [WRITES*6-1:0]   write_line,
  input  wire [WRITES-1:0]     write_vacant,
  output wire [WRITES-1:0]     write_load,
  output wire [WRITES-1:0]     write_enqueue,
  output wire [WRITES-1:0]     write_latest_clear,
  output wire [WRITES-1:0]     write_urgent_set,
  output wire                  write_entered,
  output wire                  entering,          // a request is in the search

  // NEW ENTRY
  output wire [3:0]            new_bank,
  output wire [17:0]           new_row,
  output wire [4:0]            new_column,
  output wire [5:0]            new_tag,
  output wire                  new_full,
  output wire                  new_hit,
  output wire                  new_wait,
  output reg  [4:0]            new_wait_entry,

  // BANK STATE AND LAST COMMAND
  input  wire [15:0]           bank_open,
  input  wire [16*18-1:0]      open_row,
  input  wire                  last_act,
  input  wire                  last_pre,
  input  wire                  last_prea,
  input  wire                  last_read,
  input  wire                  last_write,
  input  wire [3:0]            last_bank,
  input  wire [17:0]           last_row,

  // LINES WHOSE DATA HAS BEEN FETCHED
  input  wire                  release_valid,
  input  wire [5:0]            release_line
);

  // LOCAL RESET
  // A copy of the channel reset for this unit, which keeps the reset tree to one unit a cycle.
  reg local_reset_n;

  always @(posedge clk) begin
    local_reset_n <= reset_n;
  end

  localparam GROUP = WRITES / 4;

  // REQUEST REGISTER
  reg         request_valid;
  reg         request_write;
  reg         request_full;
  reg  [3:0]  request_bank;
  reg  [17:0] request_row;
  reg  [4:0]  request_column;
  reg  [5:0]  request_tag;
  wire        request_clk;

  clock_gate u_request_gate (
    .clk       (clk),
    .enable    (req_valid),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always @(posedge clk) begin
    if (!local_reset_n)
      request_valid <= 1'b0;
    else
      request_valid <= req_valid & ~stop;
  end

  always @(posedge request_clk) begin
    request_write <= req_write;
    request_full <= req_full;
    request_bank <= req_bank;
    request_row <= req_row;
    request_column <= req_column;
    request_tag <= req_tag;
  end

  // ADDRESS SEARCH
  wire [READS-1:0]  read_match;
  wire [WRITES-1:0] write_match;

  genvar entry;
  generate
    for (entry = 0; entry < READS; entry = entry + 1) begin : g_read_search
      assign read_match[entry] = read_valid[entry]
                               & (read_bank[entry * 4 +: 4] == request_bank)
                               & (read_row[entry * 18 +: 18] == request_row)
                               & (read_column[entry * 5 +: 5] == request_column);
    end
    for (entry = 0; entry < WRITES; entry = entry + 1) begin : g_write_search
      assign write_match[entry] = write_valid[entry]
                                & (write_bank[entry * 4 +: 4] == request_bank)
                                & (write_row[entry * 18 +: 18] == request_row)
                                & (write_column[entry * 5 +: 5] == request_column);
    end
  endgenerate

  // A write in the queue is still ahead of its WR, and the newest one of a line carries the
  // line's latest data. An entry whose command issues in this very cycle is still seen: a copy
  // from it is safe because its line is released only after its data has been fetched, and a
  // wait on it ends in the next cycle, when the entry is found empty.
  wire [READS-1:0]  read_youngest  = read_match & read_latest;
  wire [WRITES-1:0] write_youngest = write_match & write_latest;

  wire accept     = request_valid & ~stop;
  wire is_read    = accept & ~request_write;
  wire is_write   = accept & request_write;
  wire copy       = is_read & |(write_youngest & write_full);
  wire read_wait  = is_read & |(write_youngest & ~write_full);
  wire write_wait = is_write & |read_youngest;
  wire read_go    = is_read & ~copy;

  reg [5:0] copy_line;
  reg [4:0] write_position;
  reg [4:0] read_position;
  integer   index;

  always @* begin
    copy_line = 6'd0;
    write_position = 5'd0;
    read_position = 5'd0;
    for (index = 0; index < WRITES; index = index + 1) begin
      copy_line = copy_line | ({6{write_youngest[index]}} & write_line[index * 6 +: 6]);
      if (write_youngest[index])
        write_position = write_position | index[4:0];
    end
    for (index = 0; index < READS; index = index + 1) begin
      if (read_youngest[index])
        read_position = read_position | index[4:0];
    end
    new_wait_entry = request_write ? read_position : write_position;
  end

  // ENQUEUE
  // The payload registers of the vacant entry are loaded whatever the search finds, which keeps
  // the search out of their clock-gate enables. Only the valid bit depends on it.
  wire [3:0] group_onehot = 4'd1 << request_bank[3:2];
  wire       read_entering = request_valid & ~request_write;
  wire       write_entering = request_valid & request_write;

  assign entering           = request_valid;
  assign read_load          = {READS{read_entering}} & read_vacant;
  assign read_enqueue       = {READS{read_go}} & read_vacant;
  assign read_latest_clear  = {READS{read_go}} & read_match;
  assign read_urgent_set    = {READS{write_wait}} & read_match;
  assign write_entered      = is_write;
  assign write_latest_clear = {WRITES{is_write}} & write_match;
  assign write_urgent_set   = {WRITES{read_wait}} & write_match;

  generate
    for (entry = 0; entry < WRITES; entry = entry + 1) begin : g_write_enqueue
      assign write_load[entry] = write_entering & group_onehot[entry / GROUP] & write_vacant[entry];
      assign write_enqueue[entry] = is_write & group_onehot[entry / GROUP] & write_vacant[entry];
    end
  endgenerate

  assign new_bank   = request_bank;
  assign new_row    = request_row;
  assign new_column = request_column;
  assign new_tag    = request_tag;
  assign new_full   = request_full;
  assign new_wait   = read_wait | write_wait;

  // ROW HIT OF THE NEW ENTRY
  // A bank's open state and row are written one cycle after its ACT or PRE, so a command of the
  // last cycle to the same bank is taken from the command itself.
  reg [17:0] stored_row;

  always @* begin
    stored_row = 18'd0;
    for (index = 0; index < 16; index = index + 1) begin
      if (request_bank == index[3:0])
        stored_row = open_row[index * 18 +: 18];
    end
  end

  wire same_bank   = (last_bank == request_bank);
  wire just_opened = last_act & same_bank;
  wire just_closed = (last_pre & same_bank) | last_prea;
  wire row_open    = bank_open[request_bank];

  wire stored_hit  = row_open & ~just_closed & (stored_row == request_row);

  assign new_hit = just_opened ? (last_row == request_row) : stored_hit;

  // CREDITS
  // A copied read returns its credit from the copy register, a cycle after its search.
  reg  [5:0] read_credit_backlog;
  wire       copied = fwd_valid & ~fwd_release;
  wire [5:0] read_credit_total = read_credit_backlog + {5'd0, copied} + {5'd0, last_read};
  wire       read_credit_send  = (read_credit_total != 6'd0);
  wire [3:0] credit_group      = 4'd1 << last_bank[3:2];

  always @(posedge clk) begin
    if (!local_reset_n) begin
      read_credit_backlog <= 6'd0;
      req_read_credit <= 1'b0;
      req_write_credit <= 4'd0;
    end else begin
      read_credit_backlog <= read_credit_total - {5'd0, read_credit_send};
      req_read_credit <= read_credit_send & ~stop;
      req_write_credit <= {4{last_write & ~stop}} & credit_group;
    end
  end

  // COPIES AND RELEASES
  // A copy leaves in the cycle after its search. Releases wait for a cycle with no read in the
  // search, which keeps the search out of their path and every release behind the copies of its
  // line. Pending releases are one bit per line, so none is ever lost, and the lowest goes
  // first: the lowest group of eight, then the lowest line in it.
  reg  [63:0] release_pending;
  reg  [63:0] release_new;
  reg  [7:0]  group_any;
  reg  [7:0]  group_lower;
  reg  [7:0]  group_first;
  reg  [7:0]  group_lines;
  reg  [7:0]  line_lower;
  reg  [7:0]  line_first;
  reg  [63:0] release_first;
  reg  [5:0]  release_next;

  always @* begin
    for (index = 0; index < 64; index = index + 1)
      release_new[index] = release_valid & (release_line == index[5:0]);

    for (index = 0; index < 8; index = index + 1)
      group_any[index] = |release_pending[index * 8 +: 8];

    group_lower[0] = 1'b0;
    for (index = 1; index < 8; index = index + 1)
      group_lower[index] = group_lower[index - 1] | group_any[index - 1];
    group_first = group_any & ~group_lower;

    group_lines = 8'd0;
    for (index = 0; index < 8; index = index + 1)
      group_lines = group_lines | ({8{group_first[index]}} & release_pending[index * 8 +: 8]);

    line_lower[0] = 1'b0;
    for (index = 1; index < 8; index = index + 1)
      line_lower[index] = line_lower[index - 1] | group_lines[index - 1];
    line_first = group_lines & ~line_lower;

    release_next = 6'd0;
    for (index = 0; index < 8; index = index + 1) begin
      if (group_first[index])
        release_next[5:3] = release_next[5:3] | index[2:0];
      if (line_first[index])
        release_next[2:0] = release_next[2:0] | index[2:0];
    end

    for (index = 0; index < 64; index = index + 1)
      release_first[index] = group_first[index / 8] & line_first[index % 8];
  end

  wire release_go = ~(request_valid & ~request_write) & (|release_pending) & ~stop;

  always @(posedge clk) begin
    if (!local_reset_n) begin
      release_pending <= 64'd0;
      fwd_valid <= 1'b0;
      fwd_release <= 1'b0;
    end else begin
      release_pending <= (release_pending & ~({64{release_go}} & release_first)) | release_new;
      fwd_valid <= copy | release_go;
      fwd_release <= release_go;
    end
  end

  always @(posedge clk) begin
    if (!local_reset_n) begin
      fwd_line <= 6'd0;
      fwd_slot <= 6'd0;
    end else if (copy) begin
      fwd_line <= copy_line;
      fwd_slot <= request_tag;
    end else if (release_go) begin
      fwd_line <= release_next;
      fwd_slot <= 6'd0;
    end
  end

endmodule
