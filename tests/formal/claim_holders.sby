[tasks]
prove
bad

[options]
prove: mode prove
prove: depth 8
bad: mode bmc
bad: depth 20

[engines]
smtbmc yices

[script]
prove: read_slang -DFORMAL wtm_pkg.sv wtm_parser.sv wtm_clock_gate.sv gate_cell.sv claim_holders.sv --top claim_holders
bad: read_slang -DFORMAL -DBAD_CASE wtm_pkg.sv wtm_parser.sv wtm_clock_gate.sv gate_cell.sv claim_holders.sv --top claim_holders
prep -top claim_holders
async2sync

[files]
claim_holders.sv
gate_cell.sv
wtm_pkg.sv
wtm_parser.sv
wtm_clock_gate.sv
