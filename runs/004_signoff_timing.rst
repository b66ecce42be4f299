004 Sign-off timing checks on the routed partition
==================================================

The sign-off command ran its timing groups (slack, electrical, clocks, sdc,
constrained, exceptions, parasitics, corners) on the routed partition of the
second RTL version. Slack, electrical, parasitics, corners and constrained
passed, with setup +91.3 ps and hold +3.7 ps over both modes and all three
corners. Three groups failed:

::

  FAIL  exceptions   2 of 3 items passed
        fail paths: 2 of 11 exceptions match no path in any mode:
        set_false_path at constraints/dmc_channel.func.sdc:66, ... shift.sdc:50
  FAIL  clocks       11 of 13 items passed
        fail slew/func/TT: 60.018 ps (at most 60), u_wrq.g_entry[4].entry_line[2]$_DFF_P_/CLK
  FAIL  sdc          19 of 20 items passed
        fail driver/func: clk_mc, rst_mc_n: driven by BUFx4_ASAP7_75t_R, and no
        [[timing.port]] gives its driver

Diagnosis and fixes:

- The false path to dfi_clk matched nothing at sign-off, whose timer sees no
  data path into the forwarded clock's port. The layout tool does time that
  path, and without the false path its hold repair would delay the
  forwarded clock. The false path now lives in the flow's reading of the
  constraints alone, and the SDC keeps only the DFI output budget on
  dfi_clk, which check_setup needs.
- The 39 registers behind one write-queue clock gate hung on a single BUFx4
  leaf buffer, which the flow adds behind every gate that drives registers
  directly. That buffer is now a BUFx12f.
- clk_mc and rst_mc_n had a driving cell in the SDC but no port entry in the
  configuration. Both now have one with the same driver.

The clock latency, skew and port-register items passed. Not run here: the
function, logic, layout and deck groups, which only a whole sign-off run
judges.
