level,run,rtl commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
depth_slice,flat synthesis,b1c4c2a,placement,-445.6,-152857.4,-12.1,not run,not run,11664,flow before a663896; skid head min/max tree and ripple compare
depth_slice,rtl fixes without setup repair,27e96c7,placement,-74.9,-82772.8,-7.7,not run,not run,11259,flow before a663896; issue stage and skid inputs
depth_slice,final placement,8ed14c6,placement,-1.2,-1.2,-12.1,not run,not run,11259,flow a663896; loop +135.9 ps; utilization 52.35%
depth_merge,slice views with the clock tree path,b1c4c2a,placement,-896.5,-1545228.0,-564.5,not run,not run,149347,flow before 9254688
depth_merge,slice views with an ideal clock,b1c4c2a,placement,-286.6,-3315.9,-7.3,274803 (trial),not run,149347,flow before 9254688; reset-gated outputs
