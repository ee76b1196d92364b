#!/usr/bin/env tclsh
# Clock tree insertion, skew and slew

set script [file normalize [info script]]
set root [file dirname [file dirname $script]]

if {[info commands ord::get_db] eq ""} {

  # Read the command line
  set usage "usage: check_clock_tree.tcl DATABASE (--spef-dir DIR | --estimate | --placement)\
    \[--out DIR\] \[--insertion NS\] \[--skew NS\] \[--slew NS\] \[--leaf-slew NS\]"
  set odb ""
  set spef_dir ""
  set estimate 0
  set out [file join $root build checks]
  array set limit {insertion 4.0 skew 0.6 slew 0.40 leaf-slew 0.22}
  for {set index 0} {$index < [llength $argv]} {incr index} {
    set word [lindex $argv $index]
    switch -- $word {
      --estimate { set estimate 1 }
      --placement { set estimate 2 }
      --spef-dir { set spef_dir [lindex $argv [incr index]] }
      --out { set out [lindex $argv [incr index]] }
      --insertion - --skew - --slew - --leaf-slew {
        set limit([string range $word 2 end]) [lindex $argv [incr index]]
      }
      default {
        if {[string match -* $word] || $odb ne ""} {
          puts stderr $usage
          exit 2
        }
        set odb $word
      }
    }
  }
  if {$odb eq ""} {
    puts stderr $usage
    exit 2
  }
  foreach name [array names limit] {
    if {![string is double -strict $limit($name)]} {
      puts stderr "check_clock_tree: --$name needs a number of ns, not '$limit($name)'"
      exit 2
    }
  }
  file mkdir $out
  set report_lines {}
  set problems {}

  # Fail early where nothing can be measured
  set corners {
    ss_100C_1v60 slow
    tt_025C_1v80 typical
    ff_n40C_1v95 fast
  }
  set library_dir [file join $::env(PDK_ROOT) sky130A libs.ref sky130_fd_sc_hd lib]
  set sram_libs [lsort [glob -nocomplain [file join $root build views sky130_sram_*_TT_1p8V_25C.lib]]]
  if {![file exists $odb]} {
    lappend problems "$odb does not exist"
  }
  if {[llength $sram_libs] != 2} {
    lappend problems "expected the two SRAM Liberty views in build/views, found [llength $sram_libs] (run make views)"
  }
  if {$spef_dir eq "" && !$estimate} {
    set default_dir [file join $root build signoff zae parasitics]
    if {[file isdirectory $default_dir]} {
      set spef_dir $default_dir
    } else {
      lappend problems "no parasitics: give --spef-dir, or --estimate for a database with global routes"
    }
  }
  if {$spef_dir ne "" && $estimate} {
    lappend problems "give either --spef-dir or --estimate, not both"
  }
  if {$spef_dir ne ""} {
    foreach {corner role} $corners {
      if {![file exists [file join $spef_dir $corner.spef]]} {
        lappend problems "no parasitics for $corner: [file join $spef_dir $corner.spef] does not exist"
      }
    }
  }
  if {[llength $problems]} {
    set handle [open [file join $out clock_tree.rpt] w]
    foreach problem $problems {
      puts "check_clock_tree: $problem"
      puts $handle $problem
    }
    puts $handle "check_clock_tree: FAIL"
    close $handle
    puts "check_clock_tree: FAIL"
    exit 1
  }
  if {$estimate == 2} {
    set parasitics "estimated from placement at 0.22 fF per um of clock wire"
  } elseif {$estimate} {
    set parasitics "estimated from global routes"
  } else {
    set parasitics "SPEF from $spef_dir"
  }
  puts "check_clock_tree: $odb, parasitics $parasitics"
  puts "check_clock_tree: limits insertion $limit(insertion) ns, skew $limit(skew) ns, slew $limit(slew) ns,\
    leaf slew $limit(leaf-slew) ns at ss"

  # Run one openroad session for each mode and corner
  # Each corner needs a session of its own, because grade.tcl gives the
  # aged derate to the slow corner only and OpenSTA keeps one set of derates.
  set results {}
  foreach mode {func shift} {
    foreach {corner role} $corners {
      set result_file [file join $out clock_tree_${mode}_$corner.txt]
      set log_file [file join $out clock_tree_${mode}_$corner.log]
      file delete -force $result_file
      set spef ""
      if {!$estimate} {
        set spef [file join $spef_dir $corner.spef]
      }
      set ::env(ZAE_CLOCK_TREE_SESSION) [list odb $odb mode $mode corner $corner role $role estimate $estimate \
        libs [concat [list [file join $library_dir sky130_fd_sc_hd__$corner.lib]] $sram_libs] \
        spef $spef result $result_file limits [array get limit]]
      set started [clock seconds]
      puts "check_clock_tree: $mode $corner: starting openroad, log in $log_file"
      set log [open $log_file w]
      set pipe [open |[list openroad -no_splash -no_init -threads 1 -exit $script 2>@1] r]
      while {[gets $pipe line] >= 0} {
        puts $log $line
        if {[string match "check_clock_tree:*" $line]} {
          puts $line
        }
      }
      set status [catch {close $pipe} message]
      close $log
      puts "check_clock_tree: $mode $corner: done in [expr {[clock seconds] - $started}] s"
      if {$status} {
        lappend problems "$mode $corner: openroad failed ([lindex [split $message \n] 0]), see $log_file"
      }
      lappend results $mode $corner $result_file
    }
  }

  # Read the figures of every session
  set table {}
  set slew_over {}
  set slew_worst {}
  foreach {mode corner result_file} $results {
    if {![file exists $result_file]} {
      lappend problems "$mode $corner: no figures written"
      continue
    }
    set handle [open $result_file]
    set ended 0
    while {[gets $handle line] >= 0} {
      if {[regexp {^slew (\S+) (\S+) (\d+) (\S+) (\S+) (\d+)$} $line -> clock kind count worst pin over]} {
        lappend table [list $mode $corner $clock $kind $count $worst $pin]
        dict incr slew_over $mode/$corner $over
        if {$over > 0} {
          lappend problems "$mode $corner $clock: $over $kind pins over $limit(slew) ns, worst $worst ns at $pin"
          if {![dict exists $slew_worst $mode/$corner] || $worst > [lindex [dict get $slew_worst $mode/$corner] 0]} {
            dict set slew_worst $mode/$corner [list $worst $pin]
          }
        }
      } elseif {[regexp {^latency (\S+) (\d+) (\S+) (\S+) (\S+) (\S+) (\d+)$} $line -> clock count low low_pin high high_pin leaf_over]} {
        set skew [format %.3f [expr {$high - $low}]]
        set figure($mode,$corner,$clock) [list $count $low $low_pin $high $high_pin $skew]
        if {$corner ne "ss_100C_1v60"} continue
        if {$leaf_over > 0} {
          lappend problems "$mode $corner $clock: $leaf_over leaf clock pins over $limit(leaf-slew) ns"
        }
        if {$clock ne "core_clk"} continue
        if {$high > $limit(insertion)} {
          lappend problems "$mode $corner $clock: insertion $high ns over $limit(insertion) ns at $high_pin"
        }
        if {$skew > $limit(skew)} {
          lappend problems "$mode $corner $clock: skew $skew ns over $limit(skew) ns"
        }
      } elseif {[regexp {^empty (\S+) (.*)$} $line -> clock what]} {
        lappend problems "$mode $corner $clock: $what"
      } elseif {[regexp {^inverted (\S+) (\d+) (\S+)$} $line -> clock count pin]} {
        lappend problems "$mode $corner $clock: $count clock pins take the port's opposite edge, first $pin"
      } elseif {[regexp {^unmeasured (\S+) (\d+) (\S+) (.*)$} $line -> clock count pin what]} {
        lappend problems "$mode $corner $clock: $count pins $what, first $pin"
      } elseif {[regexp {^unreached (\d+) (\S+)$} $line -> count pin]} {
        lappend problems "$mode $corner: $count register and SRAM clock pins are on neither clock tree, first $pin"
      } elseif {[regexp {^over (\S+) (\S+) (\S+) (\S+)$} $line -> clock kind pin value]} {
        lappend over_list "$mode $corner $clock $kind $value $pin"
      } elseif {[regexp {^(session|tree) } $line]} {
        lappend report_lines $line
      } elseif {$line eq "end"} {
        set ended 1
      } else {
        lappend problems "$mode $corner: unparsed line in $result_file: $line"
      }
    }
    close $handle
    if {!$ended} {
      lappend problems "$mode $corner: figures end early in $result_file"
    }
  }
  foreach mode {func shift} {
    if {![info exists figure($mode,ss_100C_1v60,core_clk)]} {
      lappend problems "$mode ss_100C_1v60 core_clk: no insertion or skew figure"
    }
  }

  # Write the report
  set lines {}
  lappend lines "Clock tree of $odb"
  lappend lines "Parasitics $parasitics"
  lappend lines "Limits: insertion $limit(insertion) ns and skew $limit(skew) ns for core_clk at ss,\
    slew $limit(slew) ns on every tree pin, $limit(leaf-slew) ns on leaf clock pins at ss"
  lappend lines "Latencies are late arrivals of the active edge from the clock port, derates included."
  lappend lines "The SRAM clock pins load the tree with their typical-corner capacitance at every corner."
  lappend lines ""
  set latency_rows [list [format "%-6s %-13s %-9s %6s %9s %8s %6s  %s" \
    mode corner clock sinks insertion earliest skew "latest pin"]]
  foreach {mode corner result_file} $results {
    foreach clock {core_clk ch_clk} {
      if {![info exists figure($mode,$corner,$clock)]} continue
      lassign $figure($mode,$corner,$clock) count low low_pin high high_pin skew
      lappend latency_rows [format "%-6s %-13s %-9s %6d %9.3f %8.3f %6.3f  %s" \
        $mode $corner $clock $count $high $low $skew $high_pin]
    }
  }
  lappend lines {*}$latency_rows
  lappend lines ""
  lappend lines [format "%-6s %-13s %-9s %-7s %6s %8s  %s" mode corner clock kind pins "worst" "worst pin"]
  foreach row $table {
    lassign $row mode corner clock kind count worst pin
    lappend lines [format "%-6s %-13s %-9s %-7s %6d %8.3f  %s" $mode $corner $clock $kind $count $worst $pin]
  }
  lappend lines ""

  # Name the tree pins over the limit by mode and corner
  # The names are those of sign-off's slew items for the mode and corner. The
  # limit is the 0.40 ns that the SDC sets on clock paths
  # (set_max_transition -clock_path), measured here on the tree pins.
  set slew_rows {}
  foreach {mode corner result_file} $results {
    if {![dict exists $slew_over $mode/$corner]} continue
    set over_count [dict get $slew_over $mode/$corner]
    if {$over_count > 0} {
      lassign [dict get $slew_worst $mode/$corner] worst pin
      lappend slew_rows [format "zae:electrical:slew/%s/%s: %d tree pins over %s ns, worst %.4f ns at %s" \
        $mode $corner $over_count $limit(slew) $worst $pin]
    } else {
      lappend slew_rows [format "zae:electrical:slew/%s/%s: no tree pin over %s ns" $mode $corner $limit(slew)]
    }
  }
  lappend lines "Tree pins over the clock path limit, by the name of sign-off's slew item:"
  foreach row $slew_rows {
    lappend lines "    $row"
  }
  lappend lines ""
  lappend lines {*}$report_lines
  if {[info exists over_list]} {
    lappend lines ""
    lappend lines "Worst pins over a limit:"
    foreach row $over_list {
      lappend lines "    $row"
    }
  }
  lappend lines ""
  foreach problem $problems {
    lappend lines "    $problem"
  }
  if {[llength $problems]} {
    set verdict "FAIL ([llength $problems] problems)"
  } else {
    set verdict PASS
  }
  lappend lines "check_clock_tree: $verdict"
  set handle [open [file join $out clock_tree.rpt] w]
  puts $handle [join $lines \n]
  close $handle

  # Print the summary
  foreach line $latency_rows {
    puts "check_clock_tree: $line"
  }
  foreach row $slew_rows {
    puts "check_clock_tree: $row"
  }
  foreach problem [lrange $problems 0 9] {
    puts "    $problem"
  }
  if {[llength $problems] > 10} {
    puts "    ... and [expr {[llength $problems] - 10}] more in the report"
  }
  puts "check_clock_tree: report in [file join $out clock_tree.rpt]"
  puts "check_clock_tree: $verdict"
  exit [expr {[llength $problems] > 0}]
}

# One session: a mode at a corner
set session $::env(ZAE_CLOCK_TREE_SESSION)
set mode [dict get $session mode]
set corner [dict get $session corner]
array set limit [dict get $session limits]
set prefix "check_clock_tree: $mode $corner:"
set result [open [dict get $session result] w]

# Load the views and the database
foreach library [dict get $session libs] {
  read_liberty $library
}
read_db [dict get $session odb]

# Read the extracted parasitics
# They go in ahead of the constraints, in the order that sign-off uses. A flat
# SPEF can use | as its divider, because / is part of the names.
set spef [dict get $session spef]
if {$spef ne ""} {
  set divider /
  set handle [open $spef]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider] || [string match {\*D_NET*} $line]} break
  }
  close $handle
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /
  puts $result "session $mode $corner parasitics from $spef"
}

# Read the constraints of the mode
# grade.tcl takes the corner's role from SIGNOFF_ROLE, which sets the aged derate at ss.
set ::SIGNOFF_ROLE [dict get $session role]
set ::env(ZAE_MODE) $mode
set ::env(ZAE_CASE_ANALYSIS) 1
set ::clock_tree_built 1
source [file join $root flow zae.sdc]
set_propagated_clock [all_clocks]

# Estimate the parasitics where no SPEF is given
# A placed tree takes the clock wire figure fitted to run r14's extraction
if {$spef eq "" && [dict get $session estimate] == 2} {
  source [file join $::env(FLOW_HOME) platforms sky130hd setRC.tcl]
  set_wire_rc -clock -resistance 5e-5 -capacitance 2.2e-4
  estimate_parasitics -placement
  puts $result "session $mode $corner parasitics estimated from placement"
} elseif {$spef eq ""} {
  source [file join $::env(FLOW_HOME) platforms sky130hd setRC.tcl]
  if {![grt::have_routes]} {
    puts "$prefix the database has no global routes to estimate from"
    exit 1
  }
  estimate_parasitics -global_routing
  puts $result "session $mode $corner parasitics estimated from global routes"
}
puts "$prefix parasitics annotated"

# Find the drivers left without parasitics
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $annotation \n] {
  if {[regexp {^\s+(\S+)$} $line -> name]} {
    dict set unannotated $name 1
  }
}

# Walk one clock tree from its port
# Returns {kind pin polarity} for every pin on the tree's nets. Polarity
# counts the inverters passed, so the active edge can be traced to the port.
proc walk_tree {port} {
  set pins [list [list port $port 0]]
  set port_net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
  set todo [list [list [get_nets [$port_net getName]] 0]]
  set seen {}
  while {[llength $todo]} {
    lassign [lindex $todo 0] net polarity
    set todo [lrange $todo 1 end]
    if {$net in {"" NULL} || [dict exists $seen [get_full_name $net]]} continue
    dict set seen [get_full_name $net] 1
    foreach pin [get_pins -of_objects $net] {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      set library_cell [get_lib_cells -of_objects $cell]
      if {[string match *__diode_* $master]} continue
      set inverting [get_property $library_cell is_inverter]
      if {$inverting || [get_property $library_cell is_buffer]} {
        set kind buffer
      } elseif {[string match *dlclkp* $master]} {
        set kind gate
      } elseif {[get_property $pin is_register_clock]} {
        set kind leaf
      } else {
        set kind other
      }
      lappend pins [list $kind $pin $polarity]
      if {$kind in {buffer gate} && [get_property $pin direction] eq "input"} {
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          lappend todo [list [get_nets -quiet -of_objects $output] [expr {($polarity + $inverting) % 2}]]
        }
      }
    }
  }
  return [list $pins [dict size $seen]]
}

# List every register and SRAM clock pin, to find those that neither tree reaches
set unreached {}
foreach pin [all_registers -clock_pins] {
  dict set unreached [get_full_name $pin] 1
}
puts "$prefix [dict size $unreached] register and SRAM clock pins in the design"

# Measure each clock
foreach clock_name {core_clk ch_clk} {
  set clock [get_clocks $clock_name]
  set fall_time [sta::time_sta_ui [lindex [$clock waveform] 1]]
  lassign [walk_tree [get_ports $clock_name]] pins net_count
  puts "$prefix $clock_name tree has $net_count nets and [llength $pins] pins"
  puts $result "tree $mode $corner $clock_name nets $net_count pins [llength $pins]"

  # Read slew and latency at each pin
  array unset worst
  array unset count
  array unset over
  set bad {}
  set missing {}
  set latencies {}
  set leaf_over 0
  set inverted {}
  foreach entry $pins {
    lassign $entry kind pin polarity
    set name [get_full_name $pin]
    dict unset unreached $name
    set driver [expr {$kind eq "port" || [get_property $pin direction] eq "output"}]
    if {$driver && [dict exists $unannotated $name]} {
      lappend missing $name
    }
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= 0.0} {
      lappend missing $name
      continue
    }
    incr count($kind)
    if {![info exists worst($kind)] || $slew > [lindex $worst($kind) 0]} {
      set worst($kind) [list $slew $name]
    }
    if {$slew > $limit(slew)} {
      incr over($kind)
      lappend bad [list $slew $kind $name]
    }
    # Check that each gate copy takes the true clock on CLK
    if {$kind eq "gate" && [get_property $pin direction] eq "input"
        && [get_property $pin lib_pin_name] eq "CLK" && $polarity % 2} {
      lappend inverted $name
    }
    if {$kind ne "leaf"} continue
    if {$slew > $limit(leaf-slew)} {
      incr leaf_over
    }

    # Trace the active edge back to the port
    # Kit cells that clock on the falling edge name the pin with _N (CLK_N, GATE_N).
    set pin_edge [expr {[string match *_N [get_property $pin lib_pin_name]] ? "fall" : "rise"}]
    set source_fall [expr {($pin_edge eq "fall") != $polarity}]
    set arrival [get_property $pin arrival_max_$pin_edge]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      lappend missing $name
      continue
    }
    lappend latencies [list [expr {$arrival - ($source_fall ? $fall_time : 0.0)}] $name]
    if {$source_fall} {
      lappend inverted $name
    }
  }

  # Write the figures
  foreach kind {port buffer gate leaf other} {
    if {![info exists count($kind)]} continue
    set over_count [expr {[info exists over($kind)] ? $over($kind) : 0}]
    puts $result [format "slew %s %s %d %.4f %s %d" $clock_name $kind $count($kind) \
      [lindex $worst($kind) 0] [lindex $worst($kind) 1] $over_count]
    puts [format "%s %s %-6s %6d pins, worst slew %.3f ns, %d over %s ns" $prefix $clock_name $kind \
      $count($kind) [lindex $worst($kind) 0] $over_count $limit(slew)]
  }
  foreach item [lrange [lsort -real -decreasing -index 0 $bad] 0 9] {
    lassign $item slew kind name
    puts $result [format "over %s %s %s %.4f" $clock_name $kind $name $slew]
  }
  if {[llength $inverted]} {
    puts $result "inverted $clock_name [llength $inverted] [lindex $inverted 0]"
  }
  if {[llength $missing]} {
    puts $result "unmeasured $clock_name [llength $missing] [lindex $missing 0] without slew, arrival or parasitics"
  }
  if {![llength $latencies]} {
    puts $result "empty $clock_name no register or SRAM clock pin on the tree"
    continue
  }
  set sorted [lsort -real -index 0 $latencies]
  lassign [lindex $sorted 0] low low_pin
  lassign [lindex $sorted end] high high_pin
  puts $result [format "latency %s %d %.3f %s %.3f %s %d" $clock_name [llength $latencies] $low $low_pin $high $high_pin $leaf_over]
  puts [format "%s %s %d sinks, insertion %.3f ns, skew %.3f ns, %d leaf pins over %s ns" $prefix $clock_name \
    [llength $latencies] $high [expr {$high - $low}] $leaf_over $limit(leaf-slew)]
}
if {[dict size $unreached]} {
  puts "$prefix [dict size $unreached] register and SRAM clock pins are on neither tree"
  puts $result "unreached [dict size $unreached] [lindex [dict keys $unreached] 0]"
}
puts $result "end"
close $result
