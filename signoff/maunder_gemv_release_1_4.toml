# ============================================================================
# maunder_gemv_release_1_4.toml  Sign-off of release 1.4, the handshake reset ECO
# ============================================================================

include = ["signoff/maunder_gemv.limits.toml", "signoff/bumps.toml"]
name    = "maunder_gemv-1.4"
design  = "build/release_1_4/design.json"

# Layout of the ECO, its patched sources, the resynthesized netlist of its
# RTL, and release 1.3's layout
[vars]
results  = "build/release_1_4/maunder_gemv"
source   = "build/release_1_4/source"
resynth  = "build/release_1_4/resynth"
released = "build/release_1_3/maunder_gemv"

[files]
synth = "$resynth/1_synth.v"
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

# Metal-only change of release 1.3's layout: its cells, their places, the
# clock tree, the ports and pins and the grid's layers are as released.
[frozen]
start  = "$released/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M8", "V8", "M9"]
reason = "the handshake reset hold is built from spare gates, with wires on M1 to M7 only"

# Standard-cell power of the full-load window, 4% below release 1.2's
# 19.74 mW (run r19), a cell area no larger than release 1.2's, and the
# setup slack that power recovery keeps as its floor
[[goal]]
figure = "stdcell_power_mw"
value  = "power_mw - macro_power_mw"
max    = 18.95

[[goal]]
figure = "cell_area_um2"
max    = 3861.3

[[goal]]
figure = "setup_slack_func_SS_ns"
min    = 0.010

# The change takes spare gates alone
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

# The four data nets, the nine new nets, the buffered rst_n net, which gains
# the spare buffer, and the tie nets of the clusters used (c02, c06, c07 and c15) are
# routed again.
[[goal]]
figure = "nets_rerouted"
min    = 18
max    = 18

# Lanes with every pattern of the extremes at a nonzero scale, and the weight
# beats taken under a full drain; not counted by a release run
[[extra_bench]]
top      = "lane_extremes_tb"
files    = ["tb/fakeram_256x64.sv", "model/gemv_model.sv", "tests/lane_extremes_tb.sv"]
plusargs = ["+seed=1", "+seed=2", "+test=held +held_beats=29 +seed=1", "+test=reset_last +seed=1", "+test=reset_last +seed=2"]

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

# Hand-off views of release 1.4, kept under version control beside the other
# releases', held equal to a rebuild

[[rebuilt]]
committed = "views/maunder_gemv_1_4.lef"
built     = "$results/views/maunder_gemv.lef"

[[rebuilt]]
committed = "views/maunder_gemv_1_4_SS.lib"
built     = "$results/views/maunder_gemv_SS.lib"

[[rebuilt]]
committed = "views/maunder_gemv_1_4_FF.lib"
built     = "$results/views/maunder_gemv_FF.lib"

[[rebuilt]]
committed = "views/maunder_gemv_1_4_func.sdc"
built     = "$results/views/maunder_gemv_func.sdc"

[[rebuilt]]
committed = "views/maunder_gemv_1_4_shift.sdc"
built     = "$results/views/maunder_gemv_shift.sdc"
