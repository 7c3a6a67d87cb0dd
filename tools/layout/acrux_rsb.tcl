# settings of the router that OpenROAD does not have, kept in the top's database from the floorplan on

# No buffering against crosstalk. Neither the specification nor sign-off sets a noise limit, and in release
# 1.0 these cures took 9,373 buffers on the nets into and over the slices (RSZ-9972 at global route: 8,206 nets)
# and most of the 3,743 that timing-driven placement kept.
set_signoff_parts -noise_cures 0
