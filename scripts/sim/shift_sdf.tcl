# SDF of the flat layout in shift mode

set check shift_sdf
source [file join [file dirname [info script]] .. checks flat_load.tcl]
set sdf $::env(CHECK_REPORT).sdf

# Write the delays of the corner that the session has loaded
# Icarus reads no triple with an empty typical value, so the typical column
# is written too.
puts "$check: $mode $corner: writing $sdf"
write_sdf -divider . -include_typ -digits 4 -no_timestamp -no_version $sdf
puts "RESULT $mode $corner sdf [file size $sdf]"
