run,level,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
slice_skeleton_place,rsb_slice,244b974,place,0.209,0.0,,,,9911,skeleton RTL with the twelve macros; outline held by the macro row and the entry pair (37% utilization)
slice_place_01,rsb_slice,cc2f7e5,place,0.058,0.0,,,,11472,first full RTL: 15678 cells and 3889 flops; outline 134.46 x 85.32 um at 53.9%; scan stitched; early sign-off PARTIAL without failure
slice_place_02,rsb_slice,caf6b07,place,0.048,0.0,,,,11508,15845 cells and 3930 flops; outline 134.46 x 85.59 um at 53.9% (58.3% placed); slice-ci in 99 s
top_synth_01,acrux_rsb,e7a7703,synth,0.008,0.0,,,,3986,first full top RTL with the slices as black boxes: 27738 cells (8 of them slices) and 6055 flops; slack is synthesis's layout estimate; early sign-off on the netlist PARTIAL without failure in 89 s with synthesis
