# ============================================================================
# maunder_gemv_release_1_1.toml  Sign-off of the scan_out gate ECO
# ============================================================================

include = ["signoff/maunder_gemv.limits.toml", "signoff/bumps.toml"]
name    = "maunder_gemv-1.1"
design  = "design.json"

# Layout of the ECO, its patched sources, and release 1.0's build
[vars]
results  = "build/release_1_1/maunder_gemv"
source   = "build/release_1_1/source"
released = "build/maunder_gemv"

# The RTL is release 1.0's, so its synthesized netlist stands
[files]
synth = "$released/1_synth.v"
def   = "$results/6_final.def"
gds   = "$results/6_final.gds"

# Full-load window of the workload run, bubble-free on both streams
[power]
workload = "test=workload"
from_ns  = "full_start_ns"
to_ns    = "full_end_ns"

[[macro]]
name  = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

# Functional mode sets the path from scan_en through the scan_out gates false;
# scan_en keeps its budget to the scan flip-flops and the clock gates' test
# enables
[[mode]]
name = "func"
sdc  = ["$source/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["$source/constraints/shift.sdc"]

# Scan chains are stitched after placement. scan_out is gated by scan_en, so
# with scan_en low it is compared with the RTL's 0.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*"]
stage  = "layout"
reason = "scan chains are stitched by location after global placement"

# Metal-only change of the release 1.0 layout: the cells, their places, the
# clock tree, the ports and pins and every layer above M6 are as released.
[frozen]
start  = "$released/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V6", "M7", "V7", "M8", "V8", "M9", "V9"]
reason = "the scan_out gate is built from spare gates, with wires on M1 to M6 only"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# The eight port nets, the four clusters' tie nets and the sixteen new nets
# are routed again, and four scan_en nets gain pins.
[[goal]]
figure = "nets_rerouted"
min    = 32
max    = 32

# Reserved byte of every weight segment
[[allow]]
what   = "unread_input"
names  = ["wgt_tdata[56]", "wgt_tdata[57]", "wgt_tdata[58]", "wgt_tdata[59]", "wgt_tdata[60]",
          "wgt_tdata[61]", "wgt_tdata[62]", "wgt_tdata[63]", "wgt_tdata[120]", "wgt_tdata[121]",
          "wgt_tdata[122]", "wgt_tdata[123]", "wgt_tdata[124]", "wgt_tdata[125]", "wgt_tdata[126]",
          "wgt_tdata[127]", "wgt_tdata[184]", "wgt_tdata[185]", "wgt_tdata[186]", "wgt_tdata[187]",
          "wgt_tdata[188]", "wgt_tdata[189]", "wgt_tdata[190]", "wgt_tdata[191]", "wgt_tdata[248]",
          "wgt_tdata[249]", "wgt_tdata[250]", "wgt_tdata[251]", "wgt_tdata[252]", "wgt_tdata[253]",
          "wgt_tdata[254]", "wgt_tdata[255]", "wgt_tdata[312]", "wgt_tdata[313]", "wgt_tdata[314]",
          "wgt_tdata[315]", "wgt_tdata[316]", "wgt_tdata[317]", "wgt_tdata[318]", "wgt_tdata[319]",
          "wgt_tdata[376]", "wgt_tdata[377]", "wgt_tdata[378]", "wgt_tdata[379]", "wgt_tdata[380]",
          "wgt_tdata[381]", "wgt_tdata[382]", "wgt_tdata[383]", "wgt_tdata[440]", "wgt_tdata[441]",
          "wgt_tdata[442]", "wgt_tdata[443]", "wgt_tdata[444]", "wgt_tdata[445]", "wgt_tdata[446]",
          "wgt_tdata[447]", "wgt_tdata[504]", "wgt_tdata[505]", "wgt_tdata[506]", "wgt_tdata[507]",
          "wgt_tdata[508]", "wgt_tdata[509]", "wgt_tdata[510]", "wgt_tdata[511]"]
reason = "bits 63..56 of each weight segment are reserved and ignored"

# Hand-off views of release 1.1, kept under version control, held equal to a rebuild

[[rebuilt]]
committed = "views/maunder_gemv.lef"
built     = "$results/views/maunder_gemv.lef"

[[rebuilt]]
committed = "views/maunder_gemv_SS.lib"
built     = "$results/views/maunder_gemv_SS.lib"

[[rebuilt]]
committed = "views/maunder_gemv_FF.lib"
built     = "$results/views/maunder_gemv_FF.lib"

[[rebuilt]]
committed = "views/maunder_gemv_func.sdc"
built     = "$results/views/maunder_gemv_func.sdc"

[[rebuilt]]
committed = "views/maunder_gemv_shift.sdc"
built     = "$results/views/maunder_gemv_shift.sdc"
