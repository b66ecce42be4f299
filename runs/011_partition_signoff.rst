011 Whole sign-off run of the rebuilt partition
===============================================

The machine was replaced, so the partition was built again from a clean
checkout by make (commit 3e48c1d, the partition's RTL of run 008) and judged
by a whole sign-off run. The testbench, which holds the whole block, ran on
the top's RTL with the chained return buses, as later committed in
278fe8e. The rebuilt layout gave run 003's figures exactly (+54.7 ps setup
at SS and +4.9 ps hold at FF in the flow's report).

::

  PASS  placement    4 of 4 items passed, 38 s
  PASS  size         2 of 2 items passed, 55 s
  PASS  structure    7 of 7 items passed, 61 s
  PASS  design       14 of 14 items passed, 90 s
  PASS  lvs          7 of 7 items passed, 220 s
  PASS  equiv        5 of 5 items passed, 400 s
  PASS  bench        4 of 4 items passed, 547 s
  PASS  grid         7 of 7 items passed, 565 s
  PASS  crossings    3 of 3 items passed, 806 s
  PASS  rtl          5 of 5 items passed, 892 s
  PASS  electrical   13 of 13 items passed, 1521 s
  PASS  parasitics   3 of 3 items passed, 1524 s
  PASS  slack        42 of 42 items passed, 1532 s
  PASS  corners      11 of 11 items passed, 1534 s
  PASS  routing      5 of 5 items passed, 1578 s
  PASS  gatesim      2 of 2 items passed, 1998 s
  PASS  power        3 of 3 items passed, 2360 s
  PASS  coverage     3 of 3 items passed, 2532 s
  PASS  ir           2 of 2 items passed, 2890 s
  PASS  drc          3 of 3 items passed, 2905 s
  PASS  exceptions   3 of 3 items passed, 3011 s
  PASS  clocks       13 of 13 items passed, 3012 s
  PASS  constrained  19 of 19 items passed, 3012 s
  PASS  sdc          20 of 20 items passed, 3014 s
  OPEN  mutants      0 of 2 items passed, 3335 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF OPEN dmc_channel (not signed off): 26 passed; open: mutants

The run took 55 min 40 s with four jobs, beside the top's layout trials.

Figures: setup +65.7 ps at SS and hold +5.3 ps at FF in the functional mode,
+4,380 ps setup in shift mode, IR drop 0.36%, 5.64 mW, 0 router
violations, coverage 98.3% of lines and 97.8% of branches. The DRC deck ran
on 36 of the die's 96 windows, with 19,577 markers in 13 rules that stock
blocks break too, which the command does not judge.

Mutants: 17 of 30 caught over all modules (one more judged equivalent) and
13 of 20 in control logic, against 26 and 14 needed. The survivors include
mutant 4 (``command_scheduler.v:409``, bit 2 of a write entry's column
readiness), which Verification lists as caught by hand on a
scratch copy: the command's draw hits entry 32, not entry 0, so the hand
trial did not reproduce it.

Unchecked: after this run the GDS merge was changed to write no time
stamps. The rebuilt partition's DEF, netlist, LEF and Liberty views are
identical byte for byte to those judged here, and its GDS differs from the
judged one only by the stamps, which no check was run on again. The
partition was built once more from its floorplan after the flow's later
changes (the level settings for repair on global routes, the repair round
and open routing violations, and the layout hooks of commit b622a85): its
DEF, netlist, LEF and Liberty views were again identical, and its GDS
identical to the stamp-free merge.
