# reg_ack loses its pin, as if the pin placer had left it out.
odb::dbBPin_destroy [lindex [[[ord::get_db_block] findBTerm reg_ack] getBPins] 0]
