run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,utilization_pct,note
first_placement,3a95857,synthesis,-75.8,-11974,,,,14415,66740,,estimate before repair with ideal clocks and fan-out wires
first_placement,3a95857,global_place,,,,0.099,,,,,final placement density overflow
first_placement,3a95857,place,25.4,0,,,,15840,70656,51.3,ideal clocks and placement parasitics at SS; hold not yet analysed
first_route,fb0e9fc,cts,18.0,0,10.0,,,16423,80217,53.2,propagated clocks and placement parasitics; hold at SS and FF
first_route,fb0e9fc,global_route,14.0,0,-2.1,94,,16423,80217,53.2,global route estimates before repair; overflow in tracks
first_route,fb0e9fc,global_route_repaired,14.0,0,10.0,86,,16538,81476,53.6,after setup and hold repair on global routes
first_route,fb0e9fc,route,20.3,0,9.9,,0,16538,81476,53.6,extracted wires at both corners; fill not counted
first_route,fb0e9fc,signoff,27.0,0,9.0,,,,,,sign-off slack and clocks on the final DEF
