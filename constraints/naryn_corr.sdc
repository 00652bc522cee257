# Correlator top naryn_corr (ps, fF)

# Mode
# Sign-off sets SIGNOFF_MODE to func or shift. The flow leaves it unset: scan
# then stays free, so that shift paths get hold repair at the functional periods.
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode flow
}
if {$mode ni {func shift flow}} {
    error "naryn_corr.sdc: unknown mode '$mode'"
}

if {$mode eq "shift"} {
    set core_period 10000
    set cfg_period 10000
    set smp_period 10000
    set setup_margin(core) 300
    set setup_margin(cfg) 300
    set setup_margin(smp) 300
} else {
    set core_period 1000
    set cfg_period 2000
    set smp_period 8000
    set setup_margin(core) [expr {0.03 * $core_period}]
    set setup_margin(cfg) [expr {0.03 * $cfg_period}]
    set setup_margin(smp) [expr {0.03 * $smp_period}]
}
set hold_margin 10

# Redefining a clock drops the port delays that name it, and the arrival helper
# forbids that once they have a reference pin, so a clock is only made anew
# when its period changes.
proc define_port_clock {name period} {
    if {[llength [get_clocks -quiet $name]] == 0
        || [get_property [get_clocks $name] period] != $period} {
        create_clock -name $name -period $period \
            -waveform [list 0 [expr {$period / 2}]] [get_ports $name]
    }
}

# clk_core
define_port_clock clk_core $core_period
set_clock_uncertainty -setup $setup_margin(core) [get_clocks clk_core]
set_clock_uncertainty -hold $hold_margin [get_clocks clk_core]

# clk_cfg
# The PLL divides clk_core by two with rising edges aligned. Both arrive on
# their own ports, so clk_cfg is a port clock whose waveform starts with
# clk_core's, and paths between the two are timed as synchronous.
define_port_clock clk_cfg $cfg_period
set_clock_uncertainty -setup $setup_margin(cfg) [get_clocks clk_cfg]
set_clock_uncertainty -hold $hold_margin [get_clocks clk_cfg]

# clk_smp0 to clk_smp3
foreach clock {clk_smp0 clk_smp1 clk_smp2 clk_smp3} {
    define_port_clock $clock $smp_period
    set_clock_uncertainty -setup $setup_margin(smp) [get_clocks $clock]
    set_clock_uncertainty -hold $hold_margin [get_clocks $clock]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan controls
if {$mode eq "func"} {
    # Function: scan muxes select functional data, clock gates follow their enables.
    set_case_analysis 0 [get_ports scan_en]
    # Function: no test-mode bypass is active.
    set_case_analysis 0 [get_ports scan_mode]
} elseif {$mode eq "shift"} {
    # Shift: every scan flop takes its scan input and every clock gate is open.
    set_case_analysis 1 [get_ports scan_en]
    # Shift: test-mode bypasses are active, as on the tester.
    set_case_analysis 1 [get_ports scan_mode]
} else {
    set_input_delay -clock clk_core [expr {0.5 * $core_period}] [get_ports {scan_en scan_mode}]
    # Flow only: no mode moves scan_en or the chains at the core period. They are
    # idle in function and move at 10 ns in shift, where sign-off times them, so
    # the flow repairs shift hold through the scan inputs but no setup from the
    # scan controls and chain ports.
    set_false_path -setup -from [get_ports {scan_en scan_mode scan_in*}]
    # Flow only: the chain outputs likewise move only in shift.
    set_false_path -setup -to [get_ports scan_out*]
}

# Derates
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128}]

# Drivers and loads
# Timing views are written without driving cells, which would otherwise be
# counted into every arc of the view.
if {![info exists ::timing_views] || !$::timing_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# Port budgets
# Budgets are fractions of each clock's period, 3.2 ns of 8 for the samples,
# 450 ps of 1 ns for the epoch strobe, 400 ps for the dump stream and 1 ns of
# 2 for the host. Shift keeps the fractions at its own period.
set core_reference [at_mean_arrival clk_core]
set cfg_reference [at_mean_arrival clk_cfg]

# Sample buses
foreach band {0 1 2 3} {
    set reference [at_mean_arrival clk_smp$band]
    set_input_delay {*}$reference -max [expr {0.40 * $smp_period}] [get_ports smp${band}_data[*]]
    set_input_delay {*}$reference -min 0 [get_ports smp${band}_data[*]]
}

# Epoch strobe
set_input_delay {*}$core_reference -max [expr {0.45 * $core_period}] [get_ports epoch]
set_input_delay {*}$core_reference -min 0 [get_ports epoch]

# Dump stream
set_input_delay {*}$core_reference -max [expr {0.40 * $core_period}] [get_ports dump_ready]
set_input_delay {*}$core_reference -min 0 [get_ports dump_ready]
set_output_delay {*}$core_reference -max [expr {0.40 * $core_period}] [get_ports {dump_valid dump_data[*]}]
set_output_delay {*}$core_reference -min 0 [get_ports {dump_valid dump_data[*]}]

# Host interface
set host_inputs [get_ports {s_axi_awaddr[*] s_axi_awprot[*] s_axi_awvalid s_axi_wdata[*]
    s_axi_wstrb[*] s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arprot[*] s_axi_arvalid
    s_axi_rready}]
set host_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid
    s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_input_delay {*}$cfg_reference -max [expr {0.50 * $cfg_period}] $host_inputs
set_input_delay {*}$cfg_reference -min 0 $host_inputs
set_output_delay {*}$cfg_reference -max [expr {0.50 * $cfg_period}] $host_outputs
set_output_delay {*}$cfg_reference -min 0 $host_outputs

# Partition ports
# Every partition port on clk_core is registered on both sides. The partition
# is closed with half a clk_core cycle at each port, and its timing views carry
# that half, so the top's wires and registers get the other half.

# Scan chains
# Chains 5k to 5k+3 are band k's clk_core chains and 5k+4 its clk_smp chain.
# Chains 20 and 21 are the top's clk_core chains and 22 its clk_cfg chain.
# Each chain's ports take half of its clock's period.
foreach band {0 1 2 3} {
    set reference [at_mean_arrival clk_smp$band]
    set chain [expr {5 * $band + 4}]
    set_input_delay {*}$reference -max [expr {0.5 * $smp_period}] [get_ports scan_in[$chain]]
    set_input_delay {*}$reference -min 0 [get_ports scan_in[$chain]]
    set_output_delay {*}$reference -max [expr {0.5 * $smp_period}] [get_ports scan_out[$chain]]
    set_output_delay {*}$reference -min 0 [get_ports scan_out[$chain]]
}
set core_chains {0 1 2 3 5 6 7 8 10 11 12 13 15 16 17 18 20 21}
set core_scan_in [get_ports [lmap chain $core_chains {string cat scan_in\[$chain\]}]]
set core_scan_out [get_ports [lmap chain $core_chains {string cat scan_out\[$chain\]}]]
set_input_delay {*}$core_reference -max [expr {0.5 * $core_period}] $core_scan_in
set_input_delay {*}$core_reference -min 0 $core_scan_in
set_output_delay {*}$core_reference -max [expr {0.5 * $core_period}] $core_scan_out
set_output_delay {*}$core_reference -min 0 $core_scan_out
set_input_delay {*}$cfg_reference -max [expr {0.5 * $cfg_period}] [get_ports {scan_in[22]}]
set_input_delay {*}$cfg_reference -min 0 [get_ports {scan_in[22]}]
set_output_delay {*}$cfg_reference -max [expr {0.5 * $cfg_period}] [get_ports {scan_out[22]}]
set_output_delay {*}$cfg_reference -min 0 [get_ports {scan_out[22]}]

# Resets
# The raw resets enter two-stage synchronizers of their own clocks. They are
# given a zero arrival in that clock so that the first stages count as timed.
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_input_delay -clock clk_cfg 0 [get_ports rst_cfg_n]
foreach band {0 1 2 3} {
    set_input_delay -clock clk_smp$band 0 [get_ports rst_smp${band}_n]
}
set raw_resets [get_ports {rst_core_n rst_cfg_n rst_smp0_n rst_smp1_n rst_smp2_n rst_smp3_n}]
# Raw resets are asynchronous and reach only reset synchronizers, at the top
# and inside the partitions, which release them two edges later. Their delay
# is bounded to one core period across the strip, of which the partitions use
# half, and they have no hold check.
set_max_delay -ignore_clock_latency 1000 -from $raw_resets
set_false_path -hold -from $raw_resets

# Sample-domain crossings
# clk_smp0 to clk_smp3 are unrelated to every other clock, but at this level
# they clock only the partitions' sample side. Their crossings into clk_core
# lie inside the partitions and are bounded there.
