# ============================================================================
# maunder_gemv.toml  Sign-off configuration of the block
# ============================================================================

include = "signoff/maunder_gemv.limits.toml"
design  = "design.json"

[files]
synth = "build/maunder_gemv/1_synth.v"
def   = "build/maunder_gemv/6_final.def"
gds   = "build/maunder_gemv/6_final.gds"

[[macro]]
name  = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# Scan chains are stitched after placement
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after global placement"
