[options]
mode prove
depth 4

[engines]
smtbmc --keep-going yices

[script]
read_slang --threads 1 --top band_regs_props band_regs.sv band_regs_props.sv
prep -top band_regs_props

[files]
band_regs.sv $BAND_REGS_RTL
band_regs_props.sv
