# Ersatz-DMC

Ersatz-DMC is the hazard-checking scheduler of an eight-channel LPDDR5X memory controller, in
ASAP7 at 900 MHz. Two AXI4 slave ports (256-bit data, 40-bit address, 8-bit ID) take reads and
writes of 64-byte lines. The top (`ersatz_dmc`) maps each line to a channel, bank and row, holds
write data in a shared write buffer and returns read data in order per ID through a reorder
buffer. Eight copies of one hardened channel partition (`dmc_channel`) queue the requests, check
read and write hazards, schedule DRAM commands first-ready and oldest-first, and drive one DFI 5
port each at a 1:2 frequency ratio.

## Status

No layout exists yet: the RTL, testbench, constraints and flow are being brought up at full
size. Nothing is signed off.

## Targets

| target | limit | measured |
|---|---|---|
| setup and hold, both modes, SS/TT/FF | met | not run |
| clk_mc insertion / skew | 595 ps / 100 ps | not run |
| clk_dfi insertion / skew per partition | 714 ps / 80 ps | not run |
| hold buffers and delay cells, share of cell area | 8% partition, 10% top | not run |
| SLVT share of cells | 32% | not run |
| static IR drop per rail | 3% (2% top, 1% partition) | not run |
| sustained throughput | 115.0 GB/s | not run |

## Use

The test command, which CI runs:

    make ci

Other targets: `make bench` (every testbench run in the simulator), `make model` (the protocol
models, outside CI), `make place` (both levels through placement), `make signoff` (every level
from a clean checkout to GDS, then the sign-off command and the project's own checks).

`build/` holds every result and is never committed. The tools that each step uses, with their
versions, are listed in [tools/README.rst](tools/README.rst). The sign-off command `signoff`,
installed on the machine, is the project's sign-off: only SIGNOFF PASS counts.

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with floorplan, clocking and budgets
- [doc/interface.rst](doc/interface.rst): ports, registers and behaviour of both levels
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [doc/design_review.rst](doc/design_review.rst): the plan review's findings and their tests
- [doc/models.rst](doc/models.rst): the protocol models
- [doc/verification.rst](doc/verification.rst): the test plan
- [runs/](runs/): the run table and the records of runs that decided something
