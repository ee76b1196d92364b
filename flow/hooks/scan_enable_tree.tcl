# Scan enable tree

# scan_en reaches every scan flop's SCE pin, about 16,800 loads across the
# whole strip. Left to repair_design, the net became a chain of about 50
# buf_16 in series (39 ns from the port in run r2's placement), which no later
# repair could undo. This hook, run after the chains are stitched, builds a
# balanced tree instead: leaf buffers at the centres of groups of nearby SCE
# pins, and each level above them grouped the same way, up to the port's net.
# Repair may still size or buffer the tree, whose nets are not dont_touch:
# repair_timing stopped on ODB-0373 when it buffered next to one in run r3.
# The cells are zse_* and the nets zse_*.

set ::zse_block [ord::get_db_block]
set ::zse_dbu [$::zse_block getDbUnitsPerMicron]
set ::zse_leaf_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
set ::zse_upper_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_16]

# Loads in fF, wire in fF per um (the flow's estimate for met2 and met3)
set ::zse_wire_cap 0.18
set ::zse_leaf_fanout 24
set ::zse_leaf_limit 110.0
set ::zse_upper_fanout 12
set ::zse_upper_limit 220.0
set ::zse_leaf_input 4.7
set ::zse_upper_input 9.0
set ::zse_count 0
set ::zse_nets {}

proc zse_center { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc zse_centroid { items } {
  set sum_x 0
  set sum_y 0
  foreach item $items {
    set sum_x [expr { $sum_x + [lindex $item 1] }]
    set sum_y [expr { $sum_y + [lindex $item 2] }]
  }
  set n [llength $items]
  return [list [expr { $sum_x / $n }] [expr { $sum_y / $n }]]
}

# Estimate a group's load in fF: pins, and a wire through the median with a
# stub to each pin, in whichever direction is shorter
proc zse_load { items } {
  set pins 0.0
  set xs {}
  set ys {}
  foreach item $items {
    set pins [expr { $pins + [lindex $item 3] }]
    lappend xs [lindex $item 1]
    lappend ys [lindex $item 2]
  }
  set median_x [lindex [lsort -integer $xs] [expr { [llength $xs] / 2 }]]
  set median_y [lindex [lsort -integer $ys] [expr { [llength $ys] / 2 }]]
  set upright [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set across [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  foreach px $xs py $ys {
    set upright [expr { $upright + abs($px - $median_x) }]
    set across [expr { $across + abs($py - $median_y) }]
  }
  return [expr { $pins + min($upright, $across) / double($::zse_dbu) * $::zse_wire_cap }]
}

# Cut loads into groups within a fanout and a load limit, halving along the
# longer side
proc zse_groups { items fanout limit } {
  if { [llength $items] <= 1 || ([llength $items] <= $fanout && [zse_load $items] <= $limit) } {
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
    lappend result {*}[zse_groups $half $fanout $limit]
  }
  return $result
}

# Drive each group from a buffer at its centre; return the buffer inputs
# Near the top the buffers stand so far apart that their wire alone passes the
# limit; where the limit would not at least halve the count, fanout alone
# cuts the groups, so that every level is smaller than the one below.
proc zse_level { items master fanout limit input_cap level } {
  set inputs {}
  set index 0
  set groups [zse_groups $items $fanout $limit]
  if { [llength $items] > 1 && [llength $groups] > [llength $items] / 2 } {
    set groups [zse_groups $items $fanout 1e9]
  }
  foreach group $groups {
    lassign [zse_centroid $group] x y
    set name zse_${level}_$index
    set inst [odb::dbInst_create $::zse_block $master $name]
    set net [odb::dbNet_create $::zse_block ${name}_net]
    if { $inst == "NULL" || $net == "NULL" } {
      utl::error FLW 960 "Scan enable cell or net $name exists already."
    }
    $inst setLocation [expr { $x - [$master getWidth] / 2 }] [expr { $y - [$master getHeight] / 2 }]
    $inst setPlacementStatus PLACED
    foreach item $group {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $net
    }
    [$inst findITerm X] connect $net
    lappend ::zse_nets $net
    lappend inputs [list [$inst findITerm A] $x $y $input_cap]
    incr index
    incr ::zse_count
  }
  return $inputs
}

# Take the loads off the net behind the port, and behind its port buffer
# where buffer_ports placed one
set zse_bterm [$::zse_block findBTerm scan_en]
if { $zse_bterm == "NULL" || [$zse_bterm getNet] == "NULL" } {
  utl::error FLW 961 "Port scan_en is missing or has no net."
}
set zse_net [$zse_bterm getNet]
set zse_port_loads [$zse_net getITerms]
if { [llength $zse_port_loads] == 1 } {
  set zse_inst [[lindex $zse_port_loads 0] getInst]
  if { [regexp {__(buf|clkbuf)_[0-9]+$} [[$zse_inst getMaster] getName]] } {
    set zse_net [[$zse_inst findITerm X] getNet]
  }
}
# Buffers that timing-driven placement already put on the net are taken out,
# and their loads join the tree, since they had grown into chains of up to
# seven buffers in front of the clock gates' test enables
set zse_loads {}
set zse_driver {}
set zse_removed {}
set zse_todo [list $zse_net]
while { [llength $zse_todo] } {
  set net [lindex $zse_todo 0]
  set zse_todo [lrange $zse_todo 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] } {
      if { [regexp {__(buf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]] \
          && ![$inst isDoNotTouch] } {
        lappend zse_removed $inst
        lappend zse_todo [[$inst findITerm X] getNet]
        continue
      }
      lassign [zse_center $iterm] x y
      lappend zse_loads [list $iterm $x $y 1.8]
    } elseif { [$iterm getIoType] == "OUTPUT" && $net == $zse_net } {
      lappend zse_driver $iterm
    }
  }
}
set zse_sinks [llength $zse_loads]
foreach inst $zse_removed {
  set net [[$inst findITerm X] getNet]
  foreach iterm [$net getITerms] {
    $iterm disconnect
  }
  odb::dbNet_destroy $net
  odb::dbInst_destroy $inst
}

# Take the driver off first: moving loads off a net that still has its
# driver costs the timer a search of the driver's edges for each load
foreach iterm $zse_driver {
  $iterm disconnect
}

# Build levels until one group is left, which the port's net drives
set zse_level_index 0
set zse_items [zse_level $zse_loads $::zse_leaf_master $::zse_leaf_fanout $::zse_leaf_limit \
  $::zse_leaf_input [incr zse_level_index]]
while { [llength $zse_items] > 1 && ([llength $zse_items] > $::zse_upper_fanout \
    || [zse_load $zse_items] > $::zse_upper_limit) } {
  set zse_items [zse_level $zse_items $::zse_upper_master $::zse_upper_fanout $::zse_upper_limit \
    $::zse_upper_input [incr zse_level_index]]
}
foreach item $zse_items {
  [lindex $item 0] connect $zse_net
}
foreach iterm $zse_driver {
  $iterm connect $zse_net
}
global_connect
puts "Scan enable: $zse_sinks loads of [$zse_net getName] on $::zse_count buffers in $zse_level_index levels,\
  [llength $zse_removed] earlier buffers taken out"
