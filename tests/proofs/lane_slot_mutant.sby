[tasks]
proof
control

[options]
mode prove
# The control first differs 8 cycles after reset, so the base case must cover 9 steps
depth 9

[engines]
smtbmc z3

[script]
# The SystemVerilog frontend resolves the miter's references into both lanes
read_slang --top lane_slot_miter ptd_lane.v ptd_lane_mutant.v lane_slot_miter.sv
prep -top lane_slot_miter

[files]
build/1ghz/proofs/slot_mutant/ptd_lane.v
proof: ptd_lane_mutant.v build/1ghz/proofs/slot_mutant/ptd_lane_mutant.v
control: ptd_lane_mutant.v build/1ghz/proofs/slot_mutant/ptd_lane_control.v
tests/proofs/lane_slot_miter.sv
