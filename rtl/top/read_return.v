// Active-ID table and in-order line return of one AXI port.
module read_return (
  input  wire         clk,
  input  wire         core_reset,

  // visit presented by the port, and its allocation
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
  output wire [7:0]   link_write_index,

  // slot state
  input  wire [255:0] ready,             // both halves written
  input  wire [255:0] last_visit,
  output wire [7:0]   link_address,
  input  wire [7:0]   link_data,
  output reg  [255:0] heads,             // first slot of an ID's next burst, not yet taken

  // copies that can go straight to the port
  output wire         can_bypass,
  input  wire         bypass_take,
  input  wire [7:0]   bypass_slot,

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

  localparam [2:0] IDLE   = 3'd0;
  localparam [2:0] LOOKUP = 3'd1;
  localparam [2:0] ACTIVE = 3'd2;
  localparam [2:0] FINISH = 3'd3;    // the burst's last line has gone; read its successor
  localparam [2:0] APPLY  = 3'd4;    // update the ID table

  // The lowest set bit is isolated by x & -x and encoded by OR trees to keep the depth
  // logarithmic
  function [4:0] lowest_of_32;
    input [31:0] bits;
    reg   [31:0] lowest;
    integer position;
    begin
      lowest       = bits & (~bits + 32'd1);
      lowest_of_32 = 5'd0;
      for (position = 0; position < 32; position = position + 1) begin
        lowest_of_32 = lowest_of_32 | ({5{lowest[position]}} & position[4:0]);
      end
    end
  endfunction

  function [7:0] lowest_of_256;
    input [255:0] bits;
    reg   [255:0] lowest;
    integer position;
    begin
      lowest        = bits & (~bits + 256'd1);
      lowest_of_256 = 8'd0;
      for (position = 0; position < 256; position = position + 1) begin
        lowest_of_256 = lowest_of_256 | ({8{lowest[position]}} & position[7:0]);
      end
    end
  endfunction

  // ID TABLE AND BURST DESCRIPTORS

  reg [31:0] id_valid;
  reg        table_full;
  reg [7:0]  id_value     [0:31];
  reg [7:0]  id_head_slot [0:31];
  reg [7:0]  id_tail_slot [0:31];
  reg [4:0]  id_head_desc [0:31];
  reg [4:0]  id_tail_desc [0:31];

  reg [31:0] desc_valid;
  reg [31:0] desc_done;                // every visit of the burst has a slot
  reg [5:0]  desc_offset [0:31];
  reg [2:0]  desc_size   [0:31];
  reg [7:0]  desc_length [0:31];
  reg [1:0]  desc_burst  [0:31];
  reg [4:0]  desc_next   [0:31];

  reg [2:0]  state;
  reg [31:0] current_id;               // one-hot

  wire [31:0] id_match;

  genvar index;
  generate
    for (index = 0; index < 32; index = index + 1) begin : g_match
      assign id_match[index] = id_valid[index] && id_value[index] == present_id;
    end
  endgenerate

  wire [31:0] head_match;
  reg  [7:0]  hit_head_slot;
  reg  [7:0]  hit_tail_slot;
  reg  [4:0]  hit_head_desc;
  reg  [4:0]  hit_tail_desc;
  reg  [7:0]  picked_value;
  reg  [4:0]  picked_desc;
  reg  [7:0]  current_tail_slot;
  reg  [4:0]  current_head_desc;
  reg  [4:0]  current_tail_desc;
  integer     entry_index;

  // IDs and head slots are unique, so each match is one-hot and its fields are read by AND-OR
  always @(*) begin
    hit_head_slot     = 8'd0;
    hit_tail_slot     = 8'd0;
    hit_head_desc     = 5'd0;
    hit_tail_desc     = 5'd0;
    picked_value      = 8'd0;
    picked_desc       = 5'd0;
    current_tail_slot = 8'd0;
    current_head_desc = 5'd0;
    current_tail_desc = 5'd0;
    for (entry_index = 0; entry_index < 32; entry_index = entry_index + 1) begin
      if (id_match[entry_index]) begin
        hit_head_slot = hit_head_slot | id_head_slot[entry_index];
        hit_tail_slot = hit_tail_slot | id_tail_slot[entry_index];
        hit_head_desc = hit_head_desc | id_head_desc[entry_index];
        hit_tail_desc = hit_tail_desc | id_tail_desc[entry_index];
      end
      if (head_match[entry_index]) begin
        picked_value = picked_value | id_value[entry_index];
        picked_desc  = picked_desc | id_head_desc[entry_index];
      end
      if (current_id[entry_index]) begin
        current_tail_slot = current_tail_slot | id_tail_slot[entry_index];
        current_head_desc = current_head_desc | id_head_desc[entry_index];
        current_tail_desc = current_tail_desc | id_tail_desc[entry_index];
      end
    end
  end

  wire        id_hit    = id_match != 32'd0;

  wire [31:0] new_id    = ~id_valid & (id_valid + 32'd1);
  wire        last_free = (id_valid | new_id) == {32{1'b1}};
  wire        apply_frees;
  wire [4:0]  new_desc  = lowest_of_32(~desc_valid);

  // The finish steps rewrite the head of an ID, so no visit is taken meanwhile
  assign id_ready = state != FINISH && state != APPLY
                 && (!present_first || ((id_hit || !table_full) && desc_valid != {32{1'b1}}));

  wire alloc_first = alloc_valid && present_first;
  wire alloc_hit   = alloc_valid && id_hit;

  assign id_table_full = !apply_frees && (table_full || (last_free && alloc_first && !id_hit));

  // A burst is offered for return only once all its visits have slots, so the return never
  // waits on the split while slots of a full bank sit behind it
  wire complete_head = alloc_valid && alloc_last
                    && (id_hit ? !present_first && hit_head_desc == hit_tail_desc : present_first);
  wire [7:0] complete_slot = id_hit ? hit_head_slot : alloc_slot;

  assign link_write       = alloc_hit;
  assign link_write_index = hit_tail_slot;

  // RETURN SEQUENCER

  reg [7:0]  pick_slot;
  reg        pick_bypassed;
  reg [7:0]  current_slot;
  reg        current_valid;
  reg [7:0]  previous_slot;
  reg [1:0]  entries_used;
  reg        entry_pointer;
  reg        launched_last;

  wire [1:0] entries_free  = 2'd2 - entries_used + {1'b0, entry_done};
  wire [255:0] candidates  = heads & ready;
  wire       pick_found    = candidates != 256'd0;
  wire [7:0] pick_next     = lowest_of_256(candidates);

  assign can_bypass = state == IDLE && entries_free != 2'd0 && !launched_last;

  wire take_bypass = bypass_take && can_bypass;
  wire take_pick   = state == IDLE && !take_bypass && pick_found;

  assign want       = state == ACTIVE && current_valid && ready[current_slot]
                   && entries_free != 2'd0 && !launched_last;
  assign want_slot  = current_slot;

  wire launch = want && grant;
  wire bypass_entered = state == LOOKUP && pick_bypassed;

  assign entry      = entry_pointer;

  // Lookup of the picked slot among the ID heads
  generate
    for (index = 0; index < 32; index = index + 1) begin : g_head
      assign head_match[index] = id_valid[index] && id_head_slot[index] == pick_slot;
    end
  endgenerate

  wire follow = state == ACTIVE && !current_valid && previous_slot != current_tail_slot;

  assign link_address = previous_slot;

  // A slot is freed once its link has been followed, not when its data leaves, because the
  // next visit of its ID may not be linked to it yet
  assign free_valid = follow || state == FINISH;
  assign free_slot  = previous_slot;

  wire       finish_last = current_head_desc == current_tail_desc;
  wire [4:0] finish_desc = current_head_desc;

  reg        apply_last;

  assign apply_frees = state == APPLY && apply_last;
  reg [4:0]  apply_desc;
  reg [4:0]  apply_next;
  reg        apply_done;
  reg [7:0]  apply_slot;

  always @(posedge clk) begin
    if (state == FINISH) begin
      apply_last <= finish_last;
      apply_desc <= finish_desc;
      apply_next <= desc_next[finish_desc];
      apply_done <= desc_done[desc_next[finish_desc]];
      apply_slot <= link_data;
    end
  end

  always @(posedge clk) begin
    if (core_reset) begin
      state         <= IDLE;
      current_valid <= 1'b0;
      entries_used  <= 2'd0;
      entry_pointer <= 1'b0;
      launched_last <= 1'b0;
      burst_start   <= 1'b0;
    end else begin
      launched_last <= launch;

      // A bypass takes its line entry in the lookup that follows it
      entries_used  <= entries_used + {1'b0, launch || bypass_entered} - {1'b0, entry_done};
      if (launch || bypass_entered) begin
        entry_pointer <= !entry_pointer;
      end
      burst_start <= state == LOOKUP;
      case (state)
        IDLE: begin
          if (take_bypass || take_pick) begin
            state <= LOOKUP;
          end
        end
        LOOKUP: begin
          if (pick_bypassed && last_visit[pick_slot]) begin
            state <= FINISH;
          end else begin
            state <= ACTIVE;
          end
          current_valid <= !pick_bypassed;
        end
        ACTIVE: begin
          if (launch) begin
            current_valid <= 1'b0;
            if (last_visit[current_slot]) begin
              state <= FINISH;
            end
          end else if (follow) begin
            current_valid <= 1'b1;
          end
        end
        FINISH: begin
          state <= APPLY;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always @(posedge clk) begin
    if (state == IDLE) begin
      pick_slot     <= take_bypass ? bypass_slot : pick_next;
      pick_bypassed <= take_bypass;
    end
    if (state == LOOKUP) begin
      current_id    <= head_match;
      current_slot  <= pick_slot;
      previous_slot <= pick_slot;
      burst_id      <= picked_value;
      burst_offset  <= desc_offset[picked_desc];
      burst_size    <= desc_size[picked_desc];
      burst_length  <= desc_length[picked_desc];
      burst_type    <= desc_burst[picked_desc];
    end
    if (launch) begin
      previous_slot <= current_slot;
    end else if (follow) begin
      current_slot <= link_data;
    end
  end

  // TABLE UPDATES

  always @(posedge clk) begin
    if (core_reset) begin
      id_valid      <= 32'd0;
      desc_valid    <= 32'd0;
      desc_done     <= 32'd0;
      heads         <= 256'd0;
      table_full    <= 1'b0;
    end else begin
      table_full    <= id_table_full;
      if (alloc_first) begin
        desc_valid[new_desc] <= 1'b1;
        desc_done[new_desc]  <= alloc_last;
        if (!id_hit) begin
          id_valid <= id_valid | new_id;
        end
      end else if (alloc_valid && alloc_last) begin
        desc_done[hit_tail_desc] <= 1'b1;
      end
      if (complete_head) begin
        heads[complete_slot] <= 1'b1;
      end
      // The taken head is cleared a cycle later, in the lookup, when no pick can see it
      if (state == LOOKUP) begin
        heads[pick_slot] <= 1'b0;
      end
      if (state == APPLY) begin
        desc_valid[apply_desc] <= 1'b0;
        if (apply_last) begin
          id_valid      <= id_valid & ~current_id;
        end else if (apply_done) begin
          heads[apply_slot] <= 1'b1;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (alloc_first) begin
      desc_offset[new_desc] <= alloc_offset;
      desc_size[new_desc]   <= alloc_size;
      desc_length[new_desc] <= alloc_length;
      desc_burst[new_desc]  <= alloc_burst;
    end
    if (alloc_first && id_hit) begin
      desc_next[hit_tail_desc] <= new_desc;
    end
    for (entry_index = 0; entry_index < 32; entry_index = entry_index + 1) begin
      if (alloc_first && !id_hit && new_id[entry_index]) begin
        id_value[entry_index]     <= present_id;
        id_head_slot[entry_index] <= alloc_slot;
        id_head_desc[entry_index] <= new_desc;
        id_tail_desc[entry_index] <= new_desc;
      end
      if (alloc_first && id_hit && id_match[entry_index]) begin
        id_tail_desc[entry_index] <= new_desc;
      end
      if (alloc_valid && (id_hit ? id_match[entry_index] : new_id[entry_index])) begin
        id_tail_slot[entry_index] <= alloc_slot;
      end
      if (state == APPLY && !apply_last && current_id[entry_index]) begin
        id_head_desc[entry_index] <= apply_next;
        id_head_slot[entry_index] <= apply_slot;
      end
    end
  end

endmodule
