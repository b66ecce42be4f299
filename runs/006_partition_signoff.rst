006 First whole sign-off run of the partition
=============================================

The sign-off command ran every check on the routed partition of run 005
(commit 19db793 for the configuration). Twenty-two checks passed, among them
bench, gatesim, coverage, equiv, slack at every corner and mode, clocks,
electrical, drc, lvs, power (5.64 mW on the workload) and ir. Five failed:

::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  N/A   macros       the layout holds no macro
  PASS  placement    4 of 4 items passed, 35 s
  PASS  size         2 of 2 items passed, 53 s
  FAIL  structure    5 of 6 items passed, 65 s
  PASS  grid         7 of 7 items passed, 67 s
  PASS  design       14 of 14 items passed, 76 s
  PASS  electrical   13 of 13 items passed, 314 s
  PASS  parasitics   3 of 3 items passed, 319 s
  PASS  slack        42 of 42 items passed, 326 s
  PASS  corners      11 of 11 items passed, 328 s
  ERROR rtl          0 of 1 items passed, 343 s
  PASS  lvs          7 of 7 items passed, 360 s
  PASS  equiv        5 of 5 items passed, 931 s
  FAIL  crossings    1 of 3 items passed, 938 s
  ERROR mutants      0 of 1 items passed, 977 s
  PASS  coverage     3 of 3 items passed, 1129 s
  PASS  routing      5 of 5 items passed, 1298 s
  PASS  bench        4 of 4 items passed, 1301 s
  PASS  gatesim      2 of 2 items passed, 1311 s
  PASS  drc          3 of 3 items passed, 1557 s
  PASS  power        3 of 3 items passed, 1568 s
  PASS  exceptions   3 of 3 items passed, 1581 s
  PASS  clocks       13 of 13 items passed, 1581 s
  PASS  constrained  19 of 19 items passed, 1581 s
  PASS  sdc          20 of 20 items passed, 1583 s
  PASS  ir           2 of 2 items passed, 1632 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  N/A   goals        no [[goal]] has a bound
  N/A   faults       no [[fault]] is listed for this run
  ERROR record       0 of 1 items passed, 0 s
  SIGNOFF FAIL dmc_channel (not signed off): 22 passed; failed: mutants, rtl, structure, crossings, record; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Diagnosis and fixes, all in the configuration and the design description,
none in the layout:

- rtl and mutants: the design description listed the RTL files from before
  the quiesce delay became a module of its own, so the RTL could not be
  elaborated. The file lists were written again from rtl/.
- structure: the eight DLLx1 lockup latches of the scan chains were not
  listed. They are now allowed by name (scan_lockup_*), with the reason.
- crossings: rst_mc_n was listed as a synchroniser. It reaches only the
  reset synchronizer's chain, which is the reset scheme, and is now listed
  so.
- record: runs/signoff.csv had no row. The next whole run is made with
  --record.

Not judged here: the DRC deck ran on 36 of the die's 96 windows, and 19,577
markers in 13 rules that stock blocks break too were not judged, as the
command notes. The partition's figures from this run: setup slack +65.7 ps,
hold slack +5.3 ps, 6,340.6 um2 of cells, 245,740 um of wire.
