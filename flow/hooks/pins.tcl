# Signal pins on the west and east edges

proc zae_read_pin_file { path } {
  set groups {}
  set group {}
  set stream [open $path r]
  while { [gets $stream line] >= 0 } {
    set line [string trim $line]
    if { [string index $line 0] == "#" } {
      continue
    }
    if { $line == "" } {
      if { [llength $group] > 0 } {
        lappend groups $group
        set group {}
      }
      continue
    }
    lappend group $line
  }
  close $stream
  if { [llength $group] > 0 } {
    lappend groups $group
  }
  return $groups
}

# Spread one edge south to north, a spare slot between groups
proc zae_place_edge { path x_location pin_length } {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $::env(ZAE_PIN_LAYER)]
  set track_ys [[$block findTrackGrid $layer] getGridY]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set width [expr { [$layer getWidth] / double($dbu) }]

  set groups [zae_read_pin_file $path]
  set count 0
  foreach group $groups {
    incr count [llength $group]
  }
  set slots [expr { $count + [llength $groups] - 1 }]
  set pitch [expr { double([$core yMax] - [$core yMin]) / $slots }]
  puts "Pins: $count from [file tail $path], pitch [format %.2f [expr { $pitch / $dbu }]] um"

  set slot 0
  set track 0
  foreach group $groups {
    foreach name $group {
      if { [$block findBTerm $name] == "NULL" } {
        utl::error FLW 901 "Pin file [file tail $path] names $name, which is not a port of the design."
      }
      set wanted [expr { [$core yMin] + ($slot + 0.5) * $pitch }]
      while { $track < [llength $track_ys] - 1 && [lindex $track_ys [expr { $track + 1 }]] <= $wanted } {
        incr track
      }
      set y [expr { [lindex $track_ys $track] / double($dbu) }]
      place_pin -pin_name $name -layer $::env(ZAE_PIN_LAYER) -location [list $x_location $y] \
        -pin_size [list $pin_length $width] -force_to_die_boundary
      incr slot
    }
    incr slot
  }
}

# Place both edges, pin centres half a pin length inside the die
set pin_length 1.0
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set west_x [expr { [$die xMin] / double($dbu) + $pin_length / 2 }]
set east_x [expr { [$die xMax] / double($dbu) - $pin_length / 2 }]
zae_place_edge $::env(ZAE_FLOW_DIR)/pins/west.txt $west_x $pin_length
zae_place_edge $::env(ZAE_FLOW_DIR)/pins/east.txt $east_x $pin_length

# Check that every signal port has a place
set missing {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  if { [$bterm getFirstPinPlacementStatus] == "NONE" } {
    lappend missing [$bterm getName]
  }
}
if { [llength $missing] > 0 } {
  utl::error FLW 902 "Ports missing from the pin files: [lrange $missing 0 9]"
}
