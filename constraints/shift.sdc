# ------------------------------------------------------------------------------
# shift.sdc    Scan shift mode at 100 MHz
# ------------------------------------------------------------------------------

# ---- Shift clock --------------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ---- Mode ---------------------------------------------------------------------

# Scan enable is held high for the whole shift, so every flip-flop loads from
# its chain and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# ---- Output loads -------------------------------------------------------------

set_load 10 [all_outputs]

source [file join [file dirname [info script]] common.sdc]

set outside [at_mean_arrival clk]

# ---- Every port ---------------------------------------------------------------

set shift_inputs [all_inputs -no_clocks]
set_input_delay  {*}$outside -max 3000 $shift_inputs
set_input_delay  {*}$outside -min 0    $shift_inputs
set_output_delay {*}$outside -max 3000 [all_outputs]
set_output_delay {*}$outside -min 0    [all_outputs]
