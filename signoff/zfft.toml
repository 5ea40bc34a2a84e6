include = ["signoff/zfft.limits.toml", "signoff/ir_sources.toml"]
design = "design.json"
patience = 4

# The flow's results; -D results=... judges another run's
[vars]
results = "build/flow/results/sky130hd/zfft/base"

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
scheme = "synchroniser"
from = ["rst_core_n"]
to = ["u_ring_core_sync.first"]
reason = "the core's reset as data on clk_ring: two-flop synchronizer without a clear, whose output alone lets the ring side refuse updates while the core is in reset"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n"]
modes = ["func"]
reason = "asynchronous assert at the clear pins of each domain's reset_sync, which synchronizes the release"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_ring_n"]
modes = ["shift"]
reason = "under scan_mode the raw resets drive the flip-flops' clear pins directly, so the tester controls them"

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
