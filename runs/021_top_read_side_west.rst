021 The ports' read side in the west strip; the top closes in the flow
=======================================================================

Run 020 left the top at -28.7 ps of setup at SS with 32 slew violations.
This run finds the cause in the detailed routes, holds the AXI ports' read
side to the west strip, lays the top out again from its placement, and has
the sign-off command judge it by groups. Both levels were rebuilt from a
clean build folder at commit fe680d7 (partition on eight threads, top on
six), and the top again with the change at commit 17e6826. Times are UTC on
2026-12-22.

Cause
-----

The rebuilt top reproduced run 020 stage by stage (-65.0 ps after the repair
on global routes, -37.6 ps and 313 slew violations after detailed routing).
The failing paths at global route ran from the ports' beat registers to
their R output registers in the west strip (u_axi1.beat_lanes[2] to
out_data[17]) and from the ports to the request arbiter. The report of
failing paths gave the beat path 352 um of wire for pins 158 um apart, with
451 ps in buffers and 365 ps in wire against 53 ps for the best wire. The
port's line entries, beat registers and spare register stood in the memory
band at x 190 to 300 um, beside the reorder buffer's landing registers, so
each beat ran from the beat registers out to the entries and back to the
strip.

After detailed routing the slew violations lay on nets in the same band
channel, with wires five to six times the span of their pins::

  u_rob.g_bank[1].u_bank._0139_   pins 38.9 x 4.3 um    wire 240.8 um   810.9 ps at SS
  _04904_ (landing_data_0[124])   pins 23.0 x 0.5 um    wire 127.5 um   584.8 ps
  u_axi1._02497_ (g_entry data)   pins 26.9 x 4.3 um    wire 119.1 um   488.4 ps

The west strip held 3,221 cells in 828 um2 of its 20,904 um2 of core.

Change
------

WEST_UNITS (flow/ersatz_dmc/config.mk) adds the read side of each port: the
line entries with their clock gates, the beat registers, the spare register,
the beat generator's registers, the burst queue and the entry valid bits. The
strip then holds 4,946 cells. The only wires between the band and the strip
on this side are the reorder buffer's landing registers to the line entries,
a register-to-register hop.

Figures
-------

Flow's extraction, worst setup at SS (TNS in brackets), and hold at FF:

========================================= ================== ==================
stage                                     run 020 (rebuilt)  run 021
========================================= ================== ==================
global placement                          -60.5              -87.7
detailed placement, ideal clocks          -312.6             -259.7
clock tree                                +52.1              +13.1
global route, before repair               -451.0 (-99,282)   -266.9 (-19,813)
global route                              -65.0 (-450.5)     +19.6
detailed route                            -37.6 (-69.6)      +89.9
slew violations after detailed route      313                27
first repair round                        -113.0 (run 020)   +90.0, 1 slew
final                                     -28.7 (run 020)    +90.0, hold +9.2
router violations, final                  0                  0
cell area, final (um2)                    120,470 (run 020)  120,606
========================================= ================== ==================

Global routing reports more gcell edges over their adjusted capacity (9,973
against about 1,250), all with free tracks; the detailed router needed two
calls for its first route (221 violations, then none).

Sign-off command
----------------

``signoff run signoff/ersatz_dmc.toml --only ...`` by groups on the final
layout::

  PASS  structure, equiv, crossings, lvs, placement, grid, parasitics,
        slack (42 of 42), corners
  PASS  electrical (13 of 13 items; its pending row is removed)
  PASS  ir: 1.92% on VDD (13.5 mV), 1.57% on VSS (its pending row is removed)

  PASS  power (169.3 mW), macros (15 of 15)
  PASS  drc (402 of the die's 2,006 windows)
  PASS  routing (its pending row is removed)
  PASS  lock, design, rtl, bench, coverage, mutants (27 of 30, 17 of 20)
  OPEN  size (81,360 cells against 54,000), goals (39.84 GB/s against 115.0)
  FAIL  gatesim: workload fails from random starts 1 to 3 and all ones

Sign-off timing: +110.8 ps of setup (func, SS) and +8.1 ps of hold (func,
FF); shift mode +3.76 ns and +8.1 ps.

Partition
---------

The partition's layout is run 020's, rebuilt on this machine. Its whole run
on the bench before and after commits e944b85 to 362dbc8, which add the
write-data hold check, the age cap check and the second age order phase::

  before: SIGNOFF FAIL dmc_channel: 25 passed; failed: mutants, record
          mutants 25 of 30 (85% needed)
  after:  SIGNOFF FAIL dmc_channel: 25 passed; failed: gatesim
          mutants 28 of 30, 18 of 20; record: 14 figures written (--record)
          fail synth/test=workload: fails from seed2, seed3, ones: ...
          WR bank 8 to line 003a92ec (channel 4 bank 8 row 3a9 column 29) at
          cycle 11669, but the oldest request in the channel is the write of
          line 003a91e4 (channel 4 bank 4 row 3a9 column 28)

The new phase fails from random start states on the RTL too (Verilator,
starts 2 and 3). A refresh that is not forced, placed while writes are
served outside a drain, closes the row under the channel's oldest write,
whose queued hit protects it only inside a drain (Verification, Results).
The run stays in the bench as it is and the RTL is unchanged, so gatesim
fails at both levels. runs/signoff.csv now holds this run's partition
figures (setup +92.1 ps, 35,946 cells).

Own checks (``make own-checks`` with the command's netlists and parasitics)
all pass:

================================ ==================== ===========
check                            run 021              limit
================================ ==================== ===========
clk_mc insertion, skew (top)     568.9 ps, 66.6 ps    595, 100
clk_dfi insertion, skew          559.4 ps, 8.2 ps     714, 80
hold cells, top                  8.33%                10%
hold cells, partition            1.37%                8%
SLVT, top / whole block          13.13% / 7.37%       32%
flat timing                      +84.6 ps / +5.8 ps   0
scan shift                       73 chains, 0 wrong   0
================================ ==================== ===========

Not run or not ended
--------------------

The constraint audits of the routed top were tried again with the sign-off
command's version 1.6d (``--only sdc,constrained,exceptions -j 2``, from
16:32). The func SS audit went through 1,585 of 6,429 ports in 33 minutes,
the rate of run 016, made a second pass over the ports and ended at 19:05.
Only then did the shift audit begin, so sdc, constrained, exceptions and
clocks could not end within this session, and the run was stopped. Their
'tool:' rows stay, with clocks added. The top's whole run was not made.

CI (``make ci``) passed in 13 minutes 51 seconds in a fresh clone with an
empty HOME on commit bcd562d.
