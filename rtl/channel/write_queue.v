// Write queue of one channel, banked by bank group, entries waiting for their WR.
module write_queue #(
  parameter DEPTH = 24
) (
  input  wire                 clk,
  input  wire                 reset_n,
  input  wire                 scan_en,

  // ENTER
  input  wire [DEPTH-1:0]     load,             // payload of a vacant entry, before the search ends
  input  wire [DEPTH-1:0]     enqueue,          // one-hot, inside the group of new_bank
  input  wire [3:0]           new_bank,
  input  wire [17:0]          new_row,
  input  wire [4:0]           new_column,
  input  wire [5:0]           new_line,
  input  wire                 new_full,
  input  wire                 new_hit,
  input  wire                 new_wait,         // behind a queued read of the same line
  input  wire [4:0]           new_wait_entry,
  input  wire [DEPTH-1:0]     latest_clear,     // a newer write of the same line entered
  input  wire [DEPTH-1:0]     urgent_set,       // a read now waits on this write

  // LEAVE
  input  wire [DEPTH-1:0]     issue,            // WR issued this cycle
  input  wire                 read_left,        // the last command was the RD of entry left_entry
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
  output wire [DEPTH-1:0]     full,
  output wire [DEPTH*4-1:0]   bank,
  output wire [DEPTH*18-1:0]  row,
  output wire [DEPTH*5-1:0]   column,
  output wire [DEPTH*6-1:0]   line,
  output reg  [DEPTH-1:0]     vacant            // lowest free entry of each bank group, registered
);

  // LOCAL RESET
  // A copy of the channel reset for this unit, which keeps the reset tree to one unit a cycle.
  reg local_reset_n;

  always @(posedge clk) begin
    local_reset_n <= reset_n;
  end

  localparam GROUP = DEPTH / 4;


  // BANK GROUPS
  // Bank group g owns entries g*GROUP to g*GROUP+GROUP-1 and its own credits. The vacant entry
  // of each group is chosen a cycle ahead from the entries that are empty and not being loaded.
  genvar group;
  generate
    for (group = 0; group < 4; group = group + 1) begin : g_group
      wire [GROUP-1:0] free = ~valid[group * GROUP +: GROUP] & ~load[group * GROUP +: GROUP];

      always @(posedge clk) begin
        if (!local_reset_n)
          vacant[group * GROUP +: GROUP] <= {GROUP{1'b0}};
        else
          vacant[group * GROUP +: GROUP] <= free & (~free + {{(GROUP-1){1'b0}}, 1'b1});
      end
    end
  endgenerate

  genvar entry;
  generate
    for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_entry
      reg  [3:0]  entry_bank;
      reg  [17:0] entry_row;
      reg  [4:0]  entry_column;
      reg  [5:0]  entry_line;
      reg         entry_full;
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
        entry_line <= new_line;
        entry_full <= new_full;
        wait_entry <= new_wait_entry;
      end

      // ROW STATE
      wire same_bank = (row_bank == entry_bank);
      wire opened    = row_opened & same_bank;
      wire closed    = (row_closed & same_bank) | all_closed;
      wire row_match = (row_opened_row == entry_row);

      // CONTROL
      always @(posedge clk) begin
        if (!local_reset_n) begin
          valid[entry] <= 1'b0;
          urgent[entry] <= 1'b0;
        end else if (load[entry]) begin
          valid[entry] <= enqueue[entry];
          urgent[entry] <= 1'b0;
        end else if (issue[entry]) begin
          valid[entry] <= 1'b0;
          urgent[entry] <= 1'b0;
        end else if (urgent_set[entry]) begin
          urgent[entry] <= 1'b1;
        end
      end

      always @(posedge clk) begin
        if (load[entry]) begin
          hit[entry] <= new_hit;
          latest[entry] <= 1'b1;
          blocked[entry] <= new_wait;
          age <= 5'd0;
          aged[entry] <= 1'b0;
        end else begin
          if (opened)
            hit[entry] <= row_match;
          else if (closed)
            hit[entry] <= 1'b0;

          if (latest_clear[entry])
            latest[entry] <= 1'b0;

          // The read has issued. Its entry may be taken again from the next cycle on, so
          // the wait ends now.
          if (read_left && left_entry == wait_entry)
            blocked[entry] <= 1'b0;

          if (age_tick) begin
            age <= age + 5'd1;
            if (age == 5'd16)
              aged[entry] <= 1'b1;
          end
        end
      end

      assign full[entry] = entry_full;
      assign bank[entry * 4 +: 4] = entry_bank;
      assign row[entry * 18 +: 18] = entry_row;
      assign column[entry * 5 +: 5] = entry_column;
      assign line[entry * 6 +: 6] = entry_line;
    end
  endgenerate

endmodule
