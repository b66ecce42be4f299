005 Sign-off timing checks pass on the routed partition
=======================================================

After the fixes of run 004 the partition was built again from synthesis (on
the third RTL version, run 003's layout) and the same timing groups were
run. All eight passed:

::

  PASS  parasitics   3 of 3 items passed
  PASS  electrical   13 of 13 items passed
  PASS  slack        42 of 42 items passed
  PASS  corners      11 of 11 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  clocks       13 of 13 items passed
  PASS  constrained  19 of 19 items passed
  PASS  sdc          20 of 20 items passed
  SIGNOFF PARTIAL dmc_channel (not signed off): 8 passed

================================== =========== ===========
figure                             run 004     run 005
================================== =========== ===========
setup slack, func SS               +91.3 ps    +65.7 ps
hold slack, worst (func/shift FF)  +3.7 ps     +5.3 ps
clock latency (mean, SS)                       232 ps
clock skew                                     27.9 ps
port-register skew                             20.8 ps
worst clock slew (TT)              60.018 ps   32.5 ps
failed groups                      3           0
================================== =========== ===========

The mean clock arrival at SS is 230 ps for clk_mc and 232 ps for clk_dfi,
so both clocks land at the same insertion delay, within the specification's
300 ps for the inside of a partition. The flow's own timing (run 003) read
setup 11 ps worse than sign-off's, and hold at FF 0.4 ps better.

The project's own checks, on the final DEF with the sign-off extraction,
give the same picture:

::

  clock tree dmc_channel: largest leaf net 46 sinks (limit 128), 447 of 447 leaf nets driven by buffers
  SS       clk_mc         8394        231.3        252.5       21.3
  SS       clk_dfi         634        234.4        241.6        7.3
  hold cells dmc_channel: 1.21% of cell area (1023 hold buffers, 0 delay cells, 76.62 of 6340.55 um2), limit 8%: pass
  SLVT dmc_channel: 4.60% of cells (1758 of 38214), limit 32%: pass

Not run: the function, logic, layout and deck groups (DRC, LVS, IR drop,
power, equivalence and the rest), which only a whole sign-off run judges.
