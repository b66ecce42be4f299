// DFI 5 port at 1:2, with the clk_mc to clk_dfi crossing both ways and the read data return.
module dfi_interface (
  input  wire         clk,                // clk_mc tree
  input  wire         clk_dfi,
  input  wire         reset_n,            // clk_mc, synchronous
  input  wire         dfi_reset_n,        // clk_dfi, asserted asynchronously
  input  wire         dfi_clear_n,        // clk_dfi, synchronous
  input  wire         stop,
  input  wire         scan_en,
  input  wire         dfi_phase,          // 1 in the second clk_mc cycle of a clk_dfi cycle
  input  wire [4:0]   trddata_en,

  // COMMAND, TWO CYCLES AFTER ITS PICK
  input  wire         cmd_valid,
  input  wire         cmd_read,
  input  wire [24:0]  cmd_address,
  input  wire [5:0]   cmd_slot,

  // WRITE DATA
  input  wire         send_valid,
  input  wire [255:0] send_data,
  input  wire [31:0]  send_mask,

  // READ DATA TO THE TOP
  output reg          rdat_valid,
  output reg  [5:0]   rdat_slot,
  output reg          rdat_half,
  output reg  [255:0] rdat_data,

  // DFI
  output reg          dfi_cs_p0,
  output reg  [24:0]  dfi_address_p0,
  output reg          dfi_cs_p1,
  output reg  [24:0]  dfi_address_p1,
  output reg          dfi_wrdata_en,
  output reg  [255:0] dfi_wrdata,
  output reg  [31:0]  dfi_wrdata_mask,
  output reg          dfi_rddata_en,
  input  wire [255:0] dfi_rddata,
  input  wire         dfi_rddata_valid
);

  // LOCAL RESET
  // A copy of the channel reset for this unit, which keeps the reset tree to one unit a cycle.
  reg local_reset_n;

  always @(posedge clk) begin
    local_reset_n <= reset_n;
  end

  localparam [2:0] CODE_RD = 3'd2;

  // CLK_MC SIDE OF THE CROSSING
  // clk_dfi captures at the edge that ends a second clk_mc cycle. The phase-0 command is held
  // from the end of the first cycle, and the phase-1 command is the scheduler's own command
  // register. Write data comes straight from the write-data line store.
  reg          hold_valid;
  reg  [24:0]  hold_address;

  always @(posedge clk) begin
    if (!local_reset_n) begin
      hold_valid <= 1'b0;
      hold_address <= 25'd0;
    end else if (!dfi_phase) begin
      hold_valid <= cmd_valid;
      hold_address <= cmd_address;
    end
  end

  // DFI PHASE-VALID FLIP-FLOPS
  // The divider stops with the reset, so these are cleared asynchronously: no command or data
  // enable from before a reset can reach the PHY after it.
  wire        read_p0  = dfi_cs_p0 & (dfi_address_p0[2:0] == CODE_RD);
  wire        read_p1  = dfi_cs_p1 & (dfi_address_p1[2:0] == CODE_RD);
  wire        read_now = read_p0 | read_p1;
  reg  [30:0] read_history;               // bit k: a RD was sent k+1 clk_dfi cycles ago
  wire [31:0] read_seen = {read_history, read_now};
  wire [4:0]  read_lag = trddata_en - 5'd1;
  wire        read_enable_next = read_seen[read_lag] | read_seen[trddata_en];

  always @(posedge clk_dfi or negedge dfi_reset_n) begin
    if (!dfi_reset_n) begin
      dfi_cs_p0 <= 1'b0;
      dfi_cs_p1 <= 1'b0;
      dfi_wrdata_en <= 1'b0;
      dfi_rddata_en <= 1'b0;
    end else begin
      dfi_cs_p0 <= hold_valid;
      dfi_cs_p1 <= cmd_valid;
      dfi_wrdata_en <= send_valid;
      dfi_rddata_en <= read_enable_next;
    end
  end

  always @(posedge clk_dfi) begin
    dfi_address_p0 <= hold_address;
    dfi_address_p1 <= cmd_address;
  end

  wire wrdata_clk;

  clock_gate u_wrdata_gate (
    .clk       (clk_dfi),
    .enable    (send_valid),
    .scan_en   (scan_en),
    .gated_clk (wrdata_clk)
  );

  always @(posedge wrdata_clk) begin
    dfi_wrdata <= send_data;
    dfi_wrdata_mask <= send_mask;
  end

  // The history is cleared in the first clk_dfi cycles after a reset, so RDs from before it
  // never raise dfi_rddata_en after it.
  always @(posedge clk_dfi) begin
    if (!dfi_clear_n)
      read_history <= 31'd0;
    else
      read_history <= {read_history[29:0], read_now};
  end

  // READ DATA CAPTURE
  reg         capture_valid;
  reg [255:0] capture_data;

  always @(posedge clk_dfi) begin
    capture_valid <= dfi_rddata_valid;
    capture_data <= dfi_rddata;
  end

  // SLOTS OF THE ISSUED RDS
  // The PHY returns read data in RD order, so the slots wait in a FIFO. 32 covers RDs four
  // cycles apart with up to 128 cycles from issue to data.
  reg  [5:0] slot_fifo [0:31];
  reg  [4:0] slot_head;
  reg  [4:0] slot_tail;
  reg  [5:0] slot_count;
  reg        second_half;

  // Read data captured at a clk_dfi edge goes to the return registers at the end of the next
  // clk_mc cycle, once per clk_dfi cycle.
  wire outstanding = (slot_count != 6'd0);
  wire taken       = capture_valid & ~dfi_phase & outstanding;
  wire slot_done   = taken & second_half;

  always @(posedge clk) begin
    if (cmd_valid && cmd_read)
      slot_fifo[slot_tail] <= cmd_slot;
  end

  // RETURN
  wire rdat_clk;

  clock_gate u_rdat_gate (
    .clk       (clk),
    .enable    (taken),
    .scan_en   (scan_en),
    .gated_clk (rdat_clk)
  );

  always @(posedge rdat_clk) begin
    rdat_data <= capture_data;
  end

  always @(posedge clk) begin
    if (!local_reset_n) begin
      slot_head <= 5'd0;
      slot_tail <= 5'd0;
      slot_count <= 6'd0;
      rdat_valid <= 1'b0;
      rdat_slot <= 6'd0;
      rdat_half <= 1'b0;
      second_half <= 1'b0;
    end else begin
      if (cmd_valid && cmd_read)
        slot_tail <= slot_tail + 5'd1;
      if (slot_done)
        slot_head <= slot_head + 5'd1;
      if (cmd_valid && cmd_read && !slot_done)
        slot_count <= slot_count + 6'd1;
      else if (!(cmd_valid && cmd_read) && slot_done)
        slot_count <= slot_count - 6'd1;

      // Data that arrives after the reset is asserted is taken and dropped.
      rdat_valid <= taken & ~stop;
      if (taken) begin
        rdat_slot <= slot_fifo[slot_head];
        rdat_half <= second_half;
        second_half <= ~second_half;
      end
    end
  end

endmodule
