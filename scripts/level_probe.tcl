# Level probe: print the arrivals, slews and loads of each clock tree level at
# ss (func mode, aged), on a database whose tree is built.
# Usage: PROBE_ODB=db.odb [PROBE_SPEF=ss.spef] openroad -exit scripts/level_probe.tcl
# Without PROBE_SPEF the parasitics are estimated from the global routes.
set root [file dirname [file dirname [file normalize [info script]]]]
set lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty $lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach l [glob $root/build/views/*_TT_1p8V_25C.lib] { read_liberty $l }
read_db $::env(PROBE_ODB)
set ::SIGNOFF_ROLE slow
set ::env(ZAE_MODE) func
set ::env(ZAE_CASE_ANALYSIS) 1
set ::clock_tree_built 1
source $root/flow/zae.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(PROBE_SPEF)]} {
  set divider /
  set handle [open $::env(PROBE_SPEF)]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider] || [string match {\*D_NET*} $line]} break
  }
  close $handle
  sta::set_path_divider $divider
  read_spef $::env(PROBE_SPEF)
  sta::set_path_divider /
  puts "PROBE parasitics $::env(PROBE_SPEF)"
} else {
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  if {![grt::have_routes]} {
    puts "PROBE FAIL: no global routes in $::env(PROBE_ODB)"
    exit 1
  }
  estimate_parasitics -global_routing
  puts "PROBE parasitics estimated from global routes"
}

proc arr {pin} { return [get_property $pin arrival_max_rise] }

# Net capacitance (pins and wire) of the net that an output pin drives, in fF
proc load_ff {pin} {
  set net [get_nets -of_objects $pin]
  return [expr {[$net capacitance [sta::cmd_scene] max] * 1e15}]
}

# Trunk cells by level
array set n {}
foreach inst [get_cells ztrunk_*] {
  set name [get_full_name $inst]
  regsub {_[0-9]+$} $name {} lvl
  regsub {_d[0-9]+[ns]$} $lvl {_d} lvl
  regsub {_s(wo|wi|ei|eo)$} $lvl {_s} lvl
  set a [arr [get_pins $name/A]]
  set out [get_pins $name/X]
  set s [get_property $out slew_max]
  set c [load_ff $out]
  set far 0.0
  foreach p [get_pins -of_objects [get_nets -of_objects $out] -filter "direction == input"] {
    set far [expr {max($far, [get_property $p slew_max])}]
  }
  if {![info exists n($lvl)]} {
    set lo($lvl) 1e9; set hi($lvl) -1e9; set n($lvl) 0; set sw($lvl) 0; set cmax($lvl) 0; set csum($lvl) 0; set fw($lvl) 0
    set dmax($lvl) 0
  }
  incr n($lvl)
  set lo($lvl) [expr {min($lo($lvl), $a)}]
  set hi($lvl) [expr {max($hi($lvl), $a)}]
  set sw($lvl) [expr {max($sw($lvl), $s)}]
  set fw($lvl) [expr {max($fw($lvl), $far)}]
  set csum($lvl) [expr {$csum($lvl) + $c}]
  if {$c > $cmax($lvl)} { set cmax($lvl) $c; set cworst($lvl) $name }
}
foreach l [lsort [array names n]] {
  puts [format "PROBE level %-18s n=%3d in %.3f..%.3f  out slew %.3f  load slew %.3f  load mean %.0f max %.0f fF (%s)" \
    $l $n($l) $lo($l) $hi($l) $sw($l) $fw($l) [expr {$csum($l) / $n($l)}] $cmax($l) $cworst($l)]
}

# Gates and leaf buffers: input arrival, load and the arrival at their sinks
foreach {kind pattern inpin outpin} {
  gate  {*}  CLK GCLK
  leaf  zleaf_* A X
} {
  set rows {}
  if {$kind eq "gate"} {
    set cells [get_cells -filter "ref_name == sky130_fd_sc_hd__sdlclkp_4" *]
  } else {
    set cells [get_cells -filter "ref_name == sky130_fd_sc_hd__clkbuf_8" zleaf_*]
  }
  foreach inst $cells {
    set name [get_full_name $inst]
    set out [get_pins $name/$outpin]
    set sink_hi 0; set sink_lo 1e9
    foreach p [get_pins -of_objects [get_nets -of_objects $out] -filter "direction == input"] {
      set t [arr $p]
      set sink_hi [expr {max($sink_hi, $t)}]
      set sink_lo [expr {min($sink_lo, $t)}]
    }
    lappend rows [list [arr [get_pins $name/$inpin]] [get_property $out slew_max] [load_ff $out] $sink_lo $sink_hi $name]
  }
  if {![llength $rows]} continue
  foreach index {0 1 2 3 4} what {in slew load sink_lo sink_hi} {
    set sorted [lsort -real -index $index $rows]
    puts [format "PROBE %-5s %-7s min %.3f (%s) max %.3f (%s)" $kind $what \
      [lindex $sorted 0 $index] [lindex $sorted 0 5] [lindex $sorted end $index] [lindex $sorted end 5]]
  }
}

# The latest and earliest register clock pin of core_clk, path by path
set pins {}
foreach p [all_registers -clock_pins] {
  set t [get_property $p arrival_max_rise]
  if {$t eq "" || $t eq "INF" || $t eq "-INF"} continue
  lappend pins [list $t [get_full_name $p]]
}
set pins [lsort -real -index 0 $pins]
puts [format "PROBE sinks %d, earliest %.3f %s, latest %.3f %s" [llength $pins] \
  [lindex $pins 0 0] [lindex $pins 0 1] [lindex $pins end 0] [lindex $pins end 1]]
foreach which [list [lindex $pins end 1] [lindex $pins 0 1]] {
  set inst [get_cells -of_objects [get_pins $which]]
  report_checks -path_delay max -to $inst -format full_clock_expanded -fields {slew cap fanout} -digits 3 -group_path_count 1
}
