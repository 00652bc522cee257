# The two small partitions on a clock named as the design's core clock
create_clock -name clk_core -period 1000 [get_ports clk]
set_propagated_clock [all_clocks]
set_input_delay -clock clk_core 0 [get_ports din]
set_output_delay -clock clk_core 0 [get_ports dout]
