[tasks]
prove
cover

[options]
prove: mode prove
prove: depth 4
cover: mode cover
cover: depth 60
multiclock on
timeout 900

[engines]
smtbmc yices

[script]
read_verilog -formal step_clock.v
read_slang --extern-modules --top packer_equiv row_packer.sv row_packer_mutant.sv clock_gate_model.sv packer_equiv.sv
prep -top packer_equiv
setundef -zero -init

[files]
step_clock.v
row_packer.sv
row_packer_mutant.sv
clock_gate_model.sv
packer_equiv.sv
