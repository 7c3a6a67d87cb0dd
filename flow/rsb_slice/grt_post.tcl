# hold buffers of the last repair can drive a long net (a field mask over many register file pins) past
# the slew limit, so the limits are repaired once more on the global routes
global_route -start_incremental
estimate_parasitics -global_routing
repair_design
detailed_placement
global_route -end_incremental
