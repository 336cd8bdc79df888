# ------------------------------------------------------------------------------
# release_1_3_repair.tcl    Router settings of release 1.3's layout
# ------------------------------------------------------------------------------

# Repairs price the power of random inputs, so that sizing and buffering pick
# the cheaper of two cells that meet timing.
proc price_power {} {
    set_power_test -vectorless
}

# Hold repair pads only the ends that miss the margin. By default it also
# pads ends that meet it narrowly, which took 693 delay cells in release
# 1.2's route stage, where 12 ends missed.
proc hold_repair_options {} {
    return {-hold_missed_only}
}

# Evens out the tree after its leaves were made smaller, within the skew
# limit and to the slew aim at the registers
proc even_clock_tree {max_skew max_slew} {
    repair_clock_tree -max_skew $max_skew -max_slew $max_slew
}
