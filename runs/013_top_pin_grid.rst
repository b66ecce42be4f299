013 Top routing: the memories' pin grid, edge straps and repair over blocks
===========================================================================

Run 012 left 124,271 router violations at the top and no repair on global
routes. This run found three causes on the reports of run 012 and on trials
from its tree-stage database, and fixed each. The full pass that follows
from these fixes is run 014.

Memory pins off the M4 tracks
-----------------------------

We counted the violations of run 012's last report by place. All but a few
hundred lie within 2 um of the memories' pin edges, in the bank channels:

::

  x (um)    violations     (bank 0 reorder-buffer row, 2 um bins)
  106          377
  108        7,024          mirrored half's pin edge at 108.0
  148        7,542          unmirrored half's pin edge at 148.2

The memories' pins are 24 nm M4 rectangles, one on every M4 track of the
macro's own grid, with centres 60 nm above multiples of 48 nm from its
origin. The top's M4 tracks lie 12 nm above multiples of 48 nm, so a macro
whose origin is not a multiple of 48 nm has its pins between tracks. The
reorder-buffer row stood at y = 105.30 um (36 nm off) and the write-buffer
row at 173.88 um (24 nm off, halfway), so any wire on a track overlapped one
pin and touched the next. The register files' pins follow the same rule.

Fix: the macros' origins are snapped to 2.16 um, a multiple of both the M4
pitch and the row height. With that alone, the same eight router passes
ended with 584 violations where run 012 ended with 124,271.

Grid pieces at the die's edges
------------------------------

Of those 584, 490 were V6 cut spacing between VDD or VSS vias at y = 320 um
and y = 2.5 um. The rows in the 6 um gaps between the partitions and the
die's north and south edges had M5 straps and no M6 to reach M7, and the
grid builder laid M6 pieces of its own there (14 pairs, some across a
partition's edge, one 10 um inside partition 2), with via arrays stacked
8 nm apart. An M6 pair in the middle of each gap, in the core grid, leaves
the builder nothing to add: a grid trial showed no other M6 pieces, and its
warnings of vias it could not place fell from 16 to 2.

Router calls
------------

With both fixes and the stock 64 passes, the router stopped after 5 rounds
with 129 violations (51 M6 shorts, 22 M6 end-of-line keep-outs, 11 V5 cut
spacing), since the count no longer fell, near the reorder buffer's banks 1
and 2 and the first register file. Extraction refused 98 of them. A second
call on the saved database, from the same wires, ended with none in 2.4
minutes. The route stage now calls the router up to three times
(ROUTE_CALLS) and stops once a call ends clean.

Repair on global routes
-----------------------

A trial of the whole repair on the global routes of the tree-stage
database showed why both repairs of run 012 had overflowed:

::

  [INFO RSZ-9972] Found 54428 net(s) into or over blocks that need sharper edges.
  [INFO RSZ-0038] Inserted 100515 buffers in 84805 nets.

The layout tool's repair also buffers nets over hardened blocks against
crosstalk, which no limit of the specification asks for, and at the top most
global routes cross a partition or a memory. With that repair turned off for
the top (NOISE_CURES = 0; the partition keeps it), the same trial gave:

========================= ================= ===========================
figure                    before repair     after repair
========================= ================= ===========================
setup at SS               -444.8 ps         -56.8 ps (TNS -240.0 ps)
hold at FF                -59.0 ps          -6.2 ps
hold at TT                -30.3 ps          +3.9 ps
buffers for slew and load                   8
hold buffers                                10,759
gcell edges over capacity 1,253 (all with   1,226 (all with free tracks)
                          free tracks)
========================= ================= ===========================

The worst paths left run from the AXI ports' beat lanes to their output
registers in the west strip (u_axi0.beat_lanes[16] to out_data[132]). The
top now repairs on global routes, routes in detail from -60 ps of setup and
-10 ps of hold, and leaves the rest to the repair round on the routed
database.

Not checked
-----------

The trials ran on the tree-stage database of the floorplan before the grid
fix. The partition was rebuilt under the changed flow (its settings leave
the crosstalk repair on and its router ends clean after one call), and its
final DEF, netlist, views and GDS came out identical.
