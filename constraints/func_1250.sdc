# ------------------------------------------------------------------------------
# func_1250.sdc    Functional mode of the 1,250 MHz grade
# ------------------------------------------------------------------------------

# ---- Core clock ---------------------------------------------------------------

create_clock -name clk -period 800 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ---- Output loads -------------------------------------------------------------

set_load 4  [get_ports wgt_tready]
set_load 10 [get_ports {act_tready res_tdata[*] res_tlast res_tvalid scan_out[*]}]

source [file join [file dirname [info script]] common.sdc]

# Port delays count from the mean clock arrival at the registers once the tree
# is built; before that the procedure gives the clock alone.
set outside [at_mean_arrival clk]

# ---- Weight port, west edge ---------------------------------------------------

set weight_inputs  [get_ports {wgt_tdata[*] wgt_tuser wgt_tvalid}]
set weight_outputs [get_ports wgt_tready]
set_input_delay  {*}$outside -max 375 $weight_inputs
set_input_delay  {*}$outside -min 0   $weight_inputs
set_output_delay {*}$outside -max 375 $weight_outputs
set_output_delay {*}$outside -min 0   $weight_outputs

# ---- Activation and configuration port, east edge -----------------------------

set activation_inputs  [get_ports {act_tdata[*] act_tuser act_tlast act_tvalid}]
set activation_outputs [get_ports act_tready]
set_input_delay  {*}$outside -max 470 $activation_inputs
set_input_delay  {*}$outside -min 0   $activation_inputs
set_output_delay {*}$outside -max 470 $activation_outputs
set_output_delay {*}$outside -min 0   $activation_outputs

# ---- Result port, east edge ---------------------------------------------------

set result_inputs  [get_ports res_tready]
set result_outputs [get_ports {res_tdata[*] res_tlast res_tvalid}]
set_input_delay  {*}$outside -max 470 $result_inputs
set_input_delay  {*}$outside -min 0   $result_inputs
set_output_delay {*}$outside -max 470 $result_outputs
set_output_delay {*}$outside -min 0   $result_outputs

# ---- Reset, east edge ---------------------------------------------------------

set_input_delay  {*}$outside -max 420 [get_ports rst_n]
set_input_delay  {*}$outside -min 0   [get_ports rst_n]

# ---- Scan ports, east edge ----------------------------------------------------

set scan_inputs  [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay  {*}$outside -max 470 $scan_inputs
set_input_delay  {*}$outside -min 0   $scan_inputs
set_output_delay {*}$outside -max 470 $scan_outputs
set_output_delay {*}$outside -min 0   $scan_outputs

# scan_en is held low in functional mode, so the path from it through the
# scan_out gates to scan_out never switches there, and the two port budgets
# leave it no time. Its other paths, to the scan flip-flops and the clock
# gates' test enables, keep their budget.
set_false_path -from [get_ports scan_en] -to $scan_outputs
