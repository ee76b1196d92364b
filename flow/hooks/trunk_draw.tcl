# Drawn clock trunks

# The detailed router left the horizontal trunks of run r9 on met3 for up to
# 1.2 mm a net, although their guides lay on met5, and the routed hops carried
# 230 to 390 fF where the tree stage planned about 200 (trunk probe t11). Each
# horizontal trunk net (root, step, feed and spine, not the port nets) is
# therefore drawn here: a double-width met5 run in a gap between the supply
# straps, a double-width met4 column from the run to each pin, and a via stack
# in the pin's cell, with a short met3 jog where the column must stand clear
# of a strap or of another column. The nets are held as special wiring, which
# both routers leave alone, and hooks/trunk_regular.tcl gives them back as
# routed wiring after the detailed route.

set ztd_block [ord::get_db_block]
set ztd_tech [ord::get_db_tech]
set ztd_ndr [$ztd_block findNonDefaultRule zae_trunk]
if { $ztd_ndr == "NULL" } {
  utl::error FLW 940 "The trunk rule zae_trunk is missing."
}
foreach name {li1 met1 met2 met3 met4 met5} {
  set ::ztd_layer($name) [$ztd_tech findLayer $name]
}
foreach name {L1M1_PR M1M2_PR M2M3_PR M3M4_PR M4M5_PR} {
  set ::ztd_via($name) [$ztd_tech findVia $name]
}
set ::ztd_rule4 [$ztd_ndr getLayerRule $::ztd_layer(met4)]
set ::ztd_rule5 [$ztd_ndr getLayerRule $::ztd_layer(met5)]

# Sizes in database units
# A met4 column is 0.6 um wide, and its via to met5 has a 1.18 um met4
# enclosure, which neighbouring columns keep clear of at the track only.
set ::ztd_col_half 300
set ::ztd_pad_half 590
set ::ztd_met4_space 300
set ::ztd_met3_space 300
set ::ztd_met5_half 1600
set ::ztd_met5_space 1600
set ::ztd_col_step 460
set ::ztd_col_tries 80
set ::ztd_jog_min 600

# Find the stack point of a trunk buffer pin
# Input A is a narrow li1 strip at the cell's left edge; output X has a
# wide li1 pad at the right edge. Points are in master coordinates.
proc ztd_pin_point { iterm } {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if { [$master getName] ne "sky130_fd_sc_hd__clkbuf_16" } {
    utl::error FLW 941 "Trunk pin [$inst getName]/[[$iterm getMTerm] getName] is not on a clkbuf_16."
  }
  if { [[$iterm getMTerm] getName] eq "A" } {
    set px 243
    set py 1045
  } else {
    set px 8443
    set py 1200
  }
  set width [$master getWidth]
  set height [$master getHeight]
  lassign [$inst getLocation] lx ly
  switch -- [$inst getOrient] {
    R0 { return [list [expr { $lx + $px }] [expr { $ly + $py }]] }
    MX { return [list [expr { $lx + $px }] [expr { $ly + $height - $py }]] }
    MY { return [list [expr { $lx + $width - $px }] [expr { $ly + $py }]] }
    R180 { return [list [expr { $lx + $width - $px }] [expr { $ly + $height - $py }]] }
    default { utl::error FLW 942 "Trunk buffer [$inst getName] has orientation [$inst getOrient]." }
  }
}

# Collect the supply shapes on met4 and the met5 strap gaps
set ::ztd_met4 {}
set ztd_met5_straps {}
foreach net [$ztd_block getNets] {
  if { ![$net isSpecial] } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if { $layer eq "met4" } {
        lappend ::ztd_met4 [list supply [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } elseif { $layer eq "met5" && [$box getDX] > [$box getDY] } {
        lappend ztd_met5_straps [list [$box yMin] [$box yMax]]
      }
    }
  }
}
set ztd_met5_straps [lsort -integer -index 0 -unique $ztd_met5_straps]

# Keep the trunk off the macros and their halos
set ::ztd_macros {}
foreach inst [$ztd_block getInsts] {
  if { [[$inst getMaster] getType] eq "BLOCK" } {
    set box [$inst getBBox]
    lappend ::ztd_macros [list [expr { [$box xMin] - 2000 }] [expr { [$box yMin] - 2000 }] \
      [expr { [$box xMax] + 2000 }] [expr { [$box yMax] + 2000 }]]
  }
}

# Put one met5 track in the middle of each gap between straps
# Two tracks a gap, each 1.6 um from a strap, gave the feed nets of probe
# t12 about 100 fF more than the routed trunk of r9.
set ::ztd_tracks {}
foreach lower [lrange $ztd_met5_straps 0 end-1] upper [lrange $ztd_met5_straps 1 end] {
  set bottom [lindex $lower 1]
  set top [lindex $upper 0]
  if { $top - $bottom >= 2 * ($::ztd_met5_space + $::ztd_met5_half) } {
    lappend ::ztd_tracks [expr { ($bottom + $top) / 2 }]
  }
}
puts "Trunk drawing: [llength $ztd_met5_straps] met5 straps, [llength $::ztd_tracks] met5 tracks,\
  [llength $::ztd_met4] supply shapes on met4"

proc ztd_overlap { a b space } {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr { $ax1 < $bx2 + $space && $bx1 < $ax2 + $space && $ay1 < $by2 + $space && $by1 < $ay2 + $space }]
}

proc ztd_free { rects owner box space } {
  foreach item $rects {
    if { [lindex $item 0] ne $owner && [ztd_overlap [lrange $item 1 4] $box $space] } {
      return 0
    }
  }
  return 1
}

proc ztd_clear_of_macros { box } {
  foreach macro $::ztd_macros {
    if { [ztd_overlap $macro $box 0] } {
      return 0
    }
  }
  return 1
}

# Choose a column for a pin: the met4 box from the pin to the track, and the
# met3 jog from the pin's stack to the column
proc ztd_column { name x y track } {
  set low [expr { min($y, $track) - $::ztd_col_half }]
  set high [expr { max($y, $track) + $::ztd_col_half }]
  for { set try 0 } { $try <= 2 * $::ztd_col_tries } { incr try } {
    set offset [expr { (($try % 2) ? ($try + 1) / 2 : -$try / 2) * $::ztd_col_step }]
    set column [expr { $x + $offset }]
    set box4 [list [expr { $column - $::ztd_col_half }] $low [expr { $column + $::ztd_col_half }] $high]
    set pad [list [expr { $column - $::ztd_pad_half }] [expr { $track - $::ztd_pad_half }] \
      [expr { $column + $::ztd_pad_half }] [expr { $track + $::ztd_pad_half }]]
    set left [expr { min($x, $column) }]
    set right [expr { max($x, $column) }]
    if { $right - $left < $::ztd_jog_min } {
      set middle [expr { ($left + $right) / 2 }]
      set left [expr { $middle - $::ztd_jog_min / 2 }]
      set right [expr { $middle + $::ztd_jog_min / 2 }]
    }
    set box3 [list [expr { $left - 190 }] [expr { $y - 165 }] [expr { $right + 190 }] [expr { $y + 165 }]]
    if { [ztd_free $::ztd_met4 $name $box4 $::ztd_met4_space]
         && [ztd_free $::ztd_met4 $name $pad $::ztd_met4_space]
         && [ztd_free $::ztd_met3 $name $box3 $::ztd_met3_space]
         && [ztd_clear_of_macros $box4] } {
      lappend ::ztd_met4 [list $name {*}$box4] [list $name {*}$pad]
      lappend ::ztd_met3 [list $name {*}$box3]
      return [list $column $left $right]
    }
  }
  return {}
}

# Write a drawn net as special wiring, which the routers leave alone
# Each item is {rect layer x1 y1 x2 y2} or {via name x y}.
proc ztd_make_special { net items } {
  $net setSpecial
  set swire [odb::dbSWire_create $net ROUTED]
  foreach item $items {
    if { [lindex $item 0] eq "rect" } {
      lassign $item kind layer x1 y1 x2 y2
      odb::dbSBox_create $swire $::ztd_layer($layer) $x1 $y1 $x2 $y2 NONE
    } else {
      lassign $item kind name x y
      odb::dbSBox_create $swire $::ztd_via($name) $x $y NONE
    }
  }
}

# Gather the horizontal trunk nets with their pin points
# Antenna diodes that the repair after global routing put on these nets are
# taken out, since the drawn wire reaches only the buffers' pins.
set ztd_nets {}
set ::ztd_diodes {}
foreach net [$ztd_block getNets] {
  if { ![regexp {^ztrunk_(core|ch)_(r|m|f|s)[a-z]*_[0-9]+_net$} [$net getName]] || [llength [$net getBTerms]] } {
    continue
  }
  set pins {}
  set driver_y ""
  foreach iterm [$net getITerms] {
    if { [[[$iterm getInst] getMaster] getName] eq "sky130_fd_sc_hd__diode_2" } {
      lappend ::ztd_diodes [$iterm getInst]
      continue
    }
    lassign [ztd_pin_point $iterm] x y
    lappend pins [list $iterm $x $y]
    if { [$iterm isOutputSignal] } {
      set driver_y $y
    }
  }
  set xs [lmap pin $pins { lindex $pin 1 }]
  set low [tcl::mathfunc::min {*}$xs]
  set high [tcl::mathfunc::max {*}$xs]
  lappend ztd_nets [list $net $pins $driver_y $low $high [expr { $high - $low }]]
}

# Draw the longest runs first, each on the free track nearest its driver
set ::ztd_met3 {}
set ::ztd_taken {}
set ::ztd_drawn {}
set ztd_failed {}
set ztd_margin [expr { $::ztd_col_tries * $::ztd_col_step + 2000 }]
foreach item [lsort -integer -decreasing -index 5 $ztd_nets] {
  lassign $item net pins driver_y low high span
  set name [$net getName]
  set tracks [lsort -integer -index 1 [lmap track $::ztd_tracks { list $track [expr { abs($track - $driver_y) }] }]]
  set drawn 0
  foreach entry $tracks {
    set track [lindex $entry 0]
    set run [list [expr { $low - $ztd_margin }] [expr { $track - $::ztd_met5_half }] \
      [expr { $high + $ztd_margin }] [expr { $track + $::ztd_met5_half }]]
    if { ![ztd_free $::ztd_taken $name $run $::ztd_met5_space] || ![ztd_clear_of_macros $run] } {
      continue
    }
    set met4_before $::ztd_met4
    set met3_before $::ztd_met3
    set columns {}
    foreach pin $pins {
      lassign $pin iterm x y
      set column [ztd_column $name $x $y $track]
      if { $column eq {} } {
        break
      }
      lappend columns [list $iterm $x $y {*}$column]
    }
    if { [llength $columns] < [llength $pins] } {
      set ::ztd_met4 $met4_before
      set ::ztd_met3 $met3_before
      continue
    }

    # Draw the wire
    set xs [lmap column $columns { lindex $column 3 }]
    set run_low [tcl::mathfunc::min {*}$xs]
    set run_high [tcl::mathfunc::max {*}$xs]
    lappend ::ztd_taken [list $name [expr { $run_low - $::ztd_met5_half }] [expr { $track - $::ztd_met5_half }] \
      [expr { $run_high + $::ztd_met5_half }] [expr { $track + $::ztd_met5_half }]]
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    set items {}
    if { $run_high > $run_low } {
      lappend items [list rect met5 [expr { $run_low - $::ztd_met5_half }] [expr { $track - $::ztd_met5_half }] \
        [expr { $run_high + $::ztd_met5_half }] [expr { $track + $::ztd_met5_half }]]
    }
    foreach column $columns {
      lassign $column iterm x y column_x left right
      lappend items [list via L1M1_PR $x $y] [list via M1M2_PR $x $y] [list via M2M3_PR $x $y]
      lappend items [list rect met3 [expr { $left - 150 }] [expr { $y - 150 }] [expr { $right + 150 }] [expr { $y + 150 }]]
      lappend items [list via M3M4_PR $column_x $y]
      if { $y != $track } {
        lappend items [list rect met4 [expr { $column_x - 300 }] [expr { min($y, $track) - 300 }] \
          [expr { $column_x + 300 }] [expr { max($y, $track) + 300 }]]
      }
      lappend items [list via M4M5_PR $column_x $track]
    }
    ztd_make_special $net $items
    lappend ::ztd_drawn $net
    set drawn 1
    puts [format "Trunk drawing: %-24s met5 at y %.2f (driver %.2f), x %.2f to %.2f, %d pins" \
      $name [expr { $track / 1000.0 }] [expr { $driver_y / 1000.0 }] [expr { $run_low / 1000.0 }] \
      [expr { $run_high / 1000.0 }] [llength $pins]]
    break
  }
  if { !$drawn } {
    lappend ztd_failed $name
  }
}
foreach inst $::ztd_diodes {
  odb::dbInst_destroy $inst
}
if { [llength $ztd_failed] } {
  utl::error FLW 943 "No met5 track or columns for [llength $ztd_failed] trunk nets: [join $ztd_failed { }]"
}
puts "Trunk drawing: [llength $::ztd_drawn] horizontal trunk nets drawn on met3 to met5,\
  [llength $::ztd_diodes] antenna diodes on them removed"
