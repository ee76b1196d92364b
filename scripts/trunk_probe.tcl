# Trunk probe: build the trunks on a placed database, route globally, and print
# the arrivals and slews of each level at ss (func mode, aged).
# Usage: PROBE_ODB=placed.odb PROBE_OUT=probe.odb openroad -exit scripts/trunk_probe.tcl
set root [file dirname [file dirname [file normalize [info script]]]]
set lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty $lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach l [glob $root/build/views/*_TT_1p8V_25C.lib] { read_liberty $l }
read_db $::env(PROBE_ODB)
set ::env(ZAE_FLOW_DIR) $root/flow
source $root/flow/hooks/trunk.tcl
set_placement_padding -global -left 0 -right 0
detailed_placement
set ::SIGNOFF_ROLE slow
set ::env(ZAE_MODE) func
set ::env(ZAE_CASE_ANALYSIS) 1
set ::clock_tree_built 1
source $root/flow/zae.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
source $root/flow/hooks/global_route.tcl
global_route -congestion_iterations 30 -allow_congestion
estimate_parasitics -global_routing
write_db $::env(PROBE_OUT)
proc arr {pin} { return [get_property $pin arrival_max_rise] }
# arrivals at inputs of trunk cells by level
array set lo {}; array set hi {}; array set n {}
foreach inst [get_cells ztrunk_* ] {
  set name [get_full_name $inst]
  regsub {_[0-9]+$} $name {} lvl
  regsub {_d[0-9]+[ns]$} $lvl {_d} lvl
  regsub {_s(wo|wi|ei|eo)$} $lvl {_s} lvl
  set a [arr [get_pins $name/A]]
  set s [get_property [get_pins $name/X] slew_max]
  if {![info exists n($lvl)]} { set lo($lvl) 1e9; set hi($lvl) -1e9; set n($lvl) 0; set sw($lvl) 0 }
  incr n($lvl); set lo($lvl) [expr min($lo($lvl),$a)]; set hi($lvl) [expr max($hi($lvl),$a)]; set sw($lvl) [expr max($sw($lvl),$s)]
}
foreach l [lsort [array names n]] { puts [format "PROBE level %-22s n=%3d in_arrival %.3f..%.3f  worst out slew %.3f" $l $n($l) $lo($l) $hi($l) $sw($l)] }
# gates
set glo 1e9; set ghi -1e9
foreach inst [get_cells -filter "ref_name == sky130_fd_sc_hd__sdlclkp_4" *] {
  set a [arr [get_pins [get_full_name $inst]/CLK]]; set glo [expr min($glo,$a)]; set ghi [expr max($ghi,$a)]
}
puts [format "PROBE gates CLK arrival %.3f..%.3f" $glo $ghi]
# leaves: by parent type
foreach kind {gated drop macro} { set L($kind) {} }
foreach inst [get_cells zleaf_core_*] {
  set name [get_full_name $inst]
  if {[string match zleaf_core_g* $name]} { set k gated } elseif {[string match zleaf_core_m* $name]} { set k macro } else { set k drop }
  set xin [arr [get_pins $name/A]]
  set net [get_nets -of_objects [get_pins $name/X]]
  foreach p [get_pins -of_objects $net -filter "direction == input"] {
    lappend L($k) [list [arr $p] [get_full_name $p] $xin [get_property $p slew_max]]
  }
}
foreach k {gated drop macro} {
  set s [lsort -real -index 0 $L($k)]
  if {![llength $s]} continue
  set sum 0; foreach e $s { set sum [expr $sum + [lindex $e 0]] }
  puts [format "PROBE sinks %-6s n=%5d min %.3f (%s) max %.3f (%s) mean %.3f" $k [llength $s] [lindex $s 0 0] [lindex $s 0 1] [lindex $s end 0] [lindex $s end 1] [expr $sum/[llength $s]]]
  set s2 [lsort -real -index 2 $L($k)]
  puts [format "PROBE leafin %-6s min %.3f max %.3f" $k [lindex $s2 0 2] [lindex $s2 end 2]]
  set s3 [lsort -real -index 3 $L($k)]
  puts [format "PROBE sinkslew %-6s max %.3f at %s" $k [lindex $s3 end 3] [lindex $s3 end 1]]
}
