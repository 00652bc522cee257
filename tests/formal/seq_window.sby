[options]
mode prove
depth 12

[engines]
smtbmc yices

[script]
read_slang --threads 1 --top seq_window_props chan_sequencer.sv seq_window_props.sv
prep -top seq_window_props

[files]
chan_sequencer.sv $SEQUENCER_RTL
seq_window_props.sv
