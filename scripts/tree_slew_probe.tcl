# Tree slew probe: the core_clk tree nets that leave a pin over a transition
# bound at ss (func mode, aged derate), with their drivers, loads and wire.
# Usage: PROBE_ODB=db.odb PROBE_SPEF=ss.spef [PROBE_BOUND=0.36] \
#   openroad -no_splash -no_init -threads 1 -exit scripts/tree_slew_probe.tcl
# For each net with a load pin over the bound it prints the driver, its output
# transition, the net's capacitance (pins and wire, from the SPEF), its worst
# load pin, the farthest load's distance from the driver and the routed wire
# by layer. It judges nothing.
set root [file dirname [file dirname [file normalize [info script]]]]
set bound [expr { [info exists ::env(PROBE_BOUND)] ? $::env(PROBE_BOUND) : 0.36 }]
foreach needed [list $::env(PROBE_ODB) $::env(PROBE_SPEF)] {
  if { ![file exists $needed] } {
    puts "tree_slew_probe: FAIL, $needed does not exist"
    exit 1
  }
}
set lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty $lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach l [glob $root/build/views/*_TT_1p8V_25C.lib] { read_liberty $l }
read_db $::env(PROBE_ODB)
set divider /
set handle [open $::env(PROBE_SPEF)]
while { [gets $handle line] >= 0 } {
  if { [regexp {^\*DIVIDER\s+(\S)} $line -> divider] || [string match {\*D_NET*} $line] } break
}
close $handle
sta::set_path_divider $divider
read_spef $::env(PROBE_SPEF)
sta::set_path_divider /
set ::SIGNOFF_ROLE slow
set ::env(ZAE_MODE) func
set ::env(ZAE_CASE_ANALYSIS) 1
set ::clock_tree_built 1
source $root/flow/zae.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc wire_by_layer { net } {
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    return "no wire"
  }
  set lengths [dict create]
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set pshape [odb::dbWirePathShape]
  $itr begin $wire
  while { [$itr getNextPath $path] } {
    while { [$itr getNextShape $pshape] } {
      set shape [$pshape cget -shape]
      if { [$shape isVia] } continue
      dict incr lengths [[$shape getTechLayer] getName] [expr { max([$shape getDX], [$shape getDY]) }]
    }
  }
  set words {}
  foreach layer [lsort [dict keys $lengths]] {
    lappend words "$layer [format %.0f [expr { [dict get $lengths $layer] / double($::dbu) }]]"
  }
  return [join $words ", "]
}

proc center { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $::dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $::dbu }]]
}

# Walk the tree nets from the port
set todo [list [[$block findBTerm core_clk] getNet]]
set seen {}
set rows {}
set counted 0
while { [llength $todo] } {
  set net [lindex $todo 0]
  set todo [lrange $todo 1 end]
  if { $net eq "NULL" || [dict exists $seen [$net getName]] } continue
  dict set seen [$net getName] 1
  set driver ""
  set worst 0.0
  set worst_pin ""
  set over 0
  set loads 0
  set far 0.0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [string match *__diode_* $master] } continue
    if { [$iterm isOutputSignal] } {
      set driver $iterm
      continue
    }
    incr loads
    set name [$inst getName]/[[$iterm getMTerm] getName]
    set slew [get_property [get_pins $name] slew_max]
    if { $slew > $worst } {
      set worst $slew
      set worst_pin $name
    }
    if { $slew > $bound } {
      incr over
    }
    set cell [get_lib_cells -quiet */$master]
    if { $cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter]
         || [string match *dlclkp* $master]) } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] } {
          lappend todo [$output getNet]
        }
      }
    }
  }
  if { $over == 0 } continue
  set from "port"
  set out_slew 0.0
  set dx 0.0
  set dy 0.0
  if { $driver ne "" } {
    set dname [[$driver getInst] getName]/[[$driver getMTerm] getName]
    set from "$dname ([string range [[[$driver getInst] getMaster] getName] 16 end])"
    set out_slew [get_property [get_pins $dname] slew_max]
    lassign [center $driver] dx dy
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } continue
      lassign [center $iterm] x y
      set far [expr { max($far, abs($x - $dx) + abs($y - $dy)) }]
    }
  }
  set net_sta [get_nets [$net getName]]
  set total [expr { [$net_sta capacitance [sta::cmd_scene] max] * 1e15 }]
  incr counted $over
  lappend rows [list $worst [$net getName] $from $out_slew $total $loads $over $worst_pin $far $dx $dy [wire_by_layer $net]]
}
puts "tree_slew_probe: [llength $rows] nets with $counted load pins over $bound ns at ss"
foreach row [lsort -real -decreasing -index 0 $rows] {
  lassign $row worst name from out_slew total loads over worst_pin far dx dy wire
  puts [format "tree_slew_probe: %.3f %s driver %s at (%.0f, %.0f) out %.3f ns, %.0f fF, %d loads, %d over, worst %s, farthest %.0f um; %s" \
    $worst $name $from $dx $dy $out_slew $total $loads $over $worst_pin $far $wire]
}
