Verification
============

The top-level testbench ``dmc_tb`` drives ``ersatz_dmc`` at its ports and checks it against
Interfaces, which is the contract. It was written from that document, the scheduling,
hazard and reset sections of the specification and the Design review, not from the
RTL. The design stands once, as ``dut``, with no parameter override. The bench reaches nothing
inside it.

Bench
-----

=================== ========================== =====================================================
part                file                       job
=================== ========================== =====================================================
reference model     model/ref/dmc_ref_pkg.sv   address map, visits, line contents by byte, response
                                               order and the hazard outcomes, with the free orders
bench package       tb/dmc_bench_pkg.sv        register mirror, AXI and APB agents, random bursts,
                                               DRAM contents and counters
AXI master          tb/axi_master.sv           one per port: bursts, back-pressure, handshake checks
APB master          tb/apb_master.sv           transfers, wait states and register values
DRAM and PHY model  tb/dram_model.sv           one per channel: command decode, bank state, every
                                               timing rule, write data, read data with PHY latency
top                 tb/dmc_tb.sv               clocks, resets, the design, the runs and watchdogs
=================== ========================== =====================================================

clk_mc runs at ``+period_ns`` (1.111 ns) and pclk at 10 ns from an unrelated offset. Both resets
are active low. Every input is driven on the falling clk_mc or pclk edge, and outputs are sampled
0.3 ns later (4 ns for APB), once the design has settled. A handshake seen there completes on the
next rising edge, and its cycle number is that edge's.

``dfi_clk`` is a gated copy of clk_mc, high for half a clk_mc cycle every other cycle. The DRAM
model notes each rising edge of it and samples the DFI outputs in the same clk_mc cycle, so phase
0 is that cycle and phase 1 the next. It drives read data about 0.86 ns after the ``dfi_clk``
edge, inside the 150 to 1,000 ps window. The PHY returns each RD's data in RD order, starting 4
to 6 clk_dfi cycles after the RD's first ``dfi_rddata_en`` cycle, within the 8 that the contract
allows. A RD that follows a WR to its line waits for that WR's data, which only a write latency
far above the read latency can delay past those 8 cycles.

The bench uses no DPI and writes no file. Random numbers come from its own generator, seeded
from the run's name or ``+seed=N``, so a run repeats exactly.

Checks
------

The reference model keeps every line that a write touched as a base and a list of write visits
(line, data, byte enables, port, order, AW, B and DRAM times). A visit is folded into the base
once every later read must see it. A byte that a read returns must be one of these:

* the latest value among visits whose B handshake came before the AR handshake, or the
  contents before them when there are none,
* the value of a visit whose AW handshake came at or before the AR handshake and whose B came
  at or after it (the free order).

Visits of one port are ordered by AW. Visits of two ports are ordered when one's B comes before
the other's AW, and otherwise by the order in which the DRAM wrote them, once both are written.
Lines that nothing wrote hold a fixed function of their address, known to the DRAM model too.

AXI, at each port:

* every byte of every R beat, and zero in the lanes that the beat's size and address do not
  select,
* R in AR order per ID, no interleaving of bursts, ``rlast`` on the last beat only, ``rresp`` and
  ``bresp`` OKAY,
* B in AW order whatever the IDs, and never before the burst's last W beat,
* W accepted only in a cycle after its AW (the masters offer W before AW in some runs),
* no ready or valid high from the first edge after ``rst_mc_n`` falls until the release, none
  unknown after reset, the first-cycle AW and AR accepted within 8 cycles of the release, and no
  B or R for a transaction accepted before the reset.

APB: one wait state on every transfer, ``apb_pslverr`` exactly on addresses outside the table,
zero read there, reset values, field widths (all-ones written and read back), ``apb_pready`` low
during ``preset_n``, STATUS 0 after ``preset_n`` until a write is copied and 1 once a copy has
had 8 pclk and 8 clk_mc cycles to land.

DRAM model, in each channel:

* command words: known codes, unused fields zero, RD and WR only to an open bank, ACT only to a
  closed one, PRE only to an open one, REFPB only to a closed one,
* T_RCD, T_RP (PRE and PREA), T_RAS, T_RRD, T_FAW, T_WR, T_RTP, T_WTR, T_RTW and T_RFCPB,
  column commands at least four cycles apart, at most eight refreshes owed, and never more
  than eight issued ahead of their due times (the count's range of -8 to 8 in the specification,
  Scheduling),
* ``dfi_wrdata_en`` exactly in cycles n + TPHY_WRLAT and n + TPHY_WRLAT + 1 of each WR and
  never otherwise, ``dfi_rddata_en`` likewise with TRDDATA_EN,
* ``dfi_wrdata`` and ``dfi_wrdata_mask`` unchanged in every cycle in which ``dfi_wrdata_en`` is
  low,
* each WR's enabled bytes and data equal exactly one write visit of its line, and no visit
  that must reach the line first is still waiting (so every byte reaches the DRAM with its own
  WR, and masked bytes are never written),
* after ``rst_mc_n`` falls: every issued WR sends its data and every issued RD is answered
  before the partition reset, then ``dfi_clk`` stays low and no command or data enable is
  driven until the recovery's first command,
* after the release: the first command is PREA, no earlier than the largest of T_RAS, T_WR,
  T_RTP and T_RFCPB after the release, then one REFPB to each of banks 0 to 7 before anything
  else,
* in the runs that enable it, a PRE or PREA never closes a row while a read of it is queued,
  unless an entry of the channel is past the age cap or a refresh is forced, and every read
  reaches the DRAM as an RD of its own,
* in the runs that enable it, the reads of one port to one row of one bank reach the DRAM in the
  order of their AR handshakes, and the write visits likewise in AW order. Such requests are
  equally ready, so the oldest must go first (the specification, Scheduling, "First ready, then
  oldest"). These runs never send a write to a line with a read outstanding or the reverse,
  so no request waits on a hazard or is answered by a copy,
* in the age order phases of the workload run, each channel's RDs and WRs in exactly the order
  in which the requests arrived, every request past the age cap and equally ready,
* in the runs that enable it, no WR of a write that is younger than the age cap while a read of
  the channel is surely past the cap and has not reached the DRAM. A read past the cap goes
  first (the specification, Scheduling, "Age cap"), and only the writes of a batch that is
  already running may go ahead of it.

Every run ends by waiting until each write visit has reached the DRAM and comparing every byte
that the run wrote with the DRAM model's contents.

Timing rules follow the clk_mc copy of the registers. After an APB write, until 8 pclk and
8 clk_mc cycles have passed, the smaller of the old and new value is used. A STATUS read of 1
ends that window at once, because the copy holds every value written before the read.

Runs
----

Each run is named by ``+test=NAME`` and starts with a power-on reset of 140 cycles. Every run
has a cycle limit and stops when no B or R arrives for 4,000 cycles while transactions are
outstanding.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - run
     - drives
     - checks and covers
   * - smoke
     - one full-line write and read in each channel, a 4-byte write and its line read back, a
       lone write and a lone read miss on idle channels, sixteen 512-byte writes and reads
       that reach every bank of every channel, one 512-byte read hit per bank, row
       conflicts in banks 10 and 14 of channel 2 at T_RAS 24 to 29 with T_RTP 8, and then a
       row conflict in every bank of every channel, one bank of each group at a time
     - the basic path, the latency bounds below, a RD and a WR in every bank of every
       channel, each conflict's second RD within max(T_RAS - T_RCD, T_RTP) + T_RP + T_RCD + 4
       cycles of the first, and in every bank an ACT that waits for T_RP alone
   * - workload
     - both ports, 512-byte INCR reads and writes offered equally and without back-pressure,
       16 IDs each way, reads and writes in separate regions. Then directed cases: a write to
       bank 2 and a read of bank 6, a row conflict in banks 10 and 14 of channel 2 at T_RAS
       26, a read hit in bank 14 behind a RD of its row that follows an ACT in bank 10, a
       write behind a queued read of its line in channel 7 (the twentieth of twenty reads held
       by T_RCD 63, and three more writes that fill the bank group's share) and then behind a
       lone read in bank group 1, eight writes to one bank group of channel 1 under a read
       stream, four writes that fill bank group 1 of channel 5 under a read stream, the second
       a row hit that drains first, followed by a write to group 2 from port 0 and a fifth to
       group 1 from port 1 in the same cycle, and an age order phase in channels 0, 1, 4 and
       5: with AGE_CAP 1, T_WTR and T_RTW 4, a stream of 32
       reads to bank 8 held back by T_RAS 127, T_RP 63 and T_RCD 63 fills each read queue,
       then three writes to each of banks 8 and 4 and four more reads. Last, the same phase
       with a stream of 30 reads, the slow timing set before the first reads open their rows,
       so that the stream and the writes are past the cap while one read holds the batch
       before them
     - prints ``FIGURE throughput_gbps``: AXI bytes read and written over 4,000 cycles after
       1,500 of warm-up, divided by the window's time. The specification's goal is 115.0.
       Arrival order throughout the traffic, no refresh forced, the read hit bound below,
       the conflict bound of smoke, the held reads' old bytes, the write behind the lone read
       within T_RTW + 12 cycles of its RD, at least five of the eight one-group writes in the
       DRAM before the read stream ends, every write of channel 5 in the DRAM, the exact order
       of both age order phases, in which the stream's reads and the writes of the second form
       one batch
   * - reset_mc
     - TPHY_WRLAT and TRDDATA_EN at 31, random traffic, then a full-line write, a partial
       write, and ``rst_mc_n`` 3 cycles after the partial write's WR, in mid-traffic. An AW, W
       and two ARs in the first cycle after the release, one of them to the reset line. A write
       to a line whose read waits out the recovery. A second reset in the cycle after a WR
       reaches DFI, under a stream of mostly writes.
     - every DRAM rule across the reset and the recovery, the DRAM line after the partition
       reset equal to the full write with the partial write's bytes, no response for dropped
       transactions, the first-cycle accesses, the read that the recovery holds returning the
       old bytes. Review findings 6, 7 and b.
   * - reset_apb
     - the STATUS phase of status_reset in place of the power-on reset, raised timing values,
       random traffic, ``preset_n`` for 5 pclk cycles in mid-traffic, a read of T_RCD in the
       first pclk cycle after the release
     - reset values and STATUS 0 after the reset, the clk_mc copy keeping the raised values
       under traffic, the first access served with one wait state
   * - apb_update
     - register widths and unmapped addresses while idle, then every timing value raised
       under random traffic
     - register behaviour, every DRAM rule across each landing
   * - copy_latency
     - T_RCD 63, then in each channel in turn a full-line write and a read of its line in the
       cycle after the B
     - first ``rvalid`` at most 10 cycles after the AR handshake, no DRAM read of the line.
       Review finding 4.
   * - hazards
     - store then load of an 8-byte write on an idle channel and under a stream of reads to
       another bank, three rounds of reads racing the drain of 20 full-line writes while the
       other channel of the column reuses write-buffer lines, and reads to two rows per bank
       in every channel
     - the loads' data, the partial load within 400 cycles, every race against the
       scoreboard, row-hit protection and arrival order (enabled for the read stream). Review
       findings 1, 2 and d.
   * - column_stream
     - both ports streaming aligned line reads, port 0 to channel k and port 1 to channel k + 4,
       for each column, then every channel with R back-pressure
     - every beat against the scoreboard, arrival order. Review finding 5.
   * - bursts
     - a line filled by eight 8-byte INCR beats and read in the next cycle (T_RCD 63), then
       random narrow, unaligned, INCR, WRAP and FIXED bursts on 48 lines, partial strobes, 48
       IDs per port, W before AW, back-pressure on R and B
     - the copied read (no DRAM read), every byte, the 32-ID limit. Review finding 12.
   * - refresh
     - T_REFIPB 120 with random traffic, a stream of reads alone, two age-cap cases (AGE_CAP 4,
       at most 16 reads outstanding per port): a row miss behind younger hits, and ten reads
       to channel 3 behind a stream of full-line writes from both ports that keeps the channel
       in a drain. Then seventeen reads to channel 4 behind such a drain at the reset AGE_CAP
       and, 100 cycles later, two more from one port, and at AGE_CAP 9 four rounds of three
       writes to bank group 3 of channel 4 under a read stream, started at four consecutive
       places modulo 9. Last, T_FAW 40 with row misses across all banks of a channel
     - at least one refresh inside a write drain and none forced under mixed traffic, at least
       one forced refresh under reads alone, the miss reaching the DRAM within 4 x 16 + 16 +
       T_RTP + T_RP + T_RCD + 4 cycles of its AR, each read behind the drain within that
       allowance plus 4 + T_WTR cycles per read, each read behind the channel 4 drain within
       17 x AGE_CAP + 16 + T_RTP + T_RP + T_RCD + 4 cycles plus 4 + T_WTR for itself and each
       read of its wave ahead of it, the last two in arrival order, no read behind that drain
       and no write under the read stream within 16 x AGE_CAP cycles of its handshake, each of
       those writes within 17 x AGE_CAP + T_RTW + 8 + 12 cycles of its B, at least one ACT held
       by T_FAW, row-hit protection in the read phases
   * - write_latency
     - TPHY_WRLAT 8 and then 31, rows opened in four bank groups of channel 1, 48 full-line
       writes to them from both ports
     - at least 16 WRs in a row four cycles apart, each WR's data at its latency and with its
       own visit, arrival order. Review findings 3 and a.
   * - counterexamples
     - the ten cases of tests/cases/model_counterexamples.rst in turn, with AGE_CAP 255, each on
       rows of its own so that line A starts from its preset contents
     - each case's expected lines, reads of A within 4,080 cycles where the case says "before
       the age cap", and the scoreboard on every beat. The order in ``store_at_read_issue`` is
       free for its swept write. ``load_stores_in_drain`` runs in bank 0 and again in bank 12,
       because each bank group has its own part of the write queue.
   * - read_priority
     - also the end of the counterexamples run, after its ten cases, with AGE_CAP back at its
       reset value, since the sign-off configuration allows twelve runs. A write drain in
       channel 0 kept going by both ports (row hits to bank 5 from port 0, to
       banks 0 and 8 from port 1). Under it, nine reads of bank 2 and, 160 cycles later, a row
       miss in bank 5 that takes read-queue entry 9. Then, with T_WTR 63, thirteen reads of bank
       2, a row hit in bank 13 that takes entry 13, an 8-byte write to its line (write entry 12)
       and a read of that line after the write's B. Last, with T_RP and T_RCD 63, WR_HIGH 4,
       WR_LOW 0 and at most six writes per port without their B, nine reads of bank 2, a write
       to another row of bank 5 and a row hit in bank 2 that takes entry 9, which is past the
       cap while the write's batch is running
     - the miss reaching the DRAM within 17 x AGE_CAP + max(T_WR + T_RP + T_RCD, T_WTR) + 12
       cycles of its AR, 349 at the reset values, the hit within T_WTR + 12 cycles of the
       write's B, and the hit's old bytes. Partition survivors 5, 19 and 20. In the last case,
       no WR of a write younger than the cap while a read of the case is surely past it, and
       the write of bank 5 reaching the DRAM after the read in entry 9 is past the cap
   * - copy_bypass
     - T_RCD 63, T_RP 63 and T_RAS 127, which keep full-line writes to a row behind another
       open row of their bank queued for about 250 cycles. Port 0 writes lines B and C, and
       port 1 reads three lines of an open row of another channel (ID 1), B (ID 2) in the next
       cycle and C (ID 3) d cycles after B, for d of 20 to 90. Then four reads of an open row
       and C alone, d cycles after the fourth, for d of 44 to 60
     - C answered by a copy, its first ``rvalid`` at most 10 cycles after its AR or after the
       last beat of a burst that went ahead of it, every byte, and port 1 still answering a
       read after the sweep
   * - status_reset
     - both resets low from power-up, ``preset_n`` released while ``rst_mc_n`` stays low for
       400 more cycles, then ``rst_mc_n`` released. STATUS read throughout and no register
       written. The reset_apb run starts with the same phase
     - STATUS 0 on every read while ``rst_mc_n`` is low, 1 from 8 pclk and 8 clk_mc cycles after
       the release of ``rst_mc_n`` on, and never 0 again once it has read 1
   * - queue_depth
     - one full-line write to each idle channel, then a bank group's share of the write queue
       and nine more full-line writes to bank group 1 of channel 3 under T_RCD 63, then ten
       more reads to one bank of channel 6 than the read queue holds, from both ports
     - a B and exactly one WR for every write, every read answered. Also run with both queues
       at 32 entries (see Running)
   * - age_cap
     - in channel 6 with T_REFIPB 4095, port 0 reading the 32 lines of one row of bank 3 one AR a
       cycle with 48 outstanding: at AGE_CAP 2 a read of another row of bank 3, at AGE_CAP 3
       (WR_HIGH 16, WR_LOW 0) a full-line write to bank 9. Then at AGE_CAP 1 (WR_HIGH 2, WR_LOW
       0) full-line writes from both ports to banks 0 to 7 and a read of bank 12
     - the row miss answered within 17 x AGE_CAP + 32 x 4 + T_RTP + T_RP + T_RCD + 28 cycles plus
       the RD-to-R allowance (287 at AGE_CAP 2), the write's WR within 17 x AGE_CAP + 32 x 4 +
       T_RCD + T_RTW + 28 cycles of its B (234), the read in the drain within 17 x AGE_CAP + 32 x
       4 + T_RCD + T_WTR + T_RFCPB + 12 cycles plus that allowance (367). Each waits at most
       3,000 cycles
   * - raised_values
     - T_RFCPB 126 to 511 once the recovery's REFPB of bank 7 has issued in every channel, then a
       read of bank 7 of each channel. T_RAS 38 to 127 while a read opens a row, and T_WR 31 to
       127 after a lone write's WR, each followed by a read of another row of the bank. Then ten
       timing values raised one after another under random traffic. STATUS is read until 1
       before each read
     - each ACT at least 511 cycles after its REFPB, each PRE at least 127 cycles after its ACT
       or WR, and every DRAM rule with the new values from the STATUS read that shows them
   * - least_values
     - T_REFIPB 4095. FIXED bursts of 2 to 16 narrow beats with random W gaps to one line of a
       closed bank at T_RCD 0, 1 and 2 (T_RAS 60), then a read of the line. A lone read of a
       closed bank and row conflicts in two closed banks of one channel at T_RAS 0 to 3 (T_RP
       63). Random narrow traffic to two rows of two banks with T_RCD, T_RP and T_RAS together at
       0, 1 and 2
     - WRs in beat order, the read's bytes, the lone RD within 29 cycles of its AR, the
       competing RDs within 29 + 1 + T_RRD + T_RTP + T_RP + T_RCD + 12, none left closing and
       opening its row for 1,000 cycles, every request answered within 3,000 cycles of the
       traffic's end
   * - write_hits
     - channel 3 gets writes alone, so it drains because no read is waiting. Each case starts with a
       ``rst_mc_n`` reset once its T_REFIPB and AGE_CAP 255 have landed, and ``+cases=1`` or
       ``2`` runs one case alone.

       * Against a refresh, at T_REFIPB 100: a full-line write to row R of bank 8 and to row
         R + 1 of banks 0, 1, 2, 4, 5, 6, 12, 13 and 14 while the recovery's refreshes are
         paid ahead. At 11 x T_REFIPB, with three refreshes owed and the next for bank 8, a
         hit W1 to bank 8, then nine hits to the other banks and a second hit W2 to bank 8
         from both ports.
       * Against a younger miss, at T_REFIPB 4095: the same rows opened, nine hits to the
         other banks, a hit H to bank 8, and 18 cycles after H's AW a write M to row R + 7 of
         bank 8.
     - * W2's WR before any PRE of bank 8 that follows W1's WR, with no refresh forced and
         W2's B at least 4 cycles before the earliest such PRE (W1's WR + T_WR).
       * H's WR before M's PRE, and exactly one PRE and one ACT of bank 8 between H's AW and
         M's WR.

       A queued write hit keeps its row in such a drain (the specification, Scheduling,
       "Row-hit protection").

Allowances
----------

A few figures are the bench's own, because the contract does not give them:

* The partition reset is taken to begin 100 cycles after ``rst_mc_n`` falls (the 96 cycles of
  Interfaces, the first edge and a reset synchronizer), and the quiet checks start
  there. The bench does not check that no command appears on DFI between the assertion and then,
  because the latency from issue to the DFI pins is not stated. The WR-data and RD-answer
  checks cover what such a command would break.
* Refreshes owed are counted from each release of ``rst_mc_n`` and not during the reset.
* A read is taken as queued in its channel 16 cycles after its AR handshake, for the row-hit
  check. The runs that enable it keep at most 16 reads outstanding per port, so no read waits
  at the top for a credit.
* A read behind a queued partial write must finish within 400 cycles of its AR under a read
  stream. The stream lasts 2,500 cycles, so a read that waits for the stream to end fails.
* A write whose AW handshake comes after a read's AR handshake is taken to be ordered after
  that read, as the row "write after a read that is still queued" says.
* Latency on idle channels, from the handshake to the command on DFI. A line reaches the
  partition's intake 3 cycles after its handshake, and the line of channel k in a 512-byte
  burst k cycles later still, because the top sends one line a cycle. The pick takes 1 cycle
  and the DFI output 2, and a clk_dfi phase can add 2. With 4 cycles of margin a read hit
  must issue its RD within 12 cycles, and a read miss within 12 + T_RCD = 29. A lone write
  gets 16 more cycles for its W beats and the write buffer, so its WR is due within 45
  cycles of the AW. The measured figures are 7, 24 and 29.
* Under mixed traffic with T_REFIPB 120 the write drains come often enough that no refresh
  should be forced. The run fails on the first forced one. The workload run, at the reset
  value of T_REFIPB, is held to the same rule.
* The requests of one port reach a channel's intake in the order of their handshakes. The
  contract states the order of arrival only for requests of one line and for the two ports in
  one cycle, and the arrival order checks rest on this. The top takes one request a cycle from
  each port's head, so nothing in it lets a later request of a port overtake an earlier one.
* In the age order phase the writes are sent 24 cycles after the last read's AR, when every
  read is queued and past the cap of 16 cycles, and the last reads 24 cycles after the last
  write's B, when every write is. Without the waits a younger request may go before an
  older one of the other direction that is not yet past the cap, which the rules allow. Both
  banks change rows under the same timing, bank 4 one T_RRD later, so the reads are ready
  first.
* Under a read stream that never pauses, writes to one bank group drain only while that group's
  share of the write queue is full, so all but the last three of them must reach the DRAM
  before the stream ends.
* A read is surely past the cap 17 x AGE_CAP + 12 cycles after its AR, with 3 cycles to enter
  its channel, 5 for the pick, the DFI output and a clk_dfi phase, and 4 of margin. A write is
  surely younger than the cap until 16 x AGE_CAP cycles after its AW, because it enters its
  channel after the AW. The WR of a line counts as that of a write that may be past the cap
  when any visit of the line that has not yet reached the DRAM is older.
* An entry is marked aged at most 17 x AGE_CAP cycles after it enters its channel, and from
  then on it goes first (*Ersatz-DMC block specification*, Scheduling, "Aged misses"). For a row
  miss under a drain the read_priority bound adds the PRE's wait of T_WR after the bank's last
  WR, T_RP and T_RCD, or T_WTR where that is longer, and the 12 cycles of the read hit bound.
* Every entry counts the ticks of one counter, so an older entry is marked aged no later than a
  younger one. Two reads of one port that wait behind a drain and hit one open row are equally
  ready once they are past the cap, so they reach the DRAM in the order of their AR handshakes.
* In a drain, a read that a queued write waits on is due at once. The rule is a finding of the
  message and pipeline models (*Protocol models*, Findings, "Waited-on read in a drain") and
  is not in the Scheduling list of the specification. The write's B is taken as the latest time
  at which it entered the channel. The read then waits at most T_WTR after the last WR.
* The read queue takes its lowest free entry, which the contract does not state. read_priority
  places its reads by that rule and checks what it can see: every older read issues more than
  16 cycles after the placed read's AR, and in the aged case before that read can be past the
  cap. The write queue is taken to do the same within each bank group, which places the third
  write of each round of the refresh run in write entry 14.
* A write behind a lone read of its line may go once the read's RD has issued, and no read is
  then left in the channel, so it drains at once (the specification, Scheduling, "Drain when no
  read is waiting"). Its WR must follow the RD within T_RTW and the 12 cycles of the read hit
  bound.
* A read answered by a copy may wait for bursts of its port that go ahead of it on the R
  channel, which Interfaces allows, since bursts of different IDs return in any order. The
  copy_bypass run therefore counts its 10 cycles from the later of the read's AR and the last
  beat of any burst of the port that ends before the read's first beat.
* Behind a drain that does not end, or a read stream that does not pause, a request of the
  other direction goes only once it is past the cap, so its command comes more than
  16 x AGE_CAP cycles after its handshake. The refresh run's writes under the read stream hit an
  open row, so each then goes within 17 x AGE_CAP cycles of its B plus T_RTW, 4 cycles for each
  write of its round ahead of it and the 12 of the read hit bound, with the B taken as the
  latest time at which it entered the channel.

Not checked
-----------

* Whether the bytes that a read returns from one visit of a racing write are all old or all new.
  The model checks each byte on its own.
* Refresh placement is counted, not checked refresh by refresh. The refresh run fails when no
  refresh falls inside a write drain, when one is forced under mixed traffic, or when reads
  alone bring no forced refresh.
* Row-hit protection for queued writes is checked only in the two write_hits cases, for bank 8
  of one channel. The general check covers queued reads, in phases with no writes.
* The copy latency is checked only in copy_latency, with no other traffic, and in copy_bypass,
  with the port's own reads ahead of the copy.
* scan, ``test_mode`` and ``scan_out``, which the bench holds at zero.
* The fetch bound, the copy timing on ``fwd_`` and the other partition ports, which the top's
  bench cannot see.
* Lowering a timing value under traffic, which the contract allows to break a rule.
* The parts of the counterexample cases that lie inside the partition: the order of copies and
  releases on ``fwd_``, the covers of the swept coincidences at the intake and command issue,
  and the top's read credit count. The bench cannot see them, so a sweep passes on the AXI
  outcome alone.

Results
-------

All eighteen runs pass in the four-state simulator on the RTL of commit 7ed4fc9, and so do
smoke and queue_depth with both queues at 32 entries (run 020). The six runs added last fail on
the RTL of commit 119cdff, in both simulators:

============================ ==================================================================
run                          first failure on commit 119cdff
============================ ==================================================================
copy_bypass                  d 46 behind B's copy: wrong bytes in B's second beat, and C's
                             read accepted and never answered
copy_bypass, ``+cases=2``    d 48 behind four DRAM reads: wrong bytes in the fourth read's
                             second beat
status_reset, reset_apb      STATUS reads 1 while ``rst_mc_n`` is low, from about 100 cycles
                             after ``preset_n`` rises
depth 32 queue_depth, smoke  the first full-line write gets no B
age_cap                      none of the three requests served within 3,000 cycles
raised_values                every ACT of bank 7 126 cycles after its REFPB, the PRE after the
                             raised T_RAS 108 cycles after its ACT, the PRE after the raised
                             T_WR 95 cycles after its WR
least_values                 the WRs of a FIXED burst out of beat order at T_RCD 0, 1 and 2,
                             and at T_RAS 0 to 2, or 3 with two banks competing, a PRE after
                             each ACT and no RD
============================ ==================================================================

On the RTL of commit 7ed4fc9 the workload run measures 40.17 GB/s in the four-state simulator,
against 43.63 GB/s before the aged batches, part of which came from aged entries that were
never served. The refresh run failed at its default seed on one intermediate RTL (the top's
changes without the channel's), where the snapshot's registered load enable delays the first
copy after power-on by one pclk cycle: a read behind a write drain reached the DRAM 68 cycles
after its AR, before the age cap of 256, which the run's check forbids. The same RTL passed with
seeds 2 to 6, and the RTL of commit 119cdff failed the same way with ``preset_n`` released one
pclk cycle later, so that check depends on the run's phase. It passes on commit 7ed4fc9.

The write-data hold check, the age cap check and the second age order phase were added later
(see Partition survivors on the aged batches). All eighteen runs and both depth-32 runs pass
with them in the four-state simulator, and workload and counterexamples with ``+seed`` 2 to 4.
Workload grew from 10,633 to 12,008 cycles
and counterexamples from 26,181 to 27,431, so the twelve sign-off runs simulate 91,272 cycles
against 88,647. In the command's mutant model without a mutant, three passes in turns with the
previous bench took 17.4 to 19.8 s of CPU time together against 17.2 to 22.0 s, at a load
average of 6 to 7, so the difference is within the machine's noise.

The write_hits run fails on the RTL of commit 924df38 in both simulators, each case with its
own error, and passes on commit 31bfa38, which keys the hit-pending flag on the direction being
served:

============================ ==================================================================
case                         first failure on commit 924df38
============================ ==================================================================
against a refresh            PRE of bank 8 31 cycles after W1's WR, with W2 queued; W2's WR
                             193 cycles after its AW (42 on commit 31bfa38)
against a younger miss       M's PRE while the older hit H was queued; bank 8 took two PREs
                             and two ACTs between H's AW and M's WR
============================ ==================================================================

On commit 31bfa38 all nineteen runs pass in Verilator, write_hits also from random starts 1 to
3, and the workload run measures 40.17 GB/s in the four-state simulator.

The figures below are those of earlier versions of the bench and RTL.

Verilator's CPU time on a shared machine moves by about 10% from one pass to the next. Run one
after the other in the same minutes, the twelve runs took 31.9 s together against 35.3 s for
the previous bench, and the workload run alone took 3.3 to 3.7 s against 3.0 s. The workload
run measures 42.60 GB/s from the sign-off command's start of all ones and 43.63 GB/s in the
four-state simulator.

The read_priority cases were added later. On their own (``+test=read_priority``) they pass in
both simulators, simulate 2,143 cycles and took 0.7 to 1.1 s of Verilator CPU time, and their
two figures, 332 and 68 cycles, stay the same with ``+seed`` 1 to 5 and with random starts 1
to 3. The sign-off command allows twelve runs, so the counterexamples run ends with them,
where they read 334 and 67 cycles in the four-state simulator. The counterexamples run with
them passes in both simulators, and the other eleven runs are unchanged. On copies of the RTL
with survivors 5, 19 and 20 made by hand, the counterexamples run fails with them, as
described below.

The cases for the top's last survivors were added to smoke, workload and refresh (see Top
survivors below). All twelve runs pass with them in both simulators, and these three also pass
from random starts 1 and 2. They grew from 4,895, 9,949 and 9,496 cycles to 5,709, 10,543 and
11,893. In Verilator, run in turns with the previous bench on the shared machine, smoke took 2.4
to 2.5 s against 1.5 to 2.3 s, workload 3.7 to 4.7 s against 3.2 to 5.0 s, and refresh 4.3 to
6.8 s against 3.4 to 4.4 s. The twelve runs took 35.6 s together in one pass and the previous
bench 40.1 s in the next, at a load average of 14, so against the command's 40 s the machine's
load weighs more than these cases.

The cases for survivors 99, 104 and 105 were then reworked in workload and refresh, and the
rounds at AGE_CAP 9 moved (see Top survivors below). Both runs pass in the four-state simulator
and from random start 1. Workload grew from 10,516 to 10,633 cycles and refresh from 11,855 to
11,932 in Verilator (10,660 and 11,958 in the four-state simulator). The other ten runs are
unchanged and were run again in Verilator only. All twelve, run one after the other in the
command's mutant model without a mutant, took 38.2 s of CPU time together, and the previous
bench 36.0 s in the next pass. Repeated runs gave 4.6 to 4.8 s for workload against 3.5 to
4.7 s, and 4.1 to 6.0 s for refresh against 3.9 to 4.5 s, so the margin to the command's 40 s
is now under 2 s.

Mutant verdicts
~~~~~~~~~~~~~~~

The sign-off command's mutant check, run on the unchanged draws before and after the checks
above were added:

================================ ================ ================ ================ ================
draw                             bar              previous bench   this bench,      this bench,
                                                                   workload only    twelve runs
================================ ================ ================ ================ ================
``ersatz_dmc``, all modules      26 of 30         25               29               29
``ersatz_dmc``, control logic    14 of 20         14               14               14
``dmc_channel``, all modules     26 of 30         17               22               25
``dmc_channel``, control logic   14 of 20         13               16               18
================================ ================ ================ ================ ================

With the read_priority cases at the end of the counterexamples run (commit 750775c), the
partition's whole sign-off run catches 28 of 30 over all modules and 18 of 20 in control logic,
and passes. Its survivors are 7 and 8 over all modules and 101 and 102 in control logic. With
the cases first added for the top's own survivors, the command's mutant check on the top caught
98 and 109 of them and left 99, 104 and 105. With the reworked cases (commit 300a9ec) its check
catches 29 of 30 over all modules and 19 of 20 in control logic, and leaves only 19 and 93 (run
015). The partition's check on the same bench still catches 28 of 30 and 18 of 20, with the same
survivors, and the bench, coverage and gate-level checks of both levels pass on it.

The top's middle columns were taken on the RTL before the reorder buffer's return buses were
chained (commit 278fe8e). On the RTL of that commit, with this bench, the command's check on
the top passes at 29 of 30 and 14 of 20, with the same survivors. The partition's sign-off
configuration first ran only the workload run, so its draw was judged on that run alone, and
the directed cases at the end of the workload run were written for that reason. It now runs
all twelve, like the top's. With them the partition's draw catches 25 of 30 over all modules,
one short of the bar (one more is judged equivalent), and 18 of 20 in control logic. The
survivors were 5, 7, 8, 19 and 20 over all modules and 101 and 102 in control logic, before
the read_priority cases caught 5, 19 and 20.

Top survivors
~~~~~~~~~~~~~

The workload run's directed cases catch four of the previous five survivors of the top's draw:
the read-queue compare of entry 19 in channel 7 (the write behind a queued read), the write
credit count of channel 1's bank group 1 (the one-group drain), the age bit of read entry 14
against write entry 5 in channel 4, and bit 4 of write entry 10's line in channel 5 (both in
the age order phase). The last of these is caught because the third write of bank group 2 in
channel 5 happens to hold a write-buffer line with bit 4 set.

The draw then left the seven below. Cases were added to smoke, workload and refresh for the six
in control logic. The command's mutant check on that bench caught 98 and 109 and left 99, 104
and 105, because the copies made by hand to try those cases changed every entry of a queue or
bank group, and the command's mutants change one entry each (for 99 only the aged flag, not the
count behind it). The cases for 99, 104 and 105 were then reworked against the command's own
mutants. Each of the five in control logic that a case covers now fails its run in the
command's mutant model, and the sixth changes only an order that the contract leaves free. The
six are in the control draw, which met its bar with them.

=== ======================================================= ======================================
no. place and change                                        reason
=== ======================================================= ======================================
19  sync_reset.v:11, u_channel2 clk_dfi reset synchronizer  the flip-flops it clears are already
    output stuck at 1                                       low, see mutant 7 of the partition
                                                            below
93  free_list.v:84, reset value of reorder-buffer free      which AXI port takes a bank's last
    list 0's port turn inverted                             free slot first is free
98  bank_state.v:178, channel 6 bank 2's ACT count          caught by smoke
    decrement bit 1 inverted
99  read_queue.v:163, channel 4's age tick taken as 1 in    caught by refresh
    the aged flag of read entry 18
104 write_queue.v:148, channel 7's wait-entry compare       caught by workload
    inverted for write entry 4
105 request_intake.v:199, channel 5's bank group 1 select   caught by workload
    stuck at 1 in the payload load of write entry 5
109 write_queue.v:131, channel 4 write entry 14's age       caught by refresh
    bit 2 inverted
=== ======================================================= ======================================

"Caught" means that the run named failed in the command's mutant model, built from the command's
mutated netlist with Verilator and this bench as the command builds it and run with
``+signoff_mutant=N``, and passed in the same model without the mutant. Every run named also
passes in the four-state simulator. The command's whole mutant check on this bench (commit
300a9ec) catches all five and leaves only 19 and 93, in runs 015, 016 and 018.

* 93. The turn decides which port gets the last free slot of reorder-buffer bank 0
  when both ports want it in one cycle, and the change gives the first such turn after a reset
  to port 1. The other port's AR then waits for a slot. Interfaces states no order between the
  two ports' reads, and the R data and order per ID are the same either way, so no check can
  fail on it. Not tried.
* 98. The wait after a PRE of channel 6's bank 2 ends two cycles early or late, depending on
  T_RP, and at 17 an ACT follows its PRE by 15 cycles. No run had a row conflict in that bank.
  Smoke now ends with a row conflict in every bank of every channel, so that each ACT waits for
  T_RP alone. Caught: "DRAM channel 6: ACT bank 2 at cycle 5270 breaks T_RP: 15 cycles after
  cycle 5255, needs 17".
* 99. Read entry 18 of channel 4 is marked aged in the cycle after its count reaches 16, which
  is up to AGE_CAP - 1 cycles before its 17th tick. No read used that entry behind a drain.
  Refresh now sends seventeen reads to channel 4 behind a drain that does not end, at the reset
  AGE_CAP, which take entries 0 to 16, and 100 cycles later a pair from port 0 that takes
  entries 17 and 18. The first wave has issued by the time the pair is past the cap. The pair
  hits the row that the first wave opened, and the older read must be marked aged no later
  than the younger, so its RD must come first. Caught: "read of line 00086694 (channel 4 bank 9
  row 86 column 18) behind a write drain reached the DRAM at cycle 8104, not after the older
  read of line 0008668c (channel 4 bank 9 row 86 column 17) at cycle 8110" (8120 and 8124
  without it). The pair shows the change only when no tick falls between their arrivals, one
  cycle apart, which holds in this run and would fail at one of the 16 phases of the tick. The
  times against the cap do not show it, because the entry is still marked aged at least 15 x
  AGE_CAP cycles after it enters, and the first RD came 271 cycles after its AR against a cap
  of 256.
* 104. Write entry 4's wait on a read ends when another read issues, and not when its own
  does. The write behind a lone read in channel 7 now goes to bank 5, in bank group 1, whose
  part of the queue is empty, so it takes entry 4 and its wait never ends. Caught: "no WR to
  line 003b1527 (channel 7 bank 5 row 3b1 column 4) within 4352 cycles" (10 cycles after the
  RD without it, against 22).
* 105. Every write that enters channel 5 also loads the payload of write entry 5 while that
  entry is bank group 1's vacant one, which is then not offered in the next cycle. A group 1
  write that needs entry 5 as its group's last free entry in that cycle is dropped after its
  B. Workload now fills group 1 with four writes under a read stream, which starts a drain.
  The second write hits a row that a read opened and the others miss, so it drains first and
  entry 5 is the one left free. A write to group 2 and a fifth write to group 1 then enter
  back to back. Caught: "no WR to line 003c552d (channel 5 bank 5 row 3c5 column 5) within
  4352 cycles".
* 109. Bit 2 of write entry 14's age count flips in every cycle without a tick, so the entry
  is marked aged four ticks late when it enters an even number of cycles before a tick, and on
  time otherwise. The four rounds of the refresh run started at cycles 0, 9, 4 and 13 on a grid
  of 18, which meet only two places between the ticks of AGE_CAP 9. The reworked case for 99
  moved the counter's phase, and refresh then passed with the mutant. The rounds now start at
  0, 10, 2 and 12, four consecutive places modulo 9, so that at least one of them meets an even
  distance whatever the phase. Caught: "write 3 of round 1 under a read stream in channel 4
  reached the DRAM 200 cycles after its B (at most 183)" (at most 166 without the change). It
  was also caught with delays of 0 to 8 cycles added before the AGE_CAP write, and with
  ``+seed=2``.

Partition survivors
~~~~~~~~~~~~~~~~~~~

Each survivor below was first judged by the command on the workload run alone. With the
twelve runs, 6, 18, 29, 90 and 108 are caught as well. Where a note below says
"tried", the change was made on a scratch copy of the RTL in every channel and the run named
was seen to pass with it. Where it says "caught", the run named failed with the change and
passed without it, in Verilator and in the four-state simulator.

=== ============================= ================================== ==========================
no. place                         change                             reason
=== ============================= ================================== ==========================
5   write_queue.v:130             write entry 12 never held behind   caught by read_priority
                                  an older read of its line
6   request_intake.v:271          a released line number's bit 1     release order only, see
                                  inverted                           below
7   dfi_interface.v:81            ``dfi_cs_p0`` not reset            low before every
                                                                     partition reset
8   clock_gate.v:9                write-data clock gate always on    no rule for idle data
18  age_matrix.v:37               an age bit's clock gate enable     read entries 23 and 28
                                  inverted                           never meet in order
19  command_scheduler.v:272       read entry 9 left out of the       caught by read_priority
                                  aged-read flag
20  command_scheduler.v:376       read entry 13's urgency ignored    caught by read_priority
29  bank_state.v:116              tFAW slot 1 read as slot 3         refresh run only
90  command_scheduler.v:252       the aged-read flag held in reset   refresh run only
101 command_scheduler.v:332       refresh PRE only when forced       refresh run only
102 bank_state.v:236              bank 14's row register loaded on   smoke only
                                  every command but its own ACT
108 request_intake.v:199          write entry 11's payload load      three writes per group
                                  select inverted                    in the age order phase
=== ============================= ================================== ==========================

* 5. A write that enters behind a queued read of its line makes that read urgent, so the read
  goes first whenever it is ready. The hold only matters when the read is not ready and the
  write is, for example behind T_WTR. In read_priority the read waits out T_WTR 63, and a
  second read of the line makes the write due in the meantime. Caught: the write in entry 12
  issues first and the first read returns the write's bytes.
* 6. Not tried. We expect that the wrong line of a pair is released and its partner later in
  its place, so that every line is still freed once. A line would then be reused early only
  when the free list is nearly empty, and no run fills a write-buffer bank to that point.
* 7. The command's run starts from all ones and passes, so the flip-flop is low by the time
  the quiet checks begin, and after a reset in traffic no command has issued for 96 cycles
  when clk_dfi stops. The top's mutant 19, the output of the synchronizer that clears it held
  high, was tried in every channel and passes copy_latency from zeros, all ones and random
  starts. Tried again with read_priority and smoke: Verilator passes from zeros, all ones and
  random starts. The four-state simulator fails every run at the first quiet check, because
  ``dfi_cs_p0`` is still unknown when the partition reset begins. Of four two-state runs from
  random starts, the one with seed 3 fails because the flip-flop is left high. The contract
  states no rule for the DFI before the partition reset, so no run checks it earlier.
* 8. The gate changes ``dfi_wrdata`` and ``dfi_wrdata_mask`` only while ``dfi_wrdata_en`` is
  low. The interface document did not say that they hold there. It now does, and every run
  checks it (see the survivors on the aged batches below).
* 18. Entry 28 must be queued and older while entry 23 is taken again. The read queue only
  refills an entry about 25 cycles after its RD, by which time every later entry of the first
  fill has issued, so the two never meet in that order.
* 19 and 20. The aged-read and urgent-read flags only matter when writes would otherwise keep
  a read from issuing, and the entry must be the only aged or urgent read. read_priority builds
  both cases under a drain that does not end while they run. Caught: with entry 9 left out,
  the writes keep their class and the miss reached the DRAM 763 cycles after its AR, against a
  bound of 349 (332 without the change). With entry 13's urgency ignored, the read waited
  until it was past the cap, 245 to 246 cycles after the write's B against a bound of 75 (68
  without the change). At the end of the counterexamples run the same copies read 765 and 242
  cycles, and the copy of survivor 5 returned the write's bytes to the older read.
* 29 (slots 0 and 1), 90 and 101 were caught by hand by the refresh run, and 102 by smoke, on
  the previous bench. The partition's configuration does not run them. The read hit in bank
  14 at the end of the workload run does not show 102 in the command's run, and we have not
  found why.
* 108. The write queue's fourth entry of bank group 2 is taken only when four writes of the
  group wait together. The age order phase sends three, so that no drain starts.

Partition survivors on the aged batches
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the RTL of commit 7ed4fc9 the command drew the partition's mutants afresh. Its check on the
twelve runs caught 25 of 30 over all modules, one short of the bar (one more is proved
equivalent and two are set aside), and 17 of 20 in control logic. The hold check, the age cap
check and the second age order phase were added for the survivors below. The numbers are those
of this draw.

=== ============================= ================================== ==========================
no. place                         change                             now
=== ============================= ================================== ==========================
8   dfi_interface.v:81            ``dfi_cs_p0`` not reset            survives, as 7 above
9   clock_gate.v:9                write-data clock gate always on    caught by write_latency
13  bank_state.v:122              reset value of the read-to-write   survives, not tried
                                  counter 59 in place of 63
20  command_scheduler.v:272       read entry 9 left out of the       caught by counterexamples
                                  aged-read flag
29  age_matrix.v:37               read entry 16 never older than     caught by workload
                                  write entry 8
90  command_scheduler.v:252       the aged-read flag held in reset   caught by counterexamples
101 command_scheduler.v:338       refresh PRE only when forced       caught by workload (run 022)
102 bank_state.v:218              bank 14's row register loaded on   survives
                                  every command but its own ACT
=== ============================= ================================== ==========================

* 9. Every run now checks that ``dfi_wrdata`` and ``dfi_wrdata_mask`` hold while
  ``dfi_wrdata_en`` is low, and the command's check saw the change in write_latency:
  "dfi_wrdata or dfi_wrdata_mask changed while dfi_wrdata_en is low".
* 20 and 90. Since the aged batches, a read past the cap that is in the running batch keeps the
  writes' column commands out through the batch alone, so the aged-read flag matters only while
  such a read waits for a batch of writes to finish. The last read_priority case builds that
  wait, and the DRAM model fails any WR of a younger write from the time the read is surely past
  the cap until its RD. Caught, for 20: "WR bank 8 to line 002a02e8 (channel 0 bank 8 row 2a0
  column 29) at cycle 26713, a write 37 cycles after its AW, while the read of line 002a08c8
  (channel 0 bank 2 row 2a0 column 25) (AR cycle 26425) is past the age cap of 256 cycles",
  and 90 fails at the same cycle. Without the change the last such WR comes at cycle 26697, and
  the write of the batch at 26771.
* 29. In the first age order phase the stream's reads and the writes fall into separate
  batches, and a batch of reads keeps the writes from being picked against them. In the second
  phase they form one batch. With the bit stuck, write entry 8 counts as older than read entry
  16 while the reads between them count as older than the write, so no candidate is the oldest
  and the channel picks nothing more: "read not answered within 2000 cycles".
* 13. The counter counts the cycles since the last RD and stops at 63. From 59 it reaches 63
  four cycles after the release, long before the recovery lets the first WR issue, so we
  expect no output to change. Not tried.

With these checks the partition's check catches 28 of 30 over all modules and 18 of 20 in
control logic, and passes (survivors 8, 13, 101 and 102). The top's check, on its own draw
for the same RTL, passes at 27 of 30 and 17 of 20, against 26 of 30 and 17 of 20 with the
previous bench. The second age order phase also catches the top's mutant 4, the age bit of
read entry 14 against write entry 5 of channel 4 held at 0: "WR bank 8 to line 003a92ec
(channel 4 bank 8 row 3a9 column 29) at cycle 12523, but the oldest request in the channel is
the write of line 003a91e4 (channel 4 bank 4 row 3a9 column 28)". The top's survivors are now
7, 9 and 19 over all modules and 92, 108 and 109 in control logic.

On the RTL of commit 31bfa38 (run 022) the partition's check catches 28 of 30 and 19 of 20, and
passes. Mutant 101 is now caught by the second age order phase of the workload run: "DRAM
channel 4: WR bank 8 to line 003a92ec (channel 4 bank 8 row 3a9 column 29) at cycle 11642, but
the oldest request in the channel is the write of line 003a91e4 (channel 4 bank 4 row 3a9
column 28)". The survivors are 8 and 13 over all modules and 102 in control logic. The top's
check passes at 27 of 30 and 17 of 20 with the same survivors as before.

Running
-------

``make bench`` runs every test in the simulator, and ``make bench-NAME`` runs one, with logs in
build/bench/. These runs are four-state. ``BENCH_RANDOM_START=N`` runs them in two states, with
the design started from random values drawn with seed N. ``make bench-verilator`` builds the
bench as the sign-off command does and runs every test, printing each run's CPU seconds and
figures. A run passes when its last line is ``BENCH PASS``. The sign-off command allows all
runs together 40 s of CPU time, so a new run must stay short. tools/sim.mk holds the command
lines.

The queue depths are the macros ``DMC_WRITE_QUEUE_DEPTH`` and ``DMC_READ_QUEUE_DEPTH`` of
rtl/common/dmc_sizes.vh, which the bench reads too. ``make bench-depth32`` builds the design
and the bench with both at 32, the largest write-queue depth that the specification accepts,
and runs smoke and queue_depth (``make bench-depth32-NAME`` runs one, with logs in
build/bench/depth32/, and ``make bench-verilator-depth32`` runs both in Verilator). The
directed cases of workload, refresh and counterexamples that place requests in given queue
entries or fill a bank group's share are written for the depth of 16, so the depth-32 build
does not run them.

``BENCH_ARGS`` adds plusargs to every run. Those other than ``+test``, for diagnosis:

========== ==============================================================================
plusarg    effect
========== ==============================================================================
+seed=N    another random sequence
+errors=N  stop after N errors (20 by default)
+cases=M   counterexamples: run the cases whose bits are set in the hex mask M, with bit 0
           for ``copy_races_release`` and bit 9 for ``copy_with_read_issue``. copy_bypass:
           bit 0 for the sweep behind B's copy, bit 1 for the sweep behind four DRAM reads.
           write_hits: bit 0 for the case against a refresh, bit 1 for the younger miss
+trace=N   print every command that channel N's DRAM model decodes
========== ==============================================================================

The sign-off configuration's bench takes ``dmc_tb`` with the files of ``BENCH_SOURCES`` in
mk/bench.mk, after the RTL, and these plusargs::

  "+test=smoke", "+test=workload", "+test=reset_mc", "+test=reset_apb", "+test=apb_update",
  "+test=copy_latency", "+test=hazards", "+test=column_stream", "+test=bursts",
  "+test=refresh", "+test=write_latency", "+test=counterexamples"

The command takes twelve runs at most, so copy_bypass, status_reset, queue_depth, age_cap,
raised_values, least_values and write_hits run only from make (and in CI). The write_hits cases
are not added to counterexamples because the twelve runs are within 2 s of the command's 40 s
of CPU time. The reset_apb run starts with
the STATUS phase of status_reset.
