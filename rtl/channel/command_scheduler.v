// First-ready, oldest-first DRAM command scheduler with age cap, write drains and per-bank refresh.
module command_scheduler #(
  parameter READS  = 32,
  parameter WRITES = 24
) (
  input  wire                  clk,
  input  wire                  reset_n,
  input  wire                  stop,

  // TIMING PARAMETERS FROM THE TOP
  input  wire                  cfg_valid,
  input  wire [5:0]            cfg_t_rcd,
  input  wire [5:0]            cfg_t_rp,
  input  wire [6:0]            cfg_t_ras,
  input  wire [3:0]            cfg_t_rrd,
  input  wire [6:0]            cfg_t_faw,
  input  wire [6:0]            cfg_t_wr,
  input  wire [4:0]            cfg_t_rtp,
  input  wire [5:0]            cfg_t_wtr,
  input  wire [5:0]            cfg_t_rtw,
  input  wire [8:0]            cfg_t_rfcpb,
  input  wire [11:0]           cfg_t_refipb,
  input  wire [4:0]            cfg_tphy_wrlat,
  input  wire [4:0]            cfg_trddata_en,
  input  wire [4:0]            cfg_wr_high,
  input  wire [4:0]            cfg_wr_low,
  input  wire [7:0]            cfg_age_cap,

  // REGISTERED COPY
  output reg  [5:0]            t_rcd,
  output reg  [5:0]            t_rp,
  output reg  [6:0]            t_ras,
  output reg  [3:0]            t_rrd,
  output reg  [6:0]            t_faw,
  output reg  [6:0]            t_wr,
  output reg  [4:0]            t_rtp,
  output reg  [5:0]            t_wtr,
  output reg  [5:0]            t_rtw,
  output reg  [8:0]            t_rfcpb,
  output reg  [4:0]            tphy_wrlat,
  output reg  [4:0]            trddata_en,

  // READ QUEUE
  input  wire [READS-1:0]      read_valid,
  input  wire [READS-1:0]      read_hit,
  input  wire [READS-1:0]      read_blocked,
  input  wire [READS-1:0]      read_aged,
  input  wire [READS-1:0]      read_urgent,
  input  wire [READS*4-1:0]    read_bank,
  input  wire [READS*18-1:0]   read_row,
  input  wire [READS*5-1:0]    read_column,
  input  wire [READS*6-1:0]    read_slot,
  output wire [READS-1:0]      read_issue,

  // WRITE QUEUE
  input  wire [WRITES-1:0]     write_valid,
  input  wire [WRITES-1:0]     write_hit,
  input  wire [WRITES-1:0]     write_blocked,
  input  wire [WRITES-1:0]     write_aged,
  input  wire [WRITES-1:0]     write_urgent,
  input  wire [WRITES*4-1:0]   write_bank,
  input  wire [WRITES*18-1:0]  write_row,
  input  wire [WRITES*5-1:0]   write_column,
  input  wire [WRITES*6-1:0]   write_line,
  input  wire                  write_entered,
  output wire [WRITES-1:0]     write_issue,

  // AGE MATRIX
  output wire [READS+WRITES-1:0] candidates,
  input  wire [READS+WRITES-1:0] oldest,
  output reg                   age_tick,

  // BANK STATE
  input  wire [15:0]           bank_open,
  input  wire [15:0]           act_ready,
  input  wire [15:0]           pre_ready,
  input  wire [15:0]           read_ready,
  input  wire [15:0]           write_ready,
  output wire [15:0]           issue_bank,
  output wire                  issue_act,
  output wire                  issue_pre,
  output wire                  issue_prea,
  output wire                  issue_refresh,
  output wire                  issue_read,
  output wire                  issue_write,

  // LAST COMMAND, ONE CYCLE AFTER ITS PICK
  output reg                   last_act,
  output reg                   last_pre,
  output reg                   last_prea,
  output reg                   last_read,
  output reg                   last_write,
  output reg  [3:0]            last_bank,
  output reg  [4:0]            last_entry,         // queue entry of the last RD or WR
  output reg  [17:0]           last_row,
  output reg  [5:0]            last_tag,           // RD: reorder-buffer slot, WR: write-buffer line

  // ROW COMMAND, TWO CYCLES AFTER ITS PICK
  output reg                   row_opened,
  output reg                   row_closed,
  output reg                   all_closed,
  output reg  [3:0]            row_bank,
  output reg  [17:0]           row_opened_row,

  // COMMAND TO THE DFI
  output reg                   cmd_valid,
  output reg                   cmd_read,
  output reg  [24:0]           cmd_address,
  output reg  [5:0]            cmd_slot
);

  // LOCAL RESET
  // A copy of the channel reset for this unit, which keeps the reset tree to one unit a cycle.
  reg local_reset_n;

  always @(posedge clk) begin
    local_reset_n <= reset_n;
  end

  localparam ENTRIES = READS + WRITES;
  localparam GROUP   = WRITES / 4;

  localparam [2:0] WAIT_CONFIG   = 3'd0;
  localparam [2:0] WAIT_TIMERS   = 3'd1;
  localparam [2:0] PRECHARGE_ALL = 3'd2;
  localparam [2:0] REFRESH_ALL   = 3'd3;
  localparam [2:0] SERVE         = 3'd4;

  localparam [2:0] CODE_ACT   = 3'd1;
  localparam [2:0] CODE_RD    = 3'd2;
  localparam [2:0] CODE_WR    = 3'd3;
  localparam [2:0] CODE_PRE   = 3'd4;
  localparam [2:0] CODE_PREA  = 3'd5;
  localparam [2:0] CODE_REFPB = 3'd6;

  // CONFIGURATION REGISTERS
  reg        config_valid;
  reg [11:0] t_refipb;
  reg [4:0]  wr_high;
  reg [4:0]  wr_low;
  reg [7:0]  age_cap;

  always @(posedge clk) begin
    if (!local_reset_n)
      config_valid <= 1'b0;
    else
      config_valid <= cfg_valid;
  end

  always @(posedge clk) begin
    t_rcd <= cfg_t_rcd;
    t_rp <= cfg_t_rp;
    t_ras <= cfg_t_ras;
    t_rrd <= cfg_t_rrd;
    t_faw <= cfg_t_faw;
    t_wr <= cfg_t_wr;
    t_rtp <= cfg_t_rtp;
    t_wtr <= cfg_t_wtr;
    t_rtw <= cfg_t_rtw;
    t_rfcpb <= cfg_t_rfcpb;
    t_refipb <= cfg_t_refipb;
    wr_high <= cfg_wr_high;
    wr_low <= cfg_wr_low;
    age_cap <= cfg_age_cap;
  end

  // The timing copy is undefined until cfg_valid rises, and the clk_dfi side indexes its read
  // history with TRDDATA_EN from the first edge after reset. The DFI latencies therefore start
  // from their register reset values and follow the copy only once it is valid.
  always @(posedge clk) begin
    if (!local_reset_n) begin
      tphy_wrlat <= 5'd10;
      trddata_en <= 5'd8;
    end else if (cfg_valid) begin
      tphy_wrlat <= cfg_tphy_wrlat;
      trddata_en <= cfg_trddata_en;
    end
  end

  // RECOVERY AFTER RESET
  // The DRAM keeps its state through a clk_mc reset, so every bank is taken as open with its
  // timers just started: wait out the longest of them, close all banks, then refresh banks 0 to 7.
  reg  [2:0] state;
  reg  [8:0] recovery_count;
  reg  [3:0] refresh_pointer;

  wire [6:0] longest_column = (t_wr > {2'd0, t_rtp}) ? t_wr : {2'd0, t_rtp};
  wire [6:0] longest_row    = (t_ras > longest_column) ? t_ras : longest_column;
  wire [8:0] longest        = (t_rfcpb > {2'd0, longest_row}) ? t_rfcpb : {2'd0, longest_row};

  wire serving        = (state == SERVE);
  wire prea_go        = (state == PRECHARGE_ALL) & ~stop;
  wire last_recovery  = (state == REFRESH_ALL) & issue_refresh & (refresh_pointer == 4'd7);

  always @(posedge clk) begin
    if (!local_reset_n) begin
      state <= WAIT_CONFIG;
      recovery_count <= 9'd0;
    end else begin
      case (state)
        WAIT_CONFIG: begin
          recovery_count <= longest;
          if (config_valid)
            state <= WAIT_TIMERS;
        end
        WAIT_TIMERS: begin
          recovery_count <= recovery_count - 9'd1;
          if (recovery_count == 9'd0)
            state <= PRECHARGE_ALL;
        end
        PRECHARGE_ALL: begin
          if (prea_go)
            state <= REFRESH_ALL;
        end
        REFRESH_ALL: begin
          if (last_recovery)
            state <= SERVE;
        end
        default: begin
          state <= SERVE;
        end
      endcase
    end
  end

  // DRAIN STATE
  // A bank group's share fills long before WR_HIGH when the writes stay in one group, so a full
  // share starts a drain as well.
  reg  [5:0] write_count;
  reg        drain;
  reg        read_waiting;                // a read could issue but for its timing
  reg        write_waiting;
  reg        urgent_reads;                // an unblocked read that a write waits on
  reg        urgent_writes;
  reg        aged_reads;                  // an unblocked read past the age cap
  reg        aged_writes;
  reg  [3:0] group_full;
  integer    group;

  always @* begin
    for (group = 0; group < 4; group = group + 1)
      group_full[group] = &write_valid[group * GROUP +: GROUP];
  end

  // A due or aged entry needs T_WTR or T_RTW after the last column command of the other
  // direction, which a steady run of ready hits never leaves. Such an entry therefore stops the
  // other direction's ordinary entries until it has issued.
  wire read_class  = ~(drain & write_waiting) & ~(~drain & urgent_writes) & ~aged_writes;
  wire write_class = ((drain & ~urgent_reads) | ~read_waiting) & ~aged_reads;

  always @(posedge clk) begin
    if (!local_reset_n) begin
      write_count <= 6'd0;
      drain <= 1'b0;
      read_waiting <= 1'b0;
      write_waiting <= 1'b0;
      urgent_reads <= 1'b0;
      urgent_writes <= 1'b0;
      aged_reads <= 1'b0;
      aged_writes <= 1'b0;
    end else begin
      if (write_entered && !issue_write)
        write_count <= write_count + 6'd1;
      else if (!write_entered && issue_write)
        write_count <= write_count - 6'd1;

      drain <= (write_count >= {1'b0, wr_high}) | (|group_full) | (drain & (write_count > {1'b0, wr_low}));
      read_waiting <= |(read_valid & ~read_blocked);
      write_waiting <= |(write_valid & ~write_blocked);
      urgent_reads <= |(read_valid & ~read_blocked & read_urgent);
      urgent_writes <= |(write_valid & ~write_blocked & write_urgent);
      aged_reads <= |(read_valid & ~read_blocked & read_aged);
      aged_writes <= |(write_valid & ~write_blocked & write_aged);
    end
  end

  // AGE PRESCALER
  // A tick comes every AGE_CAP cycles, and a cap of zero is taken as one. An entry's first tick
  // comes up to AGE_CAP cycles after it enters, so the queues mark it aged at its seventeenth
  // tick. It is then older than AGE_CAP x 16 cycles, and by at most AGE_CAP more.
  reg [7:0] age_prescale;

  always @(posedge clk) begin
    if (!local_reset_n) begin
      age_prescale <= 8'd0;
      age_tick <= 1'b0;
    end else if (age_prescale + 8'd1 >= age_cap) begin
      age_prescale <= 8'd0;
      age_tick <= 1'b1;
    end else begin
      age_prescale <= age_prescale + 8'd1;
      age_tick <= 1'b0;
    end
  end

  // REFRESH
  // Refreshes go inside write drains, where reads would wait anyway (the writeback-refresh
  // overlap of "Contribution 2" in High Performance Memory Access Scheduling Using Compute-Phase
  // Prediction and Writeback-Refresh Overlap), and are forced once eight are owed. The count is
  // the DRAM's own: one falls due every T_REFIPB cycles from the release of reset, and every
  // REFPB pays one, those of the recovery included, so it runs from -8 to 8.
  reg  [11:0] refi_count;
  reg  [4:0]  owed;                       // two's complement
  reg  [15:0] refresh_onehot;
  reg         refresh_active;
  reg         refresh_forced;
  reg  [15:0] block_act;
  reg  [15:0] block_column;
  reg  [15:0] read_hits;                  // per bank: a read that may issue hits the open row
  reg  [15:0] write_hits;
  reg  [15:0] aged_misses;                // per bank: an unblocked row miss past the age cap
  reg  [15:0] aged_hits;
  reg  [15:0] senior_misses;              // per bank: the same, for the aged batch alone
  reg  [15:0] senior_hits;
  reg         senior_reads;
  reg         senior_writes;

  // Only hits of the direction being served hold a PRE back: writes in a drain and whenever no
  // read is waiting, reads otherwise. A read hit would keep a row open for nothing while writes
  // are served, and a write hit outside that state can wait for it.
  wire        write_direction = drain | (write_class & write_waiting);
  wire [15:0] hit_pending     = write_direction ? write_hits : read_hits;

  // The interval before the first tick is counted up from the release while the timing copy is
  // still on its way, and the remainder of the first interval is loaded when it lands.
  wire [11:0] refi_first    = (t_refipb > refi_count) ? t_refipb - refi_count - 12'd1 : 12'd0;
  wire        refresh_tick  = (state != WAIT_CONFIG) & (refi_count == 12'd0);
  wire [4:0]  owed_next     = owed + {4'd0, refresh_tick} - {4'd0, issue_refresh};
  wire        owed_any      = ~owed_next[4] & (owed_next != 5'd0);
  wire        forced_next   = ~owed_next[4] & (owed_next[3:0] >= 4'd8);
  wire        drain_window  = write_class & (drain | write_waiting);
  wire        recovery_next = prea_go | ((state == REFRESH_ALL) & ~last_recovery);
  wire        serve_next    = serving | last_recovery;
  wire        active_next   = recovery_next | (serve_next & owed_any & (forced_next | drain_window));
  wire [15:0] onehot_next   = issue_refresh ? {refresh_onehot[14:0], refresh_onehot[15]} : refresh_onehot;

  wire refresh_open   = |(refresh_onehot & bank_open);
  wire refresh_pre_ok = |(refresh_onehot & pre_ready) & (refresh_forced | ~|(refresh_onehot & hit_pending));
  wire refresh_act_ok = |(refresh_onehot & act_ready);
  wire refresh_go     = refresh_active & ~stop & (refresh_open ? refresh_pre_ok : refresh_act_ok);

  always @(posedge clk) begin
    if (!local_reset_n) begin
      refi_count <= 12'd0;
      owed <= 5'd0;
      refresh_pointer <= 4'd0;
      refresh_onehot <= 16'd1;
      refresh_active <= 1'b0;
      refresh_forced <= 1'b0;
      block_act <= 16'd0;
      block_column <= 16'd0;
    end else begin
      if (state == WAIT_CONFIG && config_valid)
        refi_count <= refi_first;
      else if (state == WAIT_CONFIG)
        refi_count <= refi_count + {11'd0, ~&refi_count};
      else if (refi_count == 12'd0)
        refi_count <= t_refipb - 12'd1;
      else
        refi_count <= refi_count - 12'd1;

      owed <= owed_next;
      if (issue_refresh)
        refresh_pointer <= refresh_pointer + 4'd1;
      refresh_onehot <= onehot_next;
      refresh_active <= active_next;
      refresh_forced <= forced_next | recovery_next;
      block_act <= {16{active_next}} & onehot_next;
      block_column <= {16{active_next & (forced_next | recovery_next)}} & onehot_next;
    end
  end

  // ENTRY READINESS
  // Each entry's next command is a column command when its row-hit bit is set, a PRE when its
  // bank holds another row, and an ACT when the bank is closed. Its readiness is a one-hot mux
  // of its bank's registered flags.
  wire [ENTRIES-1:0]    valid_all   = {write_valid, read_valid};
  wire [ENTRIES-1:0]    hit_all     = {write_hit, read_hit};
  wire [ENTRIES-1:0]    blocked_all = {write_blocked, read_blocked};
  wire [ENTRIES-1:0]    aged_all    = {write_aged, read_aged};
  wire [ENTRIES-1:0]    favour_all  = {(write_urgent & {WRITES{~aged_reads}}) | {WRITES{write_class}},
                                       (read_urgent & {READS{~aged_writes}}) | {READS{read_class}}};
  wire [ENTRIES*4-1:0]  bank_all    = {write_bank, read_bank};
  wire [ENTRIES*18-1:0] row_all     = {write_row, read_row};
  wire [ENTRIES*5-1:0]  column_all  = {write_column, read_column};
  wire [ENTRIES*6-1:0]  tag_all     = {write_line, read_slot};

  // A bank with a row miss past the age cap takes no more column commands until that miss has
  // its row. Younger hits would otherwise keep restarting T_RTP or T_WR, and the miss would never
  // get its PRE. A hit past the cap goes first instead: it lifts the block and holds the aged
  // miss's PRE, so two aged entries of one bank cannot close each other's rows in turn.
  // Entries past the cap would keep doing so as long as new ones age, so the entries aged when a
  // batch forms take precedence until all of them have issued, and no entry joins the batch
  // later. Only hits of the batch lift the block of a batch miss or hold its PRE, and while the
  // batch holds entries of one direction the other direction's column commands come from the
  // batch alone, which leaves T_RTW or T_WTR to run out.
  wire [15:0] aged_block      = (aged_misses & ~aged_hits) | (senior_misses & ~senior_hits);
  wire [15:0] read_column_ok  = read_ready & ~block_column & ~aged_block;
  wire [15:0] write_column_ok = write_ready & ~block_column & ~aged_block;
  wire [15:0] act_ok          = act_ready & ~block_act;
  wire [15:0] miss_ok         = act_ok | (pre_ready & ~hit_pending);
  wire [15:0] miss_aged_ok    = act_ok | (pre_ready & ~aged_hits);
  wire [15:0] miss_senior_ok  = act_ok | (pre_ready & ~senior_hits);

  reg  [ENTRIES-1:0] batch;
  wire [ENTRIES-1:0] senior_all = aged_all & batch;
  wire               batch_done = ~|(batch & valid_all);

  always @(posedge clk) begin
    if (!local_reset_n)
      batch <= {ENTRIES{1'b0}};
    else
      batch <= valid_all & aged_all & (batch | {ENTRIES{batch_done}});
  end

  wire [ENTRIES-1:0]    ready;
  wire [ENTRIES-1:0]    eligible;
  wire [ENTRIES-1:0]    want_pre;
  wire [ENTRIES-1:0]    want_act;
  wire [16*ENTRIES-1:0] members;          // bit b*ENTRIES+e: entry e is in bank b

  genvar entry;
  genvar bank;
  generate
    for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : g_entry
      wire [15:0] onehot = 16'd1 << bank_all[entry * 4 +: 4];
      wire        column_ok;

      if (entry < READS) begin : g_read
        assign column_ok = |(onehot & read_column_ok) & (batch[entry] | ~senior_writes);
      end else begin : g_write
        assign column_ok = |(onehot & write_column_ok) & (batch[entry] | ~senior_reads);
      end

      wire miss_plain   = |(onehot & miss_ok);
      wire miss_aged    = |(onehot & miss_aged_ok);
      wire miss_senior  = |(onehot & miss_senior_ok);
      wire bank_is_open = |(onehot & bank_open);
      wire next_ok      = hit_all[entry] ? column_ok :
                          ~aged_all[entry] ? miss_plain :
                          batch[entry] ? miss_senior : miss_aged;

      assign ready[entry]    = valid_all[entry] & ~blocked_all[entry] & next_ok;
      assign eligible[entry] = favour_all[entry] | aged_all[entry];
      assign want_pre[entry] = ~hit_all[entry] & bank_is_open;
      assign want_act[entry] = ~hit_all[entry] & ~bank_is_open;

      for (bank = 0; bank < 16; bank = bank + 1) begin : g_member
        assign members[bank * ENTRIES + entry] = onehot[bank];
      end
    end
  endgenerate

  // HIT PENDING AND AGED MISSES
  // A bank's hit flag holds back an ordinary PRE while an entry that may issue hits its open
  // row. The flags are built from registered bits and so lag the queues by one cycle.
  wire [ENTRIES-1:0] pending_hits = valid_all & ~blocked_all & eligible & hit_all;
  wire [ENTRIES-1:0] aged_ready   = valid_all & ~blocked_all & aged_all;
  wire [ENTRIES-1:0] senior_ready = valid_all & ~blocked_all & senior_all;

  generate
    for (bank = 0; bank < 16; bank = bank + 1) begin : g_pending
      always @(posedge clk) begin
        if (!local_reset_n) begin
          read_hits[bank] <= 1'b0;
          write_hits[bank] <= 1'b0;
          aged_misses[bank] <= 1'b0;
          aged_hits[bank] <= 1'b0;
          senior_misses[bank] <= 1'b0;
          senior_hits[bank] <= 1'b0;
        end else begin
          read_hits[bank] <= |(pending_hits[READS-1:0] & members[bank * ENTRIES +: READS]);
          write_hits[bank] <= |(pending_hits[ENTRIES-1:READS] & members[bank * ENTRIES + READS +: WRITES]);
          aged_misses[bank] <= |(aged_ready & ~hit_all & members[bank * ENTRIES +: ENTRIES]);
          aged_hits[bank] <= |(aged_ready & hit_all & members[bank * ENTRIES +: ENTRIES]);
          senior_misses[bank] <= |(senior_ready & ~hit_all & members[bank * ENTRIES +: ENTRIES]);
          senior_hits[bank] <= |(senior_ready & hit_all & members[bank * ENTRIES +: ENTRIES]);
        end
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (!local_reset_n) begin
      senior_reads <= 1'b0;
      senior_writes <= 1'b0;
    end else begin
      senior_reads <= |senior_ready[READS-1:0];
      senior_writes <= |senior_ready[ENTRIES-1:READS];
    end
  end

  // PICK
  // Column commands to open rows go before the rest, and the oldest of them goes (the pick rule
  // of FR-FCFS, Row-Buffer Locality, and Page Policy Control, section "FR-FCFS decision view").
  // An entry past the age cap is a candidate in every case. Age only grows with the time in the
  // queue, so it is then also the oldest candidate, and goes first.
  // Whether a hit may issue is taken from the banks' flags and the registered hits, which keeps
  // the queues' readiness out of that decision. A hit that entered in the last cycle is missed
  // there and waits one cycle at most.
  wire any_hit = |((read_column_ok & read_hits) | (write_column_ok & write_hits));

  assign candidates = ready & (aged_all | (eligible & (hit_all | {ENTRIES{~any_hit}})));

  wire pick_go    = serving & ~stop & ~refresh_go & (|candidates);
  wire pick_read  = |(oldest[READS-1:0] & read_hit);
  wire pick_write = |(oldest[ENTRIES-1:READS] & write_hit);
  wire pick_pre   = |(oldest & want_pre);
  wire pick_act   = |(oldest & want_act);

  wire [15:0] pick_bank;

  generate
    for (bank = 0; bank < 16; bank = bank + 1) begin : g_pick_bank
      assign pick_bank[bank] = |(oldest & members[bank * ENTRIES +: ENTRIES]);
    end
  endgenerate

  // ISSUE
  assign issue_bank    = ({16{refresh_go}} & refresh_onehot) | ({16{pick_go}} & pick_bank);
  assign issue_act     = pick_go & pick_act;
  assign issue_pre     = (pick_go & pick_pre) | (refresh_go & refresh_open);
  assign issue_prea    = prea_go;
  assign issue_refresh = refresh_go & ~refresh_open;
  assign issue_read    = pick_go & pick_read;
  assign issue_write   = pick_go & pick_write;
  assign read_issue    = {READS{pick_go}} & oldest[READS-1:0] & read_hit;
  assign write_issue   = {WRITES{pick_go}} & oldest[ENTRIES-1:READS] & write_hit;

  // The bank number is encoded from the pick itself, in parallel with its one-hot form.
  reg [3:0] pick_code;
  reg [4:0] pick_entry;
  reg [3:0] issue_code;
  integer   index;

  always @* begin
    pick_code = 4'd0;
    pick_entry = 5'd0;
    for (index = 0; index < ENTRIES; index = index + 1) begin
      pick_code = pick_code | ({4{oldest[index]}} & bank_all[index * 4 +: 4]);
      if (index < READS)
        pick_entry = pick_entry | ({5{oldest[index]}} & index[4:0]);
      else
        pick_entry = pick_entry | ({5{oldest[index]}} & (index[4:0] - READS[4:0]));
    end

    if (refresh_go)
      issue_code = refresh_pointer;
    else if (pick_go)
      issue_code = pick_code;
    else
      issue_code = 4'd0;
  end

  // LAST COMMAND
  reg [ENTRIES-1:0] selected;
  reg               last_refresh;
  reg [4:0]         last_column;

  always @(posedge clk) begin
    if (!local_reset_n) begin
      last_act <= 1'b0;
      last_pre <= 1'b0;
      last_prea <= 1'b0;
      last_refresh <= 1'b0;
      last_read <= 1'b0;
      last_write <= 1'b0;
      last_bank <= 4'd0;
      last_entry <= 5'd0;
      selected <= {ENTRIES{1'b0}};
    end else begin
      last_act <= issue_act;
      last_pre <= issue_pre;
      last_prea <= issue_prea;
      last_refresh <= issue_refresh;
      last_read <= issue_read;
      last_write <= issue_write;
      last_bank <= issue_code;
      last_entry <= pick_entry;
      selected <= {ENTRIES{pick_go}} & oldest;
    end
  end

  always @* begin
    last_row = 18'd0;
    last_column = 5'd0;
    last_tag = 6'd0;
    for (index = 0; index < ENTRIES; index = index + 1) begin
      last_row = last_row | ({18{selected[index]}} & row_all[index * 18 +: 18]);
      last_column = last_column | ({5{selected[index]}} & column_all[index * 5 +: 5]);
      last_tag = last_tag | ({6{selected[index]}} & tag_all[index * 6 +: 6]);
    end
  end

  // ROW COMMAND FOR THE QUEUES
  // The queues update their row-hit bits from a registered copy, which keeps the row mux above
  // off the row comparators of every entry. An entry's hit is then set three cycles after its
  // ACT, within T_RCD, and the intake forwards the last command to new entries in the meantime.
  always @(posedge clk) begin
    if (!local_reset_n) begin
      row_opened <= 1'b0;
      row_closed <= 1'b0;
      all_closed <= 1'b0;
      row_bank <= 4'd0;
    end else begin
      row_opened <= last_act;
      row_closed <= last_pre;
      all_closed <= last_prea;
      row_bank <= last_bank;
    end
  end

  always @(posedge clk) begin
    if (last_act)
      row_opened_row <= last_row;
  end

  // COMMAND WORD
  reg [2:0]  last_code;
  reg [17:0] last_field;

  always @* begin
    if (last_act)
      last_code = CODE_ACT;
    else if (last_read)
      last_code = CODE_RD;
    else if (last_write)
      last_code = CODE_WR;
    else if (last_pre)
      last_code = CODE_PRE;
    else if (last_prea)
      last_code = CODE_PREA;
    else if (last_refresh)
      last_code = CODE_REFPB;
    else
      last_code = 3'd0;

    if (last_act)
      last_field = last_row;
    else if (last_read || last_write)
      last_field = {13'd0, last_column};
    else
      last_field = 18'd0;
  end

  always @(posedge clk) begin
    if (!local_reset_n) begin
      cmd_valid <= 1'b0;
      cmd_read <= 1'b0;
      cmd_address <= 25'd0;
      cmd_slot <= 6'd0;
    end else begin
      cmd_valid <= last_code != 3'd0;
      cmd_read <= last_read;
      cmd_address <= {last_field, last_bank, last_code};
      cmd_slot <= last_tag;
    end
  end

endmodule
