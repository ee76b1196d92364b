# Langen-ZAE constraints

# Pick the mode
# ZAE_MODE selects func or shift. Sign-off also sets ZAE_CASE_ANALYSIS to 1.
# The flow leaves it unset, so scan_en and test_mode stay free there and repair
# sees the functional and the shift paths together.
set zae_mode func
if {[info exists ::env(ZAE_MODE)]} {
  set zae_mode $::env(ZAE_MODE)
}
set case_analysis 0
if {[info exists ::env(ZAE_CASE_ANALYSIS)]} {
  set case_analysis $::env(ZAE_CASE_ANALYSIS)
}
if {$zae_mode ni {func shift}} {
  error "zae.sdc: ZAE_MODE must be func or shift, not $zae_mode"
}
puts "zae.sdc: mode $zae_mode, case analysis $case_analysis"

# Create the clocks
if {$zae_mode eq "func"} {
  create_clock -name core_clk -period 12.5 [get_ports core_clk]
  create_clock -name ch_clk -period 11.764 [get_ports ch_clk]
} else {
  create_clock -name core_clk -period 40.0 [get_ports core_clk]
  create_clock -name ch_clk -period 40.0 [get_ports ch_clk]
}
set_clock_uncertainty -setup 0.40 [get_clocks core_clk]
set_clock_uncertainty -setup 0.45 [get_clocks ch_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk ch_clk}]

# Load the derates
# ORFS reads a copy of this file from its results folder, so look in
# ZAE_FLOW_DIR when grade.tcl is not beside it.
set grade_file [file join [file dirname [info script]] grade.tcl]
if {![file exists $grade_file] && [info exists ::env(ZAE_FLOW_DIR)]} {
  set grade_file [file join $::env(ZAE_FLOW_DIR) grade.tcl]
}
source $grade_file

# Fix the test inputs
if {$case_analysis} {
  if {$zae_mode eq "shift"} {
    set test_value 1
  } else {
    set test_value 0
  }
  # Hold scan_en at the mode's value. Functional mode never shifts, and shift
  # mode keeps every scan mux on its scan input.
  set_case_analysis $test_value [get_ports scan_en]
  # Hold test_mode at the mode's value. At 1 it opens every clock gate and
  # bypasses the reset synchronizers, which shift needs and functional mode
  # must not have.
  set_case_analysis $test_value [get_ports test_mode]
}

# Set drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Group the ports
# The scan ports are in the RTL from the start, so every pattern matches.
# In the synthesized netlist scan_in drives nothing and scan_out is tied low.
# The chains are stitched after global placement, and only then do these
# delays time a path.
set west_inputs [get_ports -filter "direction == input" {
  cmd_* wdata_* cpl_* core_rst_n scan_en test_mode
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
}]
set west_outputs [get_ports -filter "direction == output" {
  cmd_* wdata_* cpl_*
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
}]
set west_channel_inputs [get_ports {scan_in[6] scan_in[7]}]
set west_channel_outputs [get_ports {scan_out[6] scan_out[7]}]
set east_inputs [get_ports -filter "direction == input" {ch0_* ch1_* ch2_* ch3_* ch_rst_n}]
set east_outputs [get_ports -filter "direction == output" {ch0_* ch1_* ch2_* ch3_*}]

# Budget the west edge
# Chains 6 and 7 shift on ch_clk, so their scan ports take that clock with
# the west budget.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set channel_outside [at_mean_arrival ch_clk]
set_input_delay {*}$core_outside -max 5.0 $west_inputs
set_input_delay {*}$core_outside -min 0.0 $west_inputs
set_output_delay {*}$core_outside -max 5.0 $west_outputs
set_output_delay {*}$core_outside -min 0.0 $west_outputs
set_input_delay {*}$channel_outside -max 5.0 $west_channel_inputs
set_input_delay {*}$channel_outside -min 0.0 $west_channel_inputs
set_output_delay {*}$channel_outside -max 5.0 $west_channel_outputs
set_output_delay {*}$channel_outside -min 0.0 $west_channel_outputs

# Budget the east edge
set_input_delay {*}$channel_outside -max 5.5 $east_inputs
set_input_delay {*}$channel_outside -min 0.0 $east_inputs
set_output_delay {*}$channel_outside -max 5.5 $east_outputs
set_output_delay {*}$channel_outside -min 0.0 $east_outputs

# Limit transitions
set_max_transition 0.75 [current_design]
set_max_transition -clock_path 0.40 [get_clocks {core_clk ch_clk}]

# Bound the staging write pointers
# The crossing exceptions below name flops. scan_replace makes new flop
# instances, which leaves these exceptions empty, and write_sdc then writes
# lines that read_sdc refuses. After scan replacement, read this file or a copy
# written before the replacement, in a fresh session.
# A Gray pointer gets 5.0 ns, under half the faster period, so that the bits
# of one value reach the synchronizer well within one launch cycle of each
# other. Synthesis can merge the top Gray bit with the top bit of the binary
# pointer, so both registers are named as start points.
set stage_write_from [get_cells {*u_stage?*write_gray* *u_stage?*write_pointer*}]
set stage_write_to [get_pins {*u_stage?*u_write_sync*/D}]
set_max_delay 5.0 -ignore_clock_latency -from $stage_write_from -to $stage_write_to
set_false_path -hold -from $stage_write_from -to $stage_write_to

# Bound the staging read pointers in the same way
set stage_read_from [get_cells {*u_stage?*read_gray* *u_stage?*read_pointer*}]
set stage_read_to [get_pins {*u_stage?*u_read_sync*/D}]
set_max_delay 5.0 -ignore_clock_latency -from $stage_read_from -to $stage_read_to
set_false_path -hold -from $stage_read_from -to $stage_read_to

# Bound the acknowledgment write pointers in the same way
set ack_write_from [get_cells {*u_ack?*write_gray* *u_ack?*write_pointer*}]
set ack_write_to [get_pins {*u_ack?*u_write_sync*/D}]
set_max_delay 5.0 -ignore_clock_latency -from $ack_write_from -to $ack_write_to
set_false_path -hold -from $ack_write_from -to $ack_write_to

# Bound the acknowledgment read pointers in the same way
set ack_read_from [get_cells {*u_ack?*read_gray* *u_ack?*read_pointer*}]
set ack_read_to [get_pins {*u_ack?*u_read_sync*/D}]
set_max_delay 5.0 -ignore_clock_latency -from $ack_read_from -to $ack_read_to
set_false_path -hold -from $ack_read_from -to $ack_read_to

# Bound the staging entries
# An entry is written in the same cycle as its pointer step, and the reading
# side uses it two reading-clock edges after the pointer arrives at the
# earliest. One ch_clk period on the entry path leaves a full period spare.
# The head of the FIFO steers much of the channel side, so every ch_clk
# register is taken as an end point.
set stage_entry_from [get_cells {*u_stage?*g_entry*}]
set stage_entry_to [all_registers -clock ch_clk]
set_max_delay 11.764 -ignore_clock_latency -from $stage_entry_from -to $stage_entry_to
set_false_path -hold -from $stage_entry_from -to $stage_entry_to

# Bound the acknowledgment entries into the relay in the same way
set ack_entry_from [get_cells {*u_ack?*g_entry*}]
set ack_entry_to [get_cells {*u_relay_ack*data*}]
set_max_delay 11.764 -ignore_clock_latency -from $ack_entry_from -to $ack_entry_to
set_false_path -hold -from $ack_entry_from -to $ack_entry_to

# Bound the core reset level
# Each domain keeps its reset as a register, and the other domain sees that
# register only through a plain two-flop synchronizer.
set core_reset_from [get_cells {core_in_reset*}]
set core_reset_to [get_pins {*u_sync_core_rst*/D}]
set_max_delay 11.764 -ignore_clock_latency -from $core_reset_from -to $core_reset_to
set_false_path -hold -from $core_reset_from -to $core_reset_to

# Bound the channel reset level in the same way
set channel_reset_from [get_cells {ch_in_reset*}]
set channel_reset_to [get_pins {*u_sync_ch_rst*/D}]
set_max_delay 11.764 -ignore_clock_latency -from $channel_reset_from -to $channel_reset_to
set_false_path -hold -from $channel_reset_from -to $channel_reset_to

# Bound the flush levels that end each reset handshake
set flush_from [get_cells {stage_flush_tail* ack_flush_tail*}]
set flush_to [get_pins {*u_sync_stage_flush*/D *u_sync_ack_flush*/D}]
set_max_delay 11.764 -ignore_clock_latency -from $flush_from -to $flush_to
set_false_path -hold -from $flush_from -to $flush_to

# Bound the free test inputs in the flow
# scan_en and test_mode are timed on core_clk but also reach clock gates and
# reset muxes in the channel domain. Sign-off holds both constant. The flow
# leaves them free, and bounds their paths into ch_clk because the two
# asynchronous clocks have no edge pairing to time them against. The bound is
# the 40 ns shift cycle, since the tester changes scan_en only once a cycle and
# test_mode never while clocks run.
if {!$case_analysis} {
  set test_from [get_ports {scan_en test_mode}]
  set_max_delay 40.0 -ignore_clock_latency -from $test_from -to [get_clocks ch_clk]
  set_false_path -hold -from $test_from -to [get_clocks ch_clk]
}
