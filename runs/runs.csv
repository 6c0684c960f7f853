run,commit,stage,wns_ps,tns_ps,hold_ps,overflow_tracks,drc,cell_area_um2,note
synth-p7,1bb04f6,synthesis,7,0,,,,9536.5,POOL_ENTRIES 7; 56872 cells; estimate of the layout
synth-p5,1bb04f6,synthesis,1,0,,,,,POOL_ENTRIES 5; 50812 cells
synth-p3,1bb04f6,synthesis,3,0,,,,,POOL_ENTRIES 3; 46836 cells
place-1,fbcffd7,global route,7.9,0,,52,,,func slow corner after detailed placement; 52 tracks of overflow left after global route
