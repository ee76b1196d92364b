# Scan chain stitching

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Chains of each clock domain, in port order
set ::zae_scan_domains {core_clk {0 1 2 3 4 5} ch_clk {6 7}}

# Look up a pin that the stitching needs
proc zae_scan_pin { inst name } {
  set iterm [$inst findITerm $name]
  if { $iterm == "NULL" } {
    utl::error FLW 950 "[$inst getName] ([[$inst getMaster] getName]) has no pin $name."
  }
  return $iterm
}

# Find the cell output that drives a net
proc zae_scan_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] == "OUTPUT" } {
      return $iterm
    }
  }
  return "NULL"
}

# Locate instances and ports in database units
proc zae_scan_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc zae_scan_port_center { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 952 "Port $name is missing."
  }
  set box [$bterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc zae_scan_distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

# Recognize buffers and tie cells by master
proc zae_scan_is_buffer { master_name } {
  return [regexp {__(buf|clkbuf|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s)_[0-9]+$} $master_name]
}

proc zae_scan_is_tie { inst } {
  return [regexp {__conb_[0-9]+$} [[$inst getMaster] getName]]
}

# Trace a clock net back through gates and buffers to its ports
proc zae_scan_clock_ports { net } {
  set key [$net getName]
  if { [dict exists $::zae_scan_clock_memo $key] } {
    return [dict get $::zae_scan_clock_memo $key]
  }
  set ports {}
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "INPUT" } {
      lappend ports [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] != "OUTPUT" } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {__sdlclkp_} $master] } {
      set input CLK
    } elseif { [zae_scan_is_buffer $master] } {
      set input A
    } else {
      utl::error FLW 951 "Clock net $key is driven by [$inst getName] ($master), which is neither a clock gate nor a buffer."
    }
    set upstream [[zae_scan_pin $inst $input] getNet]
    if { $upstream == "NULL" } {
      utl::error FLW 951 "[$inst getName] on clock net $key has no net on $input."
    }
    lappend ports {*}[zae_scan_clock_ports $upstream]
  }
  set ports [lsort -unique $ports]
  dict set ::zae_scan_clock_memo $key $ports
  return $ports
}

# Take the net behind a port's input buffer when buffer_ports placed one
proc zae_scan_input_net { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
    utl::error FLW 952 "Port $name is missing or has no net."
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if { [llength $loads] == 1 } {
    set inst [[lindex $loads 0] getInst]
    if { [zae_scan_is_buffer [[$inst getMaster] getName]] } {
      set buffered [[zae_scan_pin $inst X] getNet]
      if { $buffered != "NULL" } {
        return $buffered
      }
    }
  }
  return $net
}

# Collect the scan flops
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![regexp {^sky130_fd_sc_hd__s(e)?df} [$master getName]] } {
    continue
  }
  if { [$master findMTerm CLK] == "NULL" } {
    utl::error FLW 953 "[$inst getName] ([$master getName]) is clocked on the falling edge, which the chains do not allow."
  }
  foreach pin {D SCD SCE Q} {
    zae_scan_pin $inst $pin
  }
  lappend flops $inst
}
puts "Scan: [llength $flops] scan flops"
if { [llength $flops] == 0 } {
  utl::error FLW 953 "No scan flops found."
}

# Sort the flops by clock domain
set ::zae_scan_clock_memo [dict create]
set domain_flops [dict create]
set flop_domain [dict create]
foreach {domain chains} $::zae_scan_domains {
  dict set domain_flops $domain {}
}
foreach inst $flops {
  set clock_net [[zae_scan_pin $inst CLK] getNet]
  if { $clock_net == "NULL" } {
    utl::error FLW 954 "[$inst getName] has no clock net."
  }
  set ports [zae_scan_clock_ports $clock_net]
  set domains {}
  foreach port $ports {
    if { [dict exists $domain_flops $port] } {
      lappend domains $port
    }
  }
  if { [llength $domains] != 1 || [llength $ports] != 1 } {
    utl::error FLW 954 "[$inst getName] is clocked from {$ports}, not from exactly one of core_clk and ch_clk."
  }
  dict lappend domain_flops [lindex $domains 0] $inst
  dict set flop_domain $inst [lindex $domains 0]
}
foreach {domain chains} $::zae_scan_domains {
  puts "Scan: [llength [dict get $domain_flops $domain]] flops on $domain"
}

# Find the synchronizer flops by module and instance path
set sync_groups [dict create]
foreach inst $flops {
  set name [string map {\\ ""} [$inst getName]]
  set parent [string range $name 0 [expr { [string last / $name] - 1 }]]
  set module_name ""
  set module [$inst getModule]
  if { $module != "NULL" } {
    set module_name [$module getName]
  }
  if { [regexp {^zae_(reset_)?sync(\$|$)} $module_name]
       || [regexp {(^|/)(u_core_rst|u_ch_rst|u_sync_[a-z_]+|u_read_sync|u_write_sync)$} $parent] } {
    dict lappend sync_groups $parent $inst
  }
}

# Order each synchronizer's stages by their D inputs
set next_stage [dict create]
set first_stages [dict create]
set sync_runs {}
dict for {parent members} $sync_groups {
  set previous [dict create]
  foreach inst $members {
    # Walk back from D through buffers to the driving cell
    set source "NULL"
    set net [[zae_scan_pin $inst D] getNet]
    while { $net != "NULL" && [zae_scan_driver $net] != "NULL" } {
      set source [[zae_scan_driver $net] getInst]
      if { ![zae_scan_is_buffer [[$source getMaster] getName]] } {
        break
      }
      set net [[zae_scan_pin $source A] getNet]
    }
    if { $source != "NULL" && $source in $members } {
      if { [dict exists $next_stage $source] } {
        utl::error FLW 955 "Synchronizer flop [$source getName] feeds two stages."
      }
      dict set next_stage $source $inst
      dict set previous $inst $source
    }
  }
  foreach inst $members {
    if { [dict exists $previous $inst] } {
      continue
    }
    set run [list $inst]
    while { [dict exists $next_stage [lindex $run end]] } {
      dict set first_stages [lindex $run end] 1
      lappend run [dict get $next_stage [lindex $run end]]
    }
    if { [llength $run] < 2 } {
      utl::error FLW 955 "Synchronizer flop [$inst getName] has no second stage in $parent."
    }
    lappend sync_runs $run
  }
}
set sync_flops 0
foreach run $sync_runs {
  incr sync_flops [llength $run]
}
if { $sync_flops != [llength [concat {*}[dict values $sync_groups]]] } {
  utl::error FLW 955 "Synchronizer stages form a loop or a branch."
}
puts "Scan: [llength $sync_runs] synchronizers in [dict size $sync_groups] instances, kept in stage order"

# Make units, a synchronizer being one unit of its stages
set in_sync [dict create]
foreach run $sync_runs {
  foreach inst $run {
    dict set in_sync $inst 1
  }
}
set domain_units [dict create]
foreach {domain chains} $::zae_scan_domains {
  set units {}
  foreach inst [dict get $domain_flops $domain] {
    if { ![dict exists $in_sync $inst] } {
      lassign [zae_scan_center $inst] x y
      lappend units [list [list $inst] $x $y]
    }
  }
  dict set domain_units $domain $units
}
foreach run $sync_runs {
  set domain ""
  set x 0
  set y 0
  foreach inst $run {
    if { $domain != "" && $domain != [dict get $flop_domain $inst] } {
      utl::error FLW 955 "Synchronizer [[lindex $run 0] getName] has stages in two clock domains."
    }
    set domain [dict get $flop_domain $inst]
    lassign [zae_scan_center $inst] inst_x inst_y
    set x [expr { $x + $inst_x }]
    set y [expr { $y + $inst_y }]
  }
  set count [llength $run]
  dict lappend domain_units $domain [list $run [expr { $x / $count }] [expr { $y / $count }]]
}

# Cut a list of units into parts of equal flop count, in list order
proc zae_scan_split { units parts } {
  set total 0
  foreach unit $units {
    incr total [llength [lindex $unit 0]]
  }
  set found [dict create]
  set count 0
  foreach unit $units {
    set size [llength [lindex $unit 0]]
    set part [expr { min($parts - 1, int(($count + $size / 2.0) * $parts / $total)) }]
    dict lappend found $part $unit
    incr count $size
  }
  set result {}
  for { set part 0 } { $part < $parts } { incr part } {
    lappend result [expr { [dict exists $found $part] ? [dict get $found $part] : {} }]
  }
  return $result
}

# Order units in columns, up and down in turn, west to east or east to west
# The column named by end (first or last) runs upward when up is 1.
proc zae_scan_serpentine { units eastward up end } {
  if { [llength $units] == 0 } {
    return {}
  }
  set xs [lmap unit $units { lindex $unit 1 }]
  set ys [lmap unit $units { lindex $unit 2 }]
  set x_min [tcl::mathfunc::min {*}$xs]
  set x_span [expr { [tcl::mathfunc::max {*}$xs] - $x_min + 1 }]
  set y_span [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + 1 }]

  # Pick the column width that minimizes travel along columns plus hops across them
  set width [expr { max(1, int(sqrt(3.0 * $x_span * $y_span / [llength $units]))) }]
  set columns [expr { $x_span / $width + 1 }]

  # Number the columns that hold units in travel order
  set ranks [dict create]
  foreach unit $units {
    set column [expr { ([lindex $unit 1] - $x_min) / $width }]
    dict set ranks [expr { $eastward ? $column : $columns - 1 - $column }] 1
  }
  set ordinal [dict create]
  set count 0
  foreach rank [lsort -integer [dict keys $ranks]] {
    dict set ordinal $rank $count
    incr count
  }
  set anchor [expr { $end == "first" ? 0 : $count - 1 }]

  set keyed {}
  foreach unit $units {
    set column [expr { ([lindex $unit 1] - $x_min) / $width }]
    set rank [expr { $eastward ? $column : $columns - 1 - $column }]
    set index [dict get $ordinal $rank]
    set upward [expr { (($index - $anchor) % 2 == 0) == $up }]
    set height [expr { $upward ? [lindex $unit 2] : -[lindex $unit 2] }]
    lappend keyed [list $index $height $unit]
  }
  set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  return [lmap entry $keyed { lindex $entry 2 }]
}

# Build each domain's chains as bands by height, each out east and back west
set chain_flops [dict create]
foreach {domain chains} $::zae_scan_domains {
  set port_heights {}
  foreach chain $chains {
    set in_y [lindex [zae_scan_port_center "scan_in\[$chain\]"] 1]
    set out_y [lindex [zae_scan_port_center "scan_out\[$chain\]"] 1]
    lappend port_heights [list $chain [expr { ($in_y + $out_y) / 2 }] [expr { $in_y <= $out_y }]]
  }
  set port_heights [lsort -integer -index 1 $port_heights]
  set units [lsort -integer -index 2 [dict get $domain_units $domain]]
  set bands [zae_scan_split $units [llength $chains]]

  foreach band $bands port $port_heights {
    lassign $port chain height in_below
    lassign [zae_scan_split $band 2] lower upper
    # Turn at the east end next to the line between the halves
    if { $in_below } {
      set outward [zae_scan_serpentine $lower 1 1 last]
      set homeward [zae_scan_serpentine $upper 0 1 first]
    } else {
      set outward [zae_scan_serpentine $upper 1 0 last]
      set homeward [zae_scan_serpentine $lower 0 0 first]
    }
    set order {}
    foreach unit [concat $outward $homeward] {
      lappend order {*}[lindex $unit 0]
    }
    dict set chain_flops $chain $order
  }
}

# Clear what scan_replace left on the scan pins
set scan_en_net [zae_scan_input_net scan_en]
set ties {}
set cleared 0
foreach inst $flops {
  foreach pin {SCD SCE} {
    set iterm [zae_scan_pin $inst $pin]
    set net [$iterm getNet]
    if { $net == "NULL" || ($pin == "SCE" && $net == $scan_en_net) } {
      continue
    }
    set driver [zae_scan_driver $net]
    if { $driver != "NULL" && ![zae_scan_is_tie [$driver getInst]] } {
      utl::error FLW 956 "$pin of [$inst getName] is already driven by [[$driver getInst] getName]."
    }
    if { $driver != "NULL" } {
      lappend ties [$driver getInst]
    }
    $iterm disconnect
    incr cleared
  }
}
puts "Scan: cleared $cleared scan pins, SCE goes to net [$scan_en_net getName]"

# Connect each chain from scan_in to scan_out
foreach chain [lsort -integer [dict keys $chain_flops]] {
  set order [dict get $chain_flops $chain]
  set net [zae_scan_input_net "scan_in\[$chain\]"]
  set position 0
  foreach inst $order {
    [zae_scan_pin $inst SCD] connect $net
    [zae_scan_pin $inst SCE] connect $scan_en_net

    # Give an unused Q a net of its own
    set q [zae_scan_pin $inst Q]
    set net [$q getNet]
    if { $net == "NULL" } {
      set net [odb::dbNet_create $block "zae_scan_${chain}_$position"]
      if { $net == "NULL" } {
        utl::error FLW 957 "Cannot create net zae_scan_${chain}_$position."
      }
      $q connect $net
    }
    incr position
  }

  # Replace the tie low on scan_out, in front of its port buffer or on the port itself
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
    utl::error FLW 957 "Port scan_out\[$chain\] is missing or has no net."
  }
  set port_net [$bterm getNet]
  set driver [zae_scan_driver $port_net]
  if { $driver != "NULL" && [zae_scan_is_buffer [[[$driver getInst] getMaster] getName]] } {
    set buffer_input [zae_scan_pin [$driver getInst] A]
    set tie_net [$buffer_input getNet]
    set tie "NULL"
    if { $tie_net != "NULL" } {
      set tie [zae_scan_driver $tie_net]
    }
    if { $tie != "NULL" && ![zae_scan_is_tie [$tie getInst]] } {
      utl::error FLW 957 "scan_out\[$chain\] is already driven through [[$tie getInst] getName]."
    }
    if { $tie != "NULL" } {
      lappend ties [$tie getInst]
    }
    $buffer_input disconnect
    $buffer_input connect $net
  } else {
    if { $driver != "NULL" && ![zae_scan_is_tie [$driver getInst]] } {
      utl::error FLW 957 "scan_out\[$chain\] is already driven by [[$driver getInst] getName]."
    }
    if { $driver != "NULL" } {
      lappend ties [$driver getInst]
      $driver disconnect
    }
    $bterm disconnect
    if { [llength [$port_net getITerms]] == 0 && [llength [$port_net getBTerms]] == 0 } {
      odb::dbNet_destroy $port_net
    }
    $bterm connect $net
  }
}

# Remove tie cells and nets left without loads
set removed 0
foreach tie [lsort -unique $ties] {
  set in_use 0
  foreach iterm [$tie getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$iterm getSigType] in {POWER GROUND} } {
      continue
    }
    if { [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
      $iterm disconnect
      odb::dbNet_destroy $net
    } else {
      set in_use 1
    }
  }
  if { !$in_use } {
    odb::dbInst_destroy $tie
    incr removed
  }
}
puts "Scan: removed $removed tie cells"

# Check every scan pin and link
set problems {}
foreach inst $flops {
  foreach pin {SCD SCE} {
    if { [[zae_scan_pin $inst $pin] getNet] == "NULL" } {
      lappend problems "$pin of [$inst getName] is unconnected"
    }
  }
}
dict for {chain order} $chain_flops {
  set previous [zae_scan_input_net "scan_in\[$chain\]"]
  foreach inst $order {
    if { [[zae_scan_pin $inst SCD] getNet] != $previous } {
      lappend problems "chain $chain breaks at [$inst getName]"
    }
    set previous [[zae_scan_pin $inst Q] getNet]
  }
  if { [dict exists $first_stages [lindex $order end]] } {
    lappend problems "chain $chain ends on synchronizer stage [[lindex $order end] getName]"
  }
}
dict for {first second} $next_stage {
  foreach iterm [[[zae_scan_pin $first Q] getNet] getITerms] {
    if { [$iterm getIoType] == "INPUT" && [$iterm getInst] != $second } {
      lappend problems "synchronizer stage [$first getName] also feeds [[$iterm getInst] getName]"
    }
  }
}
if { [llength $problems] > 0 } {
  foreach problem [lrange $problems 0 19] {
    puts "Scan: FAIL $problem"
  }
  utl::error FLW 958 "[llength $problems] scan stitching checks failed."
}

# Report lengths and hops
if { [info exists ::env(REPORTS_DIR)] } {
  set report_path [file join $::env(REPORTS_DIR) scan_chains.txt]
} elseif { [info exists ::zae_scan_report] } {
  set report_path $::zae_scan_report
} else {
  utl::error FLW 959 "Neither REPORTS_DIR nor ::zae_scan_report names the chain report."
}
set stream [open $report_path w]
puts $stream "# chain position instance x_um y_um"
set all_hops 0.0
set all_links 0
foreach chain [lsort -integer [dict keys $chain_flops]] {
  set order [dict get $chain_flops $chain]
  set hops 0.0
  set longest 0.0
  set position 0
  set previous ""
  foreach inst $order {
    set center [zae_scan_center $inst]
    if { $previous != "" } {
      set hop [expr { [zae_scan_distance $previous $center] / double($dbu) }]
      set hops [expr { $hops + $hop }]
      set longest [expr { max($longest, $hop) }]
    }
    puts $stream [format "%d %d %s %.2f %.2f" $chain $position [string map {\\ ""} [$inst getName]] \
      [expr { [lindex $center 0] / double($dbu) }] [expr { [lindex $center 1] / double($dbu) }]]
    set previous $center
    incr position
  }
  set links [expr { [llength $order] - 1 }]
  set in_run [expr { [zae_scan_distance [zae_scan_port_center "scan_in\[$chain\]"] \
                        [zae_scan_center [lindex $order 0]]] / double($dbu) }]
  set out_run [expr { [zae_scan_distance [zae_scan_center [lindex $order end]] \
                         [zae_scan_port_center "scan_out\[$chain\]"]] / double($dbu) }]
  puts [format "Scan: chain %d has %d flops, hops %.0f um (mean %.1f, longest %.1f), ports %.0f um in and %.0f um out" \
    $chain [llength $order] $hops [expr { $hops / max(1, $links) }] $longest $in_run $out_run]
  set all_hops [expr { $all_hops + $hops }]
  incr all_links $links
}
close $stream
puts [format "Scan: %d chains, hops %.0f um in all, mean %.1f um" [dict size $chain_flops] $all_hops \
  [expr { $all_hops / max(1, $all_links) }]]
puts "Scan: wrote $report_path"
