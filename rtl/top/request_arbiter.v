// Channel request arbitration, credit counters and the request registers to the partitions.
module request_arbiter (
  input  wire         clk,
  input  wire         core_reset,
  input  wire         run,

  // sources: 0 port 0 write, 1 port 0 read, 2 port 1 write, 3 port 1 read
  input  wire         write_valid_0,
  input  wire [7:0]   write_select_0,     // one-hot channel
  input  wire [3:0]   write_bank_0,
  input  wire [17:0]  write_row_0,
  input  wire [4:0]   write_column_0,
  input  wire [5:0]   write_line_0,
  input  wire         write_full_0,
  output wire         write_grant_0,
  input  wire         read_valid_0,
  input  wire         read_ready_0,       // slot, ID entry and descriptor available
  input  wire [7:0]   read_select_0,
  input  wire [3:0]   read_bank_0,
  input  wire [17:0]  read_row_0,
  input  wire [4:0]   read_column_0,
  input  wire [5:0]   read_slot_0,
  output wire         read_grant_0,
  input  wire         write_valid_1,
  input  wire [7:0]   write_select_1,
  input  wire [3:0]   write_bank_1,
  input  wire [17:0]  write_row_1,
  input  wire [4:0]   write_column_1,
  input  wire [5:0]   write_line_1,
  input  wire         write_full_1,
  output wire         write_grant_1,
  input  wire         read_valid_1,
  input  wire         read_ready_1,
  input  wire [7:0]   read_select_1,
  input  wire [3:0]   read_bank_1,
  input  wire [17:0]  read_row_1,
  input  wire [4:0]   read_column_1,
  input  wire [5:0]   read_slot_1,
  output wire         read_grant_1,

  // write credits, taken when a write visit starts
  input  wire         credit_request_0,
  input  wire         credit_request_1,
  input  wire         credit_take_0,
  input  wire [2:0]   credit_channel_0,
  input  wire [1:0]   credit_group_0,
  output wire         credit_ready_0,
  input  wire         credit_take_1,
  input  wire [2:0]   credit_channel_1,
  input  wire [1:0]   credit_group_1,
  output wire         credit_ready_1,

  input  wire [23:0]  copy_count,         // queued copies of each channel, 3 bits each

  input  wire [7:0]   req_read_credit,
  input  wire [31:0]  req_write_credit,
  output reg  [7:0]   req_valid,
  output reg  [7:0]   req_write,
  output reg  [7:0]   req_full,
  output reg  [31:0]  req_bank,
  output reg  [143:0] req_row,
  output reg  [39:0]  req_column,
  output reg  [47:0]  req_tag
);

`include "dmc_sizes.vh"

  localparam integer WRITE_QUEUE_SHARE = `DMC_WRITE_QUEUE_DEPTH / 4;
  localparam integer WRITE_BITS        = $clog2(WRITE_QUEUE_SHARE + 1);
  localparam integer READ_BITS         = $clog2(`DMC_READ_QUEUE_DEPTH + 1);

  localparam [WRITE_BITS-1:0] WRITE_CREDITS = WRITE_QUEUE_SHARE;
  localparam [READ_BITS-1:0]  READ_CREDITS  = `DMC_READ_QUEUE_DEPTH;

  // SOURCES

  wire [3:0]  source_valid   = {read_valid_1, write_valid_1, read_valid_0, write_valid_0};
  wire [31:0] source_select  = {read_select_1, write_select_1, read_select_0, write_select_0};
  wire [15:0] source_bank    = {read_bank_1, write_bank_1, read_bank_0, write_bank_0};
  wire [71:0] source_row     = {read_row_1, write_row_1, read_row_0, write_row_0};
  wire [19:0] source_column  = {read_column_1, write_column_1, read_column_0, write_column_0};
  wire [23:0] source_tag     = {read_slot_1, write_line_1, read_slot_0, write_line_0};
  wire [3:0]  source_full    = {1'b0, write_full_1, 1'b0, write_full_0};

  // CREDITS

  // Each counter keeps registered flags of its level, so that a request looks up one bit
  reg [READ_BITS-1:0]  read_credit  [0:7];
  reg [7:0]            read_open;               // a read credit is left
  reg [WRITE_BITS-1:0] write_credit [0:31];     // index {channel, bank group}
  reg [31:0]           write_some;              // at least one write credit
  reg [31:0]           write_spare;             // at least two
  reg [3:0]            copy_window  [0:7];      // reads sent in the last four cycles
  reg [7:0]            read_return;
  reg [31:0]           write_return;

  wire [3:0] eligible;
  wire [3:0] grant;
  wire [7:0] copy_room;

  // A read can become a copy, so it also needs room in its channel's copy queue
  genvar channel;
  generate
    for (channel = 0; channel < 8; channel = channel + 1) begin : g_room
      wire [2:0] window_count = {2'd0, copy_window[channel][0]} + {2'd0, copy_window[channel][1]}
                              + {2'd0, copy_window[channel][2]} + {2'd0, copy_window[channel][3]};
      assign copy_room[channel] = {1'b0, window_count} + {1'b0, copy_count[3*channel +: 3]} < 4'd4;
    end
  endgenerate

  wire [7:0] read_allowed = read_open & copy_room;

  assign eligible[0] = 1'b1;
  assign eligible[1] = (read_select_0 & read_allowed) != 8'd0 && read_ready_0;
  assign eligible[2] = 1'b1;
  assign eligible[3] = (read_select_1 & read_allowed) != 8'd0 && read_ready_1;

  wire [4:0] credit_index_0 = {credit_channel_0, credit_group_0};
  wire [4:0] credit_index_1 = {credit_channel_1, credit_group_1};
  wire       same_credit    = credit_request_0 && credit_request_1 && credit_index_0 == credit_index_1;
  reg        credit_turn;             // port that yields when both want the last credit

  // When both ports want the same queue, the one without the turn leaves it a credit
  assign credit_ready_0 = write_spare[credit_index_0] || (write_some[credit_index_0] && !(same_credit && credit_turn));
  assign credit_ready_1 = write_spare[credit_index_1] || (write_some[credit_index_1] && !(same_credit && !credit_turn));

  // One read at most is granted to a channel in a cycle
  wire [7:0] read_taken = ({8{grant[1]}} & read_select_0) | ({8{grant[3]}} & read_select_1);

  wire [READ_BITS-1:0]  read_credit_next [0:7];
  wire [7:0]            read_open_next;
  wire [WRITE_BITS-1:0] write_credit_next [0:31];
  wire [31:0]           write_some_next;
  wire [31:0]           write_spare_next;

  generate
    for (channel = 0; channel < 8; channel = channel + 1) begin : g_read_credit
      wire [READ_BITS-1:0] base = read_credit[channel] + {{(READ_BITS-1){1'b0}}, read_return[channel]};
      wire [READ_BITS-1:0] less = base - 1'b1;
      assign read_credit_next[channel] = read_taken[channel] ? less : base;
      assign read_open_next[channel]   = read_taken[channel] ? base > 1 : base != 0;
    end
  endgenerate

  genvar queue;
  generate
    for (queue = 0; queue < 32; queue = queue + 1) begin : g_write_credit
      wire take_0 = credit_take_0 && credit_index_0 == queue;
      wire take_1 = credit_take_1 && credit_index_1 == queue;
      wire [WRITE_BITS:0] base     = {1'b0, write_credit[queue]} + {{WRITE_BITS{1'b0}}, write_return[queue]};
      wire [WRITE_BITS:0] less_one = base - 1'b1;
      wire [WRITE_BITS:0] less_two = base - 2'd2;
      assign write_credit_next[queue] = take_0 && take_1 ? less_two[WRITE_BITS-1:0]
                                      : take_0 || take_1 ? less_one[WRITE_BITS-1:0]
                                      : base[WRITE_BITS-1:0];
      assign write_some_next[queue]   = take_0 && take_1 ? base > 2
                                      : take_0 || take_1 ? base > 1
                                      : base != 0;
      assign write_spare_next[queue]  = take_0 && take_1 ? base > 3
                                      : take_0 || take_1 ? base > 2
                                      : base > 1;
    end
  endgenerate

  integer channel_index;
  integer queue_index;

  always @(posedge clk) begin
    if (core_reset) begin
      read_return  <= 8'd0;
      write_return <= 32'd0;
      credit_turn  <= 1'b0;
      read_open    <= 8'hff;
      write_some   <= {32{WRITE_CREDITS != 0}};
      write_spare  <= {32{WRITE_CREDITS > 1}};
      for (channel_index = 0; channel_index < 8; channel_index = channel_index + 1) begin
        read_credit[channel_index] <= READ_CREDITS;
        copy_window[channel_index] <= 4'd0;
      end
      for (queue_index = 0; queue_index < 32; queue_index = queue_index + 1) begin
        write_credit[queue_index] <= WRITE_CREDITS;
      end
    end else begin
      read_return  <= req_read_credit;
      write_return <= req_write_credit;
      if (same_credit) begin
        credit_turn <= !credit_turn;
      end
      read_open   <= read_open_next;
      write_some  <= write_some_next;
      write_spare <= write_spare_next;
      for (channel_index = 0; channel_index < 8; channel_index = channel_index + 1) begin
        read_credit[channel_index] <= read_credit_next[channel_index];
        copy_window[channel_index] <= {copy_window[channel_index][2:0], read_taken[channel_index]};
      end
      for (queue_index = 0; queue_index < 32; queue_index = queue_index + 1) begin
        write_credit[queue_index] <= write_credit_next[queue_index];
      end
    end
  end

  // AGE ORDER

  // A head that appears in a cycle is younger than every waiting one; heads that appear
  // together enter in source order (port 0 first, a write before a read)
  reg [3:0] valid_last;
  reg [3:0] granted_last;
  reg [5:0] older_q;                  // pairs 01 02 03 12 13 23: the first is older

  wire [3:0] fresh = source_valid & (~valid_last | granted_last);
  wire [5:0] older;

  genvar pair;
  generate
    for (pair = 0; pair < 6; pair = pair + 1) begin : g_pair
      localparam integer FIRST  = pair < 3 ? 0 : pair < 5 ? 1 : 2;
      localparam integer SECOND = pair < 3 ? pair + 1 : pair < 5 ? pair - 1 : 3;
      assign older[pair] = fresh[FIRST] ? fresh[SECOND] : fresh[SECOND] ? 1'b1 : older_q[pair];
    end
  endgenerate

  // Whether source first goes before source second, from the pair order above
  function goes_before;
    input integer first;
    input integer second;
    input [5:0]   order;
    begin
      if (first < second) begin
        goes_before = order[first == 0 ? second - 1 : first == 1 ? second + 1 : 5];
      end else begin
        goes_before = !order[second == 0 ? first - 1 : second == 1 ? first + 1 : 5];
      end
    end
  endfunction

  wire [3:0] candidate = source_valid & eligible & {4{run}};

  genvar source;
  generate
    for (source = 0; source < 4; source = source + 1) begin : g_grant
      wire [3:0] beaten;
      genvar other;
      for (other = 0; other < 4; other = other + 1) begin : g_other
        if (source == other) begin : g_self
          assign beaten[other] = 1'b0;
        end else begin : g_pair
          assign beaten[other] = candidate[other]
                              && (source_select[8*other +: 8] & source_select[8*source +: 8]) != 8'd0
                              && !goes_before(source, other, older);
        end
      end
      assign grant[source] = candidate[source] && beaten == 4'd0;
    end
  endgenerate

  assign write_grant_0 = grant[0];
  assign read_grant_0  = grant[1];
  assign write_grant_1 = grant[2];
  assign read_grant_1  = grant[3];

  always @(posedge clk) begin
    if (core_reset) begin
      valid_last   <= 4'd0;
      granted_last <= 4'd0;
      older_q      <= 6'd0;
    end else begin
      valid_last   <= source_valid;
      granted_last <= grant;
      older_q      <= older;
    end
  end

  // REQUEST REGISTERS

  // At most one source is granted to a channel, so each field is an AND-OR of the sources
  integer lane;
  integer target;
  reg     hit;

  reg [7:0]   select_valid;
  reg [7:0]   select_write;
  reg [7:0]   select_full;
  reg [31:0]  select_bank;
  reg [143:0] select_row;
  reg [39:0]  select_column;
  reg [47:0]  select_tag;

  always @(*) begin
    for (target = 0; target < 8; target = target + 1) begin
      select_valid[target]             = 1'b0;
      select_write[target]             = 1'b0;
      select_full[target]              = 1'b0;
      select_bank[4*target +: 4]       = 4'd0;
      select_row[18*target +: 18]      = 18'd0;
      select_column[5*target +: 5]     = 5'd0;
      select_tag[6*target +: 6]        = 6'd0;
      for (lane = 0; lane < 4; lane = lane + 1) begin
        hit = grant[lane] && source_select[8*lane + target];
        select_valid[target]         = select_valid[target] | hit;
        select_write[target]         = select_write[target] | (hit && (lane == 0 || lane == 2));
        select_full[target]          = select_full[target] | (hit && source_full[lane]);
        select_bank[4*target +: 4]   = select_bank[4*target +: 4] | ({4{hit}} & source_bank[4*lane +: 4]);
        select_row[18*target +: 18]  = select_row[18*target +: 18] | ({18{hit}} & source_row[18*lane +: 18]);
        select_column[5*target +: 5] = select_column[5*target +: 5] | ({5{hit}} & source_column[5*lane +: 5]);
        select_tag[6*target +: 6]    = select_tag[6*target +: 6] | ({6{hit}} & source_tag[6*lane +: 6]);
      end
    end
  end

  always @(posedge clk) begin
    if (core_reset) begin
      req_valid <= 8'd0;
    end else begin
      req_valid <= select_valid;
    end
  end

  always @(posedge clk) begin
    for (channel_index = 0; channel_index < 8; channel_index = channel_index + 1) begin
      if (select_valid[channel_index]) begin
        req_write[channel_index]           <= select_write[channel_index];
        req_full[channel_index]            <= select_full[channel_index];
        req_bank[4*channel_index +: 4]     <= select_bank[4*channel_index +: 4];
        req_row[18*channel_index +: 18]    <= select_row[18*channel_index +: 18];
        req_column[5*channel_index +: 5]   <= select_column[5*channel_index +: 5];
        req_tag[6*channel_index +: 6]      <= select_tag[6*channel_index +: 6];
      end
    end
  end

endmodule
