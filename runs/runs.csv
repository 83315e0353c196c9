run,stage reached,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
placement_first (x-ordered chains),placement,78.9,0.0,-11.2,0.099,not run,19677
placement_first (serpentine chains),placement,133.1,0.0,-11.7,0.099,not run,19302
