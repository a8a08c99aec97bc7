# One elastic entry gate of lane 1 loses its test enable, so its flops stop shifting.
/g_lane\[1\]\.u_front_end\/g_entry\[3\]\.u_entry_gate\/u_icg /,/);/s/\.SE([^)]*)/.SE(1'b0)/
