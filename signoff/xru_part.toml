# xru_part, the hardened lane partition
include = "signoff/xru_part.limits.toml"
design = "designs/xru_part.json"

[files]
synth = "build/xru_part/synth/netlist.v"
def = "build/xru_part/final/xru_part.def"
gds = "build/xru_part/final/xru_part.gds"

# The partition is tested in place by the top's bench, which holds the SRAMs.
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[mode]]
name = "func"
sdc = ["constraints/xru_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xru_part_shift.sdc"]

# Port budgets are derived in the functional SDC, and the shift SDC repeats them.
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["xchg_in*"]
input_ns = [0.04, 0.7]

[[timing.port]]
name = ["xchg_out*"]
output_ns = [0.0, 0.8]

[[timing.port]]
name = ["ctl_*", "cfg_*", "core_rst_n"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = ["err_*"]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["tile_*"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = ["ret_*"]
input_ns = [0.0, 0.24]
output_ns = [0.0, 0.1]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every flop for its mux-D scan twin and stitches the chains by place; the RTL ties scan_out low"

[power]
mode = "func"
# the virus load: one phase's sending window, as the workload run prints it
from_ns = "window_start_ns"
to_ns = "window_end_ns"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "every level carries the test-mode pin, but the partition needs none: its resets are synchronous and its clock gates take scan_en as their test enable"
