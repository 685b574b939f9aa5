# Hawarden-EBC top, constraints for the flow's own stages

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name core_clk -period 8.68 [get_ports core_clk]

# AXI clock
# cfg_clk is divided from core_clk outside the block with rising edges aligned, so both are timed together from the same origin.
create_clock -name cfg_clk -period 17.36 [get_ports cfg_clk]

# TAP clock
create_clock -name tck -period 100.0 [get_ports tck]

# Test inputs
# The flow times the functional clocks. test_mode is held low as in sign-off, which keeps the AXI registers on cfg_clk.
set_case_analysis 0 [get_ports test_mode]

# The scan enable comes from a register that samples scan_en at the phase wrap, so the shift paths stay timed and get hold repair. A chain stays within one phase, and every phase pulse is a core_clk edge, so core_clk times them.

# The AXI registers run on cfg_clk.
set axi_clock cfg_clk
source [file join [file dirname [info script]] ebc_top.common.sdc]

# Scan ports
set scan_inputs [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$core -max 3.472 $scan_inputs
set_input_delay {*}$core -min 0.0 $scan_inputs
set_output_delay {*}$core -max 3.472 [get_ports {scan_out[*] scan_phase[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*] scan_phase[*]}]

# Hold margin at the DMA inputs
# The flat timing check counts these budgets from the mean clock arrival of
# every register, the partitions' included, which lies up to 0.35 ns before
# the top's own mean at the slow corner, and the DMA inputs missed hold there
# by up to 0.182 ns. The flow's repair sees them 0.25 ns early. The other
# inputs are left at the budget, since a margin on the voxel inputs drew
# delay cells into their logic and cost 0.78 ns of setup.
set_input_delay {*}$core -min -0.25 [get_ports {dma_valid dma_data[*] dma_last}]

# Transition limit for repair
# The readout's AND-OR gates (sg13g2_a22oi_1) drove wires of up to 1 mm
# along the spine, within the kit's 2.5 ns limit on the estimate but over it
# once extracted, and 2 ns slower than a buffered wire. A flow limit of 1 ns
# makes repair buffer such wires at every stage.
set_max_transition 1.0 [current_design]
