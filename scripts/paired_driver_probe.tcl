# Paired driver probe: how OpenSTA times a clock net driven by two clkbuf_16
# in parallel, against the same net driven by one, at ss.
# Usage: sta -no_init -exit scripts/paired_driver_probe.tcl [LOAD_PF]
# The plan's trunk has met5 segments driven by paired clkbuf_16 cells; this
# probe shows what sign-off's timer makes of such a pair. Both nets carry the
# same lumped load (0.4 pF unless given, about a 2.5 mm met5 hop).
set load [expr {[llength $argv] ? [lindex $argv 0] : 0.4}]
set dir [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] zae_paired_[pid]]
file mkdir $dir
set netlist [file join $dir paired.v]
set stream [open $netlist w]
puts $stream {module paired (input clk, input d, output q1, output q2);
  wire single, pair;
  sky130_fd_sc_hd__clkbuf_16 u_single (.A(clk), .X(single));
  sky130_fd_sc_hd__clkbuf_16 u_pair_a (.A(clk), .X(pair));
  sky130_fd_sc_hd__clkbuf_16 u_pair_b (.A(clk), .X(pair));
  sky130_fd_sc_hd__dfxtp_1 r_single (.CLK(single), .D(d), .Q(q1));
  sky130_fd_sc_hd__dfxtp_1 r_pair (.CLK(pair), .D(d), .Q(q2));
endmodule}
close $stream
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_verilog $netlist
link_design paired
create_clock -period 12.5 [get_ports clk]
set_propagated_clock [all_clocks]
set_input_transition 0.2 [get_ports clk]
set_load $load [get_nets single]
set_load $load [get_nets pair]
set_input_delay 1.0 -clock clk [get_ports d]
set_output_delay 1.0 -clock clk [get_ports {q1 q2}]
report_checks -path_delay max -group_path_count 2 -format end
puts [format "paired: lumped load %.3f pF on each net, ss_100C_1v60, input transition 0.200 ns" $load]
if {[catch {
foreach {what driver sink} {
  single u_single r_single
  pair   u_pair_a r_pair
  pair   u_pair_b r_pair
} {
  set out [get_pins $driver/X]
  set clk [get_pins $sink/CLK]
  puts [format "paired: %-6s driver %-8s output arrival %.3f ns slew %.3f ns; sink %s/CLK arrival %.3f ns slew %.3f ns" \
    $what $driver [get_property $out arrival_max_rise] [get_property $out slew_max] \
    $sink [get_property $clk arrival_max_rise] [get_property $clk slew_max]]
}
} message]} { puts "paired: FAIL $message" }
file delete -force $dir
