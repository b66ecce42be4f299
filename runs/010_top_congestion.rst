010 Top clock tree and global-route congestion
==============================================

Run 009 left the top with a tree that reached the partitions late and a
global route that stopped beside the reorder-buffer macros. This record
covers the trials that followed, each judged at the clock tree and at the
first pass of global routing (the router's verdict on congestion), with
the partition's routed views of this session's build (identical to run
003's by its figures: +54.7 ps setup at SS, +4.9 ps hold at FF).

Clock tree
----------

A trial in one layout session, with the memories taken off clk_mc as in
run 009, showed that the tree builder balances the partition pins well
once the band has room: the top's registers at 494 to 534 ps, the eight
partition pins at 266 to 281 ps (their registers then at 497 to 534 ps),
so about 40 ps of skew over the block on placement estimates. Run 009's
late partitions came from the crowded band, not from the builder.

The memories' join was the remaining fault. Joining each memory pin to the
input net of its nearest register leaf buffer (a trial) loaded upper tree
nets with up to 59 um of wire and pushed the latest register from 534 to
686 ps. The stage now gives each memory a buffer of its own (BUFx8, SLVT)
beside the nearest buffer one level above the register leaves, fed from
that buffer's input. The memories then arrive 474 to 526 ps, on average
22 ps ahead of the leaf buffer nearest to them, and the registers are
unchanged.

Two constraint faults showed after the tree:

- ``scan_in[72]``, the input of the top's pclk chain, had its delay on
  clk_mc and was caught by the bound between clk_mc and pclk (-14.9 ps).
  Pin 72 now has its delays on pclk.
- The partitions' chains pass the top to the west ports as feedthroughs of
  up to 500 um. Held to half a clk_mc period in the functional mode, where
  they carry no data, they set the worst paths of runs 007 and 009. They
  now get the whole period there. Shift mode times them at 100 MHz.

Congestion
----------

The band's macros block M1 to M4, so only M6 runs east and west over the
memory rows, and the partitions leave a third of their M6 to the top. The
return data of the four reorder-buffer banks met in one OR of four 256-bit
words per port, which the placer set near the band's centre, so 2,048
wires converged there. The banks now pass the return buses along as a
chain, bank 3 to bank 0, each adding its own half-line, so at most 512
wires cross any column boundary (``reorder_buffer_bank``: ``bus_in_0``,
``bus_in_1``). The testbench's twelve runs pass on it in Verilator.

============================================ ====== ====== ========= ================== ===========================
trial                                        setup  hold   hold      die over capacity  router's verdict
                                             at SS  at FF  buffers   (worst spot)
============================================ ====== ====== ========= ================== ===========================
A: channels 12 and 40 um, gaps 10.8 um,      -14.9  +6.1   7,189     14% (153%)         congested, most such dies
density 0.6, first RTL                                                                  close
B: as A, return buses chained                +37.9  +5.8   6,484     15% (141%)         congested, most such dies
                                                                                        close
C: gaps 21.6 um with soft blockages,         -73.7  +6.7   14,792    6% (205%), 974     stopped, unlikely to close
density 0.5                                                                 edges short
D: gaps 21.6 um, AXI units held to the west  +42.3  +7.1   not read  28% (828%)         stopped, unlikely to close
strip in the floorplan stage
E: as D, the group formed after scan         +28.8  +6.1   8,341     14% (277%)         stopped, unlikely to close
insertion
F: gaps 21.6 um, density 0.6, no group       +15.8  +6.1   6,753     no warning         routed
G: as F, only the AXI ports' port-facing     +51.8  +6.3   5,104     11% (135%)         congested, most such dies
registers held to the west strip                                                        close
H: as G, scan pins given the whole period    +49.5  +6.1   6,191     7% (134%), 1 edge  congested, most such dies
in the functional mode                                                      short       close
============================================ ====== ====== ========= ================== ===========================

Setup and hold are after the tree's repair, on placement estimates, in ps.

- A and B congest mostly east and west (two thirds of the overflowing
  gcell edges) in the gap below the reorder-buffer row and between columns
  1 and 2, x 264 to 384 um.
- C's soft blockages emptied the three gaps of cells, which moved into the
  gaps between columns and into the 6 um margins along the die edges. The
  east-west overflow went, but vertical overflow rose between columns 1
  and 2.
- D and E held the AXI ports, their read return, the slot links and the
  register block (30,000 cells) in the 64 um west strip. In D the group
  was formed before scan insertion, which replaced the flip-flops, so only
  the logic was held and every register's wires crossed the strip's edge.
  In E the whole group was held and the strip's edge overflowed instead:
  30,000 cells in 64 um by 326 um, with every wire to the band crossing
  one line.

B's global route went on into repair on routed estimates, which started at
-416.6 ps setup at SS and -162.0 ps hold at FF, mostly on AXI read-data
outputs whose registers the placer had set up to 240 um east of the ports
and on clock branches lengthened by detours. That repair was stopped
unfinished when the next trial reused its folder.

F routed globally without a congestion warning. Its repair on routed
estimates left -166.4 ps at SS, on AXI read-data outputs whose registers
stood far from their ports, and hold repair then took setup to -226.7 ps.
G held only the port-facing registers of the two AXI ports (about 2,000
cells) to the strip. Before repair on its global routes, setup was -182.6
ps at SS and hold -43.3 ps at FF. Its repair stopped at -178.5 ps on the
scan input of u_channel7, a path from the west port across the die that
the functional mode timed at half a period, and it repairs only from the
worst end. H gave the scan pins the whole period in that mode. Before
repair H read -272.6 ps at SS, on the return data from bank 1 to the
landing registers through weak cells on detoured wires, and -31.1 ps hold
at FF. Its setup repair reached +17.4 ps. Hold repair then inserted 12,999
buffers, moved cells out of its way (setup -14.7 ps), and left hold at
-353.2 ps on 760 ends where a fix would cost setup, at holding registers
whose gated clocks arrive late on detoured branches. The incremental
route of those changes overflowed by 239,264 tracks, and the stage was
stopped after 54 minutes, still rerouting.

We took H's floorplan, placement and tree to detailed routing with hold
left unrepaired, so that the first full pass reaches GDS (run 012).

