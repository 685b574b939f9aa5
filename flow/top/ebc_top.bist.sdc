# Hawarden-EBC top, memory BIST mode

# BIST runs on core_clk with test_mode and scan_en low and the ports as in
# functional operation, so the functional constraints apply unchanged.
source [file join [file dirname [info script]] ebc_top.func.sdc]
