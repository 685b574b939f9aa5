# Partition extraction for each corner

# Extract the routed wires with the kit's reference rules, once for each
# corner. The rules are nominal, and sign-off adds 12% to resistance and
# capacitance at the slow corner and takes 12% off at the fast one, so the
# SPEF of each corner carries the same spread. adjust_rc scales by the ratio
# of its factor to that of its previous call, which a new extraction does not
# reset, so each factor carries the ones before it.
proc extract_corners {prefix} {
    global platform
    define_process_corner -ext_model_index 0 X
    set factor 1.0
    foreach {corner spread} {slow 1.12 typ 1.0 fast 0.88} {
        extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
        set factor [expr {$spread * $factor}]
        adjust_rc -res_factor $factor -cc_factor $factor -gndc_factor $factor
        write_spef $prefix.$corner.spef
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $prefix.$corner.spef
    }
}
