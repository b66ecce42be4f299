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

Nothing is signed off as a whole: the partition passes its whole sign-off run; the top has had
no whole run that ended. The figures below come from the runs named in [runs/](runs/), each on
the commit that its record gives. The RTL is frozen at commit 278fe8e (specification, section
RTL freeze), with the partition's die of 115.992 x 77.760 um and the top's of 575.856 x
326.160 um.

- Closed: the RTL of both levels at full size; all twelve testbench runs pass on it; the
  protocol models pass. The partition `dmc_channel` gives SIGNOFF PASS in its whole sign-off
  run (27 checks, runs 011 and 018). The top `ersatz_dmc` was laid out again in run 019 (commit
  8e97261): M6 straps across the channels between the partitions, a partition abstract that
  blocks M1 to M3 whole, and scan_en's flow budget counted from the mean clock arrival. On that
  layout, routed with no router violation, the command's checks run by groups pass: lock,
  design, structure, equiv, placement, crossings, rtl, gatesim, macros, levels, grid, lvs,
  parasitics, slack (+64.7 ps setup at func SS, +7.0 ps hold at FF, both modes at SS, TT and
  FF), corners and power (168.3 mW). bench, coverage and mutants, which read the RTL and bench
  alone, passed in run 018 on the same RTL and bench and were not run again. drc passes on its
  383 windows. The command's early run on the same final layout passes sdc, constrained and
  exceptions. The project's own checks pass on both final layouts with the command's
  parasitics: clock insertion and skew across the block, hold-cell and SLVT shares, scan shift
  through all 73 chains, flat timing across the hierarchy (+62.3 ps setup at SS, +5.3 ps hold
  at FF), the four-state reset check and the DFI launch check.
- Open, each listed with its figure in [signoff/pending](signoff/pending): the top has 81,245
  cells of its own against the 54,000 that sign-off allows. Its static drop is 2.39% on VDD and
  2.41% on VSS against its 2% (4.12% before the channel straps): only the two register files of
  the write buffer's byte enables exceed 14 mV. One pin is 3.8 ps over the 320-ps slew limit at
  SS (electrical). The workload run measures 43.21 GB/s against 115.0. The routing rule pass,
  which ran out of its time over the partitions in run 018, now goes through a strip in 10 to
  16 minutes with the lighter abstract, but had not ended when this was written: its first pass
  at a 17-um tile reports 305 markers over the die, and its second, at 21 um, found none of them
  again up to x 295 um; the command keeps only markers that recur (run 019).
- Open because of the sign-off command ('tool:' rows): the command audits the routed top's
  constraints on one thread at about 50 ports a minute, so with its 6,429 ports each mode's
  audit needs over two hours and a whole run of the top about 8.5 hours, longer than a session.
  Its sdc, constrained and exceptions checks are therefore unjudged with parasitics; the early
  run stands in for them. They were not tried again with parasitics in run 019. The command's
  clocks check reads the audits' findings, so it is unjudged on the top as well; the project's
  own clock check measures insertion and skew there, but not the command's clock slew and
  port-skew items. goals and record are judged only at the end of a whole run.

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
