# Placement probe: worst setup paths and the relays' paths at ss (func mode, aged)
# Usage: PROBE_ODB=placed.odb openroad -exit scripts/placement_probe.tcl
set root [file dirname [file dirname [file normalize [info script]]]]
set lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty $lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib [glob $root/build/views/*_TT_1p8V_25C.lib] {
  read_liberty $lib
}
read_db $::env(PROBE_ODB)
set ::SIGNOFF_ROLE slow
set ::env(ZAE_MODE) func
set ::env(ZAE_CASE_ANALYSIS) 1
set ::env(ZAE_FLOW_DIR) $root/flow
source $root/flow/zae.sdc
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -placement

# Report the worst endpoints
puts "probe: worst setup slack [format %.3f [sta::worst_slack -max]] ns, TNS [format %.3f [sta::total_negative_slack -max]] ns"
report_checks -path_delay max -group_path_count 10 -format end

# Report each relay's place and its worst paths in and out
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach relay {u_relay_data u_relay_drain u_relay_ack} {
  set xs {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match $relay/* [$inst getName]] } {
      lappend xs [expr { [[$inst getBBox] xMin] / double($dbu) }]
    }
  }
  set xs [lsort -real $xs]
  set registers [get_cells -quiet $relay/*_DFF*]
  set in_slack [get_property [lindex [find_timing_paths -to $registers -path_delay max] 0] slack]
  set out_slack [get_property [lindex [find_timing_paths -from $registers -path_delay max] 0] slack]
  puts [format "probe: %-14s %4d cells, x %6.0f to %6.0f (median %6.0f) um, worst slack in %.3f ns, out %.3f ns" \
    $relay [llength $xs] [lindex $xs 0] [lindex $xs end] [lindex $xs [expr { [llength $xs] / 2 }]] $in_slack $out_slack]
}
