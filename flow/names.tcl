# Net names

utl::set_metrics_stage "names__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

# Rename nets that share a cell's name
# The trunk step and the scan enable tree name each new net after the cell
# that drives it, which odb allows, but Verilog keeps wires and instances in
# one namespace, and the final netlist would not read back (run r2).
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if { [$block findInst $name] != "NULL" } {
    if { [$block findNet ${name}_net] != "NULL" } {
      utl::error FLW 970 "Cannot rename net $name: ${name}_net exists already."
    }
    $net rename ${name}_net
    incr renamed
  }
}
puts "Names: renamed $renamed nets that shared a cell's name"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
