# Release 1.3: readout in ascending frequency order, as an ECO on release 1.2
include = ["signoff/zfft.limits.toml", "signoff/ir_sources.toml"]
name = "zfft-eco"
design = "eco/design.json"
patience = 4

# The base's routed database and the ECO's results; -D judges other runs
[vars]
base = "build/flow/results/sky130hd/zfft/base"
results = "build/flow/results/sky130hd/zfft/eco"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/zfft_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zfft_shift.sdc"]

# Kit SRAMs, with the antenna-annotated run-time copies of their LEFs
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the kit SRAMs' Liberty limits address and mask transitions to 0.04 ns, which no cell meets; these pins are held to the SDC's 0.6 ns"
# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flip-flops after floorplan and the eight chains are stitched after global placement"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_config.request"]
reason = "configuration request from clk_ring, two-flop synchronizer in clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.acknowledge"]
reason = "configuration acknowledge from clk_core, two-flop synchronizer in clk_ring"

[[crossing]]
scheme = "qualified"
from = ["u_config.held*"]
reason = "held copy, stable from before the request rises until the acknowledge is seen; the core copies it on the synchronized request's rising edge"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n"]
modes = ["func"]
reason = "asynchronous assert, release through reset_sync in each domain; rst_core_n also through u_ring_core_reset on clk_ring, which lets the ring side refuse updates while the core is in reset"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_ring_n"]
modes = ["shift"]
reason = "under scan_mode the raw resets drive the flip-flops directly, so the tester controls them; rst_core_n then also reaches the ring side's update qualifier through u_ring_core_reset's bypass"

# Power
[power]
mode = "func"
corner = "tt_025C_1v80"

# Ports that the specification's budgets leave open in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# What the ECO keeps of the base's final routed database
[frozen]
start = "$base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The registers whose reset value changes: removed under the base's names,
# added as set flip-flops under the patched netlist's
except = [
  "u_averager.read_bin*8*$_DFFE_PN0P_", "u_averager.read_bin*8*$_DFFE_PN1P_",
  "u_averager.spec_index*8*$_DFFE_PN0P_", "u_averager.spec_index*8*$_DFFE_PN1P_",
  "u_averager.spec_index_next*8*$_DFFE_PN0P_", "u_averager.spec_index_next*8*$_DFFE_PN1P_",
]
reason = "read_bin[8], spec_index[8] and spec_index_next[8] reset to 1 at release 1.3, which needs a set flip-flop, another sky130hd cell; each is replaced in place by a set scan flip-flop under the patched netlist's name"

# Targets from the patch (the plan's ECO section)
[[goal]]
figure = "cells_added"
max = 8

[[goal]]
figure = "cells_removed"
max = 3

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 64
