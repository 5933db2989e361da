run,date,level,stage reached,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,commit,note
slice-place-m0,2026-12-20,rtr_slice,global placement,-0.0163,-0.1207,,,,,3e1581e,repair with no setup margin; -32.9 ps on global routes
slice-place-m20,2026-12-20,rtr_slice,global placement,-0.0057,-0.0124,0.015,12 edges,,4507,3e1581e,repair toward 20 ps margin; -21.3 ps on global routes; 59% utilization
top-place-band48,2026-12-20,wivenhoe_rtr,global placement,0.0,0.0,,61282 edges,,,5450d1b,band 48.6 um tall: 14% of the die over capacity; -311.9 ps on global routes
top-place-band58,2026-12-20,wivenhoe_rtr,global placement,-0.0027,-0.0027,,18517 edges,,38955,87d16e3,band 58.3 um tall; -90.3 ps on global routes (tag response and free paths across the band)
