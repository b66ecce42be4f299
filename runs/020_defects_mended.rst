020 Defects mended in the RTL; both levels laid out again, the top not closed
============================================================================

Both levels were rebuilt at 8 and 6 threads from commits 06d4c88 (RTL,
bench and flow) and, for the top's repair rounds, the later commit of
flow/eco.tcl. Times are UTC on 2026-12-22.

Bench
-----

All eighteen runs pass in the four-state simulator on commit 7ed4fc9, and
smoke and queue_depth pass with both queues at 32 entries. The six runs
added for the defects fail on commit 119cdff (Verification, Results). The
sign-off command's lock, design, bench, coverage and mutant checks of the
top pass (mutants 2 of 2 items).

Partition
---------

``signoff run signoff/dmc_channel.toml -j 4`` on the new layout::

  SIGNOFF FAIL dmc_channel (not signed off): 25 passed; failed: mutants, record
  figures: bench_throughput_gbps=39.84 synth_cells=35946 cell_area_um2=6679.4
  setup_slack_ns=0.092068 hold_slack_ns=0.00579
  FAIL mutants  all: 25 of 30 caught (at least 85%); survivors 8, 9, 13, 20, 29, 90, 101, 102
  FAIL record   8 of 16 items: the figures moved with the RTL (cells 35,946 against 33,444)

The record file runs/signoff.csv still holds run 018's figures; it was not
rewritten, because the mutant check fails. The new survivors (13 and 9 of
the elapsed counters, 20 and 90 of the aged batches) need cases in the
bench; none was written.

Top
---

The first layout stopped in the repair round: the router left 10
violations beside a reorder-buffer memory at x 281 um after three calls, and
the extraction refused the shorts. With the wires of those nets taken out
(flow/eco.tcl), two more calls ended at none. Flow's extraction of the
final layout::

  ss setup -28.7 ps (TNS -41.0), tt +51.2, ff +62.2; hold +7.9 ps at FF
  120,470 um2, 62% utilization

Setup at SS misses by 28.7 ps, and the second repair round ended with 32
slew violations in the flow's own count. The top was not judged by the
sign-off command on this layout.

IR trial on run 019's netlist
-----------------------------

With the byte-enable register files' M5 straps at half the pitch (five
pairs), the sign-off command's ir check read 2.10% on VDD (14.7 mV) and
2.06% on VSS (14.4 mV), from 2.39% and 2.41%. A further trial outside the
flow with straps at 0.9 um read 14.1 mV on VDD. The macro's current enters
at one node at its centre, so most of the drop lies in the M5 straps
between it and the nearest M6 straps; denser M6 over the register files is
the next step, not tried.
