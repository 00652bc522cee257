# Band partition corr_band (ps, fF)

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
    error "corr_band.sdc: unknown mode '$mode'"
}

if {$mode eq "shift"} {
    set core_period 10000
    set smp_period 10000
    set setup_margin(core) 300
    set setup_margin(smp) 300
} else {
    set core_period 1000
    set smp_period 8000
    set setup_margin(core) [expr {0.03 * $core_period}]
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

# clk_smp
define_port_clock clk_smp $smp_period
set_clock_uncertainty -setup $setup_margin(smp) [get_clocks clk_smp]
set_clock_uncertainty -hold $hold_margin [get_clocks clk_smp]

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
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram7_64x256}]

# Drivers and loads
# Timing views are written without driving cells, which would otherwise be
# counted into every arc of the view.
if {![info exists ::timing_views] || !$::timing_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# Ports to the top
# Both sides register these ports, so the partition and the top each take
# half of a clk_core cycle. The top's SDC counts on the same split.
set core_half [expr {0.5 * $core_period}]
set core_reference [at_mean_arrival clk_core]

set core_inputs [get_ports {epoch[*] fetch_req_ready fetch_rsp_valid fetch_rsp_data[*]
    res_ready cmd_valid cmd_write cmd_addr[*] cmd_wdata[*]}]
set_input_delay {*}$core_reference -max $core_half $core_inputs
set_input_delay {*}$core_reference -min 0 $core_inputs

set core_outputs [get_ports {fetch_req_valid fetch_req_addr[*] res_valid res_data[*] res_last
    cmd_ready cmd_rsp_valid cmd_rsp_rdata[*] cmd_rsp_err}]
set_output_delay {*}$core_reference -max $core_half $core_outputs
set_output_delay {*}$core_reference -min 0 $core_outputs

# Sample bus
# The top's budget from the RF front end is 3.2 ns of the 8 ns sample period.
# Half of the period is given to the partition and the rest covers that budget
# and the top's wire from the south edge.
set smp_reference [at_mean_arrival clk_smp]
set_input_delay {*}$smp_reference -max [expr {0.5 * $smp_period}] [get_ports {smp_data[*]}]
set_input_delay {*}$smp_reference -min 0 [get_ports {smp_data[*]}]

# Scan chains
# Chains 0 to 3 are clk_core and chain 4 is clk_smp. Each chain's ports take
# half of its clock's period, as the functional ports do.
set_input_delay {*}$core_reference -max $core_half [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$core_reference -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_output_delay {*}$core_reference -max $core_half [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core_reference -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$smp_reference -max [expr {0.5 * $smp_period}] [get_ports {scan_in[4]}]
set_input_delay {*}$smp_reference -min 0 [get_ports {scan_in[4]}]
set_output_delay {*}$smp_reference -max [expr {0.5 * $smp_period}] [get_ports {scan_out[4]}]
set_output_delay {*}$smp_reference -min 0 [get_ports {scan_out[4]}]

# Resets
# The raw resets enter two-stage synchronizers of their own clocks. They are
# given a zero arrival in that clock so that the first stages count as timed.
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_input_delay -clock clk_smp 0 [get_ports rst_smp_n]
set raw_resets [get_ports {rst_core_n rst_smp_n}]
# Raw resets are asynchronous and reach only the reset synchronizers, which
# release them two edges later. Their delay is bounded to half a core period,
# the partition's share of the reset net, and they have no hold check.
set_max_delay -ignore_clock_latency 500 -from $raw_resets
set_false_path -hold -from $raw_resets

# Sample-domain crossings
# clk_smp and clk_core are unrelated. The toggles, the ingress-running level
# and the Gray epoch number pass through two-stage synchronizers, and the epoch
# sample record is read only after the synchronized bank-full toggle. Each such
# path is bounded to one core period, well under the two synchronizer cycles
# that follow it, and has no hold check.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk_smp] -to [get_clocks clk_core]
# Unrelated clocks have no hold relation (sample to core).
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks clk_core]
# As above, core to sample.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk_core] -to [get_clocks clk_smp]
# Unrelated clocks have no hold relation (core to sample).
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_smp]
