# As top.sdc, with the period cut to 250 ps in func, so that setup fails at the slow corner
if {$::SIGNOFF_MODE eq "func"} { set period 250 } else { set period 400 }
create_clock -name clk -period $period [get_ports clk]
set_propagated_clock [all_clocks]
set_input_delay -clock clk 0 [get_ports din]
set_output_delay -clock clk 0 [get_ports dout]
