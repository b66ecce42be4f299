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

*The top after its final stage (run 019): the west strip with the AXI and APB logic, the two
rows of partitions, and the memory band between them with the reorder buffer's banks below the
write buffer's.*

## Status

Nothing is signed off. The RTL changed after its freeze for the defects listed in the
specification (RTL freeze), at commits cbf3490 to 7ed4fc9. All eighteen testbench runs pass on
it, and so do smoke and queue_depth with both queues at 32 entries. Figures from earlier runs
below are of the RTL before that change, as marked.

- Closed on the new RTL: the sign-off command's lock, design, bench, coverage and mutant checks
  of the top; 25 checks of the partition's whole run (run 020), setup +92.1 ps and hold +5.8 ps.
- Open on the new RTL (run 020): the partition's mutant check catches 25 of 30 against 85%, and
  its record check fails because the figures moved with the RTL. The top was laid out again but
  its flow reads -28.7 ps of setup at SS and 32 slew violations, and it was not judged by the
  sign-off command. The checks listed for run 019 below were passes on the earlier RTL only.
- Open from run 019 (earlier RTL): size (81,245 cells against 54,000), ir (2.39% and 2.41%
  against 2%; 2.10% and 2.06% with the register files' denser straps, run 020's trial),
  electrical (one pin 3.8 ps over its slew limit), routing (rule pass not ended), throughput
  (43.21 GB/s against 115.0; 40.17 GB/s on the new RTL). The 'tool:' rows for sdc, constrained
  and exceptions stand.

## Targets

| target | limit | measured |
|---|---|---|
| partition setup and hold, both modes, SS/TT/FF | met | +65.7 ps setup at SS, +5.3 ps hold at FF (sign-off command, runs 011 and 018) |
| top setup and hold, both modes, SS/TT/FF | met | sign-off command: +64.7 ps setup (func SS), +7.0 ps hold (FF) on run 019's layout; flow's extraction +50.5 ps and +7.1 ps (run 019) |
| flat timing across the hierarchy, paths between registers | met | +62.3 ps setup (func, SS), +5.3 ps hold (FF), both modes and three corners, command's parasitics (run 019) |
| clk_mc insertion / skew across the block | 595 ps / 100 ps | 505.0 ps, 79.8 ps (own check on run 019's layout, command's parasitics) |
| clk_dfi insertion / skew per partition | 714 ps / 80 ps | 483.8 ps across the block, 10.8 ps (run 019) |
| hold buffers and delay cells, share of cell area | 8% partition, 10% top | partition 1.21% (run 018), top 9.33% (run 019) |
| SLVT share of cells | 32% | partition 4.60% (run 018), top 12.48%, whole block 7.00% (run 019) |
| static IR drop per rail | 3% (2% top, 1% partition) | partition 0.36% (run 011); top 2.39% on VDD, 2.41% on VSS, at the two register files of the byte enables (run 019; 4.12% in run 018) |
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
levels. It passed in 26 minutes on 15 cores (beside other runs), in a fresh clone with an empty
HOME, on commit 52012b2; the later commits change records only. The bench last changed in
commit 300a9ec.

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
