name,figure,value
rsb_slice,cell_area_um2,3763.59
rsb_slice,core_area_um2,12028.2
rsb_slice,die_area_um2,12515.8
rsb_slice,excepted_endpoints,0
rsb_slice,exceptions,2
rsb_slice,hold_slack_ns,0.011266
rsb_slice,period_ns,1.25
rsb_slice,setup_slack_ns,0.09747
rsb_slice,synth_cells,21065
rsb_slice,timed_endpoints,23073
rsb_slice,wire_length_um,185795
