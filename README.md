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

## Status

Nothing is signed off. The figures below come from the runs named in [runs/](runs/), on the
commits that those records give. The RTL is that of commit d10e881 and the testbench that of
commit 49ab6f3.

- Closed: the RTL of both levels at full size; all twelve testbench runs pass on it in two and
  four states, with 90% line and branch coverage; the protocol models pass; the partition is
  routed to GDS with its views, and its whole sign-off run passes every check but mutants
  (run 008).
- Open: the mutant bars (partition 16 of 30 and 13 of 20 before the latest tests, top 25 of
  30); the top has a clock tree but misses its insertion and skew limits and does not yet route
  (global route congests beside the reorder-buffer macros, run 009); the top has about 79,000
  cells of its own against the specification's 36,000; the workload run measures about 43 GB/s
  against 115.0. Every miss is listed with its figure in [signoff/pending](signoff/pending).

## Targets

| target | limit | measured |
|---|---|---|
| partition setup and hold, both modes, SS/TT/FF | met | +65.7 ps setup at SS, +5.3 ps hold at FF (run 008) |
| top setup and hold | met | after the clock tree, estimated wires: -219.2 ps setup on scan paths, -60.0 ps on the worst functional path, hold met at SS/TT/FF (run 009); not routed |
| clk_mc insertion / skew | 595 ps / 100 ps | partition alone: 231 to 253 ps, 27.9 ps (run 005); across the block: 796 ps, 248 ps (run 009), missed |
| clk_dfi insertion / skew per partition | 714 ps / 80 ps | 657 ps, 10.5 ps across the block (run 009) |
| hold buffers and delay cells, share of cell area | 8% partition, 10% top | partition 1.2% (run 003); top 7.4% after the clock tree (run 009) |
| SLVT share of cells | 32% | partition 4.6% (run 003); top: open |
| static IR drop per rail | 3% (2% top, 1% partition) | partition 0.36% (run 008); top: open |
| sustained throughput (workload run) | 115.0 GB/s | 43.21 GB/s (testbench, `+test=workload`, commit d10e881) |
| top's own cells (sign-off allows 1.5 x 36,000) | 54,000 | 79,068 (synthesis of commit d10e881) |
| partition's own cells (sign-off allows 1.5 x 54,000) | 81,000 | 33,444 (run 001) |

## Use

The test command, which CI runs:

    make ci

It runs the sign-off command's lock, design, bench and mutant checks, the partition's flow through
global placement and scan stitching with its floorplan and scan checks, the equivalence of that
netlist with the RTL, and the early constraint checks of both levels. It takes about 40 minutes
on 15 cores.

Other targets: `make bench` (every testbench run in the simulator, four states), `make
bench-verilator` (the same in Verilator), `make model` (the protocol models, outside CI), `make
place` (both levels through placement), `make DESIGN=dmc_channel final views` (the partition to
GDS and its LEF and Liberty), `make own-checks` (the project's own checks), `make signoff`
(every level from a clean checkout to GDS, then the sign-off command and the own checks).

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
