# Written by make from the routed layout of release 1.3
# (eco/handshake_reset_spares.tcl); not edited by hand.
#
# Each handshake output register loads its old data AND rst_n, from spare
# gates only: a buffer of rst_n, then for each register a NAND2 of its data
# and that buffer's output, and an INV.

# rst_n: input2132, spare_c06_buf (7.1 um from the input buffer)
net rst_n_hold
connect spare_c06_buf A net2132
connect spare_c06_buf Y rst_n_hold

# wgt_tready: weights.wgt_tready$_DFF_P_, spare_c02_nand2_0, spare_c02_inv_0 (11.0 um from the register, 21.5 um of added wire)
net wgt_tready_reset_gate
net wgt_tready_reset_hold
connect spare_c02_nand2_0 A _21100_
connect spare_c02_nand2_0 B rst_n_hold
connect spare_c02_nand2_0 Y wgt_tready_reset_gate
connect spare_c02_inv_0 A wgt_tready_reset_gate
connect spare_c02_inv_0 Y wgt_tready_reset_hold
connect weights.wgt_tready$_DFF_P_ D wgt_tready_reset_hold

# act_tready: activations.act_tready$_DFF_P_, spare_c07_nand2_0, spare_c07_inv_0 (6.1 um from the register, 12.2 um of added wire)
net act_tready_reset_gate
net act_tready_reset_hold
connect spare_c07_nand2_0 A _21097_
connect spare_c07_nand2_0 B rst_n_hold
connect spare_c07_nand2_0 Y act_tready_reset_gate
connect spare_c07_inv_0 A act_tready_reset_gate
connect spare_c07_inv_0 Y act_tready_reset_hold
connect activations.act_tready$_DFF_P_ D act_tready_reset_hold

# res_tvalid: drain.res_tvalid$_DFF_P_, spare_c15_nand2_0, spare_c15_inv_0 (26.1 um from the register, 51.9 um of added wire)
net res_tvalid_reset_gate
net res_tvalid_reset_hold
connect spare_c15_nand2_0 A _21066_
connect spare_c15_nand2_0 B rst_n_hold
connect spare_c15_nand2_0 Y res_tvalid_reset_gate
connect spare_c15_inv_0 A res_tvalid_reset_gate
connect spare_c15_inv_0 Y res_tvalid_reset_hold
connect drain.res_tvalid$_DFF_P_ D res_tvalid_reset_hold

# res_tlast: drain.res_tlast$_DFF_P_, spare_c15_nand2_1, spare_c15_inv_1 (27.7 um from the register, 53.7 um of added wire)
net res_tlast_reset_gate
net res_tlast_reset_hold
connect spare_c15_nand2_1 A _21108_
connect spare_c15_nand2_1 B rst_n_hold
connect spare_c15_nand2_1 Y res_tlast_reset_gate
connect spare_c15_inv_1 A res_tlast_reset_gate
connect spare_c15_inv_1 Y res_tlast_reset_hold
connect drain.res_tlast$_DFF_P_ D res_tlast_reset_hold
