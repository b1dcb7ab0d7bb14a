include = "signoff/arbutus_dsc_lp.limits.toml"
design = "build/lp/design.json"

# The layout is the final one. A power estimate of an earlier stage names
# that stage's DEF (-D layout=7_grt).
[vars]
layout = "final"

[files]
synth = "build/lp/synth/arbutus_dsc.v"
def = "build/lp/flow/$layout.def"
gds = "build/lp/flow/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/arbutus_dsc.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/arbutus_dsc.sdc"]

# RELEASED OUTLINE
# The low-power version drops into the same spot of the chip as release 1.1,
# so its die, core, pin shapes and pin order are those of release 1.1's final
# layout. Placement and netlist are new.
[frozen]
start = "build/eco/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the low-power version is a new layout of release 1.1's function in release 1.1's outline and pins"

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

# POWER
# At least 20% below release 1.1's 66.19 mW at the typical corner on the
# workload run (r21)
[[goal]]
figure = "power_mw"
max = 52.9

# FAULTS
# The bench must see a blanking that starts one group late.
[[fault]]
patch = "eco/faults/lp_blank_one_group_late.patch"
fails = "bench"
