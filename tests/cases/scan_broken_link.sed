# The scan input of one lane 2 flop is tied low, which cuts chain 2 in two.
/g_lane\[2\]\.u_front_end\/capture_valid\$_SDFF_PP0_ /,/);/s/\.SI([^)]*)/.SI(1'b0)/
