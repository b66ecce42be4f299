018 Both levels rebuilt; run 017's top judged by the sign-off command
=====================================================================

The machine that held build/ was replaced, and build/ began empty. This run
rebuilds both levels from the committed files at commit adfc3b4 (make, 8
threads), runs the partition's whole sign-off run on its rebuilt layout, and
has the sign-off command judge the top's layout, which is run 017's, for the
first time. Times are UTC on 2026-12-21.

Rebuild
-------

::

  make DESIGN=dmc_channel TOOL_THREADS=8 final gds views    11:02 to 11:08
  make DESIGN=ersatz_dmc TOOL_THREADS=4 synth                11:02 to 11:07
  make DESIGN=ersatz_dmc TOOL_THREADS=8 final gds            11:09 to 12:06

The partition's figures are those of run 011 (the command's record check
below compares 16 of them within 2%). The top's flow report gives run
017's figures: +38.5 ps setup at SS, +6.3 ps hold at FF, 116,369 um2 at
62% utilization.

Partition: whole sign-off run
-----------------------------

``signoff run signoff/dmc_channel.toml -j 6``, 11:12 to 12:00, beside the
top's layout:

::

  SIGNOFF PASS dmc_channel: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels,
  goals, faults
  figures: synth_cells=33444 cell_area_um2=6340.6 power_mw=5.3798 setup_slack_ns=0.065733
  hold_slack_ns=0.005323 timed_endpoints=37526
  PASS  record       16 of 16 items passed
  PASS  mutants      28 of 30 (all), 18 of 20 (control); survivors 7, 8, 101, 102

Top: runs of the checks by groups
---------------------------------

A whole run of the top takes longer than a session (run 016). The checks
were therefore run in groups, each with --only and a folder of its own, side
by side on run 017's final database and GDS. The configuration now sets
patience = 4: the command's time-outs (60 minutes a tool session, 30 minutes
a strip of the routing rule pass) are shorter than the top's constraint
audit and rule pass need (run 016).

::

  folder     checks (--only)                                   cores  time
  func       lock size design structure bench equiv coverage    5      12:41 to 13:15
             rtl gatesim crossings mutants placement macros
             levels
  timing     parasitics electrical slack corners power ir       4      12:08 to 14:37, stopped
             clocks                                                    (see Clocks and IR)
  routing    routing                                           4      12:08 to 14:35
  early      --early build/ersatz_dmc/final.def (sdc,           2      13:22 to 14:09
             constrained, exceptions, placement)
  decks      lvs drc                                           6      14:37 to 15:16, stopped
                                                                       after lvs (drc too slow)
  drc        drc                                               10     15:16 to 16:23
  ir         ir grid                                           4      14:37 to 15:38

Verdicts on run 017's layout:

=============== ======== ==================================================================
check           verdict  note
=============== ======== ==================================================================
lock            pass     2 of 2
size            open     81,245 cells of the top's own against 54,000 (pending row)
design          pass     14 of 14
structure       pass     7 of 7; 8 constant outputs and 36 unread inputs, listed with reasons
bench           pass     16 of 16
equiv           pass     6 of 6, with scan_en and test_mode at 0
coverage        pass     3 of 3
placement       pass     4 of 4
crossings       pass     6 of 6; rst_mc_n into the partitions listed, not verified
rtl             pass     6 of 6
gatesim         pass     24 of 24 runs on the final netlist
macros          pass     15 of 15
mutants         pass     29 of 30 over all modules, 19 of 20 in control logic (survivors 19, 93)
levels          pass     1 of 1: the partition's whole run above, on this GDS and RTL
parasitics      pass     3 of 3
electrical      fail     13 of 14: every item of the design passes (every port has its
                         buffer); the 14th fails because the pending row of run 015's two
                         unbuffered ports now has nothing under it. The row is removed; the
                         check was not run again without it
slack           pass     42 of 42, both modes at SS, TT and FF
corners         pass     11 of 11
power           pass     4 of 4
routing         open     the rule pass ran out of its 120 minutes on the second strip (below)
lvs             pass     7 of 7; partitions traced to their pins, memories taken as LEF pins
drc             pass     3 of 3, on 383 of the die's 1,914 windows; 285,902 markers in 17 rules
                         that stock blocks break too, not judged by the command
ir              fail     4.12% on VDD and 4.10% on VSS against 2% (pending row; below)
grid            pass     7 of 7
sdc,            pass     early run on the final DEF (ideal clocks, no parasitics): 21 of 21,
constrained,             19 of 19 and 3 of 3; not judged with parasitics (tool rows, below)
exceptions
clocks          not      needs the constraint audits' findings (see Clocks and IR)
                judged
goals, record   not      judged at the end of a whole run
                judged
=============== ======== ==================================================================

The command's timing, worst slack of each session (read from the sessions'
facts, timing/MODE/CORNER/sta.tsv):

::

  mode   corner  setup ps  hold ps
  func   SS        +50.4    +19.8   setup at u_rob.u_return_0.head_ready$_DFF_P_/D
  func   TT       +181.2    +12.1
  func   FF       +215.1     +6.2   hold at u_wbuf.copy_flag[4]$_DFF_P_/SI
  shift  SS      +3607.7    +19.8
  shift  TT      +3952.7    +12.1
  shift  FF      +4149.8     +6.2
  max slew at SS: u_rob._22957_/A 309.5 ps against 320 ps (met)

Run 015's layout gave +60.8 ps and +6.1 ps in run 016. The flow's own
extraction gives this layout +38.5 ps and +6.3 ps (run 017).

Memory
------

The command lets its large steps run side by side only while their estimates
fit the machine, within one run; runs side by side do not see each other's
estimates. The first decks run (lvs and drc, 12:14) grew to 24 GB in the
command's own process while three other runs held about 19 GB, and the
kernel stopped it at 12:38 (out of memory); it gave no verdict. The audit
group, started at 12:08, was stopped at 12:41 to make room, in its third
timing session (see Constraints). The decks were started again at 14:37,
once the timing group had been stopped; lvs passed after 32 minutes, but the
DRC windows went at about two a minute on 6 cores, so that run was stopped
at 15:16 and drc was run alone on 10 cores.

Routing
-------

The rule pass cuts the die into strips of about 2.5 million shapes, wires
and macro obstructions together, and checks each with the router's checker
in a session of its own, with 30 minutes times patience for each. Its first
strip (x up to 60.2 um) took 2 minutes and reported 10 markers:

::

  Metal Spacing, Lef58SpacingEndOfLine, Lef58EolKeepOut (3)  M5  apb_pwdata[10]  x 52.992 to 53.016, y 211.76
  Lef58SpacingEndOfLine, Lef58EolKeepOut (3)                  M3  net33110        x 52.992 to 53.010, y 242.10
  Min Width                                                   M5  net41471        x 54.096 to 54.120, y 116.97

The command then checks markers again at two other tile sizes, since the
checker also reports false ones where a tile's edge parts a via from its
wire; it did not get there. The second strip (x 60.2 to 110.6 um, over the
west parts of u_channel0 and u_channel4) had not ended after 120 minutes
and was stopped by the command, as at 30 minutes in runs 015 and 016.

Not settled is why the second strip takes so long. What is known: the
partition's abstract keeps every shape that it blocks, 1,355,914 obstruction
rectangles (957,251 on M1, 202,271 on M2, 110,832 on M3, 47,943 on M4,
16,505 on M5, 3,281 on M6), so that the eight copies bring about 10.8
million obstruction shapes to the top, beside its 2.58 million shapes of its
own; the strips over the partitions hold mostly those. The first strip,
mostly the top's own cells and wires, is quick.

A probe outside the command (scratch files, not in the repository) ran the
router's checker over the second strip's box on the final DEF, read with the
kit's LEFs and the partition's abstract, 4 threads, the command's tile of 17
um: with the abstract's obstructions on M1 to M5 left out it ended in 110
seconds; with the abstract as built it had not ended after 25 minutes and
was stopped. Its markers are not the command's (it reads the wires from the
DEF, not as the command does) and are not counted here. An abstract with the
obstructions merged per layer would bring far fewer shapes; it changes what
the top's router sees over the partitions, and so the top's layout, and was
not tried in this run.

Clocks and IR
-------------

The command's clocks check reads each mode's constraint audit (which
registers sit at ports), so it waits for the audits, and in a run by groups
as in a whole run it comes after them. The timing group reached the shift SS
audit at 14:25, with ir not yet started, and was stopped at 14:37; ir and
grid were then run in a group of their own (ir below). clocks stays unjudged
on the top. The project's own clock check measures insertion and skew on the
same layout and parasitics (Own checks); the command's clock slew and port-
skew items are not covered by it.

The ir and grid group (14:37 to 15:38) passes grid, 7 of 7, and fails
ir, the first judgment of the top's static drop:

::

  FAIL  ir           0 of 2 items passed, 3655 s
        fail drop/VDD: 4.1151 % (at most 2), 28.8 mV at u_axi1.g_entry[3].data[110]$_DFF_P_ (323.325, 46.17)
        fail drop/VSS: 4.0963 % (at most 2), 28.7 mV at rebuffer40823 (323.217, 43.2)
        note: static, with ideal supplies: VDD over its 27 pin shapes on M9; VSS over its 27 pin shapes on M9

The command's node voltages (ir/VDD.voltage.csv), as the largest drop in
each box of 48 by 27 um, in mV, south at the bottom:

::

    y um  x: 0   48   96  144  192  240  288  336  384  432  480  528
     324     0    0    1    1    1    1    0    1    1    0    1    1
     297     0    0    1    3    3    1    1    1    1    0    1    1
     270     0    1    6    5    5    5    2    0    5    0    4    0
     243     0    1    0    6    6    0    3    0    0    0    0    0
     216     0    6    5    4    8   10   11    2    6    3    1    2
     189     0    6    3    6    6    3    6    6    6    6    1    6
     162     0    3    4   17    6    3    4    3    3   15    2    2
     135     0    7    5    7    6    5    3    3    6    7    4    2
     108     0    5    5    5    5    2    5    5    5    5    1    5
      81     1    3    3    4    4    2    8    2    1    1    1    1
      54     2    4    0   15   14    0   27    0    0    0    0    0
      27     2    4    6   16   15    5   29    0    5    0    4    0
       0     1    1    1   11   11    1   24    0    0    0    1    0

Every node over the top's 14 mV (13,844 of 2,156,670 on VDD, 13,348 on
VSS) lies in the columns of the 12-um channels between the partitions (x
185.9 to 197.9, 313.8 to 326.2 and 441.9 to 454.1 um): in the south row, and
in the band beside the register files, which stand in the same columns. The
top's grid has M6 straps only across the memory band and in the edge gaps
(flow/ersatz_dmc/pdn.tcl), so M7 reaches a channel's rows only through
those M6 straps and the M5 straps along the channel, up to about 40 um from
the nearest one. M6 straps across each channel would join its M5 straps to
the M7 straps above it; that is the planned fix, and it was not tried in
this run (it changes the top's grid and so its whole layout).

Constraints
-----------

The audit group (sdc, constrained, exceptions), started at 12:08, was in its
third timing session when it was stopped at 12:41 to leave memory for the
decks. Even alone it needs the six timing sessions (about 13 minutes each,
one at a time) and then one audit for each mode of over two hours each:
about six hours, and a whole run with the other checks about 8.5 hours. The
command's time-out for a tool session is 60 minutes, so before this run's
patience = 4 an audit of the routed top could not have passed in any run.

The command's early run on the final DEF (ideal clocks, no parasitics, the
partition's timing views) passes all three again, on run 017's layout:

::

  PASS  exceptions   3 of 3 items passed, 2826 s
        note: not proved here, and so in need of the project's proof or assertion: the multicycle
        paths, or false paths inside one clock, at constraints/ersatz_dmc.func.sdc:92 to 95
  PASS  constrained  19 of 19 items passed, 2832 s
        note: timed by set_max_delay alone, with no port budget: preset_n, rst_mc_n
  PASS  sdc          21 of 21 items passed, 2844 s
  figures: timed_endpoints=1.1533e+05 exceptions=22 excepted_endpoints=10084 max_delays_ns=11.111 multicycles=3

The multicycle pairs at lines 92 to 95 are those between clk_mc and each
forwarded DFI clock; the DFI launch check (Own checks) is their proof, and
passes on the rebuilt partition.

Own checks
----------

On both final layouts, with the command's netlists and parasitics (the
top's from the timing group's folder, the partition's from its whole run):

::

  hold cells dmc_channel: 1.21% of cell area (1023 hold buffers, 0 delay cells, 76.62 of 6340.55 um2), limit 8%: pass
  SLVT dmc_channel: 4.60% of cells (1758 of 38214), limit 32%: pass
  clk_mc insertion dmc_channel: 252.5 ps (SS), skew 21.3 ps; clk_dfi 241.6 ps, skew 10.8 ps (FF): pass
  scan shift dmc_channel: 0 of 8 chains lose or corrupt bits, 0 wrong of 2062 compared at 100 MHz, limit 0: pass
  hold cells ersatz_dmc: 8.51% of cell area (19087 hold buffers, 0 delay cells, 1549.96 of 18223.61 um2), limit 10%: pass
  SLVT ersatz_dmc: 12.44% of cells (16518 of 132784), limit 32%: pass
  SLVT whole block: 6.97% of cells (30582 of 438496, 8 partitions), limit 32%: pass
  clk_mc insertion ersatz_dmc: 515.0 ps (SS, u_channel4/u_banks.g_bank[13].row[9]$_DFF_P_/CLK), limit 595 ps: pass
  clk_mc skew ersatz_dmc: 94.1 ps (SS, per block), limit 100 ps: pass
  clk_dfi insertion ersatz_dmc: 504.1 ps (SS, u_channel4/u_dfi.dfi_wrdata[36]$_DFF_P_/CLK), limit 714 ps: pass
  clk_dfi skew ersatz_dmc: 10.8 ps (FF, per partition), limit 80 ps: pass
  scan shift ersatz_dmc: 0 of 73 chains lose or corrupt bits, 0 wrong of 122780 compared at 100 MHz, limit 0: pass
  reset states rtl: 0 of 46 control outputs unknown in 2000 clk_mc cycles after reset, limit 0: pass
  reset states netlist: 0 of 46 control outputs unknown in 2000 clk_mc cycles after reset, limit 0: pass
  dfi launch dmc_channel: 11 ports: PASS
  flat timing ersatz_dmc: worst setup slack 49.8 ps (func SS), worst hold slack 5.3 ps (func FF), limit 0 ps, 6 scenarios: pass

The clk_mc skew across the block, 94.1 ps, is 5.9 ps under its limit.

Not done
--------

* No whole run of the top ended, so the top has no verdict of its own and
  its figures were not recorded (runs/signoff.csv keeps the partition's).
* clocks is unjudged on the top; routing is unjudged beyond its first
  strip, whose markers were not checked at the other tile sizes.
* sdc, constrained and exceptions are judged only by the early run.

