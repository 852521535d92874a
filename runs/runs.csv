run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
place-2,4206918,3_place (detailed placement),64.9,0.0,-10.0,0.099,n/a,6110
place-3,4206918,3_place (detailed placement),83.4,0.0,-11.0,0.099,n/a,6102
