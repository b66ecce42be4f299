// Ersatz-DMC top: AXI and APB ports, the shared buffers and eight channel partitions.
module ersatz_dmc (
  input  wire          clk_mc,
  input  wire          rst_mc_n,
  input  wire          pclk,
  input  wire          preset_n,
  input  wire          test_mode,
  input  wire          scan_en,
  input  wire [72:0]   scan_in,
  output wire [72:0]   scan_out,

  input  wire [7:0]      axi0_awid,
  input  wire [39:0]     axi0_awaddr,
  input  wire [7:0]      axi0_awlen,
  input  wire [2:0]      axi0_awsize,
  input  wire [1:0]      axi0_awburst,
  input  wire            axi0_awvalid,
  output wire            axi0_awready,
  input  wire [255:0]    axi0_wdata,
  input  wire [31:0]     axi0_wstrb,
  input  wire            axi0_wlast,
  input  wire            axi0_wvalid,
  output wire            axi0_wready,
  output wire [7:0]      axi0_bid,
  output wire [1:0]      axi0_bresp,
  output wire            axi0_bvalid,
  input  wire            axi0_bready,
  input  wire [7:0]      axi0_arid,
  input  wire [39:0]     axi0_araddr,
  input  wire [7:0]      axi0_arlen,
  input  wire [2:0]      axi0_arsize,
  input  wire [1:0]      axi0_arburst,
  input  wire            axi0_arvalid,
  output wire            axi0_arready,
  output wire [7:0]      axi0_rid,
  output wire [255:0]    axi0_rdata,
  output wire [1:0]      axi0_rresp,
  output wire            axi0_rlast,
  output wire            axi0_rvalid,
  input  wire            axi0_rready,

  input  wire [7:0]      axi1_awid,
  input  wire [39:0]     axi1_awaddr,
  input  wire [7:0]      axi1_awlen,
  input  wire [2:0]      axi1_awsize,
  input  wire [1:0]      axi1_awburst,
  input  wire            axi1_awvalid,
  output wire            axi1_awready,
  input  wire [255:0]    axi1_wdata,
  input  wire [31:0]     axi1_wstrb,
  input  wire            axi1_wlast,
  input  wire            axi1_wvalid,
  output wire            axi1_wready,
  output wire [7:0]      axi1_bid,
  output wire [1:0]      axi1_bresp,
  output wire            axi1_bvalid,
  input  wire            axi1_bready,
  input  wire [7:0]      axi1_arid,
  input  wire [39:0]     axi1_araddr,
  input  wire [7:0]      axi1_arlen,
  input  wire [2:0]      axi1_arsize,
  input  wire [1:0]      axi1_arburst,
  input  wire            axi1_arvalid,
  output wire            axi1_arready,
  output wire [7:0]      axi1_rid,
  output wire [255:0]    axi1_rdata,
  output wire [1:0]      axi1_rresp,
  output wire            axi1_rlast,
  output wire            axi1_rvalid,
  input  wire            axi1_rready,

  input  wire            apb_psel,
  input  wire            apb_penable,
  input  wire            apb_pwrite,
  input  wire [11:0]     apb_paddr,
  input  wire [31:0]     apb_pwdata,
  output wire [31:0]     apb_prdata,
  output wire            apb_pready,
  output wire            apb_pslverr,

  output wire            dfi0_clk,
  output wire            dfi0_cs_p0,
  output wire [24:0]     dfi0_address_p0,
  output wire            dfi0_cs_p1,
  output wire [24:0]     dfi0_address_p1,
  output wire            dfi0_wrdata_en,
  output wire [255:0]    dfi0_wrdata,
  output wire [31:0]     dfi0_wrdata_mask,
  output wire            dfi0_rddata_en,
  input  wire [255:0]    dfi0_rddata,
  input  wire            dfi0_rddata_valid,

  output wire            dfi1_clk,
  output wire            dfi1_cs_p0,
  output wire [24:0]     dfi1_address_p0,
  output wire            dfi1_cs_p1,
  output wire [24:0]     dfi1_address_p1,
  output wire            dfi1_wrdata_en,
  output wire [255:0]    dfi1_wrdata,
  output wire [31:0]     dfi1_wrdata_mask,
  output wire            dfi1_rddata_en,
  input  wire [255:0]    dfi1_rddata,
  input  wire            dfi1_rddata_valid,

  output wire            dfi2_clk,
  output wire            dfi2_cs_p0,
  output wire [24:0]     dfi2_address_p0,
  output wire            dfi2_cs_p1,
  output wire [24:0]     dfi2_address_p1,
  output wire            dfi2_wrdata_en,
  output wire [255:0]    dfi2_wrdata,
  output wire [31:0]     dfi2_wrdata_mask,
  output wire            dfi2_rddata_en,
  input  wire [255:0]    dfi2_rddata,
  input  wire            dfi2_rddata_valid,

  output wire            dfi3_clk,
  output wire            dfi3_cs_p0,
  output wire [24:0]     dfi3_address_p0,
  output wire            dfi3_cs_p1,
  output wire [24:0]     dfi3_address_p1,
  output wire            dfi3_wrdata_en,
  output wire [255:0]    dfi3_wrdata,
  output wire [31:0]     dfi3_wrdata_mask,
  output wire            dfi3_rddata_en,
  input  wire [255:0]    dfi3_rddata,
  input  wire            dfi3_rddata_valid,

  output wire            dfi4_clk,
  output wire            dfi4_cs_p0,
  output wire [24:0]     dfi4_address_p0,
  output wire            dfi4_cs_p1,
  output wire [24:0]     dfi4_address_p1,
  output wire            dfi4_wrdata_en,
  output wire [255:0]    dfi4_wrdata,
  output wire [31:0]     dfi4_wrdata_mask,
  output wire            dfi4_rddata_en,
  input  wire [255:0]    dfi4_rddata,
  input  wire            dfi4_rddata_valid,

  output wire            dfi5_clk,
  output wire            dfi5_cs_p0,
  output wire [24:0]     dfi5_address_p0,
  output wire            dfi5_cs_p1,
  output wire [24:0]     dfi5_address_p1,
  output wire            dfi5_wrdata_en,
  output wire [255:0]    dfi5_wrdata,
  output wire [31:0]     dfi5_wrdata_mask,
  output wire            dfi5_rddata_en,
  input  wire [255:0]    dfi5_rddata,
  input  wire            dfi5_rddata_valid,

  output wire            dfi6_clk,
  output wire            dfi6_cs_p0,
  output wire [24:0]     dfi6_address_p0,
  output wire            dfi6_cs_p1,
  output wire [24:0]     dfi6_address_p1,
  output wire            dfi6_wrdata_en,
  output wire [255:0]    dfi6_wrdata,
  output wire [31:0]     dfi6_wrdata_mask,
  output wire            dfi6_rddata_en,
  input  wire [255:0]    dfi6_rddata,
  input  wire            dfi6_rddata_valid,

  output wire            dfi7_clk,
  output wire            dfi7_cs_p0,
  output wire [24:0]     dfi7_address_p0,
  output wire            dfi7_cs_p1,
  output wire [24:0]     dfi7_address_p1,
  output wire            dfi7_wrdata_en,
  output wire [255:0]    dfi7_wrdata,
  output wire [31:0]     dfi7_wrdata_mask,
  output wire            dfi7_rddata_en,
  input  wire [255:0]    dfi7_rddata,
  input  wire            dfi7_rddata_valid
);

  // RESETS AND REGISTERS

  wire request_run;
  wire buffer_run;
  wire port_run;
  wire core_reset;

  reset_control u_reset (
    .clk_mc     (clk_mc),
    .rst_mc_n   (rst_mc_n),
    .request_run(request_run),
    .buffer_run (buffer_run),
    .port_run   (port_run),
    .core_reset (core_reset)
  );

  wire        cfg_valid;
  wire [5:0]  cfg_t_rcd;
  wire [5:0]  cfg_t_rp;
  wire [6:0]  cfg_t_ras;
  wire [3:0]  cfg_t_rrd;
  wire [6:0]  cfg_t_faw;
  wire [6:0]  cfg_t_wr;
  wire [4:0]  cfg_t_rtp;
  wire [5:0]  cfg_t_wtr;
  wire [5:0]  cfg_t_rtw;
  wire [8:0]  cfg_t_rfcpb;
  wire [11:0] cfg_t_refipb;
  wire [4:0]  cfg_tphy_wrlat;
  wire [4:0]  cfg_trddata_en;
  wire [4:0]  cfg_wr_high;
  wire [4:0]  cfg_wr_low;
  wire [7:0]  cfg_age_cap;

  apb_registers u_regs (
    .pclk          (pclk),
    .preset_n      (preset_n),
    .psel          (apb_psel),
    .penable       (apb_penable),
    .pwrite        (apb_pwrite),
    .paddr         (apb_paddr),
    .pwdata        (apb_pwdata),
    .prdata        (apb_prdata),
    .pready        (apb_pready),
    .pslverr       (apb_pslverr),
    .clk_mc        (clk_mc),
    .mc_reset      (core_reset),
    .cfg_valid     (cfg_valid),
    .cfg_t_rcd     (cfg_t_rcd),
    .cfg_t_rp      (cfg_t_rp),
    .cfg_t_ras     (cfg_t_ras),
    .cfg_t_rrd     (cfg_t_rrd),
    .cfg_t_faw     (cfg_t_faw),
    .cfg_t_wr      (cfg_t_wr),
    .cfg_t_rtp     (cfg_t_rtp),
    .cfg_t_wtr     (cfg_t_wtr),
    .cfg_t_rtw     (cfg_t_rtw),
    .cfg_t_rfcpb   (cfg_t_rfcpb),
    .cfg_t_refipb  (cfg_t_refipb),
    .cfg_tphy_wrlat(cfg_tphy_wrlat),
    .cfg_trddata_en(cfg_trddata_en),
    .cfg_wr_high   (cfg_wr_high),
    .cfg_wr_low    (cfg_wr_low),
    .cfg_age_cap   (cfg_age_cap)
  );

  // AXI PORTS

  wire [29:0]  write_line_0;
  wire [29:0]  write_line_1;
  wire [29:0]  read_line_0;
  wire [29:0]  read_line_1;
  wire [11:0]  map_channel;
  wire [15:0]  map_bank;
  wire [71:0]  map_row;
  wire [19:0]  map_column;

  address_map u_map (
    .line_0 (write_line_0),
    .line_1 (read_line_0),
    .line_2 (write_line_1),
    .line_3 (read_line_1),
    .channel(map_channel),
    .bank   (map_bank),
    .row    (map_row),
    .column (map_column)
  );

  wire         line_ready_0;
  wire [5:0]   line_index_0;
  wire         line_take_0;
  wire         credit_ready_0;
  wire         credit_request_0;
  wire         credit_take_0;
  wire         fill_request_0;
  wire [1:0]   fill_request_bank_0;
  wire         fill_request_half_0;
  wire         fill_request_enable_0;
  wire         fill_grant_0;
  wire         fill_valid_0;
  wire [1:0]   fill_bank_0;
  wire         fill_half_0;
  wire [5:0]   fill_line_0;
  wire [255:0] fill_data_0;
  wire         enable_valid_0;
  wire [63:0]  enable_data_0;
  wire         write_request_valid_0;
  wire [2:0]   write_request_channel_0;
  wire [7:0]   write_request_select_0;
  wire [3:0]   write_request_bank_0;
  wire [17:0]  write_request_row_0;
  wire [4:0]   write_request_column_0;
  wire [5:0]   write_request_line_0;
  wire         write_request_full_0;
  wire         write_request_grant_0;
  wire [7:0]   read_select_0;
  wire         read_request_valid_0;
  wire         read_first_0;
  wire         read_last_0;
  wire [7:0]   read_id_0;
  wire [5:0]   read_offset_0;
  wire [2:0]   read_size_0;
  wire [7:0]   read_length_0;
  wire [1:0]   read_burst_0;
  wire         read_grant_0;
  wire         id_table_full_0;
  wire [255:0] return_data_0;
  wire         return_write_0;
  wire         return_entry_0;
  wire         return_half_0;
  wire         burst_start_0;
  wire [7:0]   burst_id_0;
  wire [5:0]   burst_offset_0;
  wire [2:0]   burst_size_0;
  wire [7:0]   burst_length_0;
  wire [1:0]   burst_type_0;
  wire         entry_done_0;

  wire         line_ready_1;
  wire [5:0]   line_index_1;
  wire         line_take_1;
  wire         credit_ready_1;
  wire         credit_request_1;
  wire         credit_take_1;
  wire         fill_request_1;
  wire [1:0]   fill_request_bank_1;
  wire         fill_request_half_1;
  wire         fill_request_enable_1;
  wire         fill_grant_1;
  wire         fill_valid_1;
  wire [1:0]   fill_bank_1;
  wire         fill_half_1;
  wire [5:0]   fill_line_1;
  wire [255:0] fill_data_1;
  wire         enable_valid_1;
  wire [63:0]  enable_data_1;
  wire         write_request_valid_1;
  wire [2:0]   write_request_channel_1;
  wire [7:0]   write_request_select_1;
  wire [3:0]   write_request_bank_1;
  wire [17:0]  write_request_row_1;
  wire [4:0]   write_request_column_1;
  wire [5:0]   write_request_line_1;
  wire         write_request_full_1;
  wire         write_request_grant_1;
  wire [7:0]   read_select_1;
  wire         read_request_valid_1;
  wire         read_first_1;
  wire         read_last_1;
  wire [7:0]   read_id_1;
  wire [5:0]   read_offset_1;
  wire [2:0]   read_size_1;
  wire [7:0]   read_length_1;
  wire [1:0]   read_burst_1;
  wire         read_grant_1;
  wire         id_table_full_1;
  wire [255:0] return_data_1;
  wire         return_write_1;
  wire         return_entry_1;
  wire         return_half_1;
  wire         burst_start_1;
  wire [7:0]   burst_id_1;
  wire [5:0]   burst_offset_1;
  wire [2:0]   burst_size_1;
  wire [7:0]   burst_length_1;
  wire [1:0]   burst_type_1;
  wire         entry_done_1;

  axi_slave_port u_axi0 (
    .clk                  (clk_mc),
    .core_reset           (core_reset),
    .run                  (request_run),
    .port_run             (port_run),
    .scan_en              (scan_en),
    .awid    (axi0_awid),
    .awaddr  (axi0_awaddr),
    .awlen   (axi0_awlen),
    .awsize  (axi0_awsize),
    .awburst (axi0_awburst),
    .awvalid (axi0_awvalid),
    .awready (axi0_awready),
    .wdata   (axi0_wdata),
    .wstrb   (axi0_wstrb),
    .wlast   (axi0_wlast),
    .wvalid  (axi0_wvalid),
    .wready  (axi0_wready),
    .bid     (axi0_bid),
    .bresp   (axi0_bresp),
    .bvalid  (axi0_bvalid),
    .bready  (axi0_bready),
    .arid    (axi0_arid),
    .araddr  (axi0_araddr),
    .arlen   (axi0_arlen),
    .arsize  (axi0_arsize),
    .arburst (axi0_arburst),
    .arvalid (axi0_arvalid),
    .arready (axi0_arready),
    .rid     (axi0_rid),
    .rdata   (axi0_rdata),
    .rresp   (axi0_rresp),
    .rlast   (axi0_rlast),
    .rvalid  (axi0_rvalid),
    .rready  (axi0_rready),
    .write_line           (write_line_0),
    .write_channel        (map_channel[2:0]),
    .write_bank           (map_bank[3:0]),
    .write_row            (map_row[17:0]),
    .write_column         (map_column[4:0]),
    .line_ready           (line_ready_0),
    .line_index           (line_index_0),
    .line_take            (line_take_0),
    .credit_ready         (credit_ready_0),
    .credit_request       (credit_request_0),
    .credit_take          (credit_take_0),
    .fill_request         (fill_request_0),
    .fill_request_bank    (fill_request_bank_0),
    .fill_request_half    (fill_request_half_0),
    .fill_request_enable  (fill_request_enable_0),
    .fill_grant           (fill_grant_0),
    .fill_valid           (fill_valid_0),
    .fill_bank            (fill_bank_0),
    .fill_half            (fill_half_0),
    .fill_line            (fill_line_0),
    .fill_data            (fill_data_0),
    .enable_valid         (enable_valid_0),
    .enable_data          (enable_data_0),
    .write_request_valid  (write_request_valid_0),
    .write_request_channel(write_request_channel_0),
    .write_request_select (write_request_select_0),
    .write_request_bank   (write_request_bank_0),
    .write_request_row    (write_request_row_0),
    .write_request_column (write_request_column_0),
    .write_request_line   (write_request_line_0),
    .write_request_full   (write_request_full_0),
    .write_request_grant  (write_request_grant_0),
    .read_line            (read_line_0),
    .read_select          (read_select_0),
    .read_request_valid   (read_request_valid_0),
    .read_first           (read_first_0),
    .read_last            (read_last_0),
    .read_id              (read_id_0),
    .read_offset          (read_offset_0),
    .read_size            (read_size_0),
    .read_length          (read_length_0),
    .read_burst           (read_burst_0),
    .read_grant           (read_grant_0),
    .id_table_full        (id_table_full_0),
    .return_data          (return_data_0),
    .return_write         (return_write_0),
    .return_entry         (return_entry_0),
    .return_half          (return_half_0),
    .burst_start          (burst_start_0),
    .burst_id             (burst_id_0),
    .burst_offset         (burst_offset_0),
    .burst_size           (burst_size_0),
    .burst_length         (burst_length_0),
    .burst_type           (burst_type_0),
    .entry_done           (entry_done_0)
  );

  axi_slave_port u_axi1 (
    .clk                  (clk_mc),
    .core_reset           (core_reset),
    .run                  (request_run),
    .port_run             (port_run),
    .scan_en              (scan_en),
    .awid    (axi1_awid),
    .awaddr  (axi1_awaddr),
    .awlen   (axi1_awlen),
    .awsize  (axi1_awsize),
    .awburst (axi1_awburst),
    .awvalid (axi1_awvalid),
    .awready (axi1_awready),
    .wdata   (axi1_wdata),
    .wstrb   (axi1_wstrb),
    .wlast   (axi1_wlast),
    .wvalid  (axi1_wvalid),
    .wready  (axi1_wready),
    .bid     (axi1_bid),
    .bresp   (axi1_bresp),
    .bvalid  (axi1_bvalid),
    .bready  (axi1_bready),
    .arid    (axi1_arid),
    .araddr  (axi1_araddr),
    .arlen   (axi1_arlen),
    .arsize  (axi1_arsize),
    .arburst (axi1_arburst),
    .arvalid (axi1_arvalid),
    .arready (axi1_arready),
    .rid     (axi1_rid),
    .rdata   (axi1_rdata),
    .rresp   (axi1_rresp),
    .rlast   (axi1_rlast),
    .rvalid  (axi1_rvalid),
    .rready  (axi1_rready),
    .write_line           (write_line_1),
    .write_channel        (map_channel[8:6]),
    .write_bank           (map_bank[11:8]),
    .write_row            (map_row[53:36]),
    .write_column         (map_column[14:10]),
    .line_ready           (line_ready_1),
    .line_index           (line_index_1),
    .line_take            (line_take_1),
    .credit_ready         (credit_ready_1),
    .credit_request       (credit_request_1),
    .credit_take          (credit_take_1),
    .fill_request         (fill_request_1),
    .fill_request_bank    (fill_request_bank_1),
    .fill_request_half    (fill_request_half_1),
    .fill_request_enable  (fill_request_enable_1),
    .fill_grant           (fill_grant_1),
    .fill_valid           (fill_valid_1),
    .fill_bank            (fill_bank_1),
    .fill_half            (fill_half_1),
    .fill_line            (fill_line_1),
    .fill_data            (fill_data_1),
    .enable_valid         (enable_valid_1),
    .enable_data          (enable_data_1),
    .write_request_valid  (write_request_valid_1),
    .write_request_channel(write_request_channel_1),
    .write_request_select (write_request_select_1),
    .write_request_bank   (write_request_bank_1),
    .write_request_row    (write_request_row_1),
    .write_request_column (write_request_column_1),
    .write_request_line   (write_request_line_1),
    .write_request_full   (write_request_full_1),
    .write_request_grant  (write_request_grant_1),
    .read_line            (read_line_1),
    .read_select          (read_select_1),
    .read_request_valid   (read_request_valid_1),
    .read_first           (read_first_1),
    .read_last            (read_last_1),
    .read_id              (read_id_1),
    .read_offset          (read_offset_1),
    .read_size            (read_size_1),
    .read_length          (read_length_1),
    .read_burst           (read_burst_1),
    .read_grant           (read_grant_1),
    .id_table_full        (id_table_full_1),
    .return_data          (return_data_1),
    .return_write         (return_write_1),
    .return_entry         (return_entry_1),
    .return_half          (return_half_1),
    .burst_start          (burst_start_1),
    .burst_id             (burst_id_1),
    .burst_offset         (burst_offset_1),
    .burst_size           (burst_size_1),
    .burst_length         (burst_length_1),
    .burst_type           (burst_type_1),
    .entry_done           (entry_done_1)
  );

  // REQUESTS TO THE CHANNELS

  wire [7:0]    req_valid;
  wire [7:0]    req_write;
  wire [7:0]    req_full;
  wire [31:0]   req_bank;
  wire [143:0]  req_row;
  wire [39:0]   req_column;
  wire [47:0]   req_tag;
  wire [7:0]    req_read_credit;
  wire [31:0]   req_write_credit;
  wire [23:0]   copy_count;
  wire [5:0]    read_slot_0;
  wire [5:0]    read_slot_1;
  wire          read_ready_0;
  wire          read_ready_1;

  request_arbiter u_arb (
    .clk             (clk_mc),
    .core_reset      (core_reset),
    .run             (request_run),
    .write_valid_0   (write_request_valid_0),
    .write_select_0  (write_request_select_0),
    .write_bank_0    (write_request_bank_0),
    .write_row_0     (write_request_row_0),
    .write_column_0  (write_request_column_0),
    .write_line_0    (write_request_line_0),
    .write_full_0    (write_request_full_0),
    .write_grant_0   (write_request_grant_0),
    .read_valid_0    (read_request_valid_0),
    .read_ready_0    (read_ready_0),
    .read_select_0   (read_select_0),
    .read_bank_0     (map_bank[7:4]),
    .read_row_0      (map_row[35:18]),
    .read_column_0   (map_column[9:5]),
    .read_slot_0     (read_slot_0),
    .read_grant_0    (read_grant_0),
    .write_valid_1   (write_request_valid_1),
    .write_select_1  (write_request_select_1),
    .write_bank_1    (write_request_bank_1),
    .write_row_1     (write_request_row_1),
    .write_column_1  (write_request_column_1),
    .write_line_1    (write_request_line_1),
    .write_full_1    (write_request_full_1),
    .write_grant_1   (write_request_grant_1),
    .read_valid_1    (read_request_valid_1),
    .read_ready_1    (read_ready_1),
    .read_select_1   (read_select_1),
    .read_bank_1     (map_bank[15:12]),
    .read_row_1      (map_row[71:54]),
    .read_column_1   (map_column[19:15]),
    .read_slot_1     (read_slot_1),
    .read_grant_1    (read_grant_1),
    .credit_request_0(credit_request_0),
    .credit_take_0   (credit_take_0),
    .credit_channel_0(map_channel[2:0]),
    .credit_group_0  (map_bank[3:2]),
    .credit_ready_0  (credit_ready_0),
    .credit_request_1(credit_request_1),
    .credit_take_1   (credit_take_1),
    .credit_channel_1(map_channel[8:6]),
    .credit_group_1  (map_bank[11:10]),
    .credit_ready_1  (credit_ready_1),
    .copy_count      (copy_count),
    .req_read_credit (req_read_credit),
    .req_write_credit(req_write_credit),
    .req_valid       (req_valid),
    .req_write       (req_write),
    .req_full        (req_full),
    .req_bank        (req_bank),
    .req_row         (req_row),
    .req_column      (req_column),
    .req_tag         (req_tag)
  );

  // WRITE BUFFER

  wire [7:0]    fetch_valid;
  wire [47:0]   fetch_line;
  wire [7:0]    fwd_valid;
  wire [7:0]    fwd_release;
  wire [47:0]   fwd_line;
  wire [47:0]   fwd_slot;
  wire [1023:0] wdat_data;
  wire [127:0]  wdat_strobe;
  wire [7:0]    wdat_valid;
  wire [3:0]    copy_go;
  wire [23:0]   copy_slot;
  wire [1023:0] copy_half_a;
  wire [1023:0] copy_half_b;

  write_buffer u_wbuf (
    .clk                  (clk_mc),
    .core_reset           (core_reset),
    .run                  (buffer_run),
    .scan_en              (scan_en),
    .fetch_valid          (fetch_valid),
    .fetch_line           (fetch_line),
    .fwd_valid            (fwd_valid),
    .fwd_release          (fwd_release),
    .fwd_line             (fwd_line),
    .fwd_slot             (fwd_slot),
    .wdat_data            (wdat_data),
    .wdat_strobe          (wdat_strobe),
    .wdat_valid           (wdat_valid),
    .line_bank_0          (map_channel[1:0]),
    .line_ready_0         (line_ready_0),
    .line_index_0         (line_index_0),
    .line_take_0          (line_take_0),
    .line_bank_1          (map_channel[7:6]),
    .line_ready_1         (line_ready_1),
    .line_index_1         (line_index_1),
    .line_take_1          (line_take_1),
    .fill_request_0       (fill_request_0),
    .fill_request_bank_0  (fill_request_bank_0),
    .fill_request_half_0  (fill_request_half_0),
    .fill_request_enable_0(fill_request_enable_0),
    .fill_grant_0         (fill_grant_0),
    .fill_request_1       (fill_request_1),
    .fill_request_bank_1  (fill_request_bank_1),
    .fill_request_half_1  (fill_request_half_1),
    .fill_request_enable_1(fill_request_enable_1),
    .fill_grant_1         (fill_grant_1),
    .fill_valid_0         (fill_valid_0),
    .fill_bank_0          (fill_bank_0),
    .fill_half_0          (fill_half_0),
    .fill_line_0          (fill_line_0),
    .fill_data_0          (fill_data_0),
    .fill_valid_1         (fill_valid_1),
    .fill_bank_1          (fill_bank_1),
    .fill_half_1          (fill_half_1),
    .fill_line_1          (fill_line_1),
    .fill_data_1          (fill_data_1),
    .enable_valid_0       (enable_valid_0),
    .enable_data_0        (enable_data_0),
    .enable_valid_1       (enable_valid_1),
    .enable_data_1        (enable_data_1),
    .copy_count           (copy_count),
    .copy_go              (copy_go),
    .copy_slot            (copy_slot),
    .half_a               (copy_half_a),
    .half_b               (copy_half_b)
  );

  // REORDER BUFFER

  wire [7:0]    rdat_valid;
  wire [47:0]   rdat_slot;
  wire [7:0]    rdat_half;
  wire [2047:0] rdat_data;

  reorder_buffer u_rob (
    .clk            (clk_mc),
    .core_reset     (core_reset),
    .run            (buffer_run),
    .scan_en        (scan_en),
    .accept_valid_0 (axi0_arvalid && axi0_arready),
    .accept_id_0    (axi0_arid),
    .read_bank_0    (map_channel[4:3]),
    .read_select_0  (read_select_0),
    .read_first_0   (read_first_0),
    .read_last_0    (read_last_0),
    .read_id_0      (read_id_0),
    .read_offset_0  (read_offset_0),
    .read_size_0    (read_size_0),
    .read_length_0  (read_length_0),
    .read_burst_0   (read_burst_0),
    .read_ready_0   (read_ready_0),
    .read_slot_0    (read_slot_0),
    .read_grant_0   (read_grant_0),
    .id_table_full_0(id_table_full_0),
    .accept_valid_1 (axi1_arvalid && axi1_arready),
    .accept_id_1    (axi1_arid),
    .read_bank_1    (map_channel[10:9]),
    .read_select_1  (read_select_1),
    .read_first_1   (read_first_1),
    .read_last_1    (read_last_1),
    .read_id_1      (read_id_1),
    .read_offset_1  (read_offset_1),
    .read_size_1    (read_size_1),
    .read_length_1  (read_length_1),
    .read_burst_1   (read_burst_1),
    .read_ready_1   (read_ready_1),
    .read_slot_1    (read_slot_1),
    .read_grant_1   (read_grant_1),
    .id_table_full_1(id_table_full_1),
    .return_data_0  (return_data_0),
    .return_write_0 (return_write_0),
    .return_entry_0 (return_entry_0),
    .return_half_0  (return_half_0),
    .burst_start_0  (burst_start_0),
    .burst_id_0     (burst_id_0),
    .burst_offset_0 (burst_offset_0),
    .burst_size_0   (burst_size_0),
    .burst_length_0 (burst_length_0),
    .burst_type_0   (burst_type_0),
    .entry_done_0   (entry_done_0),
    .return_data_1  (return_data_1),
    .return_write_1 (return_write_1),
    .return_entry_1 (return_entry_1),
    .return_half_1  (return_half_1),
    .burst_start_1  (burst_start_1),
    .burst_id_1     (burst_id_1),
    .burst_offset_1 (burst_offset_1),
    .burst_size_1   (burst_size_1),
    .burst_length_1 (burst_length_1),
    .burst_type_1   (burst_type_1),
    .entry_done_1   (entry_done_1),
    .rdat_valid     (rdat_valid),
    .rdat_slot      (rdat_slot),
    .rdat_half      (rdat_half),
    .rdat_data      (rdat_data),
    .copy_go        (copy_go),
    .copy_slot      (copy_slot),
    .copy_half_a    (copy_half_a),
    .copy_half_b    (copy_half_b)
  );

  // CHANNEL PARTITIONS

  // The top's own chains are stitched after placement and stay low until then
  assign scan_out[72:64] = 9'd0;

  dmc_channel u_channel0 (
    .clk_mc          (clk_mc),
    .rst_mc_n        (rst_mc_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:0]),
    .scan_out        (scan_out[7:0]),
    .req_valid       (req_valid[0]),
    .req_write       (req_write[0]),
    .req_full        (req_full[0]),
    .req_bank        (req_bank[3:0]),
    .req_row         (req_row[17:0]),
    .req_column      (req_column[4:0]),
    .req_tag         (req_tag[5:0]),
    .req_read_credit (req_read_credit[0]),
    .req_write_credit(req_write_credit[3:0]),
    .fetch_valid     (fetch_valid[0]),
    .fetch_line      (fetch_line[5:0]),
    .wdat_valid      (wdat_valid[0]),
    .wdat_data       (wdat_data[255:0]),
    .wdat_strobe     (wdat_strobe[31:0]),
    .fwd_valid       (fwd_valid[0]),
    .fwd_release     (fwd_release[0]),
    .fwd_line        (fwd_line[5:0]),
    .fwd_slot        (fwd_slot[5:0]),
    .rdat_valid      (rdat_valid[0]),
    .rdat_slot       (rdat_slot[5:0]),
    .rdat_half       (rdat_half[0]),
    .rdat_data       (rdat_data[255:0]),
    .cfg_valid       (cfg_valid),
    .cfg_t_rcd       (cfg_t_rcd),
    .cfg_t_rp        (cfg_t_rp),
    .cfg_t_ras       (cfg_t_ras),
    .cfg_t_rrd       (cfg_t_rrd),
    .cfg_t_faw       (cfg_t_faw),
    .cfg_t_wr        (cfg_t_wr),
    .cfg_t_rtp       (cfg_t_rtp),
    .cfg_t_wtr       (cfg_t_wtr),
    .cfg_t_rtw       (cfg_t_rtw),
    .cfg_t_rfcpb     (cfg_t_rfcpb),
    .cfg_t_refipb    (cfg_t_refipb),
    .cfg_tphy_wrlat  (cfg_tphy_wrlat),
    .cfg_trddata_en  (cfg_trddata_en),
    .cfg_wr_high     (cfg_wr_high),
    .cfg_wr_low      (cfg_wr_low),
    .cfg_age_cap     (cfg_age_cap),
    .dfi_clk         (dfi0_clk),
    .dfi_cs_p0       (dfi0_cs_p0),
    .dfi_address_p0  (dfi0_address_p0),
    .dfi_cs_p1       (dfi0_cs_p1),
    .dfi_address_p1  (dfi0_address_p1),
    .dfi_wrdata_en   (dfi0_wrdata_en),
    .dfi_wrdata      (dfi0_wrdata),
    .dfi_wrdata_mask (dfi0_wrdata_mask),
    .dfi_rddata_en   (dfi0_rddata_en),
    .dfi_rddata      (dfi0_rddata),
    .dfi_rddata_valid(dfi0_rddata_valid)
  );

  dmc_channel u_channel1 (
    .clk_mc          (clk_mc),
    .rst_mc_n        (rst_mc_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:8]),
    .scan_out        (scan_out[15:8]),
    .req_valid       (req_valid[1]),
    .req_write       (req_write[1]),
    .req_full        (req_full[1]),
    .req_bank        (req_bank[7:4]),
    .req_row         (req_row[35:18]),
    .req_column      (req_column[9:5]),
    .req_tag         (req_tag[11:6]),
    .req_read_credit (req_read_credit[1]),
    .req_write_credit(req_write_credit[7:4]),
    .fetch_valid     (fetch_valid[1]),
    .fetch_line      (fetch_line[11:6]),
    .wdat_valid      (wdat_valid[1]),
    .wdat_data       (wdat_data[511:256]),
    .wdat_strobe     (wdat_strobe[63:32]),
    .fwd_valid       (fwd_valid[1]),
    .fwd_release     (fwd_release[1]),
    .fwd_line        (fwd_line[11:6]),
    .fwd_slot        (fwd_slot[11:6]),
    .rdat_valid      (rdat_valid[1]),
    .rdat_slot       (rdat_slot[11:6]),
    .rdat_half       (rdat_half[1]),
    .rdat_data       (rdat_data[511:256]),
    .cfg_valid       (cfg_valid),
    .cfg_t_rcd       (cfg_t_rcd),
    .cfg_t_rp        (cfg_t_rp),
    .cfg_t_ras       (cfg_t_ras),
    .cfg_t_rrd       (cfg_t_rrd),
    .cfg_t_faw       (cfg_t_faw),
    .cfg_t_wr        (cfg_t_wr),
    .cfg_t_rtp       (cfg_t_rtp),
    .cfg_t_wtr       (cfg_t_wtr),
    .cfg_t_rtw       (cfg_t_rtw),
    .cfg_t_rfcpb     (cfg_t_rfcpb),
    .cfg_t_refipb    (cfg_t_refipb),
    .cfg_tphy_wrlat  (cfg_tphy_wrlat),
    .cfg_trddata_en  (cfg_trddata_en),
    .cfg_wr_high     (cfg_wr_high),
    .cfg_wr_low      (cfg_wr_low),
    .cfg_age_cap     (cfg_age_cap),
    .dfi_clk         (dfi1_clk),
    .dfi_cs_p0       (dfi1_cs_p0),
    .dfi_address_p0  (dfi1_address_p0),
    .dfi_cs_p1       (dfi1_cs_p1),
    .dfi_address_p1  (dfi1_address_p1),
    .dfi_wrdata_en   (dfi1_wrdata_en),
    .dfi_wrdata      (dfi1_wrdata),
    .dfi_wrdata_mask (dfi1_wrdata_mask),
    .dfi_rddata_en   (dfi1_rddata_en),
    .dfi_rddata      (dfi1_rddata),
    .dfi_rddata_valid(dfi1_rddata_valid)
  );

  dmc_channel u_channel2 (
    .clk_mc          (clk_mc),
    .rst_mc_n        (rst_mc_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[23:16]),
    .scan_out        (scan_out[23:16]),
    .req_valid       (req_valid[2]),
    .req_write       (req_write[2]),
    .req_full        (req_full[2]),
    .req_bank        (req_bank[11:8]),
    .req_row         (req_row[53:36]),
    .req_column      (req_column[14:10]),
    .req_tag         (req_tag[17:12]),
    .req_read_credit (req_read_credit[2]),
    .req_write_credit(req_write_credit[11:8]),
    .fetch_valid     (fetch_valid[2]),
    .fetch_line      (fetch_line[17:12]),
    .wdat_valid      (wdat_valid[2]),
    .wdat_data       (wdat_data[767:512]),
    .wdat_strobe     (wdat_strobe[95:64]),
    .fwd_valid       (fwd_valid[2]),
    .fwd_release     (fwd_release[2]),
    .fwd_line        (fwd_line[17:12]),
    .fwd_slot        (fwd_slot[17:12]),
    .rdat_valid      (rdat_valid[2]),
    .rdat_slot       (rdat_slot[17:12]),
    .rdat_half       (rdat_half[2]),
    .rdat_data       (rdat_data[767:512]),
    .cfg_valid       (cfg_valid),
    .cfg_t_rcd       (cfg_t_rcd),
    .cfg_t_rp        (cfg_t_rp),
    .cfg_t_ras       (cfg_t_ras),
    .cfg_t_rrd       (cfg_t_rrd),
    .cfg_t_faw       (cfg_t_faw),
    .cfg_t_wr        (cfg_t_wr),
    .cfg_t_rtp       (cfg_t_rtp),
    .cfg_t_wtr       (cfg_t_wtr),
    .cfg_t_rtw       (cfg_t_rtw),
    .cfg_t_rfcpb     (cfg_t_rfcpb),
    .cfg_t_refipb    (cfg_t_refipb),
    .cfg_tphy_wrlat  (cfg_tphy_wrlat),
    .cfg_trddata_en  (cfg_trddata_en),
    .cfg_wr_high     (cfg_wr_high),
    .cfg_wr_low      (cfg_wr_low),
    .cfg_age_cap     (cfg_age_cap),
    .dfi_clk         (dfi2_clk),
    .dfi_cs_p0       (dfi2_cs_p0),
    .dfi_address_p0  (dfi2_address_p0),
    .dfi_cs_p1       (dfi2_cs_p1),
    .dfi_address_p1  (dfi2_address_p1),
    .dfi_wrdata_en   (dfi2_wrdata_en),
    .dfi_wrdata      (dfi2_wrdata),
    .dfi_wrdata_mask (dfi2_wrdata_mask),
    .dfi_rddata_en   (dfi2_rddata_en),
    .dfi_rddata      (dfi2_rddata),
    .dfi_rddata_valid(dfi2_rddata_valid)
  );

  dmc_channel u_channel3 (
    .clk_mc          (clk_mc),
    .rst_mc_n        (rst_mc_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[31:24]),
    .scan_out        (scan_out[31:24]),
    .req_valid       (req_valid[3]),
    .req_write       (req_write[3]),
    .req_full        (req_full[3]),
    .req_bank        (req_bank[15:12]),
    .req_row         (req_row[71:54]),
    .req_column      (req_column[19:15]),
    .req_tag         (req_tag[23:18]),
    .req_read_credit (req_read_credit[3]),
    .req_write_credit(req_write_credit[15:12]),
    .fetch_valid     (fetch_valid[3]),
    .fetch_line      (fetch_line[23:18]),
    .wdat_valid      (wdat_valid[3]),
    .wdat_data       (wdat_data[1023:768]),
    .wdat_strobe     (wdat_strobe[127:96]),
    .fwd_valid       (fwd_valid[3]),
    .fwd_release     (fwd_release[3]),
    .fwd_line        (fwd_line[23:18]),
    .fwd_slot        (fwd_slot[23:18]),
    .rdat_valid      (rdat_valid[3]),
    .rdat_slot       (rdat_slot[23:18]),
    .rdat_half       (rdat_half[3]),
    .rdat_data       (rdat_data[1023:768]),
    .cfg_valid       (cfg_valid),
    .cfg_t_rcd       (cfg_t_rcd),
    .cfg_t_rp        (cfg_t_rp),
    .cfg_t_ras       (cfg_t_ras),
    .cfg_t_rrd       (cfg_t_rrd),
    .cfg_t_faw       (cfg_t_faw),
    .cfg_t_wr        (cfg_t_wr),
    .cfg_t_rtp       (cfg_t_rtp),
    .cfg_t_wtr       (cfg_t_wtr),
    .cfg_t_rtw       (cfg_t_rtw),
    .cfg_t_rfcpb     (cfg_t_rfcpb),
    .cfg_t_refipb    (cfg_t_refipb),
    .cfg_tphy_wrlat  (cfg_tphy_wrlat),
    .cfg_trddata_en  (cfg_trddata_en),
    .cfg_wr_high     (cfg_wr_high),
    .cfg_wr_low      (cfg_wr_low),
    .cfg_age_cap     (cfg_age_cap),
    .dfi_clk         (dfi3_clk),
    .dfi_cs_p0       (dfi3_cs_p0),
    .dfi_address_p0  (dfi3_address_p0),
    .dfi_cs_p1       (dfi3_cs_p1),
    .dfi_address_p1  (dfi3_address_p1),
    .dfi_wrdata_en   (dfi3_wrdata_en),
    .dfi_wrdata      (dfi3_wrdata),
    .dfi_wrdata_mask (dfi3_wrdata_mask),
    .dfi_rddata_en   (dfi3_rddata_en),
    .dfi_rddata      (dfi3_rddata),
    .dfi_rddata_valid(dfi3_rddata_valid)
  );

  dmc_channel u_channel4 (
    .clk_mc          (clk_mc),
    .rst_mc_n        (rst_mc_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[39:32]),
    .scan_out        (scan_out[39:32]),
    .req_valid       (req_valid[4]),
    .req_write       (req_write[4]),
    .req_full        (req_full[4]),
    .req_bank        (req_bank[19:16]),
    .req_row         (req_row[89:72]),
    .req_column      (req_column[24:20]),
    .req_tag         (req_tag[29:24]),
    .req_read_credit (req_read_credit[4]),
    .req_write_credit(req_write_credit[19:16]),
    .fetch_valid     (fetch_valid[4]),
    .fetch_line      (fetch_line[29:24]),
    .wdat_valid      (wdat_valid[4]),
    .wdat_data       (wdat_data[255:0]),
    .wdat_strobe     (wdat_strobe[31:0]),
    .fwd_valid       (fwd_valid[4]),
    .fwd_release     (fwd_release[4]),
    .fwd_line        (fwd_line[29:24]),
    .fwd_slot        (fwd_slot[29:24]),
    .rdat_valid      (rdat_valid[4]),
    .rdat_slot       (rdat_slot[29:24]),
    .rdat_half       (rdat_half[4]),
    .rdat_data       (rdat_data[1279:1024]),
    .cfg_valid       (cfg_valid),
    .cfg_t_rcd       (cfg_t_rcd),
    .cfg_t_rp        (cfg_t_rp),
    .cfg_t_ras       (cfg_t_ras),
    .cfg_t_rrd       (cfg_t_rrd),
    .cfg_t_faw       (cfg_t_faw),
    .cfg_t_wr        (cfg_t_wr),
    .cfg_t_rtp       (cfg_t_rtp),
    .cfg_t_wtr       (cfg_t_wtr),
    .cfg_t_rtw       (cfg_t_rtw),
    .cfg_t_rfcpb     (cfg_t_rfcpb),
    .cfg_t_refipb    (cfg_t_refipb),
    .cfg_tphy_wrlat  (cfg_tphy_wrlat),
    .cfg_trddata_en  (cfg_trddata_en),
    .cfg_wr_high     (cfg_wr_high),
    .cfg_wr_low      (cfg_wr_low),
    .cfg_age_cap     (cfg_age_cap),
    .dfi_clk         (dfi4_clk),
    .dfi_cs_p0       (dfi4_cs_p0),
    .dfi_address_p0  (dfi4_address_p0),
    .dfi_cs_p1       (dfi4_cs_p1),
    .dfi_address_p1  (dfi4_address_p1),
    .dfi_wrdata_en   (dfi4_wrdata_en),
    .dfi_wrdata      (dfi4_wrdata),
    .dfi_wrdata_mask (dfi4_wrdata_mask),
    .dfi_rddata_en   (dfi4_rddata_en),
    .dfi_rddata      (dfi4_rddata),
    .dfi_rddata_valid(dfi4_rddata_valid)
  );

  dmc_channel u_channel5 (
    .clk_mc          (clk_mc),
    .rst_mc_n        (rst_mc_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[47:40]),
    .scan_out        (scan_out[47:40]),
    .req_valid       (req_valid[5]),
    .req_write       (req_write[5]),
    .req_full        (req_full[5]),
    .req_bank        (req_bank[23:20]),
    .req_row         (req_row[107:90]),
    .req_column      (req_column[29:25]),
    .req_tag         (req_tag[35:30]),
    .req_read_credit (req_read_credit[5]),
    .req_write_credit(req_write_credit[23:20]),
    .fetch_valid     (fetch_valid[5]),
    .fetch_line      (fetch_line[35:30]),
    .wdat_valid      (wdat_valid[5]),
    .wdat_data       (wdat_data[511:256]),
    .wdat_strobe     (wdat_strobe[63:32]),
    .fwd_valid       (fwd_valid[5]),
    .fwd_release     (fwd_release[5]),
    .fwd_line        (fwd_line[35:30]),
    .fwd_slot        (fwd_slot[35:30]),
    .rdat_valid      (rdat_valid[5]),
    .rdat_slot       (rdat_slot[35:30]),
    .rdat_half       (rdat_half[5]),
    .rdat_data       (rdat_data[1535:1280]),
    .cfg_valid       (cfg_valid),
    .cfg_t_rcd       (cfg_t_rcd),
    .cfg_t_rp        (cfg_t_rp),
    .cfg_t_ras       (cfg_t_ras),
    .cfg_t_rrd       (cfg_t_rrd),
    .cfg_t_faw       (cfg_t_faw),
    .cfg_t_wr        (cfg_t_wr),
    .cfg_t_rtp       (cfg_t_rtp),
    .cfg_t_wtr       (cfg_t_wtr),
    .cfg_t_rtw       (cfg_t_rtw),
    .cfg_t_rfcpb     (cfg_t_rfcpb),
    .cfg_t_refipb    (cfg_t_refipb),
    .cfg_tphy_wrlat  (cfg_tphy_wrlat),
    .cfg_trddata_en  (cfg_trddata_en),
    .cfg_wr_high     (cfg_wr_high),
    .cfg_wr_low      (cfg_wr_low),
    .cfg_age_cap     (cfg_age_cap),
    .dfi_clk         (dfi5_clk),
    .dfi_cs_p0       (dfi5_cs_p0),
    .dfi_address_p0  (dfi5_address_p0),
    .dfi_cs_p1       (dfi5_cs_p1),
    .dfi_address_p1  (dfi5_address_p1),
    .dfi_wrdata_en   (dfi5_wrdata_en),
    .dfi_wrdata      (dfi5_wrdata),
    .dfi_wrdata_mask (dfi5_wrdata_mask),
    .dfi_rddata_en   (dfi5_rddata_en),
    .dfi_rddata      (dfi5_rddata),
    .dfi_rddata_valid(dfi5_rddata_valid)
  );

  dmc_channel u_channel6 (
    .clk_mc          (clk_mc),
    .rst_mc_n        (rst_mc_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[55:48]),
    .scan_out        (scan_out[55:48]),
    .req_valid       (req_valid[6]),
    .req_write       (req_write[6]),
    .req_full        (req_full[6]),
    .req_bank        (req_bank[27:24]),
    .req_row         (req_row[125:108]),
    .req_column      (req_column[34:30]),
    .req_tag         (req_tag[41:36]),
    .req_read_credit (req_read_credit[6]),
    .req_write_credit(req_write_credit[27:24]),
    .fetch_valid     (fetch_valid[6]),
    .fetch_line      (fetch_line[41:36]),
    .wdat_valid      (wdat_valid[6]),
    .wdat_data       (wdat_data[767:512]),
    .wdat_strobe     (wdat_strobe[95:64]),
    .fwd_valid       (fwd_valid[6]),
    .fwd_release     (fwd_release[6]),
    .fwd_line        (fwd_line[41:36]),
    .fwd_slot        (fwd_slot[41:36]),
    .rdat_valid      (rdat_valid[6]),
    .rdat_slot       (rdat_slot[41:36]),
    .rdat_half       (rdat_half[6]),
    .rdat_data       (rdat_data[1791:1536]),
    .cfg_valid       (cfg_valid),
    .cfg_t_rcd       (cfg_t_rcd),
    .cfg_t_rp        (cfg_t_rp),
    .cfg_t_ras       (cfg_t_ras),
    .cfg_t_rrd       (cfg_t_rrd),
    .cfg_t_faw       (cfg_t_faw),
    .cfg_t_wr        (cfg_t_wr),
    .cfg_t_rtp       (cfg_t_rtp),
    .cfg_t_wtr       (cfg_t_wtr),
    .cfg_t_rtw       (cfg_t_rtw),
    .cfg_t_rfcpb     (cfg_t_rfcpb),
    .cfg_t_refipb    (cfg_t_refipb),
    .cfg_tphy_wrlat  (cfg_tphy_wrlat),
    .cfg_trddata_en  (cfg_trddata_en),
    .cfg_wr_high     (cfg_wr_high),
    .cfg_wr_low      (cfg_wr_low),
    .cfg_age_cap     (cfg_age_cap),
    .dfi_clk         (dfi6_clk),
    .dfi_cs_p0       (dfi6_cs_p0),
    .dfi_address_p0  (dfi6_address_p0),
    .dfi_cs_p1       (dfi6_cs_p1),
    .dfi_address_p1  (dfi6_address_p1),
    .dfi_wrdata_en   (dfi6_wrdata_en),
    .dfi_wrdata      (dfi6_wrdata),
    .dfi_wrdata_mask (dfi6_wrdata_mask),
    .dfi_rddata_en   (dfi6_rddata_en),
    .dfi_rddata      (dfi6_rddata),
    .dfi_rddata_valid(dfi6_rddata_valid)
  );

  dmc_channel u_channel7 (
    .clk_mc          (clk_mc),
    .rst_mc_n        (rst_mc_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[63:56]),
    .scan_out        (scan_out[63:56]),
    .req_valid       (req_valid[7]),
    .req_write       (req_write[7]),
    .req_full        (req_full[7]),
    .req_bank        (req_bank[31:28]),
    .req_row         (req_row[143:126]),
    .req_column      (req_column[39:35]),
    .req_tag         (req_tag[47:42]),
    .req_read_credit (req_read_credit[7]),
    .req_write_credit(req_write_credit[31:28]),
    .fetch_valid     (fetch_valid[7]),
    .fetch_line      (fetch_line[47:42]),
    .wdat_valid      (wdat_valid[7]),
    .wdat_data       (wdat_data[1023:768]),
    .wdat_strobe     (wdat_strobe[127:96]),
    .fwd_valid       (fwd_valid[7]),
    .fwd_release     (fwd_release[7]),
    .fwd_line        (fwd_line[47:42]),
    .fwd_slot        (fwd_slot[47:42]),
    .rdat_valid      (rdat_valid[7]),
    .rdat_slot       (rdat_slot[47:42]),
    .rdat_half       (rdat_half[7]),
    .rdat_data       (rdat_data[2047:1792]),
    .cfg_valid       (cfg_valid),
    .cfg_t_rcd       (cfg_t_rcd),
    .cfg_t_rp        (cfg_t_rp),
    .cfg_t_ras       (cfg_t_ras),
    .cfg_t_rrd       (cfg_t_rrd),
    .cfg_t_faw       (cfg_t_faw),
    .cfg_t_wr        (cfg_t_wr),
    .cfg_t_rtp       (cfg_t_rtp),
    .cfg_t_wtr       (cfg_t_wtr),
    .cfg_t_rtw       (cfg_t_rtw),
    .cfg_t_rfcpb     (cfg_t_rfcpb),
    .cfg_t_refipb    (cfg_t_refipb),
    .cfg_tphy_wrlat  (cfg_tphy_wrlat),
    .cfg_trddata_en  (cfg_trddata_en),
    .cfg_wr_high     (cfg_wr_high),
    .cfg_wr_low      (cfg_wr_low),
    .cfg_age_cap     (cfg_age_cap),
    .dfi_clk         (dfi7_clk),
    .dfi_cs_p0       (dfi7_cs_p0),
    .dfi_address_p0  (dfi7_address_p0),
    .dfi_cs_p1       (dfi7_cs_p1),
    .dfi_address_p1  (dfi7_address_p1),
    .dfi_wrdata_en   (dfi7_wrdata_en),
    .dfi_wrdata      (dfi7_wrdata),
    .dfi_wrdata_mask (dfi7_wrdata_mask),
    .dfi_rddata_en   (dfi7_rddata_en),
    .dfi_rddata      (dfi7_rddata),
    .dfi_rddata_valid(dfi7_rddata_valid)
  );
endmodule
