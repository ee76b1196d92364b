# Hand-off views read back

set root [file normalize [file join [file dirname [info script]] ..]]
set item $::env(ZAE_READ_ITEM)
set out $::env(ZAE_VIEWS_OUT)
set work $::env(ZAE_VIEWS_WORK)
set summary [open [file join $work read_$item.txt] w]
set corner ""
if {[info exists ::env(ZAE_READ_CORNER)]} {
  set corner $::env(ZAE_READ_CORNER)
}

proc note {text} {
  puts "read: $::item: $text"
  puts $::summary "$::item: $text"
  flush $::summary
}

proc fail {text} {
  note "FAIL $text"
  close $::summary
  exit 1
}

proc need {file} {
  if {![file exists $file]} {
    fail "[file tail $file] is missing"
  }
  return $file
}

# Read the kit's cells and the run-time SRAM views
proc read_libraries {corner} {
  read_liberty [need [file join $::env(PDK_ROOT) sky130A libs.ref sky130_fd_sc_hd lib sky130_fd_sc_hd__$corner.lib]]
  foreach file [lsort [glob -nocomplain [file join $::root build views sky130_sram_*_TT_1p8V_25C.lib]]] {
    read_liberty $file
  }
}

# Read a SPEF with the divider that its header names
proc read_parasitics {spef} {
  set divider /
  set handle [open [need $spef]]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider] || [string match {\*D_NET*} $line]} break
  }
  close $handle
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /
}

# Take the figures that write_views.tcl put in a model's header
proc model_header {corner} {
  set handle [open [need [file join $::out zae_$corner.lib]]]
  set header [read $handle 4000]
  close $handle
  return $header
}

proc figures_of {text} {
  set figures [dict create]
  foreach {-> name value} [regexp -all -inline {(\w+) (-?[0-9.]+)} $text] {
    dict set figures $name $value
  }
  return $figures
}

proc ns {seconds} {
  return [format %.3f [expr {$seconds * 1e9}]]
}

proc timing_figures {} {
  return [dict create setup [ns [sta::worst_slack_cmd max]] tns [ns [sta::total_negative_slack_cmd max]] \
            hold [ns [sta::worst_slack_cmd min]]]
}

proc port_figures {} {
  set figures [dict create]
  set inputs [list -from [all_inputs]]
  set outputs [list -to [all_outputs]]
  foreach {name side ports} {
    input_setup max inputs
    input_hold min inputs
    output_setup max outputs
    output_hold min outputs
  } {
    set worst ""
    foreach end [find_timing_paths -path_delay $side {*}[set $ports] -group_path_count 1] {
      set slack [get_property $end slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        dict set ::port_worst $name "[get_full_name [get_property $end startpoint]] to [get_full_name [get_property $end endpoint]]"
      }
    }
    dict set figures $name [expr {$worst eq "" ? "none" : [format %.3f $worst]}]
  }
  return $figures
}

# Name the path of each port figure that port_figures found last
proc port_worst_note {label} {
  set words {}
  foreach name {input_setup input_hold output_setup output_hold} {
    if {[dict exists $::port_worst $name]} {
      lappend words "$name [dict get $::port_worst $name]"
    }
  }
  note "$label: [join $words {; }]"
}
set ::port_worst [dict create]

proc compare {label found expected} {
  set words {}
  dict for {name value} $found {
    if {[dict exists $expected $name] && [string is double -strict $value]} {
      lappend words [format "%s %s (written %s)" $name $value [dict get $expected $name]]
    } else {
      lappend words "$name $value"
    }
  }
  note "$label: [join $words {, }]"
}

if {[info commands suppress_message] ne ""} {
  suppress_message STA 1010
  suppress_message STA 1212
}

switch -- $item {

  model_ss_100C_1v60 - model_tt_025C_1v80 - model_ff_n40C_1v95 {
    set tech [file join $::env(FLOW_HOME) platforms sky130hd lef sky130_fd_sc_hd.tlef]
    read_lef $tech
    read_lef [need [file join $out zae.lef]]
    read_liberty [need [file join $out zae_$corner.lib]]

    # Check the abstract's outline, pins and obstructions
    set master [[ord::get_db] findMaster zae]
    if {$master eq "NULL" || [$master getType] ne "BLOCK"} {
      fail "zae.lef has no block zae"
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    set signals {}
    set supplies {}
    set pin_layers [dict create]
    foreach mterm [$master getMTerms] {
      set name [$mterm getName]
      if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supplies $name
      } else {
        lappend signals $name
      }
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          dict incr pin_layers [[$box getTechLayer] getName]
        }
      }
    }
    set blocked {}
    foreach box [$master getObstructions] {
      lappend blocked [[$box getTechLayer] getName]
    }
    set blocked [lsort -unique $blocked]
    set missing {}
    foreach layer [[ord::get_db_tech] getLayers] {
      if {[$layer getType] eq "ROUTING" && [$layer getName] ni $blocked} {
        lappend missing [$layer getName]
      }
    }
    note [format "zae.lef: block %.2f x %.2f um, %d signal pins, supply pins %s, pin shapes %s" \
      $width $height [llength $signals] [join $supplies {, }] [join [lmap {layer count} $pin_layers {format "%s %d" $layer $count}] {, }]]
    note "zae.lef: obstructions on [join $blocked {, }]"
    if {$missing ne {}} {
      fail "zae.lef leaves [join $missing {, }] unobstructed"
    }

    # Link a wrapper that drives every pin from a port of the same name
    set buses [dict create]
    foreach name $signals {
      if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
        dict lappend buses $base $bit
      } else {
        dict set buses $name {}
      }
    }
    set ports {}
    set declarations {}
    set connections {}
    foreach mterm [$master getMTerms] {
      set directions([regsub {\[\d+\]$} [$mterm getName] ""]) [string tolower [$mterm getIoType]]
    }
    dict for {base bits} $buses {
      set range ""
      if {$bits ne {}} {
        set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
      }
      lappend ports $base
      lappend declarations "  $directions($base) $range$base;"
      lappend connections "    .$base\($base\)"
    }
    set wrapper [file join $::work read_model_$corner.v]
    set handle [open $wrapper w]
    puts $handle "module zae_read (\n  [join $ports ",\n  "]\n);"
    puts $handle [join $declarations \n]
    puts $handle "  zae u_zae (\n[join $connections ",\n"]\n  );\nendmodule"
    close $handle
    read_verilog $wrapper
    link_design zae_read
    set unmodelled {}
    foreach pin [get_pins u_zae/*] {
      if {[get_property $pin lib_pin_name] eq ""} {
        lappend unmodelled [get_full_name $pin]
      }
    }
    if {$unmodelled ne {}} {
      fail "zae_$corner.lib lacks [llength $unmodelled] pins of zae.lef, such as [lindex $unmodelled 0]"
    }
    set header [model_header $corner]
    set handle [open [file join $out zae_$corner.lib]]
    set arcs [llength [regexp -all -inline {timing\(\)} [read $handle]]]
    close $handle
    note "zae_$corner.lib: every pin of zae.lef modelled, $arcs timing groups"
    if {$arcs == 0} {
      fail "zae_$corner.lib has no timing arcs"
    }

    # Time the model against the port budgets of zae_func.sdc
    # The model starts at the clock pins, so each budget is moved by the
    # arrival at the register pin from which zae_func.sdc counts it. OpenSTA
    # takes that arrival on the side of the check, for an output as for an
    # input, so setup budgets move by the late arrival and hold budgets by
    # the early one.
    foreach clock {core_clk ch_clk} {
      if {![regexp "$clock early (\\S+) late (\\S+) ns" $header -> early($clock) late($clock)]} {
        fail "zae_$corner.lib gives no clock arrival for $clock"
      }
    }
    set handle [open [need [file join $out zae_func.sdc]]]
    set budgets 0
    while {[gets $handle line] >= 0} {
      if {[regexp {^(create_clock|set_clock_uncertainty) } $line]} {
        eval $line
      } elseif {[regexp {^set_load .*\[get_ports } $line]} {
        eval $line
      } elseif {[regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\w+)\}\] -(min|max) .*\[get_ports \{([^\}]+)\}\]$} \
                  $line -> direction delay clock side port]} {
        switch -- $direction,$side {
          input,max { set shift $late($clock) }
          input,min { set shift $early($clock) }
          output,max { set shift [expr {-$late($clock)}] }
          output,min { set shift [expr {-$early($clock)}] }
        }
        set_${direction}_delay [expr {$delay + $shift}] -clock $clock -$side -add_delay [get_ports $port]
        incr budgets
      }
    }
    close $handle
    set_propagated_clock [all_clocks]
    note "zae_$corner.lib: $budgets port budgets of zae_func.sdc applied, moved by the clock arrival at their reference pins"
    set written [dict create]
    if {[regexp {Flat timing with those budgets: ([^\n]*) ns} $header -> text]} {
      set written [figures_of $text]
    }
    compare "model against flat timing" [port_figures] $written
    port_worst_note "model, worst paths"
  }

  parasitics_ss_100C_1v60 - parasitics_tt_025C_1v80 - parasitics_ff_n40C_1v95 - shift {
    if {$item eq "shift"} {
      set corner ss_100C_1v60
      set mode shift
    } else {
      set mode func
    }
    read_libraries $corner
    read_verilog [need [file join $out zae.v]]
    link_design zae
    note "zae.v: [llength [get_cells *]] instances, [llength [get_ports *]] ports"

    # Read the parasitics and count the loaded nets that they leave out
    # Unused outputs (Q_N, tie cells) and the reserved inputs drive no load
    # and have no wire, so they are not counted.
    read_parasitics [file join $out zae_$corner.spef]
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    set unloaded 0
    set missing {}
    foreach name [lrange [split $annotation \n] 1 end] {
      set name [string trim $name]
      if {$name eq "" || [string match "Found *" $name]} continue
      set pin [get_pins -quiet $name]
      if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
      } else {
        set net [get_nets -quiet $name]
      }
      if {$net in {"" NULL} || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} {
        incr unloaded
      } else {
        lappend missing $name
      }
    }
    note "zae_$corner.spef: read, [llength $missing] loaded nets unannotated ($unloaded drivers without a load)"
    if {$missing ne {}} {
      fail "zae_$corner.spef leaves [llength $missing] loaded nets unannotated, such as [lindex $missing 0]"
    }

    # Read the constraints and the derates, and time the block flat
    read_sdc [need [file join $out zae_$mode.sdc]]
    read_sdc [need [file join $out zae_grade_$corner.sdc]]
    with_output_to_variable unclocked { check_setup -unconstrained_endpoints -no_clock }
    set found [timing_figures]
    set written [dict create]
    if {$mode eq "func" && [regexp {Flat timing as sign-off reads it: ([^\n]*) ns} [model_header $corner] -> text]} {
      set written [figures_of $text]
    }
    compare "zae_$mode.sdc and zae_grade_$corner.sdc" $found $written
    set lines [llength [regexp -all -inline {\n\s*\S} $unclocked]]
    note "check_setup: [expr {$lines == 0 ? {clean} : "$lines lines, see the log"}]"
    if {$lines != 0} {
      puts $unclocked
      fail "check_setup finds unclocked or unconstrained points with zae_$mode.sdc"
    }
    if {$corner eq "ss_100C_1v60" && $written ne {}} {
      foreach figure {setup hold tns} {
        if {abs([dict get $found $figure] - [dict get $written $figure]) > 0.002} {
          fail "the views give $figure [dict get $found $figure] ns where the database gave [dict get $written $figure] ns"
        }
      }
    }
  }

  supplies {
    set views [file join $root build views]
    read_lef [file join $::env(FLOW_HOME) platforms sky130hd lef sky130_fd_sc_hd.tlef]
    read_lef [file join $::env(FLOW_HOME) platforms sky130hd lef sky130_fd_sc_hd_merged.lef]
    foreach lef [lsort [glob [file join $views sky130_sram_*.lef]]] {
      read_lef $lef
    }
    read_verilog [need [file join $out zae.pg.v]]
    link_design zae
    set block [ord::get_db_block]

    # Check that every supply pin of every instance is connected
    set open 0
    set nets [dict create]
    foreach inst [$block getInsts] {
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
          incr open
        } else {
          dict incr nets [[$iterm getNet] getName]
        }
      }
    }
    set instances [llength [$block getInsts]]
    set handle [open [need [file join $out zae.v]]]
    set plain [llength [regexp -all -inline -line {^\s*sky130_\S+\s+\S+\s*\(} [read $handle]]]
    close $handle
    note "zae.pg.v: $instances instances (zae.v $plain), supply pins [join [lmap {net count} $nets {format "%s %d" $net $count}] {, }], $open unconnected"
    if {$open != 0 || $instances != $plain} {
      fail "zae.pg.v does not match zae.v or leaves supply pins open"
    }
  }

  gds {
    set python python3
    if {[info exists ::env(PYTHON_EXE)]} {
      set python $::env(PYTHON_EXE)
    }
    set code {
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
box = top.dbbox()
placed = {}
for inst in top.each_inst():
    name = inst.cell.name
    if name.startswith("sky130_sram_"):
        placed[name] = placed.get(name, 0) + inst.size()
print("top", ",".join(cell.name for cell in layout.top_cells()))
print("box %.2f %.2f %.2f %.2f" % (box.left, box.bottom, box.right, box.top))
for name, count in sorted(placed.items()):
    cell = layout.cell(name)
    drawn = cell.child_cells() > 0 and not cell.dbbox().empty()
    print("sram %s %d %s" % (name, count, "drawn" if drawn else "empty"))
}
    set result [exec $python -c $code [need [file join $out zae.gds]]]
    regexp {top (\S+)} $result -> tops
    regexp {box (\S+) (\S+) (\S+) (\S+)} $result -> x0 y0 x1 y1
    set srams [regexp -all -inline -line {^sram .*$} $result]
    note "zae.gds: top cell $tops, extent ($x0, $y0) to ($x1, $y1) um"
    foreach line $srams {
      note "zae.gds: [lrange $line 1 end]"
    }
    set placed 0
    foreach line $srams {
      if {[lindex $line 3] ne "drawn"} {
        fail "zae.gds holds [lindex $line 1] without its layout"
      }
      incr placed [lindex $line 2]
    }
    if {$tops ne "zae" || $placed != 10} {
      fail "zae.gds should have the one top cell zae with 10 SRAMs placed"
    }

    # Compare the extent with the abstract's size
    set handle [open [need [file join $out zae.lef]]]
    regexp {SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} [read $handle] -> width height
    close $handle
    if {$x0 != 0 || $y0 != 0 || $x1 != $width || $y1 != $height} {
      fail "zae.gds spans ($x0, $y0) to ($x1, $y1) um, and zae.lef is $width x $height um"
    }
  }

  default {
    fail "unknown item $item"
  }
}
close $summary
