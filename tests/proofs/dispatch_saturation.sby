[tasks]
proof
control

[options]
mode prove
depth 3

[engines]
smtbmc z3

[script]
# The banks are cut out. Their read data never reaches the counter.
read_verilog -lib ptd_sram_128x64.v
read_slang -G CORES_PER_LANE=16 --top ptd_dispatch ptd_dispatch.v dispatch_saturation.sv
cutpoint -blackbox
prep -top ptd_dispatch

[files]
proof: ptd_dispatch.v build/1ghz/src/rtl/ptd_dispatch.v
control: ptd_dispatch.v build/1ghz/proofs/saturation/ptd_dispatch_control.v
ptd_sram_128x64.v build/1ghz/src/rtl/ptd_sram_128x64.v
tests/proofs/dispatch_saturation.sv
