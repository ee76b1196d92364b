# Automotive grade derates

# Pick the aging factor
# Aging adds 4% to late cell and macro delays at the slow corner only, on top
# of OCV (1.05 x 1.04). Hold is decided at the fast corner and stays unaged.
# The flow loads the slow and fast corners in one session, where OpenSTA keeps
# one set of derates, so it gets the aged figures at both. That only lengthens
# late arrivals (setup data, and the capture clock of a hold check), so the
# flow is never more optimistic than sign-off, which runs one corner a session.
if {[info exists ::SIGNOFF_ROLE]} {
  set grade_role $::SIGNOFF_ROLE
} else {
  set grade_role flow
}
if {$grade_role in {slow flow}} {
  set aging 1.04
} else {
  set aging 1.0
}
puts "grade: role $grade_role, aging $aging"

# Derate cells and nets
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay [expr {1.05 * $aging}]
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the SRAMs
# Their Liberty exists at the typical corner only, so every corner reads the
# same arcs and takes 10% each way.
foreach sram {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
  set sram_cells [get_lib_cells */$sram]
  set_timing_derate -early -cell_delay 0.90 $sram_cells
  set_timing_derate -late -cell_delay [expr {1.10 * $aging}] $sram_cells
}
