# Clock delay on the early port registers

# Sign-off holds every register on a port path within 0.5 ns of its clock's
# mean arrival over all registers (the limit for a block with macros). The
# tree's skew is about 1.0 ns, and in run r11 u_completion/released_end[23]
# came 0.510 ns early after routing. This stage's estimate of r11 put it
# 0.340 ns early, and the next port registers 0.270 and 0.243 ns early, which
# were 0.434 and 0.430 ns after routing: 1.5 to 1.8 times the estimate. So
# each port register more than 0.15 ns early in this
# estimate gets a clock buffer between its clock net and its clock pin (one
# buffer for the early registers of one net, at their centroid), and the step
# repeats for those still early, at most three times. A clkbuf_2 there adds
# about 0.155 ns. Nothing is done for late port registers, which r11 had at
# most 0.244 ns late in this estimate and 0.140 ns late after routing; the
# step reports them.
#
# The step runs after the constraints are read with the built tree, and the
# caller reads them again when it inserted a buffer, so that the port
# budgets count from the new mean.

set ::zae_skew_block [ord::get_db_block]
set ::zae_skew_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_2]
set ::zae_skew_margin 0.15
set ::zae_skew_count 0

# Register cells on port paths of the functional mode, {name cell}
# The test ports are left out and held at 0 while the cones are traced, as in
# sign-off's functional mode, where the scan chains and the test reset muxes
# carry no path. Without that the cones held 1,296 core_clk registers.
proc zae_skew_port_registers { } {
  set test {scan_en test_mode scan_in* scan_out*}
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    set is_test 0
    foreach pattern $test {
      if { [string match $pattern $name] } {
        set is_test 1
      }
    }
    if { !$is_test } {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if { ![string match scan_out* [get_full_name $port]] } {
      lappend outputs $port
    }
  }
  set test_inputs [get_ports {scan_en test_mode}]
  set_case_analysis 0 $test_inputs
  set registers {}
  foreach cell [get_fanout -from $inputs -flat -only_cells -endpoints_only -trace_arcs enabled] {
    dict set registers [get_full_name $cell] $cell
  }
  foreach cell [get_fanin -to $outputs -flat -only_cells -startpoints_only -trace_arcs enabled] {
    dict set registers [get_full_name $cell] $cell
  }
  unset_case_analysis $test_inputs
  return $registers
}

# Latencies at the slow corner, midway between early and late, as the port
# budgets take them: {pin_name seconds} and the mean over all registers, from
# the measure that the constraints' mean_clock_arrival uses
proc zae_skew_latencies { clock } {
  lassign [::clock_arrival::measure $clock] name pins means
  if { ![dict exists $means slow] } {
    utl::error FLW 931 "No mean clock arrival of $clock at the slow corner."
  }
  set latencies {}
  dict for {pin corners} $pins {
    if { [dict exists $corners slow] } {
      dict set latencies [get_full_name $pin] [dict get $corners slow]
    }
  }
  return [list $latencies [dict get $means slow]]
}

# Each clock's port registers, as {odb_iterm pin_name}
proc zae_skew_sinks { clock registers } {
  set clocked {}
  foreach cell [all_registers -clock $clock -edge_triggered] {
    dict set clocked [get_full_name $cell] 1
  }
  set sinks {}
  dict for {name cell} $registers {
    if { ![dict exists $clocked $name] } {
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    if { $inst == "NULL" || [$inst findITerm CLK] == "NULL" } {
      continue
    }
    lappend sinks [list [$inst findITerm CLK] $name/CLK]
  }
  return $sinks
}

proc zae_skew_round { clock sinks round insert } {
  estimate_parasitics -placement
  lassign [zae_skew_latencies $clock] latencies mean
  set mean [expr { $mean * 1e9 }]
  set early {}
  set earliest ""
  set latest ""
  set count 0
  foreach sink $sinks {
    lassign $sink iterm pin
    if { ![dict exists $latencies $pin] } {
      utl::error FLW 930 "No clock arrival at $pin."
    }
    set offset [expr { [dict get $latencies $pin] * 1e9 - $mean }]
    if { $earliest eq "" || $offset < [lindex $earliest 0] } {
      set earliest [list $offset $pin]
    }
    if { $latest eq "" || $offset > [lindex $latest 0] } {
      set latest [list $offset $pin]
    }
    if { $offset < -$::zae_skew_margin } {
      dict lappend early [[$iterm getNet] getName] $iterm
      incr count
    }
  }
  utl::report [format "Port skew %s round %d: %d port registers, mean %.3f ns,\
    earliest %+.3f ns (%s), latest %+.3f ns (%s), %d more than %.2f ns early" \
    $clock $round [llength $sinks] $mean {*}$earliest {*}$latest $count $::zae_skew_margin]
  if { !$insert } {
    return $count
  }
  dict for {net_name iterms} $early {
    set net [$::zae_skew_block findNet $net_name]
    set items {}
    foreach iterm $iterms {
      lassign [zae_center $iterm] x y
      lappend items [list $iterm $x $y 0]
    }
    lassign [zae_centroid $items] x y
    set name zskew_${clock}_$::zae_skew_count
    set cell [zae_cell $::zae_skew_master $name $x $y]
    set new_net [zae_net $name]
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $new_net
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $new_net
    }
    incr ::zae_skew_count
  }
  return $count
}

set zae_skew_registers [zae_skew_port_registers]
foreach clock {core_clk ch_clk} {
  set sinks [zae_skew_sinks $clock $zae_skew_registers]
  for {set round 1} {$round <= 4} {incr round} {
    if { [zae_skew_round $clock $sinks $round [expr { $round < 4 }]] == 0 } {
      break
    }
  }
}
utl::report "Port skew: $::zae_skew_count clock buffers inserted"
