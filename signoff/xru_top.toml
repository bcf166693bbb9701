# xru_top, the unit over eight hardened partitions
include = "signoff/xru_top.limits.toml"
design = "designs/xru_top.json"
related_clocks = [["core_clk", "axi_clk"]]

[files]
synth = "build/xru_top/synth/netlist.v"
def = "build/xru_top/final/xru_top.def"
gds = "build/xru_top/final/xru_top.gds"

# The write slave and the TDR capture of release 1.1, which the registers and
# bist_fault runs must catch.
[[fault]]
patch = "tests/cases/axi_lone_beat_lost.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/tdr_fail_unsynchronized.patch"
fails = "bench"

# The write slave of release 1.2, which took beats in the first cycles of a
# core reset.
[[fault]]
patch = "tests/cases/axi_beat_in_core_reset.patch"
fails = "bench"

# Faults of DERR_LANES, which the bench must catch, since the draw of mutants
# over the whole top may take none of its sixteen bits.
[[fault]]
patch = "tests/cases/derr_lanes_set_by_corrected.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/derr_lanes_strobe_swapped.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/derr_lanes_clear_without_data.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/derr_lanes_event_lost_to_clear.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/derr_lanes_reset_ones.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/derr_lanes_read_offset.patch"
fails = "bench"

[[mode]]
name = "func"
sdc = ["constraints/xru_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xru_top_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/xru_top_func.sdc", "constraints/xru_top_bist.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "xru_part"
lef = "build/xru_part/abstract/xru_part.lef"
gds = "build/xru_part/final/xru_part.gds"
lib = { slow = "build/xru_part/abstract/xru_part_SS.lib", typical = "build/xru_part/abstract/xru_part_TT.lib", fast = "build/xru_part/abstract/xru_part_FF.lib" }

# The sync network, the chip's reset tree and its scan pins sit beside the
# unit like the tiles, so they take the tile budget in every mode.
[[timing.port]]
name = ["sync_*", "core_rst_n", "scan_in*", "scan_out*"]
input_ns = [0.0, 0.377]
output_ns = [0.0, 0.377]

# The shift mode keeps the functional budgets, and the TAP half the shift
# period, so that no port goes untimed while the chains shift.
[[timing.port]]
name = ["xchg_*"]
modes = ["shift"]
input_ns = [0.0, 0.424]
output_ns = [0.0, 0.472]

[[timing.port]]
name = ["tile_*"]
modes = ["shift"]
input_ns = [0.0, 0.377]
output_ns = [0.0, 0.377]

[[timing.port]]
name = ["axi_*"]
modes = ["shift"]
input_ns = [0.0, 0.755]
output_ns = [0.0, 0.755]

[[timing.port]]
name = ["tap_*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[crossing]]
scheme = "synchroniser"
from = ["u_tdr.start*", "u_tdr.mask*"]
reason = "START and MASK of the TDR cross from tck into core_clk through u_start_sync; MASK is taken only with the synchronized START"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.status_*"]
reason = "BUSY, DONE and FAIL cross from core_clk into tck through u_tdr.u_status_sync; the BIST controller changes DONE at least two core cycles apart from BUSY and from FAIL, and FAIL is captured only with DONE, so no capture pairs DONE 1 with another test's FAIL"

[[allow]]
what = "constant_output"
names = ["axi_bresp", "axi_rresp"]
reason = "every AXI4-Lite response is OKAY (interface specification, Register file)"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]", "axi_awprot", "axi_arprot"]
reason = "registers sit at word-aligned offsets and both prot inputs are ignored (interface specification, Register file)"

[[allow]]
what = "unread_input"
names = ["axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]",
    "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]",
    "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]", "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "no writable field lies above bit 15, and counters clear on any write whatever its data and strobes (interface specification, Register file)"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "two lock-up latches (DLLx1) in unit chain 15, where the top's chain passes from core_clk to the register file's axi_clk flops and back (plan, Scan)"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps the top's flops for their mux-D scan twins and stitches its own chains after the partitions', each ending at its scan_out pin"

# Feed points of the chip's 50 um bump grid, which starts 25 um from the
# unit's lower-left corner with VDD there and alternates in both directions.
# Each bump's 16 um pad feeds every M9 strap of its net under it, at five
# points 3 um apart. flow/top_pdn.tcl writes the lists below to
# build/xru_top/pdn/sources.toml, from which they are copied.
[power]
mode = "func"
# the virus load: one phase's sending window, as the workload run prints it
from_ns = "window_start_ns"
to_ns = "window_end_ns"
sources.VDD = [
    ["M9", 17.250, 19.000], ["M9", 17.250, 22.000], ["M9", 17.250, 25.000],
    ["M9", 17.250, 28.000], ["M9", 17.250, 31.000], ["M9", 23.500, 19.000],
    ["M9", 23.500, 22.000], ["M9", 23.500, 25.000], ["M9", 23.500, 28.000],
    ["M9", 23.500, 31.000], ["M9", 29.750, 19.000], ["M9", 29.750, 22.000],
    ["M9", 29.750, 25.000], ["M9", 29.750, 28.000], ["M9", 29.750, 31.000],
    ["M9", 17.250, 119.000], ["M9", 17.250, 122.000], ["M9", 17.250, 125.000],
    ["M9", 17.250, 128.000], ["M9", 17.250, 131.000], ["M9", 23.500, 119.000],
    ["M9", 23.500, 122.000], ["M9", 23.500, 125.000], ["M9", 23.500, 128.000],
    ["M9", 23.500, 131.000], ["M9", 29.750, 119.000], ["M9", 29.750, 122.000],
    ["M9", 29.750, 125.000], ["M9", 29.750, 128.000], ["M9", 29.750, 131.000],
    ["M9", 17.250, 219.000], ["M9", 17.250, 222.000], ["M9", 17.250, 225.000],
    ["M9", 17.250, 228.000], ["M9", 17.250, 231.000], ["M9", 23.500, 219.000],
    ["M9", 23.500, 222.000], ["M9", 23.500, 225.000], ["M9", 23.500, 228.000],
    ["M9", 23.500, 231.000], ["M9", 29.750, 219.000], ["M9", 29.750, 222.000],
    ["M9", 29.750, 225.000], ["M9", 29.750, 228.000], ["M9", 29.750, 231.000],
    ["M9", 67.250, 69.000], ["M9", 67.250, 72.000], ["M9", 67.250, 75.000],
    ["M9", 67.250, 78.000], ["M9", 67.250, 81.000], ["M9", 73.500, 69.000],
    ["M9", 73.500, 72.000], ["M9", 73.500, 75.000], ["M9", 73.500, 78.000],
    ["M9", 73.500, 81.000], ["M9", 79.750, 69.000], ["M9", 79.750, 72.000],
    ["M9", 79.750, 75.000], ["M9", 79.750, 78.000], ["M9", 79.750, 81.000],
    ["M9", 67.250, 169.000], ["M9", 67.250, 172.000], ["M9", 67.250, 175.000],
    ["M9", 67.250, 178.000], ["M9", 67.250, 181.000], ["M9", 73.500, 169.000],
    ["M9", 73.500, 172.000], ["M9", 73.500, 175.000], ["M9", 73.500, 178.000],
    ["M9", 73.500, 181.000], ["M9", 79.750, 169.000], ["M9", 79.750, 172.000],
    ["M9", 79.750, 175.000], ["M9", 79.750, 178.000], ["M9", 79.750, 181.000],
    ["M9", 117.250, 19.000], ["M9", 117.250, 22.000], ["M9", 117.250, 25.000],
    ["M9", 117.250, 28.000], ["M9", 117.250, 31.000], ["M9", 123.500, 19.000],
    ["M9", 123.500, 22.000], ["M9", 123.500, 25.000], ["M9", 123.500, 28.000],
    ["M9", 123.500, 31.000], ["M9", 129.750, 19.000], ["M9", 129.750, 22.000],
    ["M9", 129.750, 25.000], ["M9", 129.750, 28.000], ["M9", 129.750, 31.000],
    ["M9", 117.250, 119.000], ["M9", 117.250, 122.000], ["M9", 117.250, 125.000],
    ["M9", 117.250, 128.000], ["M9", 117.250, 131.000], ["M9", 123.500, 119.000],
    ["M9", 123.500, 122.000], ["M9", 123.500, 125.000], ["M9", 123.500, 128.000],
    ["M9", 123.500, 131.000], ["M9", 129.750, 119.000], ["M9", 129.750, 122.000],
    ["M9", 129.750, 125.000], ["M9", 129.750, 128.000], ["M9", 129.750, 131.000],
    ["M9", 117.250, 219.000], ["M9", 117.250, 222.000], ["M9", 117.250, 225.000],
    ["M9", 117.250, 228.000], ["M9", 117.250, 231.000], ["M9", 123.500, 219.000],
    ["M9", 123.500, 222.000], ["M9", 123.500, 225.000], ["M9", 123.500, 228.000],
    ["M9", 123.500, 231.000], ["M9", 129.750, 219.000], ["M9", 129.750, 222.000],
    ["M9", 129.750, 225.000], ["M9", 129.750, 228.000], ["M9", 129.750, 231.000],
    ["M9", 167.250, 69.000], ["M9", 167.250, 72.000], ["M9", 167.250, 75.000],
    ["M9", 167.250, 78.000], ["M9", 167.250, 81.000], ["M9", 173.500, 69.000],
    ["M9", 173.500, 72.000], ["M9", 173.500, 75.000], ["M9", 173.500, 78.000],
    ["M9", 173.500, 81.000], ["M9", 179.750, 69.000], ["M9", 179.750, 72.000],
    ["M9", 179.750, 75.000], ["M9", 179.750, 78.000], ["M9", 179.750, 81.000],
    ["M9", 167.250, 169.000], ["M9", 167.250, 172.000], ["M9", 167.250, 175.000],
    ["M9", 167.250, 178.000], ["M9", 167.250, 181.000], ["M9", 173.500, 169.000],
    ["M9", 173.500, 172.000], ["M9", 173.500, 175.000], ["M9", 173.500, 178.000],
    ["M9", 173.500, 181.000], ["M9", 179.750, 169.000], ["M9", 179.750, 172.000],
    ["M9", 179.750, 175.000], ["M9", 179.750, 178.000], ["M9", 179.750, 181.000],
    ["M9", 217.250, 19.000], ["M9", 217.250, 22.000], ["M9", 217.250, 25.000],
    ["M9", 217.250, 28.000], ["M9", 217.250, 31.000], ["M9", 223.500, 19.000],
    ["M9", 223.500, 22.000], ["M9", 223.500, 25.000], ["M9", 223.500, 28.000],
    ["M9", 223.500, 31.000], ["M9", 229.750, 19.000], ["M9", 229.750, 22.000],
    ["M9", 229.750, 25.000], ["M9", 229.750, 28.000], ["M9", 229.750, 31.000],
    ["M9", 217.250, 119.000], ["M9", 217.250, 122.000], ["M9", 217.250, 125.000],
    ["M9", 217.250, 128.000], ["M9", 217.250, 131.000], ["M9", 223.500, 119.000],
    ["M9", 223.500, 122.000], ["M9", 223.500, 125.000], ["M9", 223.500, 128.000],
    ["M9", 223.500, 131.000], ["M9", 229.750, 119.000], ["M9", 229.750, 122.000],
    ["M9", 229.750, 125.000], ["M9", 229.750, 128.000], ["M9", 229.750, 131.000],
    ["M9", 217.250, 219.000], ["M9", 217.250, 222.000], ["M9", 217.250, 225.000],
    ["M9", 217.250, 228.000], ["M9", 217.250, 231.000], ["M9", 223.500, 219.000],
    ["M9", 223.500, 222.000], ["M9", 223.500, 225.000], ["M9", 223.500, 228.000],
    ["M9", 223.500, 231.000], ["M9", 229.750, 219.000], ["M9", 229.750, 222.000],
    ["M9", 229.750, 225.000], ["M9", 229.750, 228.000], ["M9", 229.750, 231.000],
    ["M9", 267.250, 69.000], ["M9", 267.250, 72.000], ["M9", 267.250, 75.000],
    ["M9", 267.250, 78.000], ["M9", 267.250, 81.000], ["M9", 273.500, 69.000],
    ["M9", 273.500, 72.000], ["M9", 273.500, 75.000], ["M9", 273.500, 78.000],
    ["M9", 273.500, 81.000], ["M9", 279.750, 69.000], ["M9", 279.750, 72.000],
    ["M9", 279.750, 75.000], ["M9", 279.750, 78.000], ["M9", 279.750, 81.000],
    ["M9", 267.250, 169.000], ["M9", 267.250, 172.000], ["M9", 267.250, 175.000],
    ["M9", 267.250, 178.000], ["M9", 267.250, 181.000], ["M9", 273.500, 169.000],
    ["M9", 273.500, 172.000], ["M9", 273.500, 175.000], ["M9", 273.500, 178.000],
    ["M9", 273.500, 181.000], ["M9", 279.750, 169.000], ["M9", 279.750, 172.000],
    ["M9", 279.750, 175.000], ["M9", 279.750, 178.000], ["M9", 279.750, 181.000],
    ["M9", 317.250, 19.000], ["M9", 317.250, 22.000], ["M9", 317.250, 25.000],
    ["M9", 317.250, 28.000], ["M9", 317.250, 31.000], ["M9", 323.500, 19.000],
    ["M9", 323.500, 22.000], ["M9", 323.500, 25.000], ["M9", 323.500, 28.000],
    ["M9", 323.500, 31.000], ["M9", 329.750, 19.000], ["M9", 329.750, 22.000],
    ["M9", 329.750, 25.000], ["M9", 329.750, 28.000], ["M9", 329.750, 31.000],
    ["M9", 317.250, 119.000], ["M9", 317.250, 122.000], ["M9", 317.250, 125.000],
    ["M9", 317.250, 128.000], ["M9", 317.250, 131.000], ["M9", 323.500, 119.000],
    ["M9", 323.500, 122.000], ["M9", 323.500, 125.000], ["M9", 323.500, 128.000],
    ["M9", 323.500, 131.000], ["M9", 329.750, 119.000], ["M9", 329.750, 122.000],
    ["M9", 329.750, 125.000], ["M9", 329.750, 128.000], ["M9", 329.750, 131.000],
    ["M9", 317.250, 219.000], ["M9", 317.250, 222.000], ["M9", 317.250, 225.000],
    ["M9", 317.250, 228.000], ["M9", 317.250, 231.000], ["M9", 323.500, 219.000],
    ["M9", 323.500, 222.000], ["M9", 323.500, 225.000], ["M9", 323.500, 228.000],
    ["M9", 323.500, 231.000], ["M9", 329.750, 219.000], ["M9", 329.750, 222.000],
    ["M9", 329.750, 225.000], ["M9", 329.750, 228.000], ["M9", 329.750, 231.000],
    ["M9", 367.250, 69.000], ["M9", 367.250, 72.000], ["M9", 367.250, 75.000],
    ["M9", 367.250, 78.000], ["M9", 367.250, 81.000], ["M9", 373.500, 69.000],
    ["M9", 373.500, 72.000], ["M9", 373.500, 75.000], ["M9", 373.500, 78.000],
    ["M9", 373.500, 81.000], ["M9", 379.750, 69.000], ["M9", 379.750, 72.000],
    ["M9", 379.750, 75.000], ["M9", 379.750, 78.000], ["M9", 379.750, 81.000],
    ["M9", 367.250, 169.000], ["M9", 367.250, 172.000], ["M9", 367.250, 175.000],
    ["M9", 367.250, 178.000], ["M9", 367.250, 181.000], ["M9", 373.500, 169.000],
    ["M9", 373.500, 172.000], ["M9", 373.500, 175.000], ["M9", 373.500, 178.000],
    ["M9", 373.500, 181.000], ["M9", 379.750, 169.000], ["M9", 379.750, 172.000],
    ["M9", 379.750, 175.000], ["M9", 379.750, 178.000], ["M9", 379.750, 181.000],
    ["M9", 417.250, 19.000], ["M9", 417.250, 22.000], ["M9", 417.250, 25.000],
    ["M9", 417.250, 28.000], ["M9", 417.250, 31.000], ["M9", 423.500, 19.000],
    ["M9", 423.500, 22.000], ["M9", 423.500, 25.000], ["M9", 423.500, 28.000],
    ["M9", 423.500, 31.000], ["M9", 429.750, 19.000], ["M9", 429.750, 22.000],
    ["M9", 429.750, 25.000], ["M9", 429.750, 28.000], ["M9", 429.750, 31.000],
    ["M9", 417.250, 119.000], ["M9", 417.250, 122.000], ["M9", 417.250, 125.000],
    ["M9", 417.250, 128.000], ["M9", 417.250, 131.000], ["M9", 423.500, 119.000],
    ["M9", 423.500, 122.000], ["M9", 423.500, 125.000], ["M9", 423.500, 128.000],
    ["M9", 423.500, 131.000], ["M9", 429.750, 119.000], ["M9", 429.750, 122.000],
    ["M9", 429.750, 125.000], ["M9", 429.750, 128.000], ["M9", 429.750, 131.000],
    ["M9", 417.250, 219.000], ["M9", 417.250, 222.000], ["M9", 417.250, 225.000],
    ["M9", 417.250, 228.000], ["M9", 417.250, 231.000], ["M9", 423.500, 219.000],
    ["M9", 423.500, 222.000], ["M9", 423.500, 225.000], ["M9", 423.500, 228.000],
    ["M9", 423.500, 231.000], ["M9", 429.750, 219.000], ["M9", 429.750, 222.000],
    ["M9", 429.750, 225.000], ["M9", 429.750, 228.000], ["M9", 429.750, 231.000],
    ["M9", 467.250, 69.000], ["M9", 467.250, 72.000], ["M9", 467.250, 75.000],
    ["M9", 467.250, 78.000], ["M9", 467.250, 81.000], ["M9", 473.500, 69.000],
    ["M9", 473.500, 72.000], ["M9", 473.500, 75.000], ["M9", 473.500, 78.000],
    ["M9", 473.500, 81.000], ["M9", 479.750, 69.000], ["M9", 479.750, 72.000],
    ["M9", 479.750, 75.000], ["M9", 479.750, 78.000], ["M9", 479.750, 81.000],
    ["M9", 467.250, 169.000], ["M9", 467.250, 172.000], ["M9", 467.250, 175.000],
    ["M9", 467.250, 178.000], ["M9", 467.250, 181.000], ["M9", 473.500, 169.000],
    ["M9", 473.500, 172.000], ["M9", 473.500, 175.000], ["M9", 473.500, 178.000],
    ["M9", 473.500, 181.000], ["M9", 479.750, 169.000], ["M9", 479.750, 172.000],
    ["M9", 479.750, 175.000], ["M9", 479.750, 178.000], ["M9", 479.750, 181.000],
    ["M9", 517.250, 19.000], ["M9", 517.250, 22.000], ["M9", 517.250, 25.000],
    ["M9", 517.250, 28.000], ["M9", 517.250, 31.000], ["M9", 523.500, 19.000],
    ["M9", 523.500, 22.000], ["M9", 523.500, 25.000], ["M9", 523.500, 28.000],
    ["M9", 523.500, 31.000], ["M9", 529.750, 19.000], ["M9", 529.750, 22.000],
    ["M9", 529.750, 25.000], ["M9", 529.750, 28.000], ["M9", 529.750, 31.000],
    ["M9", 517.250, 119.000], ["M9", 517.250, 122.000], ["M9", 517.250, 125.000],
    ["M9", 517.250, 128.000], ["M9", 517.250, 131.000], ["M9", 523.500, 119.000],
    ["M9", 523.500, 122.000], ["M9", 523.500, 125.000], ["M9", 523.500, 128.000],
    ["M9", 523.500, 131.000], ["M9", 529.750, 119.000], ["M9", 529.750, 122.000],
    ["M9", 529.750, 125.000], ["M9", 529.750, 128.000], ["M9", 529.750, 131.000],
    ["M9", 517.250, 219.000], ["M9", 517.250, 222.000], ["M9", 517.250, 225.000],
    ["M9", 517.250, 228.000], ["M9", 517.250, 231.000], ["M9", 523.500, 219.000],
    ["M9", 523.500, 222.000], ["M9", 523.500, 225.000], ["M9", 523.500, 228.000],
    ["M9", 523.500, 231.000], ["M9", 529.750, 219.000], ["M9", 529.750, 222.000],
    ["M9", 529.750, 225.000], ["M9", 529.750, 228.000], ["M9", 529.750, 231.000],
    ["M9", 567.250, 69.000], ["M9", 567.250, 72.000], ["M9", 567.250, 75.000],
    ["M9", 567.250, 78.000], ["M9", 567.250, 81.000], ["M9", 573.500, 69.000],
    ["M9", 573.500, 72.000], ["M9", 573.500, 75.000], ["M9", 573.500, 78.000],
    ["M9", 573.500, 81.000], ["M9", 579.750, 69.000], ["M9", 579.750, 72.000],
    ["M9", 579.750, 75.000], ["M9", 579.750, 78.000], ["M9", 579.750, 81.000],
    ["M9", 567.250, 169.000], ["M9", 567.250, 172.000], ["M9", 567.250, 175.000],
    ["M9", 567.250, 178.000], ["M9", 567.250, 181.000], ["M9", 573.500, 169.000],
    ["M9", 573.500, 172.000], ["M9", 573.500, 175.000], ["M9", 573.500, 178.000],
    ["M9", 573.500, 181.000], ["M9", 579.750, 169.000], ["M9", 579.750, 172.000],
    ["M9", 579.750, 175.000], ["M9", 579.750, 178.000], ["M9", 579.750, 181.000],
    ["M9", 617.250, 19.000], ["M9", 617.250, 22.000], ["M9", 617.250, 25.000],
    ["M9", 617.250, 28.000], ["M9", 617.250, 31.000], ["M9", 623.500, 19.000],
    ["M9", 623.500, 22.000], ["M9", 623.500, 25.000], ["M9", 623.500, 28.000],
    ["M9", 623.500, 31.000], ["M9", 629.750, 19.000], ["M9", 629.750, 22.000],
    ["M9", 629.750, 25.000], ["M9", 629.750, 28.000], ["M9", 629.750, 31.000],
    ["M9", 617.250, 119.000], ["M9", 617.250, 122.000], ["M9", 617.250, 125.000],
    ["M9", 617.250, 128.000], ["M9", 617.250, 131.000], ["M9", 623.500, 119.000],
    ["M9", 623.500, 122.000], ["M9", 623.500, 125.000], ["M9", 623.500, 128.000],
    ["M9", 623.500, 131.000], ["M9", 629.750, 119.000], ["M9", 629.750, 122.000],
    ["M9", 629.750, 125.000], ["M9", 629.750, 128.000], ["M9", 629.750, 131.000],
    ["M9", 617.250, 219.000], ["M9", 617.250, 222.000], ["M9", 617.250, 225.000],
    ["M9", 617.250, 228.000], ["M9", 617.250, 231.000], ["M9", 623.500, 219.000],
    ["M9", 623.500, 222.000], ["M9", 623.500, 225.000], ["M9", 623.500, 228.000],
    ["M9", 623.500, 231.000], ["M9", 629.750, 219.000], ["M9", 629.750, 222.000],
    ["M9", 629.750, 225.000], ["M9", 629.750, 228.000], ["M9", 629.750, 231.000],
]
sources.VSS = [
    ["M9", 20.250, 69.000], ["M9", 20.250, 72.000], ["M9", 20.250, 75.000],
    ["M9", 20.250, 78.000], ["M9", 20.250, 81.000], ["M9", 26.500, 69.000],
    ["M9", 26.500, 72.000], ["M9", 26.500, 75.000], ["M9", 26.500, 78.000],
    ["M9", 26.500, 81.000], ["M9", 32.750, 69.000], ["M9", 32.750, 72.000],
    ["M9", 32.750, 75.000], ["M9", 32.750, 78.000], ["M9", 32.750, 81.000],
    ["M9", 20.250, 169.000], ["M9", 20.250, 172.000], ["M9", 20.250, 175.000],
    ["M9", 20.250, 178.000], ["M9", 20.250, 181.000], ["M9", 26.500, 169.000],
    ["M9", 26.500, 172.000], ["M9", 26.500, 175.000], ["M9", 26.500, 178.000],
    ["M9", 26.500, 181.000], ["M9", 32.750, 169.000], ["M9", 32.750, 172.000],
    ["M9", 32.750, 175.000], ["M9", 32.750, 178.000], ["M9", 32.750, 181.000],
    ["M9", 70.250, 19.000], ["M9", 70.250, 22.000], ["M9", 70.250, 25.000],
    ["M9", 70.250, 28.000], ["M9", 70.250, 31.000], ["M9", 76.500, 19.000],
    ["M9", 76.500, 22.000], ["M9", 76.500, 25.000], ["M9", 76.500, 28.000],
    ["M9", 76.500, 31.000], ["M9", 82.750, 19.000], ["M9", 82.750, 22.000],
    ["M9", 82.750, 25.000], ["M9", 82.750, 28.000], ["M9", 82.750, 31.000],
    ["M9", 70.250, 119.000], ["M9", 70.250, 122.000], ["M9", 70.250, 125.000],
    ["M9", 70.250, 128.000], ["M9", 70.250, 131.000], ["M9", 76.500, 119.000],
    ["M9", 76.500, 122.000], ["M9", 76.500, 125.000], ["M9", 76.500, 128.000],
    ["M9", 76.500, 131.000], ["M9", 82.750, 119.000], ["M9", 82.750, 122.000],
    ["M9", 82.750, 125.000], ["M9", 82.750, 128.000], ["M9", 82.750, 131.000],
    ["M9", 70.250, 219.000], ["M9", 70.250, 222.000], ["M9", 70.250, 225.000],
    ["M9", 70.250, 228.000], ["M9", 70.250, 231.000], ["M9", 76.500, 219.000],
    ["M9", 76.500, 222.000], ["M9", 76.500, 225.000], ["M9", 76.500, 228.000],
    ["M9", 76.500, 231.000], ["M9", 82.750, 219.000], ["M9", 82.750, 222.000],
    ["M9", 82.750, 225.000], ["M9", 82.750, 228.000], ["M9", 82.750, 231.000],
    ["M9", 120.250, 69.000], ["M9", 120.250, 72.000], ["M9", 120.250, 75.000],
    ["M9", 120.250, 78.000], ["M9", 120.250, 81.000], ["M9", 126.500, 69.000],
    ["M9", 126.500, 72.000], ["M9", 126.500, 75.000], ["M9", 126.500, 78.000],
    ["M9", 126.500, 81.000], ["M9", 132.750, 69.000], ["M9", 132.750, 72.000],
    ["M9", 132.750, 75.000], ["M9", 132.750, 78.000], ["M9", 132.750, 81.000],
    ["M9", 120.250, 169.000], ["M9", 120.250, 172.000], ["M9", 120.250, 175.000],
    ["M9", 120.250, 178.000], ["M9", 120.250, 181.000], ["M9", 126.500, 169.000],
    ["M9", 126.500, 172.000], ["M9", 126.500, 175.000], ["M9", 126.500, 178.000],
    ["M9", 126.500, 181.000], ["M9", 132.750, 169.000], ["M9", 132.750, 172.000],
    ["M9", 132.750, 175.000], ["M9", 132.750, 178.000], ["M9", 132.750, 181.000],
    ["M9", 170.250, 19.000], ["M9", 170.250, 22.000], ["M9", 170.250, 25.000],
    ["M9", 170.250, 28.000], ["M9", 170.250, 31.000], ["M9", 176.500, 19.000],
    ["M9", 176.500, 22.000], ["M9", 176.500, 25.000], ["M9", 176.500, 28.000],
    ["M9", 176.500, 31.000], ["M9", 182.750, 19.000], ["M9", 182.750, 22.000],
    ["M9", 182.750, 25.000], ["M9", 182.750, 28.000], ["M9", 182.750, 31.000],
    ["M9", 170.250, 119.000], ["M9", 170.250, 122.000], ["M9", 170.250, 125.000],
    ["M9", 170.250, 128.000], ["M9", 170.250, 131.000], ["M9", 176.500, 119.000],
    ["M9", 176.500, 122.000], ["M9", 176.500, 125.000], ["M9", 176.500, 128.000],
    ["M9", 176.500, 131.000], ["M9", 182.750, 119.000], ["M9", 182.750, 122.000],
    ["M9", 182.750, 125.000], ["M9", 182.750, 128.000], ["M9", 182.750, 131.000],
    ["M9", 170.250, 219.000], ["M9", 170.250, 222.000], ["M9", 170.250, 225.000],
    ["M9", 170.250, 228.000], ["M9", 170.250, 231.000], ["M9", 176.500, 219.000],
    ["M9", 176.500, 222.000], ["M9", 176.500, 225.000], ["M9", 176.500, 228.000],
    ["M9", 176.500, 231.000], ["M9", 182.750, 219.000], ["M9", 182.750, 222.000],
    ["M9", 182.750, 225.000], ["M9", 182.750, 228.000], ["M9", 182.750, 231.000],
    ["M9", 220.250, 69.000], ["M9", 220.250, 72.000], ["M9", 220.250, 75.000],
    ["M9", 220.250, 78.000], ["M9", 220.250, 81.000], ["M9", 226.500, 69.000],
    ["M9", 226.500, 72.000], ["M9", 226.500, 75.000], ["M9", 226.500, 78.000],
    ["M9", 226.500, 81.000], ["M9", 232.750, 69.000], ["M9", 232.750, 72.000],
    ["M9", 232.750, 75.000], ["M9", 232.750, 78.000], ["M9", 232.750, 81.000],
    ["M9", 220.250, 169.000], ["M9", 220.250, 172.000], ["M9", 220.250, 175.000],
    ["M9", 220.250, 178.000], ["M9", 220.250, 181.000], ["M9", 226.500, 169.000],
    ["M9", 226.500, 172.000], ["M9", 226.500, 175.000], ["M9", 226.500, 178.000],
    ["M9", 226.500, 181.000], ["M9", 232.750, 169.000], ["M9", 232.750, 172.000],
    ["M9", 232.750, 175.000], ["M9", 232.750, 178.000], ["M9", 232.750, 181.000],
    ["M9", 270.250, 19.000], ["M9", 270.250, 22.000], ["M9", 270.250, 25.000],
    ["M9", 270.250, 28.000], ["M9", 270.250, 31.000], ["M9", 276.500, 19.000],
    ["M9", 276.500, 22.000], ["M9", 276.500, 25.000], ["M9", 276.500, 28.000],
    ["M9", 276.500, 31.000], ["M9", 282.750, 19.000], ["M9", 282.750, 22.000],
    ["M9", 282.750, 25.000], ["M9", 282.750, 28.000], ["M9", 282.750, 31.000],
    ["M9", 270.250, 119.000], ["M9", 270.250, 122.000], ["M9", 270.250, 125.000],
    ["M9", 270.250, 128.000], ["M9", 270.250, 131.000], ["M9", 276.500, 119.000],
    ["M9", 276.500, 122.000], ["M9", 276.500, 125.000], ["M9", 276.500, 128.000],
    ["M9", 276.500, 131.000], ["M9", 282.750, 119.000], ["M9", 282.750, 122.000],
    ["M9", 282.750, 125.000], ["M9", 282.750, 128.000], ["M9", 282.750, 131.000],
    ["M9", 270.250, 219.000], ["M9", 270.250, 222.000], ["M9", 270.250, 225.000],
    ["M9", 270.250, 228.000], ["M9", 270.250, 231.000], ["M9", 276.500, 219.000],
    ["M9", 276.500, 222.000], ["M9", 276.500, 225.000], ["M9", 276.500, 228.000],
    ["M9", 276.500, 231.000], ["M9", 282.750, 219.000], ["M9", 282.750, 222.000],
    ["M9", 282.750, 225.000], ["M9", 282.750, 228.000], ["M9", 282.750, 231.000],
    ["M9", 320.250, 69.000], ["M9", 320.250, 72.000], ["M9", 320.250, 75.000],
    ["M9", 320.250, 78.000], ["M9", 320.250, 81.000], ["M9", 326.500, 69.000],
    ["M9", 326.500, 72.000], ["M9", 326.500, 75.000], ["M9", 326.500, 78.000],
    ["M9", 326.500, 81.000], ["M9", 332.750, 69.000], ["M9", 332.750, 72.000],
    ["M9", 332.750, 75.000], ["M9", 332.750, 78.000], ["M9", 332.750, 81.000],
    ["M9", 320.250, 169.000], ["M9", 320.250, 172.000], ["M9", 320.250, 175.000],
    ["M9", 320.250, 178.000], ["M9", 320.250, 181.000], ["M9", 326.500, 169.000],
    ["M9", 326.500, 172.000], ["M9", 326.500, 175.000], ["M9", 326.500, 178.000],
    ["M9", 326.500, 181.000], ["M9", 332.750, 169.000], ["M9", 332.750, 172.000],
    ["M9", 332.750, 175.000], ["M9", 332.750, 178.000], ["M9", 332.750, 181.000],
    ["M9", 370.250, 19.000], ["M9", 370.250, 22.000], ["M9", 370.250, 25.000],
    ["M9", 370.250, 28.000], ["M9", 370.250, 31.000], ["M9", 376.500, 19.000],
    ["M9", 376.500, 22.000], ["M9", 376.500, 25.000], ["M9", 376.500, 28.000],
    ["M9", 376.500, 31.000], ["M9", 382.750, 19.000], ["M9", 382.750, 22.000],
    ["M9", 382.750, 25.000], ["M9", 382.750, 28.000], ["M9", 382.750, 31.000],
    ["M9", 370.250, 119.000], ["M9", 370.250, 122.000], ["M9", 370.250, 125.000],
    ["M9", 370.250, 128.000], ["M9", 370.250, 131.000], ["M9", 376.500, 119.000],
    ["M9", 376.500, 122.000], ["M9", 376.500, 125.000], ["M9", 376.500, 128.000],
    ["M9", 376.500, 131.000], ["M9", 382.750, 119.000], ["M9", 382.750, 122.000],
    ["M9", 382.750, 125.000], ["M9", 382.750, 128.000], ["M9", 382.750, 131.000],
    ["M9", 370.250, 219.000], ["M9", 370.250, 222.000], ["M9", 370.250, 225.000],
    ["M9", 370.250, 228.000], ["M9", 370.250, 231.000], ["M9", 376.500, 219.000],
    ["M9", 376.500, 222.000], ["M9", 376.500, 225.000], ["M9", 376.500, 228.000],
    ["M9", 376.500, 231.000], ["M9", 382.750, 219.000], ["M9", 382.750, 222.000],
    ["M9", 382.750, 225.000], ["M9", 382.750, 228.000], ["M9", 382.750, 231.000],
    ["M9", 420.250, 69.000], ["M9", 420.250, 72.000], ["M9", 420.250, 75.000],
    ["M9", 420.250, 78.000], ["M9", 420.250, 81.000], ["M9", 426.500, 69.000],
    ["M9", 426.500, 72.000], ["M9", 426.500, 75.000], ["M9", 426.500, 78.000],
    ["M9", 426.500, 81.000], ["M9", 432.750, 69.000], ["M9", 432.750, 72.000],
    ["M9", 432.750, 75.000], ["M9", 432.750, 78.000], ["M9", 432.750, 81.000],
    ["M9", 420.250, 169.000], ["M9", 420.250, 172.000], ["M9", 420.250, 175.000],
    ["M9", 420.250, 178.000], ["M9", 420.250, 181.000], ["M9", 426.500, 169.000],
    ["M9", 426.500, 172.000], ["M9", 426.500, 175.000], ["M9", 426.500, 178.000],
    ["M9", 426.500, 181.000], ["M9", 432.750, 169.000], ["M9", 432.750, 172.000],
    ["M9", 432.750, 175.000], ["M9", 432.750, 178.000], ["M9", 432.750, 181.000],
    ["M9", 470.250, 19.000], ["M9", 470.250, 22.000], ["M9", 470.250, 25.000],
    ["M9", 470.250, 28.000], ["M9", 470.250, 31.000], ["M9", 476.500, 19.000],
    ["M9", 476.500, 22.000], ["M9", 476.500, 25.000], ["M9", 476.500, 28.000],
    ["M9", 476.500, 31.000], ["M9", 482.750, 19.000], ["M9", 482.750, 22.000],
    ["M9", 482.750, 25.000], ["M9", 482.750, 28.000], ["M9", 482.750, 31.000],
    ["M9", 470.250, 119.000], ["M9", 470.250, 122.000], ["M9", 470.250, 125.000],
    ["M9", 470.250, 128.000], ["M9", 470.250, 131.000], ["M9", 476.500, 119.000],
    ["M9", 476.500, 122.000], ["M9", 476.500, 125.000], ["M9", 476.500, 128.000],
    ["M9", 476.500, 131.000], ["M9", 482.750, 119.000], ["M9", 482.750, 122.000],
    ["M9", 482.750, 125.000], ["M9", 482.750, 128.000], ["M9", 482.750, 131.000],
    ["M9", 470.250, 219.000], ["M9", 470.250, 222.000], ["M9", 470.250, 225.000],
    ["M9", 470.250, 228.000], ["M9", 470.250, 231.000], ["M9", 476.500, 219.000],
    ["M9", 476.500, 222.000], ["M9", 476.500, 225.000], ["M9", 476.500, 228.000],
    ["M9", 476.500, 231.000], ["M9", 482.750, 219.000], ["M9", 482.750, 222.000],
    ["M9", 482.750, 225.000], ["M9", 482.750, 228.000], ["M9", 482.750, 231.000],
    ["M9", 520.250, 69.000], ["M9", 520.250, 72.000], ["M9", 520.250, 75.000],
    ["M9", 520.250, 78.000], ["M9", 520.250, 81.000], ["M9", 526.500, 69.000],
    ["M9", 526.500, 72.000], ["M9", 526.500, 75.000], ["M9", 526.500, 78.000],
    ["M9", 526.500, 81.000], ["M9", 532.750, 69.000], ["M9", 532.750, 72.000],
    ["M9", 532.750, 75.000], ["M9", 532.750, 78.000], ["M9", 532.750, 81.000],
    ["M9", 520.250, 169.000], ["M9", 520.250, 172.000], ["M9", 520.250, 175.000],
    ["M9", 520.250, 178.000], ["M9", 520.250, 181.000], ["M9", 526.500, 169.000],
    ["M9", 526.500, 172.000], ["M9", 526.500, 175.000], ["M9", 526.500, 178.000],
    ["M9", 526.500, 181.000], ["M9", 532.750, 169.000], ["M9", 532.750, 172.000],
    ["M9", 532.750, 175.000], ["M9", 532.750, 178.000], ["M9", 532.750, 181.000],
    ["M9", 570.250, 19.000], ["M9", 570.250, 22.000], ["M9", 570.250, 25.000],
    ["M9", 570.250, 28.000], ["M9", 570.250, 31.000], ["M9", 576.500, 19.000],
    ["M9", 576.500, 22.000], ["M9", 576.500, 25.000], ["M9", 576.500, 28.000],
    ["M9", 576.500, 31.000], ["M9", 582.750, 19.000], ["M9", 582.750, 22.000],
    ["M9", 582.750, 25.000], ["M9", 582.750, 28.000], ["M9", 582.750, 31.000],
    ["M9", 570.250, 119.000], ["M9", 570.250, 122.000], ["M9", 570.250, 125.000],
    ["M9", 570.250, 128.000], ["M9", 570.250, 131.000], ["M9", 576.500, 119.000],
    ["M9", 576.500, 122.000], ["M9", 576.500, 125.000], ["M9", 576.500, 128.000],
    ["M9", 576.500, 131.000], ["M9", 582.750, 119.000], ["M9", 582.750, 122.000],
    ["M9", 582.750, 125.000], ["M9", 582.750, 128.000], ["M9", 582.750, 131.000],
    ["M9", 570.250, 219.000], ["M9", 570.250, 222.000], ["M9", 570.250, 225.000],
    ["M9", 570.250, 228.000], ["M9", 570.250, 231.000], ["M9", 576.500, 219.000],
    ["M9", 576.500, 222.000], ["M9", 576.500, 225.000], ["M9", 576.500, 228.000],
    ["M9", 576.500, 231.000], ["M9", 582.750, 219.000], ["M9", 582.750, 222.000],
    ["M9", 582.750, 225.000], ["M9", 582.750, 228.000], ["M9", 582.750, 231.000],
    ["M9", 620.250, 69.000], ["M9", 620.250, 72.000], ["M9", 620.250, 75.000],
    ["M9", 620.250, 78.000], ["M9", 620.250, 81.000], ["M9", 626.500, 69.000],
    ["M9", 626.500, 72.000], ["M9", 626.500, 75.000], ["M9", 626.500, 78.000],
    ["M9", 626.500, 81.000], ["M9", 632.750, 69.000], ["M9", 632.750, 72.000],
    ["M9", 632.750, 75.000], ["M9", 632.750, 78.000], ["M9", 632.750, 81.000],
    ["M9", 620.250, 169.000], ["M9", 620.250, 172.000], ["M9", 620.250, 175.000],
    ["M9", 620.250, 178.000], ["M9", 620.250, 181.000], ["M9", 626.500, 169.000],
    ["M9", 626.500, 172.000], ["M9", 626.500, 175.000], ["M9", 626.500, 178.000],
    ["M9", 626.500, 181.000], ["M9", 632.750, 169.000], ["M9", 632.750, 172.000],
    ["M9", 632.750, 175.000], ["M9", 632.750, 178.000], ["M9", 632.750, 181.000],
]
