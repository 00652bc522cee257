# Partition crossings for a flat reading of the top with its partitions
#
# Read after naryn_corr.sdc only where both levels are timed as one netlist.
# The top's own constraints never see these paths, since they lie inside the
# partitions, and corr_band.sdc bounds them there. Each band gets the same
# bound as in corr_band.sdc for its own sample clock.

foreach band {0 1 2 3} {
    # Sample to core: one core period, no hold relation
    set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk_smp$band] -to [get_clocks clk_core]
    set_false_path -hold -from [get_clocks clk_smp$band] -to [get_clocks clk_core]

    # Core to sample: the same
    set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk_core] -to [get_clocks clk_smp$band]
    set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_smp$band]
}
