009 Top clock tree and global route
===================================

The top was taken from detailed placement through the clock tree and global
routing, by three scripts of its own in flow/ersatz_dmc/ (clock tree, global
route and their timing setup). The shared stage scripts were left as they
are, because every stage of the partition hashes them, and because they
read the memories' Liberty views once per corner, which the layout tool
refuses for a library that is already loaded.

Before the tree we found that the top had been placed against the
partition's early abstract, whose pins no longer match the routed partition
and whose model gives the clock pin no insertion delay. The top now reads
the routed partition's LEF and timing views, and was placed again from the
floorplan on them (3 min 20 s). Its placed timing with ideal clocks looks
far worse (WNS -551.4 ps), since the partition's outputs now carry their
internal clock insertion of about 240 ps, which only the built tree gives
back.

Clock tree
----------

One clk_mc tree starts at the west port and takes the top's registers, its
426 clock gates and the eight partitions' clk_mc pins. The tree builder
reads the partition's insertion from its model (234 to 252 ps at SS) and
clocks the partition pins early. We set:

- SLVT buffers (BUFx4, BUFx8, BUFx12f), as in the partition.
- clock wires estimated on M5, clock routing on M4 to M7.
- -max_skew 40 ps and -max_slew 60 ps. The builder reported 57.1 ps of
  skew for its own tree and let it pass.
- The 20 memory clock pins were taken off clk_mc for the build and then
  joined to the leaf net of the nearest ungated register (2.5 to 72.3 um
  away), so that they are not clocked early with the partitions.

pclk got its own small tree (10 buffers, 250 sinks, 2.9 ps of skew).

The repair after the tree reads the constraints with the tree marked as
built. Two additions were needed at the top, both in
flow/ersatz_dmc/timing.tcl:

- scan_en had no input delay in the functional constraints, which hold it
  at 0. It gets half a clk_mc period and nine periods for setup, since it
  switches only at the 100 MHz shift clock.
- The 36 unused input bits (address bits 36 to 39 of both AXI ports, APB
  write data 12 to 31) drive nothing. Given against a reference pin, their
  input delay is lost and they count as unconstrained endpoints, which
  stopped the first run. They get a plain delay on their own clock.

The clk_mc and pclk bound of one clk_mc period also caught scan_en on its
way to the pclk registers. The saved tree was repaired before scan_en got
nine periods there too, so its setup figure (-219.2 ps) is set by that path
and by the scan feedthroughs. The worst functional path after the tree is
-60.0 ps, into the write data of u_rob.g_bank[3].u_bank.u_half_b.u_macro.

Results
-------

================================= ============ =====================
figure                            placed       clock tree
================================= ============ =====================
setup WNS at SS                   -551.4 ps    -219.2 ps
setup TNS at SS                   -29.6 ns     -44.7 ns
worst functional setup at SS      not split    -60.0 ps
hold WNS at SS, TT, FF            not timed    +11.1, +10.6, +5.3 ps
hold buffers                      0            16,930
hold cells, share of top area     0            7.43%
cell area                         116,837 um2  117,562 um2
stage run time                    3 min 20 s   3 min 10 s
================================= ============ =====================

Placed figures are with ideal clocks. Clock tree figures are on placement
estimates after repair, from the stage's summary report. Before repair the
tree left setup at -1,252.6 ps (scan_en into the pclk registers) and hold at
-306.3 ps (SS), -247.5 ps (TT) and -222.1 ps (FF), with 5,103 ends
failing hold at the last repair.

The clock check (make check-clocks on the tree's DEF, placement estimate,
partition measured on its extracted routed database) fails:

::

  SS       clk_mc        88882        548.1        796.4      248.3
  SS       clk_dfi        5072        560.3        656.9        7.3
  clk_mc insertion ersatz_dmc: 796.4 ps (SS, u_wbuf.g_bank[3].u_bank.u_half_b.u_macro/clk), limit 595 ps: FAIL
  clk_mc skew ersatz_dmc: 248.3 ps (SS, per block), limit 100 ps: FAIL
  clk_dfi insertion ersatz_dmc: 656.9 ps (SS, u_channel7/u_dfi.capture_data[48]$_DFF_P_/CLK), limit 714 ps: pass

The earliest of the top's registers is reached at 548 ps. The partition
pins are reached between 324 ps (u_channel4) and 413 ps (u_channel3 and
u_channel7, in the eastern columns), to which their 232 to 254 ps inside
are added, so the partitions alone reach 667 ps, 72 ps over the
specification's insertion. The partitions are not balanced against each
other (90 ps between pins). The latest sink is a memory that was joined to a
leaf net 72 um away, so the nearest-leaf join overloads the leaf for the
memories that have no register close by.

Global route
------------

Global routing on M2 to M7, with a fifth of each layer held back, stopped
after 3 min 43 s with congestion, so no database was saved and timing on
routed estimates was not reached. By the router, 21% of the die asks for
more tracks than detailed routing can fill, up to 173% near (365.9, 95.8)
um. The worst cut is the edge from (368.2, 89.5) to (391.0, 135.1) um
beside the two memories of u_rob.g_bank[2], which 3,870 nets must cross on
3,054 tracks.

The congestion report lists 20,000 congested gcell edges, with
56,380 tracks of overflow among them, and the worst edges carry 37 to 38
wires on 28 tracks, beside the reorder buffer's bank 2 memories.

A trial with no capacity held back (ROUTING_ADJUSTMENT 0, 1 min 45 s) left
459 congested gcell edges with 754 tracks of overflow, still at the same
place (181% of what detailed routing can fill). The setting stays at 0.2,
since a route that needs every track would not close in detail either.

A second trial with the same setting let the route finish with its
congestion, to see the timing on global routes (2 min 17 s). Before repair
it gave setup -791.2 ps at SS (TNS -634.2 ns), from
u_rob.read_launch[3] to u_rob.g_bank[3].u_bank.turn[0] through detoured
wires, and hold -49.3 ps (SS), -63.0 ps (TT) and -74.9 ps (FF).
The repair on those routes was still in its design rule pass after 8
minutes and was stopped, so no figures after repair on global routes, and
no count of hold buffers added there, exist.

Worst paths
-----------

After the tree the ten worst clk_mc endpoints are scan feedthroughs, as in
run 007 (scan_out[25] from u_channel3, -218.8 ps). The functional DFI
outputs meet setup by 820 ps.

What remains
------------

- The tree must reach the partition pins by 345 ps at SS, the
  specification's 595 ps less the partitions' 250 ps, and the top's
  registers by about 595 ps. A tree for the partition pins of its own, from
  a root nearer the die's centre, and a tighter skew bound are the next
  trials.
- The memories need a buffer of their own on a branch that reaches them at
  the register leaves' time, in place of an overloaded leaf.
- The congestion beside the memory band needs a floorplan change (wider
  channels between the memory banks, or the banks placed nearer the
  partitions they serve) before the top can route. Timing on global routes,
  detailed routing and the clock check on routed wires were not reached.
- The scan feedthroughs are open, as run 007 left them. scan_en is a chain
  of buffers, more than 4.9 ns from the port to its farthest SE pin in the first
  placement, since placement never timed it.
- The stages were run with the flow's layout-run target on these scripts
  (STAGE=cts, then STAGE=groute). The flow's cts and groute targets still
  call the partition's scripts, which fail at the top on the memories'
  views and the divider's cells, so they have no stamps for the top yet.
- The partition's detail stage hash no longer matches flow/detail_place.tcl
  since the top's setup repair was added there, and its abstract is stale,
  so a make of the partition would redo it from detailed placement.
