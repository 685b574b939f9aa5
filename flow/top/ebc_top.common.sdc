# Hawarden-EBC top, constraints shared by every mode

# Propagate the clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Uncertainty and derates
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drive and load at the ports
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Voxel input, west edge
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -max 3.1 [get_ports {vox_valid vox_data[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {vox_valid vox_data[*]}]
set_output_delay {*}$core -max 3.1 [get_ports vox_ready]
set_output_delay {*}$core -min 0.0 [get_ports vox_ready]

# Blocked-edge output, east edge
set_input_delay {*}$core -max 3.5 [get_ports blk_ready]
set_input_delay {*}$core -min 0.0 [get_ports blk_ready]
set_output_delay {*}$core -max 3.5 [get_ports {blk_valid blk_data[*] blk_last}]
set_output_delay {*}$core -min 0.0 [get_ports {blk_valid blk_data[*] blk_last}]

# DMA load, north edge
set_input_delay {*}$core -max 4.7 [get_ports {dma_valid dma_data[*] dma_last}]
set_input_delay {*}$core -min 0.0 [get_ports {dma_valid dma_data[*] dma_last}]
set_output_delay {*}$core -max 4.7 [get_ports dma_ready]
set_output_delay {*}$core -min 0.0 [get_ports dma_ready]

# AXI4-Lite slave, north edge
set axi_inputs [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]
set cfg [at_mean_arrival $axi_clock]
set_input_delay {*}$cfg -max 7.8 $axi_inputs
set_input_delay {*}$cfg -min 0.0 $axi_inputs
set_output_delay {*}$cfg -max 7.8 $axi_outputs
set_output_delay {*}$cfg -min 0.0 $axi_outputs

# TAP, south edge
# tdo is launched on the falling edge of tck and sampled outside on the rising edge.
set test [at_mean_arrival tck]
set_input_delay {*}$test -max 40.0 [get_ports {tms tdi trst_n}]
set_input_delay {*}$test -min 0.0 [get_ports {tms tdi trst_n}]
set_output_delay {*}$test -max 40.0 [get_ports tdo]
set_output_delay {*}$test -min 0.0 [get_ports tdo]

# Core and AXI resets
# Both are sampled by two-stage synchronizers, for assertion and release alike, so only a bound on the wire to the first stages is kept.
set_max_delay 8.68 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
# The synchronizers that the reset ports feed have no hold relation to the outside.
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# TAP start request into the core
# The toggle crosses from tck into a two-stage synchronizer on the core side, so only its wire delay is bounded, to one core period.
set_max_delay 8.68 -ignore_clock_latency -from [get_cells {u_tap.start_toggle*}] -to [get_pins {u_bist.u_start_sync.stage1*/D}]
# The synchronizer's first stage has no hold relation to tck.
set_false_path -hold -from [get_cells {u_tap.start_toggle*}] -to [get_pins {u_bist.u_start_sync.stage1*/D}]

# BIST done into the TAP
# The done flag crosses into a two-stage synchronizer on tck, so only its wire delay is bounded, to one core period.
set_max_delay 8.68 -ignore_clock_latency -from [get_cells {u_bist.result_done*}] -to [get_pins {u_tap.u_done_sync.stage1*/D}]
# The synchronizer's first stage has no hold relation to the core clock.
set_false_path -hold -from [get_cells {u_bist.result_done*}] -to [get_pins {u_tap.u_done_sync.stage1*/D}]

# BIST result into the TAP
# The result is captured only once the synchronized done flag has passed two tck edges, and a bound of one core period keeps it settled ahead of the flag.
# It changes while the TAP may still see done set only when a request that follows a finished BIST is refused or started. That change lands a few core cycles after the Update-DR that made the request, and the TAP passes Select-DR-Scan before its next Capture-DR, at least two tck cycles (200 ns) later.
set_max_delay 8.68 -ignore_clock_latency -from [get_cells {u_bist.result_pass* u_bist.result_refused* u_bist.result_fail*}] -to [get_pins {u_tap.dr_shift*/D}]
# The capture register reads the result only while it is held, so it has no hold relation to the core clock.
set_false_path -hold -from [get_cells {u_bist.result_pass* u_bist.result_refused* u_bist.result_fail*}] -to [get_pins {u_tap.dr_shift*/D}]

# Core reset of the TAP's start toggle
# The core reset clears the toggle asynchronously, and the toggle is read only through the start synchronizer, so only the wire to its clear pin is bounded.
set_max_delay 8.68 -ignore_clock_latency -from [get_cells {u_core_reset.stage2*}] -to [get_pins {u_tap.start_toggle*/RESET_B}]
# The cleared toggle has no hold relation to the core clock.
set_false_path -hold -from [get_cells {u_core_reset.stage2*}] -to [get_pins {u_tap.start_toggle*/RESET_B}]
