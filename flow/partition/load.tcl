# Partition session setup

set_thread_count 5
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
set build build/part_flow
if {[info exists ::env(PART_BUILD)]} {
    set build $::env(PART_BUILD)
}

# Copy the SRAM's Liberty with its read data limit in picofarads
# The kit's view gives max_capacitance as 6.4e-14 pF on A_DOUT, which stops
# repair_design. Its own load tables end at 0.064 pF, so that is the limit
# that the copy carries and the SDC sets.
file mkdir $build/lib
foreach corner {slow_1p08V_125C fast_1p32V_m55C} {
    set input [open $platform/lib/${sram}_$corner.lib]
    set text [read $input]
    close $input
    regsub -all {max_capacitance *: *"6.4e-14"} $text {max_capacitance : 0.064} text
    set output [open $build/lib/${sram}_$corner.lib w]
    puts -nonewline $output $text
    close $output
}

# Read the slow and fast corners
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $build/lib/${sram}_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $build/lib/${sram}_fast_1p32V_m55C.lib

# Read an SDC and stop on any name that matches nothing
proc read_partition_sdc {file} {
    puts "reading $file"
    tee -quiet -variable messages [list read_sdc $file]
    puts -nonewline $messages
    set misses [regexp -all -inline -line {^.*not found.*$} $messages]
    if {[llength $misses]} {
        error "$file names [llength $misses] objects that do not exist"
    }
    time_reset_clears
}

# Time the clear arcs of the reset stage
# The core reset is asserted on a clock edge, so a clear that reaches an SRAM
# pin through logic is a data path, which the flat timing check times. Repair
# sees it here too. Paths that end at a register cleared by the same stage are
# left out, as in that check, because the register is held in reset until the
# release.
proc time_reset_clears {} {
    set clears [get_pins -quiet [get_fanout -from [get_pins reset_stage*/Q] -endpoints_only -flat] -filter "lib_pin_name == RESET_B"]
    if {[llength $clears] == 0} { error "no register is cleared from reset_stage" }
    set cleared [get_cells -of_objects $clears]
    set inputs [get_pins -of_objects $cleared -filter "direction == input && lib_pin_name != RESET_B && lib_pin_name != CLK"]
    set_false_path -through $clears -to $inputs

    # Leave out the test bypass of the reset stage
    # Test mode passes rst_n straight to the clears, and the tester holds it
    # released through shift and capture. test_mode itself is set before a
    # test and held, and the sign-off sessions hold it low.
    set_false_path -from [get_ports {rst_n test_mode}] -through $clears
    sta::set_preset_clr_arcs_enabled 1
    if {![sta::preset_clr_arcs_enabled]} { error "the clear-to-output arcs could not be enabled" }
    puts "reset_stage clears [llength $clears] registers, clear arcs timed"
}
