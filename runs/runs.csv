run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
synthesis-1,8df1ad8,rob_slice,synth,46,,,,,18572
synthesis-1,8df1ad8,rob_top,synth,24,,,,,15207
synthesis-2,50de1e8,rob_slice,synth,52,,,,,18648
synthesis-3,0d3e1f0,rob_top,synth,-26,,,,,12926
place-1,06b8111,rob_slice,detail_place,96.2,0,,0,,
place-1,06b8111,rob_top,detail_place,-208.3,-8000,,0,,
route-1,59b4c96,rob_slice,final,55.4,0,10.6,0,0,20414
layout-2,14d2d79,rob_slice,global_place,-22.8,-35.2,,,,
layout-2,14d2d79,rob_slice,detail_place,58.2,0,,0,,
layout-2,14d2d79,rob_slice,post_cts,29.7,0,12.0,,,20443
layout-2,14d2d79,rob_slice,global_route,36.2,0,12.0,0,,20563
layout-2,14d2d79,rob_slice,detail_route,39.3,0,11.5,,0,20563
layout-2,14d2d79,rob_slice,final,39.5,0,13.2,0,0,20653
layout-2,14d2d79,rob_top,global_place,-136.8,-3066.8,,,,
layout-2,14d2d79,rob_top,detail_place,57.0,0,,0,,
layout-2,14d2d79,rob_top,post_cts,20.5,0,5.7,,,18743
layout-2,14d2d79,rob_top,global_route,33.4,0,7.4,0,,20700
layout-2,14d2d79,rob_top,detail_route,22.6,0,3.8,,0,20700
layout-2,14d2d79,rob_top,final,18.4,0,6.6,0,0,20754
ci-8698555,8698555,rob_slice,final,39.5,0,13.2,0,0,20653
ci-8698555,8698555,rob_top,final,28.1,0,5.8,0,0,
layout-3,c95542a,rob_slice,final,50.1,0,15.5,0,0,20645
layout-3,c95542a,rob_top,detail_route,,,,0,3316,
layout-4,81e36c0,rob_slice,global_place,-22.8,-35.2,,,,
layout-4,81e36c0,rob_slice,detail_place,58.2,0,,0,,
layout-4,81e36c0,rob_slice,post_cts,66.3,0,12.0,,,20440
layout-4,81e36c0,rob_slice,global_route,27.1,0,12.2,0,,20573
layout-4,81e36c0,rob_slice,detail_route,49.7,0,11.5,,0,20573
layout-4,81e36c0,rob_slice,final,50.1,0,15.5,0,0,20646
layout-4,81e36c0,rob_top,global_place,-102.4,-2542.8,,,,
layout-4,81e36c0,rob_top,detail_place,56.0,0,,0,,
layout-4,81e36c0,rob_top,post_cts,18.7,0,5.6,,,18549
layout-4,81e36c0,rob_top,global_route,0.7,0,5.5,0,,20559
layout-4,81e36c0,rob_top,detail_route,-0.8,-0.8,-19.4,,0,20559
layout-4,81e36c0,rob_top,final,1.3,0,6.4,0,0,20589
layout-5,df2e28e,rob_top,global_place,-102.4,-2542.8,,,,
layout-5,df2e28e,rob_top,detail_place,56.0,0,,0,,
layout-5,df2e28e,rob_top,post_cts,18.7,0,5.6,,,18549
layout-5,df2e28e,rob_top,global_route,0.4,0,7.1,0,,21059
layout-5,df2e28e,rob_top,detail_route,28.7,0,-5.7,,0,21059
layout-5,df2e28e,rob_top,final,31.7,0,6.7,0,0,21095
layout-7,41a6f08,rob_slice,global_place,-38.6,-68.0,,,,
layout-7,41a6f08,rob_slice,detail_place,80.4,0.0,,,,
layout-7,41a6f08,rob_slice,post_cts,73.1,0.0,12.0,,,7118
layout-7,41a6f08,rob_slice,global_route,22.2,0.0,12.2,0,,7251
layout-7,41a6f08,rob_slice,detail_route,53.2,0.0,10.9,,0,7251
layout-7,41a6f08,rob_slice,final,53.3,0.0,14.4,0,0,7344
layout-7,41a6f08,rob_top,global_place,-83.4,-2730.8,,,,
layout-7,41a6f08,rob_top,detail_place,67.9,0.0,,,,
layout-7,41a6f08,rob_top,post_cts,10.8,0.0,5.6,,,18602
layout-7,41a6f08,rob_top,global_route,1.8,0.0,5.1,0,,20801
layout-7,41a6f08,rob_top,detail_route,-38.7,-561.8,3.1,,0,20801
layout-7,41a6f08,rob_top,final,-0.7,-1.1,6.3,0,0,20828
layout-8,f4bbb31,rob_slice,final,53.3,0.0,14.4,0,0,7344
layout-8,f4bbb31,rob_top,detail_route,-38.7,-561.8,3.1,,0,20801
layout-8,f4bbb31,rob_top,eco,4.0,0.0,6.3,,0,
layout-8,f4bbb31,rob_top,final,3.8,0.0,6.3,0,0,20828
layout-9,207f43a,rob_slice,final,53.3,0.0,14.4,0,0,7344
layout-9,207f43a,rob_top,detail_route,-38.7,-561.8,3.1,,0,20801
layout-9,207f43a,rob_top,eco,4.0,0.0,6.3,,0,
layout-9,207f43a,rob_top,final,3.7,0.0,6.4,0,0,20828
