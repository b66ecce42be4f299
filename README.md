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

*The top after its final stage (run 022): the west strip with the AXI and APB logic, the two
rows of partitions, and the memory band between them with the reorder buffer's banks below the
write buffer's.*

## Status

The partition is signed off: its whole sign-off run ends in SIGNOFF PASS (run 022). The top
is not signed off. Figures below come from run 022: the partition laid out from commit 5d3b2d1
and the top from commit 8965f91 (RTL of commit 31bfa38), judged by the sign-off command with
the bench of commit 3cb0e7b, unless a row names another run.

- Partition, whole run: SIGNOFF PASS with 26 checks, among them slack (+75.0 ps setup at SS,
  +4.1 ps hold at FF), gatesim, electrical, ir, drc, lvs, crossings, mutants (28 of 30, 19 of
  20) and the constraint checks; record renewed.
- Top, by groups (no whole run): lock, design, rtl, bench, coverage, mutants (27 of 30, 17 of
  20), gatesim, levels, structure, equiv, crossings, placement, lvs, grid, power, electrical,
  parasitics, slack (+74.9 ps setup at SS, +3.6 ps hold at FF), corners, ir (1.93% on VDD,
  1.57% on VSS), macros, drc (402 windows) and routing pass. The project's own checks pass.
- Open at the top: size (81,470 cells against 54,000) and throughput (39.84 GB/s against
  115.0, a goal that misstates the requirements' peak as a sustained figure). The 'tool:' rows
  for sdc, constrained, exceptions and clocks stand: the command's constraint audit of the
  routed top runs its modes one after the other, and func SS alone took 2 hours 33 minutes
  (run 021), longer than a session allows for both.
- Weaknesses found by reasoning: port_run still gates the AXI output registers straight from
  its synchronizer, and the sign-off crossings check does not judge reset-domain crossings.
  Row-hit protection for queued writes is checked only in the write_hits run's two cases.

## Targets

| target | limit | measured |
|---|---|---|
| partition setup and hold, both modes, SS/TT/FF | met | +75.0 ps setup at SS, +4.1 ps hold at FF (sign-off command, run 022) |
| top setup and hold, both modes, SS/TT/FF | met | sign-off command: +74.9 ps setup (func SS), +3.6 ps hold (FF); flow's extraction +60.1 ps and +6.4 ps (run 022) |
| flat timing across the hierarchy, paths between registers | met | +74.5 ps setup (func, SS), +4.1 ps hold (func, FF), both modes and three corners, command's parasitics (run 022) |
| clk_mc insertion / skew across the block | 595 ps / 100 ps | 542.5 ps, 75.3 ps (own check on run 022's layout, command's parasitics) |
| clk_dfi insertion / skew per partition | 714 ps / 80 ps | 518.5 ps across the block, 13.4 ps (run 022) |
| hold buffers and delay cells, share of cell area | 8% partition, 10% top | partition 1.58%, top 7.19% (run 022) |
| SLVT share of cells | 32% | partition 5.21%, top 12.11%, whole block 7.19% (run 022) |
| static IR drop per rail | 3% (2% top, 1% partition) | partition 0.53% on VDD and 0.64% on VSS; top 1.93% on VDD, 1.57% on VSS (run 022) |
| sustained throughput (workload run) | 115.0 GB/s | 39.84 GB/s (sign-off command's bench, run 022) |
| top's own cells (sign-off allows 1.5 x 36,000) | 54,000 | 81,470 (sign-off's count, run 022) |
| partition's own cells (sign-off allows 1.5 x 54,000) | 81,000 | 35,910 (run 022) |
| mutants caught, all modules / control logic | 85% / 70% | top 27 of 30 / 17 of 20; partition 28 of 30 / 19 of 20 (run 022) |

## Use

The test command, which CI runs:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, the
partition's flow through global placement and scan stitching with its floorplan and scan
checks, the equivalence of that netlist with the RTL, and the early constraint checks of both
levels, and the bench runs beyond the command's twelve. It passed in 18 minutes on 15 cores
(beside other runs), in a fresh clone with an empty HOME, on commit 8965f91; the later commits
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
