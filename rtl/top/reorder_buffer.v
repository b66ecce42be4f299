// Read reorder buffer: slot state, the two ports' ID tables and the four banks.
module reorder_buffer (
  input  wire          clk,
  input  wire          core_reset,
  input  wire          run,
  input  wire          scan_en,

  input  wire          accept_valid_0,   // AR handshake of the port
  input  wire [7:0]    accept_id_0,
  input  wire [1:0]    read_bank_0,
  input  wire [7:0]    read_select_0,    // one-hot channel of the visit
  input  wire          read_first_0,
  input  wire          read_last_0,
  input  wire [7:0]    read_id_0,
  input  wire [5:0]    read_offset_0,
  input  wire [2:0]    read_size_0,
  input  wire [7:0]    read_length_0,
  input  wire [1:0]    read_burst_0,
  output wire          read_ready_0,
  output wire [5:0]    read_slot_0,
  input  wire          read_grant_0,
  output wire          id_table_full_0,
  input  wire          accept_valid_1,   // AR handshake of the port
  input  wire [7:0]    accept_id_1,
  input  wire [1:0]    read_bank_1,
  input  wire [7:0]    read_select_1,
  input  wire          read_first_1,
  input  wire          read_last_1,
  input  wire [7:0]    read_id_1,
  input  wire [5:0]    read_offset_1,
  input  wire [2:0]    read_size_1,
  input  wire [7:0]    read_length_1,
  input  wire [1:0]    read_burst_1,
  output wire          read_ready_1,
  output wire [5:0]    read_slot_1,
  input  wire          read_grant_1,
  output wire          id_table_full_1,

  output wire [255:0]  return_data_0,
  output wire          return_write_0,
  output wire          return_entry_0,
  output wire          return_half_0,
  output wire          burst_start_0,
  output wire [7:0]    burst_id_0,
  output wire [5:0]    burst_offset_0,
  output wire [2:0]    burst_size_0,
  output wire [7:0]    burst_length_0,
  output wire [1:0]    burst_type_0,
  input  wire          entry_done_0,
  output wire [255:0]  return_data_1,
  output wire          return_write_1,
  output wire          return_entry_1,
  output wire          return_half_1,
  output wire          burst_start_1,
  output wire [7:0]    burst_id_1,
  output wire [5:0]    burst_offset_1,
  output wire [2:0]    burst_size_1,
  output wire [7:0]    burst_length_1,
  output wire [1:0]    burst_type_1,
  input  wire          entry_done_1,

  input  wire [7:0]    rdat_valid,
  input  wire [47:0]   rdat_slot,
  input  wire [7:0]    rdat_half,
  input  wire [2047:0] rdat_data,

  input  wire [3:0]    copy_go,
  input  wire [23:0]   copy_slot,
  input  wire [1023:0] copy_half_a,
  input  wire [1023:0] copy_half_b
);

  // SLOT ALLOCATION

  wire id_ready_0;
  wire id_ready_1;

  wire [3:0]  slot_ready_low;
  wire [3:0]  slot_ready_high;
  wire [23:0] slot_low;
  wire [23:0] slot_high;

  // Bank k serves channels k and k+4
  wire [3:0] bank_select_0 = read_select_0[3:0] | read_select_0[7:4];
  wire [3:0] bank_select_1 = read_select_1[3:0] | read_select_1[7:4];

  reg [5:0] slot_0;
  reg [5:0] slot_1;
  integer   select_index;

  always @(*) begin
    slot_0 = 6'd0;
    slot_1 = 6'd0;
    for (select_index = 0; select_index < 4; select_index = select_index + 1) begin
      slot_0 = slot_0 | ({6{bank_select_0[select_index]}} & slot_low[6*select_index +: 6]);
      slot_1 = slot_1 | ({6{bank_select_1[select_index]}} & slot_high[6*select_index +: 6]);
    end
  end

  assign read_slot_0  = slot_0;
  assign read_slot_1  = slot_1;
  assign read_ready_0 = (slot_ready_low & bank_select_0) != 4'd0 && id_ready_0;
  assign read_ready_1 = (slot_ready_high & bank_select_1) != 4'd0 && id_ready_1;

  wire [7:0] alloc_slot_0 = {read_bank_0, read_slot_0};
  wire [7:0] alloc_slot_1 = {read_bank_1, read_slot_1};

  wire       free_valid_0;
  wire       free_valid_1;
  wire [7:0] free_slot_0;
  wire [7:0] free_slot_1;

  wire [255:0] taken = (read_grant_0 ? 256'd1 << alloc_slot_0 : 256'd0)
                     | (read_grant_1 ? 256'd1 << alloc_slot_1 : 256'd0);
  wire [255:0] freed = (free_valid_0 ? 256'd1 << free_slot_0 : 256'd0)
                     | (free_valid_1 ? 256'd1 << free_slot_1 : 256'd0);

  integer bank_index;

  genvar bank;
  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : g_free
      free_list u_free (
        .clk       (clk),
        .core_reset(core_reset),
        .take_0    (read_grant_0 && bank_select_0[bank]),
        .take_1    (read_grant_1 && bank_select_1[bank]),
        .freed     (freed[64*bank +: 64]),
        .ready_0   (slot_ready_low[bank]),
        .index_0   (slot_low[6*bank +: 6]),
        .ready_1   (slot_ready_high[bank]),
        .index_1   (slot_high[6*bank +: 6])
      );
    end
  endgenerate

  // SLOT STATE

  reg [255:0] written_a;
  reg [255:0] written_b;
  reg [255:0] last_visit;
  wire [2047:0] link;                  // 8 bits a slot

  wire [3:0] bank_written_a;
  wire [3:0] bank_written_b;
  wire [23:0] bank_written_a_slot;
  wire [23:0] bank_written_b_slot;

  reg [255:0] copied;
  reg [255:0] filled_a;
  reg [255:0] filled_b;

  always @(*) begin
    copied   = 256'd0;
    filled_a = 256'd0;
    filled_b = 256'd0;
    for (bank_index = 0; bank_index < 4; bank_index = bank_index + 1) begin
      if (copy_go[bank_index]) begin
        copied[{bank_index[1:0], copy_slot[6*bank_index +: 6]}] = 1'b1;
      end
      if (bank_written_a[bank_index]) begin
        filled_a[{bank_index[1:0], bank_written_a_slot[6*bank_index +: 6]}] = 1'b1;
      end
      if (bank_written_b[bank_index]) begin
        filled_b[{bank_index[1:0], bank_written_b_slot[6*bank_index +: 6]}] = 1'b1;
      end
    end
  end

  // Copies mark the slot as soon as they are committed: the bank spacing keeps every read
  // of the slot behind the copy's two writes
  always @(posedge clk) begin
    if (core_reset) begin
      written_a <= 256'd0;
      written_b <= 256'd0;
    end else begin
      written_a <= (written_a & ~taken) | filled_a | copied;
      written_b <= (written_b & ~taken) | filled_b | copied;
    end
  end

  always @(posedge clk) begin
    if (read_grant_0) begin
      last_visit[alloc_slot_0] <= read_last_0;
    end
    if (read_grant_1) begin
      last_visit[alloc_slot_1] <= read_last_1;
    end
  end

  wire       link_write_0;
  wire       link_write_1;
  wire [7:0] link_write_index_0;
  wire [7:0] link_write_index_1;
  wire [7:0] link_address_0;
  wire [7:0] link_address_1;

  // Each link sits under its own clock gate. The two ports never write the same link, since
  // each writes the slot that it allocated last.
  genvar slot_index;
  generate
    for (slot_index = 0; slot_index < 256; slot_index = slot_index + 1) begin : g_link
      wire       write_0 = link_write_0 && link_write_index_0 == slot_index;
      wire       write_1 = link_write_1 && link_write_index_1 == slot_index;
      wire       link_clk;
      reg  [7:0] next_slot;

      clock_gate u_link_gate (
        .clk      (clk),
        .enable   (write_0 || write_1),
        .scan_en  (scan_en),
        .gated_clk(link_clk)
      );

      always @(posedge link_clk) begin
        next_slot <= write_1 ? alloc_slot_1 : alloc_slot_0;
      end

      assign link[8*slot_index +: 8] = next_slot;
    end
  endgenerate

  wire [255:0] ready = written_a & written_b;

  // ID TABLES

  wire [7:0]   head_slot_0;
  wire [7:0]   head_slot_1;
  wire         can_bypass_0;
  wire         can_bypass_1;
  wire         bypass_take_0;
  wire         bypass_take_1;
  wire         want_0;
  wire         want_1;
  wire [7:0]   want_slot_0;
  wire [7:0]   want_slot_1;
  wire         grant_0;
  wire         grant_1;
  wire         entry_0;
  wire         entry_1;

  read_return u_return_0 (
    .clk             (clk),
    .core_reset      (core_reset),
    .scan_en         (scan_en),
    .accept_valid    (accept_valid_0),
    .accept_id       (accept_id_0),
    .present_first   (read_first_0),
    .present_id      (read_id_0),
    .id_ready        (id_ready_0),
    .id_table_full   (id_table_full_0),
    .alloc_valid     (read_grant_0),
    .alloc_slot      (alloc_slot_0),
    .alloc_last      (read_last_0),
    .alloc_offset    (read_offset_0),
    .alloc_size      (read_size_0),
    .alloc_length    (read_length_0),
    .alloc_burst     (read_burst_0),
    .link_write      (link_write_0),
    .link_write_index(link_write_index_0),
    .ready           (ready),
    .last_visit      (last_visit),
    .link_address    (link_address_0),
    .link_data       (link[8*link_address_0 +: 8]),
    .head_slot       (head_slot_0),
    .can_bypass      (can_bypass_0),
    .bypass_take     (bypass_take_0),
    .want            (want_0),
    .want_slot       (want_slot_0),
    .grant           (grant_0),
    .entry           (entry_0),
    .free_valid      (free_valid_0),
    .free_slot       (free_slot_0),
    .entry_done      (entry_done_0),
    .burst_start     (burst_start_0),
    .burst_id        (burst_id_0),
    .burst_offset    (burst_offset_0),
    .burst_size      (burst_size_0),
    .burst_length    (burst_length_0),
    .burst_type      (burst_type_0)
  );

  read_return u_return_1 (
    .clk             (clk),
    .core_reset      (core_reset),
    .scan_en         (scan_en),
    .accept_valid    (accept_valid_1),
    .accept_id       (accept_id_1),
    .present_first   (read_first_1),
    .present_id      (read_id_1),
    .id_ready        (id_ready_1),
    .id_table_full   (id_table_full_1),
    .alloc_valid     (read_grant_1),
    .alloc_slot      (alloc_slot_1),
    .alloc_last      (read_last_1),
    .alloc_offset    (read_offset_1),
    .alloc_size      (read_size_1),
    .alloc_length    (read_length_1),
    .alloc_burst     (read_burst_1),
    .link_write      (link_write_1),
    .link_write_index(link_write_index_1),
    .ready           (ready),
    .last_visit      (last_visit),
    .link_address    (link_address_1),
    .link_data       (link[8*link_address_1 +: 8]),
    .head_slot       (head_slot_1),
    .can_bypass      (can_bypass_1),
    .bypass_take     (bypass_take_1),
    .want            (want_1),
    .want_slot       (want_slot_1),
    .grant           (grant_1),
    .entry           (entry_1),
    .free_valid      (free_valid_1),
    .free_slot       (free_slot_1),
    .entry_done      (entry_done_1),
    .burst_start     (burst_start_1),
    .burst_id        (burst_id_1),
    .burst_offset    (burst_offset_1),
    .burst_size      (burst_size_1),
    .burst_length    (burst_length_1),
    .burst_type      (burst_type_1)
  );

  // BANK SCHEDULING

  reg [3:0] read_launch;
  reg [5:0] read_launch_slot [0:3];
  reg [3:0] read_launch_port;
  reg [3:0] notice_valid;
  reg [5:0] notice_slot [0:3];
  reg [3:0] copy_a_now;

  // A bank starts a read or a copy write at most every other cycle
  wire [3:0] blocked = copy_go | notice_valid | copy_a_now | read_launch;

  assign grant_0 = want_0 && !blocked[want_slot_0[7:6]];
  assign grant_1 = want_1 && !blocked[want_slot_1[7:6]]
                && !(grant_0 && want_slot_0[7:6] == want_slot_1[7:6]);

  wire [3:0] bypass_0;
  wire [3:0] bypass_1;

  // A copy is offered to the ports in the cycle after its start, from the notice registers,
  // so that the choice does not wait for the write buffer's copy scheduling. Its data still
  // reaches the bus with the copy's writes, as half_a_due is set straight from the bypass.
  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : g_bypass
      wire [7:0] slot = {bank[1:0], notice_slot[bank]};
      assign bypass_0[bank] = notice_valid[bank] && can_bypass_0 && head_slot_0 == slot;
      assign bypass_1[bank] = notice_valid[bank] && can_bypass_1 && head_slot_1 == slot;
    end
  endgenerate

  // Each port waits for one slot, so at most one bank matches it
  assign bypass_take_0 = bypass_0 != 4'd0;
  assign bypass_take_1 = bypass_1 != 4'd0;

  always @(posedge clk) begin
    if (core_reset) begin
      read_launch  <= 4'd0;
      notice_valid <= 4'd0;
      copy_a_now   <= 4'd0;
    end else begin
      for (bank_index = 0; bank_index < 4; bank_index = bank_index + 1) begin
        read_launch[bank_index] <= (grant_0 && want_slot_0[7:6] == bank_index[1:0])
                                || (grant_1 && want_slot_1[7:6] == bank_index[1:0]);
      end
      notice_valid <= copy_go;
      copy_a_now   <= notice_valid;
    end
  end

  always @(posedge clk) begin
    for (bank_index = 0; bank_index < 4; bank_index = bank_index + 1) begin
      if (grant_1 && want_slot_1[7:6] == bank_index[1:0]) begin
        read_launch_slot[bank_index] <= want_slot_1[5:0];
        read_launch_port[bank_index] <= 1'b1;
      end else if (grant_0 && want_slot_0[7:6] == bank_index[1:0]) begin
        read_launch_slot[bank_index] <= want_slot_0[5:0];
        read_launch_port[bank_index] <= 1'b0;
      end
      if (copy_go[bank_index]) begin
        notice_slot[bank_index] <= copy_slot[6*bank_index +: 6];
      end
    end
  end

  // RETURN PATHS

  reg [1:0] launched;
  reg [1:0] launched_entry;
  reg [1:0] half_a_due;
  reg [1:0] half_a_entry;
  reg [1:0] half_b_due;
  reg [1:0] half_b_entry;

  always @(posedge clk) begin
    if (core_reset) begin
      launched   <= 2'd0;
      half_a_due <= 2'd0;
      half_b_due <= 2'd0;
    end else begin
      launched   <= {grant_1, grant_0};
      half_a_due <= launched | {bypass_take_1, bypass_take_0};
      half_b_due <= half_a_due;
    end
  end

  always @(posedge clk) begin
    launched_entry <= {entry_1, entry_0};
    half_a_entry   <= {bypass_take_1 ? entry_1 : launched_entry[1], bypass_take_0 ? entry_0 : launched_entry[0]};
    half_b_entry   <= half_a_entry;
  end

  // Each half lands in a return register between the band and the ports, a cycle after it
  // leaves its bank, so that no path runs from a macro in the far column to a port
  reg [1:0] landing;
  reg [1:0] landing_half;
  reg [1:0] landing_entry;

  wire [1:0] half_due = half_a_due | half_b_due;

  always @(posedge clk) begin
    if (core_reset) begin
      landing <= 2'd0;
    end else begin
      landing <= half_due;
    end
  end

  always @(posedge clk) begin
    landing_half  <= half_b_due;
    landing_entry <= {half_b_due[1] ? half_b_entry[1] : half_a_entry[1],
                      half_b_due[0] ? half_b_entry[0] : half_a_entry[0]};
  end

  assign return_write_0 = landing[0];
  assign return_half_0  = landing_half[0];
  assign return_entry_0 = landing_entry[0];
  assign return_write_1 = landing[1];
  assign return_half_1  = landing_half[1];
  assign return_entry_1 = landing_entry[1];

  // BANKS

  wire [1023:0] bus_0;
  wire [1023:0] bus_1;
  wire [1279:0] chain_0 = {256'd0, bus_0};   // bank 3, the farthest east, starts from nothing
  wire [1279:0] chain_1 = {256'd0, bus_1};

  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
      reorder_buffer_bank u_bank (
        .clk             (clk),
        .core_reset      (core_reset),
        .run             (run),
        .scan_en         (scan_en),
        .rdat_valid_lower(rdat_valid[bank]),
        .rdat_slot_lower (rdat_slot[6*bank +: 6]),
        .rdat_half_lower (rdat_half[bank]),
        .rdat_data_lower (rdat_data[256*bank +: 256]),
        .rdat_valid_upper(rdat_valid[bank+4]),
        .rdat_slot_upper (rdat_slot[6*(bank+4) +: 6]),
        .rdat_half_upper (rdat_half[bank+4]),
        .rdat_data_upper (rdat_data[256*(bank+4) +: 256]),
        .read_valid      (read_launch[bank]),
        .read_slot       (read_launch_slot[bank]),
        .read_port       (read_launch_port[bank]),
        .copy_valid      (notice_valid[bank]),
        .copy_slot       (notice_slot[bank]),
        .copy_bypass     (bypass_0[bank] || bypass_1[bank]),
        .copy_port       (bypass_1[bank]),
        .copy_half_a     (copy_half_a[256*bank +: 256]),
        .copy_half_b     (copy_half_b[256*bank +: 256]),
        .bus_in_0        (chain_0[256*(bank+1) +: 256]),
        .bus_in_1        (chain_1[256*(bank+1) +: 256]),
        .bus_0           (bus_0[256*bank +: 256]),
        .bus_1           (bus_1[256*bank +: 256]),
        .written_a       (bank_written_a[bank]),
        .written_a_slot  (bank_written_a_slot[6*bank +: 6]),
        .written_b       (bank_written_b[bank]),
        .written_b_slot  (bank_written_b_slot[6*bank +: 6])
      );
    end
  endgenerate

  wire landing_clk_0;
  wire landing_clk_1;
  reg  [255:0] landing_data_0;
  reg  [255:0] landing_data_1;

  clock_gate u_landing_gate_0 (
    .clk      (clk),
    .enable   (half_due[0]),
    .scan_en  (scan_en),
    .gated_clk(landing_clk_0)
  );

  clock_gate u_landing_gate_1 (
    .clk      (clk),
    .enable   (half_due[1]),
    .scan_en  (scan_en),
    .gated_clk(landing_clk_1)
  );

  always @(posedge landing_clk_0) begin
    landing_data_0 <= bus_0[255:0];
  end

  always @(posedge landing_clk_1) begin
    landing_data_1 <= bus_1[255:0];
  end

  assign return_data_0 = landing_data_0;
  assign return_data_1 = landing_data_1;

endmodule
