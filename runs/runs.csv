run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
synthesis-1,8df1ad8,rob_slice,synth,46,,,,,18572
synthesis-1,8df1ad8,rob_top,synth,24,,,,,15207
synthesis-2,50de1e8,rob_slice,synth,52,,,,,18648
synthesis-3,0d3e1f0,rob_top,synth,-26,,,,,12926
