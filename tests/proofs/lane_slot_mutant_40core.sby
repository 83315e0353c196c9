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
# Lane 0 of release 3.2 at the derivative's 20 cores per lane
read_slang -DSLOT_CORES=20 --top lane_slot_miter ptd_lane.v ptd_lane_mutant.v lane_slot_miter.sv
prep -top lane_slot_miter

[files]
build/40core/proofs/slot_mutant/ptd_lane.v
proof: ptd_lane_mutant.v build/40core/proofs/slot_mutant/ptd_lane_mutant.v
control: ptd_lane_mutant.v build/40core/proofs/slot_mutant/ptd_lane_control.v
tests/proofs/lane_slot_miter.sv
