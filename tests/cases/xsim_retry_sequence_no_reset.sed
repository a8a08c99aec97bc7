# Bit 0 of tx_retry_sequence loses its reset and load, so it keeps its power-up value.
/tx_retry_sequence\[0\]\$_SDFFE_PP0P_ *($/,/);/s/\.D([^)]*)/.D(tx_retry_sequence[0])/
