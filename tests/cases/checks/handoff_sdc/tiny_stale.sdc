# As tiny.sdc, with the hold budget of dout 4.9 ps tighter
create_clock -name clk -period 500 -waveform {0 250} [get_ports {clk}]
set_clock_uncertainty -setup 12.0 [get_clocks {clk}]
set_clock_uncertainty -hold 10 [get_clocks {clk}]
set_propagated_clock [get_clocks {clk}]

set_input_delay -clock clk -reference_pin [get_pins {r3/CLK}] -max 250.0 [get_ports {din}]
set_input_delay -clock clk -reference_pin [get_pins {r3/CLK}] -min 0 [get_ports {din}]
set_output_delay -clock clk -reference_pin [get_pins {r3/CLK}] -max 250.0 [get_ports {dout}]
set_output_delay -clock clk -reference_pin [get_pins {r3/CLK}] -min -37.9 [get_ports {dout}]
