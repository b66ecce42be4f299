022 Write hits held in the drain for want of reads; both levels laid out again
==============================================================================

Run 021's gate-level check failed at both levels because the scheduler
closed rows under queued write hits. This run mends the scheduler, adds a
bench run for the two cases, lays both levels out again and has the sign-off
command judge them: the partition by a whole run, the top by groups. Times
are UTC on 2026-12-23. Both levels were built at commit 5d3b2d1 (RTL of
commit 31bfa38), the partition on eight threads and the top on six, and the
partition again from an empty build folder with the same result (final DEF
and timing views byte for byte). The top's repair rounds and final stage
were run again at commit 8965f91 (Top, below); the partition's final DEF
did not change there.

Cause
-----

The hit-pending flag that holds an ordinary PRE back chose between write
hits and read hits on the WR_HIGH drain register alone. Writes are also
served when no read is waiting, and refreshes are placed there, but the
flag then counted read hits, of which there were none. A refresh that was
not forced, or a younger write miss, then closed a row under a queued
write hit. The flag now counts write hits under a drain and while writes
are the served class with one waiting (commit 31bfa38).

The new write_hits run holds a case for each path (Verification, Results)::

  commit 924df38  against a refresh: PRE of bank 8 at cycle 1623, 31 cycles
                  after W1's WR, closed row 2c0 while W2 was queued; W2's
                  WR came 193 cycles after its AW
                  against a younger miss: bank 8 got 2 PRE and 2 ACT
                  between H's AW and M's WR
  commit 31bfa38  both pass; W2's WR 42 cycles after its AW

On commit 31bfa38 all nineteen runs pass in the four-state simulator, smoke
and queue_depth with both queues at 32 entries, and workload and
write_hits from random starts 1 to 3. The workload run measures 40.17 GB/s
in the four-state simulator and 39.84 GB/s in the sign-off command's bench,
as before.

Top route
---------

With the partition's new views the top's detailed route stalled at 45 to
48 violations after three calls, all on M4 to M6 within 0.3 um of four pin
edges in the memory band: reorder-buffer bank 1's east half (x 281 um),
bank 2's west half (x 373 um) and both register files. The shorts paired
read-data nets of two banks, for example bank 1's ``rd_out[165]`` with bank
2's ``rd_out[28]``, on their way past the pins to the read mux. Global
routing had reported up to 133% of the tracks asked near (281.6, 131.1) um.
Taking out the wires of the nets in violation and routing again left 46
and 55; taking out every net with a pin within 2 um of a violation (757 to
1,081 nets) left 74 and 49.

The global router now reduces M4 to M6 by half within 5 um of every macro
pin edge at the top (``PIN_EDGE_ADJUSTMENT``, flow/ersatz_dmc/config.mk).
The second detailed route call then ends with none:

========================================= ================== ==================
stage (flow's extraction)                 run 021            run 022
========================================= ================== ==================
clock tree, setup at SS                   +13.1              -12.6
global route, after repair                +19.6              -86.9 (-443.0)
detailed route calls                      221, 0             905, 0
detailed route, setup at SS               +89.9              +59.9
slew violations after detailed route      27                 127
repair rounds                             +90.0, 1 slew      +61.9, none
final setup at SS / hold at FF            +90.0 / +9.2       +61.9 / +6.4
cell area, final (um2)                    120,606            120,565
========================================= ================== ==================

Partition
---------

``signoff run signoff/dmc_channel.toml -j 5 --record``::

  SIGNOFF PASS dmc_channel: 26 passed; not applicable: frozen, macros,
  antenna, rebuilt, levels, goals, faults, record
  figures: synth_cells=35910 cell_area_um2=6682.5 setup_slack_ns=0.075007
  hold_slack_ns=0.004103 power_mw=5.3148 bench_throughput_gbps=39.84
  mutants: 28 of 30 caught (93.3%), control 19 of 20 (95%)
  gatesim 24 of 24 items passed

The partition is signed off. runs/signoff.csv holds these figures.
Mutant 101 (the refresh's PRE only when forced), a survivor since run 020,
is now caught by the workload run's second age order phase.

Top
---

``signoff run signoff/ersatz_dmc.toml --only ...`` by groups. On the layout
of commit 5d3b2d1 (RTL, bench and function checks)::

  PASS  lock, design, rtl, bench, coverage, levels, structure, equiv
  PASS  gatesim (24 of 24)
  PASS  mutants (27 of 30, 17 of 20; survivors 7, 9, 19, 92, 108, 109)
  PASS  crossings, placement, lvs, grid, power (165.7 mW), parasitics,
        slack (+75.6 ps setup at SS, +1.9 ps hold at FF), corners,
        ir (1.93% on VDD, 1.57% on VSS), macros
  FAIL  electrical: 6 pins over at SS; worst u_channel0/test_mode
        0.4006 ns (at most 0.2974), rebuffer1373/A 0.401 ns (at most 0.32)
  OPEN  size (81,470 cells against 54,000), goals (39.84 GB/s against 115.0)

The slew misses lay on test_mode's nets into channels 0 and 1, behind two
INVx1 that the placement repair had put there. The flow holds test_mode at
0 by case analysis, and that leaves the nets behind it out of the limit
checks: its final report showed no violation. With test_mode free, the
flow reads the same six pins (400.6 ps at u_channel0/test_mode). The repair
rounds and the final report now free the held ports around the limit checks
and repair_design (commit 8965f91). The first round repaired both nets, and
the final layout reads +60.1 ps setup at SS and +6.4 ps hold at FF in the
flow, with no limit violation. The sign-off runs on this layout follow.

On the final layout of commit 8965f91::

  PASS  structure, equiv, crossings, placement, lvs, grid, macros (15 of 15)
  PASS  power (165.7 mW), parasitics, corners
  PASS  electrical (13 of 13)
  PASS  slack (42 of 42): +74.9 ps setup at SS, +3.6 ps hold at FF
  PASS  ir: 1.93% on VDD (13.5 mV), 1.57% on VSS (11.0 mV)
  PASS  gatesim (24 of 24), levels
  PASS  drc (402 of the die's 2,006 windows)
  PASS  routing (5 of 5)

The checks of the RTL and bench (lock, design, rtl, bench, coverage,
mutants, size, goals) were not run again, since the change touched neither.

The first drc run, on the layout of commit 5d3b2d1, was stopped when the
layout changed; routing had passed in it. A first run of the layout groups
was killed by the kernel for want of memory after about 13 minutes, with
five sign-off runs side by side, and was started again with fewer beside
it.

Not run or not ended
--------------------

The constraint audits of the routed top were tried again (``--only
sdc,constrained,exceptions,clocks -j 2``). The func SS audit's first pass
reached 5,736 of the 6,429 ports in 56 minutes, faster than in run 021, but
its second pass and the shift audit were still to come, which would not
have ended within the session. The run was stopped to free memory for the
other checks. Their 'tool:' rows stay. The top's whole run was not made.

Own checks (``make own-checks`` with the command's netlists and parasitics)
all pass on the final layout of commit 8965f91. On the layout of commit
5d3b2d1 they read the same but for flat setup (+74.6 ps):

================================ ==================== ===========
check                            run 022              limit
================================ ==================== ===========
clk_mc insertion, skew (top)     542.5 ps, 75.3 ps    595, 100
clk_dfi insertion, skew          518.5 ps, 13.4 ps    714, 80
hold cells, top                  7.19%                10%
hold cells, partition            1.58%                8%
SLVT, top / whole block          12.11% / 7.19%       32%
flat timing                      +74.5 ps / +4.1 ps   0
scan shift                       73 chains, 0 wrong   0
reset states                     0 of 46 unknown      0
================================ ==================== ===========
