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

  // LEAST VALUES
  // The queues set an entry's row-hit bit three cycles after its bank's ACT or PRE, and the
  // scheduler's hit flags follow a cycle later. T_RCD and T_RP are therefore taken as at least 3
  // and T_RAS as at least 4, so that no bank takes a column command, ACT or PRE while its queued
  // entries still show the previous row state.
  wire [5:0] rcd_least     = (t_rcd < 6'd3) ? 6'd3 : t_rcd;
  wire [5:0] rp_least      = (t_rp < 6'd3) ? 6'd3 : t_rp;
  wire [6:0] ras_least     = (t_ras < 7'd4) ? 7'd4 : t_ras;
  wire [8:0] refresh_least = (t_rfcpb > {3'd0, rp_least}) ? t_rfcpb : {3'd0, rp_least};

  // GLOBAL TIMERS
  // Each timer counts the cycles since its command, up to the largest value of its field, and is
  // compared with the value in force now, so a value that lands while an interval runs applies to
  // it. A count is started one cycle after its command, from registered copies of the issue, which
  // keeps it off the path of the pick. It starts at 2, which lets the next command go exactly T
  // cycles after the first.
  reg  [3:0] rrd_elapsed;                 // since the last ACT or REFPB
  reg  [6:0] faw_elapsed [0:3];           // since each of the last four ACT or REFPB, oldest at faw_pointer
  reg  [1:0] faw_pointer;
  reg  [1:0] column_gap;
  reg  [5:0] wtr_elapsed;                 // since the last WR
  reg  [5:0] rtw_elapsed;                 // since the last RD

  wire [3:0] rrd_next = activated ? 4'd2 : rrd_elapsed + {3'd0, ~&rrd_elapsed};
  wire [1:0] gap_next = accessed ? 2'd2 : ((column_gap == 2'd0) ? 2'd0 : column_gap - 2'd1);
  wire [5:0] wtr_next = did_write ? 6'd2 : wtr_elapsed + {5'd0, ~&wtr_elapsed};
  wire [5:0] rtw_next = did_read ? 6'd2 : rtw_elapsed + {5'd0, ~&rtw_elapsed};
  wire [1:0] faw_pointer_next = activated ? faw_pointer + 2'd1 : faw_pointer;

  reg  [6:0] faw_next [0:3];
  integer    slot;

  always @* begin
    for (slot = 0; slot < 4; slot = slot + 1) begin
      if (activated && faw_pointer == slot[1:0])
        faw_next[slot] = 7'd2;
      else
        faw_next[slot] = faw_elapsed[slot] + {6'd0, ~&faw_elapsed[slot]};
    end
  end

  always @(posedge clk) begin
    if (!local_reset_n) begin
      rrd_elapsed <= 4'hF;
      faw_pointer <= 2'd0;
      column_gap <= 2'd0;
      wtr_elapsed <= 6'h3F;
      rtw_elapsed <= 6'h3F;
      for (slot = 0; slot < 4; slot = slot + 1)
        faw_elapsed[slot] <= 7'h7F;
    end else begin
      rrd_elapsed <= rrd_next;
      faw_pointer <= faw_pointer_next;
      column_gap <= gap_next;
      wtr_elapsed <= wtr_next;
      rtw_elapsed <= rtw_next;
      for (slot = 0; slot < 4; slot = slot + 1)
        faw_elapsed[slot] <= faw_next[slot];
    end
  end

  // READY FLAGS
  // The flags are built from the timers' next values alone, as if no command issued in this
  // cycle, so the pick does not wait for them. In the next cycle every flag that the issued
  // command touched is masked: its own bank, ACT and REFPB everywhere after an ACT or REFPB, and
  // column commands everywhere after a column command. Any other spacing below two is therefore
  // taken as two.
  wire act_global   = (rrd_next >= t_rrd) & (faw_next[faw_pointer_next] >= t_faw);
  wire read_global  = (gap_next == 2'd0) & (wtr_next >= t_wtr);
  wire write_global = (gap_next == 2'd0) & (rtw_next >= t_rtw);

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

      // An open bank needs only the time since its ACT and a closed one only the time since its PRE
      // or REFPB, so one count serves both. After a REFPB the ACT waits the larger of T_RP and
      // T_RFCPB, so that a T_RP raised after the REFPB still holds from the PRE before it.
      reg  [8:0]  row_elapsed;            // since ACT while open, since PRE or REFPB while closed
      reg         refreshed;              // closed by a REFPB
      reg  [4:0]  read_elapsed;
      reg  [6:0]  write_elapsed;
      reg  [17:0] row;
      wire        row_clk;

      wire mine      = touched[bank];
      wire open_next = (bank_open[bank] | (mine & did_act)) & ~(mine & did_pre);

      wire       row_start      = mine & (did_act | did_pre | did_refresh);
      wire [8:0] row_next       = row_start ? 9'd2 : row_elapsed + {8'd0, ~&row_elapsed};
      wire [4:0] read_next      = (mine & did_read) ? 5'd2 : read_elapsed + {4'd0, ~&read_elapsed};
      wire [6:0] write_next     = (mine & did_write) ? 7'd2 : write_elapsed + {6'd0, ~&write_elapsed};
      wire       refreshed_next = (mine & did_refresh) | (refreshed & ~(mine & did_pre));
      wire [8:0] act_least      = refreshed_next ? refresh_least : {3'd0, rp_least};

      wire act_done    = row_next >= act_least;
      wire column_done = row_next >= {3'd0, rcd_least};
      wire pre_done    = (row_next >= {2'd0, ras_least}) & (read_next >= t_rtp) & (write_next >= t_wr);

      always @(posedge clk) begin
        if (!local_reset_n) begin
          bank_open[bank] <= 1'b0;
          row_elapsed <= 9'h1FF;
          refreshed <= 1'b0;
          read_elapsed <= 5'h1F;
          write_elapsed <= 7'h7F;
          act_flag[bank] <= 1'b0;
          pre_flag[bank] <= 1'b0;
          read_flag[bank] <= 1'b0;
          write_flag[bank] <= 1'b0;
        end else begin
          bank_open[bank] <= open_next;
          row_elapsed <= row_next;
          refreshed <= refreshed_next;
          read_elapsed <= read_next;
          write_elapsed <= write_next;
          act_flag[bank] <= ~open_next & act_done & act_global;
          pre_flag[bank] <= open_next & pre_done;
          read_flag[bank] <= open_next & column_done & read_global;
          write_flag[bank] <= open_next & column_done & write_global;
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
