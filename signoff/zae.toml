# Langen-ZAE sign-off

include = "signoff/zae.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/sky130hd/zae/base/1_2_yosys.v"
odb = "build/flow/results/sky130hd/zae/base/6_final.odb"
gds = "build/flow/results/sky130hd/zae/base/6_final.gds"

# Modes
# Both read the flow's SDC. ZAE_CASE_ANALYSIS fixes scan_en and test_mode,
# which the flow leaves free so that repair sees the shift paths.
[[mode]]
name = "func"
sdc = ["flow/zae.sdc"]
vars = { ZAE_MODE = "func", ZAE_CASE_ANALYSIS = "1" }

[[mode]]
name = "shift"
sdc = ["flow/zae.sdc"]
vars = { ZAE_MODE = "shift", ZAE_CASE_ANALYSIS = "1" }

# SRAM views
# Run-time copies written by scripts/make_views.py. The Liberty has no 0.04 ns
# limit on addr0, addr1 and wmask0, and the LEF gives every input a gate area
# so that antenna repair sees the nets into the macros.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
lib = "build/views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in the layout, and scan_out is tied low in the RTL"

# SRAM address and mask pins
[[timing.macro_pin]]
name = [
  "u_parity*u_even_b0*u_macro/addr0", "u_parity*u_even_b0*u_macro/addr1", "u_parity*u_even_b0*u_macro/wmask0",
  "u_parity*u_even_b1*u_macro/addr0", "u_parity*u_even_b1*u_macro/addr1", "u_parity*u_even_b1*u_macro/wmask0",
  "u_parity*u_even_b2*u_macro/addr0", "u_parity*u_even_b2*u_macro/addr1", "u_parity*u_even_b2*u_macro/wmask0",
  "u_parity*u_even_b3*u_macro/addr0", "u_parity*u_even_b3*u_macro/addr1", "u_parity*u_even_b3*u_macro/wmask0",
  "u_parity*u_odd_b0*u_macro/addr0", "u_parity*u_odd_b0*u_macro/addr1", "u_parity*u_odd_b0*u_macro/wmask0",
  "u_parity*u_odd_b1*u_macro/addr0", "u_parity*u_odd_b1*u_macro/addr1", "u_parity*u_odd_b1*u_macro/wmask0",
  "u_parity*u_odd_b2*u_macro/addr0", "u_parity*u_odd_b2*u_macro/addr1", "u_parity*u_odd_b2*u_macro/wmask0",
  "u_parity*u_odd_b3*u_macro/addr0", "u_parity*u_odd_b3*u_macro/addr1", "u_parity*u_odd_b3*u_macro/wmask0",
  "u_completion*u_ring_lo*u_macro/addr0", "u_completion*u_ring_lo*u_macro/addr1", "u_completion*u_ring_lo*u_macro/wmask0",
  "u_completion*u_ring_hi*u_macro/addr0", "u_completion*u_ring_hi*u_macro/addr1", "u_completion*u_ring_hi*u_macro/wmask0",
]
reason = "the kit's 0.04 ns transition limit on SRAM address and mask pins is met by no standard cell, so the block's 0.75 ns limit applies"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_stage*", "u_ack*"]
to = ["u_stage*u_write_sync*", "u_stage*u_read_sync*", "u_ack*u_write_sync*", "u_ack*u_read_sync*"]
reason = "Gray-coded FIFO pointers into two-flop synchronizers, one bit changing a step. Synthesis can merge a top Gray bit into the binary pointer, so the start registers are found from the synchronizers."

[[crossing]]
scheme = "qualified"
from = ["u_stage*g_entry*", "u_ack*g_entry*"]
reason = "FIFO entries are read only at slots that the synchronized write pointer shows as written"

[[crossing]]
scheme = "synchroniser"
from = ["core_in_reset", "ch_in_reset", "stage_flush_tail*", "ack_flush_tail*"]
reason = "reset and flush levels enter the other domain through two-flop synchronizers that are never reset"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ch_rst_n"]
modes = ["func"]
reason = "each reset pin is asserted asynchronously and released through its own zae_reset_sync"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ch_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers so that the tester drives every reset pin directly, and both resets stay inactive while shifting"

# Coverage gaps that no passing functional run reaches
[[coverage.exclude]]
module = "zae_completion"
text = ["if (watch_age[k] != 3'd7) begin"]
reason = "A valid watch counts up from 3 and reaches 7 only through 6, where the close-bound assertion beside it has already failed the run, so the saturating hold is never taken while stripes close within their 7 cycles."

[[coverage.exclude]]
module = "zae_reset_sync"
text = ["assign rst_n = test_mode ? rst_in_n : stage[1];"]
reason = "test_mode is 0 in functional use and only scan shift sets it; the bypass is exercised by the scan shift simulation of the final netlist (tests/run_scan_shift.sh)."

# Reserved inputs
[[allow]]
what = "unread_input"
names = ["ch0_ack_tdata[31]", "ch1_ack_tdata[31]", "ch2_ack_tdata[31]", "ch3_ack_tdata[31]"]
reason = "bit 31 of an acknowledgment is reserved and ignored (interface specification, section Channel ports)"
