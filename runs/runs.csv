run,level,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
slice-place-1,scb_slice,f26f3d8,detailed placement,5.8,0,-9.1,,,,41111,first full-size placement; ideal clocks at SS; utilization 58.5%
top-place-1,scb_top,f26f3d8,detailed placement,32.1,0,39.9,,,,32105,slice views from the placed slice before its clock tree
top-trunk-1,scb_top,f26f3d8,trial clock trunk,,,,,,,,531 ps from the corner pin to the far slice pin against a 400 ps budget
slice-place-2,scb_slice,ad37e9a,detailed placement,-27.9,-259.7,-7.2,,,,37907,clock gates inferred by synthesis; utilization 58.5%
