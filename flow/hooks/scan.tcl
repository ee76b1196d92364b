# Scan flop replacement

proc zae_count_flops { } {
  set plain 0
  set scan 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if { [regexp {^sky130_fd_sc_hd__s(e)?df} $master] } {
      incr scan
    } elseif { [regexp {^sky130_fd_sc_hd__(e)?df} $master] } {
      incr plain
    }
  }
  return [list $plain $scan]
}

lassign [zae_count_flops] plain scan
puts "Scan: $plain plain and $scan scan flops before replacement"

# Swap every flop for its scan twin before the grid exists
scan_replace

lassign [zae_count_flops] plain scan
puts "Scan: $plain plain and $scan scan flops after replacement"
if { $plain > 0 } {
  utl::error FLW 911 "$plain flops have no scan twin."
}

# Carry the synthesis SDC into this stage
# scan_replace recreates each flop under its old name. Exceptions that named a flop lose it, and
# write_sdc then writes an empty -from that cannot be read back (STA-0560). The synthesis SDC
# names the same instances, so the floorplan SDC is a copy of it.
proc ::orfs_write_sdc { output_file } {
  file copy -force $::env(RESULTS_DIR)/1_synth.sdc $output_file
  puts "Scan: copied 1_synth.sdc to [file tail $output_file]"
}
