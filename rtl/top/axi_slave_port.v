// AXI4 slave port: write beats merged per half line, bursts split into line visits.
module axi_slave_port (
  input  wire         clk,
  input  wire         core_reset,
  input  wire         run,
  input  wire         port_run,          // gates the ready and valid outputs
  input  wire         scan_en,

  input  wire [7:0]   awid,
  input  wire [39:0]  awaddr,
  input  wire [7:0]   awlen,
  input  wire [2:0]   awsize,
  input  wire [1:0]   awburst,
  input  wire         awvalid,
  output wire         awready,
  input  wire [255:0] wdata,
  input  wire [31:0]  wstrb,
  input  wire         wlast,
  input  wire         wvalid,
  output wire         wready,
  output wire [7:0]   bid,
  output wire [1:0]   bresp,
  output wire         bvalid,
  input  wire         bready,
  input  wire [7:0]   arid,
  input  wire [39:0]  araddr,
  input  wire [7:0]   arlen,
  input  wire [2:0]   arsize,
  input  wire [1:0]   arburst,
  input  wire         arvalid,
  output wire         arready,
  output wire [7:0]   rid,
  output wire [255:0] rdata,
  output wire [1:0]   rresp,
  output wire         rlast,
  output wire         rvalid,
  input  wire         rready,

  // write visits
  output wire [29:0]  write_line,
  input  wire [2:0]   write_channel,
  input  wire [3:0]   write_bank,
  input  wire [17:0]  write_row,
  input  wire [4:0]   write_column,
  input  wire         line_ready,        // a free write-buffer line in bank write_channel[1:0]
  input  wire [5:0]   line_index,
  output wire         line_take,
  input  wire         credit_ready,      // a write credit for write_channel and its bank group
  output wire         credit_request,
  output wire         credit_take,
  output wire         fill_request,
  output wire [1:0]   fill_request_bank,
  output wire         fill_request_half,
  output wire         fill_request_enable, // the half ends a visit and writes its byte enables
  input  wire         fill_grant,
  output reg          fill_valid,
  output reg  [1:0]   fill_bank,
  output reg          fill_half,
  output reg  [5:0]   fill_line,
  output wire [255:0] fill_data,
  output reg          enable_valid,
  output wire [63:0]  enable_data,
  output wire         write_request_valid,
  output wire [2:0]   write_request_channel,
  output wire [7:0]   write_request_select,  // one-hot channel
  output wire [3:0]   write_request_bank,
  output wire [17:0]  write_request_row,
  output wire [4:0]   write_request_column,
  output wire [5:0]   write_request_line,
  output wire         write_request_full,
  input  wire         write_request_grant,
  // read visits
  output wire [29:0]  read_line,
  output wire [7:0]   read_select,       // one-hot channel of read_line
  output wire         read_request_valid,
  output wire         read_first,
  output wire         read_last,
  output wire [7:0]   read_id,
  output wire [5:0]   read_offset,
  output wire [2:0]   read_size,
  output wire [7:0]   read_length,
  output wire [1:0]   read_burst,
  input  wire         read_grant,
  input  wire         id_table_full,     // from the next cycle

  // line data from the reorder buffer
  input  wire [255:0] return_data,
  input  wire         return_write,
  input  wire         return_entry,
  input  wire         return_half,
  input  wire         burst_start,
  input  wire [7:0]   burst_id,
  input  wire [5:0]   burst_offset,
  input  wire [2:0]   burst_size,
  input  wire [7:0]   burst_length,
  input  wire [1:0]   burst_type,
  output wire         entry_done
);

  localparam [1:0] FIXED = 2'd0;
  localparam [1:0] WRAP  = 2'd2;

  // AW REGISTER

  reg        aw_full;
  reg [7:0]  aw_id_q;
  reg [35:0] aw_addr_q;
  reg [7:0]  aw_len_q;
  reg [2:0]  aw_size_q;
  reg [1:0]  aw_burst_q;
  reg        awready_q;
  reg [2:0]  bursts_open;            // AW accepted, B not yet taken

  wire aw_accept = awvalid && awready;
  wire aw_take;
  wire b_handshake;

  // Every ready and valid output is a register cleared by port_run, which falls at once
  assign awready = awready_q;

  wire       aw_full_next     = aw_accept || (aw_full && !aw_take);
  wire [2:0] bursts_open_next = bursts_open + {2'd0, aw_accept} - {2'd0, b_handshake};

  always @(posedge clk) begin
    if (core_reset) begin
      aw_full     <= 1'b0;
      awready_q   <= 1'b0;
      bursts_open <= 3'd0;
    end else begin
      aw_full     <= aw_full_next;
      awready_q   <= port_run && !aw_full_next && bursts_open_next < 3'd4;
      bursts_open <= bursts_open_next;
    end
  end

  always @(posedge clk) begin
    if (aw_accept) begin
      aw_id_q    <= awid;
      aw_addr_q  <= awaddr[35:0];
      aw_len_q   <= awlen;
      aw_size_q  <= awsize;
      aw_burst_q <= awburst;
    end
  end

  // W SKID BUFFER

  reg         head_valid;
  reg [255:0] head_data;
  reg [31:0]  head_strobe;
  reg         skid_valid;
  reg [255:0] skid_data;
  reg [31:0]  skid_strobe;
  reg [2:0]   w_open;                // bursts whose W beats are still due
  reg         wready_q;

  wire consume;
  wire w_accept = wvalid && wready;

  assign wready = wready_q;

  wire head_load = (!head_valid || consume) && (skid_valid || w_accept);
  wire skid_load = w_accept && head_valid && !consume;

  wire       skid_next   = skid_load || (skid_valid && head_valid && !consume);
  wire [2:0] w_open_next = w_open + {2'd0, aw_accept} - {2'd0, w_accept && wlast};

  always @(posedge clk) begin
    if (core_reset) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      w_open     <= 3'd0;
      wready_q   <= 1'b0;
    end else begin
      if (!head_valid || consume) begin
        head_valid <= skid_valid || w_accept;
      end
      skid_valid <= skid_next;
      w_open     <= w_open_next;
      wready_q   <= port_run && !skid_next && w_open_next != 3'd0;
    end
  end

  wire head_clk;
  wire skid_clk;

  clock_gate u_head_gate (
    .clk      (clk),
    .enable   (head_load),
    .scan_en  (scan_en),
    .gated_clk(head_clk)
  );

  clock_gate u_skid_gate (
    .clk      (clk),
    .enable   (skid_load),
    .scan_en  (scan_en),
    .gated_clk(skid_clk)
  );

  always @(posedge head_clk) begin
    head_data   <= skid_valid ? skid_data : wdata;
    head_strobe <= skid_valid ? skid_strobe : wstrb;
  end

  always @(posedge skid_clk) begin
    skid_data   <= wdata;
    skid_strobe <= wstrb;
  end

  // WRITE BURST STATE

  // The burst is walked one beat ahead of the W data. Each beat takes its line and credit
  // here and waits in the staged register for its data, so that no grant of the write buffer
  // lies on the path that steps the address.
  reg        wb_active;
  reg [35:0] wb_addr;
  reg [7:0]  wb_left;                // beats after this one
  reg [2:0]  wb_size;
  reg [1:0]  wb_burst;
  reg [8:0]  wb_wrap;                // WRAP container size minus one
  reg [7:0]  wb_id;
  reg        in_visit;
  reg        switched;               // the visit has already left its first half
  reg [5:0]  visit_line;

  wire [11:0] w_size_bytes  = 12'd1 << wb_size;
  wire [11:0] w_aligned     = wb_addr[11:0] & ~(w_size_bytes - 12'd1);
  wire [11:0] w_incremented = w_aligned + w_size_bytes;
  wire [11:0] w_wrap_mask   = {3'd0, wb_wrap};
  wire [11:0] w_next        = wb_burst == FIXED ? wb_addr[11:0]
                            : wb_burst == WRAP  ? (wb_addr[11:0] & ~w_wrap_mask) | (w_incremented & w_wrap_mask)
                            : w_incremented;

  wire last_beat   = wb_left == 8'd0;
  wire line_change = w_next[11:6] != wb_addr[11:6];
  wire half_change = w_next[5] != wb_addr[5];
  wire visit_end   = last_beat || wb_burst == FIXED || line_change || (half_change && switched);
  wire half_end    = visit_end || half_change;
  wire visit_start = !in_visit;

  reg  staged_valid;

  wire alloc_ok = !visit_start || (line_ready && credit_ready);
  wire advance  = wb_active && (!staged_valid || consume) && alloc_ok;

  assign line_take      = advance && visit_start;
  assign credit_request = wb_active && visit_start;
  assign credit_take    = advance && visit_start;
  assign write_line     = wb_addr[35:6];

  wire wb_finish = advance && last_beat;
  assign aw_take = aw_full && (!wb_active || wb_finish);

  // A WRAP has 2, 4, 8 or 16 beats, so its container less one is the length above the size bits
  wire [8:0] aw_wrap = ({5'd0, aw_len_q[3:0]} << aw_size_q) | ((9'd1 << aw_size_q) - 9'd1);

  always @(posedge clk) begin
    if (core_reset) begin
      wb_active <= 1'b0;
      in_visit  <= 1'b0;
      switched  <= 1'b0;
    end else begin
      if (aw_take) begin
        wb_active <= 1'b1;
      end else if (wb_finish) begin
        wb_active <= 1'b0;
      end
      if (advance) begin
        in_visit <= !visit_end;
        switched <= !visit_end && ((!visit_start && switched) || half_change);
      end
    end
  end

  always @(posedge clk) begin
    if (aw_take) begin
      wb_addr  <= aw_addr_q;
      wb_left  <= aw_len_q;
      wb_size  <= aw_size_q;
      wb_burst <= aw_burst_q;
      wb_wrap  <= aw_wrap;
      wb_id    <= aw_id_q;
    end else if (advance) begin
      wb_addr[11:0] <= w_next;
      wb_left       <= wb_left - 8'd1;
    end
    if (advance && visit_start) begin
      visit_line <= line_index;
    end
  end

  // STAGED BEAT

  reg        staged_visit_start;
  reg        staged_visit_end;
  reg        staged_half_end;
  reg        staged_half;
  reg        staged_last;
  reg [7:0]  staged_id;
  reg [5:0]  staged_line;
  reg [2:0]  staged_channel;
  reg [3:0]  staged_bank;
  reg [17:0] staged_row;
  reg [4:0]  staged_column;

  always @(posedge clk) begin
    if (core_reset) begin
      staged_valid <= 1'b0;
    end else begin
      staged_valid <= advance || (staged_valid && !consume);
    end
  end

  always @(posedge clk) begin
    if (advance) begin
      staged_visit_start <= visit_start;
      staged_visit_end   <= visit_end;
      staged_half_end    <= half_end;
      staged_half        <= wb_addr[5];
      staged_last        <= last_beat;
      staged_id          <= wb_id;
      staged_line        <= visit_start ? line_index : visit_line;
      staged_channel     <= write_channel;
      staged_bank        <= write_bank;
      staged_row         <= write_row;
      staged_column      <= write_column;
    end
  end

  // MERGE ENTRIES

  // Beats of one half line merge into one of two entries. A finished entry waits there for
  // its write-buffer grant while the next half merges into the other. An entry takes beats
  // again in the cycle that it is written to the macro, which samples it before they land.
  reg [1:0]   entry_pending;
  reg         merge_entry;
  reg         launch_entry;
  reg [7:0]   data_entry;            // entry on fill_data, one copy for each 32 bits
  reg [1:0]   entry_visit_end;
  reg [1:0]   entry_half;
  reg [1:0]   entry_bank [0:1];
  reg [5:0]   entry_line [0:1];
  reg [63:0]  entry_enables [0:1];
  reg [45:0]  entry_request [0:1];
  reg [63:0]  visit_enables;         // enables of the visit's beats so far

  assign consume = staged_valid && head_valid && !entry_pending[merge_entry];

  genvar entry;
  genvar lane;
  generate
    for (entry = 0; entry < 2; entry = entry + 1) begin : g_fill
      wire        merge_clk;
      reg [255:0] data;

      clock_gate u_merge_gate (
        .clk      (clk),
        .enable   (consume && merge_entry == entry),
        .scan_en  (scan_en),
        .gated_clk(merge_clk)
      );

      for (lane = 0; lane < 32; lane = lane + 1) begin : g_lane
        always @(posedge merge_clk) begin
          if (head_strobe[lane]) begin
            data[8*lane +: 8] <= head_data[8*lane +: 8];
          end
        end
      end
    end
  endgenerate

  wire [63:0] placed       = staged_half ? {head_strobe, 32'd0} : {32'd0, head_strobe};
  wire [63:0] enables_next = (staged_visit_start ? 64'd0 : visit_enables) | placed;
  wire [45:0] request_in   = {staged_id, staged_last, &enables_next, staged_line, staged_column,
                              staged_row, staged_bank, staged_channel};

  wire finish_half = consume && staged_half_end;

  wire request_room;

  wire launch_visit_end = entry_visit_end[launch_entry];

  assign fill_request        = entry_pending[launch_entry] && (!launch_visit_end || request_room);
  assign fill_request_bank   = entry_bank[launch_entry];
  assign fill_request_half   = entry_half[launch_entry];
  assign fill_request_enable = launch_visit_end;

  wire launch = fill_request && fill_grant;

  always @(posedge clk) begin
    if (core_reset) begin
      entry_pending <= 2'd0;
      merge_entry   <= 1'b0;
      launch_entry  <= 1'b0;
      data_entry    <= 8'd0;
      fill_valid    <= 1'b0;
      enable_valid  <= 1'b0;
    end else begin
      entry_pending <= (entry_pending | ({1'b0, finish_half} << merge_entry))
                     & ~({1'b0, launch} << launch_entry);
      if (finish_half) begin
        merge_entry <= !merge_entry;
      end
      if (launch) begin
        launch_entry <= !launch_entry;
        data_entry   <= {8{launch_entry}};
      end
      fill_valid   <= launch;
      enable_valid <= launch && launch_visit_end;
    end
  end

  always @(posedge clk) begin
    if (consume) begin
      visit_enables <= enables_next;
    end
    if (finish_half) begin
      entry_visit_end[merge_entry] <= staged_visit_end;
      entry_half[merge_entry]      <= staged_half;
      entry_bank[merge_entry]      <= staged_channel[1:0];
      entry_line[merge_entry]      <= staged_line;
    end
    if (finish_half && staged_visit_end) begin
      entry_enables[merge_entry] <= enables_next;
      entry_request[merge_entry] <= request_in;
    end
    if (launch) begin
      fill_bank <= entry_bank[launch_entry];
      fill_half <= entry_half[launch_entry];
      fill_line <= entry_line[launch_entry];
    end
  end

  // The choice of entry is spread over eight register copies, since it steers 320 wires that
  // run to every column
  genvar part;
  generate
    for (part = 0; part < 8; part = part + 1) begin : g_launch
      assign fill_data[32*part +: 32] = data_entry[part] ? g_fill[1].data[32*part +: 32]
                                                         : g_fill[0].data[32*part +: 32];
      assign enable_data[8*part +: 8] = data_entry[part] ? entry_enables[1][8*part +: 8]
                                                         : entry_enables[0][8*part +: 8];
    end
  endgenerate

  // WRITE REQUESTS AND B

  // A visit's request is queued when its last half is granted, so it reaches the channel
  // after its data and enables are in the write buffer. The queue is a head register and a
  // spare, so that the arbiter sees no read pointer.
  reg        request_valid;
  reg [45:0] request_head;
  reg [7:0]  request_select;
  reg        spare_request_valid;
  reg [45:0] spare_request;
  reg [7:0]  spare_request_select;

  wire        push_request  = launch && launch_visit_end;
  wire [45:0] request_entry = entry_request[launch_entry];

  assign request_room = !spare_request_valid;

  assign write_request_valid   = request_valid;
  assign write_request_channel = request_head[2:0];
  assign write_request_select  = request_select;
  assign write_request_bank    = request_head[6:3];
  assign write_request_row     = request_head[24:7];
  assign write_request_column  = request_head[29:25];
  assign write_request_line    = request_head[35:30];
  assign write_request_full    = request_head[36];

  wire pop_request = request_valid && write_request_grant;
  wire push_b      = pop_request && request_head[37];

  wire head_from_entry    = push_request && (!request_valid || (pop_request && !spare_request_valid));
  wire head_from_spare    = pop_request && spare_request_valid;
  wire spare_request_load = push_request && request_valid && !pop_request;

  always @(posedge clk) begin
    if (core_reset) begin
      request_valid       <= 1'b0;
      spare_request_valid <= 1'b0;
    end else begin
      request_valid       <= head_from_entry || head_from_spare || (request_valid && !pop_request);
      spare_request_valid <= spare_request_load || (spare_request_valid && !pop_request);
    end
  end

  always @(posedge clk) begin
    if (head_from_spare) begin
      request_head   <= spare_request;
      request_select <= spare_request_select;
    end else if (head_from_entry) begin
      request_head   <= request_entry;
      request_select <= 8'd1 << request_entry[2:0];
    end
    if (spare_request_load) begin
      spare_request        <= request_entry;
      spare_request_select <= 8'd1 << request_entry[2:0];
    end
  end

  // B responses wait in a shift register whose first entry drives bid
  reg [7:0] b_entry [0:3];
  reg [2:0] b_count;
  reg       bvalid_q;

  assign bvalid      = bvalid_q;
  assign bid         = b_entry[0];
  assign bresp       = 2'b00;
  assign b_handshake = bvalid && bready;

  wire [2:0] b_count_next = b_count + {2'd0, push_b} - {2'd0, b_handshake};
  wire [2:0] b_slot       = b_handshake ? b_count - 3'd1 : b_count;

  integer b_index;

  always @(posedge clk) begin
    if (core_reset) begin
      b_count  <= 3'd0;
      bvalid_q <= 1'b0;
    end else begin
      b_count  <= b_count_next;
      bvalid_q <= port_run && b_count_next != 3'd0;
    end
  end

  always @(posedge clk) begin
    for (b_index = 0; b_index < 4; b_index = b_index + 1) begin
      if (push_b && b_slot == b_index[2:0]) begin
        b_entry[b_index] <= request_head[45:38];
      end else if (b_handshake && b_index < 3) begin
        b_entry[b_index] <= b_entry[b_index + 1];
      end
    end
  end

  // AR REGISTER AND READ SPLIT

  reg        ar_full;
  reg        arready_q;
  reg [7:0]  ar_id_q;
  reg [23:0] ar_page;                // address bits 35:12
  reg [5:0]  ar_offset;
  reg [7:0]  ar_len_q;
  reg [2:0]  ar_size_q;
  reg [1:0]  ar_burst_q;
  reg [11:0] split_addr;
  reg [7:0]  split_select;           // one-hot split_addr[8:6], kept apart for its fan-out
  reg [7:0]  split_left;
  reg        split_first;

  wire ar_accept = arvalid && arready;

  assign arready = arready_q;

  wire [5:0] r_size_bytes  = 6'd1 << ar_size_q;
  wire [5:0] r_aligned     = split_addr[5:0] & ~(r_size_bytes - 6'd1);
  wire [6:0] r_to_line_end = 7'd64 - {1'b0, r_aligned};
  wire [6:0] r_line_beats  = r_to_line_end >> ar_size_q;
  wire [8:0] r_wrap        = ({5'd0, ar_len_q[3:0]} << ar_size_q) | ((9'd1 << ar_size_q) - 9'd1);
  wire       r_wrap_in_line = ar_burst_q == WRAP && r_wrap < 9'd64;
  wire [8:0] r_beats_left  = {1'b0, split_left} + 9'd1;

  wire split_last = ar_burst_q == FIXED ? split_left == 8'd0
                  : r_wrap_in_line || r_beats_left <= {2'd0, r_line_beats};

  wire [7:0] visit_beats = ar_burst_q == FIXED ? 8'd1 : {1'b0, r_line_beats};

  // A WRAP longer than a line wraps at a line boundary
  wire [5:0] line_step    = split_addr[11:6] + 6'd1;
  wire [5:0] wrap_lines   = {3'd0, r_wrap[8:6]};
  wire [5:0] next_line    = ar_burst_q == WRAP ? (split_addr[11:6] & ~wrap_lines) | (line_step & wrap_lines)
                          : line_step;
  wire [11:0] split_next  = ar_burst_q == FIXED ? split_addr : {next_line, 6'd0};

  wire split_done = read_grant && split_last;
  wire ar_full_next = ar_accept || (ar_full && !split_done);

  always @(posedge clk) begin
    if (core_reset) begin
      ar_full   <= 1'b0;
      arready_q <= 1'b0;
    end else begin
      ar_full   <= ar_full_next;
      arready_q <= port_run && !ar_full_next && !id_table_full;
    end
  end

  always @(posedge clk) begin
    if (ar_accept) begin
      ar_id_q     <= arid;
      ar_page     <= araddr[35:12];
      ar_offset   <= araddr[5:0];
      ar_len_q    <= arlen;
      ar_size_q   <= arsize;
      ar_burst_q  <= arburst;
      split_addr  <= araddr[11:0];
      split_select <= 8'd1 << araddr[8:6];
      split_left  <= arlen;
      split_first <= 1'b1;
    end else if (read_grant) begin
      split_addr  <= split_next;
      split_select <= 8'd1 << split_next[8:6];
      split_left  <= split_left - visit_beats;
      split_first <= 1'b0;
    end
  end

  assign read_line          = {ar_page, split_addr[11:6]};
  assign read_select        = split_select;
  assign read_request_valid = ar_full && run;
  assign read_first         = split_first;
  assign read_last          = split_last;
  assign read_id            = ar_id_q;
  assign read_offset        = ar_offset;
  assign read_size          = ar_size_q;
  assign read_length        = ar_len_q;
  assign read_burst         = ar_burst_q;

  // LINE ENTRIES

  reg [3:0]   entry_valid;            // index {entry, half}

  genvar slot;
  generate
    for (slot = 0; slot < 4; slot = slot + 1) begin : g_entry
      wire        entry_clk;
      reg [255:0] data;

      clock_gate u_entry_gate (
        .clk      (clk),
        .enable   (return_write && {return_entry, return_half} == slot),
        .scan_en  (scan_en),
        .gated_clk(entry_clk)
      );

      always @(posedge entry_clk) begin
        data <= return_data;
      end
    end
  endgenerate

  // BEAT GENERATOR

  reg [26:0] burst_queue [0:1];
  reg        burst_read;
  reg        burst_write;
  reg [1:0]  burst_count;

  reg        rg_active;
  reg [7:0]  rg_id;
  reg [5:0]  rg_offset;
  reg [7:0]  rg_left;
  reg [2:0]  rg_size;
  reg [1:0]  rg_burst;
  reg [5:0]  rg_wrap;                // container size minus one when it lies within the line
  reg        rg_wrap_in_line;
  reg        rg_entry;

  wire [26:0] burst_in   = {burst_length, burst_size, burst_type, burst_offset, burst_id};
  wire [26:0] burst_head = burst_count == 2'd0 ? burst_in : burst_queue[burst_read];

  wire [6:0] g_size_bytes  = 7'd1 << rg_size;
  wire [5:0] g_aligned     = rg_offset & ~(g_size_bytes[5:0] - 6'd1);
  wire [6:0] g_incremented = {1'b0, g_aligned} + g_size_bytes;
  wire [5:0] g_next        = rg_burst == FIXED ? rg_offset
                           : rg_wrap_in_line ? (rg_offset & ~rg_wrap) | (g_incremented[5:0] & rg_wrap)
                           : g_incremented[5:0];
  wire g_line_change = rg_burst != FIXED && !rg_wrap_in_line && g_incremented[6];
  wire g_last        = rg_left == 8'd0;
  wire g_visit_end   = g_last || rg_burst == FIXED || g_line_change;
  wire g_half        = rg_offset[5];
  wire g_data_ready  = entry_valid[{rg_entry, g_half}];

  reg  out_valid;
  reg  spare_valid;

  // R is driven from registers, and a spare register keeps one beat a cycle under rready
  wire beat_valid = rg_active && g_data_ready;
  wire beat_taken = beat_valid && !spare_valid;
  wire rg_finish  = beat_taken && g_last;
  wire rg_free    = !rg_active || rg_finish;
  wire rg_load    = rg_free && (burst_count != 2'd0 || burst_start);
  wire rg_direct  = rg_free && burst_count == 2'd0 && burst_start;   // skips the queue

  assign entry_done = beat_taken && g_visit_end;

  // A visit in half A can end as its half B lands; that half is then dropped
  wire late_half = entry_done && return_half && return_entry == rg_entry;

  // The entry and byte lanes of the beat are registered from the next offset, size and
  // entry, so that a beat is an AND-OR of the four entries and nothing wider
  reg [3:0]  beat_pick;              // one-hot {entry, half}
  reg [31:0] beat_lanes;
  reg [31:0] lanes_next;

  wire [5:0] offset_next     = rg_load ? burst_head[13:8] : beat_taken ? g_next : rg_offset;
  wire [2:0] size_next       = rg_load ? burst_head[18:16] : rg_size;
  wire       entry_next      = entry_done ? !rg_entry : rg_entry;
  wire [6:0] size_bytes_next = 7'd1 << size_next;
  wire [5:0] aligned_next    = offset_next & ~(size_bytes_next[5:0] - 6'd1);
  wire [5:0] lane_end_next   = {1'b0, aligned_next[4:0]} + size_bytes_next[5:0];

  integer lane_index;

  always @(*) begin
    for (lane_index = 0; lane_index < 32; lane_index = lane_index + 1) begin
      lanes_next[lane_index] = lane_index[5:0] >= {1'b0, offset_next[4:0]} && lane_index[5:0] < lane_end_next;
    end
  end

  always @(posedge clk) begin
    if (core_reset) begin
      beat_pick  <= 4'b0001;
      beat_lanes <= 32'd0;
    end else begin
      beat_pick  <= 4'b0001 << {entry_next, offset_next[5]};
      beat_lanes <= lanes_next;
    end
  end

  reg [255:0] beat_data;
  integer byte_index;

  wire [255:0] beat_source = ({256{beat_pick[0]}} & g_entry[0].data) | ({256{beat_pick[1]}} & g_entry[1].data)
                           | ({256{beat_pick[2]}} & g_entry[2].data) | ({256{beat_pick[3]}} & g_entry[3].data);

  always @(*) begin
    for (byte_index = 0; byte_index < 32; byte_index = byte_index + 1) begin
      beat_data[8*byte_index +: 8] = {8{beat_lanes[byte_index]}} & beat_source[8*byte_index +: 8];
    end
  end

  // R OUTPUT

  reg [255:0] out_data;
  reg [7:0]   out_id;
  reg         out_last;
  reg [255:0] spare_data;
  reg [7:0]   spare_id;
  reg         spare_last;

  wire out_taken  = rvalid && rready;
  wire out_load   = (!out_valid || out_taken) && (spare_valid || beat_taken);
  wire spare_load = beat_taken && out_valid && !out_taken;

  always @(posedge clk) begin
    if (core_reset) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (!port_run) begin
        out_valid <= 1'b0;
      end else if (!out_valid || out_taken) begin
        out_valid <= spare_valid || beat_taken;
      end
      if (spare_load) begin
        spare_valid <= 1'b1;
      end else if (!out_valid || out_taken) begin
        spare_valid <= 1'b0;
      end
    end
  end

  wire out_clk;
  wire spare_clk;

  clock_gate u_out_gate (
    .clk      (clk),
    .enable   (out_load),
    .scan_en  (scan_en),
    .gated_clk(out_clk)
  );

  clock_gate u_spare_gate (
    .clk      (clk),
    .enable   (spare_load),
    .scan_en  (scan_en),
    .gated_clk(spare_clk)
  );

  always @(posedge out_clk) begin
    out_data <= spare_valid ? spare_data : beat_data;
    out_id   <= spare_valid ? spare_id : rg_id;
    out_last <= spare_valid ? spare_last : g_last;
  end

  always @(posedge spare_clk) begin
    spare_data <= beat_data;
    spare_id   <= rg_id;
    spare_last <= g_last;
  end

  assign rvalid = out_valid;
  assign rdata  = out_data;
  assign rid    = out_id;
  assign rresp  = 2'b00;
  assign rlast  = out_last & out_valid;

  wire [8:0] start_wrap = ({5'd0, burst_head[22:19]} << burst_head[18:16])
                        | ((9'd1 << burst_head[18:16]) - 9'd1);

  always @(posedge clk) begin
    if (core_reset) begin
      burst_read  <= 1'b0;
      burst_write <= 1'b0;
      burst_count <= 2'd0;
      rg_active   <= 1'b0;
      rg_entry    <= 1'b0;
      entry_valid <= 4'd0;
    end else begin
      burst_count <= burst_count + {1'b0, burst_start && !rg_direct} - {1'b0, rg_load && !rg_direct};
      if (burst_start && !rg_direct) begin
        burst_write <= !burst_write;
      end
      if (rg_load) begin
        if (!rg_direct) begin
          burst_read <= !burst_read;
        end
        rg_active <= 1'b1;
      end else if (rg_finish) begin
        rg_active <= 1'b0;
      end
      if (entry_done) begin
        rg_entry <= !rg_entry;
      end
      entry_valid <= (entry_valid & ~({4{entry_done}} & (rg_entry ? 4'b1100 : 4'b0011)))
                   | ({4{return_write && !late_half}} & (4'b0001 << {return_entry, return_half}));
    end
  end

  always @(posedge clk) begin
    if (burst_start && !rg_direct) begin
      burst_queue[burst_write] <= burst_in;
    end
    if (rg_load) begin
      rg_id           <= burst_head[7:0];
      rg_offset       <= burst_head[13:8];
      rg_burst        <= burst_head[15:14];
      rg_size         <= burst_head[18:16];
      rg_left         <= burst_head[26:19];
      rg_wrap         <= start_wrap[5:0];
      rg_wrap_in_line <= burst_head[15:14] == WRAP && start_wrap[8:6] == 3'd0;
    end else if (beat_taken) begin
      rg_offset <= g_next;
      rg_left   <= rg_left - 8'd1;
    end
  end

endmodule
