016 The top's whole sign-off run to its end
===========================================

Run 015's whole sign-off run of the top was stopped after 4 hours 10 minutes,
in its constraint audits. This run is a whole run of the same layout (run
015's final database and GDS, unchanged in build/), started at commit
21d9fb2 with --record, 12 cores, and nothing else from the sign-off command
running beside it. Before it, the pending rows of the checks that run 015 had
not reached were removed, since a row under which nothing fails fails itself.

Timeline
--------

The command ran its heavy sessions one at a time. Times are from the start
(05:32 UTC):

::

  0:00 to 0:35   lock, size, design, structure, bench, equiv, coverage, placement, rtl, gatesim,
                 crossings, grid, mutants
  0:35 to 1:48   lvs (passed at 1:18), drc (passed at 1:43), the extraction for the timing sessions
  0:24 to 1:42   routing: rule pass, first strip 3 minutes, second strip stopped at its 30 minutes
  1:48 to 3:18   six timing sessions (func and shift at SS, TT, FF), about 12 minutes each
  3:18 to 3:29   parasitics, electrical, slack and corners judged; power
  3:29 to 4:22   constraint audit of func SS, one session on one thread: its 43,895 data pins
                 and 19,283 constraints first, then the ports: 1,674 of 6,429 by 4:21

The run was stopped at 4:22 (09:54 UTC). At about 50 ports a minute the func
SS audit had some 95 minutes to go, and the shift SS audit, the static drop
analyses of VDD and VSS and the checks after them were still to come: about
four more hours, past the end of the session. So the run did not end, wrote
no report.json and recorded no figures (--record writes them at the end).
The audit's time goes into the parasitics: the same audits in an early run
of the same final layout (DEF, no parasitics, ideal clocks) took 12 minutes
for each mode, and the whole of it is in the section Constraints below.

Verdicts
--------

=============== ======== ==================================================================
check           verdict  note
=============== ======== ==================================================================
lock            pass     2 of 2 items
size            open     81,245 cells of the top's own against 54,000 (pending row)
design          pass     14 of 14
structure       pass     7 of 7; 8 constant outputs and 36 unread inputs, listed with reasons
bench           pass     16 of 16
equiv           pass     6 of 6, with scan_en and test_mode at 0
coverage        pass     3 of 3
placement       pass     4 of 4
rtl             pass     6 of 6
gatesim         pass     24 of 24 runs on the final netlist
crossings       pass     6 of 6; rst_mc_n into the partitions listed, not verified
grid            pass     7 of 7
mutants         pass     29 of 30 over all modules, 19 of 20 in control logic (survivors 19, 93)
lvs             pass     7 of 7; partitions traced to their pins, memories taken as LEF pins
routing         open     4 of 5; the rule pass timed out on its second strip (pending row)
drc             pass     3 of 3, on 383 of the die's 1,914 windows
parasitics      pass     3 of 3
electrical      open     12 of 13; axi1_arid[0] and axi1_arid[4] without port buffer (pending)
slack           pass     42 of 42, both modes at SS, TT and FF
corners         pass     11 of 11
power           pass     4 of 4
rebuilt, frozen n/a      no rebuilt view, nothing frozen
antenna         n/a      the kit has no antenna rules
sdc,            not      in the constraint audit when the run was stopped
constrained,    judged
exceptions
ir, macros,     not      after the audit; judged in a run of their own (below)
clocks, levels  judged
goals, record   not      judged at the end of a whole run
                judged
=============== ======== ==================================================================

No check failed outside its pending row: every failure of this run is
listed there with its figure.

The command's timing, worst slack of each session, is the same as in run
015 (the same layout and parasitics):

::

  mode   corner  setup ps  hold ps
  func   SS        +60.8    +13.6   worst setup at u_rob.u_return_1.id_match[19]$_DFF_P_/D
  func   TT       +200.1    +11.9
  func   FF       +229.1     +6.1
  shift  SS      +3522.2    +13.6
  shift  TT      +3902.0    +11.9
  shift  FF      +4116.1     +6.1
  max slew at SS: rebuffer3236/A 312.8 ps against 320 ps (met)

(Read from the sessions' setup and hold reports; run 015's report gave the
func SS setup as +60.9 ps.)

Routing
-------

The rule pass again stopped at its second strip (x 60.3 to 111.0 um, over
the partitions u_channel0 and u_channel4) after 30 minutes, and its first
strip again reported the 11 markers of run 015 (corner spacing and
end-of-line rules on M3 near x 53 um, y 192 to 194 um, and a minimum width
on M5 at x 56.9 um, y 117.0 um). Three looks were taken beside the run:

* The router's own check (drt::check_drc) on the final database over the
  second strip's box took 38 seconds on one thread and reported 0
  violations.
* The merged GDS at the markers' places holds plain rectangles there: the M3
  wire of clknet_leaf_0_u_axi0__02415_ at x 52.992 to 53.010 um runs from
  y 193.531 to 193.649 um with no notch, and the M5 wire of net28224 is 24
  nm wide up to y 116.972 um. The two M3 wires of the corner-spacing marker,
  of net33612 and net64152, stand 18 nm apart in x and overlap by 1 nm in y
  at y 192.181 um. Whether that corner is legal was not settled.
* A run of the routing check alone, from a copy of the configuration with
  patience 12 (six hours a strip; the
  command's time-out of 30 minutes a strip, times 12), passed its first strip in 3 minutes with
  the same 11 markers. Its second strip had not ended after 19 minutes and
  was stopped, to keep memory for the whole run.

Not known: whether the markers are real, and why the second strip takes
more than half an hour in the command's check and 38 seconds in the
router's.

Electrical
----------

The port_buffers item fails as in run 015 (axi1_arid[0] and axi1_arid[4]).
The flow now keeps every port buffer of the top through its repairs (run
017, commit 735ca14); that layout has not been judged by the command.

Constraints
-----------

Since the audits with parasitics cannot end within a session, the same
three checks were run by the command in an early run on the same final
layout (``--early build/ersatz_dmc/final.def``, its own folder, 2 cores):
ideal clocks and no parasitics, with the partition's timing views. Its two
audits took 12 minutes each (all 6,429 ports), and the run took 41 minutes:

::

  PASS  exceptions   3 of 3 items passed, 2417 s
        note: not proved here, and so in need of the project's proof or assertion: the multicycle
        paths, or false paths inside one clock, at constraints/ersatz_dmc.func.sdc:92 to 95
  PASS  constrained  19 of 19 items passed, 2420 s
        note: timed by set_max_delay alone, with no port budget: preset_n, rst_mc_n
  PASS  sdc          21 of 21 items passed, 2435 s
  figures: timed_endpoints=1.1533e+05 exceptions=22 excepted_endpoints=10084 max_delays_ns=11.111 multicycles=3

The multicycle pairs at lines 92 to 95 are the ones between clk_mc and each
forwarded DFI clock; the DFI launch check (Own checks) is their proof. These
checks stay open on the routed top with parasitics, in rows whose reason
starts with 'tool:'.

Checks after the audit
----------------------

ir, macros, clocks and levels come after the constraint audits in a whole
run. They were started in a run of their own on the same layout
(``--only ir,macros,clocks,levels``, its own folder, 14 cores) when the
whole run was stopped. That run repeats the extraction and the six timing
sessions before them. It was still in those sessions (func done, shift SS
under way, about an hour after its start) when the machine that ran it was
shut down; it wrote no report, so ir, macros, clocks and levels were not
judged on run 015's layout. Run 018 judges them on run 017's layout.
