rtl/epoch_dist.sv
rtl/history_writer.sv
rtl/history_bank.sv
rtl/clock_gate.sv
macros/fakeram_256x128.sv
tests/epoch_history/epoch_history_tb.sv
