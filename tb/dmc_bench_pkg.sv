`timescale 1ns/1ps
package dmc_bench_pkg;
  import dmc_ref_pkg::*;

  // RUN STATE

  longint       cycle;                    // clk_mc rising edges so far
  real          period_ns = 1.111;
  real          pclk_period_ns = 10.0;
  longint       last_progress_cycle;
  dmc_reference model;

  // RESET STATE

  bit     mc_in_reset = 1;
  bit     power_on = 1;                   // the first reset, whose start is not judged
  longint mc_fall_cycle;
  longint mc_release_cycle;
  bit     apb_in_reset = 1;

  // Partition reset comes 96 cycles after the first edge of the assertion; three more are allowed for its synchronizer
  localparam int QUIET_AFTER_FALL = 100;
  localparam int RESET_CYCLES     = 140;

  // RANDOM NUMBERS

  bit [63:0] random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic void seed_random(int unsigned seed);
    random_state = mix64({32'h0, seed}) | 64'h1;
  endfunction

  function automatic bit [63:0] random64();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return random_state * 64'h2545_F491_4F6C_DD1D;
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    if (limit <= 1) return 0;
    return random64() % limit;
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // TIMING REGISTERS

  localparam int T_RCD      = 0;
  localparam int T_RP       = 1;
  localparam int T_RAS      = 2;
  localparam int T_RRD      = 3;
  localparam int T_FAW      = 4;
  localparam int T_WR       = 5;
  localparam int T_RTP      = 6;
  localparam int T_WTR      = 7;
  localparam int T_RTW      = 8;
  localparam int T_RFCPB    = 9;
  localparam int T_REFIPB   = 10;
  localparam int TPHY_WRLAT = 11;
  localparam int TRDDATA_EN = 12;
  localparam int WR_HIGH    = 13;
  localparam int WR_LOW     = 14;
  localparam int AGE_CAP    = 15;
  localparam int STATUS     = 16;
  localparam int REGISTERS  = 17;

  localparam int unsigned REGISTER_WIDTH [REGISTERS] = '{6, 6, 7, 4, 7, 7, 5, 6, 6, 9, 12, 5, 5, 5, 5, 8, 1};
  localparam int unsigned REGISTER_RESET [REGISTERS] = '{17, 17, 38, 5, 18, 31, 7, 11, 10, 126, 439, 10, 8, 16, 8, 16, 0};
  localparam string       REGISTER_NAME  [REGISTERS] = '{"T_RCD", "T_RP", "T_RAS", "T_RRD", "T_FAW", "T_WR", "T_RTP",
      "T_WTR", "T_RTW", "T_RFCPB", "T_REFIPB", "TPHY_WRLAT", "TRDDATA_EN", "WR_HIGH", "WR_LOW", "AGE_CAP", "STATUS"};

  function automatic int register_index(bit [11:0] address);
    if (address[1:0] != 2'b00 || address > 12'h040) return -1;
    return address >> 2;
  endfunction

  class register_set;
    int unsigned value [REGISTERS];
    longint      deadline;
  endclass

  // APB registers and the clk_mc copy in force; a copy lands by its deadline, and until then either set may rule
  class timing_config;
    int unsigned apb_value [REGISTERS];
    register_set settled;
    register_set landing[$];
    longint      last_deadline = -1;
    bit          status_known;
    bit          status_zero;

    function new();
      settled = new;
      foreach (apb_value[index]) begin
        apb_value[index] = REGISTER_RESET[index];
        settled.value[index] = REGISTER_RESET[index];
      end
    endfunction

    function longint landing_cycles();
      return 8 + longint'($ceil(8.0 * pclk_period_ns / period_ns)) + 2;
    endfunction

    function void retire(longint now);
      while (landing.size() != 0 && landing[0].deadline <= now) settled = landing.pop_front();
    endfunction

    // Least value any command issued now may follow
    function int unsigned minimum(int field, longint now);
      int unsigned result;
      retire(now);
      result = settled.value[field];
      foreach (landing[index]) begin
        if (landing[index].value[field] < result) result = landing[index].value[field];
      end
      return result;
    endfunction

    function bit is_settled(int field, longint now);
      retire(now);
      foreach (landing[index]) begin
        if (landing[index].value[field] != settled.value[field]) return 0;
      end
      return 1;
    endfunction

    function int unsigned in_force(int field, longint now);
      retire(now);
      return settled.value[field];
    endfunction

    function void on_write(int field, int unsigned data, longint now);
      register_set next = new;
      apb_value[field] = data & ((1 << REGISTER_WIDTH[field]) - 1);
      next.value = apb_value;
      next.deadline = now + landing_cycles();
      landing.push_back(next);
      last_deadline = next.deadline;
      status_known = 1;
      status_zero = 0;
    endfunction

    // STATUS reads 1 only once the copy holds every value written before the read, so those have landed by now
    function void on_status_one(longint now);
      foreach (landing[index]) begin
        if (landing[index].deadline > now) landing[index].deadline = now;
      end
      retire(now);
    endfunction

    function void on_preset();
      foreach (apb_value[index]) apb_value[index] = REGISTER_RESET[index];
      status_known = 1;
      status_zero = 1;
    endfunction

    function void on_mc_release();
      settled = new;
      settled.value = apb_value;
      landing.delete();
      status_known = 0;
    endfunction
  endclass

  timing_config config_mirror;

  // APB AGENT

  class apb_request;
    bit         write;
    bit [11:0]  address;
    bit [31:0]  data;
    bit         done;
    bit [31:0]  read_data;
    bit         error;
    longint     end_cycle;
  endclass

  class apb_agent;
    apb_request queue[$];
    bit         hold;
  endclass

  apb_agent apb;

  // AXI AGENTS

  class axi_agent;
    int       port;
    axi_burst aw_queue[$];
    axi_burst w_queue[$];
    axi_burst ar_queue[$];
    bit       hold;
    bit       flush_request;
    int       valid_gap_percent;
    int       bready_percent = 100;
    int       rready_percent = 100;
    bit       w_early;
    bit       hazard_hold = 1;            // keep a write back while a read of its lines is outstanding
    int       read_limit = 1000;          // reads outstanding on this port
    int       reads_outstanding;
    longint   stalls [3];                 // cycles with AW, W or AR valid and not ready
    int       writes_pending;             // sent and waiting for B
    int       reads_pending;              // sent and waiting for the last R beat

    function bit idle();
      return writes_pending == 0 && reads_pending == 0;
    endfunction

    function void flush();
      aw_queue.delete();
      w_queue.delete();
      ar_queue.delete();
      flush_request = 1;
      reads_outstanding = 0;
      writes_pending = 0;
      reads_pending = 0;
    endfunction
  endclass

  axi_agent agents [2];

  function automatic bit write_must_wait(axi_burst burst);
    bit [39:0] address;
    for (int beat = 0; beat <= burst.length; beat++) begin
      address = beat_address(burst.address, burst.size, burst.length, burst.burst, beat);
      if (model.reads_of_line.exists(line_of_address(address))) return 1;
    end
    return 0;
  endfunction

  // BURSTS

  function automatic axi_burst new_burst(int port, bit write, bit [7:0] id, bit [39:0] address, int length, int size, int kind);
    axi_burst burst = new;
    burst.port    = port;
    burst.write   = write;
    burst.id      = id;
    burst.address = address;
    burst.length  = length;
    burst.size    = size;
    burst.burst   = kind;
    return burst;
  endfunction

  // Random data; strobes cover the beat's lanes, and with partial set some are cleared but the lowest lane stays
  function automatic void fill_write(axi_burst burst, bit partial);
    bit [39:0]  address;
    int         lower;
    int         upper;
    bit [255:0] data;
    bit [31:0]  strobe;
    burst.wdata.delete();
    burst.wstrb.delete();
    for (int beat = 0; beat <= burst.length; beat++) begin
      address = beat_address(burst.address, burst.size, burst.length, burst.burst, beat);
      beat_lanes(address, burst.size, lower, upper);
      data = {random64(), random64(), random64(), random64()};
      strobe = '0;
      for (int lane = lower; lane <= upper; lane++) begin
        strobe[lane] = (lane == lower) || !partial || chance(60);
      end
      burst.wdata.push_back(data);
      burst.wstrb.push_back(strobe);
    end
  endfunction

  function automatic void send(axi_burst burst);
    if (burst.write) begin
      agents[burst.port].aw_queue.push_back(burst);
      agents[burst.port].w_queue.push_back(burst);
      agents[burst.port].writes_pending++;
    end else begin
      agents[burst.port].ar_queue.push_back(burst);
      agents[burst.port].reads_pending++;
    end
  endfunction

  function automatic axi_burst write_line(int port, bit [7:0] id, line_t line);
    axi_burst burst = new_burst(port, 1, id, address_of_line(line), 1, 5, BURST_INCR);
    fill_write(burst, 0);
    send(burst);
    return burst;
  endfunction

  function automatic axi_burst read_line(int port, bit [7:0] id, line_t line);
    axi_burst burst = new_burst(port, 0, id, address_of_line(line), 1, 5, BURST_INCR);
    send(burst);
    return burst;
  endfunction

  // A legal AXI4 burst of random kind, size and alignment inside a window of lines
  function automatic axi_burst random_burst(int port, bit write, bit [7:0] id, bit [39:0] base, int unsigned lines, bit narrow,
                                            int max_beats);
    int        kind;
    int        size;
    int        length;
    bit [39:0] address;
    bit [39:0] aligned;
    int        room;
    axi_burst  burst;

    address = base + random_below(lines) * 64;
    if (!narrow) begin
      kind = BURST_INCR;
      size = 5;
      length = random_below(max_beats);
    end else begin
      kind = random_below(100) < 60 ? BURST_INCR : (chance(50) ? BURST_WRAP : BURST_FIXED);
      size = random_below(6);
      address += random_below(64);
      case (kind)
        BURST_WRAP: begin
          length = (2 << random_below(4)) - 1;
          address = (address >> size) << size;
        end
        BURST_FIXED: length = random_below(16);
        default: length = random_below(max_beats);
      endcase
    end
    if (kind == BURST_INCR) begin
      aligned = (address >> size) << size;
      room = (4096 - aligned[11:0]) >> size;
      if (length >= room) length = room - 1;
    end
    burst = new_burst(port, write, id, address, length, size, kind);
    if (write) fill_write(burst, narrow && chance(40));
    return burst;
  endfunction

  // RANDOM TRAFFIC

  class traffic_profile;
    bit [39:0]   base = 40'h0_2000_0000;
    int unsigned lines = 256;
    int          write_percent = 50;
    bit          narrow;
    int          max_beats = 4;
    int          id_base;
    int          id_count = 8;
    int          queue_depth = 3;
  endclass

  function automatic void offer_traffic(int port, traffic_profile profile);
    bit [7:0] id;
    id = profile.id_base + random_below(profile.id_count);
    if (chance(profile.write_percent)) begin
      if (agents[port].aw_queue.size() < profile.queue_depth) begin
        send(random_burst(port, 1, id, profile.base, profile.lines, profile.narrow, profile.max_beats));
      end
    end else if (agents[port].ar_queue.size() < profile.queue_depth) begin
      send(random_burst(port, 0, id, profile.base, profile.lines, profile.narrow, profile.max_beats));
    end
  endfunction

  // DRAM STATE

  line_data_t dram_memory [line_t];
  longint     last_wr_command = -1;       // cycle of the latest WR in any channel
  longint     dram_last_act [8][16];      // cycle of the latest ACT, PRE or PREA, and REFPB of each bank
  longint     dram_last_pre [8][16];
  longint     dram_last_refresh [8][16];
  longint     dram_last_wr [line_t];
  longint     dram_last_rd [line_t];
  int         dram_rd_count [line_t];

  function automatic line_data_t dram_line(line_t line);
    if (dram_memory.exists(line)) return dram_memory[line];
    return initial_line(line);
  endfunction

  class channel_stats;
    int row_hits;
    int row_misses;
    int activates;
    int refreshes;
    int forced_refreshes;
    int refreshes_in_drain;
    int refreshes_outside_drain;
    int faw_limited;
    int write_run;                        // WRs in a row at exactly four cycles
    int longest_write_run;
    int recoveries;
    int bank_reads [16];
    int bank_writes [16];
  endclass

  class dram_write_job;
    longint     serial;
    line_t      line;
    longint     due;                      // clk_dfi cycle of the first data beat
    int         beats;
    bit [255:0] data [2];
    bit [31:0]  mask [2];
  endclass

  class dram_read_job;
    line_t      line;
    line_data_t data;
    longint     waiting[$];               // earlier WRs to the line whose data has not arrived
    longint     ready_cycle;              // first clk_dfi cycle in which the PHY may return it
    int         beats;
  endclass

  channel_stats stats [8];
  int           dram_phase [8];           // 0 power-on, 1 quiet, 2 waiting for PREA, 3 recovery refreshes, 4 running

  int trace_channel = -1;                 // +trace=N prints the commands of channel N

  // PHY read latency in clk_dfi cycles after the second rddata_en cycle, and a random extra delay; the two add to at most 6
  int phy_read_latency = 2;
  int phy_read_jitter = 2;

  // ROW-HIT CHECK

  bit     row_check;
  int     queue_delay = 16;               // cycles after AR by which a read is taken as queued in its channel
  longint pending_read_ar [line_t][$];

  // AGE CAP CHECK
  // With cap_check set, a channel issues no WR of a write that is younger than the cap while one of its reads is surely
  // past the cap and has not reached the DRAM. The runs that set it send no read to a line with a write outstanding.
  bit     cap_check;
  longint capped_read_ar [line_t][$];

  // A read is marked aged within 17 x AGE_CAP cycles of entering its channel, 3 cycles after its AR. Its pick, the DFI
  // output and a clk_dfi phase add 5 cycles to the WRs that it stops, and 4 cycles are margin.
  localparam int CAP_CHECK_LATE = 3 + 5 + 4;

  // ARRIVAL ORDER CHECKS
  // With order_check set, the reads of one port to one row of one bank reach the DRAM in the order of their AR
  // handshakes, and the write visits likewise in AW order. The runs that set it send no write to a line with a read
  // outstanding and no read to a line with a write outstanding, so no request waits on a hazard or is copied.
  bit    order_check;
  line_t order_queue [longint][$];

  // With sequence_check set, every RD and WR of a channel must match the head of its expected sequence
  bit    sequence_check;
  bit    sequence_write [8][$];
  line_t sequence_line [8][$];

  function automatic longint order_key(int port, bit write, line_t line);
    return {port[0], write, line[29:8], line[2:0]};
  endfunction

  function automatic void order_arrived(int port, bit write, line_t line);
    if (order_check) order_queue[order_key(port, write, line)].push_back(line);
  endfunction

  // The older request that the column command for line passed, as text, or an empty string
  function automatic string order_passed(bit write, line_t line);
    longint key;
    int     late_port = -1;
    int     late_index;
    string  passed;
    for (int port = 0; port < 2; port++) begin
      key = order_key(port, write, line);
      if (!order_queue.exists(key)) continue;
      foreach (order_queue[key][index]) begin
        if (order_queue[key][index] != line) continue;
        if (index == 0) begin
          void'(order_queue[key].pop_front());
          return "";
        end
        if (late_port < 0) begin
          late_port = port;
          late_index = index;
        end
        break;
      end
    end
    if (late_port < 0) return "";
    key = order_key(late_port, write, line);
    passed = $sformatf("%s of %s (port %0d)", write ? "write" : "read", line_text(order_queue[key][0]), late_port);
    order_queue[key].delete(late_index);
    return passed;
  endfunction

  function automatic void clear_order();
    order_queue.delete();
    foreach (sequence_line[channel]) begin
      sequence_write[channel].delete();
      sequence_line[channel].delete();
    end
  endfunction

  // SET-UP

  function automatic void bench_setup();
    model = new;
    config_mirror = new;
    apb = new;
    for (int port = 0; port < 2; port++) begin
      agents[port] = new;
      agents[port].port = port;
    end
    for (int channel = 0; channel < 8; channel++) stats[channel] = new;
    foreach (dram_last_act[channel, bank]) begin
      dram_last_act[channel][bank] = -1;
      dram_last_pre[channel][bank] = -1;
      dram_last_refresh[channel][bank] = -1;
    end
  endfunction

endpackage
