Design review
=============

Before design work started, the plan was read by people who had no part in it, against the
requirements and the plan only. They worked concrete cases through it, recomputed its budgets and
kept only the faults that they could show with a failing case. Twelve findings came from that
reading (rows 1 to 12). A second reading of the corrected plan added four cases (rows a to d),
each of which changed the design. The table keeps the result. Bench runs are named by their
``+test=NAME`` argument.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - 
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - 1
     - A full-line write's line is fetched for its WR and, under the first rule, freed at once. A
       new write takes the line, and a read of the old address that the search still matches
       copies the new write's data.
     - serious
     - The channel releases a line only after the write's WR has issued, its data has been
       fetched and it has left the search, on the same ordered path as its copies. The top frees
       a line on that release alone.
     - make model (messages), with a fetch ahead of the WR. ``+test=hazards``, reads racing the
       drain of their full-line write.
   * - 2
     - A partial write and a read of the same line wait in an idle channel below the high
       watermark. The blocked read counts as a waiting read, so no drain starts and neither
       request ever issues.
     - serious
     - A write that a queued read waits on is due at once. Only reads that could issue count as
       waiting. The age cap applies to writes and overrides the drain state.
     - make model (messages), deadlock check. ``+test=hazards``, store then load on an idle
       channel and under a read stream.
   * - 3
     - A two-slot write-data stage holds each slot from nomination to the last DFI beat, so a
       drain issues one WR in about 8.5 cycles, about 74 GB/s for the block.
     - serious
     - Fetch on a fetch-first path with a fixed bound, ``TPHY_WRLAT`` at least that bound, and a
       write-data FIFO whose depth the specification derives.
     - ``+test=workload``, throughput figure. ``+test=write_latency``, one WR every four cycles
       at the least ``TPHY_WRLAT``.
   * - 4
     - With a register at every column, a copy for channel 3 or 7 crosses four stages each way
       and returns its first beat in cycle 14, against 10.
     - serious
     - Every spine path is one registered hop from any column to the west strip, with its wire
       delay budgeted at SS.
     - ``+test=copy_latency`` in every channel. Top placed timing of the spine hop at SS.
   * - 5
     - Channels 1 and 5 stream reads whose first halves reach the same reorder-buffer macro in
       one cycle. The mux takes one and the other half line is lost, since DFI read data cannot
       be held off.
     - serious
     - A half-line holding register per channel in front of each macro. Writes go ahead of R
       reads, and each return path reads one line ahead.
     - ``+test=column_stream``, checked against the scoreboard.
   * - 6
     - ``rst_mc_n`` pulses while rows are open and refreshes are owed. The scheduler's state
       clears but the DRAM's does not, so the first access sends an ACT to an open bank, and the
       refresh debt grows past eight.
     - serious
     - A recovery sequence after the reset: wait for the timing copy, take every bank as open,
       PREA, issue the refreshes owed, then serve requests.
     - ``+test=reset_mc``, in mid-traffic, with the DRAM model checking every rule across the
       reset and an access in the first cycle after it.
   * - 7
     - An RD is on a DFI phase when ``rst_mc_n`` asserts. The held divider stops clk_dfi, the
       synchronous clear never acts, and the PHY takes the stale RD at the release, whose data
       then answers the first new read.
     - serious
     - The DFI phase-valid flip-flops are cleared asynchronously by the clk_dfi reset
       synchronizer and kept off the chains. Interfaces states that ``dfi_clk`` stops.
     - ``+test=reset_mc``, with the DRAM model flagging any command at the first ``dfi_clk``
       edges after the release. Four-state reset simulation.
   * - 8
     - Crossing registers aligned to a clk_dfi path of 250 + 100 + 300 ps land at 650 ps, over
       595 ps, and a macro branch 60 ps early spreads clk_mc over 180 ps, against 100 ps.
     - serious
     - The partition's whole clk_mc tree starts at the divider site behind the matched gate
       (100 ps to the site, 200 ps of tree). The macros' early branch is cut to 20 ps, and the
       skew is split as 20, 30 and 25 ps per level.
     - Clock tree: own insertion and skew script, at each level. Flat timing across the
       hierarchy.
   * - 9
     - The spine was planned on M7, which runs north and south in ASAP7. The macros block M1 to
       M4, so only M6 runs east and west over the band, about 1,718 tracks for some 1,230 wires
       and the drops, while the partitions' reserved M6 carried nothing.
     - serious
     - Write beats on M6 along the band. Read beats in the reserved M6 bands over the
       partitions, dropping on M7 at each column. The bands are symmetric about the partition's
       mid-height.
     - Top global route congestion. Floorplan check script, reserved bands.
   * - 10
     - The spine, line registers, slot links, ID tables and AXI boundary need about 11,000
       flip-flops before any mux or control, against 18,000 cells planned for the top.
     - moderate
     - The first synthesis re-derives the top's size. No function is cut and nothing is padded.
     - First synthesis cell count, per unit.
   * - 11
     - Offered: top registers at 550 ps insertion would miss a 500 ps output budget counted from
       the clock port.
     - no fault
     - Port budgets count from the mean clock arrival at the registers, and the NoC's registers
       are clocked at that arrival. the Integration notes state the arrival assumed.
     - Sign-off port budget checks at every corner.
   * - 12
     - An INCR write of eight 8-byte beats to an aligned line writes one macro word four times.
       Each write replaces all 256 bits, so only the last beat's bytes survive while the byte
       enables record all 32, and the line passes as a full-line write.
     - serious
     - The AXI port merges the beats of each half line with their strobes in a register and
       writes the macro once per half.
     - ``+test=bursts``, narrow INCR, WRAP and FIXED bursts checked against the scoreboard, and a
       copied read of such a line.
   * - a
     - With the fetch at WR issue, a 6-cycle fetch, ``TPHY_WRLAT`` of 16 and a WR every four
       cycles, a two-line write-data FIFO is full when the third line arrives.
     - serious
     - Each fetch starts 2 x ``TPHY_WRLAT`` - fetch bound - margin cycles after its WR, so a
       line's residence in the FIFO does not depend on the latency. the specification derives the
       depth from the bound.
     - ``+test=write_latency`` at the largest ``TPHY_WRLAT``.
   * - b
     - ``rst_mc_n`` asserts between a partial write's WR and its data. The DRAM takes a burst at
       its write latency with no data or mask driven, and stored bytes of the line are
       corrupted.
     - serious
     - The assertion stops new commands and drops the AXI readies at once, but the internal
       reset and the divider stop wait 96 cycles, until every issued WR has sent its data and
       mask and every issued RD has returned its data, at the largest latencies that the
       registers allow.
     - ``+test=reset_mc``, with a reset just after a partial write's WR.
   * - c
     - The top's IR-drop analysis has no load figure for the eight partitions, so it would
       pass a grid that fails once they draw current.
     - serious
     - The sign-off command counts each copy of a hardened block at its own run's power, the
       partition's workload run, so the top's analysis carries all eight loads. The top's
       configuration therefore sets no figure of its own for ``dmc_channel``.
     - The top's sign-off ir check, not run yet because the top is not routed.
   * - d
     - In the three cycles out of four with no column command ready, a younger miss's PRE is
       the oldest command that may issue, so rows close while queued hits to them remain.
     - serious
     - A registered hit-pending flag per bank blocks an ordinary PRE. Only an entry past the age
       cap or a forced refresh overrides it.
     - ``+test=hazards``, row-hit protection case. ``+test=workload``.
   * - e
     - Found by ``+test=workload`` on the first top: each port's return picked the lowest-numbered
       ready slot and spent four cycles per burst on its ID table, so young bursts whose other
       lines had not arrived were favoured and port 1 returned no data in a 4,000-cycle window.
     - moderate
     - Each port returns whole bursts in AR order from a 32-entry burst queue. The 32-ID table and
       its limit stay, and links join only the visits of one burst. This changes the plan's
       per-ID slot links. Returning in AR order is legal AXI4, but a slow burst now delays the
       data of other IDs on the same port.
     - ``+test=workload``, ``+test=bursts`` and the per-ID order checks of every run.
