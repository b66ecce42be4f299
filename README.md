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

![The top after its stopped detailed routing](doc/images/ersatz_dmc_route.png)

*The top after detailed routing stopped with its violations (run 012): the west strip, the two
rows of partitions and the memory band between them.*

## Status

Nothing is signed off. The figures below come from the runs named in [runs/](runs/), each on
the commit that its record gives. The RTL is frozen at commit 278fe8e (doc/spec.rst, RTL
freeze), with the partition's die of 115.992 x 77.760 um and the top's of 575.856 x 326.160 um.

- Closed: the RTL of both levels at full size; all twelve testbench runs pass on it; the
  protocol models pass; the partition is routed to GDS with its views, and its whole sign-off
  run passes every check but mutants (run 011); the project's own checks pass on the routed
  partition (clock tree, hold and SLVT shares, scan shift, four-state reset, DFI launch), and
  the hold-cell and SLVT shares and the scan shift pass on the top's routed database.
- Open: the top is routed but has no GDS. After its clock tree it meets setup (+38.0 ps at
  SS) and hold on placement estimates, but its unrepaired global routes read -392.1 ps setup at
  SS and -65.9 ps hold at FF, the detailed router stopped with 124,271 violations, and
  extraction refuses the shorts among them, so the final stage, the GDS, the top's sign-off run
  and flat timing were not reached (runs 010 and 012). The clk_mc insertion and skew across the
  block miss on estimated wires (710.4 ps, 175.4 ps). The partition's mutant bar over all
  modules is missed by one (25 of 30 against 26; the top's passes at 29 of 30). The top has
  81,315 cells of its own against the 54,000 that sign-off allows, and the workload run
  measures 43.21 GB/s against 115.0. Every miss is listed with its figure in
  [signoff/pending](signoff/pending).

## Targets

| target | limit | measured |
|---|---|---|
| partition setup and hold, both modes, SS/TT/FF | met | +65.7 ps setup at SS, +5.3 ps hold at FF (run 011) |
| top setup and hold | met | after the clock tree, on placement estimates: +38.0 ps setup at SS, +6.5 ps hold at FF (run 012); on global routes without repair: -392.1 ps setup at SS, -65.9 ps hold at FF; not extracted |
| clk_mc insertion / skew across the block | 595 ps / 100 ps | partition alone: 231 to 253 ps, 21.3 ps (own check on run 011's layout); across the block on the routed top with estimated wires: 710.4 ps, 175.4 ps, missed (run 012) |
| clk_dfi insertion / skew per partition | 714 ps / 80 ps | partition alone: 234 to 242 ps, 10.8 ps; across the block on the routed top with estimated wires: 648.9 ps, 10.8 ps (run 012) |
| hold buffers and delay cells, share of cell area | 8% partition, 10% top | partition 1.21% (run 011's layout); top 2.32% (run 012, routed database) |
| SLVT share of cells | 32% | partition 4.60%; top 4.78%, whole block 4.65% (run 012) |
| static IR drop per rail | 3% (2% top, 1% partition) | partition 0.36% (run 011); top not measured, no extraction |
| sustained throughput (workload run) | 115.0 GB/s | 43.21 GB/s (testbench, `+test=workload`, commit 278fe8e) |
| top's own cells (sign-off allows 1.5 x 36,000) | 54,000 | 81,315 (synthesis in run 012, RTL of commit 278fe8e) |
| partition's own cells (sign-off allows 1.5 x 54,000) | 81,000 | 33,444 (run 011) |
| mutants caught, all modules / control logic | 85% / 70% | top 29 of 30 / 14 of 20, passes (bench of commit 9e7e90a); partition 25 of 30 / 18 of 20 (the same bench, all twelve runs) |

## Use

The test command, which CI runs:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, the
partition's flow through global placement and scan stitching with its floorplan and scan
checks, the equivalence of that netlist with the RTL, and the early constraint checks of both
levels. It passed in 27 minutes on 15 cores, in a fresh clone with an empty HOME, on commit
4fefce1.

Other targets:

- `make bench`: every testbench run in the simulator, four states; `make bench-verilator`: the
  same in Verilator
- `make model`: the protocol models, outside CI
- `make place`: both levels through placement
- `make DESIGN=dmc_channel final gds views`: the partition to GDS, with its LEF and Liberty
- `make DESIGN=ersatz_dmc final gds`: the top to GDS, after the partition's views; today it
  stops where extraction refuses the top's routed layout
- `make handoff`: both levels' hand-off views in build/handoff/; it stops at the same place
- `make own-checks`: the project's own checks (doc/own_checks.rst)
- `make signoff`: every level from a clean checkout to GDS, then the sign-off command and the
  own checks; it stops at the same place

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
