# Ersatz-DMC

Ersatz-DMC is the hazard-checking scheduler of an eight-channel LPDDR5X memory controller, in
ASAP7 at 900 MHz. Two AXI4 slave ports (256-bit data, 40-bit address, 8-bit ID) take reads and
writes of 64-byte lines. The top (`ersatz_dmc`) maps each line to a channel, bank and row, holds
write data in a shared write buffer and returns read data in order per ID through a reorder
buffer. Eight copies of one hardened channel partition (`dmc_channel`) queue the requests, check
read and write hazards, schedule DRAM commands first-ready and oldest-first, and drive one DFI 5
port each at a 1:2 frequency ratio.

![The routed channel partition](doc/images/dmc_channel.png)

*The channel partition after detailed routing (run 003): DFI pins on the top edge, the top's
interface on the bottom edge, and the three M6 bands kept free for the top's spine.*

![The routed top](doc/images/ersatz_dmc.png)

*The top after its final stage (run 018, the layout of run 017 rebuilt): the west strip with
the AXI and APB logic, the two rows of partitions, and the memory band between them with the
reorder buffer's banks below the write buffer's.*

## Status

Nothing is signed off as a whole: the partition passes its whole sign-off run; the top has had
no whole run that ended. The figures below come from the runs named in [runs/](runs/), each on
the commit that its record gives. The RTL is frozen at commit 278fe8e (specification, section
RTL freeze), with the partition's die of 115.992 x 77.760 um and the top's of 575.856 x
326.160 um.

- Closed: the RTL of both levels at full size; all twelve testbench runs pass on it; the
  protocol models pass. Both levels were rebuilt from the committed files on a new machine (run
  018, commit adfc3b4). The partition `dmc_channel` gives SIGNOFF PASS in its whole sign-off
  run on that rebuild (27 checks; its 16 recorded figures equal run 011's). The top
  `ersatz_dmc`, routed to GDS with no router violation and every port buffered (run 017's
  layout), passes these checks of the command, run by groups on that layout (run 018): lock,
  design, structure, bench, equiv, coverage, placement, crossings, rtl, gatesim, macros,
  mutants, levels, parasitics, slack, corners, power, lvs, grid and drc (on 383 of the die's
  1,914 windows). Every item of its electrical check passes, with every port buffered; the
  check failed only on the pending row of run 015's unbuffered ports, now removed, and was not
  run again without it. Its timing meets setup and hold in both modes at SS, TT and FF (+50.4
  ps setup at SS, +6.2 ps hold at FF). The command's early run on the same final layout passes
  sdc, constrained and exceptions. The project's own checks pass on both final layouts with the
  command's parasitics: clock insertion and skew across the block, hold-cell and SLVT shares,
  scan shift through all 73 chains, flat timing across the hierarchy (+49.8 ps setup at SS,
  +5.3 ps hold at FF), the four-state reset check and the DFI launch check.
- Open, each listed with its figure in [signoff/pending](signoff/pending): the top has 81,245
  cells of its own against the 54,000 that sign-off allows. The command's routing rule pass ran
  out of its time (120 minutes at patience 4) on the top's second strip, so routing is
  unjudged; its first strip reports 10 markers near x 53 um that the command had not yet
  checked at its other tile sizes. A probe points at the partition's abstract, whose 1.36
  million obstruction rectangles a copy fill the strips over the partitions (run 018). The
  workload run measures 43.21 GB/s against 115.0. The top's static drop, judged for the first
  time, is 4.12% on VDD and 4.10% on VSS against its 2%: every node over the limit lies in the
  12-um channels between the partitions, which the grid feeds along M5 straps only (run 018).
- Open because of the sign-off command ('tool:' rows): the command audits the routed top's
  constraints on one thread at about 50 ports a minute, so with its 6,429 ports each mode's
  audit needs over two hours and a whole run of the top about 8.5 hours, longer than a session.
  Its sdc, constrained and exceptions checks are therefore unjudged with parasitics; the early
  run stands in for them. The command's clocks check reads the audits' findings, so it is
  unjudged on the top as well; the project's own clock check measures insertion and skew there,
  but not the command's clock slew and port-skew items. goals and record are judged only at the
  end of a whole run.

## Targets

| target | limit | measured |
|---|---|---|
| partition setup and hold, both modes, SS/TT/FF | met | +65.7 ps setup at SS, +5.3 ps hold at FF (sign-off command, runs 011 and 018) |
| top setup and hold, both modes, SS/TT/FF | met | sign-off command: +50.4 ps setup (func SS), +6.2 ps hold (FF) on run 017's layout (run 018); flow's extraction +38.5 ps and +6.3 ps (run 017) |
| flat timing across the hierarchy, paths between registers | met | +49.8 ps setup (func, SS), +5.3 ps hold (FF), both modes and three corners, command's parasitics (run 018) |
| clk_mc insertion / skew across the block | 595 ps / 100 ps | 515.0 ps, 94.1 ps (own check on run 017's layout, command's parasitics, run 018) |
| clk_dfi insertion / skew per partition | 714 ps / 80 ps | 504.1 ps across the block, 10.8 ps (run 018) |
| hold buffers and delay cells, share of cell area | 8% partition, 10% top | partition 1.21%, top 8.51% (run 018) |
| SLVT share of cells | 32% | partition 4.60%, top 12.44%, whole block 6.97% (run 018) |
| static IR drop per rail | 3% (2% top, 1% partition) | partition 0.36% (run 011); top 4.12% on VDD, 4.10% on VSS, in the channels between the partitions (run 018) |
| sustained throughput (workload run) | 115.0 GB/s | 43.21 GB/s (testbench, `+test=workload`, commit 278fe8e) |
| top's own cells (sign-off allows 1.5 x 36,000) | 54,000 | 81,245 (sign-off's count in runs 015 and 018, RTL of commit 278fe8e) |
| partition's own cells (sign-off allows 1.5 x 54,000) | 81,000 | 33,444 (runs 011 and 018) |
| mutants caught, all modules / control logic | 85% / 70% | top 29 of 30 / 19 of 20; partition 28 of 30 / 18 of 20 (sign-off command on the bench of commit 300a9ec, run 018) |

## Use

The test command, which CI runs:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, the
partition's flow through global placement and scan stitching with its floorplan and scan
checks, the equivalence of that netlist with the RTL, and the early constraint checks of both
levels. It passed in about 25 minutes on 15 cores, in a fresh clone with an empty HOME, on
commit eace2d7, the last that changed the flow (the bench last changed in commit 300a9ec).

Other targets:

- `make bench`: every testbench run in the simulator, four states; `make bench-verilator`: the
  same in Verilator
- `make model`: the protocol models, outside CI
- `make place`: both levels through placement
- `make DESIGN=dmc_channel final gds views`: the partition to GDS, with its LEF and Liberty
- `make DESIGN=ersatz_dmc final gds`: the top to GDS, after the partition's views (about 30
  to 60 minutes on 8 threads, 8 of them in the GDS merge)
- `make handoff`: both levels' hand-off views in build/handoff/
- `make own-checks`: the project's own checks (Own checks)
- `make signoff`: every level from a clean checkout to GDS, then the sign-off command and the
  own checks; the top's whole run in it needs about 8.5 hours (Status)

`build/` holds every result and is never committed. The sign-off command `signoff`, installed
on the machine, is the project's sign-off: only SIGNOFF PASS counts. The synthesis, layout,
simulation and equivalence tools and their versions are listed in
[tools/README.rst](tools/README.rst).

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with floorplan, clocking and budgets
- [doc/interface.rst](doc/interface.rst): ports, registers and behaviour of both levels
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [doc/design_review.rst](doc/design_review.rst): the plan review's findings and their tests
- [doc/models.rst](doc/models.rst): the protocol models
- [doc/verification.rst](doc/verification.rst): the test plan
- [doc/own_checks.rst](doc/own_checks.rst): the project's own checks
- [runs/](runs/): the run table and the records of runs that decided something
