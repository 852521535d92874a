run,commit,stage,wns_ps,tns_ps,hold_ps,hold_buffers,overflow,drc,area_um2
place-2,4206918,3_place (detailed placement),64.9,0.0,-10.0,0,0.099,n/a,6110
place-3,4206918,3_place (detailed placement),83.4,0.0,-11.0,0,0.099,n/a,6102
place-4,ddf7aa6,3_place (detailed placement),84.6,0.0,-11.0,0,0.099,n/a,5456
cts-1,4206918,4_cts (tree and timing repair),61.4,0.0,10.0,3646,0.099,n/a,n/a
cts-2,4206918,4_cts (tree and timing repair),79.4,0.0,10.0,3377,0.099,n/a,6636
cts-3,4206918,4_cts (tree and timing repair),71.2,0.0,10.0,3127,0.099,n/a,6619
top-place-1,e92f353,3_place (detailed placement),-73.5,-305.0,-17.2,0,n/a,n/a,5090
top-place-2,fd20e44,3_place (detailed placement),24.4,0.0,-17.1,0,n/a,n/a,5225
place-5,e6c1c85,3_place (detailed placement),75.5,0.0,11.5,0,0.0997,n/a,5404
top-place-3,e00f184,3_place (detailed placement),51.0,0.0,-17.2,0,n/a,n/a,5175
