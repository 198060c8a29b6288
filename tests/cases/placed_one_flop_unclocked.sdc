# The clock pin of one register is cut, so OpenSTA reports exactly one
# unconstrained endpoint, worded in the singular.
set_disable_timing [get_pins -of_objects [lindex [all_registers -edge_triggered] 0] -filter "name == CLK"]
