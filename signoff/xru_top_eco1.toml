# xru_top after ECO 1 (release 1.1): the DERR_LANES register edited into the
# routed 1.0 top. The limits are the top's own, and the rest of this file is
# that of 1.0 but for the files, the design, the frozen start and the goals.
include = "signoff/xru_top.limits.toml"
design = "designs/xru_top_eco1.json"
related_clocks = [["core_clk", "axi_clk"]]

[files]
synth = "build/xru_top_eco1/synth/netlist.v"
def = "build/xru_top_eco1/final/xru_top.def"
gds = "build/xru_top_eco1/final/xru_top.gds"

# Taken against the DEF of the routed 1.0 top, since sign-off's timer reads
# an older database revision than the layout tool writes.
[frozen]
start = "build/xru_top/final/xru_top.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The sixteen DERR_LANES flops are new sinks of the clock leaf of
# u_regs.irq_status[0] (clock_tree). The other names are the gates of the old
# read mux of axi_rdata[15:0] that the edit swept once their D pins had moved
# (placement), as flow/top_eco1_edit.tcl lists them in
# build/xru_top_eco1/edit/removed.txt; make eco1-except prints this list anew.
except = [
    "u_regs.derr_lanes*",
    "_24224_", "_24225_", "_24226_", "_24228_", "_24229_", "_24230_", "_24231_", "_24232_",
    "_24233_", "_24234_", "_24235_", "_24236_", "_24237_", "_24238_", "_24239_", "_24240_",
    "_24241_", "_24242_", "_24243_", "_24244_", "_24245_", "_24246_", "_24247_", "_24248_",
    "_24249_", "_24250_", "_24251_", "_24252_", "_24253_", "_24254_", "_24255_", "_24256_",
    "_24257_", "_24258_", "_24259_", "_24260_", "_24261_", "_24262_", "_24263_", "_24264_",
    "_24265_", "_24266_", "_24267_", "_24268_", "_24269_", "_24270_", "_24271_", "_24272_",
    "_24273_", "_24274_", "_24275_", "_24276_", "_24277_", "_24278_", "_24279_", "_24280_",
    "_24281_", "_24282_", "_24283_", "_24284_", "_24285_", "_24286_", "_24287_", "_24288_",
    "_24289_", "_24290_", "_24291_", "_24292_", "_24293_", "_24294_", "_24295_", "_24296_",
    "_24297_", "_24298_", "_24299_", "_24300_", "_24301_", "_24302_", "_24303_", "_24304_",
    "_24305_", "_24306_", "_24307_", "_24308_", "_24309_", "_24310_", "_24311_", "_24312_",
    "_24313_", "_24314_", "_24315_", "_24316_", "_24317_", "_24318_", "_24319_", "_24320_",
    "_24321_", "_24322_", "_24323_", "_24324_", "_24325_", "_24326_", "_24327_", "_24328_",
    "_24329_", "_24330_", "_24331_", "_24332_", "_24333_", "_24334_", "_24335_", "_24336_",
    "_24337_", "_24338_", "_24339_", "_24340_", "_24341_", "_24342_", "_24343_", "_24344_",
    "_24345_", "_24346_", "_24347_", "_24348_", "_24349_", "_24350_", "_24351_", "_24352_",
    "_24353_", "_24354_", "_24355_", "_24356_", "_24357_", "_24358_", "_24359_", "_24360_",
    "_24361_", "_24364_", "_24365_", "_24366_", "_24367_", "_24368_", "_24373_", "_24374_",
    "_24375_", "_24376_", "_24377_", "_24378_", "_24379_", "_24380_", "_24381_", "_24382_",
    "_24387_", "_24388_", "_24389_", "_24390_", "_24391_", "_24392_", "_24393_", "_24394_",
    "_24395_", "_24396_", "_24397_", "_24398_", "_24399_", "_24400_", "_24401_", "_24402_",
    "_24403_", "_24404_", "_24405_", "_24406_", "_24407_", "_24408_", "_24409_", "_24410_",
    "_24411_", "_24412_", "_24413_", "_24414_", "_24415_", "_24416_", "_24417_", "_24418_",
    "_24419_", "_24420_", "_24421_", "_24422_", "_24423_", "_24424_", "_24425_", "_24426_",
    "_24427_", "_24428_", "_24429_", "_24430_", "_24431_", "_24432_", "_24433_", "_24434_",
    "_24435_", "_24436_", "_24437_", "_24438_", "_24439_", "_24440_", "_24441_", "_24442_",
    "_24443_", "_24444_", "_24445_", "_24446_", "_24447_", "_24448_", "_24449_", "_24450_",
    "_24451_", "_24452_", "_24453_", "_24454_", "_24455_", "_24456_", "_24457_", "_24459_",
    "_24460_", "_24461_", "_24462_", "_24463_", "_24464_", "_24465_", "_24466_", "_24467_",
    "_24468_", "_24469_", "_24470_", "_24471_", "_24472_", "_24473_", "_24474_", "_24475_",
    "_24476_", "_24477_", "_24478_", "_24479_", "_24480_", "_24481_", "_24482_", "_24483_",
    "_24484_", "_24485_", "_24486_", "_24487_", "_24488_", "_24489_", "_24490_", "_24491_",
    "_24492_", "_24493_", "_24494_", "_24495_", "_24496_", "_24497_", "_24498_", "_24499_",
    "_24500_", "_24501_", "_24502_", "_24503_", "_24504_", "_24505_", "_24506_", "_24507_",
    "_24508_", "_24509_", "_24510_", "_24511_", "_24512_", "_24513_", "_24514_", "_24515_",
    "_24516_", "_24517_", "_24518_", "_24519_", "_24520_", "_24521_", "_24522_", "_24523_",
    "_24524_", "_24525_", "_24526_", "_24527_", "_24528_", "_24529_", "_24530_", "_24531_",
    "_24532_", "_24533_", "_24534_", "_24535_", "_24536_", "_24537_", "_24538_", "_24539_",
    "_24540_", "_24541_", "_24542_", "_24543_", "_24544_", "_24545_", "_24546_", "_24547_",
    "_24548_", "_24549_", "_24550_", "_24551_", "_24552_", "_24553_", "_24554_", "_24555_",
    "_24556_", "_24557_", "_24558_", "_24559_", "_24560_", "_24561_", "_24562_", "_24563_",
    "_24564_", "_24565_", "_24566_", "_24567_", "_24568_", "_24569_", "_24570_", "_24571_",
    "_24572_", "_24573_", "_24574_", "_24575_", "_24576_", "_24577_", "_24578_", "_24579_",
    "_24580_", "_24581_", "_24582_", "_24583_", "_24584_", "_24585_", "_24586_", "_24587_",
    "_24588_", "_24589_", "_24590_", "_24591_", "_24592_", "_24593_", "_24594_", "_24595_",
    "_24596_", "_24597_", "_24598_", "_24599_", "_24600_", "_24601_", "_24602_", "_24603_",
    "_24604_", "_24605_", "_24606_", "_24607_", "_24608_", "_24609_", "_24610_", "_24611_",
    "_24612_", "_24613_", "_24614_", "_24615_", "_24616_", "_24617_", "_24618_", "_24619_",
    "_24620_", "_24621_", "_24622_", "_24623_", "_24624_", "_24625_", "_24626_", "_24627_",
    "_24628_", "_24629_", "_24630_", "rebuffer16122", "rebuffer16124", "rebuffer16125", "rebuffer16127", "rebuffer19428",
    "rebuffer19431", "rebuffer19432", "rebuffer19433", "rebuffer19572", "rebuffer19579", "rebuffer19585", "rebuffer19587", "rebuffer19594",
    "rebuffer19620", "rebuffer19633", "rebuffer19647", "rebuffer19730", "rebuffer19731", "rebuffer19732", "rebuffer19813", "rebuffer19815",
    "rebuffer20714", "rebuffer20737", "rebuffer20764", "rebuffer20799", "rebuffer20807", "rebuffer20818", "rebuffer23464", "rebuffer23469",
    "rebuffer23474", "rebuffer23475", "rebuffer24120", "rebuffer24121", "rebuffer24122", "rebuffer24128", "rebuffer24136", "rebuffer24137",
    "rebuffer24138", "rebuffer24139", "rebuffer24140", "rebuffer24141", "rebuffer26035", "rebuffer26254", "rebuffer29534", "rebuffer29552",
    "rebuffer29553", "rebuffer29555", "rebuffer29557", "rebuffer30544", "rebuffer30711",
]
reason = "ECO 1 adds the DERR_LANES register to the routed 1.0 top; every 1.0 cell stays in place, and only the dead gates of the old read mux go"

# Bounds on the change, from the ECO's record (runs/eco1.rst): 1,863 cells
# added (566 of the new cones, 924 buffers that keep the new loads off the
# 1.0 nets and 373 of repair), 445 gates swept, 4,795 nets rerouted, and no
# 1.0 cell moved or resized.
[[goal]]
figure = "cells_added"
max = 1900

[[goal]]
figure = "cells_removed"
max = 445

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 4800

# Faults of the new register, planted in the ECO's RTL patch. The bench must
# catch each one, since the draw of mutants over the whole top may take none
# of the sixteen new bits.
[[fault]]
patch = "tests/cases/eco1_set_by_corrected.patch"
build = "make eco1-src"
fails = "bench"

[[fault]]
patch = "tests/cases/eco1_strobe_swapped.patch"
build = "make eco1-src"
fails = "bench"

[[fault]]
patch = "tests/cases/eco1_clear_without_data.patch"
build = "make eco1-src"
fails = "bench"

[[fault]]
patch = "tests/cases/eco1_event_lost_to_clear.patch"
build = "make eco1-src"
fails = "bench"

[[fault]]
patch = "tests/cases/eco1_reset_ones.patch"
build = "make eco1-src"
fails = "bench"

[[fault]]
patch = "tests/cases/eco1_read_offset.patch"
build = "make eco1-src"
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
from = ["u_mbist.busy*", "u_mbist.done*"]
reason = "BUSY and DONE cross from core_clk into tck through u_tdr.u_status_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ret*.bist_fail*"]
reason = "the TDR captures the collars' fail bits only with the synchronized DONE, and they are stable from the end of a test until the next start or core reset; for two tck cycles after a start or a core reset a capture can show DONE 1 with the fail bits already cleared"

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
