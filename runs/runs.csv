run,level,stage,netlist,cells,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,note
001,fex_stripe,synthesis,first RTL (LANES 8),129424,0.050,0.000,-0.015,,,15939,ideal clocks and no wires; over the 81000-cell size limit
002,fex_top,synthesis,first RTL,32343,-0.233,-6.447,-0.012,,,4393,top timed flat with the partition netlist; normalizer squares in one cycle
003,fex_stripe,placement,run 001 netlist,132508,-0.0004,-0.0004,,,,17520,die 256.2 x 187.9 um at 52.3%
004,fex_top,placement,run 002 netlist,32108,-0.2115,-3.119,,,,,desc_tready to the packer 600 um away; rst_n gate at the ports
005,fex_stripe,synthesis,LANES 5 describer and smaller front,73604,0.141,0.000,-0.015,,,10449,ideal clocks and no wires
006,fex_top,synthesis,pipelined normalizer,28586,0.147,0.000,-0.012,,,,ideal clocks and no wires
007,fex_stripe,placement,run 005 netlist,74516,0.0488,0.000,,,,12022,die 224.6 x 166.3 um at 51.9%; scan flops swapped in; SI tied
008,fex_stripe,synthesis,two-record link store and active-keypoint guard,75773,0.136,0.000,-0.015,,,,ideal clocks and no wires
009,fex_stripe,placement,run 005 netlist; straps 2.16 um (M5) and 2.7 um (M6),74516,0.058,0.000,0.0123,,,11934,static drop 1.15% at activity 0.2 (was 3.9%); hold at the slow corner
010,fex_top,placement,pipelined normalizer; run 009 partition views,28586,0.0102,0.000,0.0146,,,5967,die 934.8 x 265.7 um (3.52:1); regions for intake and packer; repeaters every 80 um
011,fex_stripe,placement,run 008 netlist (two-record link store),75773,0.0351,0.000,,,,12537,die 228.1 x 168.5 um at 51.7%; SLVT 18.1% of cells
012,fex_top,placement,run 011 partition views; normalizer bit-pair fault,,0.0035,0.000,,,,5972,die 948.7 x 267.8 um (3.54:1)
013,fex_top,placement,normalizer fix; run 011 partition views,29118,0.0046,0.000,,,,6017,die 948.7 x 267.8 um (3.54:1); SLVT 11.8% of cells
014,fex_stripe,clock tree,run 011 placement; chains stitched; 11662 hold buffers,,-0.0105,-0.0263,0.0073,,,,SS setup and FF hold after repair; utilization 56.4%; run by hand from build/route
015,fex_stripe,global route,run 014,,-0.0148,-0.0911,-0.0003,0,,,2315 more hold buffers; 831 mm of wire; detailed route not started
016,fex_stripe,detailed route (stopped),run 011 placement; tree before chains; chains in leaf order; clocks on M4 to M6,,0.0055,0.000,0.0041,0,44386,,3058 hold buffers after the tree and 346 cells at global route; figures at global route; 44386 violations after the first detailed pass (66 min); stopped
017,fex_stripe,global route (stopped),three-pass sampling array,78116,-0.0284,-0.0669,0.0012,0,,13487,placement WNS +21.0 ps at 52.3%; 4359 hold buffers; below the -20 ps floor for detailed route; input registers 50 ps after the mean arrival
018,fex_stripe,clock tree (trials),run 017 placement,,-0.0425,-1.2804,0.0050,,,,tree options and port registers moved toward the mean arrival; none better than run 017 (record 016)
019,fex_stripe,global route (stopped),run 017 netlist and placement; global route keeps 55% of M2 and 45% of M3,,,,,,,,tree and chains as run 017 (identical figures); global route still removing overflow after 25 extra iterations (40 min); stopped; the 16040 stitched flops shift clean through all four chains
020,fex_top,clock tree (stopped),flopped reset ports; partition views from the run 017 tree,28795,-0.0807,-0.1683,,,,6111,placement 955.6 x 267.8 um (3.57:1); register tree 1.2 to 1.4 ns against 0.49 ns at the partitions; setup -322 ps before repair; stopped (record 020)
021,fex_stripe,detailed route (stopped),run 017 netlist and tree; global route keeps 35% of M2 and 30% of M3 free,,-0.0076,-0.0155,-0.0000,0,44730,,figures at global route (226 s without overflow; 324 cells added in repair); 44730 violations after the first detailed pass (60 min on 12 threads); stopped; run by hand with the committed scripts in a scratch folder
022,fex_top,mutants,frozen RTL,,,,,,,,whole block 26 of 30 and 19 of 20 after the mixed21 rows; partition 27 of 30 and 16 of 20 (record 022)
023,fex_stripe,placement (trial),run 017 netlist; M5 straps 4.32 um apart (half the via stacks),,0.0288,0.000,,,,,static drop 2.49% (VDD) and 1.90% (VSS) at activity 0.2 against 1.15% at 2.16 um; over the 1.5% share of the level; settings not committed
024,fex_stripe,detailed route (cut off),frozen netlist; M5 straps 4.32 um apart; 40 ps minimum delay on core inputs,78116,-0.0276,-0.0903,-0.0052,0,,,figures at global route after repair; after the tree +7.5 ps setup and 3920 hold buffers; first detailed pass 30 to 50% done after 17 min with 7982 violations when the machine was shut down; build lost (record 024)
025,fex_stripe,detailed route (stopped),frozen netlist; as run 024,78116,-0.0276,-0.0903,-0.0052,0,37106,,figures up to global route equal run 024; first detailed pass 46.5 min on 11 threads (37106 violations; M2 eolKeepOut 9780); second pass under 20% after 40 min; stopped (record 024)
026,fex_top,global route (stopped at the floor),frozen netlist; partition views from run 025's tree; own trunks to the partitions' clock pins,,-0.1380,-8.933,-0.0744,0,,,trunks put the partitions' registers within 13 ps of the top registers' mean; top registers 709 to 960 ps (mean 771) after the tree; packer up to 200 ps after the mean; 276 failing endpoints (record 026)
027,fex_top,clock tree (trial),run 026 placement; late-leaf limit 50 ps,,-0.1807,-6.642,,,,,setup before repair -180.7 ps against -157.1 ps at 100 ps; not kept (record 026)
028,fex_stripe,GDS (route bounded to its first pass),frozen netlist; as run 025,78116,-0.0537,-0.633,-0.0128,0,32284,,detailed route 49.6 min on 11 threads bounded to pass 0; routed and extracted before repair (ECO repair left out while the route is bounded: its routing pass stopped on DRT-1231); 0 antenna violations; scan shift through all 16040 flops of the routed netlist passes; views from the routed database (clock tree path 179.6 ps at the slow corner); signoff run in full (record 024)
029,fex_top,detailed route (first pass killed at 90%),frozen RTL; partition views from run 028's routed database; late clock gates move like late leaves; three moved leaves a net,,-0.1639,-2.247,-0.0283,0,,,figures at global route after repair; top clk registers 539 to 671 ps after the tree (run 026: 709 to 960); after the tree -25.8 ps setup and 4386 hold buffers; first detailed pass 16836 violations in 95 min on 6 threads; bounded rerun on 12 threads killed for memory at 90% (10324 violations) (record 029)
030,fex_stripe,detailed route (stopped),frozen netlist; core from 52% utilization with the SRAMs counted (253.6 x 203.0 um); port buffers on the chain inputs,78116,-0.0441,-0.4766,-0.0163,0,,12909,figures at global route after repair (floor -35 ps not met); after the tree -38.1 ps setup and 3112 hold buffers; global placement minimum feasible density 0.50 against 0.80 in run 028; first detailed pass 6684 violations at 50% when stopped to free memory (record 030)
031,fex_stripe,detailed route (stopped),frozen RTL; synthesis keeps array registers' names; a free site beside each cell from the repair on; outline as run 030 (253.2 x 203.0 um),77717,-0.0258,-0.1589,-0.0118,0,,12867,figures at global route after repair; after the tree -1.4 ps setup and 3943 hold buffers; first detailed pass 16233 violations at 80% after 70 min on 6 threads (run 028: 19878) when stopped to free memory for the top (record 030)
032,fex_stripe,GDS (route bounded to its first pass),frozen RTL; run 031 up to global route (same inputs); route bounded to pass 0 on 11 threads,77717,-0.0512,-0.2449,-0.0099,0,29589,13489,detailed route pass 0 in 38 min on 11 threads (32 GB); routed and extracted before repair (ECO repair left out while the route is bounded); 0 antenna violations; views one corner a session (clock tree path 291.8 ps at SS); scan shift through all 16039 flops of the routed netlist passes; layout check passes (53.2% with SRAMs)
034,fex_stripe,global route (trial),run 032's tree; global-route adjustments M2 0.50 M3 0.45 M4 0.30 (M5 and M6 0.25) against 0.35 0.30 0.25,77717,-0.4127,-31.22,-0.0652,0,,,no overflow; before repair -759.9 ps (TNS -42174) against -114.8 in run 031; after repair -412.7 ps; worst path from SRAM bank 12 through a detoured AOI221 stage of 463 ps in u_buffer; stopped at the -60 ps floor; not kept (record 032)
033,fex_top,GDS (route bounded to its first pass),frozen RTL; partition views from run 032; port capture leaves aimed before the mean; die 1048.9 x 302.4 um,28834,-0.2093,-10.107,-0.1716,0,17429,6387,figures routed and extracted before repair by the flow: its extraction left the 16 trunk nets partly unannotated (partitions' clock pins at 133 ps against 380 after the tree); sign-off on the same layout reads -69.9 ps setup and -36.0 ps hold (FF); global route -197.2 ps (TNS -4725.5) and -36.6 ps hold; detailed route pass 0 in 65 min on 8 threads; 592 shorts; static drop 3.02%; flat timing -263.5 ps setup (SS) and -120.0 ps hold (FF); shift simulation passes through 71369 flops (record 032)
035a,fex_stripe,global route (stopped at the floor),frozen RTL; one root buffer at each clock pin; shift hold budgets in the repair; placement density 0.55,77717,-0.0740,,,0,,,after the tree -106.9 ps setup (scan_out[1] chain end behind a late clock gate in u_generator); global placement 2212 s; stopped below the -60 ps floor (record 035)
035b,fex_stripe,detailed route (cut off),as run 035a; the flop nearest each scan_out pin ends its chain,77717,-0.0066,-0.0083,-0.0027,0,,,figures at global route after repair (hold +16.1 ps SS and -2.7 ps FF); after the tree +7.5 ps setup and 3451 hold buffers; 53.2% of the core with the SRAMs; the machine was replaced in detailed route and the build lost (record 035)
036,fex_top,clock tree (trial),partition views from run 032 timed with their SPEF; grid M7 and M8 5.4 um and M9 10.8 um; normalizer region 172.8 um,,,,,,,,static drop with the partitions' current alone on the placed grid 0.91% against 3.02% at the run 033 pitches (estimate); top registers 688 to 1045 ps after the tree; port registers -4.3 to +268 ps from the mean; build lost (record 035)
038,fex_top,clock tree (trials),partition views from run 037 after its tree (estimated wires); taps at the partitions' pins with group trees below them,28836,-0.1120,-2.708,-0.0970,,,,placed 1143 s in global placement with the 5.4 um grid; clk registers 771 to 823 ps (661 to 1050 before); port capture registers +7 to +20 ps from the mean; partitions' inside arrival +1.0 to +2.4 ps (SS) and +12.6 to +14.0 ps (FF) from the register mean; clock pin slew 58 ps at SS; figures after the tree before repair (record 038)
038b,fex_top,global route (stopped at the floor),as run 038 with the committed tree; by hand beside the partition's route,,-0.1692,-4.550,-0.0323,0,,,after the tree -27.5 ps setup and 2166 hold buffers; before repair -116.7 ps; after repair -169.2 ps on a normalizer logic path (1091 ps of data path); scan-shift hold in the normalizer with about 80 ps of skew (record 038)
037,fex_stripe,detailed route (ECO running),frozen RTL; as run 035b rebuilt from synthesis on a new machine,77717,-0.0273,-0.0643,-0.0116,0,0,,figures routed and extracted before the ECO; global route -6.6 ps after repair as run 035b; unbounded detailed route to 0 violations in seven passes (30502 4160 2508 85 3 3 0) in 2 h 56 min on 10 threads; ECO repair 137 cells changed (123 of them moved by its legalization); its route retried once on DRT-1231 and kept 1345 markers after three passes (1826 1358 1345); no ECO database (record 037)
039,fex_top,global route (diagnosis),run 038's tree database; stage repeated with checkpoints,,-0.1692,-4.550,-0.0323,0,,,setup -103.7 ps after the setup repair (rst_n) and -169.2 ps after legalization and the incremental route (11872 nets routed again with detours); a full route after the same legalization reads -96.7 ps; reset input delays from the clock's edge (record 038)
037b,fex_stripe,ECO (stopped),run 037's routed database; unchanged cells locked through the ECO legalization,,-0.0273,-0.0643,-0.0116,,,,figures before the repair as run 037; 93 cells moved (35.1 um in all) and 185 nets routed again; its route stopped on DRT-1231 at the same scan-enable pin as run 037's ECO and was stopped at the session's end during the retry (record 037)
040a,fex_top,global route (trial),run 038's placement; pixel capture registers in groups of their own 100 ps ahead; cells unchanged by the repair locked through its legalization,,-0.0045,-0.0254,0.0088,0,,,after the tree +5.8 ps setup and 221 hold buffers; pixel capture registers up to 103.4 ps before the mean (outside the sign-off's 50 ps); before repair -123.4 ps; hold after repair +21.3 ps SS and +8.8 ps FF (record 040)
040b,fex_top,global route (trial),as run 040a with a 30 ps lead,,-0.0001,-0.0001,-0.0147,0,,,after the tree +3.8 ps setup and 739 hold buffers; port capture registers -34.3 to +21.2 ps from the mean; before repair -135.4 ps; pixel inputs +0.6 ps setup at SS and -14.7 ps hold at FF after repair (RSZ-0064); trunk west branch on M4 and east branch on M6 (record 040)
040c,fex_top,global route (stopped),as run 040b with clock nets on M5 to M7,,-0.2466,-9.678,-0.1413,0,,,figures before repair; global route 542 s against 111 s with the group trees detoured; stopped and not kept (record 040)
041a,fex_stripe,ECO,run 037's routed database; unchanged cells locked through the ECO legalization,77717,-0.0025,-0.0025,0.0032,0,452,,89 cells added and 4 resized; route retried once on DRT-1231; 1693 1318 1311 459 then 452 router markers from pass 4 to 63 (352 on clock nets beside the supply rails); 0 antenna violations (record 041)
041b,fex_stripe,sign-off,run 041a's final database,77698,-0.0025,-0.0025,0.0005,0,0,13264,SIGNOFF FAIL: slack (1 endpoint at -2.5 ps SS); clocks (70.9 ps at TT on 9 pins of one u_generator leaf); electrical (17 pins up to 327.3 ps at FF); routing lvs and drc pass in full and fail only on their pending rows; power 133.6 mW and IR 0.43% (estimates); about 90 min on 6 cores (record 041)
042,fex_top,global route (stopped at the floor),run 041a's partition views; pixel capture lead 40 ps; locked legalization,28836,-0.0849,-0.3943,0.0100,0,,,after the tree +7.8 ps setup and 1979 hold buffers; before repair -146.3 ps; dealer output registers for stripe 3 to u_stripe3 pixel pins across about 800 um (839 ps from the launch clock pin); 20 slew misses up to 415 ps on the ring packet repeaters (record 042)
041c,fex_stripe,ECO closing round,run 041a's ECO database; clock leaves over 60 ps at TT split; repair_design with a 5% slew margin; setup margin 2 ps,77717,0.0035,0.0000,0.0049,0,227,,one u_generator leaf split; 3 slew buffers; 3 cells resized; 13 hold buffers; 21 cells and 46 nets changed; route retried once on DRT-1231 at the same untouched pin (28 min lost); 929 597 594 235 then 227 router markers (164 on clock nets); figures extracted; 2 h 35 min (record 041)
041d,fex_stripe,sign-off,run 041c's final database (closing round),77698,0.0035,0.0000,-0.0003,0,0,13266,SIGNOFF FAIL on slack alone once the clocks and electrical pending rows are removed: hold -0.25 ps at FF in both modes on 1 of 33555 endpoints (accumulator to link store behind two clock gates 87 ps apart); every other check passes; shift simulation layout check and 256x128 check pass; recorded in runs/signoff.csv (record 041)
043,fex_top,global route (cut off),run 041c's partition views; dealer port registers free of the intake region; a tap with no register drives its pin alone,28836,-0.2760,-16.169,-0.0290,0,,,figures before repair; after the tree -61.3 ps setup and 2219 hold buffers; stripe 3's port registers still by the dealer (841 ps to u_stripe3's pins); cut off at the session's end during repair (record 042)
045a,fex_top,clock tree (stopped),run 041c's partition views; regions for the dealer's port registers beside each partition's pixel pins and for its relay,28836,-0.5016,-120.104,-0.0619,,,,figures after the tree before repair; each register's QN inverter stayed in the intake (1267 ps from a stripe 3 port register to its pin); stopped (record 045)
045b,fex_top,placement (stopped),as run 045a with each port register's output inverter in its region,28836,-0.2746,,,,,,ideal clocks and estimated wires; the credit capture's reset gate stayed in the intake (1226 ps from stripe 3's pix_credit pin); stopped (record 045)
046,fex_top,global route,as run 045b with the gate that alone drives a port register's data input in its region,28836,-0.0014,-0.0023,0.0080,0,,,placement +1.8 ps; after the tree +0.7 ps setup and 459 hold buffers; before repair -125.4 ps; 476 cells added with 36885 locked; 44 slew misses up to 412.9 ps on the ring packet repeaters; detailed route started (record 045)
044,fex_stripe,hold stage,run 041c's closed database; threshold-voltage swaps at FF alone,77698,0.0035,0.0000,0.0049,0,0,13266,8 swaps (no new placement or route); FF hold -0.25 to +4.89 ps with setup unchanged at +3.54 ps; 33 endpoints left between 4.89 and 6.0 ps; views byte-identical to run 041's; sign-off failed only on its emptied pending row fex_stripe:slack (record 044)
044b,fex_stripe,sign-off,run 044's final database,77698,0.0035,0.0000,0.0049,0,0,13266,SIGNOFF PASS fex_stripe: 28 checks passed; power 133.6 mW and IR 0.43% (estimates); shift simulation layout check and 256x128 check pass; recorded in runs/signoff.csv (record 044)
047,fex_stripe,mutants,frozen RTL,,,,,,,,none killed; 29 of 30 (1 set aside) and 16 of 20 as before; 4 equivalent as the write stays in the centre's row up to centre column 227 and reports end at 224; 98 equivalent as the extra rotated-word loads fall in cycles no user takes; 101 equivalent as the extra bank 1 reads reach only free positions of a tile B word; 105 equivalent as the reset-time reads and the one write of the interrupted row reach no later group; 91 stays without a test as its copy takes the design's values 0 to 2 ring cycles earlier and the specification bounds that latency nowhere; bench 46 s unchanged
046b,fex_top,detailed route (cut off),as run 046,28836,,,,0,,,"unbounded on 10 threads from run 046's global-route database; passes 0 and 1 read 16177 and 2994 violations (pass 0 in 75 min), about 194 at 70% of pass 2 when the session ended; build lost with the machine, no database kept (record 045)"
049,both,"bench, coverage and mutants",frozen RTL; bench with the bank latency monitor and the burst limit in burst21; describer's lane-count check,,,,,,,,"sign-off lock, design, bench, coverage and mutants pass at both levels; bank_read_latency_cycles 6 from the monitor; partition 100% lines and branches, mutants 29 of 30 and 16 of 20; whole block 27 of 30 and 20 of 20; an RTL copy with one more bank-path register fails every run at 7 cycles; five keypoints 32 apart stall 2 frames, so the limit is stated at 34 (record 049)"
048,fex_stripe,views (rebuild),frozen RTL with the lane-count check; netlist byte-identical to run 044's,77698,0.0035,0.0000,0.0049,0,0,13266,"rebuilt from synthesis on a new machine on THREADS=8 (10 for routing and ECO); every stage repeated runs 037, 041 and 044: detailed route 30502 4160 2508 85 3 3 0 in 70 min, ECO 452 markers, closing round 227, hold stage 4.89 ps FF and 3.54 ps SS; about 3 h 30 min to views (record 048)"
048b,fex_stripe,sign-off,run 048's final database; bench of run 049,77698,0.0035,0.0000,0.0049,0,0,13266,SIGNOFF PASS fex_stripe: 28 passed in 38 min on 6 jobs; figures equal run 044b's; shift simulation layout check and 256x128 check pass (record 048)
050,fex_top,detailed route (stalled),frozen RTL; run 048's partition views,28836,-0.0014,-0.0023,0.0080,0,,,"placement +1.8 ps, 459 hold buffers and global route -1.4 ps setup and +8.0 ps FF hold after repair as in run 046; unbounded detailed route on 10 threads: 16168 2958 1925 257 violations in passes 0 to 3, 67 by pass 13, then 67 to 206 without falling through pass 61, when the session ended with no database written; 52 to 65 of them M5 spacing from pass 4 on; figures at global route (record 050)"
051,fex_top,detailed route,frozen RTL; run 048's partition views; partitions' grid halo clears the M5 straps from their pins,28836,-0.0212,-0.0851,-0.0003,0,0,,"global route -4.6 ps setup and -0.7 ps FF hold after repair; detailed route on 10 threads bounded at pass 13: 16563 2992 2028 158 16 5 5 0 in 123 min, no antenna violations; figures routed and extracted before the closing round (record 051)"
051b,fex_top,ECO closing round (cut off),run 051's routed database passed on by the first ECO round,28836,0.0026,,0.0050,,,,16 clock leaves over 60 ps at TT split (worst 116.4 ps); repair_design 3 buffers; setup -21.2 to +2.6 ps with 22 cells resized; hold -51.4 to +5.0 ps with 90 buffers; 145 cells and 249 nets changed; ECO route 4307 2606 2565 markers in passes of 25 to 30 min (about 370 M1 and 810 M2 spacing standing) when the machine was shut down; no database kept; figures before the ECO route (record 051)
052,fex_stripe,views (rebuild),frozen RTL; eco.tcl sources eco_common.tcl; closing-round bound unset at the partition,77698,0.0035,0.0000,0.0049,0,0,13266,"rebuilt from synthesis on a new machine on THREADS=8 (10 for routing and ECO); 3_pdn byte-identical (a70ee766); every stage repeated run 048: detailed route 30502 4160 2508 85 3 3 0 in 69 min, ECO 93 cells and 452 markers (352 on clock nets), closing round 227, hold stage 4.89 ps FF and 3.54 ps SS; 3 h 39 min in all (record 052)"
052b,fex_stripe,sign-off,run 052's final database,77698,0.0035,0.0000,0.0049,0,0,13266,"SIGNOFF PASS fex_stripe: 28 passed in 37 min on 6 jobs beside the top stages; recorded figures equal runs 044b and 048b (signoff.csv unchanged); shift simulation through 4 chains, partition layout items and the 256x128 check pass (record 052)"
052c,fex_top,global route,frozen RTL; run 052's partition views,28836,-0.0046,-0.0046,-0.0007,0,,,"after the tree 459 hold buffers and +0.7 ps setup; global route -4.6 ps setup and -0.7 ps FF hold after repair, as run 051; stages to global route 31 min; detailed route bounded after pass 13 stopped in its first pass after 28 min for run 053 (record 052)"
053,fex_top,global route,frozen RTL; run 052's partition views; top global route by wire resistance (grt_resistance_aware),28836,0.0039,0.0000,0.0101,0,,,before repair -20.7 ps setup and +3.2 ps FF hold (run 052: -123.3 and -52.4); 102 cells added by the repair; fresh route of the stage's database: no clock leaf over 60 ps at TT (worst 43.3 ps); detailed route bounded after pass 13 started on 10 threads (record 053)
054,fex_stripe,views (rebuild),"frozen RTL, partition unchanged",77698,0.0035,0.0000,0.0049,0,0,13266,"rebuilt from synthesis a fourth time on THREADS=8 (10 for routing and ECO); 3_pdn and 6_1_global byte-identical to run 052 (a70ee766, b57d9aad); detailed route 30502 4160 2508 85 3 3 0 in 70 min, ECO 93 cells and 452 markers, closing round one leaf split and 227 markers, hold stage 4.89 ps FF and 3.54 ps SS; 3 h 40 min in all (record 054)"
054b,fex_stripe,sign-off,"run 054's final database, twelve-run bench",77698,0.0035,0.0000,0.0049,0,0,13266,"SIGNOFF PASS fex_stripe: 28 passed in 52 min on 6 jobs beside the top stages and the bench lanes; recorded figures equal runs 044b, 048b and 052b (signoff.csv unchanged); shift simulation through 4 chains (16,039 flops) and the 256x128 check on four files pass (record 054)"
054c,fex_top,global route,pixel dealer takes the configuration at the port (commit 9c75c34); run 054's partition views,29061,0.0052,0.0000,0.0100,0,,,"synthesis 29,061 cells (run 033: 28,834); before repair -22.7 ps setup and +2.0 ps FF hold; 75 cells added by the repair; stages to global route 26 min; detailed route bounded after pass 13 started on 10 threads (record 054)"
055,fex_top,detailed route,pixel dealer takes the configuration at the port (commit 9c75c34); run 054's global-route database,29061,-0.0688,-0.7647,-0.0056,0,0,,"from run 054's 6_1_global on 10 threads: 19273 4240 2982 511 145 10 8 6 5 5 5 0 violations in passes 0 to 11 in 10339 s, no antenna violations, 22.4 GB peak, 552681 um of wire; figures routed and extracted before repair, passed on by the first ECO round (record 055)"
055b,fex_top,"early layout check (sign-off --only layout,decks,timing)","run 055's routed database before its closing round, streamed without fill from a scratch copy of the configuration",29061,-0.0688,-0.7647,-0.0056,,,,"PARTIAL by rule: routing no failure (only the pending row with nothing under it); placement, macros, power, parasitics, corners, sdc 23 of 23, constrained and exceptions pass; grid 19362 supply pins of repair cells before the final stage's global_connect, so ir could not run; lvs n-wells without fill; electrical 26 slew pins at SS up to 443.8 ps; clocks port skew 57.5 ps at SS against 50 ps on the 67 pixel capture registers (record 055)"
055c,fex_top,ECO closing round (routing at landing),run 055's routed database,,0.0040,0.0000,0.0054,,,,"no clock leaf over 60 ps at TT (worst 38.1 ps); repair_design 12 buffers on 8 nets; setup -68.8 to +4.0 ps with 17 cells resized; hold -5.6 to +5.35 ps with 14 buffers; 43 cells and 83 nets changed; ECO route pass 0 stopped once at DRT-1231 after 26 min, retried pass 0 2890 markers in 30 min; figures before the ECO route (record 055)"
055d,fex_top,timing check (sign-off --only timing),run 055's routed database before its closing round with two delay-chain stages of the pixel capture group swapped from LVT to RVT,29061,-0.0688,-0.7647,-0.0056,,,,"PARTIAL by rule: clocks pass, port skew 39.3 ps at SS and 29.4 ps at FF (57.5 ps without the swaps); hold on the pixel inputs +14.7 ps at FF in both modes; the other slack and slew misses are those of run 055b (record 055)"
055e,fex_stripe,hold stage (again),run 054's closed partition database; probes read the parasitics before the constraints,77698,0.0035,0.0000,0.0049,,,,"6_4_hold byte-identical to run 054 (64afd3b6...), 8 swaps, +4.89 ps FF hold and +3.54 ps SS setup; 247 s; later stages not started again (record 055)"
055f,fex_top,ECO closing round,run 055's routed database,,-0.0045,-0.0045,0.0054,,2317,,"repair as in 055c; ECO route stopped twice on pins without access (DRT-1231), the third attempt bounded at pass 4: 3825 3192 3161 ... 2317 router markers (1536 spacing on clock nets, 330 shorts), no antenna violations; 3 h 20 min; routed and extracted -4.5 ps setup at SS on u_normalizer read_row[10] (record 055)"
055g,fex_top,hold stage (stopped),run 055's closed database,,-0.0045,-0.0045,0.0020,,,,two RVT swaps on the pixel capture group's delay chain (earliest register 702.6 to 721.1 ps against a mean of 760.1 ps at SS); 14 endpoints under the 6 ps target without a slower cell; stopped on func SS setup -4.53 ps; database kept as 6_4_hold_stopped.odb (record 055)
055h,fex_top,"timing and routing check (sign-off --only timing,routing)",run 055's hold-stage database,,-0.0045,-0.0045,0.0054,,63,,"PARTIAL by rule: one setup endpoint -4.5 ps at SS; hold +5.4 ps FF, +13.9 TT, +25.2 SS; clocks and electrical pass with nothing left under their pending rows; routing 63 markers with 11 shorts, all in u_normalizer between x 789 and 840 um and y 230 and 262 um, at its row clocks (record 055)"
056a,fex_top,mending trials (scratch route of 125 nets),run 055's closed database,,,,,,725,,"router check in the 90 x 60 um box: 229 markers naming 125 nets; trial 1 (neighbours routed) 2377 markers in pass 0 after 13 min, trial 2 DRT-1231, trial 3 (other wires held as shapes) 3021 1224 1118 869 836 791 783 725 in passes 0 to 7, stopped (record 056)"
056,fex_top,mending stage (stopped with the session),run 055's closed database,,,,,,123,,"scratch route of 10473 nets (125 named by markers, 10348 local to the box), 5608 others held with 128875 shapes: 10657 2828 2249 598 282 182 151 123 router markers in passes 0 to 7, about 20 min a pass at first and 7 later; bounded at 30 passes, not ended (record 056)"
057b,fex_top,mending trials (scratch route to pass 0),run 055's closed database,,,,,,3068,,"r5: scratch session from the database aborted with a double free after routing; r6: a patch DEF of 125 nets read back with read_def -floorplan_initialize, 125 of 125 with their old wire length; r7: session from a DEF routed and wrote its DEF; r8: a second box check in one session repeated the first (229), a new session read 3068; r9: all 10473 nets with their non-default rules cleared, pass 0 in 6 min against 17 (record 057)"
057a,fex_top,mending stage (stopped),run 055's closed database,,,,,,88,,"scratch route of 10473 nets with the clock rules kept: 10430 3129 2635 738 421 221 115 97 88 router markers in passes 0 to 8; pass 8 took 44 min on one thread and pass 9 stood at 20% after 20 min; stopped (record 057)"
057,fex_top,"mending, hold and final stages to GDS",run 055's closed database,,0.0039,0.0000,0.0020,,491,,"130 clock rules cleared; scratch route 7990 2029 1725 262 46 3 3 6 0 markers in passes 0 to 8 (16 min); 491 router markers in the box after the splice, no shorts; 3 LVT swaps took SS setup from -6.9 to +3.9 ps; hold stage with launching registers as candidates: 15 scan flops LVT to RVT, FF hold +2.04 ps, SS setup +3.93 ps; 328409 fillers, GDS written (record 057)"
057c,fex_top,full sign-off,run 057's final database,,0.0039,0.0000,0.0060,,379,,"SIGNOFF FAIL: 24 checks pass; slack, lvs and ir fail only on pending rows that no longer fail (removed); routing open with 379 corner and end-of-line markers (no short) between rerouted and held nets in the mended spot, DRC open with 240 judged markers there; +3.9 ps setup at SS, +6.0 ps hold at FF; IR 0.93% VDD and 1.28% VSS (estimate); core_area_um2 in runs/signoff.csv comes from the wrong core area (record 057)"
057d,fex_top,"project checks on the final database",run 057's final database,,-0.0014,-0.0029,0.0023,,,,"flat timing: SS setup -1.4 ps on three pix_tdata input paths, FF hold +2.3 ps; top shift simulation passes (71424 scan flops, 18 chains); no 256x128 instance; floor-plan check fails on the core area that the mending stage's read_def set (record 057)"
