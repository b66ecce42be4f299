Own checks
==========

The sign-off command times each level alone and judges its layout, but it measures neither the
clock-tree limits, the hold-cell and SLVT shares, timing across the hierarchy, the scan chains,
nor the state of the control outputs after reset. Short scripts in checks/ cover these. Each
prints result lines with its figure and limit, and exits non-zero on a miss. A check that cannot
read its inputs, or whose tool gives no result, prints ``cannot run`` and fails. The make
targets are in mk/checks.mk, which also holds the limits, and the tool command lines in
tools/checks.mk.

=================== ====================== ======================================== ==========================
check               target                 inputs                                   limit
=================== ====================== ======================================== ==========================
clock tree          ``check-clocks``       layout database, parasitics              clk_mc 595 ps and 100 ps
                                                                                    across the block, clk_dfi
                                                                                    714 ps and 80 ps in each
                                                                                    partition
hold cells, SLVT    ``check-shares``       layout database as DEF                   8% of cell area in the
                                                                                    partition, 10% at the top,
                                                                                    32% of cells
flat timing         ``check-flat-timing``  final netlists and parasitics of both    setup and hold slack 0 in
                                           levels                                   both modes at SS, TT, FF
scan shift          ``check-scan-shift``   final netlist of the level               no bit lost or changed
reset states        ``check-reset-states`` RTL, synthesized netlists of both levels no unknown control output
DFI launch          ``check-dfi-launch``   the partition's final netlist, the RTL   every DFI data bit on a
                                                                                    clk_dfi flip-flop
=================== ====================== ======================================== ==========================

``make own-checks`` runs them all on the final databases, with the netlists and parasitics that
the sign-off command writes, and ``make check-cases`` runs each on the bad input that it must
fail. Results go to ``$(CHECK_DIR)/LEVEL/`` (build/checks by default).

Clock tree
----------

The level's database (.odb or DEF) is read once for each corner, SS, TT and FF, with the
functional constraints and propagated clocks. The OCV derates are taken off, since the limits
describe the tree rather than a timing check. Wires come from the SPEF when one is given and from
the placement estimate otherwise. The sinks are every register clock pin and every clock input
of a macro. For each clock the check takes the late arrival of the rising edge at each sink:
insertion is the latest arrival from the clk_mc port, and skew is the latest less the earliest.
clk_dfi is a generated clock, so its arrivals include the path from clk_mc through the divider.
Every corner is judged, and SS normally sets the insertion.

At the top the partition is measured first, alone and from an ideal driver at its clk_mc pin. Its
earliest and latest internal arrivals are then added to the top's arrival at each copy's pin. The
clk_mc skew is taken over the top's own sinks and all eight copies, and the clk_dfi skew within a
partition. On a trial tree built outside the flow on the placed databases, this composition read
1,236 ps for the latest clk_mc sink, where flat timing of the same netlists read 1,229 ps.

A database without a built tree fails. We take a tree as built when no leaf net drives more than
128 sinks and some leaf nets are driven by buffers or inverters. The leaf buffer behind a clock
gate drives up to about 60 sinks, and a clock net with no tree drives thousands. A generated
clock that shows no arrival at its own pin has lost its path from the master. Its insertion is
then reported as not measured, which fails.

Limitations:

* The top sees each partition through its abstract, so the partition's first clock net is
  counted at the pin capacitance of the timing model.
* Placement estimates of clock wires differ between an .odb and its DEF (by about 25 ps at SS
  on the trial partition tree). Final figures must come from extracted parasitics.
* Skew is the spread of arrivals over all sinks, not the skew between launch and capture of a
  path that ``report_clock_skew`` gives.

Bad inputs: tests/cases/clock_skewed.def, with tests/cases/clock_skewed.sdc, puts four of eight
flip-flops behind six more buffers. Skew reads 120.0 ps at SS against 100 ps, and the check fails.
The partition's placed database, which has no tree, fails with a leaf net of over 2,000 sinks.

Hold cells and SLVT
-------------------

The check reads the components of the level's DEF and the cell LEFs. Cells are the standard cells
other than fillers, decaps and taps. Macros, including the partitions at the top, are left out and
listed. Hold buffers are the instances that the timing repair names ``holdN``, and delay cells are
the kit's ``HB`` cells. Their area is taken as a share of the cell area. SLVT cells are those of
the ``_SL`` flavour, taken as a share of the cell count. At the top the check also gives the whole
block, with each partition copy counted once. It also writes the hold buffers and delay cells
with their share to ``LEVEL.hold_cells.rpt``, the per-level hold-buffer report.

A buffer that a hand edit adds for hold under another name is counted only if it is an ``HB``
cell.

Bad input: tests/cases/shares_over_limits.def holds two hold buffers, one delay cell and four SLVT
cells among ten. It reads 13.21% of cell area against 8%, and 40.00% of cells against 32%, and
both fail.

Flat timing
-----------

The top's netlist and the partition's netlist are linked with the hierarchy kept, so each copy
``u_channel0`` to ``u_channel7`` is the partition's own netlist. Each mode and corner is a session
of its own: the top's constraints for the mode, the top's SPEF, and the partition's SPEF read with
``-path`` for each copy. The check fails on a loaded net without parasitics, where the mode does
not hold it constant, and on a missing tree. It passes when the worst setup and hold slack of all
six sessions, on paths from register to register, are 0 or more, and writes the worst paths of
each.

Ports are left out. Their budgets count from a reference register that the constraints pick at
the clock's mean arrival, and in the flat netlist that register can be one of a partition's
clk_dfi registers, whose clock the check moves onto the divider's gate. On the top of run 014
the budgets then counted from an ideal clock at SS, and an AXI input read -381.2 ps of hold.
The sign-off command times the ports on the top against its own tree.

The top's constraints declare each divided clock on the copy's ``dfi_clk`` pin, where the
partition's timing model has it. In the flat netlist that pin lies behind the clk_dfi registers,
so the check declares the clock again, under the same name and waveform, on the divider's clock
gate inside each copy, as the partition's constraints do. clk_mc stops at the loads of that gate.

The partition's inner-edge budgets do not apply, since real paths replace them. Pulse width, slew,
capacitance and fanout are left to the sign-off command at each level.

Bad input: tests/cases/flat_hold holds a top with two copies of a small partition whose capturing
flip-flop is clocked six buffers late. Hold across the boundary reads -60.3 ps at SS and -39.4 ps
at FF, and the check fails.

Scan shift
----------

The check follows every chain of the netlist from ``scan_in`` to ``scan_out`` through scan inputs,
buffers, inverters, lockup latches and, at the top, the partition copies. This gives each chain's
length and whether it inverts (SDFHx1 has only QN). Every scan flip-flop must lie on exactly one
chain. The testbench then holds ``test_mode`` and ``scan_en`` high and the resets released, drives
clk_mc and pclk at 100 MHz, and shifts a random stream into every chain at once. Each bit that
has passed a whole chain is compared with what went in, at least 257 bits a chain, in four
states, so an unknown bit counts as wrong.

The run has zero delay, so shift timing is left to flat timing and the sign-off command. Capture
is not simulated, and chain order and the balance of lengths are left to the floorplan and scan
check.

Bad input: tests/cases/scan_shift_se_tied_low.v has two chains of three flip-flops, and the middle
flip-flop of the second has its scan enable tied low. 125 of 257 bits come out wrong on that
chain, and the check fails.

Reset states
------------

The testbench runs the top with every input idle (valids low, ``bready`` and ``rready`` high), both
resets asserted from the start, clk_mc at 900 MHz and pclk at 100 MHz from an unrelated offset.
``preset_n`` is released after 16 pclk cycles and ``rst_mc_n`` after 200 clk_mc cycles, which
covers the 96 cycles before the channels reset. The 46 control outputs (every AXI valid and ready,
``rlast``, ``apb_pready``, ``apb_pslverr``, and each channel's ``cs_p0``, ``cs_p1``,
``wrdata_en`` and ``rddata_en``) are then sampled in the low phase of every clk_mc cycle for
2,000 cycles, and any unknown value fails. The same testbench runs on the RTL and on the
synthesized netlists of both levels, with the kit's cell models. The kit models its RVT cells
only, so the LVT and SLVT models are copies under the other names.

The check runs no traffic and judges no data output. The reset of one domain alone is left to the
testbench. RTL can hide an unknown behind an ``if``, which the netlist run does not.

Bad input: tests/cases/reset_states_unreset_b_count.patch, applied to a copy of the RTL, takes
the reset off the B response count of the AXI port. ``axi0_bvalid`` and ``axi1_bvalid`` are then
unknown from the sixth cycle after the release, and ``awready`` from the seventh, and the check
fails.

DFI launch
----------

The top's multicycle pair between clk_mc and each forwarded DFI clock holds only while every
DFI data port of the partition is launched or captured by a flip-flop on the rising edge of
clk_dfi. checks/dfi_launch.py finds the divider's register and clock gate from the RTL, then
traces each ``dfi_`` bit of the netlist through buffers and inverters to its flip-flop, and that
flip-flop's clock through clock buffers, inverters, clock gates and the functional leg of the
test clock mux to the divider's gate. ``dfi_clk`` carries the clock itself and is only checked
to be clk_dfi without inversion. Asynchronous clears from the clk_dfi reset synchronizer are
reported and not judged. A netlist statement that the script cannot read stops it.

Bad input: a copy of the synthesized partition with the clock of the flip-flop behind
``dfi_address_p1[0]`` moved to clk_mc, which the check fails.

Variables
---------

============================ =========================================== ====================================
variable                     default                                     used by
============================ =========================================== ====================================
``LEVEL``                    ``dmc_channel``                             all but flat timing and reset states
``DB``                       build/LEVEL/final/LEVEL.def                 clock tree, shares
``SPEF``                     none, so the placement estimate             clock tree
``NETLIST``                  build/signoff/LEVEL/layout/final.v          scan shift, DFI launch
``PARTITION_DB``,            the partition's, as above                   the top's clock tree, shares and
``PARTITION_SPEF``,                                                      scan shift
``PARTITION_NETLIST``
``FLAT_TOP_NETLIST``,        the sign-off command's final netlists and   flat timing
``FLAT_PARTITION_NETLIST``,  parasitics/CORNER.spef of each level
``FLAT_TOP_SPEF``,
``FLAT_PARTITION_SPEF``
``RESET_NETLISTS``           both levels' synthesized netlists           reset states
``CHECK_DIR``                build/checks                                all
============================ =========================================== ====================================

In a SPEF path the word ``CORNER`` stands for SS, TT or FF.
