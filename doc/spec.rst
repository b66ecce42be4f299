Ersatz-DMC block specification
==============================

Ersatz-DMC is the hazard-checking scheduler of an eight-channel LPDDR5X controller, built in
ASAP7 for a 900 MHz command clock. Two AXI4 slave ports take reads and writes of 64-byte lines
from the system NoC. The top maps each line to a channel, bank and row, keeps write data in a
write buffer common to all channels, and returns read data in order per AXI ID through a reorder
buffer. Eight identical channel partitions queue the requests, resolve hazards between them,
schedule DRAM commands and drive one DFI 5 port each at a 1:2 frequency ratio.

The ports and registers of both levels, and every ordering outcome seen at them, are specified in
Interfaces. This note does not repeat them. The ordering rules were model-checked before
their RTL, and Protocol models records what the models settled.

Figures that rest on the macros' abstract, typical-only models (timing, power and IR drop) are
estimates, and are marked so where they appear.

Levels and units
----------------

========== ================= ================================ ===================== ============
level      module            instances                        planned cells         flip-flops
========== ================= ================================ ===================== ============
top        ``ersatz_dmc``    one                              18,000 of its own     about 11,000
partition  ``dmc_channel``   ``u_channel0`` to ``u_channel7`` 27,000 each           about 8,000
========== ================= ================================ ===================== ============

The partition is hardened once and placed eight times, with no parameter override. Channels 0 to
3 form the north row and 4 to 7 the south row, west to east. The south copies are mirrored about
the x axis, so every DFI edge faces the die edge. All cell counts are estimates until the first
synthesis.

====================== ===================== ========================================================
top instance           module                job
====================== ===================== ========================================================
``u_axi0``, ``u_axi1`` ``axi_slave_port``    AXI4 slave, bursts split into line visits, beats of a
                                             half line merged with their strobes, B in AW order
``u_map``              ``address_map``       line address to channel, bank group, bank, row and
                                             column
``u_wbuf``             ``write_buffer``      256 lines in four ``write_buffer_bank`` units, per-bank
                                             free lists, lines freed only on a channel's release
``u_rob``              ``reorder_buffer``    256 slots in four ``reorder_buffer_bank`` units, read
                                             data returned in order per port and ID
``u_regs``             ``apb_registers``     DRAM timing registers on pclk, copied to clk_mc by
                                             handshake
====================== ===================== ========================================================

================== ===================== =========================================================
channel instance   module                job
================== ===================== =========================================================
``u_intake``       ``request_intake``    request registers, read-queue and write-queue search
``u_rdq``          ``read_queue``        32 entries
``u_wrq``          ``write_queue``       ``WRITE_QUEUE_DEPTH`` entries, banked by bank group
``u_age``          ``age_matrix``        relative age of every read and write entry
``u_banks``        ``bank_state``        16 banks in four groups, open row and timers
``u_sched``        ``command_scheduler`` picks, age cap, watermarks, refresh, tFAW window
``u_wdata``        ``write_data_fifo``   fetched write data held for its DFI cycles
``u_dfi``          ``dfi_interface``     clk_mc to clk_dfi crossing, DFI phases, read capture
``u_clkdiv``       ``clock_divider``     divider, matched gate, scan bypass mux, clk_dfi reset
                                         synchronizer
================== ===================== =========================================================

Every macro and special cell stands behind a wrapper: ``sram_64x256``, ``regfile_128x64``,
``clock_gate`` (ICGx1, test enable on ``scan_en``), ``clock_mux``, ``sync_bit`` and
``sync_reset``. Queues and buffer banks carry clock gates.

Limits
------

The block is finished when both levels meet the limits below. They are the specification's and
none is relaxed. Setup uncertainty is 3% of each period and hold uncertainty 10 ps, and timing
carries 5% OCV derates.

=================================== =============================================================
limit                               value
=================================== =============================================================
setup                               met in func and shift at SS (0.63 V, 100 C)
hold                                met in func and shift at SS, TT and FF
clk_mc insertion delay              at most 595 ps
clk_mc skew across the block        at most 100 ps
clk_dfi insertion delay             at most 714 ps
clk_dfi skew                        at most 80 ps in each partition
hold buffers and delay cells        at most 8% of cell area in each partition and 10% at the
                                    top, reported per level
SLVT cells                          at most 32% of cells
static IR drop                      at most 3% of the supply per rail, split as 2% for the top
                                    and 1% for a partition
throughput                          at least 115.0 GB/s in the workload run
=================================== =============================================================

Port budgets in func mode:

====================== ========== =================== ========================== ==========================
ports                  level      clock               inputs                     outputs
====================== ========== =================== ========================== ==========================
``axi0_``, ``axi1_``   top        clk_mc              500 ps, least 30 ps        500 ps
``apb_``               top        pclk                5 ns                       5 ns
``dfi_``, ``dfiN_``    both       ``clk_dfi_out`` at  arrive 150 to 1,000 ps     valid 890 ps before the
                                  ``dfi_clk``         after the edge             next edge, held 60 ps
inner edge             partition  clk_mc              half the period (555 ps)   half the period (555 ps)
``scan_``              top        clk_mc, pclk (72)   30 ps                      30 ps
====================== ========== =================== ========================== ==========================

The top's scan pins carry no data in this mode. They get the whole period less 30 ps so that
they stay constrained, since the partitions' chains cross the top as feedthroughs of up to 500 um. Shift
mode times them at 100 MHz.

AXI and APB budgets count from the mean clock arrival at the port registers. DFI budgets count
from the forwarded clock at the ``dfi_clk`` pin. The inner-edge budget is derived under
`Port timing`_.

The architecture fixes two latencies:

* The oldest-ready pick over the 32 read entries and the chosen bank's state update complete in
  one clk_mc cycle.
* A read that hits a queued full-line write returns its first beat within 10 clk_mc cycles of
  its AR handshake, without contention.

The throughput goal of 115.0 GB/s equals the peak of 115.2 GB/s to within 0.2%. Refresh and
read-to-write turnaround keep a sustained workload below the peak, as `Throughput`_ works out.

The hand-off views are the top GDS, the partition abstract (LEF) and timing model (Liberty per
corner), the SDC for each mode, the pin orders that the flow writes, and the per-level
hold-buffer report. The Integration notes list where make builds each of them.

Clocks and modes
----------------

=============================== ===================================== ========== ==========================
clock (SDC name)                source                                period     setup / hold uncertainty
=============================== ===================================== ========== ==========================
``clk_mc``                      port ``clk_mc``, SoC DDR PLL          1.111 ns   33 / 10 ps
``clk_dfi`` (top: ``clk_dfi0``  divided by two in each partition      2.222 ns   67 / 10 ps
to ``clk_dfi7``)
``clk_dfi_out`` (top:           generated on ``dfi_clk`` (top:        2.222 ns   67 / 10 ps
``clk_dfi0_out`` and so on)     ``dfiN_clk``)
``pclk``                        port ``pclk``                         10 ns      300 / 10 ps
=============================== ===================================== ========== ==========================

clk_mc is the LPDDR5X command clock at 7,200 MT/s and clocks the top and every partition. pclk is
asynchronous to it. Each clk_dfi is synchronous to clk_mc and is timed against it in both
directions.

The divider is a flip-flop that toggles the enable of a clock gate, so the gate passes every
second clk_mc pulse. The generated clock is declared on the gate's output, because a generated
clock on the flip-flop's output stops the tree builder. clk_dfi is therefore high for 555 ps of
each 2,222 ps period, and only its rising edge is used. The clk_mc branch that feeds the crossing
registers leaves the divider site through an identical, always-enabled gate, so both clocks start
from one point with the same cell delay. In scan shift a clock mux puts clk_mc in place of the
divided clock.

====== ============= =========== ===================================================
mode   ``test_mode`` ``scan_en`` clocks
====== ============= =========== ===================================================
func   0             0           as in the table above
shift  1             1           every clock 10 ns, 300 ps setup and 10 ps hold
                                 uncertainty
====== ============= =========== ===================================================

Scheduling
----------

Each channel issues at most one command per clk_mc cycle and one column command (RD or WR) every
four cycles. The rules below decide which command goes. Every DRAM timing parameter comes from
the APB registers, and their names are those of the register table in Interfaces.

* First ready, then oldest. Among the entries whose next command may issue this cycle, a column
  command to an open row wins, and the oldest of those goes. This is the pick rule of
  *FR-FCFS, Row-Buffer Locality, and Page Policy Control* (below, the FR-FCFS note), section
  "FR-FCFS selection with bank states".
* Age cap. A read or write older than ``AGE_CAP`` x 16 cycles goes first, whatever its row state
  or the drain state, in the batches below. The cap is the aging guard of that section and of the FR-FCFS note's "Mini
  case study", and the timeout promotion of *High Performance Memory Access Scheduling Using
  Compute-Phase Prediction and Writeback-Refresh Overlap* (below, the writeback-refresh
  slides), section "Optimization: Other Techniques".
* Write drains. Writes wait in their queue until the count reaches ``WR_HIGH`` and then drain
  down to ``WR_LOW``. Reads and writes are kept in separate phases to save bus turnarounds, as in
  the writeback-refresh slides, section "Contribution 2: Writeback-Refresh Overlap".
* Drain when no read is waiting. Writes also drain when no read could issue. A read that is
  blocked by a queued write does not count as one that could.
* A write that a queued read waits on is due at once, drain or not. In a drain, a read that a
  queued write waits on is due at once. A due entry is free of the drain state but is otherwise
  picked first-ready, so behind hits to its own bank it waits for the age cap.
* A drain also starts when any bank group's part of the write queue is full, so a stream that
  stays in one bank group still drains.
* Refresh. A per-bank refresh falls due every ``T_REFIPB`` cycles and is placed inside a write
  drain, following "Contribution 2: Writeback-Refresh Overlap". A refresh postponed eight times
  is forced, in line with the force refresh of "Optimization: Other Techniques" and the hard
  refresh deadline of the FR-FCFS note, section "QoS + refresh-aware arbitration".
* tFAW. The last four ACT and REFPB times are kept, and a fifth waits for ``T_FAW``, as in the
  writeback-refresh slides, section "Optimization 3: Activate Throttling".
* Aged batches. Entries past the age cap are served in batches. A batch takes every queued
  entry that is past the cap once every entry of the previous batch has issued, and no entry
  joins it later. A bank with an aged row miss takes no column commands until the miss has its
  row, except from aged hits, which go first and hold the miss's PRE. For a miss of the batch
  only hits of the batch do so. While the batch holds entries of one direction, the other
  direction issues column commands only from the batch.
* An entry is marked aged on the 17th tick of a counter that ticks every ``AGE_CAP`` cycles (0
  counts as 1), so it is always past the cap and late by at most ``AGE_CAP`` cycles. It then
  issues within two batches. Each batch holds at most ``READ_QUEUE_DEPTH`` +
  ``WRITE_QUEUE_DEPTH`` entries, and each of them needs at most one row change (the largest of
  ``T_WR``, ``T_RTP`` and ``T_RAS``, then ``T_RP`` and ``T_RCD``) and one turnaround (``T_RTW`` or
  ``T_WTR``).
* Refresh count. One refresh falls due every ``T_REFIPB`` cycles from the release of reset and each
  REFPB pays one, the eight of the recovery included. The count runs from -8 to 8, and a refresh is
  forced at 8. Outside a drain no refresh is placed until one is forced.
* Row-hit protection. A registered hit-pending flag per bank blocks an ordinary PRE while queued
  hits to the open row remain. The flag counts hits of the current direction only: reads
  outside a drain and writes inside one, the drain when no read is waiting included. Only an
  entry past the age cap or a forced refresh overrides it.

The row-hit protection closes a hole in plain first-ready picking. Column commands can issue
only one cycle in four, so in the other three cycles a younger miss's PRE is often the oldest
command that may issue, and it would close a row that queued hits still need. Keeping the row
open for them is the open-page policy of the FR-FCFS note, and the writeback-refresh slides
note in "Optimization 3: Activate Throttling" that an early precharge buys nothing. Each row
closed early costs a PRE and an ACT, the page crossings that the *Multi-Port Memory Controller
(MPMC)* slides, slide "DRAM Characteristics", charge with power and bandwidth. The flag is
computed from the entries' registered row-hit bits, so it lags the queue by a cycle. A hit that
enters in the same cycle as a PRE's pick becomes a miss, which costs time and never order. The
lag after the last hit issues is hidden by ``T_RTP`` and ``T_WR``.

To fit the pick and the bank update in one cycle, each entry keeps a registered row-hit bit and
each bank a registered ready flag for each command kind. The pick is then an AND-OR over the age
matrix and a one-hot mux of four bank bits. A row-hit bit is set three cycles after its bank's
ACT or PRE, and the scheduler's hit flags follow a cycle later. The bank state therefore takes
``T_RCD`` and ``T_RP`` as at least 3 and ``T_RAS`` as at least 4, so that no bank takes a column
command, ACT or PRE while its queued entries still show the previous row state.

Write queue
~~~~~~~~~~~

``WRITE_QUEUE_DEPTH`` is the sizing parameter: 24 planned, 16 to 32 accepted, always a multiple of
four, because the queue is banked by bank group and each group holds a quarter of it. The first
synthesis gave 36,143 cells at 24 entries and 31,851 at 16, so each step of four entries moves
the partition by about 2,150 cells. We set the depth to 16, the size nearest 27,000 cells, with
``WR_HIGH`` at most 16.

A stream that stays in one bank group can hold at most ``WRITE_QUEUE_DEPTH`` / 4 writes, four at
the chosen depth, which is under the ``WR_HIGH`` reset value of 16. A drain therefore also starts
when any bank group's part of the queue is full.

Data paths and latencies
------------------------

Buffers
~~~~~~~

Bank k of both buffers serves only channels k and k+4, which lie north and south of it in the
same floorplan column. Line data therefore runs point to point, with at most a 3:1 mux before a
macro. Each bank has two ``fakeram7_64x256`` macros, one for each 32-byte half of a line. The
macro has no write mask, so the AXI port merges the beats of a half line with their strobes and
writes the macro once per half. Byte enables sit in two ``fakeregfile_128x64`` two-port macros,
the first for banks 0 and 1 and the second for banks 2 and 3.

Capacity against the queues of a bank's two channels:

* Write buffer. 64 lines against 2 x 24 = 48 write-queue entries, so 16 lines are spare for lines
  that the ports are still filling and lines whose WR has issued but whose fetch and release are
  still under way. A line stays allocated for about 2 x ``TPHY_WRLAT`` - 2 cycles after its WR,
  until its delayed fetch has returned and the release has reached the top (see the write-data
  loop below). In a drain that is up to (2 x ``TPHY_WRLAT`` - 2) / 4 lines per channel, rounded
  up, which is 5 at the reset value of 10 and 8 at 17.
  With both write queues full, the spare lines suffice up to a ``TPHY_WRLAT`` of 17. Above that,
  and at a depth of 32, the ports wait for a free line in long drains. No data is lost, because a
  port holds its W beats until it has a line.
* Reorder buffer. 64 slots against 2 x 32 = 64 read-queue entries, with no spare. A slot is held
  from allocation until its last R beat, so slots that wait for their turn on R reduce the reads
  that can be queued. The reorder buffer, not the read queue, then limits outstanding reads,
  and the AR channel waits.

Copy latency
~~~~~~~~~~~~

A read that hits a queued full-line write is answered from the write buffer. The budget counts
from the AR handshake:

===== ======================================================================
cycle step
===== ======================================================================
0     AR accepted and registered
1     address map, slot allocated in bank k
2     request crosses the spine to column k, one hop from any column
3     partition intake register and write-queue search
4     copy request leaves the partition on ``fwd_``
5     write-buffer bank read (estimate: 218 ps macro access)
6     line registered, written to the slot and offered to the return path
7     across the spine to the port, one hop
8     return register between the band and the port
9     first R beat valid
10    left for arbitration at the buffer bank and the R channel
===== ======================================================================

The return register of cycle 8 was added to shorten the top's placed paths (run 007), so the
measured copy latency is 9 cycles in every channel (``+test=copy_latency``).

The copy bypasses the reorder-buffer read when its slot is the first slot of its port's next burst in AR order.

Write-data loop
~~~~~~~~~~~~~~~

A WR's data is fetched from the write buffer into ``u_wdata`` and held there until its two DFI
cycles. At the top a fetch goes ahead of copies and AXI fills, and its first data beat reaches
the partition within the fetch bound F = 12 cycles. The worst fetch waits behind the three other
channels that use its byte-enable register file's read port, and the rest of the bound is room
for pipeline stages. The fastest fetch returns in f = 3 cycles (column register, macro read,
data register).

If the fetch started at WR issue, a line would sit in the FIFO for about 2 x ``TPHY_WRLAT``
cycles, and the FIFO depth would grow with the latency. Instead each fetch starts D cycles after
its WR:

   D = 2 x TPHY_WRLAT - F - M = 2 x TPHY_WRLAT - 16

The margin M = 4 covers the second half line (1 cycle), the FIFO write and the clk_dfi output
register (2), and one spare cycle. D is never negative for ``TPHY_WRLAT`` of 8 or more, which is
why 8 is the register's least value. At the top of its range (31) D is 46 cycles, so up to
46 / 4 = 12 fetches wait in the channel, each with its line number and a count.

A line is in the FIFO from its first half's arrival, no earlier than D + f after the WR, until
the clk_dfi side takes its second half, no later than 2 x ``TPHY_WRLAT`` + 2 after it. The
residence is therefore at most F + M + 2 - f = 15 cycles, whatever the latency. With at most one
WR every four cycles, at most 15 / 4 rounded up = 4 lines are present at once, and the FIFO holds
four lines of 512 data and 64 mask bits (2,304 flip-flops). This replaces the first estimate of
two lines. A drain then sustains one WR every four cycles at every ``TPHY_WRLAT`` from 8 to 31.

Throughput
----------

Each channel moves one 64-byte burst every four clk_mc cycles, so the DRAM side peaks at
8 x 64 B / 4.444 ns = 115.2 GB/s. The AXI side reaches the same figure only with both ports
reading and writing in every cycle, so the goal needs reads and writes balanced.

Turnaround sets the sustained figure. With the reset values, a drain moves ``WR_HIGH`` -
``WR_LOW`` = 8 writes, and a balanced channel alternates 8 reads with them. One round is then 16
bursts (64 cycles) plus the loss at each switch, 10 - 4 = 6 cycles for read to write
(``T_RTW``) and 11 - 4 = 7 for write to read (``T_WTR``). That is 64 / 77 = 83% of the peak, or
about 96 GB/s. A drain of 24 writes (``WR_HIGH`` 24 and ``WR_LOW`` 0 at the planned depth) gives
192 / 205 = 94%, or about 108 GB/s. Per-bank refresh
costs one command slot each ``T_REFIPB`` and keeps one bank of 16 closed for ``T_RFCPB``, which
matters little while other banks have work. Only traffic that keeps each channel in one
direction for long stretches comes near the goal. The workload run measures the figure, and a
shortfall stays listed in signoff/pending with its value.

Resets
------

The reset behaviour seen at the ports is in Interfaces, section Resets. Two of its figures
are derived here.

Quiesce
~~~~~~~

When ``rst_mc_n`` falls, the AXI readies drop at the next edge and each channel picks its last
command at that edge, but the internal reset and the divider stop wait 96 cycles. A WR that issued before the assertion has
already told the DRAM to take a burst at its write latency. If its data and mask were not driven,
the DRAM would write whatever the bus held into the bytes of the line, so the block keeps the
fetch path, the FIFO and the DFI running until every issued WR has sent its data and mask. Read
data of issued RDs that arrives meanwhile is taken and dropped.

The latest WR issues in the cycle after the assertion is seen, and its second DFI data cycle
ends at most 2 x ``TPHY_WRLAT`` + 4 = 66 cycles after it at the largest ``TPHY_WRLAT`` of 31,
67 after the assertion. The latest RD's data ends at most 2 x (``TRDDATA_EN`` + 8 + 2) = 82
cycles after it, 83 after the assertion, with the PHY's read latency of at most 8 clk_dfi
cycles. The quiesce is set to 96 cycles to cover both with margin, and ``rst_mc_n`` must be held low for at least 128 cycles.

The DFI phase-valid flip-flops (chip select, write-data enable, read-data enable) are cleared
asynchronously by the clk_dfi reset synchronizer. The divider is held in reset, so clk_dfi stops,
and a synchronous clear would never act. These flip-flops are left off the scan chains, because
ASAP7 has no scan flip-flop with an asynchronous clear.

Recovery
~~~~~~~~

The DRAM is not reset with clk_mc, so each channel leaves reset in a recovery sequence. With the
register reset values, the worst first request is one to bank 7, the last bank refreshed:

============================================================== ========= ==========
step                                                           cycles    ends at
============================================================== ========= ==========
clk_mc copy of the registers reloaded (8 pclk + 8 clk_mc)      80        80
wait for the largest of T_RAS, T_WR, T_RTP and T_RFCPB         126       206
PREA, then T_RP                                                17        223
eight REFPB, spaced by T_RRD and T_FAW (at 0, 5, 10, 15, 20,   35        258
25, 30 and 35)
T_RFCPB of bank 7                                              126       384
ACT, then T_RCD before the RD                                  17        401
============================================================== ========= ==========

A request is therefore served about 400 cycles after the release. A request to one of banks 8 to
15 has its ACT at about cycle 263.

Floorplan
---------

All figures here derive from the planning estimates and are replaced by the first synthesis.

Partition outline
~~~~~~~~~~~~~~~~~

The partition is a 3:2 rectangle at 58% starting utilization. From the planning estimate of
4,400 um2 of cells:

* core area 4,400 / 0.58 = 7,586 um2
* height (7,586 / 1.5) ^ 0.5 = 71.1 um, rounded up to 264 rows of 0.27 um = 71.28 um
* width 1.5 x 71.1 = 106.7 um, rounded to 1,982 sites of 0.054 um = 107.03 um
* utilization 4,400 / (107.03 x 71.28) = 57.7%

The cell area that the first synthesis reports replaces 4,400 um2 in this derivation, and the
outline is then fixed at RTL freeze.

The long outer edge carries the DFI pins and the long inner edge the top's interface, with the
clk_mc pin at its centre. The divider site is at the partition's centre. The clk_dfi logic and
the crossing registers sit along the DFI edge, the queues, age matrix and scheduler in the
middle, and the intake and data return along the inner edge. The two 256-bit data paths run
straight across the height on M3 and M5.

A third of the partition's M6 tracks is left free for the top's spine, in three horizontal bands
of about 7.9 um, one on the mid-height line and two placed symmetrically about it. The symmetry
lines the bands up in both rows, mirrored or not. The partition's own M6 straps stay out of the
bands.

Top outline
~~~~~~~~~~~

The top is about 510 by 265 um:

* width: west strip 45 + four partitions 4 x 107.03 + three channels 3 x 10 + margins 3.5 at the
  strip and 3.4 at the east edge = 510.0 um
* height: edge margins 2 x 2.9 + two partition rows 2 x 71.28 + channels between the rows and the
  band 2 x 10 + band 96.6 = 265.0 um
* band: a write-buffer macro row and a reorder-buffer macro row, 2 x 46.8 um, with 3.0 um between

The channels between partitions are 10 um, within the specification's 12 um. The 45-um west
strip holds the AXI and APB ports and their logic.

The planned outline did not route. Only M6 runs east and west over the memory rows, since the
macros block M1 to M4, and the partitions leave a third of their M6 to the top, so the spine's
horizontal wires need the lower layers in the gaps around the memory rows. Trials at placement
and global route (runs/, run 010) set the outline that the layout now uses:

* width: west strip 70 + four partitions 4 x 115.992 + three channels 3 x 12 + edge margin 6 =
  575.856 um, on the site grid
* height: edge margins 2 x 6 + two partition rows 2 x 77.76 + band 158.4 = 326.16 um
* band: two macro rows of 46.8 um with gaps of 21.6 um below, between and above them
* logic channel between the two macros of a bank: 40 um, so a column is 33.25 + 40 + 33.25 =
  106.5 um wide and the gaps between columns are 21.5 um

The port-facing registers of the two AXI ports and their whole read side (line entries, beat
registers, spare register and beat generator, about 5,000 cells) are held to the west strip by
a placement region. Left to itself, the placer set the read-data output registers up to 240 um
east of their ports. With only the output registers held, the line entries stood in the
memory band beside the reorder buffer, each beat ran out to the band and back, and the crowded
band channel led the router round detours of five times the pins' span (313 slew violations
after detailed routing, run 020; 27 with the read side held, run 021).

The band is divided into four columns, one under each pair of partitions on a pitch of
127.99 um. Column k holds write-buffer bank k above reorder-buffer bank k. The two
``fakeram7_64x256`` macros of a bank (33.25 x 46.8 um, pins on one long edge on M4) face each
other with their pins across the logic channel, which holds the column's two bank units. The
pins touch the macro's edge, and a via onto one needs its landing outside the macro, so the
mirrored west macro's east edge stands 24 nm past the placement grid, which puts an M5 track
12 nm inside it (run 012). The pins are 24 nm rectangles on every M4 track of the macro's own
grid, so each macro's origin lies on a multiple of 2.16 um, which puts every pin on a track
of the top (run 013). The gaps between columns carry the spine's drops, and the two ``fakeregfile_128x64`` macros (8.36 x
33.6 um) stand in the gaps between columns 0 and 1 and between 2 and 3.

The reorder buffer's four banks pass the return buses along as a chain from bank 3 to bank 0,
each adding its own half-line, so that no more than 512 return wires cross a column boundary.

Pins per edge
~~~~~~~~~~~~~

Counted from the port tables of Interfaces:

============== ======================================================================= ========
edge           ports                                                                   pins
============== ======================================================================= ========
partition,     ``dfi_``: clk 1, two command phases 2 x 26, wrdata_en 1, wrdata 256,    600
outer          mask 32, rddata_en 1, rddata 256, rddata_valid 1
partition,     clocks, reset and test 4, scan 16, ``req_`` 41, ``fetch_`` 7,           739
inner          ``wdat_`` 289, ``fwd_`` 14, ``rdat_`` 264, ``cfg_`` 104
top, west      two AXI ports 2 x 698, APB 81, clocks, resets and test 6, scan 146      1,629
top, north     ``dfi0_`` to ``dfi3_``, 4 x 600                                         2,400
top, south     ``dfi4_`` to ``dfi7_``, 4 x 600                                         2,400
top, east      none                                                                    0
============== ======================================================================= ========

The partition's pins are on M5. The outer edge takes its 600 pins at three tracks (0.144 um), a
span of 86 um, and the inner edge its 739 at two tracks (0.096 um), a span of 71 um. Each of the
top's DFI pins is placed at the x of its partition pin on M5, so the connection is a 2.9-um
stub. The west edge takes its 1,629 pins on M4 at two tracks (0.096 um), a span of 156 um of the
265, with port 0 in the north half, port 1 in the south half and APB, clocks and scan between
them.

Spine
~~~~~

ASAP7's M7 runs north and south, and the macros block M1 to M4, so M6 (pitch 0.064 um) is the
only east-west layer over the band. The spine's wires at the band's west end, where every column
is still to the east:

====================================================== ========= ===============================
wires                                                  count     layer and place
====================================================== ========= ===============================
write beats, two ports                                 about 600 M6 along the band
requests and credits, 8 x 41                           328       M6 along the band
copy of the timing registers, tapped at each column    104       M6 along the band
partition scan chains, 64 in and 64 out                128       M6 along the band
buffer allocation and release control                  about 100 M6 along the band
read beats, one port in each row                       2 x 270   reserved M6 bands over a row
====================================================== ========= ===============================

* Band: 10 + 96.6 + 10 = 116.6 um between the rows' inner edges is 1,821 tracks, for about
  1,260 wires (69%).
* Reserved bands: a third of 71.28 / 0.064 = 1,113 tracks is 371 tracks over each row, for 270
  read-beat wires (73%). They drop to the band on M7 at each column, about 17 um of M7 per drop.

Every spine path is one registered hop from any column to the west strip. The longest, to
column 3, is about 410 um of M6 at 11.9 ohm/um and 0.18 fF/um. With a repeater every 100 um
that is about 50 ps a segment at SS, about 200 ps in all, against about 960 ps of the period
left after uncertainty, skew and the registers. The top's global route and its placed timing at
SS replace these estimates.

Clock tree
----------

The partition's whole clk_mc tree starts at the divider site, behind the matched gate, so every
sink of both clocks, the crossing registers included, lands at the ordinary clk_mc insertion.
At the top the tree builder grows one clk_mc tree from the west port over the top's registers,
clock gates and the eight partition pins, and clocks each partition pin early by the internal
insertion that its timing view gives. The memories' clock pins leave clk_mc while the tree is
built. Each then gets a buffer of its own beside the nearest buffer one level above the register
leaves, fed from that buffer's input, so that it is clocked about one leaf buffer's delay ahead
of the registers around it.

=========================================== ========= =========
insertion at SS                             clk_mc    clk_dfi
=========================================== ========= =========
clk_mc port to partition pin (top's tree)   250 ps    250 ps
partition pin to divider site and its gate  100 ps    100 ps
site to sinks                               200 ps    200 ps
total                                       550 ps    550 ps
limit                                       595 ps    714 ps
margin                                      45 ps     164 ps
=========================================== ========= =========

================================================== =========
clk_mc skew share                                  budget
================================================== =========
macros' early branch at the top                    20 ps
between the partitions' clk_mc pins                30 ps
top's own tree                                     25 ps
partition's own tree                               25 ps
total                                              100 ps
================================================== =========

Within a partition clk_dfi sees its own tree (25 ps) and the mismatch between the two gates at
the site (about 10 ps), against 80 ps.

The macros' inputs need 50 ps of hold (an estimate from their typical-only model). Each bank's
macro clocks come from a branch about 20 ps ahead of the registers that drive them. With the
registers' clock-to-output delay, that meets the hold at FF through skew, and delay cells are
added only where placed timing shows a miss.

The clock tree stage moves the buffer of the ``dfi_clk`` port to the root of the divided clock,
at the test mux, so ``dfi_clk`` leads the DFI output registers by the whole clk_dfi tree of the
partition, for the reason given under DFI below.

Port timing
-----------

DFI
~~~

At 450 MHz the period is 2,222 ps and the setup uncertainty 67 ps.

* Outputs must reach the pin within 2,222 - 890 - 67 = 1,265 ps of the ``dfi_clk`` edge at its
  pin, and hold for 60 + 10 = 70 ps after it.
* Read data arrives at most 1,000 ps after the edge, which leaves 2,222 - 1,000 - 67 = 1,155 ps
  to the capture register, plus the capture clock's lag behind the pin.
* Read data arrives at least 150 ps after the edge, which leaves 150 - 10 = 140 ps of hold, less
  that lag.

The setup side has over a nanosecond to spare, so hold shapes the outputs. A register clocked
level with ``dfi_clk`` would change its output only its clock-to-output delay after the clock pin
at FF, well under 70 ps. We therefore take ``dfi_clk`` from the tree ahead of the output
registers, so that it runs ahead of them and every output path gains that advance without delay
cells. The inputs keep at least 140 ps less the advance for hold. The advance is set at the clock
tree stage, and delay cells make up any remainder within the 8% limit.

AXI and APB
~~~~~~~~~~~

Budgets count from the mean clock arrival at the port registers, and the NoC's registers are
clocked at the same arrival (the Integration notes state the figure).

* AXI inputs: 1,111 - 500 - 33 = 578 ps from the pin to the register, setup included.
* AXI outputs: 578 ps from the mean arrival to the pin, clock-to-output included.
* AXI input hold: the least input delay less the uncertainty, 30 - 10 = 20 ps, must cover the
  register's hold time and its clock's lateness behind the mean (at most half of the top's 25 ps
  tree skew). The input buffer and wire make up any remainder.
* APB: 10,000 - 5,000 - 300 = 4,700 ps each way.

Inner edge
~~~~~~~~~~

The top registers every inner-edge signal in the column next to the partition, within about
60 um of any inner-edge pin. Each side of the pin gets half the clk_mc period (555 ps), with a
least input delay of 30 ps, and the long spine hop stays inside the top.

Scan
----

Scan flip-flops are SDFHx1, which has only QN, so every chain inverts at each stage. The chains
are swapped in after the floorplan and stitched by location after the first global placement.
The scan ports stand in the RTL from the start, with ``scan_out`` driven low until stitching.

========== =============================================== ==================================
level      chains                                          scan port bits at the top
========== =============================================== ==================================
partition  eight, about 1,000 flip-flops each              8c + j for chain j of channel c
top        eight on clk_mc, about 1,400 each, one on pclk  64 to 71, and 72 for pclk
========== =============================================== ==================================

* A chain that passes from a clk_mc branch to a clk_dfi branch crosses a DLLx1 lockup latch.
* No chain ends on the first stage of a synchronizer.
* The DFI phase-valid flip-flops with asynchronous clear stay off the chains.
* Clock gates are held open in shift through their test enable on ``scan_en``, and ``scan_en``
  gets its own buffer tree.

Shift runs at 100 MHz, so the longest chain (about 1,400 flip-flops) loads in about 14 us.

Timing exceptions
~~~~~~~~~~~~~~~~~

The top's SDC holds one multicycle pair between clk_mc and each forwarded DFI clock
(``clk_dfiN_out``), because the partition's timing model starts and ends its DFI arcs at its
clk_mc pin. The pair is exact by the partition's structure: every ``dfi_`` output is driven
through buffers and inverters alone by a flip-flop of the divided clock (or of a gated branch of it), and every ``dfi_`` input is taken
by one, so data is launched and captured only on clk_dfi edges, which are every second
clk_mc edge. A script holds this on the partition's netlist (``make check-dfi-launch``). It
locates the divider from the RTL and traces every ``dfi_`` port bit through buffers and
inverters to its flip-flop, and that flip-flop's clock through clock buffers, inverters, clock
gates and the functional leg of the test clock mux to the divider's gate. Each flip-flop must
take the rising edge of clk_dfi. ``dfi_clk`` is left out, because the RTL assigns clk_dfi to
it, and the script checks only that it is clk_dfi without inversion. The phase flip-flops
behind ``dfi_cs_p0``, ``dfi_cs_p1``, ``dfi_wrdata_en`` and ``dfi_rddata_en`` are also cleared
asynchronously from the clk_dfi reset synchronizer, which the script reports and does not
judge. The script does not show that the divider's register toggles every cycle, which the
equivalence check with the RTL covers.

Power
-----

The block has one supply, at 0.7 V in the typical corner where power and IR drop are analysed.
The static drop limit of 3% per rail (21 mV) is split as 2% (14 mV) for the top and 1% (7 mV)
for a partition, because the drops of the two levels add. The top's grid uses M7 to M9, is fed at
feed points on its M9 straps, and joins the partitions' M6 straps over their area. The top's own
rows get M5 straps, and M6 straps at 10.8 um across the memory band and, in the partitions' rows,
across the west strip, the channels between the partitions and the east edge, clear of the
partitions and of their spine bands (run 019).

Loads at the top, until the workload runs measure them:

============================= ======= ============= ============ ===========
load                          count   each          total        current
============================= ======= ============= ============ ===========
``fakeram7_64x256``           16      3 mW          48 mW        69 mA
``fakeregfile_128x64``        2       1.5 mW        3 mW         4 mA
``dmc_channel``               8       10 mW         80 mW        114 mA
top's own cells and spine     1       25 mW         25 mW        36 mA
total                                               156 mW       223 mA
============================= ======= ============= ============ ===========

Every figure in this table is an estimate. The macro figures are the specification's. For a
partition we count about 8,000 flip-flops at about 1 uW each at 900 MHz (0.47 fF of clock pin,
about 0.6 fJ of internal energy a cycle and a share of the tree), which is 8 mW, plus about 2 mW
of logic switching. For the top we count about 11,000 flip-flops (11 mW), about 1,140 spine wires
of 72 fF switching a quarter of the cycles (9 mW) and 5 mW of other logic. The top's sign-off
command counts each copy of ``dmc_channel`` at the power of the partition's own sign-off run,
so the top's IR analysis carries all eight partition loads without a figure of our own.

Measured figures
----------------

The figures below replace the planned values above. Each names the run that made it (runs/).
The partition's come from its routed and extracted layout (run 003) and the sign-off timing run
(run 005), confirmed by the whole sign-off runs of its rebuilt layout (runs 011 and 018). The
top's come from run 019's final layout, with the sign-off command's parasitics and the
command's checks run by groups on it (run 019).

========================================== ======================= ===================================
figure                                     planned                 measured
========================================== ======================= ===================================
partition cells after synthesis            27,000                  33,444 (run 001)
partition cell area after synthesis        4,400 um2               5,144 um2 (run 001)
partition core                             107.03 x 71.28 um       114.9 x 76.7 um at 58.4% (run 001)
partition utilization after routing        under 75%               72% (run 003)
``WRITE_QUEUE_DEPTH``                      24                      16
top cells of its own                       18,000                  81,245 by the sign-off
                                                                   command's count (runs 015 and
                                                                   018, RTL of commit 278fe8e)
clk_mc insertion inside a partition        300 ps                  231 to 253 ps at SS (run 005)
clk_mc skew inside a partition             25 ps                   27.9 ps (run 005)
clk_dfi insertion and skew, partition      550 ps, 80 ps           234 to 242 ps, 11 ps (run 005)
hold buffers, partition                    under 8% of cell area   1.2% (run 003)
SLVT share, partition                      under 32%               4.6% (run 003)
partition setup and hold                   met                     +65.7 ps at SS, +5.3 ps at FF
                                                                   (run 005)
throughput, workload run                   115.0 GB/s              43.21 GB/s (testbench, workload,
                                                                   commit 278fe8e)
top setup and hold at SS, FF               met                     +64.7 ps at SS, +7.0 ps at FF by
                                                                   the sign-off command (run 019)
clk_mc insertion and skew across block     595 ps, 100 ps          505.0 ps, 79.8 ps (run 019)
hold buffers, top                          under 10% of cell area  9.33% (run 019)
top IR drop                                2%                      2.39% on VDD, 2.41% on VSS, at
                                                                   the byte enables' two register
                                                                   files (run 019)
========================================== ======================= ===================================

RTL freeze
----------

The RTL was frozen at commit 278fe8e (the chained return buses, run 010). A later RTL change
needs a reason from a report, a review or a failing test, and names it. Commits cbf3490 to
7ed4fc9 change it for defects that the bench's copy_bypass, status_reset, queue_depth,
age_cap, raised_values and least_values runs show (Verification, Checks): the copy bypass
after a launch, the write credits at a depth of 32, the age cap, the bank timers against raised
and least values, STATUS during a clk_mc reset, and the synchronized resets in synchronous
use. Commit 31bfa38 keys the hit-pending flag on the direction being served, for the defect
that the write_hits run shows and the workload run from random start states. The outlines stay
as they were:

============= ======================================= ===========================================
level         die                                     core
============= ======================================= ===========================================
partition     115.992 x 77.760 um, 3:2                114.912 x 76.680 um, 58.4% starting
                                                      utilization (run 001)
top           575.856 x 326.160 um                    the die less 0.54 um at each edge
============= ======================================= ===========================================

The top's outline is derived under `Top outline`_.

Open points
-----------

* By the estimate under `Throughput`_, the workload run will fall short of 115.0 GB/s unless
  each channel's traffic stays in one direction for long stretches.
* A stream in one bank group can fill only a quarter of the write queue, so a drain also starts
  when any bank group's part of the queue is full. Without that rule such a stream would never
  reach ``WR_HIGH`` at the reset values.
* The hit-pending flag of a bank counts queued hits of the current direction only: reads outside
  a drain and writes inside one, also when writes drain because no read is waiting. A read held
  behind the flag therefore still counts as waiting, and queued write hits never hold a read's
  PRE outside a drain. A miss that the flag holds back waits at most until it passes the age
  cap.
* The write-data FIFO needs four lines, not the two first estimated, which adds about 1,150
  flip-flops to each partition.
