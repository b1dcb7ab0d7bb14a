include = "signoff/arbutus_dsc_eco1.limits.toml"
design = "build/eco/design.json"

[files]
synth = "build/eco/synth/arbutus_dsc.v"
def = "build/eco/flow/final.def"
gds = "build/eco/flow/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/arbutus_dsc.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/arbutus_dsc.sdc"]

# RELEASED LAYOUT
# The ECO is made on release 1.0's routed database. Ports, pins, their order,
# the outline and every released cell's place are held.
# The except list is the dead logic that the change leaves behind (the old
# write-back queue and pixel-register inputs), as the ECO stage reports it;
# scripts/eco_frozen_except.py writes it from that report.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = [
    "_079549_",
    "_079550_",
    "_081403_",
    "_081404_",
    "_082078_",
    "_082079_",
    "_082669_",
    "_082670_",
    "_082960_",
    "_082961_",
    "_083696_",
    "_083697_",
    "_085015_",
    "_085016_",
    "_085599_",
    "_085600_",
    "_085988_",
    "_085989_",
    "_086561_",
    "_086562_",
    "_087397_",
    "_087398_",
    "_089079_",
    "_089080_",
    "_089743_",
    "_089744_",
    "_089861_",
    "_090136_",
    "_090137_",
    "_090455_",
    "_090456_",
    "_091448_",
    "_091449_",
    "_092039_",
    "_092040_",
    "_092271_",
    "_092272_",
    "_092451_",
    "_092452_",
    "_092760_",
    "_092761_",
    "_093650_",
    "_093651_",
    "_094602_",
    "_094603_",
    "_094920_",
    "_094995_",
    "_094996_",
    "_094997_",
    "_095165_",
    "_095166_",
    "_095167_",
    "_095286_",
    "_095287_",
    "_095834_",
    "_095835_",
    "_097440_",
    "_097441_",
    "_097929_",
    "_097930_",
    "_098259_",
    "_098260_",
    "_116813_",
    "_116814_",
    "_117539_",
    "_117540_",
    "_117542_",
    "_117543_",
    "_117544_",
    "_117545_",
    "_117546_",
    "_120421_",
    "_120422_",
    "_120423_",
    "_120424_",
    "_120425_",
    "_120426_",
    "_120427_",
    "_120428_",
    "_120429_",
    "_120430_",
    "_120431_",
    "_120432_",
    "_120433_",
    "_120434_",
    "_120435_",
    "_120436_",
    "_120437_",
    "_120438_",
    "_120503_",
    "_120504_",
    "_120505_",
    "_120506_",
    "_120507_",
    "_120508_",
    "_120509_",
    "_120510_",
    "_120511_",
    "_120512_",
    "_120513_",
    "_120514_",
    "_120515_",
    "_120516_",
    "_120517_",
    "_120518_",
    "_120519_",
    "_120520_",
    "_120521_",
    "_120522_",
    "_120523_",
    "_120524_",
    "_120525_",
    "_120526_",
    "_120527_",
    "_120774_",
    "_120775_",
    "_120776_",
    "_120777_",
    "_120778_",
    "_120779_",
    "_120780_",
    "_120781_",
    "_120782_",
    "_120783_",
    "_120784_",
    "_120785_",
    "_120786_",
    "_120787_",
    "_120788_",
    "_120789_",
    "_120790_",
    "_120791_",
    "_120792_",
    "_120793_",
    "_120794_",
    "_120795_",
    "_120796_",
    "_120797_",
    "_120798_",
    "_120799_",
    "_120800_",
    "_120801_",
    "_120802_",
    "_120803_",
    "_120804_",
    "_120805_",
    "_120806_",
    "_120807_",
    "_120808_",
    "_120809_",
    "_120810_",
    "_120811_",
    "_120812_",
    "_120813_",
    "_120814_",
    "_120815_",
    "_120816_",
    "_120817_",
    "_120818_",
    "_120819_",
    "_120820_",
    "_120821_",
    "_120822_",
    "_120823_",
    "_120824_",
    "_120825_",
    "_120827_",
    "_120831_",
    "_120832_",
    "_120833_",
    "_120834_",
    "_120835_",
    "_120836_",
    "_120837_",
    "_120838_",
    "_120839_",
    "_120840_",
    "_120841_",
    "_120842_",
    "_120843_",
    "_120844_",
    "_120845_",
    "_120846_",
    "_120847_",
    "_120848_",
    "_120849_",
    "_120850_",
    "_120851_",
    "_121190_",
    "_121191_",
    "_121192_",
    "_121193_",
    "_121214_",
    "_121215_",
    "_122133_",
    "_122134_",
    "_122135_",
    "_122136_",
    "_122137_",
    "_122138_",
    "_122139_",
    "_122140_",
    "_122141_",
    "_122142_",
    "_122143_",
    "_122144_",
    "_122145_",
    "_122146_",
    "_122147_",
    "_122148_",
    "_122149_",
    "_122150_",
    "_122151_",
    "_122152_",
    "_122153_",
    "_122154_",
    "_122155_",
    "_122156_",
    "_122157_",
    "_122158_",
    "_122159_",
    "_122160_",
    "_122161_",
    "_122162_",
    "_122163_",
    "_122164_",
    "_122165_",
    "_122166_",
    "_122167_",
    "_122168_",
    "_122169_",
    "_122170_",
    "_122171_",
    "_122172_",
    "_123016_",
    "_123017_",
    "_123019_",
    "_123294_",
    "_123295_",
    "_123341_",
    "_123342_",
    "_123343_",
    "_123344_",
    "_123345_",
    "_123346_",
    "_123347_",
    "_123422_",
    "_123423_",
    "_123424_",
    "_123425_",
    "_123426_",
    "_123427_",
    "_123445_",
    "_123446_",
    "_123447_",
    "_123448_",
    "_123449_",
    "_123450_",
    "_123451_",
    "_123452_",
    "_123453_",
    "_123455_",
    "_123456_",
    "_123457_",
    "_123458_",
    "_123459_",
    "_123461_",
    "_123479_",
    "_123480_",
    "_123481_",
    "_123482_",
    "_123483_",
    "_123484_",
    "_123485_",
    "_123486_",
    "_123487_",
    "_123488_",
    "_123491_",
    "_123492_",
    "_123493_",
    "_123495_",
    "_124067_",
    "_124405_",
    "_124406_",
    "_124407_",
    "_124408_",
    "_124409_",
    "_124410_",
    "_124411_",
    "_124412_",
    "_124413_",
    "_124471_",
    "_124472_",
    "_124473_",
    "hold8083",
    "hold8090",
    "hold8094",
    "hold8096",
    "hold8097",
    "hold8101",
    "hold8284",
    "hold8285",
    "hold8332",
    "hold8502",
    "hold8525",
    "hold8666",
    "rebuffer1572",
    "rebuffer1573",
    "rebuffer1575",
    "rebuffer1576",
    "rebuffer1577",
    "rebuffer1578",
    "rebuffer1579",
    "rebuffer1580",
    "rebuffer1581",
    "rebuffer3133",
    "rebuffer3571",
    "rebuffer4875",
    "rebuffer4876",
    "rebuffer4877",
    "remap5757",
    "remap5758",
    "remap5828",
    "remap5829",
    "remap5830",
    "remap5831",
    "remap5832",
    "remap5833",
    "remap5834",
    "remap5835",
    "remap5836",
    "remap5837",
    "remap5838",
    "remap5839",
    "remap5840",
    "remap5841",
    "remap5842",
    "remap5843",
    "remap5844",
    "remap5845",
    "remap5846",
    "remap5847",
    "remap5848",
    "remap5849",
    "remap5850",
    "remap5851",
]
reason = "ECO 1 adds the blanking logic to the released layout, and removes only gates that the change leaves driving nothing"

# MACROS
# The kit's behavioural models OR a write into the old word, so the project's
# own models, which overwrite it, stand in for them.
[[macro]]
name = "fakeram7_256x256"
model = ["rtl/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

# PORT BITS OUTSIDE THE FORMATS
[[allow]]
what = "constant_output"
names = ["fs_wr_data[60]", "fs_wr_data[61]", "fs_wr_data[62]", "fs_wr_data[63]"]
reason = "a frame-store word holds two 30-bit pixels, and its top four bits are written as zero"

[[allow]]
what = "unread_input"
names = ["fs_rd_rsp_data[60]", "fs_rd_rsp_data[61]", "fs_rd_rsp_data[62]", "fs_rd_rsp_data[63]"]
reason = "the top four bits of a frame-store word carry no pixel and are ignored on read"

[[allow]]
what = "unread_input"
names = ["cal_rsp_data[126]", "cal_rsp_data[127]"]
reason = "a calibration beat carries at most three 42-bit deltas (bits 125:0), so its top two bits are never read"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by location after placement, and the ECO's registers join them"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.meta", "u_core_reset.reset_n_sync"]
reason = "the core reset asserts at once and is released on clk by its reset_sync"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.meta", "u_ring_reset.reset_n_sync"]
reason = "the ring reset asserts at once and is released on ring_clk by its reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.request"]
reason = "commit request from the ring segment, taken into clk by sync_cell"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.acknowledge"]
reason = "acknowledge of an applied or refused image, taken back into ring_clk by sync_cell"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.cfg_error", "u_config.cfg_valid", "u_config.stream_error_seen", "u_ingress.frame_active"]
reason = "status levels of the core, each synchronized into ring_clk on its own for register 150"

[[crossing]]
scheme = "qualified"
from = ["u_config.update_image", "u_config.update_ok"]
reason = "the update register changes only on an accepted commit and holds while the request is up, and the core loads it only behind the synchronized request"

# ECO TARGETS
# Set from the edit list before the run: 57 registers and 642 gates from the
# patched netlist, up to twice as many cells for repair, no released cell
# moved, and about four nets for each new cell routed again.
[[goal]]
figure = "cells_added"
max = 1400

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 3000

# FAULTS
# The bench must see a blanking that starts one group late.
[[fault]]
patch = "eco/faults/blank_one_group_late.patch"
fails = "bench"
