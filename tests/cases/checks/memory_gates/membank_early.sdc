# As membank.sdc, with the write enable changing 200 ps before the sample edge
create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_smp -period 8000 [get_ports clk_smp]
set_propagated_clock [all_clocks]
set_input_delay -clock clk_core 200 [get_ports rd_en]
set_input_delay -clock clk_smp -max 200 [get_ports wr_en]
set_input_delay -clock clk_smp -min -200 [get_ports wr_en]
set_output_delay -clock clk_core 0 [get_ports dout]
set_case_analysis 0 [get_ports scan_en]
