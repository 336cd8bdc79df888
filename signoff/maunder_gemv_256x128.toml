# ============================================================================
# maunder_gemv_256x128.toml  Sign-off of the derivative on 256x128 SRAMs
# ============================================================================

include = ["signoff/maunder_gemv_256x128.limits.toml", "signoff/bumps.toml"]
name    = "maunder_gemv_256x128"
design  = "build/release_3_0/design.json"

# Layout of release 3.0, its patched sources, and release 1.1's final layout
[vars]
results  = "build/release_3_0/maunder_gemv"
source   = "build/release_3_0/source"
released = "build/release_1_1/maunder_gemv"

[files]
synth = "$results/1_synth.v"
def   = "$results/6_final.def"
gds   = "$results/6_final.gds"

# Full-load window of the workload run, bubble-free on both streams
[power]
workload = "test=workload"
from_ns  = "full_start_ns"
to_ns    = "full_end_ns"

# The 256x128 model fills the bench's access record, whose package the 256x64
# model holds
[[macro]]
name  = "fakeram_256x128"
model = ["tb/fakeram_256x64.sv", "tb/fakeram_256x128.sv"]

# Release 1.1's final layout, the frozen table's start, holds 256x64 SRAMs,
# whose abstract the check needs to read it; this design has none.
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

# Drop-in footprint: the ports, their pins and order, the outline and the top
# of the grid are those of release 1.1's final layout.
[frozen]
start  = "$released/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
layers = ["M8", "V8", "M9"]
reason = "release 3.0 replaces releases 1.1 to 1.3 in the chip's floorplan without a change there"

# Standard-cell power and cell area no larger than release 1.3's bars, the
# setup slack that power recovery keeps as its floor, and SRAM power (the
# limits' 10 mW for each 256x128 and the kit's typical view, an estimate)
# against release 1.3's 46.88 mW (run r21)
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

[[goal]]
figure = "macro_power_mw"
max    = 43.6

# Lanes with every pattern of the extremes at a nonzero scale, and the weight
# beats taken under a full drain; not counted by a release run
[[extra_bench]]
top      = "lane_extremes_tb"
files    = ["tb/fakeram_256x64.sv", "tb/fakeram_256x128.sv", "model/gemv_model.sv", "tests/lane_extremes_tb.sv"]
plusargs = ["+seed=1", "+seed=2", "+test=held +held_beats=29 +seed=1"]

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

# Hand-off views of release 3.0, kept under version control beside the other
# releases', held equal to a rebuild

[[rebuilt]]
committed = "views/maunder_gemv_256x128.lef"
built     = "$results/views/maunder_gemv.lef"

[[rebuilt]]
committed = "views/maunder_gemv_256x128_SS.lib"
built     = "$results/views/maunder_gemv_SS.lib"

[[rebuilt]]
committed = "views/maunder_gemv_256x128_FF.lib"
built     = "$results/views/maunder_gemv_FF.lib"

[[rebuilt]]
committed = "views/maunder_gemv_256x128_func.sdc"
built     = "$results/views/maunder_gemv_func.sdc"

[[rebuilt]]
committed = "views/maunder_gemv_256x128_shift.sdc"
built     = "$results/views/maunder_gemv_shift.sdc"
