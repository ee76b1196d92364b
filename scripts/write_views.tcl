# Hand-off views

set root [file normalize [file join [file dirname [info script]] ..]]
set step $::env(ZAE_VIEWS_STEP)
set odb $::env(ZAE_VIEWS_ODB)
set out $::env(ZAE_VIEWS_OUT)
set work $::env(ZAE_VIEWS_WORK)
file mkdir $out $work

# Name the corners of sign-off, each with its role for grade.tcl and its extraction rules
set corners {
  ss_100C_1v60 {role slow rules max}
  tt_025C_1v80 {role typical rules nom}
  ff_n40C_1v95 {role fast rules min}
}

proc say {text} {
  puts "views: $::step: $text"
}

proc fail {text} {
  puts "views: $::step: FAIL $text"
  exit 1
}

proc corner_value {corner key} {
  if {![dict exists $::corners $corner]} {
    fail "unknown corner $corner, not one of [dict keys $::corners]"
  }
  return [dict get $::corners $corner $key]
}

proc ns {seconds} {
  return [format %.3f [expr {$seconds * 1e9}]]
}

# Read the kit's cells and the run-time SRAM views, as sign-off does
proc read_libraries {corner} {
  set cells [file join $::env(PDK_ROOT) sky130A libs.ref sky130_fd_sc_hd lib sky130_fd_sc_hd__$corner.lib]
  set srams [lsort [glob -nocomplain [file join $::root build views sky130_sram_*_TT_1p8V_25C.lib]]]
  if {[llength $srams] == 0} {
    fail "no SRAM Liberty in build/views (make sram-views)"
  }
  foreach file [concat [list $cells] $srams] {
    read_liberty $file
  }
  say "read [file tail $cells] and [llength $srams] SRAM views"
}

# Read a SPEF with the divider that its header names
proc read_parasitics {spef} {
  set divider /
  set handle [open $spef]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider] || [string match {\*D_NET*} $line]} break
  }
  close $handle
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /
  say "read [file tail $spef]"
}

# Read the mode's constraints as sign-off reads them
# The derates that grade.tcl sets are kept in ::grade_calls as well.
proc read_constraints {mode corner} {
  set ::grade_calls {}
  rename ::set_timing_derate ::views_set_timing_derate
  proc ::set_timing_derate {args} {
    lappend ::grade_calls $args
    uplevel 1 [list ::views_set_timing_derate {*}$args]
  }
  foreach {name value} [list ZAE_MODE $mode ZAE_CASE_ANALYSIS 1 SIGNOFF_CORNER $corner \
                          SIGNOFF_ROLE [corner_value $corner role] SIGNOFF_MODE $mode] {
    set ::$name $value
    set ::env($name) $value
  }
  set ::clock_tree_built 1
  uplevel #0 [list source [file join $::root flow zae.sdc]]
  rename ::set_timing_derate {}
  rename ::views_set_timing_derate ::set_timing_derate
  say "read flow/zae.sdc in mode $mode, role [corner_value $corner role], [llength $::grade_calls] derates"
}

# Sort the recorded derates into factors by kind, side and cell
# A key is cell or net, early or late, and a library cell name or * for all.
proc derate_factors {} {
  set factors [dict create]
  foreach call $::grade_calls {
    set kinds {}
    set side ""
    set words {}
    foreach word $call {
      switch -- $word {
        -early - -late { set side [string range $word 1 end] }
        -cell_delay { lappend kinds cell }
        -net_delay { lappend kinds net }
        default {
          if {[string match -* $word]} {
            fail "grade.tcl uses set_timing_derate $word, which the views cannot carry"
          }
          lappend words $word
        }
      }
    }
    if {$side eq "" || [llength $words] < 1 || [llength $words] > 2} {
      fail "cannot read the derate {$call}"
    }
    if {$kinds eq {}} {
      set kinds {cell net}
    }
    set value [format %.6g [lindex $words 0]]
    set cells {*}
    if {[llength $words] == 2} {
      set cells [lmap cell [lindex $words 1] { get_name $cell }]
      if {$kinds ne {cell} || $cells eq {}} {
        fail "cannot read the derate {$call}"
      }
    }
    foreach kind $kinds {
      foreach cell $cells {
        dict set factors $kind $side $cell $value
      }
    }
  }
  foreach kind {cell net} {
    foreach side {early late} {
      if {![dict exists $factors $kind $side *]} {
        dict set factors $kind $side * 1.0
      }
    }
  }
  return $factors
}

proc factor {factors kind side cell} {
  if {[dict exists $factors $kind $side $cell]} {
    return [dict get $factors $kind $side $cell]
  }
  return [dict get $factors $kind $side *]
}

# Write the derates as plain SDC for the top
proc write_grade {factors corner file} {
  set stream [open $file w]
  puts $stream "# Langen-ZAE grade derates at $corner, role [corner_value $corner role]"
  puts $stream "# Written by make views from flow/grade.tcl. Read after zae_func.sdc or zae_shift.sdc."
  foreach kind {cell net} {
    foreach side {early late} {
      dict for {cell value} [dict get $factors $kind $side] {
        set line "set_timing_derate -$side -${kind}_delay $value"
        if {$cell ne "*"} {
          append line " \[get_lib_cells */$cell\]"
        }
        puts $stream $line
      }
    }
  }
  close $stream
}

# Unescape the dividers in the names
# OpenSTA writes a flat name that holds / with each / escaped, and then
# cannot find it when it reads the SDF back. Unescaped, and read with
# -unescaped_dividers, every name is found.
proc sdf_name {name} {
  return [string map {\\/ /} $name]
}

# Find the pin pairs that carry more than one arc set, in the order write_sdf writes them
# A mux select or xor input has a positive and a negative unate arc set to its
# output, and write_sdf gives each an IOPATH without an input edge. read_sdf
# puts every such IOPATH on all the arc sets of the pair, so the last one wins
# and the other sense loses its delays. The order is that of the timing
# graph's edges, the same for every instance of a cell, so one instance of
# each cell is read.
proc shared_iopaths {} {
  set shared [dict create]
  set seen [dict create]
  set instances [sta::leaf_instance_iterator]
  while {[$instances has_next]} {
    set instance [$instances next]
    set cell [$instance liberty_cell]
    if {$cell eq "NULL" || [dict exists $seen [$cell name]]} continue
    dict set seen [$cell name] 1
    set pairs [dict create]
    set pins [$instance pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {![$pin is_load]} continue
      foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
          set edge [$edges next]
          set to [$edge to_pin]
          if {![$to is_driver] || [$to instance] ne $instance} continue
          dict lappend pairs [list [$pin port_name] [$to port_name]] \
            [lmap arc [$edge timing_arcs] { list [$arc from_edge_name] [$arc to_edge_name] }]
        }
        $edges finish
      }
    }
    $pins finish
    dict for {pair arc_sets} $pairs {
      if {[llength $arc_sets] > 1} {
        dict set shared [$cell name] $pair $arc_sets
      }
    }
  }
  $instances finish
  return $shared
}

# Merge the IOPATHs of one pin pair into one IOPATH for each input edge
proc merge_iopaths {celltype pair arc_sets lines} {
  lassign $pair from to
  if {[llength $lines] != [llength $arc_sets]} {
    fail "$celltype has [llength $arc_sets] arc sets from $from to $to, the SDF [llength $lines] IOPATHs"
  }
  set delays [dict create]
  foreach arcs $arc_sets line $lines {
    if {![regexp {^(\s*)\(IOPATH \S+ \S+ (.*)\)\s*$} $line -> indent values]} {
      fail "cannot read the IOPATH $line"
    }
    set triples [regexp -all -inline {\([^()]*\)} $values]
    foreach arc $arcs {
      lassign $arc input output
      if {[dict exists $delays $input $output]} {
        fail "$celltype has two arc sets from $input $from to $output $to"
      }
      dict set delays $input $output [lindex $triples [expr {[llength $triples] == 1 ? 0 : $output eq "fall"}]]
    }
  }
  set merged {}
  foreach input {rise fall} edge {posedge negedge} {
    if {![dict exists $delays $input]} continue
    set values [lmap output {rise fall} {
      expr {[dict exists $delays $input $output] ? [dict get $delays $input $output] : "()"}
    }]
    lappend merged "${indent}(IOPATH ($edge $from) $to [join $values])"
  }
  return $merged
}

# Scale every triple of an IOPATH or INTERCONNECT line
proc scale_line {line early late} {
  set pieces {}
  set start 0
  foreach {whole low typical high} [regexp -all -inline -indices \
      {\(([-+0-9.eE]*):([-+0-9.eE]*):([-+0-9.eE]*)\)} $line] {
    lappend pieces [string range $line $start [expr {[lindex $whole 0] - 1}]]
    set values {}
    foreach range [list $low $typical $high] scale [list $early 1.0 $late] {
      set text [string range $line {*}$range]
      if {$text ne ""} {
        set text [format %.6f [expr {$text * $scale}]]
      }
      lappend values $text
    }
    lappend pieces "([join $values :])"
    set start [expr {[lindex $whole 1] + 1}]
  }
  lappend pieces [string range $line $start end]
  return [join $pieces ""]
}

# Scale every cell and wire delay of an SDF by its derate
# Early factors go to the minimum and late factors to the maximum of each
# triple. Timing checks are left out, since grade.tcl derates no check.
proc scale_sdf {factors shared source target} {
  set input [open $source]
  set output [open $target w]
  set celltype ""
  set skip 0
  set scaled 0
  set held [dict create]
  while {[gets $input line] >= 0} {
    if {$skip > 0} {
      incr skip [expr {[regexp -all {\(} $line] - [regexp -all {\)} $line]}]
      continue
    }
    if {[regexp {^\s*\(TIMINGCHECK\s*$} $line]} {
      set skip 1
      continue
    }
    regexp {^\s*\(CELLTYPE\s+"([^"]+)"\)} $line -> celltype

    # Hold the IOPATHs of shared pin pairs until the cell's last IOPATH
    set lines {}
    set iopath [regexp {^\s*\(IOPATH (\S+) (\S+) } $line -> from to]
    if {$iopath && [dict exists $shared $celltype [list $from $to]]} {
      dict lappend held [list $from $to] $line
      continue
    }
    if {!$iopath} {
      dict for {pair group} $held {
        lappend lines {*}[merge_iopaths $celltype $pair [dict get $shared $celltype $pair] $group]
      }
      set held [dict create]
    }
    lappend lines $line

    foreach line $lines {
      if {[regexp {^(\s*\(INSTANCE )(.*)(\)\s*)$} $line -> head name tail]} {
        set line "$head[sdf_name $name]$tail"
      } elseif {[regexp {^(\s*\(INTERCONNECT )(\S+) (\S+)( .*)$} $line -> head from to tail]} {
        set line "$head[sdf_name $from] [sdf_name $to]$tail"
      }
      if {[regexp {^\s*\((IOPATH|INTERCONNECT)\s} $line -> entry]} {
        if {$entry eq "IOPATH"} {
          set early [factor $factors cell early $celltype]
          set late [factor $factors cell late $celltype]
        } else {
          set early [factor $factors net early *]
          set late [factor $factors net late *]
        }
        set line [scale_line $line $early $late]
        incr scaled [regexp -all {\([-+0-9.eE]*:[-+0-9.eE]*:[-+0-9.eE]*\)} $line]
      } elseif {[regexp {^\s*\((PORT|DEVICE|COND|CONDELSE|NETDELAY|INCREMENT)\s} $line]} {
        fail "the SDF has a $line entry that the derating does not handle"
      }
      puts $output $line
    }
  }
  close $input
  close $output
  return $scaled
}

# Sum up the timing with the slack of each kind
proc timing_figures {} {
  set figures [dict create]
  dict set figures setup [ns [sta::worst_slack_cmd max]]
  dict set figures hold [ns [sta::worst_slack_cmd min]]
  dict set figures tns [ns [sta::total_negative_slack_cmd max]]
  return $figures
}

# Find the worst port path slacks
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
    set ends [find_timing_paths -path_delay $side {*}[set $ports] -group_path_count 1]
    set worst ""
    foreach end $ends {
      set slack [get_property $end slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    dict set figures $name [expr {$worst eq "" ? "none" : [format %.3f $worst]}]
  }
  return $figures
}

# Measure the earliest and latest clock to output time of each clock
proc output_figures {} {
  set figures [dict create]
  foreach port [get_ports -filter "direction == output" *] {
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    foreach side {min max} {
      foreach edge {rise fall} {
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) [v^]} [$path tag] -> clock]} continue
          set time [expr {[$path arrival] * 1e9}]
          set key [list $clock $side]
          if {![dict exists $figures $key]} {
            dict set figures $key $time
          } elseif {$side eq "min"} {
            dict set figures $key [expr {min($time, [dict get $figures $key])}]
          } else {
            dict set figures $key [expr {max($time, [dict get $figures $key])}]
          }
        }
        $paths finish
      }
    }
  }
  return $figures
}

# Find when the clock reaches the register pin from which the SDC counts the
# port budgets, early and late
proc reference_arrivals {} {
  set arrivals [dict create]
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    set clock [lindex [split $key ,] 0]
    set vertex [lindex [$::clock_arrival::chosen($key) vertices] 0]
    set times {}
    foreach side {min max} {
      set time ""
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \^(?:min|max) (\S+) } [$path tag] -> source] || $source ne $clock} continue
        set arrival [expr {[$path arrival] * 1e9}]
        set time [expr {$time eq "" ? $arrival : ($side eq "min" ? min($time, $arrival) : max($time, $arrival))}]
      }
      $paths finish
      lappend times [format %.3f $time]
    }
    dict set arrivals $clock $times
  }
  if {[dict size $arrivals] != 2} {
    fail "the SDC names reference pins for [dict keys $arrivals], not for both clocks"
  }
  return $arrivals
}

# Take away the input drivers, keeping their transitions
# write_timing_model would count the driving cell of the SDC into every arc
# from an input, clock inputs included, and the top adds its own driver.
proc replace_drivers {} {
  set count 0
  foreach port [get_ports -filter "direction == input" *] {
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    set slews {}
    foreach edge {rise fall} {
      foreach side {min max} {
        lappend slews $edge $side [sta::time_sta_ui [$vertex slew $edge $side]]
      }
    }
    sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall all
    foreach {edge side slew} $slews {
      set_input_transition -$edge -$side $slew $port
    }
    incr count
  }
  say "replaced the driving cell of $count inputs by its transition"
}

switch -- $step {

  spef {
    set corner $::env(ZAE_VIEWS_CORNER)
    set rules [file join $::env(PDK_ROOT) sky130A libs.tech openlane \
                 rules.openrcx.sky130A.[corner_value $corner rules].calibre]
    read_db $odb

    # Set the kit's via resistances, which sign-off uses in place of the technology LEF's
    foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
      [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }

    # Extract and write the parasitics
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    set raw [file join $work zae_$corner.odb.spef]
    write_spef $raw
    if {[exec sh -c {grep -c '[|]' "$1" || true} sh $raw] != 0} {
      fail "$raw holds | in a name"
    }

    # Write a copy for the database, with | as the divider, because the flat names hold /
    exec sed -i {1,20s/^\*DIVIDER \/$/*DIVIDER |/} $raw

    # Write the hand-off copy for the Verilog netlist, with each / in a name escaped
    set spef [file join $out zae_$corner.spef]
    exec sed -e {1,20s/^\*DIVIDER |$/*DIVIDER \//} -e {/^\*DIVIDER/!s/\//\\\//g} $raw > $spef
    say "wrote [file tail $spef] with [file tail $rules]"
  }

  liberty {
    set corner $::env(ZAE_VIEWS_CORNER)
    read_libraries $corner
    read_db $odb
    read_parasitics [file join $work zae_$corner.odb.spef]
    read_constraints func $corner
    set signoff [timing_figures]
    say "as sign-off: setup [dict get $signoff setup] ns, TNS [dict get $signoff tns] ns, hold [dict get $signoff hold] ns"

    # Take the drivers away and note the figures that the model must show
    replace_drivers
    set reference [timing_figures]
    set arrival [reference_arrivals]
    set ports [port_figures]
    set outputs [output_figures]
    say "without drivers: setup [dict get $reference setup] ns, TNS [dict get $reference tns] ns, hold [dict get $reference hold] ns"

    # Carry the derates as annotated delays
    # write_timing_model sets the SDC's derates aside while it works, so the
    # derated delays go in as an SDF and the derates are taken out.
    set factors [derate_factors]
    write_grade $factors $corner [file join $out zae_grade_$corner.sdc]
    set plain [file join $work zae_$corner.sdf]
    set derated [file join $work zae_${corner}_derated.sdf]
    write_sdf -digits 6 -no_timestamp $plain
    set shared [shared_iopaths]
    set scaled [scale_sdf $factors $shared $plain $derated]
    unset_timing_derate
    read_sdf -unescaped_dividers $derated
    with_output_to_variable annotation { report_annotated_delay }
    if {![regexp {\n\s+(\d+)\s+(\d+)\s+(\d+)\s*$} $annotation -> total done missing] || $missing != 0} {
      fail "the derated SDF leaves delays unannotated:\n$annotation"
    }
    set annotated [timing_figures]
    say "derated $scaled delays, with [dict size $shared] cells' shared pin pairs split by input edge: setup [dict get $annotated setup] ns, TNS [dict get $annotated tns] ns, hold [dict get $annotated hold] ns"
    foreach figure {setup hold tns} {
      if {abs([dict get $annotated $figure] - [dict get $reference $figure]) > 0.002} {
        fail "the annotated $figure slack [dict get $annotated $figure] ns differs from [dict get $reference $figure] ns"
      }
    }

    # Write the model
    set model [file join $work zae_$corner.lib]
    write_timing_model -library_name zae_$corner -cell_name zae $model

    # Mark the model with its basis and the figures to compare with
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set dbu [$block getDbUnitsPerMicron]
    set area [format %.1f [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]]
    set derates {}
    foreach kind {cell net} {
      foreach side {early late} {
        dict for {cell value} [dict get $factors $kind $side] {
          lappend derates "$kind $side [expr {$cell eq {*} ? {} : "$cell "}]$value"
        }
      }
    }
    set header [list \
      "Langen-ZAE block zae, mode func, corner $corner ([corner_value $corner role])" \
      "ESTIMATE: the SRAM arcs come from their typical-only views (TT 1.8 V 25 C) at every corner" \
      "Source: [file tail $odb], its extracted parasitics (zae_$corner.spef), flow/zae.sdc with case analysis" \
      "Derates included, from flow/grade.tcl: [join $derates {, }]" \
      "Do not derate this cell again at the top (set_timing_derate 1.0 on zae_$corner/zae)" \
      "Inputs are modelled without a driver, at the transition of the SDC's driving cell" \
      "Clock to output arcs give the late time; the earliest is [join [lmap clock {core_clk ch_clk} {format {%s %.3f ns} $clock [dict get $outputs [list $clock min]]}] {, }]" \
      "Port budgets count from the register clock pin nearest the mean arrival, reached at [join [lmap {clock times} $arrival {format {%s early %s late %s ns} $clock {*}$times}] {, }]" \
      "Flat timing with those budgets: [join [lmap {name value} $ports {format {%s %s} $name $value}] {, }] ns" \
      "Flat timing as sign-off reads it: [join [lmap {name value} $signoff {format {%s %s} $name $value}] {, }] ns"]
    set source [open $model]
    set text [read $source]
    close $source
    if {![regsub {comment\s*:\s*"";} $text "comment : \"[lindex $header 1]\";" text]} {
      fail "the model has no comment attribute to mark"
    }
    if {![regsub {(\n\s*cell\s*\(\s*"?zae"?\s*\)\s*\{)} $text "\\1\n    area : $area;" text]} {
      fail "the model has no cell zae"
    }
    set target [open [file join $out zae_$corner.lib] w]
    puts $target "/*"
    foreach line $header {
      puts $target " * $line"
    }
    puts $target " */"
    puts -nonewline $target $text
    close $target
    file delete $plain $derated
    say "wrote zae_$corner.lib and zae_grade_$corner.sdc"
  }

  sdc {
    set mode $::env(ZAE_VIEWS_MODE)
    set corner ss_100C_1v60
    read_libraries $corner
    read_db $odb
    read_parasitics [file join $work zae_$corner.odb.spef]
    read_constraints $mode $corner

    # Write the constraints, leaving the derates to the grade files
    set written [file join $work zae_$mode.sdc]
    write_sdc -no_timestamp -digits 6 $written
    set source [open $written]
    set target [open [file join $out zae_$mode.sdc] w]
    puts $target "# Langen-ZAE constraints, mode $mode"
    puts $target "# Written by make views from flow/zae.sdc on [file tail $odb]. Port budgets count from the"
    puts $target "# register clock pin nearest the mean clock arrival at $corner (-reference_pin)."
    puts $target "# Derates are in zae_grade_CORNER.sdc."
    set left 0
    while {[gets $source line] >= 0} {
      if {[string match "set_timing_derate *" $line]} {
        incr left
        continue
      }
      puts $target $line
    }
    close $source
    close $target
    file delete $written
    say "wrote zae_$mode.sdc, $left derates left to the grade files"
  }

  abstract {
    read_db $odb
    set block [ord::get_db_block]

    # Write the abstract with every used layer blocked
    write_abstract_lef -bloat_occupied_layers [file join $out zae.lef]

    # Write the netlists without cells that have no signal pin (fill and taps), as sign-off does
    set physical {}
    foreach master [lsort -unique [lmap inst [$block getInsts] { $inst getMaster }]] {
      set signals 0
      foreach pin [$master getMTerms] {
        incr signals [expr {[$pin getSigType] ni {POWER GROUND}}]
      }
      if {!$signals} {
        lappend physical [$master getName]
      }
    }
    write_verilog -remove_cells $physical [file join $out zae.v]
    write_verilog -include_pwr_gnd -remove_cells $physical [file join $out zae.pg.v]
    say "wrote zae.lef, zae.v and zae.pg.v without [join $physical {, }]"
  }

  default {
    fail "unknown step $step"
  }
}
