008 Second whole sign-off run of the partition
==============================================

The configuration fixes of run 006 were made and the whole sign-off command
ran again on the same routed partition (commit dd8c1ab), with --record, which
wrote runs/signoff.csv. Twenty-five checks passed and one failed:

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  N/A   macros       the layout holds no macro
  PASS  placement    4 of 4 items passed, 39 s
  PASS  size         2 of 2 items passed, 60 s
  PASS  structure    7 of 7 items passed, 68 s
  PASS  grid         7 of 7 items passed, 75 s
  PASS  design       14 of 14 items passed, 86 s
  PASS  lvs          7 of 7 items passed, 272 s
  PASS  bench        4 of 4 items passed, 311 s
  PASS  electrical   13 of 13 items passed, 314 s
  PASS  parasitics   3 of 3 items passed, 316 s
  PASS  slack        42 of 42 items passed, 318 s
  PASS  corners      11 of 11 items passed, 318 s
  PASS  equiv        5 of 5 items passed, 894 s
  PASS  crossings    3 of 3 items passed, 910 s
  PASS  coverage     3 of 3 items passed, 1664 s
  PASS  gatesim      2 of 2 items passed, 1970 s
  PASS  rtl          5 of 5 items passed, 1970 s
  PASS  routing      5 of 5 items passed, 2051 s
  PASS  exceptions   3 of 3 items passed, 2056 s
  PASS  clocks       13 of 13 items passed, 2057 s
  PASS  constrained  19 of 19 items passed, 2058 s
  PASS  sdc          20 of 20 items passed, 2061 s
  PASS  drc          3 of 3 items passed, 2152 s
  PASS  power        3 of 3 items passed, 2309 s
  FAIL  mutants      0 of 2 items passed, 2348 s
  PASS  ir           2 of 2 items passed, 2376 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  N/A   goals        no [[goal]] has a bound
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL dmc_channel (not signed off): 25 passed; failed: mutants; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The failing check:

::

  FAIL  mutants      0 of 2 items passed
        fail all: 53.333 % (at least 85), 16 of 30 caught (1 others proved equivalent)
        fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)

The partition is tested where it stands, by the top's bench, and its
mutants are drawn over the partition's own modules only. Most survivors
change when or in which order the scheduler issues (a bank's read-ready flag
stuck at 0, a tRTP compare one cycle short, the refresh PRE allowed over
queued hits, an aged read's class inverted) without breaking a DRAM rule or
a data check that the bench makes, and one changes only power (a clock gate
enable stuck at 1). They need better tests: latency and rate bounds that the
specification implies, and timing rules checked at their exact boundary.
The same bench caught enough of the top's own draw (run of the CI, mutants
2 of 2).

Figures of this run: setup slack +65.7 ps, hold slack +5.3 ps, power 5.64 mW
on the workload, static IR drop 0.36% (2.5 mV, limit 1%), 6,340.6 um2 of
cells, 245,739 um of wire. The DRC deck ran on 36 of 96 windows, and 19,577
markers in 13 rules that stock blocks also break were not judged.
