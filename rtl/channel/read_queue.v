// Read queue of one channel, holding up to 32 reads until their RD.
module read_queue #(
  parameter DEPTH = 32
) (
  input  wire                 clk,
  input  wire                 reset_n,
  input  wire                 scan_en,

  // ENTER
  input  wire [DEPTH-1:0]     load,             // payload of a vacant entry, before the search ends
  input  wire [DEPTH-1:0]     enqueue,          // one-hot
  input  wire [3:0]           new_bank,
  input  wire [17:0]          new_row,
  input  wire [4:0]           new_column,
  input  wire [5:0]           new_slot,
  input  wire                 new_hit,
  input  wire                 new_wait,         // behind a queued partial write
  input  wire [4:0]           new_wait_entry,
  input  wire [DEPTH-1:0]     latest_clear,     // a newer read of the same line entered
  input  wire [DEPTH-1:0]     urgent_set,       // a write now waits on this read

  // LEAVE
  input  wire [DEPTH-1:0]     issue,            // RD issued this cycle
  input  wire                 write_left,       // the last command was the WR of entry left_entry
  input  wire [4:0]           left_entry,

  // ROW COMMAND, TWO CYCLES AFTER ITS PICK
  input  wire                 row_opened,
  input  wire                 row_closed,
  input  wire                 all_closed,
  input  wire [3:0]           row_bank,
  input  wire [17:0]          row_opened_row,

  input  wire                 age_tick,         // the seventeenth tick marks an entry aged

  output reg  [DEPTH-1:0]     valid,
  output reg  [DEPTH-1:0]     hit,
  output reg  [DEPTH-1:0]     latest,
  output reg  [DEPTH-1:0]     blocked,
  output reg  [DEPTH-1:0]     aged,
  output reg  [DEPTH-1:0]     urgent,
  output wire [DEPTH*4-1:0]   bank,
  output wire [DEPTH*18-1:0]  row,
  output wire [DEPTH*5-1:0]   column,
  output wire [DEPTH*6-1:0]   slot,
  output reg  [DEPTH-1:0]     vacant            // lowest free entry, registered
);

  // LOCAL RESET
  // A copy of the channel reset for this unit, which keeps the reset tree to one unit a cycle.
  reg local_reset_n;

  always @(posedge clk) begin
    local_reset_n <= reset_n;
  end

  // VACANT ENTRY
  // Chosen a cycle ahead from the entries that are empty and not being loaded: the lowest group
  // of eight with one, then the lowest in it. An entry freed in this cycle is offered from the
  // next one, well before its credit can bring a request.
  localparam GROUPS = DEPTH / 8;

  wire [DEPTH-1:0]  free = ~valid & ~load;
  reg  [GROUPS-1:0] group_free;
  reg  [GROUPS-1:0] group_below;
  reg  [DEPTH-1:0]  first_free;
  reg  [7:0]        entry_below;
  integer           group;
  integer           position;

  always @* begin
    for (group = 0; group < GROUPS; group = group + 1)
      group_free[group] = |free[group * 8 +: 8];

    group_below[0] = 1'b0;
    for (group = 1; group < GROUPS; group = group + 1)
      group_below[group] = group_below[group - 1] | group_free[group - 1];

    for (group = 0; group < GROUPS; group = group + 1) begin
      entry_below[0] = 1'b0;
      for (position = 1; position < 8; position = position + 1)
        entry_below[position] = entry_below[position - 1] | free[group * 8 + position - 1];
      for (position = 0; position < 8; position = position + 1)
        first_free[group * 8 + position] = free[group * 8 + position] & ~entry_below[position] & ~group_below[group];
    end
  end

  always @(posedge clk) begin
    if (!local_reset_n)
      vacant <= {DEPTH{1'b0}};
    else
      vacant <= first_free;
  end

  genvar entry;
  generate
    for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_entry
      reg  [3:0]  entry_bank;
      reg  [17:0] entry_row;
      reg  [4:0]  entry_column;
      reg  [5:0]  entry_slot;
      reg  [4:0]  wait_entry;
      reg  [4:0]  age;
      wire        payload_clk;

      // PAYLOAD
      clock_gate u_gate (
        .clk       (clk),
        .enable    (load[entry]),
        .scan_en   (scan_en),
        .gated_clk (payload_clk)
      );

      always @(posedge payload_clk) begin
        entry_bank <= new_bank;
        entry_row <= new_row;
        entry_column <= new_column;
        entry_slot <= new_slot;
        wait_entry <= new_wait_entry;
      end

      // ROW STATE
      wire same_bank = (row_bank == entry_bank);
      wire opened    = row_opened & same_bank;
      wire closed    = (row_closed & same_bank) | all_closed;
      wire row_match = (row_opened_row == entry_row);

      // CONTROL
      always @(posedge clk) begin
        if (!local_reset_n)
          valid[entry] <= 1'b0;
        else if (enqueue[entry])
          valid[entry] <= 1'b1;
        else if (issue[entry])
          valid[entry] <= 1'b0;
      end

      always @(posedge clk) begin
        if (load[entry]) begin
          hit[entry] <= new_hit;
          latest[entry] <= 1'b1;
          blocked[entry] <= new_wait;
          urgent[entry] <= 1'b0;
          age <= 5'd0;
          aged[entry] <= 1'b0;
        end else begin
          if (opened)
            hit[entry] <= row_match;
          else if (closed)
            hit[entry] <= 1'b0;

          if (latest_clear[entry])
            latest[entry] <= 1'b0;

          if (urgent_set[entry])
            urgent[entry] <= 1'b1;

          // The write has issued. Its entry may be taken again from the next cycle on, so
          // the wait ends now.
          if (write_left && left_entry == wait_entry)
            blocked[entry] <= 1'b0;

          if (age_tick) begin
            age <= age + 5'd1;
            if (age == 5'd16)
              aged[entry] <= 1'b1;
          end
        end
      end

      assign bank[entry * 4 +: 4] = entry_bank;
      assign row[entry * 18 +: 18] = entry_row;
      assign column[entry * 5 +: 5] = entry_column;
      assign slot[entry * 6 +: 6] = entry_slot;
    end
  endgenerate

endmodule
