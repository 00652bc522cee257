# Two small partitions in a row, at a period that both corners meet
create_clock -name clk -period 400 [get_ports clk]
set_propagated_clock [all_clocks]
set_input_delay -clock clk 0 [get_ports din]
set_output_delay -clock clk 0 [get_ports dout]
