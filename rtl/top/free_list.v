// Free list of one 64-entry buffer bank, with one entry held ready for each AXI port.
module free_list (
  input  wire        clk,
  input  wire        core_reset,
  input  wire        take_0,           // port 0 uses its held entry
  input  wire        take_1,
  input  wire [63:0] freed,
  output reg         ready_0,
  output reg  [5:0]  index_0,
  output reg         ready_1,
  output reg  [5:0]  index_1
);

  // The lowest set bit is isolated by x & -x and encoded by OR trees, so the depth stays
  // logarithmic
  function [5:0] lowest_set;
    input [63:0] bits;
    reg   [63:0] lowest;
    integer position;
    begin
      lowest     = bits & (~bits + 64'd1);
      lowest_set = 6'd0;
      for (position = 0; position < 64; position = position + 1) begin
        lowest_set = lowest_set | ({6{lowest[position]}} & position[5:0]);
      end
    end
  endfunction

  reg  [63:0] free;
  reg  [63:0] reversed;
  integer     position;

  always @(*) begin
    for (position = 0; position < 64; position = position + 1) begin
      reversed[position] = free[63 - position];
    end
  end

  // Port 0 holds the lowest free entry and port 1 the highest
  wire [5:0] low  = lowest_set(free);
  wire [5:0] high = ~lowest_set(reversed);
  wire       any  = free != 64'd0;
  wire       two  = (free & (free - 64'd1)) != 64'd0;

  // The held entries are chosen from the registered list, so a take only selects a refill
  wire refill_0 = (take_0 || !ready_0) && any;
  wire refill_1 = (take_1 || !ready_1) && (refill_0 ? two : any);

  wire [63:0] held = (refill_0 ? 64'd1 << low : 64'd0) | (refill_1 ? 64'd1 << high : 64'd0);

  always @(posedge clk) begin
    if (core_reset) begin
      free    <= {64{1'b1}};
      ready_0 <= 1'b0;
      ready_1 <= 1'b0;
    end else begin
      free    <= (free & ~held) | freed;
      ready_0 <= refill_0 || (ready_0 && !take_0);
      ready_1 <= refill_1 || (ready_1 && !take_1);
    end
  end

  always @(posedge clk) begin
    if (refill_0) begin
      index_0 <= low;
    end
    if (refill_1) begin
      index_1 <= high;
    end
  end

endmodule
