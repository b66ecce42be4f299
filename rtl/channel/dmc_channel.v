// One channel partition of the controller, from request intake to its DFI port.
`include "dmc_sizes.vh"

module dmc_channel (
  // CLOCKS, RESET AND TEST
  input  wire         clk_mc,
  input  wire         rst_mc_n,
  input  wire         test_mode,
  input  wire         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [7:0]   scan_in,            // chains are stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [7:0]   scan_out,

  // REQUESTS
  input  wire         req_valid,
  input  wire         req_write,
  input  wire         req_full,
  input  wire [3:0]   req_bank,
  input  wire [17:0]  req_row,
  input  wire [4:0]   req_column,
  input  wire [5:0]   req_tag,
  output wire         req_read_credit,
  output wire [3:0]   req_write_credit,

  // WRITE DATA
  output wire         fetch_valid,
  output wire [5:0]   fetch_line,
  input  wire         wdat_valid,
  input  wire [255:0] wdat_data,
  input  wire [31:0]  wdat_strobe,

  // COPIES AND RELEASES
  output wire         fwd_valid,
  output wire         fwd_release,
  output wire [5:0]   fwd_line,
  output wire [5:0]   fwd_slot,

  // READ DATA
  output wire         rdat_valid,
  output wire [5:0]   rdat_slot,
  output wire         rdat_half,
  output wire [255:0] rdat_data,

  // TIMING PARAMETERS
  input  wire         cfg_valid,
  input  wire [5:0]   cfg_t_rcd,
  input  wire [5:0]   cfg_t_rp,
  input  wire [6:0]   cfg_t_ras,
  input  wire [3:0]   cfg_t_rrd,
  input  wire [6:0]   cfg_t_faw,
  input  wire [6:0]   cfg_t_wr,
  input  wire [4:0]   cfg_t_rtp,
  input  wire [5:0]   cfg_t_wtr,
  input  wire [5:0]   cfg_t_rtw,
  input  wire [8:0]   cfg_t_rfcpb,
  input  wire [11:0]  cfg_t_refipb,
  input  wire [4:0]   cfg_tphy_wrlat,
  input  wire [4:0]   cfg_trddata_en,
  input  wire [4:0]   cfg_wr_high,
  input  wire [4:0]   cfg_wr_low,
  input  wire [7:0]   cfg_age_cap,

  // DFI
  output wire         dfi_clk,
  output wire         dfi_cs_p0,
  output wire [24:0]  dfi_address_p0,
  output wire         dfi_cs_p1,
  output wire [24:0]  dfi_address_p1,
  output wire         dfi_wrdata_en,
  output wire [255:0] dfi_wrdata,
  output wire [31:0]  dfi_wrdata_mask,
  output wire         dfi_rddata_en,
  input  wire [255:0] dfi_rddata,
  input  wire         dfi_rddata_valid
);

  localparam READS   = `DMC_READ_QUEUE_DEPTH;
  localparam WRITES  = `DMC_WRITE_QUEUE_DEPTH;
  localparam ENTRIES = READS + WRITES;

  assign scan_out = 8'd0;

  // CLOCKS AND RESETS
  wire clk;
  wire clk_dfi;
  wire dfi_phase;
  wire stop;
  wire reset_n;
  wire dfi_reset_n;
  wire dfi_clear_n;

  clock_divider u_clkdiv (
    .clk_mc      (clk_mc),
    .rst_mc_n    (rst_mc_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .clk_core    (clk),
    .clk_dfi     (clk_dfi),
    .dfi_phase   (dfi_phase),
    .stop        (stop),
    .reset_n     (reset_n),
    .dfi_reset_n (dfi_reset_n),
    .dfi_clear_n (dfi_clear_n)
  );

  assign dfi_clk = clk_dfi;

  // INTERNAL NETS
  wire [READS-1:0]      read_valid;
  wire [READS-1:0]      read_hit;
  wire [READS-1:0]      read_latest;
  wire [READS-1:0]      read_blocked;
  wire [READS-1:0]      read_aged;
  wire [READS-1:0]      read_urgent;
  wire [READS*4-1:0]    read_bank;
  wire [READS*18-1:0]   read_row;
  wire [READS*5-1:0]    read_column;
  wire [READS*6-1:0]    read_slot;
  wire [READS-1:0]      read_vacant;
  wire [READS-1:0]      read_load;
  wire [READS-1:0]      read_enqueue;
  wire [READS-1:0]      read_latest_clear;
  wire [READS-1:0]      read_urgent_set;
  wire [READS-1:0]      read_issue;

  wire [WRITES-1:0]     write_valid;
  wire [WRITES-1:0]     write_hit;
  wire [WRITES-1:0]     write_latest;
  wire [WRITES-1:0]     write_blocked;
  wire [WRITES-1:0]     write_aged;
  wire [WRITES-1:0]     write_urgent;
  wire [WRITES-1:0]     write_full;
  wire [WRITES*4-1:0]   write_bank;
  wire [WRITES*18-1:0]  write_row;
  wire [WRITES*5-1:0]   write_column;
  wire [WRITES*6-1:0]   write_line;
  wire [WRITES-1:0]     write_vacant;
  wire [WRITES-1:0]     write_load;
  wire [WRITES-1:0]     write_enqueue;
  wire [WRITES-1:0]     write_latest_clear;
  wire [WRITES-1:0]     write_urgent_set;
  wire [WRITES-1:0]     write_issue;
  wire                  write_entered;
  wire                  entering;

  wire [3:0]            new_bank;
  wire [17:0]           new_row;
  wire [4:0]            new_column;
  wire [5:0]            new_tag;
  wire                  new_full;
  wire                  new_hit;
  wire                  new_wait;
  wire [4:0]            new_wait_entry;

  wire [ENTRIES-1:0]    candidates;
  wire [ENTRIES-1:0]    oldest;
  wire                  age_tick;

  wire [15:0]           bank_open;
  wire [16*18-1:0]      open_row;
  wire [15:0]           act_ready;
  wire [15:0]           pre_ready;
  wire [15:0]           read_ready;
  wire [15:0]           write_ready;
  wire [15:0]           issue_bank;
  wire                  issue_act;
  wire                  issue_pre;
  wire                  issue_prea;
  wire                  issue_refresh;
  wire                  issue_read;
  wire                  issue_write;

  wire                  last_act;
  wire                  last_pre;
  wire                  last_prea;
  wire                  last_read;
  wire                  last_write;
  wire [3:0]            last_bank;
  wire [4:0]            last_entry;
  wire [17:0]           last_row;
  wire [5:0]            last_tag;
  wire                  row_opened;
  wire                  row_closed;
  wire                  all_closed;
  wire [3:0]            row_bank;
  wire [17:0]           row_opened_row;

  wire                  cmd_valid;
  wire                  cmd_read;
  wire [24:0]           cmd_address;
  wire [5:0]            cmd_slot;

  wire [5:0]            t_rcd;
  wire [5:0]            t_rp;
  wire [6:0]            t_ras;
  wire [3:0]            t_rrd;
  wire [6:0]            t_faw;
  wire [6:0]            t_wr;
  wire [4:0]            t_rtp;
  wire [5:0]            t_wtr;
  wire [5:0]            t_rtw;
  wire [8:0]            t_rfcpb;
  wire [4:0]            tphy_wrlat;
  wire [4:0]            trddata_en;

  wire                  release_valid;
  wire [5:0]            release_line;
  wire                  send_valid;
  wire [255:0]          send_data;
  wire [31:0]           send_mask;

  // INTAKE
  request_intake #(
    .READS  (READS),
    .WRITES (WRITES)
  ) u_intake (
    .clk                (clk),
    .reset_n            (reset_n),
    .stop               (stop),
    .scan_en            (scan_en),
    .req_valid          (req_valid),
    .req_write          (req_write),
    .req_full           (req_full),
    .req_bank           (req_bank),
    .req_row            (req_row),
    .req_column         (req_column),
    .req_tag            (req_tag),
    .req_read_credit    (req_read_credit),
    .req_write_credit   (req_write_credit),
    .fwd_valid          (fwd_valid),
    .fwd_release        (fwd_release),
    .fwd_line           (fwd_line),
    .fwd_slot           (fwd_slot),
    .read_valid         (read_valid),
    .read_latest        (read_latest),
    .read_bank          (read_bank),
    .read_row           (read_row),
    .read_column        (read_column),
    .read_vacant        (read_vacant),
    .read_load          (read_load),
    .read_enqueue       (read_enqueue),
    .read_latest_clear  (read_latest_clear),
    .read_urgent_set    (read_urgent_set),
    .write_valid        (write_valid),
    .write_latest       (write_latest),
    .write_full         (write_full),
    .write_bank         (write_bank),
    .write_row          (write_row),
    .write_column       (write_column),
    .write_line         (write_line),
    .write_vacant       (write_vacant),
    .write_load         (write_load),
    .write_enqueue      (write_enqueue),
    .write_latest_clear (write_latest_clear),
    .write_urgent_set   (write_urgent_set),
    .write_entered      (write_entered),
    .entering           (entering),
    .new_bank           (new_bank),
    .new_row            (new_row),
    .new_column         (new_column),
    .new_tag            (new_tag),
    .new_full           (new_full),
    .new_hit            (new_hit),
    .new_wait           (new_wait),
    .new_wait_entry     (new_wait_entry),
    .bank_open          (bank_open),
    .open_row           (open_row),
    .last_act           (last_act),
    .last_pre           (last_pre),
    .last_prea          (last_prea),
    .last_read          (last_read),
    .last_write         (last_write),
    .last_bank          (last_bank),
    .last_row           (last_row),
    .release_valid      (release_valid),
    .release_line       (release_line)
  );

  // QUEUES
  read_queue #(
    .DEPTH (READS)
  ) u_rdq (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .load           (read_load),
    .enqueue        (read_enqueue),
    .new_bank       (new_bank),
    .new_row        (new_row),
    .new_column     (new_column),
    .new_slot       (new_tag),
    .new_hit        (new_hit),
    .new_wait       (new_wait),
    .new_wait_entry (new_wait_entry),
    .latest_clear   (read_latest_clear),
    .urgent_set     (read_urgent_set),
    .issue          (read_issue),
    .write_left     (last_write),
    .left_entry     (last_entry),
    .row_opened     (row_opened),
    .row_closed     (row_closed),
    .all_closed     (all_closed),
    .row_bank       (row_bank),
    .row_opened_row (row_opened_row),
    .age_tick       (age_tick),
    .valid          (read_valid),
    .hit            (read_hit),
    .latest         (read_latest),
    .blocked        (read_blocked),
    .aged           (read_aged),
    .urgent         (read_urgent),
    .bank           (read_bank),
    .row            (read_row),
    .column         (read_column),
    .slot           (read_slot),
    .vacant         (read_vacant)
  );

  write_queue #(
    .DEPTH (WRITES)
  ) u_wrq (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .load           (write_load),
    .enqueue        (write_enqueue),
    .new_bank       (new_bank),
    .new_row        (new_row),
    .new_column     (new_column),
    .new_line       (new_tag),
    .new_full       (new_full),
    .new_hit        (new_hit),
    .new_wait       (new_wait),
    .new_wait_entry (new_wait_entry),
    .latest_clear   (write_latest_clear),
    .urgent_set     (write_urgent_set),
    .issue          (write_issue),
    .read_left      (last_read),
    .left_entry     (last_entry),
    .row_opened     (row_opened),
    .row_closed     (row_closed),
    .all_closed     (all_closed),
    .row_bank       (row_bank),
    .row_opened_row (row_opened_row),
    .age_tick       (age_tick),
    .valid          (write_valid),
    .hit            (write_hit),
    .latest         (write_latest),
    .blocked        (write_blocked),
    .aged           (write_aged),
    .urgent         (write_urgent),
    .full           (write_full),
    .bank           (write_bank),
    .row            (write_row),
    .column         (write_column),
    .line           (write_line),
    .vacant         (write_vacant)
  );

  age_matrix #(
    .ENTRIES (ENTRIES)
  ) u_age (
    .clk        (clk),
    .scan_en    (scan_en),
    .entering   (entering),
    .enqueue    ({write_load, read_load}),
    .candidates (candidates),
    .oldest     (oldest)
  );

  // SCHEDULING
  bank_state u_banks (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .issue_bank    (issue_bank),
    .issue_act     (issue_act),
    .issue_pre     (issue_pre),
    .issue_prea    (issue_prea),
    .issue_refresh (issue_refresh),
    .issue_read    (issue_read),
    .issue_write   (issue_write),
    .opened        (last_act),
    .opened_bank   (last_bank),
    .opened_row    (last_row),
    .t_rcd         (t_rcd),
    .t_rp          (t_rp),
    .t_ras         (t_ras),
    .t_rrd         (t_rrd),
    .t_faw         (t_faw),
    .t_wr          (t_wr),
    .t_rtp         (t_rtp),
    .t_wtr         (t_wtr),
    .t_rtw         (t_rtw),
    .t_rfcpb       (t_rfcpb),
    .bank_open     (bank_open),
    .open_row      (open_row),
    .act_ready     (act_ready),
    .pre_ready     (pre_ready),
    .read_ready    (read_ready),
    .write_ready   (write_ready)
  );

  command_scheduler #(
    .READS  (READS),
    .WRITES (WRITES)
  ) u_sched (
    .clk            (clk),
    .reset_n        (reset_n),
    .stop           (stop),
    .cfg_valid      (cfg_valid),
    .cfg_t_rcd      (cfg_t_rcd),
    .cfg_t_rp       (cfg_t_rp),
    .cfg_t_ras      (cfg_t_ras),
    .cfg_t_rrd      (cfg_t_rrd),
    .cfg_t_faw      (cfg_t_faw),
    .cfg_t_wr       (cfg_t_wr),
    .cfg_t_rtp      (cfg_t_rtp),
    .cfg_t_wtr      (cfg_t_wtr),
    .cfg_t_rtw      (cfg_t_rtw),
    .cfg_t_rfcpb    (cfg_t_rfcpb),
    .cfg_t_refipb   (cfg_t_refipb),
    .cfg_tphy_wrlat (cfg_tphy_wrlat),
    .cfg_trddata_en (cfg_trddata_en),
    .cfg_wr_high    (cfg_wr_high),
    .cfg_wr_low     (cfg_wr_low),
    .cfg_age_cap    (cfg_age_cap),
    .t_rcd          (t_rcd),
    .t_rp           (t_rp),
    .t_ras          (t_ras),
    .t_rrd          (t_rrd),
    .t_faw          (t_faw),
    .t_wr           (t_wr),
    .t_rtp          (t_rtp),
    .t_wtr          (t_wtr),
    .t_rtw          (t_rtw),
    .t_rfcpb        (t_rfcpb),
    .tphy_wrlat     (tphy_wrlat),
    .trddata_en     (trddata_en),
    .read_valid     (read_valid),
    .read_hit       (read_hit),
    .read_blocked   (read_blocked),
    .read_aged      (read_aged),
    .read_urgent    (read_urgent),
    .read_bank      (read_bank),
    .read_row       (read_row),
    .read_column    (read_column),
    .read_slot      (read_slot),
    .read_issue     (read_issue),
    .write_valid    (write_valid),
    .write_hit      (write_hit),
    .write_blocked  (write_blocked),
    .write_aged     (write_aged),
    .write_urgent   (write_urgent),
    .write_bank     (write_bank),
    .write_row      (write_row),
    .write_column   (write_column),
    .write_line     (write_line),
    .write_entered  (write_entered),
    .write_issue    (write_issue),
    .candidates     (candidates),
    .oldest         (oldest),
    .age_tick       (age_tick),
    .bank_open      (bank_open),
    .act_ready      (act_ready),
    .pre_ready      (pre_ready),
    .read_ready     (read_ready),
    .write_ready    (write_ready),
    .issue_bank     (issue_bank),
    .issue_act      (issue_act),
    .issue_pre      (issue_pre),
    .issue_prea     (issue_prea),
    .issue_refresh  (issue_refresh),
    .issue_read     (issue_read),
    .issue_write    (issue_write),
    .last_act       (last_act),
    .last_pre       (last_pre),
    .last_prea      (last_prea),
    .last_read      (last_read),
    .last_write     (last_write),
    .last_bank      (last_bank),
    .last_entry     (last_entry),
    .last_row       (last_row),
    .last_tag       (last_tag),
    .row_opened     (row_opened),
    .row_closed     (row_closed),
    .all_closed     (all_closed),
    .row_bank       (row_bank),
    .row_opened_row (row_opened_row),
    .cmd_valid      (cmd_valid),
    .cmd_read       (cmd_read),
    .cmd_address    (cmd_address),
    .cmd_slot       (cmd_slot)
  );

  // WRITE DATA
  write_data_fifo u_wdata (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .dfi_phase     (dfi_phase),
    .tphy_wrlat    (tphy_wrlat),
    .write_issued  (last_write),
    .write_line    (last_tag),
    .fetch_valid   (fetch_valid),
    .fetch_line    (fetch_line),
    .wdat_valid    (wdat_valid),
    .wdat_data     (wdat_data),
    .wdat_strobe   (wdat_strobe),
    .release_valid (release_valid),
    .release_line  (release_line),
    .send_valid    (send_valid),
    .send_data     (send_data),
    .send_mask     (send_mask)
  );

  // DFI
  dfi_interface u_dfi (
    .clk              (clk),
    .clk_dfi          (clk_dfi),
    .reset_n          (reset_n),
    .dfi_reset_n      (dfi_reset_n),
    .dfi_clear_n      (dfi_clear_n),
    .stop             (stop),
    .scan_en          (scan_en),
    .dfi_phase        (dfi_phase),
    .trddata_en       (trddata_en),
    .cmd_valid        (cmd_valid),
    .cmd_read         (cmd_read),
    .cmd_address      (cmd_address),
    .cmd_slot         (cmd_slot),
    .send_valid       (send_valid),
    .send_data        (send_data),
    .send_mask        (send_mask),
    .rdat_valid       (rdat_valid),
    .rdat_slot        (rdat_slot),
    .rdat_half        (rdat_half),
    .rdat_data        (rdat_data),
    .dfi_cs_p0        (dfi_cs_p0),
    .dfi_address_p0   (dfi_address_p0),
    .dfi_cs_p1        (dfi_cs_p1),
    .dfi_address_p1   (dfi_address_p1),
    .dfi_wrdata_en    (dfi_wrdata_en),
    .dfi_wrdata       (dfi_wrdata),
    .dfi_wrdata_mask  (dfi_wrdata_mask),
    .dfi_rddata_en    (dfi_rddata_en),
    .dfi_rddata       (dfi_rddata),
    .dfi_rddata_valid (dfi_rddata_valid)
  );

endmodule
