// Write data of issued WRs, fetched late enough to be held only a few cycles before the DFI.
module write_data_fifo (
  input  wire         clk,
  input  wire         reset_n,
  input  wire         scan_en,
  input  wire         dfi_phase,          // 1 in the second clk_mc cycle of a clk_dfi cycle
  input  wire [4:0]   tphy_wrlat,

  // WR ISSUED, ONE CYCLE AFTER ITS PICK
  input  wire         write_issued,
  input  wire [5:0]   write_line,

  // FETCH FROM THE WRITE BUFFER
  output reg          fetch_valid,
  output reg  [5:0]   fetch_line,
  input  wire         wdat_valid,
  input  wire [255:0] wdat_data,
  input  wire [31:0]  wdat_strobe,

  // LINE FULLY FETCHED
  output wire         release_valid,
  output wire [5:0]   release_line,

  // HALF LINE FOR THE NEXT CLK_DFI CYCLE, HELD UNTIL ITS EDGE
  output wire         send_valid,
  output wire [255:0] send_data,
  output wire [31:0]  send_mask
);

  // LOCAL RESET
  // A copy of the channel reset for this unit, which keeps the reset tree to one unit a cycle.
  reg local_reset_n;

  always @(posedge clk) begin
    local_reset_n <= reset_n;
  end

  // SCHEDULE
  // A WR seen here reaches the DFI 3 cycles later, and its first data cycle starts at
  // due = 3 + 2 x TPHY_WRLAT cycles, one less on the second command phase. The fetch leaves 16
  // cycles before due: 12 for the top's fetch bound, 1 for the data register, 1 for the line
  // store, 1 for the clk_dfi register and 1 spare.
  reg  [6:0] now;
  wire [6:0] due_new    = now + 7'd2 + {1'b0, tphy_wrlat, 1'b0} + {6'd0, dfi_phase};
  wire [6:0] launch_now = now + 7'd17;
  wire [6:0] first_now  = now + 7'd1;
  wire [6:0] second_now = now - 7'd1;

  always @(posedge clk) begin
    if (!local_reset_n)
      now <= 7'd0;
    else
      now <= now + 7'd1;
  end

  // WAITING FETCHES
  // From the WR to its fetch is 2 x TPHY_WRLAT - 14 cycles at most (48 at 31), so no more than
  // 13 WRs four cycles apart wait here.
  reg  [5:0] pending_line [0:15];
  reg  [6:0] pending_due [0:15];
  reg  [3:0] pending_head;
  reg  [3:0] pending_tail;
  reg  [4:0] pending_count;

  wire launch = (pending_count != 5'd0) & (pending_due[pending_head] == launch_now);

  always @(posedge clk) begin
    if (write_issued) begin
      pending_line[pending_tail] <= write_line;
      pending_due[pending_tail] <= due_new;
    end
  end

  always @(posedge clk) begin
    if (!local_reset_n) begin
      pending_head <= 4'd0;
      pending_tail <= 4'd0;
      pending_count <= 5'd0;
      fetch_valid <= 1'b0;
      fetch_line <= 6'd0;
    end else begin
      if (write_issued)
        pending_tail <= pending_tail + 4'd1;
      if (launch)
        pending_head <= pending_head + 4'd1;
      if (write_issued && !launch)
        pending_count <= pending_count + 5'd1;
      else if (!write_issued && launch)
        pending_count <= pending_count - 5'd1;
      fetch_valid <= launch;
      if (launch)
        fetch_line <= pending_line[pending_head];
    end
  end

  // FETCHED LINES IN FLIGHT
  // Fetches launched and not yet sent: their due times, and the lines still to be released.
  reg  [6:0] sending_due [0:7];
  reg  [2:0] sending_head;
  reg  [2:0] sending_tail;
  reg  [3:0] sending_count;
  reg  [5:0] arriving_line [0:3];
  reg  [1:0] arriving_head;
  reg  [1:0] arriving_tail;

  always @(posedge clk) begin
    if (launch) begin
      sending_due[sending_tail] <= pending_due[pending_head];
      arriving_line[arriving_tail] <= pending_line[pending_head];
    end
  end

  // DATA INPUT REGISTER
  reg         input_valid;
  reg [255:0] input_data;
  reg [31:0]  input_strobe;
  wire        input_clk;

  clock_gate u_input_gate (
    .clk       (clk),
    .enable    (wdat_valid),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  always @(posedge input_clk) begin
    input_data <= wdat_data;
    input_strobe <= wdat_strobe;
  end

  // LINE STORE
  // A line is written no earlier than 4 cycles after its fetch leaves (the top's fastest fetch
  // is 3) and its second half is read out 17 cycles after it, whatever TPHY_WRLAT. With fetches
  // at least four cycles apart no more than four lines are held at once.
  reg  [1:0]   write_pointer;
  reg          write_half;
  reg  [1:0]   read_pointer;
  wire [2303:0] store_out;            // half line h of line l at (2l+h) x 288, mask above data

  genvar line;
  genvar half;
  generate
    for (line = 0; line < 4; line = line + 1) begin : g_line
      for (half = 0; half < 2; half = half + 1) begin : g_half
        reg  [255:0] data;
        reg  [31:0]  mask;
        wire         half_clk;

        clock_gate u_gate (
          .clk       (clk),
          .enable    (input_valid && write_pointer == line && write_half == half),
          .scan_en   (scan_en),
          .gated_clk (half_clk)
        );

        always @(posedge half_clk) begin
          data <= input_data;
          mask <= ~input_strobe;
        end

        assign store_out[(line * 2 + half) * 288 +: 288] = {mask, data};
      end
    end
  endgenerate

  // SEND
  // A half line is offered in the second clk_mc cycle of the clk_dfi cycle before its own, and
  // the clk_dfi registers of the port take it straight from the line store.
  wire [6:0] head_due    = sending_due[sending_head];
  wire       any_sending = (sending_count != 4'd0) & dfi_phase;
  wire       send_first  = any_sending & (head_due == first_now);
  wire       send_second = any_sending & (head_due == second_now);
  wire [2:0]   send_index  = {read_pointer, send_second};
  wire [287:0] send_half   = store_out[send_index * 288 +: 288];

  assign send_valid = send_first | send_second;
  assign send_data  = send_half[255:0];
  assign send_mask  = send_half[287:256];

  // RELEASE
  assign release_valid = input_valid & write_half;
  assign release_line  = arriving_line[arriving_head];

  always @(posedge clk) begin
    if (!local_reset_n) begin
      input_valid <= 1'b0;
      write_pointer <= 2'd0;
      write_half <= 1'b0;
      read_pointer <= 2'd0;
      sending_head <= 3'd0;
      sending_tail <= 3'd0;
      sending_count <= 4'd0;
      arriving_head <= 2'd0;
      arriving_tail <= 2'd0;
    end else begin
      input_valid <= wdat_valid;

      if (input_valid)
        write_half <= ~write_half;
      if (input_valid && write_half)
        write_pointer <= write_pointer + 2'd1;
      if (release_valid)
        arriving_head <= arriving_head + 2'd1;
      if (launch)
        arriving_tail <= arriving_tail + 2'd1;

      if (launch)
        sending_tail <= sending_tail + 3'd1;
      if (send_second) begin
        sending_head <= sending_head + 3'd1;
        read_pointer <= read_pointer + 2'd1;
      end
      if (launch && !send_second)
        sending_count <= sending_count + 4'd1;
      else if (!launch && send_second)
        sending_count <= sending_count - 4'd1;
    end
  end

endmodule
