# Maunder-GEMV derivative on 256x128 SRAMs, sign-off limits from the
# specification

kind = "block"
kit  = "asap7"

# Same function and lane count as the 941 ps block; the bar is twice the
# 20,000 cells of the first synthesis
cells = 40000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Each SRAM taken as accessing in every cycle for static drop: the
# specification's 5 mW for a 64-bit SRAM, for each 64 bits of the word
[power]
macro_mw.fakeram_256x128 = 10.0

# Core clock, functional mode
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.941
uncertainty_ns = [0.008, 0.028]

# Scan shift
[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

# Weight port, west edge, next to the memory fabric
[[timing.port]]
name      = ["wgt_*"]
modes     = ["func"]
input_ns  = [0.0, 0.375]
output_ns = [0.0, 0.375]
load_ff   = 4.0

# Activation and configuration port, east edge
[[timing.port]]
name      = ["act_*"]
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]
load_ff   = 10.0

# Result port, east edge
[[timing.port]]
name      = ["res_*"]
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]
load_ff   = 10.0

# Reset, east edge
[[timing.port]]
name      = ["rst_n"]
modes     = ["func"]
input_ns  = [0.0, 0.420]

# Scan ports in functional mode, east edge
[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]

# Every port in scan shift: 30% of the shift period each way
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Drivers and loads of every port, clock included
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Sustained throughput of the workload run, eight lanes
[[goal]]
figure = "bench_nonzeros_per_cycle"
min    = 60.0

# Outline of releases 1.0 to 1.3, 121.554 um by 156.600 um, so that the
# derivative is a drop-in replacement
[[goal]]
figure = "die_area_um2"
min    = 19034.0
max    = 19036.0
