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

*The top after its final stage (run 021): the west strip with the AXI and APB logic, the two
rows of partitions, and the memory band between them with the reorder buffer's banks below the
write buffer's.*

## Status

Nothing is signed off. Figures below come from run 021: both levels laid out from commit
17e6826 (RTL of commit 7ed4fc9) and judged by the sign-off command with the bench of commit
362dbc8, unless a row names another run.

- Partition, whole run: 25 checks pass, among them slack (+92.1 ps setup at SS, +5.8 ps hold at
  FF), electrical, ir, drc, lvs, crossings, mutants (28 of 30, 18 of 20) and the constraint
  checks; record renewed. It fails gatesim: from random start states the workload run's
  second age order phase finds a scheduler defect, a refresh placed while writes are served
  outside a drain closing a row under a queued write hit. It is listed in
  [doc/verification.rst](doc/verification.rst) (Results) and not mended.
- Top, by groups (no whole run): structure, equiv, crossings, lvs, placement, grid, macros,
  power, parasitics, slack (+110.8 ps setup at SS, +8.1 ps hold at FF), corners, electrical,
  ir (1.92% on VDD, 1.57% on VSS), drc (402 windows), routing, lock, design, rtl, bench,
  coverage and mutants (27 of 30, 17 of 20) pass. Gatesim fails with the same miss. The
  project's own checks pass.
- Open at the top: size (81,360 cells against 54,000), throughput (39.84 GB/s against 115.0,
  a goal that misstates the requirements' peak as a sustained figure), and levels, which waits
  for the partition's whole run to pass. The 'tool:' rows for sdc, constrained, exceptions and
  clocks stand: the command's constraint audit of the routed top took 2 hours 33 minutes for
  func SS alone, and the command audits the modes one after the other, longer than a session.
- Weaknesses found by reasoning: port_run still gates the AXI output registers straight from
  its synchronizer, and the sign-off crossings check does not judge reset-domain crossings.

## Targets

| target | limit | measured |
|---|---|---|
| partition setup and hold, both modes, SS/TT/FF | met | +92.1 ps setup at SS, +5.8 ps hold at FF (sign-off command, run 021) |
| top setup and hold, both modes, SS/TT/FF | met | sign-off command: +110.8 ps setup (func SS), +8.1 ps hold (FF); flow's extraction +90.0 ps and +9.2 ps (run 021) |
| flat timing across the hierarchy, paths between registers | met | +84.6 ps setup (func, SS), +5.8 ps hold (FF), both modes and three corners, command's parasitics (run 021) |
| clk_mc insertion / skew across the block | 595 ps / 100 ps | 568.9 ps, 66.6 ps (own check on run 021's layout, command's parasitics) |
| clk_dfi insertion / skew per partition | 714 ps / 80 ps | 559.4 ps across the block, 8.2 ps (run 021) |
| hold buffers and delay cells, share of cell area | 8% partition, 10% top | partition 1.37%, top 8.33% (run 021) |
| SLVT share of cells | 32% | partition 5.05%, top 13.13%, whole block 7.37% (run 021) |
| static IR drop per rail | 3% (2% top, 1% partition) | partition 0.49% and 0.58% on its two rails; top 1.92% on VDD, 1.57% on VSS (run 021) |
| sustained throughput (workload run) | 115.0 GB/s | 39.84 GB/s (sign-off command's bench, run 021) |
| top's own cells (sign-off allows 1.5 x 36,000) | 54,000 | 81,360 (sign-off's count, run 021) |
| partition's own cells (sign-off allows 1.5 x 54,000) | 81,000 | 35,946 (run 021) |
| mutants caught, all modules / control logic | 85% / 70% | top 27 of 30 / 17 of 20; partition 28 of 30 / 18 of 20 (run 021) |

## Use

The test command, which CI runs:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, the
partition's flow through global placement and scan stitching with its floorplan and scan
checks, the equivalence of that netlist with the RTL, and the early constraint checks of both
levels, and the bench runs beyond the command's twelve. It passed in 14 minutes on 15 cores
(beside other runs), in a fresh clone with an empty HOME, on commit bcd562d; the later commits
change records only.

Other targets:

- `make bench`: every testbench run in the simulator, four states; `make bench-verilator`: the
  same in Verilator
- `make model`: the protocol models, outside CI
- `make place`: both levels through placement
- `make DESIGN=dmc_channel final gds views`: the partition to GDS, with its LEF and Liberty
- `make DESIGN=ersatz_dmc final gds`: the top to GDS, after the partition's views (about 45
  minutes from its floorplan on the six threads that its configuration pins, 10 of them in the
  GDS merge, run 019)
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
