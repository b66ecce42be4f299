// Shared write buffer: free lists, fetch and copy scheduling, and the four banks.
module write_buffer (
  input  wire          clk,
  input  wire          core_reset,
  input  wire          run,
  input  wire          scan_en,

  input  wire [7:0]    fetch_valid,
  input  wire [47:0]   fetch_line,
  input  wire [7:0]    fwd_valid,
  input  wire [7:0]    fwd_release,
  input  wire [47:0]   fwd_line,
  input  wire [47:0]   fwd_slot,
  output wire [1023:0] wdat_data,          // bank k drives channels k and k+4
  output wire [127:0]  wdat_strobe,
  output wire [7:0]    wdat_valid,

  input  wire [1:0]    line_bank_0,
  output wire          line_ready_0,
  output wire [5:0]    line_index_0,
  input  wire          line_take_0,
  input  wire [1:0]    line_bank_1,
  output wire          line_ready_1,
  output wire [5:0]    line_index_1,
  input  wire          line_take_1,

  input  wire          fill_request_0,
  input  wire [1:0]    fill_request_bank_0,
  input  wire          fill_request_half_0,
  input  wire          fill_request_enable_0,   // also writes the line's byte enables
  output wire          fill_grant_0,
  input  wire          fill_request_1,
  input  wire [1:0]    fill_request_bank_1,
  input  wire          fill_request_half_1,
  input  wire          fill_request_enable_1,
  output wire          fill_grant_1,
  input  wire          fill_valid_0,
  input  wire [1:0]    fill_bank_0,
  input  wire          fill_half_0,
  input  wire [5:0]    fill_line_0,
  input  wire [255:0]  fill_data_0,
  input  wire          fill_valid_1,
  input  wire [1:0]    fill_bank_1,
  input  wire          fill_half_1,
  input  wire [5:0]    fill_line_1,
  input  wire [255:0]  fill_data_1,
  input  wire          enable_valid_0,          // with the fill of the same port and line
  input  wire [63:0]   enable_data_0,
  input  wire          enable_valid_1,
  input  wire [63:0]   enable_data_1,

  output wire [23:0]   copy_count,
  output wire [3:0]    copy_go,            // copy read starts next cycle
  output wire [23:0]   copy_slot,
  output wire [1023:0] half_a,
  output wire [1023:0] half_b
);

  // Bank 2j starts fetches in even cycles and bank 2j+1 in odd ones, so the two never
  // read their shared byte-enable file together
  reg phase;

  always @(posedge clk) begin
    if (core_reset) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  // FETCH QUEUES

  reg [7:0] fetch_hold;
  reg [5:0] fetch_hold_line [0:7];

  always @(posedge clk) begin
    if (core_reset) begin
      fetch_hold <= 8'd0;
    end else begin
      fetch_hold <= fetch_valid;
    end
  end

  reg [5:0] fetch_entry [0:15];        // index {channel, entry}
  reg [1:0] fetch_count [0:7];
  reg [7:0] fetch_read;
  reg [7:0] fetch_write;
  wire [7:0] fetch_pop;

  integer channel;

  always @(posedge clk) begin
    for (channel = 0; channel < 8; channel = channel + 1) begin
      fetch_hold_line[channel] <= fetch_line[6*channel +: 6];
    end
  end

  always @(posedge clk) begin
    if (core_reset) begin
      fetch_read  <= 8'd0;
      fetch_write <= 8'd0;
      for (channel = 0; channel < 8; channel = channel + 1) begin
        fetch_count[channel] <= 2'd0;
      end
    end else begin
      fetch_read  <= fetch_read ^ fetch_pop;
      fetch_write <= fetch_write ^ fetch_hold;
      for (channel = 0; channel < 8; channel = channel + 1) begin
        fetch_count[channel] <= fetch_count[channel] + {1'b0, fetch_hold[channel]}
                                                     - {1'b0, fetch_pop[channel]};
      end
    end
  end

  always @(posedge clk) begin
    for (channel = 0; channel < 8; channel = channel + 1) begin
      if (fetch_hold[channel]) begin
        fetch_entry[{channel[2:0], fetch_write[channel]}] <= fetch_hold_line[channel];
      end
    end
  end

  // COPIES AND RELEASES

  reg [7:0] hold_valid;
  reg [7:0] hold_release;
  reg [5:0] hold_line [0:7];
  reg [5:0] hold_slot [0:7];

  always @(posedge clk) begin
    if (core_reset) begin
      hold_valid <= 8'd0;
    end else begin
      hold_valid <= fwd_valid & {8{run}};
    end
  end

  always @(posedge clk) begin
    hold_release <= fwd_release;
    for (channel = 0; channel < 8; channel = channel + 1) begin
      hold_line[channel] <= fwd_line[6*channel +: 6];
      hold_slot[channel] <= fwd_slot[6*channel +: 6];
    end
  end

  reg [5:0] copy_line  [0:31];         // index {channel, entry}
  reg [5:0] copy_target[0:31];
  reg [31:0] copy_flag;                // release the line once this copy has read it
  reg [1:0] copy_read  [0:7];
  reg [1:0] copy_write [0:7];
  reg [2:0] copy_queued[0:7];

  wire [7:0]  copy_pop;
  wire [7:0]  copy_direct;             // the held copy starts at once and never queues
  wire [7:0]  hold_copy = hold_valid & ~hold_release;
  wire [7:0]  release_now;             // no queued copy of the line: free it at once
  wire [7:0]  release_with_pop;        // the youngest copy of the line leaves this cycle
  wire [31:0] flag_set;

  genvar lane;
  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : g_release
      wire       is_release = hold_valid[lane] && hold_release[lane];
      wire [3:0] match;
      genvar age;
      for (age = 0; age < 4; age = age + 1) begin : g_age
        wire [1:0] entry = copy_read[lane] + age[1:0];
        assign match[age] = copy_queued[lane] > age[2:0]
                         && copy_line[{lane[2:0], entry}] == hold_line[lane];
      end

      // The youngest matching copy takes the release
      wire [1:0] youngest = match[3] ? 2'd3 : match[2] ? 2'd2 : match[1] ? 2'd1 : 2'd0;
      wire [1:0] marked   = copy_read[lane] + youngest;

      assign release_now[lane]      = is_release && match == 4'd0;
      assign release_with_pop[lane] = is_release && match != 4'd0 && youngest == 2'd0 && copy_pop[lane];

      genvar entry_index;
      for (entry_index = 0; entry_index < 4; entry_index = entry_index + 1) begin : g_flag
        assign flag_set[4*lane + entry_index] = is_release && match != 4'd0 && marked == entry_index[1:0];
      end

      assign copy_count[3*lane +: 3] = copy_queued[lane] + {2'd0, hold_valid[lane] && !hold_release[lane]};
    end
  endgenerate

  always @(posedge clk) begin
    if (core_reset) begin
      copy_flag <= 32'd0;
      for (channel = 0; channel < 8; channel = channel + 1) begin
        copy_read[channel]   <= 2'd0;
        copy_write[channel]  <= 2'd0;
        copy_queued[channel] <= 3'd0;
      end
    end else begin
      copy_flag <= copy_flag | flag_set;
      for (channel = 0; channel < 8; channel = channel + 1) begin
        if (hold_copy[channel] && !copy_direct[channel]) begin
          copy_write[channel] <= copy_write[channel] + 2'd1;
          copy_flag[{channel[2:0], copy_write[channel]}] <= 1'b0;
        end
        if (copy_pop[channel]) begin
          copy_read[channel] <= copy_read[channel] + 2'd1;
        end
        copy_queued[channel] <= copy_queued[channel]
                              + {2'd0, hold_copy[channel] && !copy_direct[channel]}
                              - {2'd0, copy_pop[channel]};
      end
    end
  end

  always @(posedge clk) begin
    for (channel = 0; channel < 8; channel = channel + 1) begin
      if (hold_copy[channel] && !copy_direct[channel]) begin
        copy_line[{channel[2:0], copy_write[channel]}]   <= hold_line[channel];
        copy_target[{channel[2:0], copy_write[channel]}] <= hold_slot[channel];
      end
    end
  end

  // BANK SCHEDULING

  reg  [3:0]  op_valid;
  reg  [3:0]  op_fetch;
  reg  [3:0]  op_upper;
  reg  [5:0]  op_line [0:3];
  reg  [3:0]  fetch_turn;
  reg  [3:0]  copy_turn;
  reg  [3:0]  copy_last;
  reg  [3:0]  delayed_free;
  reg  [5:0]  delayed_line [0:3];

  wire [3:0]  fetch_go;
  wire [3:0]  fetch_upper;
  wire [3:0]  copy_upper;
  wire [23:0] fetch_head;
  wire [23:0] copy_head_line;
  wire [3:0]  copy_head_flag;
  wire [3:0]  busy_a;
  wire [3:0]  busy_b;

  genvar bank;
  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : g_schedule
      localparam integer UPPER = bank + 4;

      wire lower_fetch = fetch_count[bank] != 2'd0;
      wire upper_fetch = fetch_count[UPPER] != 2'd0;
      wire lower_queued = copy_queued[bank] != 3'd0;
      wire upper_queued = copy_queued[UPPER] != 3'd0;
      wire lower_copy   = lower_queued || hold_copy[bank];
      wire upper_copy   = upper_queued || hold_copy[UPPER];

      assign fetch_upper[bank] = upper_fetch && (!lower_fetch || fetch_turn[bank]);
      assign fetch_go[bank]    = (lower_fetch || upper_fetch) && phase == (bank % 2 == 0);
      assign fetch_head[6*bank +: 6] = fetch_upper[bank]
        ? fetch_entry[{UPPER[2:0], fetch_read[UPPER]}]
        : fetch_entry[{bank[2:0], fetch_read[bank]}];

      // Copies start at most every other cycle, the spacing of the reorder-buffer bank
      assign copy_upper[bank] = upper_copy && (!lower_copy || copy_turn[bank]);
      assign copy_go[bank]    = (lower_copy || upper_copy) && !fetch_go[bank] && !copy_last[bank] && run;

      // With its queue empty, a channel's copy starts from the register that took it
      wire [4:0] copy_index  = copy_upper[bank] ? {UPPER[2:0], copy_read[UPPER]} : {bank[2:0], copy_read[bank]};
      wire       from_queue  = copy_upper[bank] ? upper_queued : lower_queued;
      wire [2:0] held        = copy_upper[bank] ? UPPER[2:0] : bank[2:0];

      assign copy_head_line[6*bank +: 6] = from_queue ? copy_line[copy_index] : hold_line[held];
      assign copy_slot[6*bank +: 6]      = from_queue ? copy_target[copy_index] : hold_slot[held];
      assign copy_head_flag[bank]        = from_queue && (copy_flag[copy_index]
                                        || (copy_upper[bank] ? release_with_pop[UPPER] : release_with_pop[bank]));

      assign fetch_pop[bank]    = fetch_go[bank] && !fetch_upper[bank];
      assign fetch_pop[UPPER]   = fetch_go[bank] && fetch_upper[bank];
      assign copy_pop[bank]     = copy_go[bank] && !copy_upper[bank] && lower_queued;
      assign copy_pop[UPPER]    = copy_go[bank] && copy_upper[bank] && upper_queued;
      assign copy_direct[bank]  = copy_go[bank] && !copy_upper[bank] && !lower_queued;
      assign copy_direct[UPPER] = copy_go[bank] && copy_upper[bank] && !upper_queued;

      // Half A is read in the cycle of the start and half B in the next
      assign busy_a[bank] = fetch_go[bank] || copy_go[bank];
      assign busy_b[bank] = op_valid[bank];
    end
  endgenerate

  integer bank_index;

  always @(posedge clk) begin
    if (core_reset) begin
      op_valid     <= 4'd0;
      fetch_turn   <= 4'd0;
      copy_turn    <= 4'd0;
      copy_last    <= 4'd0;
      delayed_free <= 4'd0;
    end else begin
      op_valid     <= fetch_go | copy_go;
      fetch_turn   <= fetch_turn ^ fetch_go;
      copy_turn    <= copy_turn ^ copy_go;
      copy_last    <= copy_go;
      delayed_free <= copy_go & copy_head_flag;
    end
  end

  always @(posedge clk) begin
    for (bank_index = 0; bank_index < 4; bank_index = bank_index + 1) begin
      if (fetch_go[bank_index] || copy_go[bank_index]) begin
        op_fetch[bank_index] <= fetch_go[bank_index];
        op_upper[bank_index] <= fetch_go[bank_index] ? fetch_upper[bank_index] : copy_upper[bank_index];
        op_line[bank_index]  <= fetch_go[bank_index] ? fetch_head[6*bank_index +: 6]
                                                     : copy_head_line[6*bank_index +: 6];
      end
      if (copy_go[bank_index]) begin
        delayed_line[bank_index] <= copy_head_line[6*bank_index +: 6];
      end
    end
  end

  // FILL GRANTS

  // Port 0 goes first on a macro half and on a byte-enable file
  wire free_0 = fill_request_half_0 ? !busy_b[fill_request_bank_0] : !busy_a[fill_request_bank_0];
  wire free_1 = fill_request_half_1 ? !busy_b[fill_request_bank_1] : !busy_a[fill_request_bank_1];

  wire same_half = fill_request_bank_0 == fill_request_bank_1 && fill_request_half_0 == fill_request_half_1;
  wire same_file = fill_request_enable_0 && fill_request_enable_1
                && fill_request_bank_0[1] == fill_request_bank_1[1];

  assign fill_grant_0 = fill_request_0 && free_0;
  assign fill_grant_1 = fill_request_1 && free_1 && !(fill_grant_0 && (same_half || same_file));

  // FREE LISTS

  wire [3:0]  line_ready_low;
  wire [3:0]  line_ready_high;
  wire [23:0] line_low;
  wire [23:0] line_high;

  assign line_ready_0 = line_ready_low[line_bank_0];
  assign line_index_0 = line_low[6*line_bank_0 +: 6];
  assign line_ready_1 = line_ready_high[line_bank_1];
  assign line_index_1 = line_high[6*line_bank_1 +: 6];

  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : g_free
      localparam integer UPPER = bank + 4;
      wire [63:0] freed = (release_now[bank] ? 64'd1 << hold_line[bank] : 64'd0)
                        | (release_now[UPPER] ? 64'd1 << hold_line[UPPER] : 64'd0)
                        | (delayed_free[bank] ? 64'd1 << delayed_line[bank] : 64'd0);

      free_list u_free (
        .clk       (clk),
        .core_reset(core_reset),
        .take_0    (line_take_0 && line_bank_0 == bank),
        .take_1    (line_take_1 && line_bank_1 == bank),
        .freed     (freed),
        .ready_0   (line_ready_low[bank]),
        .index_0   (line_low[6*bank +: 6]),
        .ready_1   (line_ready_high[bank]),
        .index_1   (line_high[6*bank +: 6])
      );
    end
  endgenerate

  // BYTE ENABLES

  wire [127:0] enables;

  generate
    for (bank = 0; bank < 2; bank = bank + 1) begin : g_enables
      wire even_fetch = op_valid[2*bank] && op_fetch[2*bank];
      wire odd_fetch  = op_valid[2*bank+1] && op_fetch[2*bank+1];
      wire write_0    = enable_valid_0 && fill_bank_0[1] == bank;
      wire write_1    = enable_valid_1 && fill_bank_1[1] == bank;

      regfile_128x64 u_enables (
        .clk          (clk),
        .read_enable  (even_fetch || odd_fetch),
        .read_address (odd_fetch ? {1'b1, op_line[2*bank+1]} : {1'b0, op_line[2*bank]}),
        .read_data    (enables[64*bank +: 64]),
        .write_enable (write_0 || write_1),
        .write_address(write_0 ? {fill_bank_0[0], fill_line_0} : {fill_bank_1[0], fill_line_1}),
        .write_data   (write_0 ? enable_data_0 : enable_data_1)
      );
    end
  endgenerate

  // BANKS

  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
      wire fill_a_0 = fill_valid_0 && fill_bank_0 == bank && !fill_half_0;
      wire fill_a_1 = fill_valid_1 && fill_bank_1 == bank && !fill_half_1;
      wire fill_b_0 = fill_valid_0 && fill_bank_0 == bank && fill_half_0;
      wire fill_b_1 = fill_valid_1 && fill_bank_1 == bank && fill_half_1;

      write_buffer_bank u_bank (
        .clk             (clk),
        .core_reset      (core_reset),
        .scan_en         (scan_en),
        .op_valid        (op_valid[bank]),
        .op_fetch        (op_fetch[bank]),
        .op_upper        (op_upper[bank]),
        .op_line         (op_line[bank]),
        .fill_a          (fill_a_0 || fill_a_1),
        .fill_a_port     (fill_a_1),
        .fill_b          (fill_b_0 || fill_b_1),
        .fill_b_port     (fill_b_1),
        .fill_line_0     (fill_line_0),
        .fill_data_0     (fill_data_0),
        .fill_line_1     (fill_line_1),
        .fill_data_1     (fill_data_1),
        .enables         (enables[64*(bank/2) +: 64]),
        .half_a          (half_a[256*bank +: 256]),
        .half_b          (half_b[256*bank +: 256]),
        .wdat_data       (wdat_data[256*bank +: 256]),
        .wdat_strobe     (wdat_strobe[32*bank +: 32]),
        .wdat_valid_lower(wdat_valid[bank]),
        .wdat_valid_upper(wdat_valid[bank+4])
      );
    end
  endgenerate

endmodule
