// One reorder-buffer bank with its channels' holding registers and its share of the return buses.
module reorder_buffer_bank (
  input  wire         clk,
  input  wire         core_reset,
  input  wire         run,
  input  wire         scan_en,

  input  wire         rdat_valid_lower,  // channel k
  input  wire [5:0]   rdat_slot_lower,
  input  wire         rdat_half_lower,
  input  wire [255:0] rdat_data_lower,
  input  wire         rdat_valid_upper,  // channel k+4
  input  wire [5:0]   rdat_slot_upper,
  input  wire         rdat_half_upper,
  input  wire [255:0] rdat_data_upper,

  input  wire         read_valid,        // half A read this cycle, half B next
  input  wire [5:0]   read_slot,
  input  wire         read_port,
  input  wire         copy_valid,        // copy writes half A next cycle, half B after
  input  wire [5:0]   copy_slot,
  input  wire         copy_bypass,       // the copied line also goes to a port
  input  wire         copy_port,
  input  wire [255:0] copy_half_a,
  input  wire [255:0] copy_half_b,

  input  wire [255:0] bus_in_0,          // the return buses from the bank to the east
  input  wire [255:0] bus_in_1,
  output wire [255:0] bus_0,
  output wire [255:0] bus_1,
  output reg          written_a,         // a channel half was written last cycle
  output reg  [5:0]   written_a_slot,
  output reg          written_b,
  output reg  [5:0]   written_b_slot
);

  // HOLDING REGISTERS

  // index: 0 lower A, 1 upper A, 2 lower B, 3 upper B
  reg [3:0]   hold_pending;

  wire [3:0] capture = {rdat_valid_upper && rdat_half_upper, rdat_valid_lower && rdat_half_lower,
                        rdat_valid_upper && !rdat_half_upper, rdat_valid_lower && !rdat_half_lower}
                     & {4{run}};

  genvar hold;
  generate
    for (hold = 0; hold < 4; hold = hold + 1) begin : g_hold
      wire        hold_clk;
      reg [255:0] data;
      reg [5:0]   slot;

      clock_gate u_hold_gate (
        .clk      (clk),
        .enable   (capture[hold]),
        .scan_en  (scan_en),
        .gated_clk(hold_clk)
      );

      always @(posedge hold_clk) begin
        data <= hold % 2 == 0 ? rdat_data_lower : rdat_data_upper;
        slot <= hold % 2 == 0 ? rdat_slot_lower : rdat_slot_upper;
      end
    end
  endgenerate

  // WEST STAGES

  reg       read_b_valid;
  reg [5:0] read_b_slot;
  reg       read_b_port;
  reg       copy_a_valid;
  reg       copy_b_valid;
  reg [5:0] copy_a_slot;
  reg [5:0] copy_b_slot;
  reg [1:0] copy_a_bus;                // bypass to port 0 or 1
  reg [1:0] copy_b_bus;
  reg [1:0] read_a_bus;
  reg [1:0] read_b_bus;
  reg [1:0] turn;                      // channel first served on each macro

  // Reads and copies never use a macro in two consecutive cycles, so the channel writes
  // get every other cycle and each holding register drains before its next half arrives
  wire channel_a = !read_valid && !copy_a_valid;
  wire channel_b = !read_b_valid && !copy_b_valid;

  wire pick_a_upper = hold_pending[1] && (!hold_pending[0] || turn[0]);
  wire pick_b_upper = hold_pending[3] && (!hold_pending[2] || turn[1]);
  wire write_a      = channel_a && (hold_pending[0] || hold_pending[1]);
  wire write_b      = channel_b && (hold_pending[2] || hold_pending[3]);

  wire [255:0] hold_data_a = pick_a_upper ? g_hold[1].data : g_hold[0].data;
  wire [255:0] hold_data_b = pick_b_upper ? g_hold[3].data : g_hold[2].data;
  wire [5:0]   hold_slot_a = pick_a_upper ? g_hold[1].slot : g_hold[0].slot;
  wire [5:0]   hold_slot_b = pick_b_upper ? g_hold[3].slot : g_hold[2].slot;

  wire [3:0] drained = {write_b && pick_b_upper, write_b && !pick_b_upper,
                        write_a && pick_a_upper, write_a && !pick_a_upper};

  always @(posedge clk) begin
    if (core_reset) begin
      hold_pending <= 4'd0;
      read_b_valid <= 1'b0;
      copy_a_valid <= 1'b0;
      copy_b_valid <= 1'b0;
      copy_a_bus   <= 2'd0;
      copy_b_bus   <= 2'd0;
      read_a_bus   <= 2'd0;
      read_b_bus   <= 2'd0;
      turn         <= 2'd0;
      written_a    <= 1'b0;
      written_b    <= 1'b0;
    end else begin
      hold_pending <= (hold_pending & ~drained) | capture;
      read_b_valid <= read_valid;
      copy_a_valid <= copy_valid;
      copy_b_valid <= copy_a_valid;
      copy_a_bus   <= {copy_valid && copy_bypass && copy_port, copy_valid && copy_bypass && !copy_port};
      copy_b_bus   <= copy_a_bus;
      read_a_bus   <= {read_valid && read_port, read_valid && !read_port};
      read_b_bus   <= {read_b_valid && read_b_port, read_b_valid && !read_b_port};
      turn         <= turn ^ {write_b, write_a};
      written_a    <= write_a;
      written_b    <= write_b;
    end
  end

  always @(posedge clk) begin
    if (read_valid) begin
      read_b_slot <= read_slot;
      read_b_port <= read_port;
    end
    if (copy_valid) begin
      copy_a_slot <= copy_slot;
    end
    if (copy_a_valid) begin
      copy_b_slot <= copy_a_slot;
    end
    if (write_a) begin
      written_a_slot <= hold_slot_a;
    end
    if (write_b) begin
      written_b_slot <= hold_slot_b;
    end
  end

  // MACROS

  wire [255:0] out_a;
  wire [255:0] out_b;

  sram_64x256 u_half_a (
    .clk       (clk),
    .enable    (read_valid || copy_a_valid || write_a),
    .write     (!read_valid),
    .address   (read_valid ? read_slot : copy_a_valid ? copy_a_slot : hold_slot_a),
    .write_data(copy_a_valid ? copy_half_a : hold_data_a),
    .read_data (out_a)
  );

  sram_64x256 u_half_b (
    .clk       (clk),
    .enable    (read_b_valid || copy_b_valid || write_b),
    .write     (!read_b_valid),
    .address   (read_b_valid ? read_b_slot : copy_b_valid ? copy_b_slot : hold_slot_b),
    .write_data(copy_b_valid ? copy_half_b : hold_data_b),
    .read_data (out_b)
  );

  // RETURN BUSES
  // Each bank adds its own half-line to the buses from the east and passes
  // them west, so that the four banks' outputs never meet in one place.

  assign bus_0 = bus_in_0 | ({256{read_a_bus[0]}} & out_a) | ({256{read_b_bus[0]}} & out_b)
               | ({256{copy_a_bus[0]}} & copy_half_a) | ({256{copy_b_bus[0]}} & copy_half_b);
  assign bus_1 = bus_in_1 | ({256{read_a_bus[1]}} & out_a) | ({256{read_b_bus[1]}} & out_b)
               | ({256{copy_a_bus[1]}} & copy_half_a) | ({256{copy_b_bus[1]}} & copy_half_b);

endmodule
