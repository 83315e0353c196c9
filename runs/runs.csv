run,stage reached,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
placement_first (x-ordered chains),placement,78.9,0.0,-11.2,0.099,not run,19677
placement_first (serpentine chains),placement,133.1,0.0,-11.7,0.099,not run,19302
placement_second (kit-cell clock mux),placement,98.8,0.0,-11.5,not run,not run,18925
