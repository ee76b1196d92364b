# Net repair before the tree stage's legalization

# repair_design left u_relay_ack's skid enable, a nor2_1 with 179 loads, at
# 30 ns of transition in every run, even with a fanout limit set, and no
# later stage buffered it. Every signal net with more than 64 loads gets a
# buffer tree here instead, built by location as the scan enable tree is.
# Stitching also left scan_out[1] to scan_out[3] on flop outputs with no port
# buffer (run r2), so each output port gets one where it lacks it.

set ::znr_block [ord::get_db_block]
set ::znr_dbu [$::znr_block getDbUnitsPerMicron]
set ::znr_leaf_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
set ::znr_upper_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_16]
set ::znr_port_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
set ::znr_wire_cap 0.18
set ::znr_count 0

proc znr_center { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc znr_centroid { items } {
  set sum_x 0
  set sum_y 0
  foreach item $items {
    set sum_x [expr { $sum_x + [lindex $item 1] }]
    set sum_y [expr { $sum_y + [lindex $item 2] }]
  }
  set n [llength $items]
  return [list [expr { $sum_x / $n }] [expr { $sum_y / $n }]]
}

proc znr_load { items } {
  set pins [expr { 3.0 * [llength $items] }]
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set span [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  return [expr { $pins + 2.0 * $span / double($::znr_dbu) * $::znr_wire_cap }]
}

# Cut loads into groups within a fanout and a load limit
proc znr_groups { items fanout limit } {
  if { [llength $items] <= 1 || ([llength $items] <= $fanout && [znr_load $items] <= $limit) } {
    return [list $items]
  }
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set sorted [lsort -integer -index [expr { $width >= $height ? 1 : 2 }] $items]
  set cut [expr { [llength $sorted] / 2 }]
  set result {}
  foreach half [list [lrange $sorted 0 [expr { $cut - 1 }]] [lrange $sorted $cut end]] {
    lappend result {*}[znr_groups $half $fanout $limit]
  }
  return $result
}

# Place a buffer at x y between a new net and the given loads
proc znr_buffer { master name x y loads } {
  set inst [odb::dbInst_create $::znr_block $master $name]
  set net [odb::dbNet_create $::znr_block ${name}_net]
  if { $inst == "NULL" || $net == "NULL" } {
    utl::error FLW 980 "Repair cell or net $name exists already."
  }
  $inst setLocation [expr { $x - [$master getWidth] / 2 }] [expr { $y - [$master getHeight] / 2 }]
  $inst setPlacementStatus PLACED
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$inst findITerm X] connect $net
  incr ::znr_count
  return [$inst findITerm A]
}

# Give each high-fanout signal net a buffer tree
set znr_nets {}
foreach net [$::znr_block getNets] {
  if { [$net getSigType] == "SIGNAL" && [llength [$net getITerms]] > 65 } {
    lappend znr_nets $net
  }
}
set znr_tree 0
foreach net $znr_nets {
  set loads {}
  set driver {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [znr_center $iterm] x y
      lappend loads [list $iterm $x $y]
    } elseif { [$iterm getIoType] == "OUTPUT" } {
      lappend driver $iterm
    }
  }
  if { [llength $loads] <= 64 } {
    continue
  }

  # Take the driver off first, so that the timer does not search its edges for each load
  foreach iterm $driver {
    $iterm disconnect
  }
  set level 0
  set items $loads
  set master $::znr_leaf_master
  while { [llength $items] > 12 } {
    incr level
    set next {}
    set index 0
    foreach group [znr_groups $items [expr { $level == 1 ? 20 : 12 }] [expr { $level == 1 ? 100.0 : 200.0 }]] {
      lassign [znr_centroid $group] x y
      set input [znr_buffer $master zfan${znr_tree}_${level}_$index $x $y [lmap item $group { lindex $item 0 }]]
      lappend next [list $input $x $y]
      incr index
    }
    set items $next
    set master $::znr_upper_master
  }

  # Drive the top level from a strong root beside the original driver
  # Left on the driver itself, a tree's top level saw 7.05 ns (run r4).
  if { [llength $driver] == 1 } {
    lassign [znr_center [lindex $driver 0]] x y
    set root [znr_buffer $::znr_upper_master zfan${znr_tree}_root $x $y [lmap item $items { lindex $item 0 }]]
    set items [list [list $root $x $y]]
  }
  foreach item $items {
    [lindex $item 0] connect $net
  }
  foreach iterm $driver {
    $iterm connect $net
  }
  puts "Net repair: [$net getName] has [llength $loads] loads, now on a tree of $level levels"
  incr znr_tree
}

# Buffer output ports driven straight from logic
foreach bterm [$::znr_block getBTerms] {
  if { [$bterm getIoType] != "OUTPUT" || [$bterm getNet] == "NULL" } {
    continue
  }
  set net [$bterm getNet]
  set buffered 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [regexp {__(buf|clkbuf)_[0-9]+$} [[[$iterm getInst] getMaster] getName]] } {
      set buffered 1
    }
  }
  if { $buffered || [llength [$net getITerms]] == 0 } {
    continue
  }
  set box [$bterm getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set core [$::znr_block getCoreArea]
  set x [expr { max([$core xMin] + 5 * $::znr_dbu, min([$core xMax] - 5 * $::znr_dbu, $x)) }]
  set y [expr { max([$core yMin] + 5 * $::znr_dbu, min([$core yMax] - 5 * $::znr_dbu, $y)) }]

  # Move the port onto a new net behind the buffer
  set name zport_[regsub -all {[^A-Za-z0-9]} [$bterm getName] _]
  set inst [odb::dbInst_create $::znr_block $::znr_port_master $name]
  set port_net [odb::dbNet_create $::znr_block ${name}_net]
  $inst setLocation [expr { $x - [$::znr_port_master getWidth] / 2 }] $y
  $inst setPlacementStatus PLACED
  $bterm disconnect
  $bterm connect $port_net
  [$inst findITerm X] connect $port_net
  [$inst findITerm A] connect $net
  incr ::znr_count
  puts "Net repair: buffered output port [$bterm getName]"
}
global_connect
puts "Net repair: $::znr_count buffers added"
