// One write-buffer bank: two line-half macros and the write-data register of its two channels.
module write_buffer_bank (
  input  wire         clk,
  input  wire         core_reset,
  input  wire         scan_en,

  input  wire         op_valid,          // line read in this cycle (half A), half B follows
  input  wire         op_fetch,          // 1 fetch for a channel, 0 copy
  input  wire         op_upper,          // fetch for channel k+4
  input  wire [5:0]   op_line,

  input  wire         fill_a,            // half A written this cycle
  input  wire         fill_a_port,
  input  wire         fill_b,
  input  wire         fill_b_port,
  input  wire [5:0]   fill_line_0,
  input  wire [255:0] fill_data_0,
  input  wire [5:0]   fill_line_1,
  input  wire [255:0] fill_data_1,

  input  wire [63:0]  enables,           // byte-enable word read with half A
  output wire [255:0] half_a,
  output wire [255:0] half_b,

  output reg  [255:0] wdat_data,
  output reg  [31:0]  wdat_strobe,
  output reg          wdat_valid_lower,
  output reg          wdat_valid_upper
);

  // READ STAGES

  reg       stage_b_valid;
  reg       stage_b_fetch;
  reg       stage_b_upper;
  reg [5:0] stage_b_line;
  reg       fetch_a_done;              // half A of a fetch is on the macro output
  reg       fetch_b_done;
  reg       fetch_a_upper;
  reg       fetch_b_upper;

  always @(posedge clk) begin
    if (core_reset) begin
      stage_b_valid <= 1'b0;
      fetch_a_done  <= 1'b0;
      fetch_b_done  <= 1'b0;
    end else begin
      stage_b_valid <= op_valid;
      fetch_a_done  <= op_valid && op_fetch;
      fetch_b_done  <= stage_b_valid && stage_b_fetch;
    end
  end

  always @(posedge clk) begin
    if (op_valid) begin
      stage_b_fetch <= op_fetch;
      stage_b_upper <= op_upper;
      stage_b_line  <= op_line;
      fetch_a_upper <= op_upper;
    end
    if (stage_b_valid) begin
      fetch_b_upper <= stage_b_upper;
    end
  end

  // MACROS

  wire [5:0]   fill_a_line = fill_a_port ? fill_line_1 : fill_line_0;
  wire [5:0]   fill_b_line = fill_b_port ? fill_line_1 : fill_line_0;

  sram_64x256 u_half_a (
    .clk       (clk),
    .enable    (op_valid || fill_a),
    .write     (!op_valid),
    .address   (op_valid ? op_line : fill_a_line),
    .write_data(fill_a_port ? fill_data_1 : fill_data_0),
    .read_data (half_a)
  );

  sram_64x256 u_half_b (
    .clk       (clk),
    .enable    (stage_b_valid || fill_b),
    .write     (!stage_b_valid),
    .address   (stage_b_valid ? stage_b_line : fill_b_line),
    .write_data(fill_b_port ? fill_data_1 : fill_data_0),
    .read_data (half_b)
  );

  // WRITE DATA TO THE CHANNELS

  reg [31:0] strobe_high;
  wire       wdat_clk;

  clock_gate u_wdat_gate (
    .clk      (clk),
    .enable   (fetch_a_done || fetch_b_done),
    .scan_en  (scan_en),
    .gated_clk(wdat_clk)
  );

  always @(posedge wdat_clk) begin
    wdat_data   <= fetch_a_done ? half_a : half_b;
    wdat_strobe <= fetch_a_done ? enables[31:0] : strobe_high;
  end

  always @(posedge clk) begin
    if (fetch_a_done) begin
      strobe_high <= enables[63:32];
    end
  end

  always @(posedge clk) begin
    if (core_reset) begin
      wdat_valid_lower <= 1'b0;
      wdat_valid_upper <= 1'b0;
    end else begin
      wdat_valid_lower <= (fetch_a_done && !fetch_a_upper) || (fetch_b_done && !fetch_b_upper);
      wdat_valid_upper <= (fetch_a_done && fetch_a_upper) || (fetch_b_done && fetch_b_upper);
    end
  end

endmodule
