// Free list of one 64-entry buffer bank, with one entry held ready for each AXI port.
module free_list (
  input  wire        clk,
  input  wire        core_reset,
  input  wire        take_0,           // port 0 uses its held entry
  input  wire        take_1,
  input  wire [63:0] freed,
  output wire        ready_0,          // low in the cycle after a take
  output reg  [5:0]  index_0,
  output wire        ready_1,
  output reg  [5:0]  index_1
);

  // Bit i of the result is set when a bit below i is set: a prefix OR of log depth
  function [63:0] set_below;
    input [63:0] bits;
    reg   [63:0] below;
    begin
      below     = bits << 1;
      below     = below | (below << 1);
      below     = below | (below << 2);
      below     = below | (below << 4);
      below     = below | (below << 8);
      below     = below | (below << 16);
      set_below = below | (below << 32);
    end
  endfunction

  function [5:0] index_of;
    input [63:0] one_hot;
    integer position;
    begin
      index_of = 6'd0;
      for (position = 0; position < 64; position = position + 1) begin
        index_of = index_of | ({6{one_hot[position]}} & position[5:0]);
      end
    end
  endfunction

  reg  [63:0] free;
  reg  [63:0] reversed;
  reg  [63:0] high_one;
  integer     position;

  // Port 0 holds the lowest free entry and port 1 the highest
  wire [63:0] free_below     = set_below(free);
  wire [63:0] reversed_below = set_below(reversed);
  wire [63:0] low_one        = free & ~free_below;
  wire [63:0] reversed_one   = reversed & ~reversed_below;
  wire [5:0]  low            = index_of(low_one);
  wire [5:0]  high           = ~index_of(reversed_one);
  wire        any            = free != 64'd0;
  wire        two            = (free & free_below) != 64'd0;

  always @(*) begin
    for (position = 0; position < 64; position = position + 1) begin
      reversed[position] = free[63 - position];
      high_one[position] = reversed_one[63 - position];
    end
  end

  // The held entries are chosen from the registered list, and a take is registered before it
  // selects a refill, so that the grant that takes an entry ends here. The port sees no entry
  // in the cycle after its take, while the refill is chosen. When both ports want the last free
  // entry they take turns, or a port that keeps taking would starve the other.
  reg held_0;
  reg held_1;
  reg took_0;
  reg took_1;
  reg turn;

  assign ready_0 = held_0 && !took_0;
  assign ready_1 = held_1 && !took_1;

  wire want_0   = took_0 || !held_0;
  wire want_1   = took_1 || !held_1;
  wire contest  = want_0 && want_1 && any && !two;
  wire refill_0 = want_0 && any && !(contest && turn);
  wire refill_1 = want_1 && (refill_0 ? two : any);

  wire [63:0] held = ({64{refill_0}} & low_one) | ({64{refill_1}} & high_one);

  always @(posedge clk) begin
    if (core_reset) begin
      free   <= {64{1'b1}};
      held_0 <= 1'b0;
      held_1 <= 1'b0;
      took_0 <= 1'b0;
      took_1 <= 1'b0;
      turn   <= 1'b0;
    end else begin
      free   <= (free & ~held) | freed;
      turn   <= turn ^ contest;
      held_0 <= refill_0 || (held_0 && !took_0);
      held_1 <= refill_1 || (held_1 && !took_1);
      took_0 <= take_0;
      took_1 <= take_1;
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
