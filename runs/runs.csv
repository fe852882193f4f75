run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,utilization_pct,note
first_placement,3a95857,synthesis,-75.8,-11974,,,,14415,66740,,estimate before repair with ideal clocks and fan-out wires
first_placement,3a95857,global_place,,,,0.099,,,,,final placement density overflow
first_placement,3a95857,place,25.4,0,,,,15840,70656,51.3,ideal clocks and placement parasitics at SS; hold not yet analysed
