run,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells
tile-01,2026-12-25,uncommitted,fst_tile,placement; trial route stopped,-110.5,-170168.7,-39.3,,,8512.8,62109
tile-02s,2026-12-25,uncommitted,fst_tile,placement; speed script,-88.0,-37849.6,-39.4,0,,8515.6,62166
tile-02,2026-12-25,uncommitted,fst_tile,placement,0.4,0.0,-40.0,0,,,74795
tile-03,2026-12-25,uncommitted,fst_tile,placement,-0.6,-0.6,-39.6,,,9131.5,65883
tile-04,2026-12-25,uncommitted,fst_tile,placement,0.5,0.0,-39.8,,,9111.3,65878
top-01,2026-12-25,uncommitted,monal_fst,power grid; global placement diverged,,,,,,,
top-02,2026-12-25,uncommitted,monal_fst,placement,-120.1,-4196.8,11.5,43,,1416.5,9965
top-03,2026-12-25,uncommitted,monal_fst,placement,-12.7,-33.8,9.9,31,,1336.1,9517
tile-05,2026-12-25,uncommitted,fst_tile,placement,-0.3,-0.3,-39.5,0,,9025.4,65708
top-04,2026-12-25,uncommitted,monal_fst,placement,7.3,0.0,11.9,24,,1311.2,9446
tile-06,2026-12-26,0949933,fst_tile,clock tree; routing; GDS; sign-off OPEN,2.7,0.0,4.1,0,drc open (36 of 162 windows),9541.0,70588
top-05,2026-12-26,e0d53d6,monal_fst,clock tree on early tile views; global route; detailed route unfinished,2.4,0.0,1.3,1988,,1423.6,10179
top-06,2026-12-26,0164be7,monal_fst,floorplan variants to global route; detailed route of v5 stopped at 12 violations,5.6,0.0,9.2,11,12 (Rect Only on the trunk),1392.5,9770
tile-07,2026-12-26,1e658bd,fst_tile,synthesis to GDS; ECO route stopped (DRT-1231); sign-off FAIL on stale pending rows; second sign-off OPEN (electrical; slack),8.9,0.0,-3.6,0,0,9540.8,70252
top-07,2026-12-26,1e658bd,monal_fst,synthesis to GDS and views; sign-off FAIL (stale pending rows; open: electrical; slack; routing; ir; gatesim); second sign-off FAIL (drc M6.W.3),-22.1,-56.6,1.4,37,0 (router); 3 Rect Only (signoff),1413.3,9968
top-08,2026-12-26,844583a,monal_fst,synthesis to GDS and views; ECO trials (repair off); sign-off FAIL (drc M7.W.3; open: electrical; slack; levels),8.0,0.0,-2.6,0,0 (router); 2 M7.W.3 (signoff),1416.6,9978
top-09,2026-12-26,f13542a,monal_fst,floorplan to global route on the derated tile views; stopped in detailed route,-199.1,-7199.0,-17.7,0,,1445.6,10374
tile-08,2026-12-26,72482ee,fst_tile,route (second electrical repair) to GDS and views; sign-off OPEN (electrical; slack),4.2,0.0,-4.8,0,0,9541.3,70256
top-10,2026-12-27,72482ee,monal_fst,floorplan to GDS and views on the tile-08 views (layers by resistance); partial sign-off (slack open; electrical and clocks pass),-26.6,,-7.9,0,0 (router),5863.4,9880
tile-09,2026-12-27,80fc0c3,fst_tile,synthesis to GDS and views by make (spares; calibrated parasitics; clock spine); sign-off SIGNOFF PASS,18.7,0.0,6.0,0,0,9586.0,70886
top-11,2026-12-27,5177647,monal_fst,trial on the tile-08 views: synthesis to GDS (reset copies; one-hot job select; repeated-line trunk); partial sign-off (slack open),-42.4,,14.7,0,0 (router),5863.4,11743
top-12,2026-12-27,5177647,monal_fst,synthesis to GDS and views by make on the tile-09 views; partial sign-off (slack open; electrical and clocks pass); flat check FAIL (SS setup at tile inputs),-27.2,-57.9,19.3,0,0 (router),5863.4,11686
top-13,2026-12-27,ef4ddfc,monal_fst,ECO stage repair (one round) on run top-12 to GDS and views; whole sign-off with the release bars: FAIL on record alone (power_mw recorded without the tiles; 29 passed); then SIGNOFF PASS on the renewed record (30 passed),6.7,0.0,19.3,0,0 (router),5863.4,11686
tile-10,2026-12-27,a57ddd2,fst_tile,release 1.0: make -j3 signoff from a clean build folder (started at 85561ab); placement byte-identical to tile-09; one instance more mirrored in the clock-tree stage; sign-off SIGNOFF PASS (28 passed),18.7,0.0,6.0,0,0,9586.0,70886
top-14,2026-12-28,a57ddd2,monal_fst,release 1.0: make -j3 signoff from a clean build folder on the tile-10 views; routed and ECO databases byte-identical to top-12 and top-13; sign-off SIGNOFF PASS (30 passed); own checks 11 of 12 (trunk_layers FAIL),6.7,0.0,19.3,0,0 (router),5863.4,11686
tile-eco-1,2026-12-27,c834002,fst_tile,ECO stage trial on a copy of the tile-09 route (uncertainty +20/+10 ps; hold margin 10 ps): 4423 hold buffers; stopped at 2408 violations in the second pass,,,,,,,
tile-eco-2,2026-12-28,a57ddd2,fst_tile,ECO stage trial on a copy of the tile-09 route (uncertainty +20/+8 ps; hold margin 0 ps): 5 hold buffers and 5 swaps; DRT-1231 then 45 spacing markers at the clock gates; round dropped,,,,,,,
tile-eco-3,2026-12-28,a57ddd2,fst_tile,incremental global and detailed route of the unchanged tile-09 route in a new session (no repair): 45 violations after each of two passes then DRT-1231 on the same pin as tile-eco-2,,,,,,,
tile-eco-4,2026-12-28,8cefc27,fst_tile,incremental global and detailed route of the unchanged release 1.0 tile in a new session (no repair; 4 threads): the same 45 spacing markers after each of two passes where the clock rule's double spacing is applied to the pin shapes that the route stage had tapered; 0 after one pass with the rule taken off the 28 clock nets,,,,,,,
top-eco-1,2026-12-28,277d847,monal_fst,metal-only change on release 1.0's top (CONFIG metal revision): 13 spare gates and 28 nets routed in 2.0 min with 0 violations; frozen check 12 of 12,6.7,0.0,19.3,,0,,
top-eco-2,2026-12-28,d629459,monal_fst,metal-only change of top-eco-1 with the stage's check of the spliced database: 4 M3 corner-spacing markers on patch nets in round 1 and 1 in round 2 and none in round 3 (4.5 min); routing and frozen checks pass; figures recorded,6.7,0.0,19.3,,0,,
release-1.1,2026-12-28,31e4a72,both,make -j3 signoff at d629459 (tile and top sign-off with the release bars: SIGNOFF PASS 28 and 31 checks) and make signoff-checks at 31e4a72 after the idle-power fix (13 of 14 own checks; routed trunk fails as pending),6.7,0.0,19.3,,0,,
tile-eco-5,2026-12-28,248530a,fst_tile,ECO stage trial on a copy of the release 1.0 route with the 28 clock nets' rules lifted for the detailed route (uncertainty +20/+8 ps; hold margin 0 ps; 4 threads): 5 hold buffers and 5 swaps; 25 then 1 then 0 violations in 48.3 min; no DRT-1231; round kept; rules restored but every clock wire comes back tapered and one new M5 wire lies 0.024 um from a full-rule clock wire,,,,,0 (router),,
tile-11,2026-12-28,f5a91ee,fst_tile,revision 1 area recovery (xp cells; Han-Carlson adders; clock gates for hold multiplexers): synthesis 7494 um2 with scan flops; placement and clock tree; route stopped on GRT-0232 after the timing repair; second build byte-identical through the clock tree,-101.8,-982.5,5.6,,,7585.2,68696
top-15,2026-12-28,dac1eb5,monal_fst,floorplan and placement on the placed views of the tile-11 tile (die 694.656 x 336.690 um) and then of the tile-12 tile: die 698.112 x 338.850 um (236555 um2); clock tree on placed views not judged,14.0,0.0,9.6,,,1361.6,9675
top-trunk-1,2026-12-28,40a32d4,monal_fst,route stage trial on release 1.0 5_cts with the trunk routed alone and held as special wiring (4 threads): routed-trunk check PASS with no jog (M6 665.8 um and M7 7.9 um) and 0 router violations but 151 shorts at the trunk in the router's own check cause open (held nets keep their global-route guides); step not enabled,5.9,,11.7,,151 shorts (router check),,
tile-12,2026-12-29,dac1eb5,fst_tile,revision 1 tile with one job-word gate: synthesis 7585 um2 with scan flops; detailed route 0 violations; final -9.9/+1.8 ps; sign-off without the release bars fails electrical (test_mode SE slew 337.8 ps) slack (-10.4 ps) clocks (71.8 ps TT clock slew at 11 sinks) routing (2 M1 spacing) and record; ECO trial 1 met setup by 7 faster flavours (+5.2 ps) but its round was dropped at 18 shorts,5.2,0.0,1.8,0,0,8496.0,78908
top-16,2026-12-29,28dc3f1,monal_fst,top on the tile-12 ECO trial 1 views: die 698.112 x 338.850 um (236555 um2; die check PASS); detailed route 0 violations; ECO 16 faster flavours; sign-off slack check PASS (+5.25/+1.47 ps); SLVT flat 29.04%; routed trunk FAIL (3 nets below M6); other checks not run,5.2,0.0,1.5,0,0,1594.4,12024
tile-13,2026-12-29,08b82a6,fst_tile,scan_en timed in shift and clock leaf clusters of 25 um: detailed route 0 violations; ECO 22 faster flavours; sign-off FAIL 25 passed and 3 failed (shift setup of scan_en -1008.5 ps at SS; slew of one net 333.4 ps at 13 pins and no buffer at the scan_en port; record); clock slew and routing rules now pass,1.5,0.0,4.8,0,0,8515.6,78965
top-17,2026-12-30,43e31a2,monal_fst,top with the STATUS fix on the tile-13 views: detailed route 0 violations; ECO 5 faster flavours; die check PASS 236555 um2; SLVT flat 29.13%; routed trunk FAIL (3 nets below M6); slack check alone FAIL on shift setup of scan_en (-3534.5 ps at SS) with the functional mode passing; other sign-off checks not run,5.5,0.0,17.6,0,0,,11913
tile-14,2026-12-30,20a87fd,fst_tile,balanced scan enable tree: detailed route 0 violations; ECO 8 faster flavours; sign-off with the release bars FAIL 26 passed (built again at b4f2415 with the same figures) and 2 failed (clock slew at TT 62.8 ps at 8 sinks; record); shift setup of scan_en +594.5 ps at SS; own clock-tree check FAIL (skew 106.0 ps),5.6,0.0,5.5,0,0,8462.3,79161
top-18,2026-12-30,20a87fd,monal_fst,top on the tile-14 views with the balanced scan enable tree: detailed route 0 violations; ECO nothing to repair; sign-off with the release bars FAIL 27 passed and 3 failed (crossings on the shift mode's reset bypass (listed since at 1b7055b; crossings alone PASS) levels and record); slack +5.9/+16.1 ps; idle power 3.23%; flat timing FAIL (skew 105.7 ps); routed trunk FAIL (4 nets),6.9,0.0,16.1,0,0,,11919
