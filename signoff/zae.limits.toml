# Langen-ZAE targets, from the specification
kind = "block"
kit = "sky130hd"
cells = 70000

[timing]
max_slew_ns = 0.75

# Core clock
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.40]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.40]

# Channel clock, asynchronous to the core clock
[[timing.clock]]
name = ["ch_clk"]
modes = ["func"]
period_ns = 11.764
uncertainty_ns = [0.05, 0.45]

[[timing.clock]]
name = ["ch_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.45]

# East edge: channel ports and acknowledgments
[[timing.port]]
name = ["ch0_*", "ch1_*", "ch2_*", "ch3_*", "ch_rst_n"]
modes = ["func", "shift"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20.0

# West edge: commands, data, completions, test
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20.0

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "met5"

# Static drop at the slow corner, with the macro powers assumed by the specification
[power]
corner = "ss_100C_1v60"
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 3.0

# Ten SRAM macros at full size
[[goal]]
figure = "macro_area_um2"
min = 2657000
max = 2658500

# Sustained intake over two open zones
[[goal]]
figure = "bench_beats_per_kcycle"
min = 995

# Outline at the starting utilization of 45%
# Cells after scan insertion take about 0.71 to 0.77 mm2 and the macros
# 2.658 mm2, so 45% of the core gives a die of about 7.6 to 7.8 mm2.
[[goal]]
figure = "die_area_um2"
min = 7500000
max = 7900000

# A strip of about 3:1
[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 2.7
max = 3.4
