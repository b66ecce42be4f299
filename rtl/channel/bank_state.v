// Open rows, timers and registered per-kind ready flags of the sixteen banks.
module bank_state (
  input  wire            clk,
  input  wire            reset_n,
  input  wire            scan_en,

  // COMMAND ISSUED THIS CYCLE
  input  wire [15:0]     issue_bank,      // one-hot
  input  wire            issue_act,
  input  wire            issue_pre,
  input  wire            issue_prea,
  input  wire            issue_refresh,
  input  wire            issue_read,
  input  wire            issue_write,

  // ROW OF THE LAST ACT, ONE CYCLE LATER
  input  wire            opened,
  input  wire [3:0]      opened_bank,
  input  wire [17:0]     opened_row,

  // TIMING
  input  wire [5:0]      t_rcd,
  input  wire [5:0]      t_rp,
  input  wire [6:0]      t_ras,
  input  wire [3:0]      t_rrd,
  input  wire [6:0]      t_faw,
  input  wire [6:0]      t_wr,
  input  wire [4:0]      t_rtp,
  input  wire [5:0]      t_wtr,
  input  wire [5:0]      t_rtw,
  input  wire [8:0]      t_rfcpb,

  output reg  [15:0]     bank_open,
  output wire [16*18-1:0] open_row,
  output wire [15:0]     act_ready,
  output wire [15:0]     pre_ready,
  output wire [15:0]     read_ready,
  output wire [15:0]     write_ready
);

  // LOCAL RESET
  // A copy of the channel reset for this unit, which keeps the reset tree to one unit a cycle.
  reg local_reset_n;

  always @(posedge clk) begin
    local_reset_n <= reset_n;
  end

  // LOAD VALUES
  // A command's timers are loaded one cycle after it issues, from registered copies of the
  // issue, so they stay off the path of the pick. They start at T-2, which lets the next
  // command go exactly T cycles after the first.
  wire [8:0] rp_load    = (t_rp <= 6'd2) ? 9'd0 : {3'd0, t_rp - 6'd2};
  wire [8:0] rfcpb_load = (t_rfcpb <= 9'd2) ? 9'd0 : t_rfcpb - 9'd2;
  wire [5:0] rcd_load   = (t_rcd <= 6'd2) ? 6'd0 : t_rcd - 6'd2;
  wire [6:0] ras_load   = (t_ras <= 7'd2) ? 7'd0 : t_ras - 7'd2;
  wire [6:0] rtp_load   = (t_rtp <= 5'd2) ? 7'd0 : {2'd0, t_rtp - 5'd2};
  wire [6:0] wr_load    = (t_wr <= 7'd2) ? 7'd0 : t_wr - 7'd2;
  wire [3:0] rrd_load   = (t_rrd <= 4'd2) ? 4'd0 : t_rrd - 4'd2;
  wire [6:0] faw_load   = (t_faw <= 7'd2) ? 7'd0 : t_faw - 7'd2;
  wire [5:0] wtr_load   = (t_wtr <= 6'd2) ? 6'd0 : t_wtr - 6'd2;
  wire [5:0] rtw_load   = (t_rtw <= 6'd2) ? 6'd0 : t_rtw - 6'd2;

  // LAST ISSUE
  // The open state follows a command one cycle late as well. Until then the bank is masked, and
  // the intake takes a new entry's row hit from the last command itself.
  reg [15:0] touched;                     // banks of the command issued in the last cycle
  reg        did_act;
  reg        did_pre;
  reg        did_refresh;
  reg        did_read;
  reg        did_write;

  always @(posedge clk) begin
    if (!local_reset_n) begin
      touched <= 16'd0;
      did_act <= 1'b0;
      did_pre <= 1'b0;
      did_refresh <= 1'b0;
      did_read <= 1'b0;
      did_write <= 1'b0;
    end else begin
      touched <= issue_bank | {16{issue_prea}};
      did_act <= issue_act;
      did_pre <= issue_pre | issue_prea;
      did_refresh <= issue_refresh;
      did_read <= issue_read;
      did_write <= issue_write;
    end
  end

  wire activated = did_act | did_refresh;
  wire accessed  = did_read | did_write;

  // GLOBAL TIMERS
  reg  [3:0] rrd_count;
  reg  [6:0] faw_count [0:3];             // last four ACT or REFPB, oldest at faw_pointer
  reg  [1:0] faw_pointer;
  reg  [1:0] column_gap;
  reg  [5:0] wtr_count;
  reg  [5:0] rtw_count;

  wire [3:0] rrd_next = activated ? rrd_load : ((rrd_count == 4'd0) ? 4'd0 : rrd_count - 4'd1);
  wire [1:0] gap_next = accessed ? 2'd2 : ((column_gap == 2'd0) ? 2'd0 : column_gap - 2'd1);
  wire [5:0] wtr_next = did_write ? wtr_load : ((wtr_count == 6'd0) ? 6'd0 : wtr_count - 6'd1);
  wire [5:0] rtw_next = did_read ? rtw_load : ((rtw_count == 6'd0) ? 6'd0 : rtw_count - 6'd1);
  wire [1:0] faw_pointer_next = activated ? faw_pointer + 2'd1 : faw_pointer;

  reg  [6:0] faw_next [0:3];
  integer    slot;

  always @* begin
    for (slot = 0; slot < 4; slot = slot + 1) begin
      if (activated && faw_pointer == slot[1:0])
        faw_next[slot] = faw_load;
      else if (faw_count[slot] != 7'd0)
        faw_next[slot] = faw_count[slot] - 7'd1;
      else
        faw_next[slot] = 7'd0;
    end
  end

  always @(posedge clk) begin
    if (!local_reset_n) begin
      rrd_count <= 4'd0;
      faw_pointer <= 2'd0;
      column_gap <= 2'd0;
      wtr_count <= 6'd0;
      rtw_count <= 6'd0;
      for (slot = 0; slot < 4; slot = slot + 1)
        faw_count[slot] <= 7'd0;
    end else begin
      rrd_count <= rrd_next;
      faw_pointer <= faw_pointer_next;
      column_gap <= gap_next;
      wtr_count <= wtr_next;
      rtw_count <= rtw_next;
      for (slot = 0; slot < 4; slot = slot + 1)
        faw_count[slot] <= faw_next[slot];
    end
  end

  // READY FLAGS
  // The flags are built from the timers' next values alone, as if no command issued in this
  // cycle, so the pick does not wait for them. In the next cycle every flag that the issued
  // command touched is masked: its own bank, ACT and REFPB everywhere after an ACT or REFPB, and
  // column commands everywhere after a column command. Every timing parameter is two or more in
  // practice, and a smaller one only costs a cycle.
  wire act_global   = (rrd_next == 4'd0) & (faw_next[faw_pointer_next] == 7'd0);
  wire read_global  = (gap_next == 2'd0) & (wtr_next == 6'd0);
  wire write_global = (gap_next == 2'd0) & (rtw_next == 6'd0);

  reg [15:0] act_flag;
  reg [15:0] pre_flag;
  reg [15:0] read_flag;
  reg [15:0] write_flag;

  assign act_ready   = act_flag & ~touched & ~{16{activated}};
  assign pre_ready   = pre_flag & ~touched;
  assign read_ready  = read_flag & ~touched & ~{16{accessed}};
  assign write_ready = write_flag & ~touched & ~{16{accessed}};

  // PER-BANK STATE
  genvar bank;
  generate
    for (bank = 0; bank < 16; bank = bank + 1) begin : g_bank
      localparam [3:0] NUMBER = bank;

      reg  [8:0]  act_count;              // until ACT or REFPB: T_RP after PRE, T_RFCPB after REFPB
      reg  [5:0]  column_count;           // until RD or WR: T_RCD after ACT
      reg  [6:0]  pre_count;              // until PRE: T_RAS, T_RTP and T_WR, whichever ends last
      reg  [17:0] row;
      wire        row_clk;

      wire mine      = touched[bank];
      wire open_next = (bank_open[bank] | (mine & did_act)) & ~(mine & did_pre);

      wire [8:0] act_less    = (act_count == 9'd0) ? 9'd0 : act_count - 9'd1;
      wire [5:0] column_less = (column_count == 6'd0) ? 6'd0 : column_count - 6'd1;
      wire [6:0] pre_less    = (pre_count == 7'd0) ? 7'd0 : pre_count - 7'd1;
      wire [6:0] after_rd    = (pre_less > rtp_load) ? pre_less : rtp_load;
      wire [6:0] after_wr    = (pre_less > wr_load) ? pre_less : wr_load;

      reg [8:0] act_next;
      reg [5:0] column_next;
      reg [6:0] pre_next;

      always @* begin
        if (mine && did_pre)
          act_next = rp_load;
        else if (mine && did_refresh)
          act_next = rfcpb_load;
        else
          act_next = act_less;

        if (mine && did_act)
          column_next = rcd_load;
        else
          column_next = column_less;

        if (mine && did_act)
          pre_next = ras_load;
        else if (mine && did_read)
          pre_next = after_rd;
        else if (mine && did_write)
          pre_next = after_wr;
        else
          pre_next = pre_less;
      end

      always @(posedge clk) begin
        if (!local_reset_n) begin
          bank_open[bank] <= 1'b0;
          act_count <= 9'd0;
          column_count <= 6'd0;
          pre_count <= 7'd0;
          act_flag[bank] <= 1'b0;
          pre_flag[bank] <= 1'b0;
          read_flag[bank] <= 1'b0;
          write_flag[bank] <= 1'b0;
        end else begin
          bank_open[bank] <= open_next;
          act_count <= act_next;
          column_count <= column_next;
          pre_count <= pre_next;
          act_flag[bank] <= ~open_next & (act_next == 9'd0) & act_global;
          pre_flag[bank] <= open_next & (pre_next == 7'd0);
          read_flag[bank] <= open_next & (column_next == 6'd0) & read_global;
          write_flag[bank] <= open_next & (column_next == 6'd0) & write_global;
        end
      end

      // OPEN ROW
      clock_gate u_row_gate (
        .clk       (clk),
        .enable    (opened && opened_bank == NUMBER),
        .scan_en   (scan_en),
        .gated_clk (row_clk)
      );

      always @(posedge row_clk) begin
        row <= opened_row;
      end

      assign open_row[bank * 18 +: 18] = row;
    end
  endgenerate

endmodule
