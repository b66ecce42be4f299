// Relative age of every read and write entry, with the oldest-of-set pick.
module age_matrix #(
  parameter ENTRIES = 56
) (
  input  wire               clk,
  input  wire               scan_en,
  input  wire               entering,     // a request may enter in this cycle
  input  wire [ENTRIES-1:0] enqueue,      // one-hot, one entry per cycle at most; may be empty
  input  wire [ENTRIES-1:0] candidates,
  output wire [ENTRIES-1:0] oldest
);

  localparam PAIRS = ENTRIES * (ENTRIES - 1) / 2;

  // Bit (i, j) with i < j is set when entry i is older than entry j. Only the upper triangle is
  // stored, and an entering entry becomes younger than every other, valid or not.
  reg  [PAIRS-1:0]           upper;
  wire [ENTRIES*ENTRIES-1:0] older;       // bit e*ENTRIES+j: entry j is older than entry e
  wire                       matrix_clk;

  clock_gate u_gate (
    .clk       (clk),
    .enable    (entering),
    .scan_en   (scan_en),
    .gated_clk (matrix_clk)
  );

  genvar row;
  genvar col;
  generate
    for (row = 0; row < ENTRIES; row = row + 1) begin : g_row
      for (col = row + 1; col < ENTRIES; col = col + 1) begin : g_col
        localparam integer K = row * (2 * ENTRIES - row - 1) / 2 + (col - row - 1);

        always @(posedge matrix_clk) begin
          if (enqueue[col])
            upper[K] <= 1'b1;
          else if (enqueue[row])
            upper[K] <= 1'b0;
        end

        assign older[col * ENTRIES + row] = upper[K];
        assign older[row * ENTRIES + col] = ~upper[K];
      end
      assign older[row * ENTRIES + row] = 1'b0;
    end
  endgenerate

  // OLDEST OF THE CANDIDATES
  genvar entry;
  generate
    for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : g_pick
      assign oldest[entry] = candidates[entry] & ~|(candidates & older[entry * ENTRIES +: ENTRIES]);
    end
  endgenerate

endmodule
