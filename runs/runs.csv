run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
top_spine_capacity,vqc_top,global placement (failed),,,,,,4260.8,runs/top_spine_capacity.rst
slice_first_synthesis,vqc_slice,synthesis,,,,,,7456.6,runs/slice_first_synthesis.rst
slice_first_placement,vqc_slice,detailed placement,10.5,0.0,-3.0,,,8564.5,runs/slice_first_placement.rst
