// Active-ID table and line return of one AXI port, in AR order.
module read_return (
  input  wire         clk,
  input  wire         core_reset,
  input  wire         scan_en,

  // AR handshake, and the visit presented by the port and its allocation
  input  wire         accept_valid,
  input  wire [7:0]   accept_id,
  input  wire         present_first,
  input  wire [7:0]   present_id,
  output wire         id_ready,          // the visit can be allocated
  output wire         id_table_full,     // 32 IDs in use from the next cycle
  input  wire         alloc_valid,
  input  wire [7:0]   alloc_slot,        // {bank, slot}
  input  wire         alloc_last,        // last visit of its burst
  input  wire [5:0]   alloc_offset,
  input  wire [2:0]   alloc_size,
  input  wire [7:0]   alloc_length,
  input  wire [1:0]   alloc_burst,
  output wire         link_write,
  output reg  [7:0]   link_write_index,

  // slot state
  input  wire [255:0] ready,             // both halves written
  input  wire [255:0] last_visit,
  output wire [7:0]   link_address,
  input  wire [7:0]   link_data,

  // a copy to the first slot of the next burst can go straight to the port
  output wire         can_bypass,
  output wire [7:0]   head_slot,
  input  wire         bypass_take,

  // reorder-buffer reads
  output wire         want,
  output wire [7:0]   want_slot,
  input  wire         grant,
  output wire         entry,             // line entry of the read or bypass
  output wire         free_valid,
  output wire [7:0]   free_slot,

  input  wire         entry_done,
  output reg          burst_start,
  output reg  [7:0]   burst_id,
  output reg  [5:0]   burst_offset,
  output reg  [2:0]   burst_size,
  output reg  [7:0]   burst_length,
  output reg  [1:0]   burst_type
);

  localparam [1:0] IDLE   = 2'd0;
  localparam [1:0] LOOKUP = 2'd1;
  localparam [1:0] ACTIVE = 2'd2;

  // Lowest set bit by a prefix OR of log depth, and a one-hot index by an OR tree
  function [31:0] lowest_one;
    input [31:0] bits;
    reg   [31:0] below;
    begin
      below      = bits << 1;
      below      = below | (below << 1);
      below      = below | (below << 2);
      below      = below | (below << 4);
      below      = below | (below << 8);
      below      = below | (below << 16);
      lowest_one = bits & ~below;
    end
  endfunction

  function [4:0] index_of;
    input [31:0] one_hot;
    integer position;
    begin
      index_of = 5'd0;
      for (position = 0; position < 32; position = position + 1) begin
        index_of = index_of | ({5{one_hot[position]}} & position[4:0]);
      end
    end
  endfunction

  // ID TABLE

  // The table only bounds the IDs in use. Bursts return in AR order, which keeps the order
  // of each ID, and the tail burst of an entry frees it on its return.
  reg  [31:0]  id_valid;
  reg          table_full;
  wire [255:0] id_value;               // 8 bits an entry
  wire [159:0] id_tail;                // 5 bits an entry

  // The entry of the presented ID is found when its AR is taken and then kept up to date, so
  // that no compare lies on the allocation path. No visit is allocated in the cycle of an AR
  // handshake, and only a lookup frees an entry.
  wire [31:0] accept_match;
  reg  [31:0] id_match;

  genvar index;
  generate
    for (index = 0; index < 32; index = index + 1) begin : g_match
      assign accept_match[index] = id_valid[index] && id_value[8*index +: 8] == accept_id;
    end
  endgenerate

  wire        id_hit     = id_match != 32'd0;
  wire [31:0] new_id     = lowest_one(~id_valid);
  wire [31:0] entry_bits = id_hit ? id_match : new_id;  // one-hot
  wire [4:0]  entry_used = index_of(entry_bits);
  wire        last_free  = (id_valid | new_id) == {32{1'b1}};

  // BURST QUEUE

  // One record per burst, in AR order
  wire [255:0] burst_first;            // slot of the first visit
  wire [159:0] burst_entry;            // its ID table entry
  wire [191:0] burst_start_offset;
  wire [95:0]  burst_beat_size;
  wire [255:0] burst_beats;
  wire [63:0]  burst_kind;
  reg  [31:0]  burst_done;             // every visit of the burst has a slot
  reg  [4:0]   queue_head;
  reg  [4:0]   queue_tail;
  reg  [5:0]   queue_count;
  reg  [1:0]   state;

  wire lookup     = state == LOOKUP;
  wire queue_full = queue_count[5];

  // The lookup retires the head burst, so no visit is taken in that cycle
  assign id_ready = !lookup && (!present_first || ((id_hit || !table_full) && !queue_full));

  wire alloc_first = alloc_valid && present_first;

  wire [4:0]  head_entry   = burst_entry[5*queue_head +: 5];
  wire        head_last    = id_tail[5*head_entry +: 5] == queue_head;
  wire        lookup_frees = lookup && head_last;
  wire [31:0] entry_freed  = lookup_frees ? 32'd1 << head_entry : 32'd0;

  always @(posedge clk) begin
    if (core_reset) begin
      id_match <= 32'd0;
    end else if (accept_valid) begin
      id_match <= accept_match & ~entry_freed;
    end else begin
      id_match <= (id_match & ~entry_freed) | ({32{alloc_first && !id_hit}} & new_id);
    end
  end

  assign id_table_full = !lookup_frees && (table_full || (last_free && alloc_first && !id_hit));

  // Links join the visits of one burst, which the port allocates back to back
  assign link_write = alloc_valid && !present_first;

  always @(posedge clk) begin
    if (alloc_valid) begin
      link_write_index <= alloc_slot;
    end
  end

  // RETURN SEQUENCER

  reg [7:0]  current_slot;
  reg        current_valid;
  reg        current_bypassed;
  reg [7:0]  previous_slot;
  reg        previous_free;            // the burst's last slot is freed in this cycle
  reg [1:0]  entries_used;
  reg        entry_pointer;
  reg        launched_last;
  reg        launched_before;          // a launch two cycles back

  wire [1:0] entries_free = 2'd2 - entries_used + {1'b0, entry_done};

  // A burst is offered only once all its visits have slots, so the return never waits on
  // the split while slots of a full bank sit behind it
  wire head_valid = queue_count != 6'd0 && burst_done[queue_head];

  assign head_slot = burst_first[8*queue_head +: 8];

  // The head's first slot is looked up a cycle ahead, since its 256-way choice is too slow for
  // the state update. The lookup that moves the head clears the flag, and the written bits of
  // an allocated slot only rise, so a flag a cycle old never starts a burst that is not ready.
  reg head_ready;

  always @(posedge clk) begin
    if (core_reset) begin
      head_ready <= 1'b0;
    end else begin
      head_ready <= !lookup && head_valid && ready[head_slot];
    end
  end

  // A bypassed line reaches the return register a cycle sooner than a launched one, so a bypass
  // one or two cycles after a launch would meet one of the launch's halves there
  assign can_bypass = state == IDLE && head_valid && entries_free != 2'd0 && !launched_last
                   && !launched_before;

  wire take_bypass = bypass_take && can_bypass;

  assign want      = state == ACTIVE && current_valid && ready[current_slot]
                  && entries_free != 2'd0 && !launched_last;
  assign want_slot = current_slot;

  wire launch         = want && grant;
  wire burst_end      = launch && last_visit[current_slot];
  wire bypass_entered = lookup && current_bypassed;
  wire bypass_end     = bypass_entered && last_visit[current_slot];

  assign entry = entry_pointer;

  // A slot is freed once its link has been followed, not when its data leaves
  wire follow = state == ACTIVE && !current_valid;

  assign link_address = previous_slot;
  assign free_valid   = follow || previous_free;
  assign free_slot    = previous_slot;

  always @(posedge clk) begin
    if (core_reset) begin
      state            <= IDLE;
      current_valid    <= 1'b0;
      current_bypassed <= 1'b0;
      previous_free    <= 1'b0;
      entries_used     <= 2'd0;
      entry_pointer    <= 1'b0;
      launched_last    <= 1'b0;
      launched_before  <= 1'b0;
      burst_start      <= 1'b0;
    end else begin
      launched_last   <= launch;
      launched_before <= launched_last;
      previous_free   <= burst_end || bypass_end;
      burst_start     <= lookup;

      // A bypass takes its line entry in the lookup that follows it
      entries_used <= entries_used + {1'b0, launch || bypass_entered} - {1'b0, entry_done};
      if (launch || bypass_entered) begin
        entry_pointer <= !entry_pointer;
      end

      case (state)
        IDLE: begin
          if (take_bypass || head_ready) begin
            state            <= LOOKUP;
            current_bypassed <= take_bypass;
          end
        end
        LOOKUP: begin
          state         <= bypass_end ? IDLE : ACTIVE;
          current_valid <= !current_bypassed;
        end
        default: begin
          if (burst_end) begin
            state            <= head_ready ? LOOKUP : IDLE;
            current_bypassed <= 1'b0;
            current_valid    <= 1'b0;
          end else if (launch) begin
            current_valid <= 1'b0;
          end else if (follow) begin
            current_valid <= 1'b1;
          end
        end
      endcase
    end
  end

  always @(posedge clk) begin
    if (state != ACTIVE) begin
      current_slot <= head_slot;
    end else if (follow) begin
      current_slot <= link_data;
    end
    if (lookup) begin
      previous_slot <= head_slot;
      burst_id      <= id_value[8*head_entry +: 8];
      burst_offset  <= burst_start_offset[6*queue_head +: 6];
      burst_size    <= burst_beat_size[3*queue_head +: 3];
      burst_length  <= burst_beats[8*queue_head +: 8];
      burst_type    <= burst_kind[2*queue_head +: 2];
    end else if (launch) begin
      previous_slot <= current_slot;
    end
  end

  // TABLE UPDATES

  always @(posedge clk) begin
    if (core_reset) begin
      id_valid    <= 32'd0;
      table_full  <= 1'b0;
      queue_head  <= 5'd0;
      queue_tail  <= 5'd0;
      queue_count <= 6'd0;
    end else begin
      table_full  <= id_table_full;
      queue_count <= queue_count + {5'd0, alloc_first} - {5'd0, lookup};
      if (alloc_first) begin
        queue_tail <= queue_tail + 5'd1;
      end
      if (lookup) begin
        queue_head <= queue_head + 5'd1;
      end
      id_valid <= (id_valid | ({32{alloc_first && !id_hit}} & new_id)) & ~entry_freed;
    end
  end

  // The burst being split is the last one queued
  wire [4:0] split_burst = alloc_first ? queue_tail : queue_tail - 5'd1;

  always @(posedge clk) begin
    if (alloc_valid) begin
      burst_done[split_burst] <= alloc_last;
    end
  end

  // Records and ID entries are written whole, each under its own clock gate. A matching
  // entry is written with the ID that it already holds.
  generate
    for (index = 0; index < 32; index = index + 1) begin : g_record
      wire       burst_clk;
      wire       entry_clk;
      reg  [7:0] first;
      reg  [4:0] owner;
      reg  [5:0] offset;
      reg  [2:0] size;
      reg  [7:0] beats;
      reg  [1:0] kind;
      reg  [7:0] value;
      reg  [4:0] tail;

      clock_gate u_burst_gate (
        .clk      (clk),
        .enable   (alloc_first && queue_tail == index),
        .scan_en  (scan_en),
        .gated_clk(burst_clk)
      );

      always @(posedge burst_clk) begin
        first  <= alloc_slot;
        owner  <= entry_used;
        offset <= alloc_offset;
        size   <= alloc_size;
        beats  <= alloc_length;
        kind   <= alloc_burst;
      end

      assign burst_first[8*index +: 8]        = first;
      assign burst_entry[5*index +: 5]        = owner;
      assign burst_start_offset[6*index +: 6] = offset;
      assign burst_beat_size[3*index +: 3]    = size;
      assign burst_beats[8*index +: 8]        = beats;
      assign burst_kind[2*index +: 2]         = kind;

      clock_gate u_entry_gate (
        .clk      (clk),
        .enable   (alloc_first && entry_bits[index]),
        .scan_en  (scan_en),
        .gated_clk(entry_clk)
      );

      always @(posedge entry_clk) begin
        value <= present_id;
        tail  <= queue_tail;
      end

      assign id_value[8*index +: 8] = value;
      assign id_tail[5*index +: 5]  = tail;
    end
  endgenerate

endmodule
