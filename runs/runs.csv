run,level,input,stage reached,setup WNS slow (ps),setup TNS slow (ps),hold WNS slow / fast (ps),overflow,DRC,area (um2),utilization (%),record
slice-standin-1,vtc_slice,register stand-in (40472 cells),detailed placement failed (DPL-0033),,,,not routed,not routed,,,slice_macro_keepout.rst
slice-synth-1,vtc_slice,first RTL (44566 cells),synthesis,,,,,,8813 (synthesis),,
slice-place-2,vtc_slice,RTL 47647 cells,placement; check failed (8224 floating supply pins),-81.0,-46283,-19.4 / -37.9,not routed,not routed,9942,54,slice_floating_supplies.rst
slice-place-3,vtc_slice,RTL 47921 cells,placement with setup repair,3.5,0,-19.3 / -38.0,not routed,not routed,9988,54,slice_place_repair.rst
slice-place-4,vtc_slice,RTL 47921 cells,placement; chains in bands,3.2,0,-19.4 / -38.0,not routed,not routed,9988,54,top_scan_paths.rst
top-synth-1,vtc_top,first RTL (35217 cells with 4 slices and 2 SRAMs),synthesis,,,,,,46896 (synthesis with slice and SRAM areas),,
top-place-1,vtc_top,RTL 35217 cells; slice-place-2 abstract,stopped in setup repair (no iteration in 10 min),-550 (flow SDC),-2643859 (flow SDC),,not routed,not routed,,,top_scan_paths.rst
top-place-2,vtc_top,RTL 35217 cells; slice-place-2 abstract,stopped in setup repair (no iteration in 10 min),-539 (flow SDC),-82195 (flow SDC),,not routed,not routed,,,top_scan_paths.rst
top-place-3,vtc_top,RTL 37039 cells; slice-place-4 abstract; repair with scan_en at 0; chains in bands,placement (checks pass),-108.3 (func SDC); -539.3 (flow SDC),-210 (func SDC); -2855321 (flow SDC),12.7 / -4.6,not routed,not routed,85629 (with slices and SRAMs),71 (with slices and SRAMs),top_first_placement.rst
slice-place-5,vtc_slice,RTL 40953 cells; lane_req_credit on the north edge,placement (checks pass),10.2,0,-19.5 / -38.0,not routed,not routed,9170,54,
top-place-4,vtc_top,RTL 39915 cells with 4 slices and 2 SRAMs; slice abstract 109.2 x 162.8 um,stopped in floorplan (bump site without an M9 strap of its net),,,,not routed,not routed,,,top_bump_sites.rst
top-place-5,vtc_top,as top-place-4; slice M8 and M9 straps centred; bump pads fed over their whole area,placement (checks pass),4.5 (func SDC); -355.4 (flow SDC),0 (func SDC); -1843628 (flow SDC),6.0 / -4.1,not routed,not routed,81023 (with slices and SRAMs),71 (with slices and SRAMs),top_bump_sites.rst
slice-place-6,vtc_slice,RTL 42220 cells (L0_ENTRIES 6; quad numbers; one fill register per bank at the top),placement (checks pass),3.8,0,-26.4 / -39.3,not routed,not routed,9426,54.8,
slice-cts-1,vtc_slice,slice-place-6 database; SRAM clocks on the nearest leaf,clock tree; stopped in hold repair (SRAM fill inputs),-90.6 (before repair),-8665 (before repair),-157.8 / -141.4 (before repair),not routed,not routed,,,slice_route.rst
slice-cts-2,vtc_slice,slice-place-6 database; SRAM clock buffers on the register root,clock tree with repair at both corners,-1.6,-3.1,12.3 / 8.1,not routed,not routed,,,slice_route.rst
slice-grt-1,vtc_slice,slice-cts-2 database,global route without repair; stopped at the route gate,-112.0,-11477,-1.1 / -13.3,0,not routed,,,slice_route.rst
slice-route-1,vtc_slice,slice-cts-2 database,global route with repair (no overflow); detailed route started by hand and not finished (11504 markers at 90% of the first pass after 22 min),-37.2 (global route),-242 (global route),15.1 / 10.0 (global route),0,not finished,10357,60,slice_route.rst
slice-place-7,vtc_slice,RTL 42220 cells (slice RTL unchanged since slice-place-6); rebuilt on a new machine,placement (checks pass),3.8,0,-26.4 / -39.3,not routed,not routed,9426,54.8,
slice-cts-3,vtc_slice,slice-place-7 database; one of seven delay buffers above the free registers removed; leaves of 16 sinks over 30 um,clock tree with repair at both corners (setup with scan_en at 0),1.6,0,8.5 / 8.6,not routed,not routed,9650 (before repair),56 (before repair),slice_route.rst
top-place-6,vtc_top,RTL 39915 cells; slice-place-7 views,placement (checks pass),4.5 (func SDC),0 (func SDC),6.0 / -4.1,not routed,not routed,,,
top-cts-1,vtc_top,top-place-6 database with the placed slice's views,clock tree; stopped (the placed slice's view gives a 1.5 ns clock tree path and 2754 delay buffers),,,,not routed,not routed,,,slice_route.rst
slice-grt-2,vtc_slice,slice-cts-3 database,global route with full setup and hold repair; stopped after 82 min (GRT-0232 in the incremental route after 877 hold repairs),-19.5 (during repair),,,congestion,not routed,,,slice_route.rst
top-place-7,vtc_top,RTL 539a178 (39736 cells); slice-cts-3 views,placement (checks pass),-20.4 (func SDC),-38.4 (func SDC),6.0 / -5.2,not routed,not routed,,,
top-cts-2,vtc_top,top-place-7 database with the slice-cts-3 views,clock tree; stopped (the tree builder balanced the top's registers against the slice's insertion delay with 158 delay buffers: 450 ps at the fast corner),,,,not routed,not routed,,,slice_route.rst
slice-grt-3,vtc_slice,slice-cts-3 database,global route with repair on the worst 5% and hold limited to 2% more cells; stopped after 70 min (GRT-0232 in the incremental route again),-19.7 (during repair),,,congestion,not routed,,,slice_route.rst
top-cts-3,vtc_top,top-place-7 database with the slice-cts-3 views; slice clock pins off the tree,clock tree; slice clocks back on their root gates reached the slices at 315 to 365 ps (fast) against a register mean of 306 ps; stopped,,,,not routed,not routed,,,slice_route.rst
top-cts-4,vtc_top,top-place-7 database; slice clocks climbed to the clock port's net (135 to 156 ps at the fast corner),clock tree; before repair -393.4 ps setup (top to u_slice3) and -196.2 ps hold (6406 endpoints; slices to top); hold repair out of buffers (RSZ-0060) and bounded setup repair without progress; stopped,-393.4 (before repair),-57385 (before repair),-196.2 / -155.0 (before repair),not routed,not routed,,,first_full_pass.rst
slice-grt-4,vtc_slice,slice-cts-3 database,global route without repair (no overflow); route gate floors lowered for this pass,-81.8,-8742.5,-3.3 / 4.4,0,not routed,,,first_full_pass.rst
top-grt-1,vtc_top,top-cts-4 database without repair after the tree,global route without repair (no overflow; 19% of M2 to M7),-476.2,-177788.0,-248.1 / -237.9,0,not routed,,,first_full_pass.rst
slice-route-2,vtc_slice,slice-grt-4 database,detailed route (0 markers after 7 passes in 131 min); ECO stage run with ECO_REPAIR=0 (extracted: setup 79.0 ps; hold -32.1 / -19.4 ps at 111 / 156 endpoints); GDS,79.0 (extracted),0,-32.1 / -19.4 (extracted),0,0 (router),16591 (final report),,first_full_pass.rst
slice-signoff-1,vtc_slice,slice-route-2 GDS and database,full sign-off run: OPEN (slack; slew on the scan-enable net; IR drop 0.313%),-77.4 (extracted; func SS),-8807,-3.2 / met,0,0 (deck; 18826 markers in rules that stock blocks break),,,first_full_pass.rst
top-route-1,vtc_top,top-grt-1 database,detailed route stopped in its first pass (10516 markers at 60% after 35 min) to end this pass,,,,0,not finished,,,first_full_pass.rst
slice-eco-1,vtc_slice,slice-route-2 database; parasitics read back; repair with an incremental route that kept unchanged nets' wires,repair (4 slew buffers; setup to -7.6 ps with a 5 ps margin on estimated wires; 33 hold buffers) then ECO route stopped (644293 router markers at 30% of the first pass),-77.4 (extracted; before repair),-6600.4 (before repair),-7.0 / 3.2 (before repair),,not finished,,,views_and_top_tree.rst
top-cts-5,vtc_top,top-place-7 database; slice views from slice-route-2 with propagated clocks and insertion delays,clock tree; slice registers within -10.1 to 43.6 ps of the top's at slow and -8.7 to 8.7 ps at fast; hold repair stopped at its limit (RSZ-0060),-393.4 (before repair),-30282.7 (before repair),-139.6 / -94.2 (before repair),not routed,not routed,,,views_and_top_tree.rst
top-cts-6,vtc_top,as top-cts-5 with the root gates' enable registers clocked from the root,clock tree; stopped (enable register data 929.2 ps late at slow),-929.2 (before repair),,-385.3 / -238.4 (before repair),not routed,not routed,,,views_and_top_tree.rst
top-cts-7,vtc_top,as top-cts-5; hold repair limit 25%,clock tree with bounded repair (10740 hold buffers),-242.6,-4231.6,5.9 / 7.7,not routed,not routed,,,views_and_top_tree.rst
top-grt-2,vtc_top,top-cts-7 database,global route without repair (no overflow after 18 extra iterations; 19.4% of M2 to M7),-362.5,-27338.9,-24.6 / -81.8,0,not routed,,,views_and_top_tree.rst
slice-eco-2,vtc_slice,as slice-eco-1 with every signal wire routed again,stopped in the router's second pass (2573 markers at 90%) to free memory for top-route-2,-77.4 (extracted; before repair),-6600.4 (before repair),-7.0 / 3.2 (before repair),,not finished,,,views_and_top_tree.rst
top-route-2,vtc_top,top-grt-2 database,detailed route; died with its session in the fourth pass (2225 markers at 30%),,,,0,not finished,,,top_route_and_signoff.rst
top-route-3,vtc_top,top-grt-2 database (same as top-route-2),detailed route clean (0 markers after 2 h 59 min at 12 threads; no antenna violation); ECO stage with ECO_REPAIR=0 (extracted: slow setup -321.1 ps at 1062 endpoints),-321.1 (extracted),-37864.4 (extracted),-29.4 / -88.5 (extracted),0,0 (router),,,top_route_and_signoff.rst
top-final-1,vtc_top,top-route-3 database,final report stopped: PSM-0069 (VSS not in one piece); top config now runs the flow's drop analysis on VDD only,,,,0,0 (router),,,top_route_and_signoff.rst
top-final-2,vtc_top,top-route-3 database,final and GDS,-321.1 (extracted),,,0,0 (router),7581 (cells) + 74255 (macros),72.1,top_route_and_signoff.rst
top-signoff-1,vtc_top,top-final-2 GDS and database; slice of slice-route-2,full sign-off run: FAIL on stale pending rows only (those checks passed); open: structure (24 unread AHB inputs; since allowed); macros and grid (VDD_TX and VSS not in one piece); IR VDD 2.63%; slack; clocks; electrical; levels,-321.1 (extracted; func SS),-26080,-29.4 / -89.9,0,0 (deck; 173442 markers in rules that stock blocks break),7581 (cells) + 74255 (macros),72.1,top_route_and_signoff.rst
top-grt-3,vtc_top,trial on a copy of the repository: one kept request valid flop per lane; repair at global route (SKIP_INCREMENTAL_REPAIR = 0); 320 ps design slew limit in the flow SDC,global route stage failed: repair_design mended 722 nets with 1285 buffers; bounded setup repair reached -171.7 ps; hold repair stopped at its 2% limit with -250.3 ps (RSZ-0060); the repair settings were not kept,-171.7 (during repair),,-250.3 (during repair),0,not routed,,,top_route_and_signoff.rst
top-grid-1,vtc_top,RTL 79f1394; slice-route-2 views; VDD VDD_TX and VSS on M8 and M9 over the whole die; bump sites by current (VDD 8 VDD_TX 12 VSS 20),placement (checks pass; every supply net in one piece; drop estimated at placement: VDD 1.67% VDD_TX 1.77% VSS 2.04%),1.3 (func SDC),0 (func SDC),6.2 / -6.8,not routed,not routed,80960 (with slices and SRAMs),71 (with slices and SRAMs),top_grid.rst
top-grid-2,vtc_top,as top-grid-1; checkerboard of bump sites started the other way round in the centre column,floorplan and bump sources only (grid as top-grid-1); drop estimated on the placed database of top-grid-1: VDD 1.95% VDD_TX 1.77% VSS 1.79%; sign-off grid check passes every net,,,,not routed,not routed,,,top_grid.rst
top-place-8,vtc_top,RTL 79f1394 (39472 cells); slice-route-2 views; clamps held at their slice pins through global placement; flow SDC with a 320 ps slew and a fanout limit of 32; repair before legalization with 20% margins and a 180 um wire limit,placement (checks pass),0.4 (func SDC),0 (func SDC),5.7 / -5.7,not routed,not routed,81139 (with slices and SRAMs),71 (with slices and SRAMs),top_repair.rst
top-cts-8,vtc_top,top-place-8 database,clock tree with bounded repair (153 delay buffers; register means 621.0 / 375.4 ps; 12501 hold buffers); before repair -488.2 ps setup and -209.6 / -130.8 ps hold,-200.6,-14585.2,8.7 / 8.1,not routed,not routed,,,top_repair.rst
top-grt-4,vtc_top,top-cts-8 database; repair at global route with 15% margins; setup on the worst 5%; hold bounded to 10% with RSZ-0060 caught,global route (0 overflow after 13 extra iterations); repair mended 849 nets with 1424 buffers; setup repair to -190.8 ps; hold -340.1 ps at 1828 endpoints before hold repair; stopped in hold repair after 505 buffers in about 11 min (no database),-190.8 (during repair),-40491.1 (during repair),-340.1 (during repair; worst corner),0,not routed,,,top_repair.rst
slice-place-8,vtc_slice,RTL 79f1394 (42220 cells); M5 straps at 2.16 um; scan input buffer at placement; 20% slew and capacitance margins,placement (checks pass),6.5 (func SDC),0,-26.4 / -39.3 (func SDC),not routed,not routed,9430,55,slice_second_pass.rst
slice-cts-4,vtc_slice,slice-place-8 database; register-group gates beside the clock pin; groups balanced at both corners,clock tree (gated groups -6.6 to +15.0 ps against the free registers at SS; 8796 hold buffers),-3.7,-3.7,21.9 / 6.6,not routed,not routed,10303,60,slice_second_pass.rst
slice-grt-5,vtc_slice,slice-cts-4 database; bounded repair at global route,global route (0 overflow; 16 slew buffers; 820 resized),-44.4,-2493.2,18.0 / -3.4,0,not routed,,,slice_second_pass.rst
slice-cts-5,vtc_slice,trial on a copy of the repository: as slice-cts-4 with the HB delay cells freed for hold repair,clock tree (5906 hold buffers),-12.3,-78.8,21.8 / 6.6,not routed,not routed,,,slice_second_pass.rst
slice-grt-6,vtc_slice,trial: slice-cts-5 database; bounded repair at global route,global route (0 overflow),-16.3,-843.0,21.4 / -3.5,0,not routed,,,slice_second_pass.rst
top-place-9,vtc_top,RTL 00f0f17 with the slice clock branches (39539 cells); slice-route-2 views; grid of top-grid-2; repair of top-place-8,placement (checks pass; every supply net in one piece),-145.5 (func SDC),-2103.3 (func SDC),13.2 / -4.6 (func SDC),not routed,not routed,81162,71,top_branch_clocks.rst
top-cts-9,vtc_top,top-place-9 database; tree scripts as before,clock tree (288 delay buffers; register means 759.3 / 459.1 ps; groups -95.1 to +101.1 ps at SS); stopped in the bounded repair,-717.7 (before repair),-132798.3 (before repair),-313.0 / -225.6 (before repair),not routed,not routed,,,top_branch_clocks.rst
slice-route-3,vtc_slice,slice-grt-5 database,detailed route clean (0 markers after 8 passes in 2 h 40 min at 10 threads; 19.9 GB); final and GDS straight from the route (no ECO stage),-73.7 (extracted; sign-off),,-2.2 at FF (extracted; sign-off),0,0 (router),16591 (final report),,slice_second_pass.rst
slice-signoff-2,vtc_slice,slice-route-3 GDS and database,partial sign-off run (placement macros grid routing antenna power ir corners parasitics slack clocks electrical goals): pass placement macros grid routing corners parasitics power; open slack (-73.7 ps SS; -2.2 ps hold FF) electrical (36 slew pins) ir (0.339% VDD_TX; 0.371% VSS); clocks antenna and goals not finished when recorded,-73.7,-8967,met / -2.2,0,,,,slice_second_pass.rst
slice-place-9,vtc_slice,RTL 539a178 (42220 cells at synthesis); flow at d19aadd (SRAM clocks at the slow-corner mean; fanout limit 32; 0.216 um M5 straps),placement (checks pass),+0.4 (ideal clocks; func SDC),0.0,-26.3 / -39.2 (ideal clocks),not routed,not routed,9445,55,slice_third_pass.rst
slice-cts-6,vtc_slice,slice-place-9 database,clock tree (7 delay buffers; gated groups -9.0 to +25.3 ps at SS and -10.9 to +10.9 ps at FF against the free registers; SRAMs 270.6 to 291.0 ps at SS against a register mean of 271.5 ps; 1923 hold buffers),+0.8,0.0,18.1 / 7.4,not routed,not routed,9665,56,slice_third_pass.rst
slice-grt-7,vtc_slice,slice-cts-6 database,global route (0 overflow; M3 58.7%; M5 36.8%); setup -464.1 ps before the bounded repair; stopped at the route gate,-164.7,-35970.2,14.1 / -9.3,0,not routed,10339,60,slice_third_pass.rst
slice-grid-1,vtc_slice,trial on copies of the slice-cts-6 database: grid rebuilt with five strap settings; global route and OpenROAD's drop analysis (estimates),global route (no repair),-34.6 (0.12 um straps centred) to -259.5 (0.216 um at 2.16 um),,,0,not routed,,,slice_third_pass.rst
top-mutants-1,vtc_top,RTL 00f0f17,function checks (lock design bench coverage mutants): bench 16 of 16; coverage 4 of 4; mutants 23 of 30 (bar 26) and 18 of 20 (bar 14),,,,,,,,
slice-place-10,vtc_slice,RTL 539a178; flow at 1e9a6a5 (0.12 um M5 straps centred on the tag SRAMs),placement (checks pass),+0.1 (ideal clocks; func SDC),0.0,-30.3 / -40.9 (ideal clocks),not routed,not routed,9437,55,slice_third_pass.rst
slice-cts-7,vtc_slice,slice-place-10 database,clock tree (2 delay buffers; gated groups -9.8 to +12.6 ps at SS and -8.7 to +3.8 ps at FF; tag SRAMs 229.9 to 237.8 ps and data SRAMs 251.3 to 251.8 ps at SS against a register mean of 248.7 ps; 6177 hold buffers),-10.7,-11.5,25.2 / 7.3,not routed,not routed,9658,56,slice_third_pass.rst
slice-grt-8,vtc_slice,slice-cts-7 database,global route (0 overflow; M2 36.0% M3 53.5% M4 19.8% M5 30.3%); setup -41.3 ps before the bounded repair; passes the route gate,-13.8,-499.3,21.9 / 0.6,0,not routed,10295,60,slice_third_pass.rst
slice-route-4,vtc_slice,slice-grt-8 database,detailed route clean (0 violations after 7 passes in 52 min at 12 threads); final and GDS without the ECO's repair (ECO_REPAIR=0),-25.6 (extracted; ECO stage report),-2426.9,19.3 / 2.1,0,0 (router),,,slice_third_pass.rst
slice-signoff-3,vtc_slice,slice-route-4 final database and GDS (no ECO),full sign-off run at 8 jobs: 24 checks pass (DRC on 38 of 187 windows; LVS; gatesim; equiv; IR 0.285% / 0.285%; clocks with port skew 25.1 ps); open slack (-21.1 ps SS; fill_valid to the data SRAMs) and electrical (48 slew pins); failed only on stale pending rows and the run record,-21.1,,19.3 / 2.6,0,0,,,slice_third_pass.rst
slice-eco-3,vtc_slice,copy of slice-route-4; ECO repair (3 slew buffers; 53 resized; 1 buffer; 6 pin swaps; 2 hold buffers) and incremental route of the 136 changed nets,stopped: router at 708905 violations at 30% of its first pass,,,,,,,,slice_third_pass.rst
slice-eco-4,vtc_slice,as slice-eco-3 with the unchanged nets' guides cleared,stopped: router at 1139118 violations at 60% of its first pass,,,,,,,,slice_third_pass.rst
slice-eco-5,vtc_slice,slice-route-4 database; flow at 7e6ed72 (ECO repair as slice-eco-3; every signal wire routed again along the kept guides),ECO clean in the router (0 violations after 5 passes in 48 min at 12 threads); final and GDS,+2.0 (ECO stage's extraction),0.0,17.7 / 4.1,0,0 (router),,,slice_third_pass.rst
slice-signoff-4,vtc_slice,slice-eco-5 final database and GDS,full sign-off run at 10 jobs: 23 checks pass (slack; electrical; clocks with port skew 25.5 ps; IR 0.285%; gatesim; equiv; bench; coverage; mutants); fail routing (minimum area and corner spacing: the ECO's database was written after extraction and lost the router's patches); drc; lvs (10 M2 shapes missing from the GDS),+2.0,,met / +3.9,0,fail (sign-off routing check),,,slice_third_pass.rst
top-place-10,vtc_top,RTL 9e506ad with the clamp exception of c113615; slice-eco-5 views,placement (checks pass),-99.6 (func SDC; clamp register through the data clamps),-2290.8 (func SDC),13.1 / -7.3 (func SDC),not routed,not routed,,,top_clamps_and_tree.rst
top-place-11,vtc_top,RTL f2cb52d (a clamp register at each slice; clamp enable trees at placement); slice-eco-5 views,placement (checks pass; every supply net in one piece),-83.4 (func SDC; l2_rsp_valid into the activity unit),-775.6 (func SDC),12.5 / -5.0 (func SDC),not routed,not routed,,,top_clamps_and_tree.rst
top-cts-t3,vtc_top,trial on the top-place-10 database: gates at the root and at the branch taps; trim against the free registers; no repair,clock tree (groups -29.3 to +50.3 ps SS; slice pins within 8 to 46 ps of their branches),-757.2 (before repair),-146231.0 (before repair),-157.3 / -129.6 (before repair),not routed,not routed,,,top_clamps_and_tree.rst
top-cts-t4,vtc_top,as top-cts-t3 with the trim against the latest group's floor (768.8 ps SS),clock tree (groups -6.3 to +116.0 ps SS; -70.6 to +15.0 ps FF),-775.4 (before repair),-243413.5 (before repair),-165.7 / -132.5 (before repair),not routed,not routed,,,top_clamps_and_tree.rst
top-cts-t6,vtc_top,trial on the top-place-11 database: every register-group gate at its registers; trim as top-cts-t4 (flow of 0f31b27); no repair,clock tree (floor 784.1 ps SS; groups +0.5 to +270.0 ps SS),-517.5 (before repair),-29198.4 (before repair),-292.7 / -189.7 (before repair),not routed,not routed,,,top_clamps_and_tree.rst
slice-eco-6,vtc_slice,slice-route-4 database; flow at da0b0d5 (extraction in its own session; incremental route keeping the unchanged wires),stopped: 515 markers in every round (two DRT-1231 rounds; two rounds on the markers' nets; a full route in the same session),-25.6 (before repair),-2426.9 (before repair),19.3 / 2.1 (before repair),,515 (router),,,slice_eco.rst
slice-eco-7,vtc_slice,slice-route-4 database; flow at fdaf1bf (every signal wire routed again),ECO clean in the router (0 violations in its first round; 28 min at 12 threads); final and GDS,+2.0 (ECO stage's extraction),0.0,17.7 / 4.1,0,0 (router),7058 (cells),59.8,slice_eco.rst
slice-signoff-5,vtc_slice,slice-eco-7 final database and GDS,full sign-off run at 10 jobs: every check passes; fail only on the three stale pending rows (routing; drc; lvs) and the record,+2.0,,met / +3.9,0,0,7058 (cells),59.8,slice_eco.rst
slice-signoff-6,vtc_slice,as slice-signoff-5 with the stale rows removed; --record,SIGNOFF PASS (28 passed; port skew 25.5 ps; clock slew 40.6 ps; IR 0.285%; power 32.1 mW),+2.0,0.0,+17.7 / +3.9,0,0,7058 (cells),59.8,slice_eco.rst
top-place-12,vtc_top,RTL f2cb52d; slice views from the clock tree database of this machine's slice rebuild (SLICE_VIEW_SOURCE=cts),placement (checks pass),-50.0 (func SDC; l2_rsp_tag[4] into the activity unit),-543.6 (func SDC),13.6 / -9.3 (func SDC),not routed,not routed,,,top_clock_trunks.rst
top-place-t1,vtc_top,trial: as top-place-12 with the activity unit's 16 enable registers FIRM beside l2_rsp_valid through global placement,placement,-230.2 (func SDC),-2788.1 (func SDC),12.8 / -7.4 (func SDC),not routed,not routed,,,top_clock_trunks.rst
top-place-t2,vtc_top,trial: as top-place-12 with the L2 return term ORed in last in the RTL (equivalent at every register and output); not kept,placement,-65.5 (func SDC),-712.0 (func SDC),12.7 / -6.3 (func SDC),not routed,not routed,,,top_clock_trunks.rst
top-cts-t9,vtc_top,trial on the top-place-12 database: hand-built trunks; gates at their registers; no repair,clock tree (latest group 708.0 ps SS; groups -42.4 to +31.1 ps SS after 1014 level buffers),not read,,not read,not routed,not routed,,,top_clock_trunks.rst
top-cts-t10,vtc_top,as t9 with the gates in a block at their trunk's end,clock tree (a cloned gate left 260 registers without a tree at 1350.8 ps SS),not read,,not read,not routed,not routed,,,top_clock_trunks.rst
top-cts-t11,vtc_top,as t10 with a buffer after each root gate,clock tree (slice 0's branch trunk end 275.7 ps SS against 351.3; clone as t10),not read,,not read,not routed,not routed,,,top_clock_trunks.rst
top-cts-t12,vtc_top,as t11 with the gates FIRM while the tree is built,clock tree (latest group 704.2 ps SS; groups -47.0 to +16.2 ps SS and -27.0 to +23.8 ps FF after 1131 level buffers),-485.0 (before repair),-71579.7 (before repair),-121.2 / -103.7 (before repair),not routed,not routed,,,top_clock_trunks.rst
top-cts-t13,vtc_top,as t12 with a buffer after each gate (the committed scripts),clock tree (latest group 728.1 ps SS; groups -46.7 to +13.9 ps SS and -27.9 to +22.5 ps FF after 1146 level buffers),-510.9 (before repair),-75427.1 (before repair),-294.6 / -214.2 (before repair),not routed,not routed,,,top_clock_trunks.rst
top-cts-t14,vtc_top,as t13 with the gates at their registers,clock tree (latest group 837.1 ps SS; groups -129.0 to +19.4 ps SS after 1604 level buffers),not read,,not read,not routed,not routed,,,top_clock_trunks.rst
slice-place-11,vtc_slice,"rebuild on a new machine from committed files (RTL 539a178; flow at db2bc92, whose slice stages equal those of fdaf1bf)",placement (checks pass),+0.1 (ideal clocks; func SDC),0.0,-30.3 / -40.9 (ideal clocks),not routed,not routed,,,slice_eco.rst
slice-cts-8,vtc_slice,slice-place-11 database,clock tree (6177 hold buffers; as slice-cts-7),-10.7,-11.5,25.2 / 7.3,not routed,not routed,,,slice_eco.rst
slice-grt-9,vtc_slice,slice-cts-8 database,global route (0 overflow); passes the route gate,-13.8,-499.3,21.9 / 0.6,0,not routed,,,slice_eco.rst
slice-route-5,vtc_slice,slice-grt-9 database,detailed route clean (0 violations after 5 passes in 1 h 35 min at 8 threads),,,,0,0 (router),,,slice_eco.rst
slice-eco-8,vtc_slice,slice-route-5 database; every signal wire routed again,ECO clean in the router in its first round; final and GDS,+2.0 (ECO stage's extraction),0.0,17.7 / 4.1,0,0 (router),,,slice_eco.rst
slice-signoff-7,vtc_slice,slice-eco-8 final database and GDS; full run at 12 jobs (26 min) with --record,SIGNOFF PASS (28 passed; port skew 25.5 ps; clock slew 40.6 ps; IR 0.285%; power 32.1 mW),+2.0,0.0,+17.7 / +3.9,0,0,,,slice_eco.rst
top-place-t3,vtc_top,trial: RTL f2cb52d; slice views from slice-eco-8's final database; branch registers held beside their slice pins through global placement; pin placement of top-place-12,placement,-64.1 (func SDC; l2_rsp_valid into the activity unit),-804.0 (func SDC),13.5 / -6.1 (func SDC),not routed,not routed,,,top_branch_registers.rst
top-place-13,vtc_top,RTL f2cb52d; slice views from slice-eco-8's final database; flow at 1d772b8 from synthesis at 8 threads,placement (checks pass),-83.9 (func SDC; l2_rsp_valid into the activity unit),-1014.6 (func SDC),14.4 / -6.6 (func SDC),not routed,not routed,,,top_branch_registers.rst
top-cts-t15,vtc_top,trial on the top-place-t3 database: clock scripts of db2bc92; no repair,clock tree (latest group 684.2 ps SS; 1031 level buffers),-542.0 (before repair),-72962.0 (before repair),-383.8 / -227.3 (before repair),not routed,not routed,,,top_branch_registers.rst
top-cts-t16,vtc_top,as t15 with a gate block for each side of each slice,clock tree (latest group 605.7 ps SS; 798 level buffers),-525.2 (before repair),-46882.1 (before repair),-312.8 / -173.7 (before repair),not routed,not routed,,,top_branch_registers.rst
top-cts-t17,vtc_top,as t15 with a gate block for each 60 um square in the centre and on the branches (flow at 1d772b8),clock tree (latest group 571.1 ps SS; groups -21.7 to +20.2 ps SS and -24.6 to +16.6 ps FF after 643 level buffers),-702.8 (before repair),-51346.4 (before repair),-259.9 / -142.9 (before repair),not routed,not routed,,,top_branch_registers.rst
top-cts-t18,vtc_top,as t17 with the resizer's repair of electrical rules after the gates are moved,clock tree (as t17),-519.6 (before repair),-49642.0 (before repair),-247.9 / -133.6 (before repair),not routed,not routed,,,top_branch_registers.rst
top-cts-t19,vtc_top,as t18 with the buffers in front of each moved gate's enable taken off before that repair (flow at ba3a73c),clock tree (latest group 571.1 ps SS; 643 level buffers),-296.0 (before repair),-50020.2 (before repair),-247.9 / -133.6 (before repair),not routed,not routed,,,top_branch_registers.rst
top-cts-t20,vtc_top,as t19 without the buffer after each gate and with clusters of 24 sinks within 40 um; not kept,clock tree (latest group 627.0 ps SS; 986 level buffers),-299.9 (before repair),-66640.0 (before repair),-304.0 / -164.0 (before repair),not routed,not routed,,,top_branch_registers.rst
top-cts-t21,vtc_top,as t19 with clusters of 24 sinks within 40 um; not kept,clock tree (latest group 571.1 ps SS; 641 level buffers),-281.7 (before repair),-55761.0 (before repair),-248.5 / -132.2 (before repair),not routed,not routed,,,top_branch_registers.rst
top-cts-10,vtc_top,top-place-13 database; flow at 1d772b8 with its bounded repair,clock tree and repair (latest group 570.4 ps SS; 631 level buffers; 13862 hold buffers),-438.6 (after repair; -683.2 before),-12225.6,-77.0 / -50.3,not routed,not routed,,,top_branch_registers.rst
top-cts-11,vtc_top,top-place-13 database; flow at ba3a73c with its bounded repair,clock tree and repair (latest group 570.4 ps SS; 629 level buffers; 13768 hold buffers),-164.2 (after repair; -317.4 before),-8308.3,-62.6 / -64.0,not routed,not routed,,,top_branch_registers.rst
top-grt-10,vtc_top,top-cts-11 database,global route (0 overflow; 20.7% of resources; 9 min 50 s); stopped in its repair after 12 min to rebuild the tree,,,,0,not routed,,,top_branch_registers.rst
top-cts-t22,vtc_top,as t19 with the trunk buffers FIRM while the tree builder runs (flow at 8813d2e),clock tree (latest group 564.9 ps SS; 661 level buffers; no trunk buffer cloned),-229.9 (before repair),-40557.9 (before repair),-101.2 / -102.5 (before repair),not routed,not routed,,,top_branch_registers.rst
top-cts-12,vtc_top,top-place-13 database; flow at 8813d2e with its bounded repair,clock tree and repair (latest group 565.0 ps SS; 734 level buffers; 13289 hold buffers),-176.0 (after repair; -244.0 before),-7362.2,-58.9 / -80.5,not routed,not routed,,,top_branch_registers.rst
top-grt-11,vtc_top,top-cts-12 database,global route (0 overflow; 22.96% of resources; 12 min 51 s); stopped in its design rule repair after 45 min (23000 of 62276 nets),,,,0,not routed,,,top_branch_registers.rst
top-grt-12,vtc_top,top-cts-12 database; design rule repair net by net (rsz::repair_net_cmd),stopped at its first repaired net (SIGFPE in dpl::Opendp::pointOffMacro),,,,0,not routed,,,top_l2_return.rst
top-grt-13,vtc_top,top-cts-12 database; repair_design on the 1041 nets that break a limit on the global route (every other net dont_touch),stopped after 40 min in repair (one incremental route with a full overflow scan per buffer),,,,0,not routed,,,top_l2_return.rst
top-grt-14,vtc_top,top-cts-12 database; those nets repaired on placement estimates within 90 um (1035 buffers),stopped in the flow's incremental route after legalization (SIGSEGV in GlobalRouter::addDirtyNet),,,,0,not routed,,,top_l2_return.rst
top-grt-15,vtc_top,top-cts-12 database; flow at d6bf462 (the same repair and a second global route),global route and repair (0 overflow; 766 slew and 4 capacitance violations left),-1162.3 (flow SDC; -471.5 func after a route of its own; -189.3 on placement estimates),-144809.5,-294.5 / -264.8,0,not routed,,,top_l2_return.rst
top-mutants-2,vtc_top,RTL with the count of returns owed to each bank,function checks (lock design bench coverage mutants): bench 16 of 16; coverage 4 of 4; mutants 24 of 30 (bar 26) and 18 of 20 (bar 14),,,,,,,,top_l2_return.rst
top-mutants-3,vtc_top,as top-mutants-2 with the return gate open while a return is owed,function checks (lock design bench coverage mutants): bench 16 of 16; coverage 4 of 4; mutants 24 of 30 (bar 26) and 18 of 20 (bar 14),,,,,,,,top_l2_return.rst
top-place-t4,vtc_top,trial: RTL of top-mutants-2; the 313 registers and gates on l2_* ports held beside their pins through global placement,placement (446 slew violations and 285 long wires at resize),-393.7 (func SDC; pick_format of the result arbiter),,,not routed,not routed,,,top_l2_return.rst
top-place-t5,vtc_top,trial: RTL of top-mutants-2,placement,-8.7 (func SDC; crossbar FIFO pointers),-13.2,13.4 / -6.3,not routed,not routed,,,top_l2_return.rst
top-cts-t23,vtc_top,trial: top-place-t5; the centre's ungated registers in 60 um squares with a trunk each,clock tree and repair (latest group 575.5 ps SS; 773 level buffers; squares 17 to 65 ps early),-192.0 (after repair; -404.6 before),-6862.2,-219.7 / -86.5,not routed,not routed,,,top_l2_return.rst
top-place-t6,vtc_top,trial: RTL of top-mutants-3 and the flow of top_l2_return.rst from synthesis (6 threads),placement,-0.1 (func SDC),-0.1,12.6 / -4.9,not routed,not routed,,,top_l2_return.rst
top-cts-t24,vtc_top,trial: top-place-t6; centre squares balanced with up to 24 level buffers,clock tree and repair (latest group 574.1 ps SS; 837 level buffers; 13610 hold buffers),-113.3 (after repair; -209.2 before),-2835.4,-8.5 / -66.8,not routed,not routed,,,top_l2_return.rst
top-grt-16,vtc_top,top-cts-t24 database (the main build's top is the trial's build folder; its stamps match d3849bc),global route and repair (0 overflow; 627 nets repaired with 638 buffers; 872 slew and 4 capacitance violations left),-1171.6 (func; flow SDC -1171.6 with 1738 endpoints; -765.8 at FF),-342048.5,-587.7 / -527.8,0,not routed,,,top_l2_return.rst
top-grt-t1,vtc_top,trial: top-cts-t24 database; global route alone in a session of its own (8 threads; no repair),global route (0 overflow),-554.4 (func; pick_block of the result arbiter),,-138.1 (worst of both corners),0,not routed,,,top_l2_return.rst
top-grt-t2,vtc_top,trial: top-cts-t24 database; resistance-aware global route alone in a session of its own (6 threads; placement estimates loaded for the ranking),global route,-81.0 (func; lane_req_valid into u_slice3),-2408.5,-62.6 (worst of both corners),not read,not routed,,,top_global_route.rst
top-grt-t3,vtc_top,trial: top-cts-t24 database; plain global route with its parasitics written to SPEF and read back for repair (8 threads),global route and repair (stopped by hand in setup repair),-164.3 (func; -547.4 before repair and -463.3 after design rule repair with 446 buffers in 20 s),,-139.1 (before repair),0,not routed,,,top_global_route.rst
top-grt-17,vtc_top,top-cts-t24 database (main build); resistance-aware global route and repair on its wires through SPEF,global route and repair (0 overflow at the first route; 623 buffers for slew; 24 buffers and 50 resized for setup; 1035 hold buffers; 6 slew violations left),-90.3 (52 endpoints; +97.6 at FF),-812.0,-18.2 / -31.1 (16 and 575 endpoints),0,not routed,,,top_global_route.rst
top-route-4,vtc_top,top-grt-17 (commit f2f1863; 12 threads),detailed route (2 h 30 min; 0 violations after 27079 at the first pass; 905430 um of wire and 760682 vias) and extraction for the ECO,-70.4 (func at SS on extracted wires; 53 endpoints; lane_req_valid into u_slice3; +147.0 at FF),-1033.6,-36.0 / -53.0 (38 and 769 endpoints),0,0 (router),,,top_global_route.rst
top-eco-1,vtc_top,top-route-4 (commit f2f1863; ECO_REROUTE_ALL=1; 12 threads),ECO repair on extracted wires (101 resized; 2041 hold buffers; 4288 nets changed); full route of every signal wire unfinished; a second attempt of the same stage was stopped by hand after 3 h 40 min of that route to free memory for top-route-5,-59.0 (4 endpoints on repair's parasitics; lane_req_valid into the slices),-93.1,-4.7 (after hold repair; repair's parasitics),,not finished,,,top_global_route.rst
top-place-14,vtc_top,RTL and synthesis of top-place-t6; free-running registers that reach one slice input held beside it (the four lane_req_valid registers; 3 threads),placement,-2.6 (func; +128.3 at FF),-4.1,+12.8 / -5.6,,not routed,,,top_free_registers.rst
top-cts-13,vtc_top,top-place-14 (3 threads),clock tree and repair (13347 hold buffers),-54.5 (205 endpoints; +58.6 at FF),-3446.9,-42.0 / -81.3 (3 and 262 endpoints),,not routed,,,top_free_registers.rst
top-grt-18,vtc_top,top-cts-13 (3 threads),global route and repair on its wires (0 overflow; 894 buffers for slew; 1234 hold buffers; 16 slew violations left),-39.2 (75 endpoints; +68.7 at FF),-815.4,-6.2 / +0.9 (1 and 0 endpoints),0,not routed,,,top_free_registers.rst
top-route-5,vtc_top,top-grt-18 (12 threads),detailed route started; never finished: the machine and its build folder were replaced before the run ended,,,,,,,,top_free_registers.rst
top-mutants-4,vtc_top,RTL of commit 8902016 (a register of its own for ev_request),function checks (lock design bench coverage mutants): bench 16 of 16; coverage 4 of 4; mutants 24 of 30 (bar 26) and 18 of 20 (bar 14),,,,,,,,top_rebuild.rst
slice-place-12,vtc_slice,rebuild on a new machine from committed files (commit 8902016; slice RTL and flow as at db2bc92; 8 threads),placement (checks pass),+0.1 (ideal clocks; func SDC),0.0,-30.3 / -40.9 (ideal clocks),not routed,not routed,,,top_rebuild.rst
slice-cts-9,vtc_slice,slice-place-12 database,clock tree (6177 hold buffers),-10.7,-11.5,25.2 / 7.3,not routed,not routed,,,top_rebuild.rst
slice-grt-10,vtc_slice,slice-cts-9 database,global route (0 overflow); passes the route gate,-13.8,-499.3,21.9 / 0.6,0,not routed,,,top_rebuild.rst
slice-route-6,vtc_slice,slice-grt-10 database,detailed route clean (0 violations; 57 min at 8 threads),,,,0,0 (router),,,top_rebuild.rst
slice-eco-9,vtc_slice,slice-route-6 database; every signal wire routed again,ECO clean in the router in its first round; final and GDS; views written again,+2.0 (ECO stage's extraction),0.0,17.7 / 4.1,0,0 (router),,,top_rebuild.rst
slice-signoff-8,vtc_slice,slice-eco-9 final database and GDS; full run at 4 jobs with --record,SIGNOFF PASS (28 passed; figures in runs/signoff.csv unchanged),+2.0,0.0,+17.7 / +3.9,0,0,7058 (cells),,top_rebuild.rst
top-place-t7,vtc_top,trial: RTL 8902016 and flow 148289a on slice views from the slice's tree stage (SLICE_VIEW_SOURCE=cts; 6 threads),placement,-17.4 (func; pick_block),-86.7,+13.3 / -5.3,,not routed,,,top_rebuild.rst
top-cts-t25,vtc_top,trial: top-place-t7,clock tree and repair (14162 hold buffers),-84.2 (242 endpoints; +53.1 at FF),-4154.0,-52.8 / -61.3 (16 and 293 endpoints),,not routed,,,top_rebuild.rst
top-grt-t4,vtc_top,trial: top-cts-t25 (1 h 8 min at 6 threads),global route and repair on its wires (0 overflow; 851 buffers for slew; 2084 hold buffers with 20 ps more margin behind the input ports; 5 slew violations left),-62.7 (163 endpoints; +29.5 at FF),-1507.1,+2.1 / -6.4 (0 and 22 endpoints),0,not routed,,,top_rebuild.rst
top-place-15,vtc_top,RTL 8902016 and flow 148289a on the views of slice-eco-9 (8 threads),placement,-3.1 (func; +105.4 at FF),-3.1,+13.3 / -6.6,,not routed,,,top_rebuild.rst
top-cts-14,vtc_top,top-place-15,clock tree and repair (14189 hold buffers; parking SRAM clock 415 ps ahead of the groups),-153.1 (223 endpoints; +65.2 at FF),-5950.8,-208.0 / -71.0 (269 and 552 endpoints),,not routed,,,top_rebuild.rst
top-grt-19,vtc_top,top-cts-14,stopped by hand 8 min into the global route to rebuild the tree,,,,,not routed,,,top_rebuild.rst
top-cts-15,vtc_top,top-place-15; flow at cc01dcd (SRAM clock buffers brought to the groups' target),clock tree and repair (13841 hold buffers),-136.5 (336 endpoints; +65.2 at FF),-4327.6,-25.1 / -71.0 (13 and 294 endpoints),,not routed,,,top_rebuild.rst
top-grt-20,vtc_top,top-cts-15 (commit cc01dcd; 8 threads; 44 min),global route and repair on its wires (0 overflow; 807 buffers for slew; 26 for setup; 1615 hold buffers with 20 ps more margin behind the input ports; 2 slew violations left),-53.4 (226 endpoints; l2_rsp_data into response_data; +48.7 at FF),-2984.5,-8.8 / +3.8 (1 and 0 endpoints),0,not routed,,,top_rebuild.rst
top-grt-t5,vtc_top,trial: top-cts-15 with GLOBAL_ROUTE_PORT_HOLD_MARGIN=0 on the command line (8 threads),global route and repair on its wires (0 overflow; 807 buffers for slew; 26 for setup; 779 hold buffers; 2 slew violations left),-37.4 (95 endpoints; +50.5 at FF),-752.7,-24.7 / +1.5 (1 and 0 endpoints),0,not routed,,,top_rebuild.rst
top-function-s16,vtc_top,RTL of commit 9b0796d (four hold registers; power controller accepts only while POWER is 1),function checks (lock design bench coverage mutants goals): bench 16 of 16 (uneven fixed stream 0.994; random 0.981; workload 0.998 parked 0); coverage 4 of 4; mutants 25 of 30 (bar 26) and control passing,,,,,,,,uneven_hold_registers.rst
slice-function-s16,vtc_slice,RTL of commit 9b0796d,function checks (lock design bench coverage mutants): bench 15 of 15; coverage 3 of 3; mutants passing,,,,,,,,uneven_hold_registers.rst
slice-signoff-9,vtc_slice,slice-eco-10 (rebuild of commit 8740aea; slice-place-13 +0.1; slice-cts-10 -10.7; slice-grt-11 -13.8 (118); slice-route-7 0 violations in 57 min; slice-eco-10 +2.0 hold 17.7 / 4.1),full sign-off: 28 passed; record failed (bench figures moved by the new RTL),,,,,,,,uneven_hold_registers.rst
slice-signoff-10,vtc_slice,slice-eco-10 with bench figures recorded (commit 1adf5c3),full sign-off: SIGNOFF PASS (29 passed),,,,,,,,uneven_hold_registers.rst
top-place-16,vtc_top,RTL 9b0796d and SDC 2e1d3a3 on slice-eco-10 views (42227 cells at synthesis; 8 threads),placement and placed checks pass (func +0.8 at SS; hold_lane to refill_data +1.0),+0.8 (func),0.0,+12.6 / -3.5,,not routed,,,uneven_hold_registers.rst
top-cts-16,vtc_top,top-place-16,clock tree and repair (14875 hold buffers; hold repair stopped at RSZ-0060 max buffer count),-85.8 (268 endpoints; +110.2 at FF),-3334.8,-34.9 / -80.1 (17 and 288 endpoints),,not routed,,,uneven_hold_registers.rst
top-grt-21,vtc_top,top-cts-16 (commit 2e1d3a3),failed: GRT-0229 edge usage 65535 (router usage underflow) in the incremental route after 2106 hold buffers,,,,,not routed,,,uneven_hold_registers.rst
top-grt-22,vtc_top,top-cts-16 (commit ab2c538; full resistance-aware route after the incremental route stopped on GRT-0229),global route and repair on its wires,-28.2 (138 endpoints; +156.4 at FF),-1275.7,-13.1 / -6.8 (1 and 4 endpoints),0,not routed,,,uneven_hold_registers.rst
top-route-6,vtc_top,top-grt-22 (commit ab2c538 flow; 12 threads),detailed route: 35232 markers after the first pass; 1 M2 short from iteration 22 to iteration 60 (stubborn-tile iterations of 49 min and more); still running at the end of the session,,,,,1 (router; unfinished),,,top_route_new_rtl.rst
uneven-sample-1,vtc_top,RTL of commit 9b0796d; bench with three fixed uneven streams,scripts/uneven_sample.py: 1003 streams (3 fixed and seeds 1 to 1000); lowest 0.93795 (seed 840); second fixed stream 0.939 (20 parked); median 0.982,,,,,,,,uneven_sample.rst
slice-signoff-11,vtc_slice,slice-eco-10 with the bench of commit 77b9372 (three fixed uneven streams),full sign-off: SIGNOFF PASS (29 passed),,,,,,,,uneven_sample.rst
top-route-7,vtc_top,top-grt-22 (commit 74bb88e flow; 12 threads; DETAILED_ROUTE_END_ITERATION 30),detailed route in 2 h 22 min: same iterations as top-route-6; 1 M2 short left (net30414 / net39251 at hold30415); marker stage moved hold30415 4.6 um and was routing its 3 nets at the end of the session,,,,,1 (router),,,top_route_new_rtl.rst
top-markers-2,vtc_top,top-route-7 (commit 3be9fc9; 12 threads),marker stage: hold30415 moved 4.6 um and 3 nets freed; the incremental route visited every tile at 24 to 26 min an iteration with 698 and 688 markers against kept wires; DRT-1231 in iteration 2; stopped in round 2,,,,,688 (router; stopped),,,top_route_new_rtl.rst
top-eco-2,vtc_top,top-route-7 (TOP_ECO_REPAIR 0; marker stage left out),ECO stage in report mode on its own extraction; database unchanged,-63.0 (358 endpoints; +117.4 at FF),-5999.6,-20.8 / -15.2 (1 and 181 endpoints),0,1 (router),,,top_route_new_rtl.rst
top-final-3,vtc_top,top-eco-2,GDS in 15 min,,,,,,,,top_route_new_rtl.rst
top-signoff-2,vtc_top,top-final-3 GDS and database; slice of slice-eco-10 (slice-signoff-11),full sign-off run: FAIL on stale pending rows (grid; macros; levels now pass) and on the M2 short (routing; lvs); open: slack; clocks (port skew 89.9 ps; clock slew 104.3 ps); electrical (4 slew pins); IR (VDD_TX 2.64%; VSS 2.45%; VDD 1.23%); mutants 25 of 30; 19 passed,-63.0 (445 endpoints; scan_shift +150.3),-7279,-6.9 / -14.6 (1 and 153 endpoints),0,1 short (M2),9477 (cells),,top_route_new_rtl.rst
top-record-s19,vtc_top,top-final-3 (pending list of commit 14c39c8),sign-off run of size; design; exceptions; slack; power; grid; macros; levels; routing; LVS and record with --record (placement; constrained and record in top-record-s19b): SIGNOFF PARTIAL; grid; macros and levels pass; routing; LVS and slack open on their pending rows; figures written to runs/signoff.csv,-63.0,,,,1 short (M2),,,top_route_new_rtl.rst
top-eco-3,vtc_top,top-route-7 (TOP_ECO_REPAIR 1; TOP_ECO_REROUTE_ALL 1; ECO_ROUTE_ITERATIONS 30; 12 threads; own build folder),ECO repair on its own extraction (340 resized; 4 slew buffers; 291 hold buffers; 1365 nets changed) and a full route of every signal wire: clean at iteration 16 after 1 h 38 min,-55.1 (88 endpoints; +114.4 at FF),-1251.6,+3.3 / -7.4 (0 and 31 endpoints),0,0 (router),,,top_route_new_rtl.rst
top-final-4,vtc_top,top-eco-3 (own build folder),GDS,,,,,,,,top_route_new_rtl.rst
top-eco3-check,vtc_top,top-final-4 (clone of commit ffadfef),sign-off run of routing; LVS; slack; electrical and clocks: routing; LVS and electrical pass (their pending rows fail as empty); slack and clocks open (port skew 89.2 ps; clock slew 107.0 ps),-55.1 (162 endpoints; slices_off -36.0),-1680,pass / -8.8 (32 endpoints),0,0,,,top_route_new_rtl.rst
