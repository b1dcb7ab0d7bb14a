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
    "_079578_",
    "_079579_",
    "_081093_",
    "_081094_",
    "_081872_",
    "_081873_",
    "_082533_",
    "_082534_",
    "_083258_",
    "_083259_",
    "_083824_",
    "_083825_",
    "_084272_",
    "_084273_",
    "_084537_",
    "_084538_",
    "_085054_",
    "_085055_",
    "_086653_",
    "_086654_",
    "_087188_",
    "_087189_",
    "_087675_",
    "_087676_",
    "_088088_",
    "_088089_",
    "_089046_",
    "_089047_",
    "_089225_",
    "_089226_",
    "_090231_",
    "_090232_",
    "_090931_",
    "_090932_",
    "_091692_",
    "_091693_",
    "_093081_",
    "_093082_",
    "_093993_",
    "_093994_",
    "_093999_",
    "_094001_",
    "_094059_",
    "_094060_",
    "_094348_",
    "_094349_",
    "_094712_",
    "_094713_",
    "_095636_",
    "_095637_",
    "_095638_",
    "_096506_",
    "_096507_",
    "_096508_",
    "_097026_",
    "_097027_",
    "_097125_",
    "_097126_",
    "_098219_",
    "_098223_",
    "_098224_",
    "_098430_",
    "_098431_",
    "_099095_",
    "_099096_",
    "_116811_",
    "_116812_",
    "_116813_",
    "_116814_",
    "_116815_",
    "_116816_",
    "_116817_",
    "_116818_",
    "_116819_",
    "_116820_",
    "_116821_",
    "_116822_",
    "_116824_",
    "_116825_",
    "_116826_",
    "_116827_",
    "_116828_",
    "_116829_",
    "_116830_",
    "_116831_",
    "_116832_",
    "_116833_",
    "_116834_",
    "_116835_",
    "_116836_",
    "_116838_",
    "_116839_",
    "_116840_",
    "_116841_",
    "_116842_",
    "_116843_",
    "_116844_",
    "_116845_",
    "_116846_",
    "_116847_",
    "_116848_",
    "_116849_",
    "_116850_",
    "_116851_",
    "_116852_",
    "_116853_",
    "_116854_",
    "_116855_",
    "_116856_",
    "_116857_",
    "_116858_",
    "_116859_",
    "_116860_",
    "_116861_",
    "_116862_",
    "_116863_",
    "_116864_",
    "_116865_",
    "_116866_",
    "_116867_",
    "_116868_",
    "_116869_",
    "_116870_",
    "_116871_",
    "_116872_",
    "_116873_",
    "_116874_",
    "_116875_",
    "_116876_",
    "_116877_",
    "_119502_",
    "_119503_",
    "_119504_",
    "_119505_",
    "_119506_",
    "_119507_",
    "_119508_",
    "_119509_",
    "_119510_",
    "_119511_",
    "_119512_",
    "_119513_",
    "_119514_",
    "_120864_",
    "_120865_",
    "_120866_",
    "_121692_",
    "_121693_",
    "_121694_",
    "_121695_",
    "_121696_",
    "_121697_",
    "_121698_",
    "_121699_",
    "_121700_",
    "_121701_",
    "_121702_",
    "_121703_",
    "_121704_",
    "_121705_",
    "_121706_",
    "_121707_",
    "_121708_",
    "_121709_",
    "_121710_",
    "_121711_",
    "_121712_",
    "_121713_",
    "_121714_",
    "_121715_",
    "_121716_",
    "_121717_",
    "_121718_",
    "_121719_",
    "_121720_",
    "_121721_",
    "_121722_",
    "_121723_",
    "_121724_",
    "_121725_",
    "_121726_",
    "_121727_",
    "_121728_",
    "_121729_",
    "_121730_",
    "_121731_",
    "_121732_",
    "_121733_",
    "_121734_",
    "_121735_",
    "_121736_",
    "_121737_",
    "_121738_",
    "_121739_",
    "_121740_",
    "_121741_",
    "_121742_",
    "_121743_",
    "_121744_",
    "_121745_",
    "_121746_",
    "_121747_",
    "_121748_",
    "_121749_",
    "_121750_",
    "_121751_",
    "_121752_",
    "_121753_",
    "_121754_",
    "_121755_",
    "_121756_",
    "_121757_",
    "_121758_",
    "_121759_",
    "_121760_",
    "_121761_",
    "_121762_",
    "_121763_",
    "_121764_",
    "_121765_",
    "_121766_",
    "_121767_",
    "_121768_",
    "_121769_",
    "_121770_",
    "_121771_",
    "_121772_",
    "_121773_",
    "_121774_",
    "_121775_",
    "_121776_",
    "_121777_",
    "_121778_",
    "_121779_",
    "_121780_",
    "_121781_",
    "_121782_",
    "_121783_",
    "_121784_",
    "_121785_",
    "_121786_",
    "_121787_",
    "_121788_",
    "_121789_",
    "_121790_",
    "_121791_",
    "_121792_",
    "_121793_",
    "_121794_",
    "_121795_",
    "_121796_",
    "_121797_",
    "_121798_",
    "_121799_",
    "_121800_",
    "_121801_",
    "_121802_",
    "_121803_",
    "_121804_",
    "_121805_",
    "_121806_",
    "_121807_",
    "_121808_",
    "_121809_",
    "_121810_",
    "_121811_",
    "_121812_",
    "_121892_",
    "_121893_",
    "_121894_",
    "_121895_",
    "_121896_",
    "_121897_",
    "_121898_",
    "_121899_",
    "_121900_",
    "_121901_",
    "_121902_",
    "_121903_",
    "_121904_",
    "_121905_",
    "_121906_",
    "_121907_",
    "_121908_",
    "_121909_",
    "_121910_",
    "_121911_",
    "_121912_",
    "_121913_",
    "_121914_",
    "_121915_",
    "_121916_",
    "_121917_",
    "_121918_",
    "_121919_",
    "_121920_",
    "_121921_",
    "_121922_",
    "_121923_",
    "_121924_",
    "_121925_",
    "_121926_",
    "_121927_",
    "_121928_",
    "_121929_",
    "_121930_",
    "_121931_",
    "_121932_",
    "_121933_",
    "_121934_",
    "hold7236",
    "hold7245",
    "hold7253",
    "hold7259",
    "hold7641",
    "hold7666",
    "hold7669",
    "hold7683",
    "rebuffer1602",
    "rebuffer1603",
    "rebuffer1604",
    "rebuffer1605",
    "rebuffer1606",
    "rebuffer1607",
    "rebuffer1608",
    "rebuffer1609",
    "rebuffer1610",
    "rebuffer1611",
    "rebuffer1612",
    "rebuffer1613",
    "rebuffer1614",
    "rebuffer1615",
    "rebuffer1616",
    "rebuffer1617",
    "rebuffer1618",
    "rebuffer5111",
    "rebuffer5112",
    "rebuffer5113",
    "rebuffer5114",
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
