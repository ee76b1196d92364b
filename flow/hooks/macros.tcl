# SRAM macro placement and channel blockages

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Count core coordinates from the nominal core corner, since the rows snap it by up to a row height
lassign $::env(CORE_AREA) core_x core_y

# Find the ten SRAMs by master and name
set sram_insts {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] in $::env(ZAE_SRAM_MASTERS) } {
    lappend sram_insts $inst
  }
}
puts "Macros: found [llength $sram_insts] SRAM instances"
if { [llength $sram_insts] != 10 } {
  utl::error FLW 921 "Expected 10 SRAM instances, found [llength $sram_insts]."
}

# Map each SRAM to its column, row and orientation
set placements {}
foreach inst $sram_insts {
  set name [string map {\\ "" / .} [$inst getName]]
  set height [expr { [[$inst getMaster] getHeight] / double($dbu) }]
  if { [regexp {u_parity\.u_(even|odd)_b([0-3])\.u_macro$} $name -> group bank] } {
    set column [expr { ($group == "odd" ? 2 : 0) + $bank % 2 }]
    set x [lindex $::env(ZAE_PARITY_X) $column]
    set south [expr { $bank < 2 }]
    set south_y $::env(ZAE_PARITY_SOUTH)
    set north_top $::env(ZAE_PARITY_NORTH)
  } elseif { [regexp {u_completion\.u_ring_(lo|hi)\.u_macro$} $name -> half] } {
    set x $::env(ZAE_RING_X)
    set south [expr { $half == "lo" }]
    set south_y $::env(ZAE_RING_SOUTH)
    set north_top $::env(ZAE_RING_NORTH)
  } else {
    utl::error FLW 922 "SRAM [$inst getName] matches no place in the floorplan."
  }
  # South row keeps port 1 on its top edge, the north row is mirrored so port 1 faces south.
  if { $south } {
    lappend placements [list $inst $x $south_y R0]
  } else {
    lappend placements [list $inst $x [expr { $north_top - $height }] MX]
  }
}

# Place and fix each SRAM
foreach placement $placements {
  lassign $placement inst x y orientation
  set die_x [expr { $core_x + $x }]
  set die_y [expr { $core_y + $y }]
  place_macro -macro_name [$inst getName] -location [list $die_x $die_y] -orientation $orientation
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set moved_x [expr { [$box xMin] / double($dbu) - $die_x }]
  set moved_y [expr { [$box yMin] / double($dbu) - $die_y }]
  puts [format "Macros: %-40s %-3s core x %8.3f y %8.3f (snap %+.3f %+.3f)" \
    [$inst getName] $orientation [expr { $x + $moved_x }] [expr { $y + $moved_y }] $moved_x $moved_y]
  if { abs($moved_x) > $::env(ZAE_SNAP_LIMIT) || abs($moved_y) > $::env(ZAE_SNAP_LIMIT) } {
    utl::error FLW 923 "[$inst getName] moved more than $::env(ZAE_SNAP_LIMIT) um when snapped."
  }
}

# Cover the gaps between SRAMs and the channels along the long edges
set blockages 0
foreach row {south north} {
  set boxes {}
  foreach placement $placements {
    lassign $placement inst x y orientation
    if { ($orientation == "R0") == ($row == "south") } {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set boxes [lsort -integer -index 0 $boxes]
  set row_bottom [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]]
  set row_top [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]
  for { set index 1 } { $index < [llength $boxes] } { incr index } {
    set left [lindex $boxes [expr { $index - 1 }] 2]
    set right [lindex $boxes $index 0]
    set gap [odb::dbBlockage_create $block $left $row_bottom $right $row_top]
    $gap setSoft
    incr blockages
  }
  set row_left [lindex $boxes 0 0]
  set row_right [lindex $boxes end 2]
  if { $row == "south" } {
    set channel [odb::dbBlockage_create $block $row_left [$core yMin] $row_right $row_bottom]
  } else {
    set channel [odb::dbBlockage_create $block $row_left $row_top $row_right [$core yMax]]
  }
  $channel setSoft
  incr blockages
}
puts "Macros: $blockages soft blockages over gaps and edge channels"

