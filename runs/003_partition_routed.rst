003 Partition routed
====================

The placement of run 001 went through the clock tree of run 002, global
routing, detailed routing, the ECO stage and fillers. Setup is timed at SS
and hold at SS, TT and FF, on estimated wires before detailed routing and on
extracted wires after it.

=============================== ========= ========= ========= =========
stage                           setup SS  hold SS   hold TT   hold FF
=============================== ========= ========= ========= =========
clock tree, repaired            +45.8     +5.8      +5.8      +5.3
global route, before repair     +8.2      -2.0      -2.0      -3.6
global route, repaired          +40.9     +9.5      +9.6      +7.7
detailed route, extracted       +54.7     +7.8      +8.6      +4.9
=============================== ========= ========= ========= =========

All figures are in ps. TNS is 0 from the repaired global route on.

- Global routing ended with no overflow. One gcell on M4 or M6 near the
  scheduler was at its adjusted capacity (15 of 15 tracks).
- Detailed routing reached 0 violations in its fifth iteration.
- The ECO stage found no setup, hold or slew miss and changed nothing.
- The clock tree reached 237 to 247 ps by the tree builder's estimate, with
  10 ps of skew.
- 1,023 hold buffers (76.6 um2, 1.2% of cell area): 331 after the tree and
  692 after global routing. SLVT cells are 4.6% of the cells.
- 38,214 cells (no fillers or taps) with 6,340.6 um2, 72% of the core.

Setup gains 14 ps from global to detailed routing, as the estimate is
pessimistic on the short wires of this partition. Hold at FF loses 3 ps,
which the 5 ps margin of the earlier stages covers.

Earlier builds of the same flow on the two older RTL versions ended at
+72.8 ps setup and +3.9 ps hold at FF, with 1,752 hold buffers.
