run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,utilization_pct,note
first_placement,3a95857,synthesis,-75.8,-11974,,,,14415,66740,,estimate before repair with ideal clocks and fan-out wires
first_placement,3a95857,global_place,,,,0.099,,,,,final placement density overflow
first_placement,3a95857,place,25.4,0,,,,15840,70656,51.3,ideal clocks and placement parasitics at SS; hold not yet analysed
first_route,fb0e9fc,cts,18.0,0,10.0,,,16423,80217,53.2,propagated clocks and placement parasitics; hold at SS and FF
first_route,fb0e9fc,global_route,14.0,0,-2.1,94,,16423,80217,53.2,global route estimates before repair; overflow in tracks
first_route,fb0e9fc,global_route_repaired,14.0,0,10.0,86,,16538,81476,53.6,after setup and hold repair on global routes
first_route,fb0e9fc,route,20.3,0,9.9,,0,16538,81476,53.6,extracted wires at both corners; fill not counted
first_route,fb0e9fc,signoff,27.0,0,9.0,,,,,,sign-off slack and clocks on the final DEF
final,fd84cf9,place,25.4,0,,,,15840,70656,51.3,frozen outline; same placement as the first pass
final,fd84cf9,clone,31.3,0,,,,15825,,51.3,nine registers given 17 copies; ideal clocks
final,fd84cf9,cts,21.1,0,9.9,,,,,,propagated clocks and placement parasitics; hold at SS and FF
final,fd84cf9,global_route,16.0,0,-6.4,86,,,,,global route estimates before repair; overflow in tracks
final,fd84cf9,global_route_repaired,17.0,0,10.0,80,,,,,after setup and hold repair on global routes
final,fd84cf9,route,23.0,0,7.1,,0,16529,81434,53.6,extracted wires at both corners; fill not counted
final,fd84cf9,signoff,31.9,0,7.7,,0,16422,77751,53.6,whole sign-off run: SIGNOFF PASS; area is cells and macros as placed
closure,59e388d,place,33.9,0,,,,15836,70738,51.3,banks flush with the west edge and a soft blockage between them; ideal clocks
closure,59e388d,clone,25.8,0,,,,15774,,51.1,seven registers given 15 copies; ideal clocks
closure,59e388d,cts,17.5,0,10.0,,,16305,,52.8,propagated clocks and placement parasitics; hold at SS and FF
closure,59e388d,global_route,13.1,0,4.5,0,,16305,,52.8,global route estimates before repair; per-layer capacity reserve
closure,59e388d,global_route_repaired,13.1,0,10.0,0,,16416,,53.2,after setup and hold repair on global routes
closure,59e388d,route,18.5,0,7.9,,0,16416,,53.2,extracted wires at both corners; fill not counted
closure,59e388d,signoff,24.7,0,7.0,,0,16325,76698,53.2,whole sign-off run: every check passed but record (wire length 3.9% shorter)
final,clone margin,place,33.9,0,,,,15836,70738,51.3,same placement as 59e388d
final,clone margin,clone,51.9,0,,,,15818,,51.3,repair after cloning works to the placed worst slack; seven registers given 15 copies
final,clone margin,cts,26.2,0,9.9,,,16413,,53.2,propagated clocks and placement parasitics; hold at SS and FF
final,clone margin,global_route,20.8,0,0.0,0,,16413,,53.2,global route estimates before repair; hold -0.02 ps before repair
final,clone margin,global_route_repaired,20.8,0,10.0,0,,16523,,53.6,after setup and hold repair on global routes
final,clone margin,route,23.5,0,8.6,,0,16523,,53.6,extracted wires at both corners; fill not counted
final,clone margin,signoff,37.3,0,8.5,,0,16432,77981,53.6,whole sign-off run with --record: SIGNOFF PASS
eco1,3dc02e8,eco_signoff,27.8,0,8.1,0,0,11550,78306,53.5,ECO 1 on the release 1.2 layout: 255 cells added; whole sign-off of gigha_pur_eco1 with --record: SIGNOFF PASS
release_2_0,0b484c6,signoff,28.1,0,8.2,0,0,11001,72058,51.8,release run from a fresh clone with --release: SIGNOFF PASS; 1211 hold buffers and delay cells; 432 spares
eco2,bb402e8,eco_signoff,28.1,0,8.2,0,0,11001,72058,51.8,ECO 2 on the release 2.0 layout in metal only: 12 spares used, 30 nets rerouted, 0 cells changed; whole sign-off of gigha_pur_eco2 with --record
speed_grade_trial,823ccf0,global_place,-19.9,,,,,,,,1.1 GHz trial at 908 ps before repair: 16 endpoints missing (census by unit and path class)
speed_grade_trial,823ccf0,place,27.3,0,,,,11004,71548,51,1.1 GHz trial at 908 ps after placement repair: 0 missing; 15.0% SLVT; first global route overflow 6 at seed 1
release_3_0_1100mhz,92ad444,signoff,36.0,0,8.8,0,0,11191,73980,52.4,release run from a fresh clone with --release at 908 ps: SIGNOFF PASS; 31.75 mW; 1436 hold buffers; 432 spares
release_3_0_1000mhz,92ad444,signoff,128.0,0,8.8,0,0,11191,73980,52.4,the same layout at 1.0 GHz in the same release run: SIGNOFF PASS; 29.97 mW
strip_trial,0601858,global_place,-166.9,,,,,,,,strip trial at 1000 ps before repair: 44 endpoints missing (census by unit and path class; 19 in the broadcast and weight word)
strip_trial,0601858,place,30.3,0,,6,,11012,72016,53.7,strip trial after placement repair: 0 missing; 13.2% SLVT; first global route overflow 6 at seed 1 (plan's SRAM places)
strip_record,3d2d043,signoff,27.5,0,9.8,0,0,11070,73036,54.2,strip (DEF 72c0a2a6) whole sign-off of gigha_pur_strip with --record: SIGNOFF PASS; 30.31 mW; 1768 hold buffers; seeds 1 to 4 and density 0.64 clear in the first global route
release_3_1_1100mhz,b9ff174,signoff,36.0,0,8.8,0,0,11191,73980,52.4,release run of releases 3.0 and 3.1 from a fresh clone with --release: release 3.0 at 908 ps SIGNOFF PASS; 31.75 mW; DEF af7afd82 rebuilt
release_3_1_1000mhz,b9ff174,signoff,128.0,0,8.8,0,0,11191,73980,52.4,the same run: release 3.0 at 1.0 GHz SIGNOFF PASS; 29.97 mW
release_3_1_strip,b9ff174,signoff,27.5,0,9.8,0,0,11070,73036,54.2,the same run: strip SIGNOFF PASS; 30.31 mW; DEF 72c0a2a6 rebuilt; first global route clear at seeds 1 to 4 and density 0.64
