# Written by make eco-changes (eco/release_1_1/spares.tcl) from the
# release 1.0 routed layout; not edited by hand.
#
# scan_out[c] = end of chain c AND scan_en, from spare gates only.

# scan_out[0]: output2321, spare_c05_nand2_0, spare_c05_inv_0 (18.1 um from the port buffer)
net scan_chain_end_0
net scan_out_gate_0
connect output2321 Y scan_chain_end_0
connect spare_c05_nand2_0 A scan_chain_end_0
connect spare_c05_nand2_0 B net2655
connect spare_c05_nand2_0 Y scan_out_gate_0
connect spare_c05_inv_0 A scan_out_gate_0
connect spare_c05_inv_0 Y scan_out[0]

# scan_out[1]: output2322, spare_c05_nand2_1, spare_c05_inv_1 (18.3 um from the port buffer)
net scan_chain_end_1
net scan_out_gate_1
connect output2322 Y scan_chain_end_1
connect spare_c05_nand2_1 A scan_chain_end_1
connect spare_c05_nand2_1 B net2655
connect spare_c05_nand2_1 Y scan_out_gate_1
connect spare_c05_inv_1 A scan_out_gate_1
connect spare_c05_inv_1 Y scan_out[1]

# scan_out[2]: output2323, spare_c15_nand2_0, spare_c15_inv_0 (33.6 um from the port buffer)
net scan_chain_end_2
net scan_out_gate_2
connect output2323 Y scan_chain_end_2
connect spare_c15_nand2_0 A scan_chain_end_2
connect spare_c15_nand2_0 B net2646
connect spare_c15_nand2_0 Y scan_out_gate_2
connect spare_c15_inv_0 A scan_out_gate_2
connect spare_c15_inv_0 Y scan_out[2]

# scan_out[3]: output2324, spare_c15_nand2_1, spare_c15_inv_1 (33.8 um from the port buffer)
net scan_chain_end_3
net scan_out_gate_3
connect output2324 Y scan_chain_end_3
connect spare_c15_nand2_1 A scan_chain_end_3
connect spare_c15_nand2_1 B net2646
connect spare_c15_nand2_1 Y scan_out_gate_3
connect spare_c15_inv_1 A scan_out_gate_3
connect spare_c15_inv_1 Y scan_out[3]

# scan_out[4]: output2325, spare_c06_nand2_0, spare_c06_inv_0 (52.7 um from the port buffer)
net scan_chain_end_4
net scan_out_gate_4
connect output2325 Y scan_chain_end_4
connect spare_c06_nand2_0 A scan_chain_end_4
connect spare_c06_nand2_0 B net2664
connect spare_c06_nand2_0 Y scan_out_gate_4
connect spare_c06_inv_0 A scan_out_gate_4
connect spare_c06_inv_0 Y scan_out[4]

# scan_out[5]: output2326, spare_c06_nand2_1, spare_c06_inv_1 (52.9 um from the port buffer)
net scan_chain_end_5
net scan_out_gate_5
connect output2326 Y scan_chain_end_5
connect spare_c06_nand2_1 A scan_chain_end_5
connect spare_c06_nand2_1 B net2664
connect spare_c06_nand2_1 Y scan_out_gate_5
connect spare_c06_inv_1 A scan_out_gate_5
connect spare_c06_inv_1 Y scan_out[5]

# scan_out[6]: output2327, spare_c14_nand2_0, spare_c14_inv_0 (59.0 um from the port buffer)
net scan_chain_end_6
net scan_out_gate_6
connect output2327 Y scan_chain_end_6
connect spare_c14_nand2_0 A scan_chain_end_6
connect spare_c14_nand2_0 B net2650
connect spare_c14_nand2_0 Y scan_out_gate_6
connect spare_c14_inv_0 A scan_out_gate_6
connect spare_c14_inv_0 Y scan_out[6]

# scan_out[7]: output2328, spare_c14_nand2_1, spare_c14_inv_1 (58.9 um from the port buffer)
net scan_chain_end_7
net scan_out_gate_7
connect output2328 Y scan_chain_end_7
connect spare_c14_nand2_1 A scan_chain_end_7
connect spare_c14_nand2_1 B net2650
connect spare_c14_nand2_1 Y scan_out_gate_7
connect spare_c14_inv_1 A scan_out_gate_7
connect spare_c14_inv_1 Y scan_out[7]
