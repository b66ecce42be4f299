017 Top's port buffers held through every repair
================================================

The sign-off command's electrical check found two input ports of the top's
run 015 layout, axi1_arid[0] and axi1_arid[4], that reach logic with no port
buffer between. This run finds where the buffers were lost, keeps every port
buffer of the top through the flow's timing repairs, and adds a setup margin
to the top's repair rounds on the routed database. Layouts by make, 8 threads
unless a row says otherwise; the partition's database came out identical in
each (its stages ran again where a script changed, and gave the same files).

Cause
-----

A look at the port nets of each saved stage (every net of a port, and the
cells on it) shows where a port lost its buffer. In run 015's final layout:

::

  axi1_arid[0] INPUT rebuffer23967 INVx3_ASAP7_75t_SL
  axi1_arid[0] INPUT u_rob.u_return_1._04791_ AO221x1_ASAP7_75t_L
  ...
  axi1_arid[4] INPUT u_rob.u_return_1._04315_ XNOR2x2_ASAP7_75t_R
  test_mode INPUT rebuffer1441 INVx1_ASAP7_75t_R

buffer_ports gives each of the 6,429 ports a buffer at detailed placement.
The setup repair that follows it there (SETUP_REPAIR_PASSES, top only)
removed 5,976 buffers, the port buffers among them, and hung their loads on
the port nets. The command does not name test_mode, which is held at 0 in
the functional mode; its inverter comes from repair_design.

Trial A: held at detailed placement only
----------------------------------------

The port nets and the cells on them were marked dont_touch for the setup
repair at detailed placement only (4 threads). That stage's database then
had every port buffered, but the clock tree stage's setup repair took two
others:

::

  apb_pwdata[5] INPUT rebuffer26263 INVx2_ASAP7_75t_R
  axi1_arid[3] INPUT u_rob.u_return_1._04319_ XNOR2x2_ASAP7_75t_R
  axi1_arid[3] INPUT u_axi1._09656_ AO32x1_ASAP7_75t_R

Fix
---

The top's own additions to the flow (its level script, read by every stage
of the top and by no stage of the partition) now wrap repair_timing: before
each call, the nets of the top's ports and the cells on them are marked
dont_touch, and after it they are freed. Every repair_timing of the top
(detailed placement, clock tree, global route, both repair rounds) holds
them:

::

  port nets kept out of repair_timing: 6429 nets, 6393 cells

At detailed placement, where the port buffers are new and not yet
legalized, the same call counts 12,735 cells on the port nets; why it
counts about twice the number of the later stages was not looked into.

With the ports held, the routed top (trial B) reached +1.6 ps setup at SS
and -2.6 ps hold at FF; the two repair rounds left +1.5 ps. The worst path
was inside u_axi0 (beat_pick[3] to out_data[137]), through a BUFx2 on a long
wire (206 ps), and no port was on it. The repair rounds on the routed
database repair setup only below zero, so they left it there. The top now
sets a setup margin for them (ECO_SETUP_MARGIN = 20 ps): a round also runs
while the worst SS slack is under the margin, and repairs setup up to it.
The partition sets none and its rounds are unchanged.

Figures
-------

Flow's own extraction, worst slack:

=============================== ============ ============ ============ =========================
stage                           run 015      trial A      run 017      note
                                setup SS ps  setup SS ps  setup SS ps
=============================== ============ ============ ============ =========================
detailed placement (WNS)        -277.2       -239.8       -239.8       ideal clocks
clock tree                      +35.5        +3.8         +60.8
global route                    -99.3        -41.4        -78.6
detailed route                  +56.3        -45.1        +1.6         hold -2.6 ps at FF (017)
first repair round              +55.0        +33.1        +7.6         3 slew misses (017)
second repair round, final      +55.1        +33.1        +38.5        0 limit misses
worst hold, final (FF)          +4.5         +6.3         +6.3
cell area, final (um2)          116,232      116,235      116,369
ports reaching logic unbuffered 2            2            0            besides test_mode and
                                                                       scan_en, held at 0
=============================== ============ ============ ============ =========================

Trial B (the fix without the margin) is run 017 up to its detailed route;
its rounds ended at +1.5 ps with 0 limit misses. In runs 017 and B,
scan_en too reaches an inverter that repair_design gives it at detailed
placement, as test_mode does.

Own checks on trial B's final layout (flow's extraction, final.spef):

::

  hold cells ersatz_dmc: 8.50% of cell area (19086 hold buffers, 0 delay cells, 1549.88 of 18223.54 um2), limit 10%: pass
  SLVT ersatz_dmc: 12.44% of cells (16517 of 132783), limit 32%: pass
  SLVT whole block: 6.97% of cells (30581 of 438495, 8 partitions), limit 32%: pass
  clk_mc insertion ersatz_dmc: 509.6 ps (SS, u_channel4/u_banks.g_bank[13].row[9]$_DFF_P_/CLK), limit 595 ps: pass
  clk_mc skew ersatz_dmc: 97.3 ps (SS, per block), limit 100 ps: pass
  clk_dfi insertion ersatz_dmc: 499.6 ps (SS, u_channel4/u_dfi.capture_data[48]$_DFF_P_/CLK), limit 714 ps: pass
  clk_dfi skew ersatz_dmc: 10.5 ps (FF, per partition), limit 80 ps: pass
  scan shift ersatz_dmc: 0 of 73 chains lose or corrupt bits, 0 wrong of 122780 compared at 100 MHz, limit 0: pass

Own checks on run 017's final layout (flow's extraction, final.spef, for
every corner; flat timing from the flow's final netlists of both levels):

::

  hold cells ersatz_dmc: 8.51% of cell area (19087 hold buffers, 0 delay cells, 1549.96 of 18223.61 um2), limit 10%: pass
  SLVT ersatz_dmc: 12.44% of cells (16518 of 132784), limit 32%: pass
  SLVT whole block: 6.97% of cells (30582 of 438496, 8 partitions), limit 32%: pass
  clk_mc insertion ersatz_dmc: 509.6 ps (SS, u_channel4/u_banks.g_bank[13].row[9]$_DFF_P_/CLK), limit 595 ps: pass
  clk_mc skew ersatz_dmc: 97.3 ps (SS, per block), limit 100 ps: pass
  clk_dfi insertion ersatz_dmc: 499.6 ps (SS, u_channel4/u_dfi.capture_data[48]$_DFF_P_/CLK), limit 714 ps: pass
  clk_dfi skew ersatz_dmc: 10.5 ps (FF, per partition), limit 80 ps: pass
  scan shift ersatz_dmc: 0 of 73 chains lose or corrupt bits, 0 wrong of 122780 compared at 100 MHz, limit 0: pass
  flat timing ersatz_dmc: worst setup slack 38.5 ps (func SS), worst hold slack 4.9 ps (func FF), limit 0 ps, 6 scenarios: pass

The four-state reset check and the DFI launch check read the synthesized
netlists and the partition's layout, which this run did not change, and were
not run again.

Not done
--------

No sign-off run has judged this layout: the top's whole run of this session
(run 016) ran on run 015's layout. The command's electrical, slack and clock
figures for this layout are therefore unknown; the flow's extraction gave
run 015 5.8 ps less setup slack than the command's. The clock skew across
the block, 97.3 ps on trial B with the flow's extraction, is 2.7 ps under
its limit.
