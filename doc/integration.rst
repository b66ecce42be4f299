Integration notes
=================

Ersatz-DMC is delivered as one hard block, ``ersatz_dmc``, about 510 by 265 um, which contains
eight placements of a single hardened channel partition, ``dmc_channel``. The AXI and APB ports
are on its west edge and the eight DFI ports on its north and south edges, one beside each
partition. Its ports and their behaviour are specified in Interfaces, and its floorplan
and budgets in the specification. These notes cover what the chip around it must provide.

Clocks
------

================== ========= =========================== ==============================================
port               frequency source                      notes
================== ========= =========================== ==============================================
``clk_mc``         900 MHz   SoC DDR PLL                 LPDDR5X command clock, clocks the whole block
``pclk``           100 MHz   SoC APB clock               asynchronous to clk_mc
``dfi0_clk`` to    450 MHz   divided by two in each      outputs, forwarded to the PHY with their
``dfi7_clk``                 partition                   channel's DFI signals
================== ========= =========================== ==============================================

* The block's timing allows 33 ps of setup uncertainty on clk_mc and 300 ps on pclk. The PLL's
  cycle-to-cycle jitter must fit inside that.
* ``dfiN_clk`` comes from a clock gate that passes every second clk_mc pulse. It is high for
  555 ps in each 2,222 ps period, and every DFI signal is timed against its rising edge. The PHY
  must use only that edge.
* In scan shift the tester drives clk_mc and pclk at 100 MHz, and clk_mc replaces the divided
  clocks.

Mean clock arrival
~~~~~~~~~~~~~~~~~~

The AXI and APB port budgets count from the mean arrival of the clock at the block's port
registers, not from the clock pin. The NoC's AXI registers and the APB bridge's registers must be
clocked at the same arrival, measured from the point where the clock's path into the block and
the path to those registers divide. With that, the 500 ps and 5 ns budgets in the specification hold
on both sides of the boundary.

======== ============================== ======================================================
clock    mean arrival assumed at SS      measured
======== ============================== ======================================================
clk_mc   550 ps                          pending, from the top's clock tree, for each corner
pclk     150 ps                          pending, from the top's clock tree, for each corner
======== ============================== ======================================================

The clk_mc figure is the block's planned insertion, since the top balances its own registers to
the partitions' registers. The pclk tree reaches only the APB register block in the west strip.
The measured figures go into this table when the first clock tree of the top is built.

Resets
------

============== ============================ ======================================================
reset          clock that must run          least length and behaviour
============== ============================ ======================================================
``rst_mc_n``   clk_mc                       Interfaces, section rst_mc_n
``preset_n``   pclk                         two pclk cycles, behaviour in Interfaces,
                                            section preset_n
============== ============================ ======================================================

Both resets assert asynchronously and are released through a two-stage synchronizer, so the
release is seen on the second clock edge after it. clk_mc must keep running while ``rst_mc_n`` is
low, because the block first completes the DRAM writes that it has issued and only then resets
its clk_mc logic. Each reset may be applied alone, and traffic on the other side goes on.

The DRAM is not reset by the block, which leaves a clk_mc reset through a recovery sequence of
its own (about 400 cycles with the register reset values). DRAM initialization, training, mode
register writes and ZQ calibration are not done by the block. They must be complete before
``rst_mc_n`` is first released, and must not be repeated while the block is out of reset.

DFI and dfi_clk
---------------

Each channel has one DFI 5 port at a 1:2 ratio, with the prefix ``dfiC_``. Channels 0 to 3 are on
the north edge and 4 to 7 on the south edge, west to east. Each pin lies at the x of its
partition's pin, and the pin order file of the hand-off gives every position.

* ``TPHY_WRLAT`` and ``TRDDATA_EN`` are APB registers and must be set to the PHY's values before
  traffic starts. They must not change while commands are in flight: ``dfi_rddata_en`` comes
  from a history of issued RDs tapped at the current ``TRDDATA_EN``, so a change soon after a RD
  drives a second enable pair for it. The block accepts a ``TPHY_WRLAT`` from 8 clk_dfi cycles
  up, and the specification lists an open point on its top value.
* ``dfiC_clk`` stops low while the partition is held in reset, and its first rising edge after
  the release is the first edge of the recovery. The PHY must tolerate the stopped clock.
* No command from before a clk_mc reset reaches the PHY after it. The block drives the write data
  of every WR that it issued, and takes and drops read data, until its internal reset. Read data
  of an RD that the PHY has not returned by then is never taken, and the PHY must drop it rather
  than return it after the release.

Power
-----

The block has one supply pair at the kit's 0.7 V, with no power gating or retention. Its estimated
power at TT under the workload is 156 mW, or about 223 mA, of which the 18 macros take 51 mW.
The specification gives each load, and every figure is an estimate until the workload runs measure it.

The static IR-drop limit is 3% per rail (21 mV), measured from the block's feed points on its M9
straps. The top takes 2% and each partition 1%. The drop in the chip's grid up to the feed points
is outside this share, so the chip must hold the feed points at the supply, within its own budget.
The feed points are given in the top's sign-off configuration (signoff/ersatz_dmc.toml).

Hand-off views
--------------

``make handoff`` builds both levels and gathers every view into build/handoff/. The constraints
are committed, and the rest is built from the checkout.

============================== ================ ============================== ======================================
view                           level            corners or modes               file in build/handoff/
============================== ================ ============================== ======================================
GDS                            top              none                           ``ersatz_dmc.gds``
abstract (LEF)                 partition        none                           ``dmc_channel.lef``
timing model (Liberty)         partition        SS, TT, FF                     ``dmc_channel_ss.lib`` and so on
netlist                        both             none                           ``ersatz_dmc.v``, ``dmc_channel.v``
parasitics (SPEF)              both             one RC set                     ``LEVEL.spef``
SDC                            both             func, shift                    ``LEVEL.MODE.sdc``
pin order                      both             none                           ``LEVEL.pins``
hold-buffer report             each level       none                           ``LEVEL.hold_cells.rpt``
============================== ================ ============================== ======================================

The partition's abstract blocks M1 to M3 whole and gives M4 to M6 the shapes in use, so a router
at the top may use the partition's free M4 and M5 tracks and the three M6 bands, but nothing
below M4. The M6 bands carry no obstruction at all. Each signal pin on M5 also holds the stub of
its own net that touches it, which the abstract writer would otherwise leave as an obstruction of
no net beside the pin.

The hold-buffer report lists the hold buffers and delay cells of each level with their share of
the level's cell area. The SDC of a mode is the one that sign-off reads. The partition's Liberty
leaves out any driving cell on its ports, so the top's own drivers are timed in their place.

Scan
----

============== ===== ==== ================================================================
port           dir   bits meaning
============== ===== ==== ================================================================
``test_mode``  in    1    1 in scan shift and capture, 0 in functional mode
``scan_en``    in    1    1 shifts, 0 captures
``scan_in``    in    73   bit 8c + j is chain j of channel c, bits 64 to 71 are the top's
                          clk_mc chains, bit 72 is the top's pclk chain
``scan_out``   out   73   numbered as ``scan_in``
============== ===== ==== ================================================================

* Shift runs at 100 MHz with ``test_mode`` and ``scan_en`` high.
* Scan flip-flops have only an inverting output, so each stage inverts. The chain report written
  after stitching gives each chain's length and whether its output is inverted, and the pattern
  generator must take both from it.
* A chain that crosses from a clk_mc branch to a clk_dfi branch passes a lockup latch.
* A few flip-flops with an asynchronous clear (the DFI phase-valid flags) are not on any chain.
* Chain lengths are about 1,000 flip-flops in a partition and about 1,400 at the top. The
  measured lengths are pending until the chains are stitched.

Not supported
-------------

* Exclusive access. AxLOCK is not a port, so an exclusive access is served as an ordinary one and
  answered OKAY, which tells the master that exclusive access is not supported. The write is
  performed.
* AXI protocol checking. A burst that breaks the AXI4 rules is not detected, and its outcome is
  undefined.
* AxCACHE, AxPROT, AxQOS and AxREGION are not ports. There is no quality of service.
* Error responses. BRESP and RRESP are always OKAY, and there is no ECC.
* Address bits 39 to 36 are ignored, so addresses that differ only there alias.
* All-bank refresh, power-down and self-refresh are never issued.
