// Transaction-level reference of Ersatz-DMC: line contents, visits, response order and hazard outcomes.
`timescale 1ns/1ps
package dmc_ref_pkg;

  typedef bit [29:0]  line_t;             // address bits 35:6
  typedef bit [511:0] line_data_t;
  typedef bit [63:0]  line_mask_t;        // 1 enables the byte

  localparam int BURST_FIXED = 0;
  localparam int BURST_INCR  = 1;
  localparam int BURST_WRAP  = 2;

  int unsigned error_count;
  int unsigned error_limit = 20;

  function automatic void report_error(string text);
    error_count++;
    if (error_count <= error_limit) begin
      $display("ERROR at %0.3f ns: %s", $realtime, text);
    end
  endfunction

  // ADDRESS MAP

  function automatic line_t line_of_address(bit [39:0] address);
    return address[35:6];
  endfunction

  function automatic int unsigned channel_of(line_t line);
    return line[2:0];
  endfunction

  function automatic int unsigned column_of(line_t line);
    return line[7:3];
  endfunction

  // Bank number {bank group, bank}: group from address bits 15:14, bank from 17:16
  function automatic int unsigned bank_of(line_t line);
    return {line[9:8], line[11:10]};
  endfunction

  function automatic int unsigned row_of(line_t line);
    return line[29:12];
  endfunction

  function automatic line_t line_at(int unsigned channel, int unsigned bank, int unsigned row, int unsigned column);
    line_t line;
    line[2:0]   = channel[2:0];
    line[7:3]   = column[4:0];
    line[9:8]   = bank[3:2];
    line[11:10] = bank[1:0];
    line[29:12] = row[17:0];
    return line;
  endfunction

  function automatic bit [39:0] address_of_line(line_t line);
    return {4'b0, line, 6'b0};
  endfunction

  function automatic string line_text(line_t line);
    return $sformatf("line %h (channel %0d bank %0d row %0h column %0d)", line, channel_of(line), bank_of(line),
                     row_of(line), column_of(line));
  endfunction

  // INITIAL CONTENTS

  function automatic bit [63:0] mix64(bit [63:0] value);
    value = value + 64'h9E3779B97F4A7C15;
    value = (value ^ (value >> 30)) * 64'hBF58476D1CE4E5B9;
    value = (value ^ (value >> 27)) * 64'h94D049BB133111EB;
    return value ^ (value >> 31);
  endfunction

  // Contents of a line that nothing has written, the same in the DRAM model and here
  function automatic line_data_t initial_line(line_t line);
    line_data_t data;
    for (int word = 0; word < 8; word++) begin
      data[word * 64 +: 64] = mix64({31'h5A5A, line, word[2:0]});
    end
    return data;
  endfunction

  function automatic line_data_t expand_mask(line_mask_t mask);
    line_data_t wide;
    for (int index = 0; index < 64; index++) wide[index * 8 +: 8] = {8{mask[index]}};
    return wide;
  endfunction

  // BEAT ADDRESSES

  function automatic bit [39:0] beat_address(bit [39:0] start, int size, int length, int burst, int beat);
    int unsigned bytes;
    bit [39:0] aligned;
    bit [39:0] total;
    bit [39:0] wrap_base;
    bytes   = 1 << size;
    aligned = (start >> size) << size;
    case (burst)
      BURST_FIXED: return start;
      BURST_WRAP: begin
        total     = bytes * (length + 1);
        wrap_base = (start / total) * total;
        return wrap_base + ((start - wrap_base + beat * bytes) % total);
      end
      default: return (beat == 0) ? start : aligned + beat * bytes;
    endcase
  endfunction

  // Byte lanes [lower, upper] of the 32-byte bus that a beat uses
  function automatic void beat_lanes(bit [39:0] address, int size, output int lower, output int upper);
    bit [39:0] aligned;
    aligned = (address >> size) << size;
    lower   = address[4:0];
    upper   = aligned[4:0] + (1 << size) - 1;
  endfunction

  // BURSTS AND VISITS

  typedef class axi_burst;

  class write_visit;
    line_t      line;
    line_data_t data;
    line_mask_t mask;
    int         port;
    longint     order;                    // per port, in AW order and then visit order
    longint     dram_order = -1;          // position among the DRAM's WRs, once written
    axi_burst   burst;
  endclass

  class read_visit;
    line_t  line;
    int     last_beat;
    longint ar_cycle;
  endclass

  class axi_burst;
    int         port;
    bit         write;
    bit [7:0]   id;
    bit [39:0]  address;
    int         length;                   // AxLEN
    int         size;                     // AxSIZE
    int         burst;                    // AxBURST
    bit [255:0] wdata[$];
    bit [31:0]  wstrb[$];
    longint     handshake_cycle = -1;     // AW or AR handshake
    longint     last_w_cycle = -1;
    longint     b_cycle = -1;
    longint     first_r_cycle = -1;
    longint     done_cycle = -1;
    int         beats_sent;               // W beats accepted
    int         beats_returned;           // R beats checked
    bit         dropped;
    bit         later_writes_free;        // a write accepted while this read is outstanding may be seen
    bit [255:0] rdata[$];
    write_visit visits[$];
    read_visit  reads[$];

    function int unsigned bytes_per_beat();
      return 1 << size;
    endfunction

    function string text();
      string kind = "read";
      if (write) kind = "write";
      return $sformatf("%s port %0d ID %0h address %h len %0d size %0d burst %0d", kind, port, id, address, length, size, burst);
    endfunction
  endclass

  // Write visits: beats in one line that do not return to a half line they have left
  function automatic void build_write_visits(axi_burst burst, ref longint order);
    write_visit visit;
    bit         same_visit;
    bit [1:0]   halves_left;
    int         half;
    int         current_half;
    line_t      line;
    bit [39:0]  address;
    int         lower;
    int         upper;

    burst.visits.delete();
    visit = null;
    for (int beat = 0; beat <= burst.length; beat++) begin
      address = beat_address(burst.address, burst.size, burst.length, burst.burst, beat);
      line    = line_of_address(address);
      half    = address[5];
      same_visit = 0;
      if (visit != null) begin
        same_visit = burst.burst != BURST_FIXED && visit.line == line && !(half != current_half && halves_left[half]);
      end
      if (same_visit) begin
        if (half != current_half) begin
          halves_left[current_half] = 1'b1;
          current_half = half;
        end
      end else begin
        visit       = new;
        visit.line  = line;
        visit.data  = '0;
        visit.port  = burst.port;
        visit.order = order++;
        visit.burst = burst;
        halves_left = 2'b00;
        current_half = half;
        burst.visits.push_back(visit);
      end
      beat_lanes(address, burst.size, lower, upper);
      for (int lane = lower; lane <= upper; lane++) begin
        if (burst.wstrb[beat][lane]) begin
          visit.data[{half[0], lane[4:0]} * 8 +: 8] = burst.wdata[beat][lane * 8 +: 8];
          visit.mask[{half[0], lane[4:0]}] = 1'b1;
        end
      end
    end
  endfunction

  // Read visits: runs of consecutive beats in one line
  function automatic void build_read_visits(axi_burst burst);
    read_visit visit;
    bit        same_visit;
    line_t     line;
    bit [39:0] address;

    burst.reads.delete();
    visit = null;
    for (int beat = 0; beat <= burst.length; beat++) begin
      address = beat_address(burst.address, burst.size, burst.length, burst.burst, beat);
      line    = line_of_address(address);
      same_visit = 0;
      if (visit != null) same_visit = burst.burst != BURST_FIXED && visit.line == line;
      if (!same_visit) begin
        visit = new;
        visit.line = line;
        burst.reads.push_back(visit);
      end
      visit.last_beat = beat;
    end
  endfunction

  // LINE HISTORY

  class line_record;
    line_data_t base;                     // bytes before every visit still listed
    write_visit visits[$];                // not folded into base
    write_visit unwritten[$];             // not yet matched to a DRAM WR
  endclass

  // REFERENCE

  class dmc_reference;
    line_record lines[line_t];
    axi_burst   write_order[2][$];        // AW order, until B
    axi_burst   read_order[2][bit [7:0]][$];
    axi_burst   active_read[2];
    axi_burst   open_reads[$];            // AR accepted, last beat not yet returned
    axi_burst   w_order[2][$];            // AW order, until the last W beat
    longint     visit_order[2];
    longint     dram_writes;
    int         reads_in_channel[8];
    int         reads_of_line[line_t];
    int         outstanding_reads;
    longint     bytes_read;
    longint     bytes_written;

    function line_record record_of(line_t line);
      if (!lines.exists(line)) begin
        lines[line] = new;
        lines[line].base = initial_line(line);
      end
      return lines[line];
    endfunction

    // a must reach the line before b
    function bit precedes(write_visit a, write_visit b);
      if (a.port == b.port) begin
        return a.order < b.order;
      end
      if (a.burst.b_cycle >= 0 && b.burst.handshake_cycle > a.burst.b_cycle) begin
        return 1;
      end
      if (a.dram_order >= 0 && b.dram_order >= 0) begin
        return a.dram_order < b.dram_order;
      end
      return 0;
    endfunction

    // Values a read accepted in ar_cycle may return for one byte; writes accepted up to racing_until may race it
    function void byte_candidates(line_t line, int offset, longint ar_cycle, longint racing_until, ref bit [7:0] values[$],
                                  output bit base_allowed);
      line_record record;
      write_visit settled[$];
      write_visit racing[$];
      bit         superseded;
      line_data_t untouched;

      values.delete();
      base_allowed = 1;
      if (!lines.exists(line)) begin
        untouched = initial_line(line);
        values.push_back(untouched[offset * 8 +: 8]);
        return;
      end
      record = lines[line];
      foreach (record.visits[index]) begin
        write_visit visit = record.visits[index];
        if (!visit.mask[offset]) continue;
        if (visit.burst.b_cycle >= 0 && visit.burst.b_cycle < ar_cycle) begin
          settled.push_back(visit);
        end else if (visit.burst.handshake_cycle >= 0 && visit.burst.handshake_cycle <= racing_until) begin
          racing.push_back(visit);
        end
      end
      if (settled.size() == 0) begin
        values.push_back(record.base[offset * 8 +: 8]);
      end else begin
        base_allowed = 0;
      end
      foreach (settled[first]) begin
        superseded = 0;
        foreach (settled[second]) begin
          if (first != second && precedes(settled[first], settled[second])) superseded = 1;
        end
        if (!superseded) values.push_back(settled[first].data[offset * 8 +: 8]);
      end
      foreach (racing[first]) begin
        superseded = 0;
        foreach (settled[second]) begin
          if (precedes(racing[first], settled[second])) superseded = 1;
        end
        if (!superseded) values.push_back(racing[first].data[offset * 8 +: 8]);
      end
    endfunction

    // Line history, printed with the first data error
    bit history_printed;

    function void print_history(line_t line);
      line_record record;
      if (history_printed) return;
      history_printed = 1;
      if (!lines.exists(line)) begin
        $display("  %s: never written", line_text(line));
        return;
      end
      record = lines[line];
      $display("  %s: base %h", line_text(line), record.base);
      foreach (record.visits[index]) begin
        write_visit visit = record.visits[index];
        $display("  visit: port %0d order %0d AW cycle %0d B cycle %0d DRAM write %0d enables %h data %h", visit.port,
                 visit.order, visit.burst.handshake_cycle, visit.burst.b_cycle, visit.dram_order, visit.mask, visit.data);
      end
    endfunction

    // AXI EVENTS

    function void on_aw(axi_burst burst, longint cycle);
      burst.handshake_cycle = cycle;
      build_write_visits(burst, visit_order[burst.port]);
      foreach (burst.visits[index]) begin
        line_record record = record_of(burst.visits[index].line);
        record.visits.push_back(burst.visits[index]);
        record.unwritten.push_back(burst.visits[index]);
      end
      write_order[burst.port].push_back(burst);
    endfunction

    function void on_w(int port, axi_burst burst, bit last, longint cycle);
      if (burst.handshake_cycle < 0 || burst.handshake_cycle >= cycle) begin
        report_error($sformatf("port %0d: W beat accepted in cycle %0d before its AW (%s)", port, cycle, burst.text()));
      end
      if (last != (burst.beats_sent == burst.length)) begin
        report_error($sformatf("port %0d: master error, WLAST on beat %0d", port, burst.beats_sent));
      end
      burst.beats_sent++;
      bytes_written += burst.bytes_per_beat();
      if (last) burst.last_w_cycle = cycle;
    endfunction

    function void on_b(int port, bit [7:0] id, bit [1:0] response, longint cycle);
      axi_burst burst;
      if (write_order[port].size() == 0) begin
        report_error($sformatf("port %0d: B with ID %h and no write outstanding", port, id));
        return;
      end
      burst = write_order[port].pop_front();
      if (burst.id != id) begin
        report_error($sformatf("port %0d: B with ID %h, but the oldest write is ID %h (B must follow AW order)", port, id, burst.id));
      end
      if (response != 2'b00) begin
        report_error($sformatf("port %0d: BRESP %0d for %s", port, response, burst.text()));
      end
      if (burst.last_w_cycle < 0 || burst.last_w_cycle >= cycle) begin
        report_error($sformatf("port %0d: B in cycle %0d before the last W beat of %s", port, cycle, burst.text()));
      end
      burst.b_cycle = cycle;
    endfunction

    function void on_ar(axi_burst burst, longint cycle);
      burst.handshake_cycle = cycle;
      build_read_visits(burst);
      foreach (burst.reads[index]) begin
        burst.reads[index].ar_cycle = cycle;
        reads_in_channel[channel_of(burst.reads[index].line)]++;
        if (!reads_of_line.exists(burst.reads[index].line)) reads_of_line[burst.reads[index].line] = 0;
        reads_of_line[burst.reads[index].line]++;
      end
      read_order[burst.port][burst.id].push_back(burst);
      open_reads.push_back(burst);
      outstanding_reads++;
    endfunction

    function void on_r(int port, bit [7:0] id, bit [255:0] data, bit [1:0] response, bit last, longint cycle);
      axi_burst   burst;
      bit [39:0]  address;
      bit [39:0]  byte_address;
      int         lower;
      int         upper;
      bit [7:0]   values[$];
      bit         base_allowed;
      bit [7:0]   seen;
      bit         matched;
      string      expected;
      line_t      line;
      bit         exact;
      line_data_t whole;
      bit [255:0] half;

      if (active_read[port] == null) begin
        if (!read_order[port].exists(id) || read_order[port][id].size() == 0) begin
          report_error($sformatf("port %0d: R beat with ID %h and no read of that ID outstanding", port, id));
          return;
        end
        active_read[port] = read_order[port][id][0];
      end
      burst = active_read[port];
      if (burst.id != id) begin
        report_error($sformatf("port %0d: R beat with ID %h inside the burst of ID %h (beats interleaved)", port, id, burst.id));
        return;
      end
      if (burst.beats_returned == 0) burst.first_r_cycle = cycle;
      burst.rdata.push_back(data);
      if (response != 2'b00) begin
        report_error($sformatf("port %0d: RRESP %0d for %s", port, response, burst.text()));
      end
      if (last != (burst.beats_returned == burst.length)) begin
        report_error($sformatf("port %0d: RLAST %0d on beat %0d of %s", port, last, burst.beats_returned, burst.text()));
      end

      address = beat_address(burst.address, burst.size, burst.length, burst.burst, burst.beats_returned);
      beat_lanes(address, burst.size, lower, upper);
      line = line_of_address(address);
      exact = 1;
      whole = initial_line(line);
      if (lines.exists(line)) begin
        exact = lines[line].visits.size() == 0;
        whole = lines[line].base;
      end
      half = whole[address[5] * 256 +: 256];
      for (int lane = 0; lane < 32; lane++) begin
        seen = data[lane * 8 +: 8];
        if (lane < lower || lane > upper) begin
          if (seen != 8'h00) begin
            report_error($sformatf("port %0d: lane %0d of beat %0d is %h, not zero, outside the beat (%s)", port, lane,
                                   burst.beats_returned, seen, burst.text()));
          end
          continue;
        end
        byte_address = {address[39:5], 5'b0} + lane;
        if (exact) begin
          if (seen != half[lane * 8 +: 8]) begin
            report_error($sformatf("port %0d: byte %h read as %h, expected %h (beat %0d of %s, AR cycle %0d)", port,
                                   byte_address, seen, half[lane * 8 +: 8], burst.beats_returned, burst.text(),
                                   burst.handshake_cycle));
            print_history(line);
          end
          continue;
        end
        byte_candidates(line_of_address(byte_address), byte_address[5:0], burst.handshake_cycle,
                        burst.later_writes_free ? cycle : burst.handshake_cycle, values, base_allowed);
        matched = 0;
        expected = "";
        foreach (values[index]) begin
          if (values[index] == seen) matched = 1;
          expected = {expected, $sformatf(" %h", values[index])};
        end
        if (!matched) begin
          report_error($sformatf("port %0d: byte %h read as %h, expected one of:%s (beat %0d of %s, AR cycle %0d)", port,
                                 byte_address, seen, expected, burst.beats_returned, burst.text(), burst.handshake_cycle));
          print_history(line_of_address(byte_address));
        end
      end

      foreach (burst.reads[index]) begin
        if (burst.reads[index].last_beat == burst.beats_returned) begin
          reads_in_channel[channel_of(burst.reads[index].line)]--;
          reads_of_line[burst.reads[index].line]--;
          if (reads_of_line[burst.reads[index].line] == 0) reads_of_line.delete(burst.reads[index].line);
        end
      end
      bytes_read += burst.bytes_per_beat();
      burst.beats_returned++;
      if (burst.beats_returned > burst.length) begin
        void'(read_order[port][id].pop_front());
        active_read[port] = null;
        burst.done_cycle = cycle;
        outstanding_reads--;
        foreach (open_reads[index]) begin
          if (open_reads[index] == burst) begin
            open_reads.delete(index);
            break;
          end
        end
      end
    endfunction

    // DRAM EVENTS

    // A WR's unmasked bytes must equal one visit's enables and data, and no visit that must go first may be left
    function void on_dram_write(line_t line, line_data_t data, line_mask_t enables);
      line_record record;
      write_visit visit;
      int         chosen;
      bit         blocked;

      dram_writes++;
      if (!lines.exists(line)) begin
        report_error($sformatf("DRAM WR to %s, which no write visit addressed", line_text(line)));
        return;
      end
      record = lines[line];
      chosen = -1;
      foreach (record.unwritten[index]) begin
        visit = record.unwritten[index];
        if (chosen < 0 && visit.mask == enables && ((visit.data ^ data) & expand_mask(enables)) == '0) begin
          blocked = 0;
          foreach (record.unwritten[other]) begin
            if (other != index && precedes(record.unwritten[other], visit)) blocked = 1;
          end
          if (!blocked) chosen = index;
        end
      end
      if (chosen < 0) begin
        report_error($sformatf("DRAM WR to %s with enables %h matches no write visit that may go next (%0d waiting)",
                               line_text(line), enables, record.unwritten.size()));
        foreach (record.unwritten[index]) begin
          if (index < 4) begin
            $display("  waiting visit: port %0d order %0d enables %h, %0d of %0d W beats in, AW cycle %0d, last W cycle %0d, B cycle %0d",
                     record.unwritten[index].port, record.unwritten[index].order, record.unwritten[index].mask,
                     record.unwritten[index].burst.beats_sent, record.unwritten[index].burst.length + 1,
                     record.unwritten[index].burst.handshake_cycle, record.unwritten[index].burst.last_w_cycle,
                     record.unwritten[index].burst.b_cycle);
          end
        end
        return;
      end
      record.unwritten[chosen].dram_order = dram_writes;
      record.unwritten.delete(chosen);
    endfunction

    function int unwritten_visits();
      int count = 0;
      foreach (lines[line]) count += lines[line].unwritten.size();
      return count;
    endfunction

    // HOUSEKEEPING

    function longint oldest_read_cycle(longint now);
      longint oldest = now;
      foreach (open_reads[index]) begin
        if (open_reads[index].handshake_cycle < oldest) oldest = open_reads[index].handshake_cycle;
      end
      return oldest;
    endfunction

    // Fold into base every visit that all later reads must see and that every overlapping visit follows
    function void fold(longint now);
      longint     oldest;
      write_visit visit;
      bit         keep;
      line_t      keys[$];

      oldest = oldest_read_cycle(now);
      foreach (lines[line]) begin
        if (lines[line].visits.size() != 0) keys.push_back(line);
      end
      foreach (keys[key]) begin
        line_record record = lines[keys[key]];
        for (int index = 0; index < record.visits.size(); index++) begin
          visit = record.visits[index];
          if (visit.burst.b_cycle < 0 || visit.burst.b_cycle >= oldest) continue;
          keep = 0;
          foreach (record.visits[other]) begin
            if (other != index && (record.visits[other].mask & visit.mask) != '0 && !precedes(visit, record.visits[other])) keep = 1;
          end
          if (keep) continue;
          record.base = (record.base & ~expand_mask(visit.mask)) | (visit.data & expand_mask(visit.mask));
          record.visits.delete(index);
          index--;
        end
      end
    endfunction

    // A clk_mc reset drops every transaction; the DRAM then holds the only truth
    function void drop_all();
      for (int port = 0; port < 2; port++) begin
        write_order[port].delete();
        read_order[port].delete();
        w_order[port].delete();
        active_read[port] = null;
      end
      foreach (reads_in_channel[channel]) reads_in_channel[channel] = 0;
      reads_of_line.delete();
      open_reads.delete();
      outstanding_reads = 0;
    endfunction

    function void take_dram_contents(line_t line, line_data_t data);
      line_record record = record_of(line);
      record.base = data;
      record.visits.delete();
      record.unwritten.delete();
    endfunction

    // Expected contents once every visit has reached the DRAM; bytes that two unordered visits wrote may hold either
    function bit final_byte_allowed(line_t line, int offset, bit [7:0] seen, ref string expected);
      bit [7:0] values[$];
      bit       base_allowed;
      bit       allowed = 0;
      byte_candidates(line, offset, 64'h7FFF_FFFF_FFFF_FFFF, 64'h7FFF_FFFF_FFFF_FFFF, values, base_allowed);
      expected = "";
      foreach (values[index]) begin
        if (values[index] == seen) allowed = 1;
        expected = {expected, $sformatf(" %h", values[index])};
      end
      return allowed;
    endfunction
  endclass

endpackage
