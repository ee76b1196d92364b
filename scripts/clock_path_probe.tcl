# Probe h1: the core_clk tree hop by hop on a routed database
# Usage, from the project's root after make signoff:
#   ZAE_PROBE_PINS="<clock pin> ..." openroad -no_splash -no_init -threads 2 \
#     -exit scripts/clock_path_probe.tcl
# It reads the final database with sign-off's slow-corner SPEF and the
# project's constraints in the func mode (the aged derate at ss, as
# check_clock_tree.tcl sets it), and for each clock pin given prints the
# clock path from the port with each stage's load, transition and delay, and
# for each trunk net on the path its driver's place, its loads' places and its
# routed wire length by layer. With no pins given it takes the latest and the
# earliest register clock pins that the project's clock check reported in
# build/checks/clock_tree_func_ss_100C_1v60.txt. It judges nothing.
set root [pwd]
set results [file join $root build flow results sky130hd zae base]
set spef [file join $root build signoff full parasitics ss_100C_1v60.spef]
foreach needed [list [file join $results 6_final.odb] $spef] {
  if {![file exists $needed]} {
    puts "clock_path_probe: $needed does not exist"
    exit 1
  }
}
set pins {}
if {[info exists ::env(ZAE_PROBE_PINS)]} {
  set pins $::env(ZAE_PROBE_PINS)
} else {
  set summary [file join $root build checks clock_tree_func_ss_100C_1v60.txt]
  if {![file exists $summary]} {
    puts "clock_path_probe: no pins given and $summary does not exist"
    exit 1
  }
  set handle [open $summary]
  while {[gets $handle line] >= 0} {
    if {[regexp {^latency core_clk \d+ \S+ (\S+) \S+ (\S+)} $line -> earliest latest]} {
      set pins [list $latest $earliest]
    }
  }
  close $handle
  if {![llength $pins]} {
    puts "clock_path_probe: no core_clk latency line in $summary"
    exit 1
  }
}

# Load the views, the database and the parasitics as the clock check does
read_liberty [file join $::env(PDK_ROOT) sky130A libs.ref sky130_fd_sc_hd lib sky130_fd_sc_hd__ss_100C_1v60.lib]
foreach library [lsort [glob [file join $root build views sky130_sram_*_TT_1p8V_25C.lib]]] {
  read_liberty $library
}
read_db [file join $results 6_final.odb]
set divider /
set handle [open $spef]
while {[gets $handle line] >= 0} {
  if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider] || [string match {\*D_NET*} $line]} break
}
close $handle
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /
set ::SIGNOFF_ROLE slow
set ::env(ZAE_MODE) func
set ::env(ZAE_CASE_ANALYSIS) 1
set ::clock_tree_built 1
source [file join $root flow zae.sdc]
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um { value } {
  return [format %.0f [expr { $value / double($::dbu) }]]
}

# Routed wire length of a net by layer, from its wire's path shapes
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
      set layer [[$shape getTechLayer] getName]
      set length [expr { max([$shape getDX], [$shape getDY]) }]
      dict incr lengths $layer $length
    }
  }
  set words {}
  foreach layer [lsort [dict keys $lengths]] {
    lappend words "$layer [um [dict get $lengths $layer]]"
  }
  return [join $words ", "]
}

foreach name $pins {
  set pin [get_pins -quiet $name]
  if { $pin eq "" } {
    puts "clock_path_probe: no pin $name"
    exit 1
  }
  puts "clock_path_probe: === $name"
  # The clock path to the pin, expanded, through the worst path to its D pin
  set endpoint [get_pins -quiet [string range $name 0 end-3]D]
  if { [string range $name end-3 end] ne "/CLK" || $endpoint eq "" } {
    puts "clock_path_probe: $name is not the CLK pin of a register with a D pin"
    exit 1
  }
  report_checks -to $endpoint -path_delay max -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3

  # The trunk nets on the pin's clock path, from the pin up to the port
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  while { $net ne "NULL" } {
    set driver NULL
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver eq "NULL" } {
      puts "  [$net getName]: driven by a port, wire [wire_by_layer $net]"
      break
    }
    set inst [$driver getInst]
    set box [$inst getBBox]
    puts "  [$net getName]: driver [$inst getName] at ([um [$box xMin]], [um [$box yMin]]),\
      [expr { [llength [$net getITerms]] - 1 }] loads, wire [wire_by_layer $net]"
    set xs {}
    foreach load [$net getITerms] {
      if { $load eq $driver } continue
      lappend xs [um [[[$load getInst] getBBox] xMin]]
    }
    set xs [lsort -integer $xs]
    puts "    loads from x = [lindex $xs 0] to [lindex $xs end] um"
    set input [$inst findITerm A]
    if { $input eq "NULL" } {
      set input [$inst findITerm CLK]
    }
    if { $input eq "NULL" } break
    set net [$input getNet]
  }
}
