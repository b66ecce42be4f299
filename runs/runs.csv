run,level,stage reached,WNS setup SS (ps),TNS (ps),worst hold (ps),overflow,DRC count,cell area (um2),note
001,dmc_channel,detailed placement,+41.0,0,,,,6093,ideal clocks; 33444 cells after synthesis
002,dmc_channel,clock tree,+48.2,0,+5.9 (FF),,,6328,DFI port buffer moved to the tree's root; 3390 to 958 hold buffers
003,dmc_channel,final with fillers,+54.7,0,+4.9 (FF),0,0,6341,extracted; 1023 hold buffers
004,dmc_channel,sign-off timing groups,+91.3,0,+3.7 (FF),,,6357,exceptions clocks and sdc failed; build of the second RTL version
005,dmc_channel,sign-off timing groups,+65.7,0,+5.3 (FF),0,0,6341,all eight timing groups pass; build of run 003
006,dmc_channel,whole sign-off run,+65.7,0,+5.3,0,0 judged,6341,22 checks passed; mutants rtl structure crossings record failed on configuration faults
008,dmc_channel,whole sign-off run,+65.7,0,+5.3,0,0 judged,6341,25 checks passed; mutants 16 of 30 and 13 of 20; IR 0.36%
007,ersatz_dmc,detailed placement,-142.7,-2735,,,,117060,ideal clocks; setup repair added; synthesis period 1303 ps (was 1717); 40 of 60 failing ends are scan feedthroughs
009,ersatz_dmc,clock tree,-219.2,-44652,+5.3 (FF),global route stopped (21% of die over capacity),,117562,routed partition views; 16930 hold buffers (7.43%); clk_mc insertion 796 ps and skew 248 ps fail; worst functional -60.0 ps
011,dmc_channel,whole sign-off run,+65.7,0,+5.3,0,0 judged,6341,rebuilt from a clean checkout; 26 checks passed; mutants 17 of 30 and 13 of 20
010,ersatz_dmc,global route trials,+49.5 (tree),,+6.1 (FF; tree),7% of die (134%),,116865,eight floorplan and placement trials judged at the tree and global route; return buses chained; memories on early branches; hold repair on global routes overflowed and was stopped
012,ersatz_dmc,detailed routing (stopped after its passes),-392.1 (global routes),-79857,-65.9 (FF; global routes),124271 router violations,not run,116734,no repair on global routes; mirrored memories and register files moved onto M5 tracks for pin access; extraction refused 10553 faults so no GDS; own checks: hold cells 2.32% SLVT 4.78% scan shift pass; clk_mc 710.4 ps and 175.4 ps on placement estimate
013,ersatz_dmc,detailed routing trials,-444.8 (global routes) / -56.8 (global routes after repair),-240,-6.2 (FF; after repair),none after repair,584 after 8 passes; 129 then 0 in a second call,117675,memories on the M4 track grid; M6 pairs in the edge gaps; the layout tool's crosstalk repair off (100515 buffers with it); trials on the tree-stage database
014,ersatz_dmc,GDS and whole sign-off run,+56.3,0,+4.5,none,0 router violations,116229,memories on clk_mc's own tree after the first pass clocked 9 from gated or pclk buffers; 3 slew violations left; own checks pass: clk_mc 487.8 ps and 93.3 ps; hold cells 8.60%; SLVT 8.13%; scan shift 73 chains
015,ersatz_dmc,GDS and whole sign-off run,+55.1,0,+4.5,none,0 router violations,116232,detoured wires split in the repair round and a second round: 0 slew violations in the flow (3 in run 014); sign-off slack +60.9 setup (SS) +6.1 hold (FF); open: size; routing rule pass timed out; 2 ports without buffer; own checks pass
016,ersatz_dmc,whole sign-off run (stopped in the constraint audit),+55.1,0,+4.5,none,0 router violations,116232,run 015's layout again at commit 21d9fb2: 18 checks pass; open size; routing (rule pass timed out); electrical (2 ports without buffer); stopped after 4 h 22 min at 1674 of 6429 ports of the func SS audit; the early run on the final DEF passes sdc; constrained and exceptions
017,ersatz_dmc,GDS (flow only; no sign-off run),+38.5,0,+6.3,none,0 router violations,116369,port nets and their cells held dont_touch through every repair_timing of the top: 0 ports reach logic unbuffered (2 in run 015); repair rounds with a 20 ps setup margin (+1.5 ps without it); own checks pass with the flow's extraction: clk_mc 509.6 ps and 97.3 ps; hold cells 8.51%; SLVT 12.44%; scan shift 73 chains; flat +38.5/+4.9
018,ersatz_dmc,rebuilt; sign-off checks by groups (no whole run),+50.4 (sign-off),0,+6.2 (FF; sign-off),none,0 router violations (flow); rule pass ran out of time on its second strip,116369,both levels rebuilt from a clean build at commit adfc3b4; partition SIGNOFF PASS (27 checks; record 16 of 16); top: 20 checks pass by groups on run 017's layout (drc on 383 windows; lvs; slack; power); electrical items all pass with every port buffered (the check failed only on its stale pending row; removed); open: size; ir 4.12% against 2% in the channels between partitions; routing rule pass timed out on strip 2 (partition abstract with 1.36 million obstructions); clocks unjudged (reads the audits); sdc constrained exceptions pass in the early run only; own checks pass with the command's parasitics: clk_mc 515.0 ps and 94.1 ps; hold cells 8.51%; SLVT 12.44%; scan shift 73 chains; flat +49.8/+5.3
019,ersatz_dmc,GDS; sign-off checks by groups (no whole run),+64.7 (sign-off),0,+7.0 (FF; sign-off),none,0 router violations (flow); rule pass not ended (305 markers at tile 17 um; none recurring so far),116464,"M6 straps across the channels; partition abstract with M1 to M3 blocked whole (66,382 obstruction rectangles a copy, from 1,353,217) and pins holding their stubs; scan_en flow budget from the mean clock arrival; route gate -120 ps; six threads; commit 8e97261; pass: lock design structure equiv placement crossings rtl gatesim macros levels grid parasitics slack corners power lvs drc (383 windows) and the early sdc constrained exceptions; open: size; ir 2.39%/2.41% at the two register files (4.12% in run 018); electrical one pin 323.8 ps against 320 ps; own checks pass: clk_mc 505.0 ps and 79.8 ps; hold cells 9.33%; SLVT 12.48%; scan shift 73 chains; flat +62.3/+5.3"
020,ersatz_dmc,GDS (flow only; not judged),-28.7,-41.0,+7.9,none,0 router violations (flow; after taking out the wires of 16 nets),120470,"RTL mended for the copy bypass, depth-32 credits, aged batches, bank timers, STATUS and registered resets; six new bench runs pass; partition whole run FAIL: mutants 25 of 30 and record (figures moved); top setup misses by 28.7 ps at SS in the flow with 32 slew violations; ir trial on run 019 netlist 2.10%/2.06%"
021,ersatz_dmc,GDS; sign-off checks by groups (no whole run),+110.8 (sign-off),0,+8.1 (FF; sign-off),none,0 router violations (flow),120606,"the ports' read side (line entries, beat and spare registers, beat generator) held to the west strip: detailed route +89.9 ps with 27 slew violations (313 in run 020), final +90.0 ps in the flow; layout from commit 17e6826; pass: structure equiv crossings lvs placement grid macros power parasitics slack corners electrical ir (1.92%/1.57%) drc routing lock design rtl bench coverage mutants; fail: gatesim (second age order phase from random starts; listed miss); open: size goals levels; tool: sdc constrained exceptions clocks (audits about two hours a mode); own checks pass: clk_mc 568.9 ps and 66.6 ps; hold cells 8.33%; SLVT 13.13%; flat +84.6/+5.8; partition whole run 25 pass, gatesim fail, mutants 28 of 30, record renewed"
022,dmc_channel,GDS; whole sign-off run,+75.0 (sign-off),0,+4.1 (FF; sign-off),none,0 router violations (flow),6682,"hit-pending flag keyed on the direction being served (RTL of commit 31bfa38); write_hits bench run fails before, passes after; SIGNOFF PASS with 26 checks; gatesim passes; mutants 28 of 30 and 19 of 20; record renewed; rebuilt from an empty build folder byte for byte"
022,ersatz_dmc,GDS; sign-off checks by groups (no whole run),+74.9 (sign-off),0,+3.6 (FF; sign-off),none,0 router violations (flow),120565,"route stalled at 45 to 48 violations at memory pin edges until global routing kept half the tracks there (commit 5d3b2d1); electrical failed on test_mode's nets (400.6 ps against 297.4) that case analysis hid from the flow, mended by the repair rounds with held ports free (commit 8965f91); on that layout pass: structure equiv crossings placement lvs grid macros power parasitics slack corners electrical ir (1.93%/1.57%) gatesim levels drc routing; RTL checks pass: lock design rtl bench coverage mutants (27 of 30); open: size goals; tool: sdc constrained exceptions clocks; own checks pass: flat +74.5/+4.1"
