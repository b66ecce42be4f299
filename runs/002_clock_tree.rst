002 Clock tree and the forwarded DFI clock
==========================================

The first tree started from the divider site at the core's centre, with both
clocks behind the matched gates, and was balanced to 8 ps of skew. Hold
repair then added 3,390 buffers (4.3% of area) and left utilization at 74%.
Most of them sat on DFI outputs:

::

  Endpoint: dfi_address_p1[7] (output port clocked by clk_dfi_out)
  Corner: ff
   165.74  165.74   clock network delay (propagated)
    60.00  224.89   output external delay
           191.69   data arrival time
           -33.21   slack (VIOLATED)

The tree builder had hung the buffer of the dfi_clk port on a leaf of the
clk_dfi tree, level with the DFI registers. Each output then needs 70 ps of
path beyond the port's clock edge (60 ps hold and 10 ps uncertainty), and a
clock-to-output of about 40 ps at FF leaves the rest to delay buffers.

Fixes, in the order they were made:

- The port buffer is moved to the root of the divided clock, at the test
  mux, so the forwarded edge leads the DFI registers by the tree's delay.
  Setup to the PHY has over 1 ns to spare, so nothing is lost there.
- clk_mc is stopped at the loads of the divider's gate, not at its output.
  Stopped at the output, it cut clk_dfi off from its master (STA-1062).
- dfi_clk keeps the DFI output delay, since check_setup otherwise reports it
  as an unconstrained endpoint, and gets a false path, since as data it is
  only compared with its own edge.
- scan_en gets an input delay, and the flow times it as data, so that it
  gets a buffer tree and the scan paths get hold repair.
- The divider's gates, mux and phase flip-flop are marked dont_touch. Repair
  had sized the clk_mc gate up to ICGx8DC and left the clk_dfi gate at ICGx1.
- The hold margin was cut from 10 to 5 ps, which took 2,400 buffers off
  ends that already met hold.
- The tree uses SLVT buffers, which took the insertion delay from about
  300 ps to 245.

Each row below is one run of the clock tree stage on the same placement.

================================ ============ =========== ==============
change                           hold buffers utilization insertion (ps)
================================ ============ =========== ==============
first tree, 10 ps hold margin    3,390        74.4%       237-255
5 ps hold margin                 2,591        73%
port buffer at the tree's root   1,159        72%         245-252
================================ ============ =========== ==============

The SDC change then gave synthesis and placement new inputs. On that
placement the LVT tree reached 289 to 302 ps with 2,689 hold buffers, and
the SLVT tree 236 to 248 ps with 958.

On the later RTL of run 001 the same settings gave 1,209 hold buffers, an
insertion delay of 237 to 249 ps and 12 ps of skew. Most hold buffers sit on
scan paths (QN to SI of neighbouring flip-flops on different gated
branches) and on the read-data crossing from clk_dfi to clk_mc.
