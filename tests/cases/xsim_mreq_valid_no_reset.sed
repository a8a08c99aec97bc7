# The request port's valid register loses its reset and load, so it keeps its power-up value and
# mreq_valid is unknown from the release of the port hold. In the netlist the register loads its
# own inverted QN. In the RTL the request port (RESPONSE low) assigns data_valid to itself.

# NETLIST
/^module \\mesh_port\$cni_rx\.u_request_port /,/^endmodule/{
  /data_valid\$_SDFFE_PP0P_ *($/{
    :instance
    N
    /);/!b instance
    s/\.D([^)]*)\(.*\)\.QN(\([^)]*\))/.D(~\2)\1.QN(\2)/
  }
}

# RTL
s/data_valid <= 1'b\([01]\);/data_valid <= RESPONSE ? 1'b\1 : data_valid;/
