`timescale 1ns/1ps
module dram_model #(
  parameter int CHANNEL = 0
) (
  input  logic         clk_mc,
  input  logic         dfi_clk,
  input  logic         dfi_cs_p0,
  input  logic [24:0]  dfi_address_p0,
  input  logic         dfi_cs_p1,
  input  logic [24:0]  dfi_address_p1,
  input  logic         dfi_wrdata_en,
  input  logic [255:0] dfi_wrdata,
  input  logic [31:0]  dfi_wrdata_mask,
  input  logic         dfi_rddata_en,
  output logic [255:0] dfi_rddata,
  output logic         dfi_rddata_valid
);
  import dmc_ref_pkg::*;
  import dmc_bench_pkg::*;

  localparam int ACT   = 1;
  localparam int RD    = 2;
  localparam int WR    = 3;
  localparam int PRE   = 4;
  localparam int PREA  = 5;
  localparam int REFPB = 6;

  localparam int POWER_ON   = 0;
  localparam int QUIET      = 1;
  localparam int WAIT_PREA  = 2;
  localparam int REFRESHING = 3;
  localparam int RUNNING    = 4;

  localparam longint NEVER = -1000000;

  // BANK STATE
  bit          bank_open [16];
  int unsigned open_row [16];
  bit          column_since_act [16];
  longint      act_time [16];
  longint      pre_time [16];
  longint      rd_time [16];
  longint      wr_time [16];
  longint      refresh_time [16];
  longint      last_column = NEVER;
  longint      last_rd = NEVER;
  longint      last_wr = NEVER;
  longint      last_act_or_refresh = NEVER;
  longint      act_history[$];
  bit          last_column_write;
  bit          refresh_unplaced;

  // REFRESH ACCOUNT
  int          owed;
  bit          owed_reported;
  longint      next_due;

  // PHASES
  int          phase = POWER_ON;
  longint      release_cycle;
  bit [7:0]    recovery_banks;
  longint      dfi_cycle;
  bit          previous_high;

  // DATA IN FLIGHT
  dram_write_job write_jobs[$];
  dram_read_job  read_jobs[$];
  dram_read_job  returning;
  longint        rddata_en_due[$];
  longint        write_serial;
  bit            wrdata_seen;
  logic [255:0]  held_wrdata;
  logic [31:0]   held_wrdata_mask;

  initial begin
    dfi_rddata = '0;
    dfi_rddata_valid = 1'b0;
    foreach (act_time[bank]) begin
      act_time[bank] = NEVER;
      pre_time[bank] = NEVER;
      rd_time[bank] = NEVER;
      wr_time[bank] = NEVER;
      refresh_time[bank] = NEVER;
    end
  end

  function automatic void fail(string text);
    report_error($sformatf("DRAM channel %0d: %s", CHANNEL, text));
  endfunction

  function automatic int unsigned limit(int field, longint now);
    return config_mirror.minimum(field, now);
  endfunction

  // dfi_clk is a gated pulse whose rising edge coincides with a clk_mc edge; the edge is noted and the outputs are
  // sampled once they have settled, a quarter cycle after the falling clk_mc edge
  bit dfi_edge;

  always @(posedge dfi_clk) dfi_edge = 1'b1;

  always @(negedge clk_mc) begin
    #0.3;
    step();
  end

  task automatic step();
    longint now;
    bit     dfi_start;
    now = cycle;
    dfi_start = dfi_edge;
    dfi_edge = 1'b0;
    update_phase(now);
    dram_phase[CHANNEL] = phase;

    if (phase == POWER_ON) begin
      previous_high = dfi_start;
      dfi_rddata_valid = 1'b0;
      return;
    end

    if ($isunknown({dfi_clk, dfi_cs_p0, dfi_cs_p1, dfi_wrdata_en, dfi_rddata_en})) begin
      fail($sformatf("dfi_clk, a chip select or a data enable is unknown (clk %b cs %b %b wrdata_en %b rddata_en %b)", dfi_clk,
                     dfi_cs_p0, dfi_cs_p1, dfi_wrdata_en, dfi_rddata_en));
    end
    if (dfi_start && previous_high) fail("dfi_clk rose in two clk_mc cycles in a row");
    previous_high = dfi_start;

    if (phase == QUIET) begin
      if (mc_in_reset && (dfi_start || dfi_clk !== 1'b0)) fail("dfi_clk is not held low while the partition is reset");
      if (dfi_cs_p0 || dfi_cs_p1) fail("command driven while the partition is reset");
    end
    if ((phase == QUIET || phase == WAIT_PREA) && (dfi_wrdata_en || dfi_rddata_en)) begin
      fail("a data enable is driven between the partition reset and the recovery's first command");
    end

    if (!mc_in_reset) account_refresh(now);
    check_wrdata_hold();

    if (dfi_start) begin
      dfi_cycle++;
      if (dfi_cs_p0) command(dfi_address_p0, now);
      if (dfi_cs_p1) command(dfi_address_p1, now + 1);
      write_data();
      read_enable();
      read_return();
    end
  endtask

  // PHASES

  task automatic update_phase(longint now);
    case (phase)
      POWER_ON: begin
        if (now >= QUIET_AFTER_FALL) phase = QUIET;
      end
      QUIET: begin
        if (!mc_in_reset) begin
          phase = WAIT_PREA;
          release_cycle = mc_release_cycle;
          owed = 0;
          owed_reported = 0;
          next_due = release_cycle + limit(T_REFIPB, now);
          refresh_unplaced = 0;
        end
      end
      default: begin
        if (mc_in_reset && now >= mc_fall_cycle + QUIET_AFTER_FALL) enter_quiet();
      end
    endcase
  endtask

  // What was issued before the reset must have finished by the partition reset
  task automatic enter_quiet();
    foreach (write_jobs[index]) begin
      fail($sformatf("WR to %s has not sent its write data by the partition reset", line_text(write_jobs[index].line)));
    end
    foreach (read_jobs[index]) begin
      fail($sformatf("RD of %s was still waiting for its data at the partition reset", line_text(read_jobs[index].line)));
    end
    write_jobs.delete();
    read_jobs.delete();
    rddata_en_due.delete();
    returning = null;
    dfi_rddata_valid = 1'b0;
    phase = QUIET;
  endtask

  task automatic account_refresh(longint now);
    int unsigned interval;
    while (now >= next_due) begin
      owed++;
      interval = limit(T_REFIPB, now);
      next_due += interval == 0 ? 1 : interval;
      if (owed > 8 && !owed_reported) begin
        fail($sformatf("%0d per-bank refreshes owed at cycle %0d (at most 8)", owed, now));
        owed_reported = 1;
      end
    end
  endtask

  // COMMANDS

  function automatic string command_name(int code);
    case (code)
      ACT:     return "ACT";
      RD:      return "RD";
      WR:      return "WR";
      PRE:     return "PRE";
      PREA:    return "PREA";
      REFPB:   return "REFPB";
      default: return $sformatf("code %0d", code);
    endcase
  endfunction

  function automatic void spacing(string rule, longint earlier, longint now, int unsigned needed, string what);
    if (now - earlier < needed) begin
      fail($sformatf("%s at cycle %0d breaks %s: %0d cycles after cycle %0d, needs %0d", what, now, rule, now - earlier,
                     earlier, needed));
    end
  endfunction

  task automatic command(bit [24:0] word, longint now);
    int    code;
    int    bank;
    int    field;
    string what;
    code  = word[2:0];
    bank  = word[6:3];
    field = word[24:7];
    what  = $sformatf("%s bank %0d", command_name(code), bank);
    if (trace_channel == CHANNEL) $display("DRAM channel %0d cycle %0d: %s field %h", CHANNEL, now, what, field);

    case (phase)
      QUIET: begin
        fail($sformatf("%s at cycle %0d while the partition is reset", what, now));
        return;
      end
      WAIT_PREA: begin
        if (code != PREA) begin
          fail($sformatf("first command after the reset release is %s at cycle %0d, not PREA", what, now));
          phase = RUNNING;
        end else begin
          check_recovery_wait(now);
          phase = REFRESHING;
          recovery_banks = '0;
        end
      end
      REFRESHING: begin
        if (code != REFPB || bank > 7 || recovery_banks[bank]) begin
          fail($sformatf("%s at cycle %0d during the recovery, which owes one REFPB to each of banks 0 to 7 (done %b)",
                         what, now, recovery_banks));
          phase = RUNNING;
        end else begin
          recovery_banks[bank] = 1'b1;
          if (&recovery_banks) begin
            phase = RUNNING;
            stats[CHANNEL].recoveries++;
          end
        end
      end
      default: ;
    endcase

    case (code)
      ACT:     activate(bank, field, now, what);
      RD:      column(bank, field, now, what, 0);
      WR:      column(bank, field, now, what, 1);
      PRE:     precharge(bank, field, now, what);
      PREA:    precharge_all(word, now);
      REFPB:   refresh(bank, field, now, what);
      default: fail($sformatf("unknown command word %h at cycle %0d", word, now));
    endcase
  endtask

  task automatic check_recovery_wait(longint now);
    int unsigned wait_cycles;
    wait_cycles = limit(T_RAS, now);
    if (limit(T_WR, now) > wait_cycles) wait_cycles = limit(T_WR, now);
    if (limit(T_RTP, now) > wait_cycles) wait_cycles = limit(T_RTP, now);
    if (limit(T_RFCPB, now) > wait_cycles) wait_cycles = limit(T_RFCPB, now);
    if (now - release_cycle < wait_cycles) begin
      fail($sformatf("recovery PREA at cycle %0d, %0d cycles after the release (at least %0d)", now, now - release_cycle, wait_cycles));
    end
  endtask

  task automatic activate_window(longint now, string what);
    spacing("T_RRD", last_act_or_refresh, now, limit(T_RRD, now), what);
    if (act_history.size() == 4) begin
      spacing("T_FAW", act_history[0], now, limit(T_FAW, now), what);
      if (now - act_history[0] <= limit(T_FAW, now) + 1) stats[CHANNEL].faw_limited++;
      void'(act_history.pop_front());
    end
    act_history.push_back(now);
    last_act_or_refresh = now;
  endtask

  task automatic activate(int bank, int row, longint now, string what);
    if (bank_open[bank]) fail($sformatf("%s at cycle %0d to an open bank (row %0h)", what, now, open_row[bank]));
    spacing("T_RP", pre_time[bank], now, limit(T_RP, now), what);
    spacing("T_RFCPB", refresh_time[bank], now, limit(T_RFCPB, now), what);
    activate_window(now, what);
    stats[CHANNEL].activates++;
    bank_open[bank] = 1;
    open_row[bank] = row;
    act_time[bank] = now;
    dram_last_act[CHANNEL][bank] = now;
    column_since_act[bank] = 0;
  endtask

  task automatic column(int bank, int field, longint now, string what, bit write);
    line_t         line;
    dram_write_job write_job;
    dram_read_job  read_job;
    int unsigned   latency;

    if (field[17:5] != 0) fail($sformatf("%s at cycle %0d has nonzero bits 24 to 12 (%h)", what, now, field));
    if (!bank_open[bank]) begin
      fail($sformatf("%s at cycle %0d to a closed bank", what, now));
      return;
    end
    spacing("T_RCD", act_time[bank], now, limit(T_RCD, now), what);
    spacing("the column spacing", last_column, now, 4, what);
    if (write) spacing("T_RTW", last_rd, now, limit(T_RTW, now), what);
    else spacing("T_WTR", last_wr, now, limit(T_WTR, now), what);

    if (column_since_act[bank]) stats[CHANNEL].row_hits++;
    else stats[CHANNEL].row_misses++;
    column_since_act[bank] = 1;
    if (refresh_unplaced) begin
      if (write) stats[CHANNEL].refreshes_in_drain++;
      else stats[CHANNEL].refreshes_outside_drain++;
      refresh_unplaced = 0;
    end

    line = line_at(CHANNEL, bank, open_row[bank], field[4:0]);
    check_order(write, line, now, what);
    if (cap_check) check_aged_reads(write, line, now, what);
    last_column = now;
    last_column_write = write;

    if (write) stats[CHANNEL].bank_writes[bank]++;
    else stats[CHANNEL].bank_reads[bank]++;

    if (write) begin
      if (now - last_wr == 4) stats[CHANNEL].write_run++;
      else stats[CHANNEL].write_run = 0;
      if (stats[CHANNEL].write_run > stats[CHANNEL].longest_write_run) stats[CHANNEL].longest_write_run = stats[CHANNEL].write_run;
      wr_time[bank] = now;
      last_wr = now;
      last_wr_command = now;
      dram_last_wr[line] = now;
      if (!config_mirror.is_settled(TPHY_WRLAT, now)) fail("bench fault: a WR was issued while TPHY_WRLAT was changing");
      latency = config_mirror.in_force(TPHY_WRLAT, now);
      write_job = new;
      write_job.serial = ++write_serial;
      write_job.line = line;
      write_job.due = dfi_cycle + latency;
      write_jobs.push_back(write_job);
    end else begin
      rd_time[bank] = now;
      last_rd = now;
      dram_last_rd[line] = now;
      if (!dram_rd_count.exists(line)) dram_rd_count[line] = 0;
      dram_rd_count[line]++;
      if (pending_read_ar.exists(line) && pending_read_ar[line].size() != 0) void'(pending_read_ar[line].pop_front());
      if (!config_mirror.is_settled(TRDDATA_EN, now)) fail("bench fault: a RD was issued while TRDDATA_EN was changing");
      latency = config_mirror.in_force(TRDDATA_EN, now);
      rddata_en_due.push_back(dfi_cycle + latency);
      rddata_en_due.push_back(dfi_cycle + latency + 1);
      read_job = new;
      read_job.line = line;
      read_job.data = dram_line(line);
      foreach (write_jobs[index]) begin
        if (write_jobs[index].line == line) read_job.waiting.push_back(write_jobs[index].serial);
      end
      read_job.ready_cycle = dfi_cycle + latency + 2 + phy_read_latency + random_below(phy_read_jitter + 1);
      read_jobs.push_back(read_job);
    end
  endtask

  // The oldest request goes first among those that are equally ready
  task automatic check_order(bit write, line_t line, longint now, string what);
    string passed;
    int    position;
    if (order_check) begin
      passed = order_passed(write, line);
      if (passed != "") fail($sformatf("%s to %s at cycle %0d went ahead of the older %s in the same row", what, line_text(line), now, passed));
    end
    if (!sequence_check || sequence_line[CHANNEL].size() == 0) return;
    position = -1;
    foreach (sequence_line[CHANNEL][index]) begin
      if (sequence_write[CHANNEL][index] == write && sequence_line[CHANNEL][index] == line) begin
        position = index;
        break;
      end
    end
    if (position != 0) begin
      fail($sformatf("%s to %s at cycle %0d, but the oldest request in the channel is the %s of %s", what, line_text(line), now,
                     sequence_write[CHANNEL][0] ? "write" : "read", line_text(sequence_line[CHANNEL][0])));
    end
    if (position >= 0) begin
      sequence_write[CHANNEL].delete(position);
      sequence_line[CHANNEL].delete(position);
    end
  endtask

  // A read past the age cap goes ahead of every write that is not, so a WR while one waits must be of a write that may
  // itself be past the cap
  task automatic check_aged_reads(bit write, line_t line, longint now, string what);
    int     age_cap;
    longint cap;
    longint aw;
    longint oldest_aw;
    if (!write) begin
      if (capped_read_ar.exists(line) && capped_read_ar[line].size() != 0) void'(capped_read_ar[line].pop_front());
      return;
    end
    age_cap = config_mirror.in_force(AGE_CAP, now);
    cap = 16 * age_cap;
    oldest_aw = now;
    if (model.lines.exists(line)) begin
      foreach (model.lines[line].unwritten[index]) begin
        aw = model.lines[line].unwritten[index].burst.handshake_cycle;
        if (aw < oldest_aw) oldest_aw = aw;
      end
    end
    if (now - oldest_aw >= cap) return;
    foreach (capped_read_ar[key]) begin
      if (channel_of(key) != CHANNEL || capped_read_ar[key].size() == 0) continue;
      if (now - capped_read_ar[key][0] > 17 * age_cap + CAP_CHECK_LATE) begin
        fail($sformatf("%s to %s at cycle %0d, a write %0d cycles after its AW, while the read of %s (AR cycle %0d) is past the age cap of %0d cycles",
                       what, line_text(line), now, now - oldest_aw, line_text(key), capped_read_ar[key][0], cap));
        return;
      end
    end
  endtask

  task automatic close_bank(int bank, longint now, string what);
    spacing("T_RAS", act_time[bank], now, limit(T_RAS, now), what);
    spacing("T_WR", wr_time[bank], now, limit(T_WR, now), what);
    spacing("T_RTP", rd_time[bank], now, limit(T_RTP, now), what);
    if (phase == RUNNING) check_queued_hits(bank, now, what);
    bank_open[bank] = 0;
  endtask

  task automatic precharge(int bank, int field, longint now, string what);
    if (field != 0) fail($sformatf("%s at cycle %0d has a nonzero row field", what, now));
    if (!bank_open[bank]) begin
      fail($sformatf("%s at cycle %0d to a closed bank", what, now));
    end else begin
      close_bank(bank, now, what);
    end
    pre_time[bank] = now;
    dram_last_pre[CHANNEL][bank] = now;
  endtask

  task automatic precharge_all(bit [24:0] word, longint now);
    if (word[24:3] != 0) fail($sformatf("PREA at cycle %0d has nonzero fields (%h)", now, word));
    for (int bank = 0; bank < 16; bank++) begin
      if (bank_open[bank]) close_bank(bank, now, $sformatf("PREA closing bank %0d", bank));
      pre_time[bank] = now;
      dram_last_pre[CHANNEL][bank] = now;
    end
  endtask

  task automatic refresh(int bank, int field, longint now, string what);
    if (field != 0) fail($sformatf("%s at cycle %0d has a nonzero row field", what, now));
    if (bank_open[bank]) fail($sformatf("%s at cycle %0d to an open bank", what, now));
    spacing("T_RP", pre_time[bank], now, limit(T_RP, now), what);
    spacing("T_RFCPB", refresh_time[bank], now, limit(T_RFCPB, now), what);
    if (owed <= -8) fail($sformatf("%s at cycle %0d puts the refreshes more than eight ahead of their due times", what, now));
    activate_window(now, what);
    refresh_time[bank] = now;
    dram_last_refresh[CHANNEL][bank] = now;
    stats[CHANNEL].refreshes++;
    if (phase == RUNNING) begin
      if (owed >= 8) stats[CHANNEL].forced_refreshes++;
      else if (last_column_write) stats[CHANNEL].refreshes_in_drain++;
      else refresh_unplaced = 1;
    end
    owed--;
  endtask

  // A row with a queued read hit is closed only for a forced refresh or an entry past the age cap
  task automatic check_queued_hits(int bank, longint now, string what);
    longint cap;
    line_t  line;
    if (!row_check || owed >= 8) return;
    cap = limit(AGE_CAP, now) * 16;
    foreach (pending_read_ar[key]) begin
      if (channel_of(key) == CHANNEL && pending_read_ar[key].size() != 0 && now - pending_read_ar[key][0] > cap) return;
    end
    for (int column = 0; column < 32; column++) begin
      line = line_at(CHANNEL, bank, open_row[bank], column);
      if (pending_read_ar.exists(line) && pending_read_ar[line].size() != 0 && pending_read_ar[line][0] + queue_delay <= now) begin
        fail($sformatf("%s at cycle %0d closes row %0h while a read of %s (AR cycle %0d) is queued, with %0d refreshes owed",
                       what, now, open_row[bank], line_text(line), pending_read_ar[line][0], owed));
        return;
      end
    end
  endtask

  // WRITE DATA

  // The data and mask hold the last beat while dfi_wrdata_en is low
  task automatic check_wrdata_hold();
    if (wrdata_seen && !dfi_wrdata_en && (dfi_wrdata !== held_wrdata || dfi_wrdata_mask !== held_wrdata_mask)) begin
      fail($sformatf("dfi_wrdata or dfi_wrdata_mask changed while dfi_wrdata_en is low (clk_dfi cycle %0d, mask %h, was %h)",
                     dfi_cycle, dfi_wrdata_mask, held_wrdata_mask));
    end
    held_wrdata = dfi_wrdata;
    held_wrdata_mask = dfi_wrdata_mask;
    wrdata_seen = 1;
  endtask

  task automatic write_data();
    bit            expected;
    dram_write_job job;
    line_data_t    data;
    line_mask_t    enables;
    line_data_t    stored;

    expected = write_jobs.size() != 0 && write_jobs[0].due + write_jobs[0].beats == dfi_cycle;
    if (!dfi_wrdata_en) begin
      if (expected) begin
        fail($sformatf("write data of the WR to %s missing in clk_dfi cycle %0d", line_text(write_jobs[0].line), dfi_cycle));
        drop_write(write_jobs.pop_front());
      end
      return;
    end
    if (!expected) begin
      fail($sformatf("dfi_wrdata_en in clk_dfi cycle %0d with no write data due", dfi_cycle));
      return;
    end

    job = write_jobs[0];
    job.data[job.beats] = dfi_wrdata;
    job.mask[job.beats] = dfi_wrdata_mask;
    job.beats++;
    if (job.beats < 2) return;

    void'(write_jobs.pop_front());
    data = {job.data[1], job.data[0]};
    enables = ~{job.mask[1], job.mask[0]};
    stored = dram_line(job.line);
    dram_memory[job.line] = (stored & ~expand_mask(enables)) | (data & expand_mask(enables));
    model.on_dram_write(job.line, data, enables);
    foreach (read_jobs[index]) begin
      foreach (read_jobs[index].waiting[entry]) begin
        if (read_jobs[index].waiting[entry] == job.serial) begin
          read_jobs[index].data = (read_jobs[index].data & ~expand_mask(enables)) | (data & expand_mask(enables));
          read_jobs[index].waiting.delete(entry);
          break;
        end
      end
    end
  endtask

  task automatic drop_write(dram_write_job job);
    foreach (read_jobs[index]) begin
      foreach (read_jobs[index].waiting[entry]) begin
        if (read_jobs[index].waiting[entry] == job.serial) begin
          read_jobs[index].waiting.delete(entry);
          break;
        end
      end
    end
  endtask

  // READ DATA

  task automatic read_enable();
    bit expected;
    expected = rddata_en_due.size() != 0 && rddata_en_due[0] == dfi_cycle;
    if (expected) void'(rddata_en_due.pop_front());
    if (dfi_rddata_en != expected) begin
      fail($sformatf("dfi_rddata_en is %b in clk_dfi cycle %0d, expected %b", dfi_rddata_en, dfi_cycle, expected));
    end
    while (rddata_en_due.size() != 0 && rddata_en_due[0] < dfi_cycle) void'(rddata_en_due.pop_front());
  endtask

  task automatic read_return();
    if (returning != null) begin
      dfi_rddata = returning.data[511:256];
      dfi_rddata_valid = 1'b1;
      returning = null;
    end else if (read_jobs.size() != 0 && read_jobs[0].ready_cycle <= dfi_cycle && read_jobs[0].waiting.size() == 0) begin
      returning = read_jobs.pop_front();
      dfi_rddata = returning.data[255:0];
      dfi_rddata_valid = 1'b1;
    end else begin
      dfi_rddata_valid = 1'b0;
    end
  endtask

endmodule
