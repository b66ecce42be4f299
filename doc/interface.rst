Interfaces
==========

Ersatz-DMC takes reads and writes of 64-byte lines from two AXI4 slave ports and turns them into
LPDDR5X commands on eight DFI ports, one for each channel. This note gives what is seen at the
ports of both levels: the top (``ersatz_dmc``) and the channel partition (``dmc_channel``). It is
written to verify from. Every time is in clk_mc cycles (1.111 ns) unless it says otherwise.

Top ports
---------

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ======= =================================================================
port           dir   width   meaning
============== ===== ======= =================================================================
clk_mc         in    1       900 MHz command clock of the whole block
rst_mc_n       in    1       clk_mc domain reset, active low, asynchronous assertion
pclk           in    1       100 MHz APB clock, asynchronous to clk_mc
preset_n       in    1       pclk domain reset, active low, asynchronous assertion
test_mode      in    1       1 in scan shift; 0 in functional mode
scan_en        in    1       scan shift enable
scan_in        in    73      chain inputs: bit 8c+j is chain j of channel c, bits 64 to 71 the
                             top's clk_mc chains, bit 72 the top's pclk chain
scan_out       out   73      chain outputs, numbered as scan_in
============== ===== ======= =================================================================

Scan chains are stitched after placement. In the RTL ``scan_out`` is driven low.

AXI slave ports
~~~~~~~~~~~~~~~

Both ports (``axi0_`` and ``axi1_``) are AXI4 slaves on clk_mc with 256-bit data, 40-bit
addresses and 8-bit IDs. Each port has the signals below, named ``axi0_awid`` and so on.

======= ===== =============================================================
channel dir   signals and widths
======= ===== =============================================================
AW      in    awid 8, awaddr 40, awlen 8, awsize 3, awburst 2, awvalid 1
AW      out   awready 1
W       in    wdata 256, wstrb 32, wlast 1, wvalid 1
W       out   wready 1
B       out   bid 8, bresp 2, bvalid 1
B       in    bready 1
AR      in    arid 8, araddr 40, arlen 8, arsize 3, arburst 2, arvalid 1
AR      out   arready 1
R       out   rid 8, rdata 256, rresp 2, rlast 1, rvalid 1
R       in    rready 1
======= ===== =============================================================

AxLOCK, AxCACHE, AxPROT, AxQOS and AxREGION are not ports. Exclusive access is not supported.
BRESP and RRESP are always OKAY.

APB port
~~~~~~~~

``apb_psel``, ``apb_penable``, ``apb_pwrite`` (1), ``apb_paddr`` (12), ``apb_pwdata`` (32) in,
and ``apb_prdata`` (32), ``apb_pready``, ``apb_pslverr`` out, all on pclk.

DFI ports
~~~~~~~~~

Each channel c has a DFI port with the prefix ``dfiC_`` (``dfi0_`` to ``dfi7_``) and the signals
of the partition's ``dfi_`` port below. Channels 0 to 3 are on the north edge and 4 to 7 on the
south edge.

Address map
-----------

Only address bits 35 to 6 select a line. Bits 39 to 36 are ignored, so addresses that differ
only there alias to one line (64 GB in all). Bits 5 to 0 select the byte within the line.

============ ================================================
address bits field
============ ================================================
8:6          channel (0 to 7)
13:9         column: line within the 2 KB row (0 to 31)
15:14        bank group
17:16        bank within the group
35:18        row (18 bits)
============ ================================================

The bank number used on DFI and in the registers is ``{bank group, bank}`` (0 to 15).
Consecutive lines therefore go to consecutive channels, and each channel sees a sequential
stream as hits in one open row.

AXI behaviour
-------------

Bursts served
~~~~~~~~~~~~~

Every legal AXI4 burst is served: INCR of 1 to 256 beats, WRAP of 2, 4, 8 or 16 beats and FIXED
of 1 to 16 beats, at every size from 1 to 32 bytes, aligned or not. A burst that breaks the
AXI4 rules (a WRAP of another length, a size over 32 bytes, an INCR that crosses 4 KB) is not
checked and its outcome is undefined.

A burst is split into line visits. A visit is the longest run of consecutive beats that fall in
one line and, for writes, in one half line (32 bytes) that the visit has not left before. The
beats of a FIXED burst each form a visit of their own. A WRAP burst that returns to a line or
half line that it has already left starts a new visit there. Each write visit is one line
write with the bytes that its beats enable, and each read visit is one line read. Beats that
write the same byte within one visit keep the last beat's value.

Writes
~~~~~~

* W beats are accepted only after their burst's AW has been accepted (``wready`` stays low
  before that).
* A write visit is ordered when its request enters its channel, after its last beat is in the
  write buffer. The B response of a burst is sent after every visit of the burst is ordered.
* B responses of one port are returned in the order of their AW handshakes, whatever the IDs.
* A write visit with all 64 bytes enabled is a full-line write. Any other is partial, and the
  DRAM write masks the bytes that it does not enable.

Reads
~~~~~

* R data of one port is returned in AR order for each ID. Bursts of different IDs may return in
  any order, but the beats of one burst are never interleaved with another burst's beats.
* Each port's ID table holds 32 IDs with reads outstanding. An ID leaves the table when the
  last of its bursts starts to return, before that burst's beats have left the port. An AR whose
  ID is not in the table waits (``arready`` low) while the table is full. With ``rready`` held
  low, a port can therefore have reads outstanding for up to 36 IDs: 32 in the table and four
  whose last bursts are returning.
* ``rlast`` marks the last beat of each burst. The bytes of a beat that its size and address
  do not select are zero.

Ordering and hazards
~~~~~~~~~~~~~~~~~~~~

The order of requests to a line is their order of arrival at the channel's intake. Requests of
the two ports that reach one channel in the same cycle enter port 0's first, and within a port a
write visit enters ahead of a read visit of the same cycle. A port's write visits enter their
channel in W order. A read enters its channel 3 cycles after its AR handshake when that
channel's read queue has room.

=========================================================== ==================================
case (same line)                                            outcome
=========================================================== ==================================
read whose AR handshake follows the B handshake of a write  the read returns that write's bytes,
to the line (any port)                                      or a later write's
read after a full-line write that is still queued           data is copied from the write
                                                            buffer; the DRAM is not read
read after a partial write that is still queued             the read waits until that write has
                                                            been issued to the DRAM, then reads it
write after a read that is still queued                     the write waits until that read has
                                                            been issued to the DRAM
write after a write                                         the DRAM writes are issued in
                                                            arrival order
read and write whose AR and AW handshakes meet in one       the order is free: the read returns
cycle, or overlap before the write's B handshake            the old or the new bytes of each
                                                            visit
two writes of the two ports that overlap in time            the order is free; each line ends
                                                            with the bytes of one of them, byte
                                                            by byte in visit order of arrival
=========================================================== ==================================

A read that hits a queued full-line write returns its first R beat quickly: the beat can be
taken at the tenth clk_mc edge after the edge of the AR handshake at the latest, when no other
request uses the same channel, buffer bank or R channel.

Throughput
~~~~~~~~~~

Each channel issues at most one command per cycle and one 64-byte burst every four cycles. The
DRAM side peaks at 8 x 64 bytes / 4.444 ns = 115.2 GB/s, and so does the AXI side with both ports
reading and writing every cycle (4 x 32 bytes x 0.9 GHz). Refresh, read-to-write turnaround and
row misses keep a sustained workload below the peak.

APB registers
-------------

The registers hold the DRAM timing parameters in clk_mc cycles. Each register holds one field in
its low bits, and the other bits read as zero. An access to an address that is not in the table
completes with ``apb_pslverr`` high, writes nothing and reads zero. Every transfer takes one wait
state (``apb_pready`` rises in the second cycle of the access phase).

====== ============ ===== ======= ===================================================================
offset name         bits  reset   meaning
====== ============ ===== ======= ===================================================================
0x00   T_RCD        6     17      ACT to RD or WR, same bank
0x04   T_RP         6     17      PRE to ACT or REFPB, same bank; PREA to any ACT or REFPB
0x08   T_RAS        7     38      ACT to PRE, same bank
0x0C   T_RRD        4     5       ACT or REFPB to ACT or REFPB, any two banks
0x10   T_FAW        7     18      window that holds at most four ACT or REFPB commands
0x14   T_WR         7     31      WR to PRE, same bank
0x18   T_RTP        5     7       RD to PRE, same bank
0x1C   T_WTR        6     11      WR to RD, any banks
0x20   T_RTW        6     10      RD to WR, any banks
0x24   T_RFCPB      9     126     REFPB to ACT or REFPB of the same bank
0x28   T_REFIPB     12    439     interval at which one per-bank refresh falls due
0x2C   TPHY_WRLAT   5     10      DFI write latency in clk_dfi cycles (8 to 31)
0x30   TRDDATA_EN   5     8       DFI read enable latency in clk_dfi cycles (1 to 31)
0x34   WR_HIGH      5     16      write-queue count at which a write drain starts
0x38   WR_LOW       5     8       write-queue count at which a drain ends
0x3C   AGE_CAP      8     16      age cap in units of 16 cycles
0x40   STATUS       1     0       read only: 1 once the clk_mc copy holds the latest values
====== ============ ===== ======= ===================================================================

Column commands (RD and WR) to any banks are always at least four cycles apart (the burst
length). T_WTR counts from the WR command to the RD command, so it includes the DRAM's write
latency and burst. Values must satisfy T_RAS + T_RP >= the DRAM's row cycle time (tRC) and
WR_LOW < WR_HIGH <= the write-queue depth.

Every value that a field holds can be written. The hardware takes T_RCD and T_RP below 3 as 3,
T_RAS below 4 as 4 and AGE_CAP 0 as 1, and any other spacing between two commands below 2 cycles
as 2. T_REFIPB must be larger than the longest wait of a forced refresh, which is the largest
of T_RAS, T_WR and T_RTP, then T_RP and T_FAW, or the owed refreshes grow without bound.

A register write is copied to the clk_mc domain by a handshake. The copy takes at most 8 pclk
cycles and 8 clk_mc cycles after the APB access ends, and the whole set lands in one clk_mc
cycle. STATUS reads 1 at most 8 pclk and 8 clk_mc cycles after the access ends. A write to
STATUS completes without ``apb_pslverr`` and changes nothing. Every command issued after the copy
lands follows the new values, also where the command before it issued earlier: each interval
counts from the earlier command with the value in force now. Raising a value under traffic is
therefore safe, and lowering one shortens the intervals that are running to the new value.

Resets
------

rst_mc_n
~~~~~~~~

* The assertion is seen at the first clk_mc edge after ``rst_mc_n`` falls. From that edge every
  AXI ready and valid output is low. Commands already under way still reach DFI up to three
  cycles after that edge, each WR with its write data, and no command comes later.
* For 96 more cycles the block only finishes what it has issued to the DRAM: the write data of
  every issued WR is sent, and the read data of every issued RD is taken and dropped. Then the
  clk_mc logic and the divided clocks are reset. ``rst_mc_n`` must stay low for at least 128
  cycles. The 96 cycles cover the last write data at TPHY_WRLAT 31 (66 cycles after its WR) and
  the last read data at TRDDATA_EN 31 with the PHY's largest read latency (82 cycles).
* ``dfiC_clk`` stops low while the partition is reset. Its first rising edge comes after the
  release. No DFI command, write data enable or read data enable is driven from the moment the
  partition is reset to the first command of the recovery.
* Every queued or in-flight transaction is dropped, and the write and reorder buffers are empty
  after the release. No B or R response is ever sent for a transaction accepted before the reset.
* The APB registers keep their values. Their clk_mc copy stays valid through the 96 cycles, is
  invalid once the clk_mc logic is reset, and is reloaded after the release. STATUS reads 0
  while the copy is invalid and 1 once the reload has landed.
* After the release each channel recovers: it waits for the reloaded copy, then treats every
  bank as open and every timer as just started, waits the largest of T_RAS, T_WR, T_RTP and
  T_RFCPB, issues PREA, and then issues eight REFPB, one to each of banks 0 to 7, before it serves
  any request. With the reset values the first request is served about 400 cycles after the
  release. AXI transfers are accepted during the recovery and wait for it.
* The AXI ready outputs rise at most 8 cycles after ``rst_mc_n`` rises. An AW, W or AR valid in
  the first cycle after the release is accepted once ready rises, and served.
* ``rst_mc_n`` may fall again at any time after a release, also during the recovery, and
  ``dfi_clk`` may run in between.
* A clk_mc reset while ``preset_n`` is held low recovers only once ``preset_n`` has risen,
  because the recovery waits for the reloaded copy and the pclk side sends it only then.

preset_n
~~~~~~~~

* The APB registers return to their reset values, and ``apb_pready`` is low while ``preset_n``
  is low.
* The clk_mc copy keeps the last values that it received, so traffic goes on with them. STATUS
  reads 0 until the next register write has been copied. The reload after a clk_mc reset counts
  as such a copy.
* An APB access in the first pclk cycle after the release is served.

DRAM commands on DFI
--------------------

Each partition drives the DFI 5 signals below at a 1:2 ratio: one clk_dfi cycle (2.222 ns)
carries two command phases, phase 0 for the clk_mc cycle that starts with the clk_dfi edge and
phase 1 for the next. Each command is a decoded form of the LPDDR5X command in the block's own
encoding, and the PHY drives the CA bus from it.

================== ===== ====== ==============================================================
port               dir   width  meaning
================== ===== ====== ==============================================================
dfi_clk            out   1      forwarded clk_dfi, the timing reference of every ``dfi_`` pin
dfi_cs_p0          out   1      a command on phase 0
dfi_address_p0     out   25     the command word of phase 0
dfi_cs_p1          out   1      a command on phase 1
dfi_address_p1     out   25     the command word of phase 1
dfi_wrdata_en      out   1      write data in this clk_dfi cycle
dfi_wrdata         out   256    write data, 32 bytes
dfi_wrdata_mask    out   32     1 masks the byte (not written)
dfi_rddata_en      out   1      read data expected trddata_en cycles later
dfi_rddata         in    256    read data, 32 bytes
dfi_rddata_valid   in    1      read data valid
================== ===== ====== ==============================================================

The command word is ``{row or column [24:7], bank [6:3], command [2:0]}``. The column (line
within the row) uses bits 11 to 7 and bits 24 to 12 are zero. Fields that a command does not
use are zero.

====== ======= ==================================
code   command fields
====== ======= ==================================
1      ACT     bank, row
2      RD      bank, column
3      WR      bank, column
4      PRE     bank (an open bank only)
5      PREA    none
6      REFPB   bank (a closed bank only)
====== ======= ==================================

A RD or WR moves 64 bytes in two consecutive clk_dfi cycles, bytes 0 to 31 first. For a WR
issued in clk_dfi cycle n, ``dfi_wrdata_en`` is high in cycles n + TPHY_WRLAT and
n + TPHY_WRLAT + 1 with the data and mask. While ``dfi_wrdata_en`` is low, ``dfi_wrdata`` and
``dfi_wrdata_mask`` hold the last beat. For a RD issued in cycle n, ``dfi_rddata_en`` is high
in cycles n + TRDDATA_EN and n + TRDDATA_EN + 1. The PHY returns the data of each RD as two
consecutive cycles of ``dfi_rddata_valid``, in the order of the RDs, starting 1 to 8 clk_dfi
cycles after the first ``dfi_rddata_en`` cycle of that RD (the PHY's read latency). The
partition takes read data in every cycle and never holds it off.

The timing rules are those of the APB register table. A command's time is its clk_mc cycle. A
RD or WR goes only to an open bank, an ACT only to a closed one, a REFPB only to a closed bank
that has had T_RP since its PRE. At most eight per-bank refreshes are owed at any time: one falls
due every T_REFIPB cycles from the release of reset, and each REFPB pays one. REFPBs go to banks
0 to 15 in turn, starting from bank 8 after the eight of the recovery.

Partition ports
---------------

The partition's inner-edge ports are on clk_mc and carry the top's requests and the data that
goes with them. Each is driven from a register and taken into a register on the other side,
with at most one level of logic between, so the spine adds exactly one cycle each way.

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

clk_mc, rst_mc_n, test_mode and scan_en in; ``scan_in`` (8) in and ``scan_out`` (8) out.

Requests (req\_)
~~~~~~~~~~~~~~~~

================= ===== ===== ==============================================================
port              dir   width meaning
================= ===== ===== ==============================================================
req_valid         in    1     a request in this cycle
req_write         in    1     1 write, 0 read
req_full          in    1     write with all 64 bytes enabled
req_bank          in    4     bank (bank group in bits 3:2)
req_row           in    18    row
req_column        in    5     line within the row
req_tag           in    6     write: write-buffer line; read: reorder-buffer slot (in the
                              partition's buffer bank)
req_read_credit   out   1     one read-queue entry freed
req_write_credit  out   4     one write-queue entry of that bank group freed
================= ===== ===== ==============================================================

The top holds a credit counter for the read queue (32 entries) and for each bank group's share
of the write queue (WRITE_QUEUE_DEPTH / 4 entries). It sends a request only with a credit, so
the partition never refuses one. A read that is answered by a copy frees its credit at once.

Write data (fetch\_ and wdat\_)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================= ===== ===== ==============================================================
port              dir   width meaning
================= ===== ===== ==============================================================
fetch_valid       out   1     fetch a line for a WR
fetch_line        out   6     write-buffer line
wdat_valid        in    1     a half line of fetched data
wdat_data         in    256   32 bytes, bytes 0 to 31 of the line first
wdat_strobe       in    32    1 enables the byte
================= ===== ===== ==============================================================

The top returns each fetch as two consecutive ``wdat_valid`` cycles, in fetch order. The first
data beat reaches the partition's port at most 12 cycles after ``fetch_valid`` (the fetch bound),
whatever the other channels and the AXI ports do.

Copies and releases (fwd\_)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

================= ===== ===== ==============================================================
port              dir   width meaning
================= ===== ===== ==============================================================
fwd_valid         out   1     a copy or a release
fwd_release       out   1     1 release write-buffer line fwd_line; 0 copy it to slot fwd_slot
fwd_line          out   6     write-buffer line
fwd_slot          out   6     reorder-buffer slot
================= ===== ===== ==============================================================

The top acts on them in order. A read request that reaches the partition's port in cycle t and
hits a queued full-line write is answered by its copy in cycle t + 2 on ``fwd_``.

Read data (rdat\_)
~~~~~~~~~~~~~~~~~~

================= ===== ===== ==============================================================
port              dir   width meaning
================= ===== ===== ==============================================================
rdat_valid        out   1     a half line of read data
rdat_slot         out   6     reorder-buffer slot
rdat_half         out   1     0 bytes 0 to 31, 1 bytes 32 to 63
rdat_data         out   256   data
================= ===== ===== ==============================================================

The two halves of a line come at least two cycles apart, and the top must take them in every
cycle.

Timing parameters (cfg\_)
~~~~~~~~~~~~~~~~~~~~~~~~~

``cfg_valid`` and one input for each APB register field (``cfg_t_rcd`` to ``cfg_age_cap``, with
the widths of the register table), from the top's clk_mc copy. ``cfg_valid`` is low from reset
until the first copy lands.

DFI (dfi\_)
~~~~~~~~~~~

As in the table above, with ``dfi_clk`` as the partition's forwarded clock.
