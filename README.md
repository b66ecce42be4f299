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

*The top after its final stage (run 015): the west strip with the AXI and APB logic, the two
rows of partitions, and the memory band between them with the reorder buffer's banks below
the write buffer's.*

## Status

Nothing is signed off as a whole: the partition passes its sign-off run, the top does not.
The figures below come from the runs named in [runs/](runs/), each on the commit that its
record gives. The RTL is frozen at commit 278fe8e (specification, section RTL freeze), with the
partition's die of 115.992 x 77.760 um and the top's of 575.856 x 326.160 um.

- Closed: the RTL of both levels at full size; all twelve testbench runs pass on it; the
  protocol models pass. The partition `dmc_channel` gives SIGNOFF PASS in its whole sign-off
  run (26 checks), on the layout of run 011, which the current flow rebuilds identical. On the
  current bench (commit 300a9ec) its bench, coverage, gate-level and mutant checks pass again
  (28 of 30 and 18 of 20). The top `ersatz_dmc` is routed to GDS with no router violation and
  no pin over a slew, load or fanout limit in the flow's extraction (runs 015 and 017). On run
  015's layout the command passes lock, design, structure, bench, equiv, coverage, crossings,
  rtl, gatesim, placement, mutants, lvs, drc, grid, parasitics, slack, corners and power in a
  whole run (run 016, commit 21d9fb2, stopped in its constraint audit); its timing meets setup
  and hold in both modes at SS, TT and FF (+60.9 ps setup at SS, +6.1 ps hold at FF). The
  project's own checks pass on both final layouts: clock insertion and skew across the block,
  hold-cell and SLVT shares, scan shift through all 73 chains, flat timing across the
  hierarchy, the four-state reset check and the DFI launch check.
- Open, each listed with its figure in [signoff/pending](signoff/pending): the top has 81,245
  cells of its own against the 54,000 that sign-off allows; on run 015's layout two input
  ports (axi1_arid[0] and axi1_arid[4]) reach logic without their port buffers. The flow now
  holds every port buffer through the top's repairs (run 017, commit 735ca14: no port left
  unbuffered, +38.5 ps setup and +6.3 ps hold in the flow's extraction, own checks passing),
  but no sign-off run has judged that layout yet. The command's routing rule pass ran out of
  its 30 minutes on the top's second strip again and is unjudged (its first strip reported
  11 markers that the router's own check does not see). The workload run measures 43.21 GB/s
  against 115.0.
- Open because of the sign-off command ('tool:' rows): the command audits the routed top's
  constraints on one thread at about 50 ports a minute, so with its 6,429 ports a whole run of
  the top needs about nine hours, longer than a session; run 016 was stopped in that audit
  after 4 h 22 min. Its sdc, constrained and exceptions checks are therefore unjudged on the
  routed top; the command's early run on the same final layout (ideal clocks, no parasitics)
  passes all three, and stands in for them. The checks that come after the audit (ir, macros,
  clocks and levels) were still running in a run of their own on the same layout when this
  status was written, and are unjudged; goals and record are judged only at the end of a whole
  run.

## Targets

| target | limit | measured |
|---|---|---|
| partition setup and hold, both modes, SS/TT/FF | met | +65.7 ps setup at SS, +5.3 ps hold at FF (sign-off run recorded in commit 251c139) |
| top setup and hold, both modes, SS/TT/FF | met | sign-off command: +60.9 ps setup (func SS), +6.1 ps hold (FF) on run 015's layout (runs 015 and 016); flow's extraction +55.1 ps and +4.5 ps (run 015), +38.5 ps and +6.3 ps (run 017) |
| flat timing across the hierarchy, paths between registers | met | +65.7 ps setup (func, SS), +5.3 ps hold (FF), both modes and three corners, command's parasitics (run 015); +38.5 ps and +4.9 ps with the flow's (run 017) |
| clk_mc insertion / skew across the block | 595 ps / 100 ps | 487.8 ps, 93.3 ps (own check on run 015's final layout, command's parasitics); 509.6 ps, 97.3 ps (run 017, flow's extraction) |
| clk_dfi insertion / skew per partition | 714 ps / 80 ps | 477.8 ps across the block, 10.5 ps (run 015); 499.6 ps, 10.5 ps (run 017, flow's extraction) |
| hold buffers and delay cells, share of cell area | 8% partition, 10% top | partition 1.21% (run 011's layout); top 8.61% (run 015), 8.51% (run 017) |
| SLVT share of cells | 32% | partition 4.60%; top 8.12%, whole block 5.66% (run 015); top 12.44%, whole block 6.97% (run 017) |
| static IR drop per rail | 3% (2% top, 1% partition) | partition 0.36% (run 011); top not judged yet (run 016 stopped before it) |
| sustained throughput (workload run) | 115.0 GB/s | 43.21 GB/s (testbench, `+test=workload`, commit 278fe8e) |
| top's own cells (sign-off allows 1.5 x 36,000) | 54,000 | 81,245 (sign-off's count in run 015, RTL of commit 278fe8e) |
| partition's own cells (sign-off allows 1.5 x 54,000) | 81,000 | 33,444 (run 011) |
| mutants caught, all modules / control logic | 85% / 70% | top 29 of 30 / 19 of 20; partition 28 of 30 / 18 of 20 (sign-off command on the bench of commit 300a9ec, run 015) |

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
  minutes on 8 threads, 8 of them in the GDS merge)
- `make handoff`: both levels' hand-off views in build/handoff/
- `make own-checks`: the project's own checks (Own checks)
- `make signoff`: every level from a clean checkout to GDS, then the sign-off command and the
  own checks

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
