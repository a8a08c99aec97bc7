# Bit 0 of tx_retry_sequence loses its reset and load, so it keeps its power-up value.

# NETLIST
/tx_retry_sequence\[0\]\$_SDFFE_PP0P_ *($/,/);/s/\.D([^)]*)/.D(tx_retry_sequence[0])/

# RTL
s/tx_retry_sequence <= 8'd0;/tx_retry_sequence[7:1] <= 7'd0;/
s/tx_retry_sequence <= expected_next;/tx_retry_sequence[7:1] <= expected_next[7:1];/
