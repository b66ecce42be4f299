// Channel request arbitration, credit counters and the request registers to the partitions.
module request_arbiter (
  input  wire         clk,
  input  wire         core_reset,
  input  wire         run,

  // sources: 0 port 0 write, 1 port 0 read, 2 port 1 write, 3 port 1 read
  input  wire         write_valid_0,
  input  wire [2:0]   write_channel_0,
  input  wire [3:0]   write_bank_0,
  input  wire [17:0]  write_row_0,
  input  wire [4:0]   write_column_0,
  input  wire [5:0]   write_line_0,
  input  wire         write_full_0,
  output wire         write_grant_0,
  input  wire         read_valid_0,
  input  wire         read_ready_0,       // slot, ID entry and descriptor available
  input  wire [2:0]   read_channel_0,
  input  wire [3:0]   read_bank_0,
  input  wire [17:0]  read_row_0,
  input  wire [4:0]   read_column_0,
  input  wire [5:0]   read_slot_0,
  output wire         read_grant_0,
  input  wire         write_valid_1,
  input  wire [2:0]   write_channel_1,
  input  wire [3:0]   write_bank_1,
  input  wire [17:0]  write_row_1,
  input  wire [4:0]   write_column_1,
  input  wire [5:0]   write_line_1,
  input  wire         write_full_1,
  output wire         write_grant_1,
  input  wire         read_valid_1,
  input  wire         read_ready_1,
  input  wire [2:0]   read_channel_1,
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
  localparam [2:0]   WRITE_CREDITS     = WRITE_QUEUE_SHARE[2:0];
  localparam [5:0] READ_CREDITS  = `DMC_READ_QUEUE_DEPTH;

  // SOURCES

  wire [3:0]  source_valid   = {read_valid_1, write_valid_1, read_valid_0, write_valid_0};
  wire [11:0] source_channel = {read_channel_1, write_channel_1, read_channel_0, write_channel_0};
  wire [15:0] source_bank    = {read_bank_1, write_bank_1, read_bank_0, write_bank_0};
  wire [71:0] source_row     = {read_row_1, write_row_1, read_row_0, write_row_0};
  wire [19:0] source_column  = {read_column_1, write_column_1, read_column_0, write_column_0};
  wire [23:0] source_tag     = {read_slot_1, write_line_1, read_slot_0, write_line_0};
  wire [3:0]  source_full    = {1'b0, write_full_1, 1'b0, write_full_0};

  // CREDITS

  reg [5:0]  read_credit  [0:7];
  reg [2:0]  write_credit [0:31];     // index {channel, bank group}
  reg [3:0]  copy_window  [0:7];      // reads sent in the last four cycles
  reg [7:0]  read_return;
  reg [31:0] write_return;

  wire [3:0] eligible;
  wire [3:0] grant;

  genvar source;
  generate
    for (source = 0; source < 4; source = source + 1) begin : g_eligible
      // A read can become a copy, so it also needs room in its channel's copy queue
      if (source == 0 || source == 2) begin : g_write
        assign eligible[source] = 1'b1;
      end else begin : g_read
        wire [2:0] channel = source_channel[3*source +: 3];
        wire [2:0] window_count = {2'd0, copy_window[channel][0]} + {2'd0, copy_window[channel][1]}
                                + {2'd0, copy_window[channel][2]} + {2'd0, copy_window[channel][3]};
        assign eligible[source] = read_credit[channel] != 6'd0
                               && {1'b0, window_count} + {1'b0, copy_count[3*channel +: 3]} < 4'd4
                               && (source == 1 ? read_ready_0 : read_ready_1);
      end
    end
  endgenerate

  wire [4:0] credit_index_0 = {credit_channel_0, credit_group_0};
  wire [4:0] credit_index_1 = {credit_channel_1, credit_group_1};
  wire       same_credit    = credit_request_0 && credit_request_1 && credit_index_0 == credit_index_1;
  reg        credit_turn;             // port that yields when both want the last credit

  // When both ports want the same queue, the one without the turn leaves it a credit
  assign credit_ready_0 = write_credit[credit_index_0] > {2'd0, same_credit && credit_turn};
  assign credit_ready_1 = write_credit[credit_index_1] > {2'd0, same_credit && !credit_turn};

  integer channel_index;
  integer queue_index;

  always @(posedge clk) begin
    if (core_reset) begin
      read_return  <= 8'd0;
      write_return <= 32'd0;
      credit_turn  <= 1'b0;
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
      for (channel_index = 0; channel_index < 8; channel_index = channel_index + 1) begin
        read_credit[channel_index] <= read_credit[channel_index]
          + {5'd0, read_return[channel_index]}
          - {5'd0, grant[1] && read_channel_0 == channel_index[2:0]}
          - {5'd0, grant[3] && read_channel_1 == channel_index[2:0]};
        copy_window[channel_index] <= {copy_window[channel_index][2:0],
          (grant[1] && read_channel_0 == channel_index[2:0]) || (grant[3] && read_channel_1 == channel_index[2:0])};
      end
      for (queue_index = 0; queue_index < 32; queue_index = queue_index + 1) begin
        write_credit[queue_index] <= write_credit[queue_index]
          + {2'd0, write_return[queue_index]}
          - {2'd0, credit_take_0 && credit_index_0 == queue_index[4:0]}
          - {2'd0, credit_take_1 && credit_index_1 == queue_index[4:0]};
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

  generate
    for (source = 0; source < 4; source = source + 1) begin : g_grant
      wire [3:0] beaten;
      genvar other;
      for (other = 0; other < 4; other = other + 1) begin : g_other
        if (source == other) begin : g_self
          assign beaten[other] = 1'b0;
        end else begin : g_pair
          assign beaten[other] = candidate[other]
                              && source_channel[3*other +: 3] == source_channel[3*source +: 3]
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

  integer lane;

  always @(posedge clk) begin
    if (core_reset) begin
      req_valid <= 8'd0;
    end else begin
      for (channel_index = 0; channel_index < 8; channel_index = channel_index + 1) begin
        req_valid[channel_index] <= 1'b0;
        for (lane = 0; lane < 4; lane = lane + 1) begin
          if (grant[lane] && source_channel[3*lane +: 3] == channel_index[2:0]) begin
            req_valid[channel_index] <= 1'b1;
          end
        end
      end
    end
  end

  always @(posedge clk) begin
    for (channel_index = 0; channel_index < 8; channel_index = channel_index + 1) begin
      for (lane = 0; lane < 4; lane = lane + 1) begin
        if (grant[lane] && source_channel[3*lane +: 3] == channel_index[2:0]) begin
          req_write[channel_index]               <= lane == 0 || lane == 2;
          req_full[channel_index]                <= source_full[lane];
          req_bank[4*channel_index +: 4]         <= source_bank[4*lane +: 4];
          req_row[18*channel_index +: 18]        <= source_row[18*lane +: 18];
          req_column[5*channel_index +: 5]       <= source_column[5*lane +: 5];
          req_tag[6*channel_index +: 6]          <= source_tag[6*lane +: 6];
        end
      end
    end
  end

endmodule
