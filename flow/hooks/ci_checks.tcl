# Placement checks for CI

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc
set problems {}

# Read the SDC again and count every object that it names and cannot find
utl::redirectStringBegin
read_sdc $::env(ZAE_SDC)
set sdc_messages [utl::redirectStringEnd]
puts $sdc_messages
set unmatched [regexp -all -line {^\[WARNING STA-[0-9]+\].*(not found|no valid objects)} $sdc_messages]
puts "CI: $unmatched SDC objects not found"
if { $unmatched > 0 } {
  lappend problems "$unmatched SDC objects not found"
}

# Look for unconstrained endpoints. Scan pins with no net at all wait for chain stitching.
set block [ord::get_db_block]
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getName] in {SCD SCE} && [$iterm getNet] == "NULL" } {
      dict set floating "[string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName]" 1
    }
  }
}
set setup_report $::env(REPORTS_DIR)/3_3_ci_check_setup.rpt
check_setup -verbose -unconstrained_endpoints > $setup_report
set unstitched 0
set unconstrained {}
set stream [open $setup_report r]
while { [gets $stream line] >= 0 } {
  if { ![regexp {^\s+(\S+/[^/\s]+)$} $line -> pin] } {
    continue
  }
  if { [dict exists $floating [string map {\\ ""} $pin]] } {
    incr unstitched
  } else {
    lappend unconstrained $pin
  }
}
close $stream
puts "CI: $unstitched scan pins wait for stitching, [llength $unconstrained] other unconstrained endpoints"
if { [llength $unconstrained] > 0 } {
  lappend problems "[llength $unconstrained] unconstrained endpoints, first [lrange $unconstrained 0 4]"
}

# Check each macro is fixed, on the grid, in the core and clear of the others
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" } {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED} } {
    lappend problems "[$inst getName] is not fixed"
  }
  if { [$box xMin] % $grid || [$box yMin] % $grid } {
    lappend problems "[$inst getName] is off the manufacturing grid"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
         || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend problems "[$inst getName] is outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { $other != $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
           && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      lappend problems "[$inst getName] overlaps [$other getName]"
    }
  }
}
puts "CI: [llength $macros] macros checked"

# Check every supply pin is on a net and reaches the grid
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL" } {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
    }
  }
}

# Legalize a copy, so that every cell sits on a rail for check_power_grid and clear of the
# keep-outs for scripts/check_floorplan.py. Global placement leaves tie cells on the SRAM pins.
detailed_placement
write_db $::env(RESULTS_DIR)/3_3_ci_legalized.odb
foreach net_name {VDD VSS} {
  if { [catch { check_power_grid -net $net_name } message] } {
    lappend problems "$net_name: $message"
  }
}

if { [llength $problems] > 0 } {
  foreach problem $problems {
    puts "CI: FAIL $problem"
  }
  utl::error FLW 941 "[llength $problems] placement checks failed."
}
puts "CI: constraints, macros and supplies pass"
