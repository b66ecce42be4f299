007 Top placed with setup repair
================================

The top was placed on the RTL of d10e881 with 684.8 ps of negative setup
slack at SS. Two things kept it there. Synthesis found no timing model for
the partitions, took each partition pin as due at 0.6 of the period, and
then had to stretch clk_mc to 1,717 ps so that the DFI read data, arriving
1,000 ps after the edge, could reach the partitions. The netlist was sized
for that period. The placement stages then ran only design rule repair, so
nothing brought the paths back to 1,111 ps.

We made two changes:

- The read data's latest arrival in the functional SDC is now 0.9 of the
  clk_mc period, rounded to the picosecond. That is exactly 1,000 ps at
  1,111 ps, so the sign-off bound is unchanged, but it scales with the
  period that synthesis tries. Synthesis now settles at 1,303 ps.
- The detailed placement stage repairs setup before legalization when the
  design's settings ask for it. The top asks for 10 passes with 20 ps of
  margin. The partition sets neither value and keeps its old behaviour.

================================ ============== ==============
figure                           before         after
================================ ============== ==============
synthesis period                 1,717 ps       1,303 ps
cells after synthesis            78,998         79,177
setup WNS at SS, global place    -719.9 ps      -572.5 ps
setup TNS at SS, global place    -239.5 ns      -427.4 ns
setup WNS at SS, detail place    -684.8 ps      -142.7 ps
setup TNS at SS, detail place    -515.5 ns      -2.74 ns
failing endpoints, detail place  not counted    60
design area, detail place        117,715 um2    117,060 um2
================================ ============== ==============

The repair started from 4,988 failing endpoints. It removed about 18,900
buffers, inserted 11,400 and resized most of the top's cells, so the area
fell slightly. A trial with 30 passes gave the same result to the
picosecond, because the repair stops early once the worst endpoint is out
of its reach.

Worst paths
-----------

Clocks are ideal and wires estimated. The ten worst endpoints are all scan
feedthroughs, from a partition's scan_out pin to the top's scan_out port:

::

  scan_out[31] (output)                 522.50  665.20 -142.70 (VIOLATED)
  scan_out[63] (output)                 522.50  655.77 -133.27 (VIOLATED)
  scan_out[29] (output)                 522.50  631.44 -108.94 (VIOLATED)
  scan_out[30] (output)                 522.50  624.86 -102.36 (VIOLATED)
  scan_out[61] (output)                 522.50  623.11 -100.61 (VIOLATED)
  scan_out[22] (output)                 522.50  609.45  -86.95 (VIOLATED)
  scan_out[62] (output)                 522.50  606.60  -84.10 (VIOLATED)
  scan_out[28] (output)                 522.50  602.78  -80.28 (VIOLATED)
  scan_out[21] (output)                 522.50  599.35  -76.85 (VIOLATED)
  scan_out[23] (output)                 522.50  596.11  -73.61 (VIOLATED)

The worst one leaves u_channel3 329 ps after the clock, by the partition's
model, and then crosses the die to the west edge through nine repeaters
(336 ps, about 450 um) against a budget of 555.5 ps. The worst of them
leave channels 2, 3 and 7, in the two eastern columns of the die. The same
feedthroughs also set the period that synthesis finds. We left them
constrained as they are.

Of the 60 failing endpoints, 40 are scan feedthroughs, with 2.40 ns of the
2.74 ns TNS. The other 20 fail by 55.5 ps at most and 336 ps in total:

- u_rob.u_return_0.head_ready, -55.5 ps, 27 levels of logic from the
  return queue's head pointer.
- axi0_rdata and axi1_rdata outputs, -48.2 ps at worst, with the registers
  placed far from the west ports and long repeater chains.
- u_channel3/scan_in[2], [6] and [7], -37.1 ps at worst, chains of the top
  entering a partition.
- u_rob.u_return_1.head_ready and u_axi0.out_data[9], under 10 ps.

What remains
------------

- The scan feedthroughs need a decision: a pipeline or lockup stage near
  the far partitions, a budget of 500 ps (the lowest that the sign-off
  limits for test ports allow in functional mode), or timing in shift mode
  only. None was tried.
- The return queue's head_ready cone and the AXI read data to the ports
  need work in the RTL or in placement, not more repair passes.
- The repair rebuilt 563 cones of logic after scan stitching. The flow's
  equivalence check reads the stitched netlist, so those changes are not
  covered until a later netlist is checked.
- Hold, the clock tree and routing were not run.

The placed top is drawn in doc/images/ersatz_dmc_detail.png (make picture-ersatz_dmc
PICTURE_STAGE=detail): the west strip, the two rows of partitions and the macro band in
its four columns.
