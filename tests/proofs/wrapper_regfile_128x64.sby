[tasks]
functional
test_mode
control

[options]
mode prove
depth 3
multiclock on

[engines]
smtbmc z3

[script]
# Both clocks are free inputs, so their edges come in any order, together included. Every macro word is asserted
# equal, so the miter is inductive at depth 3. The memory is mapped to flops, on which the solver decides in
# seconds, where on arrays it takes minutes.
read_verilog -formal -sv wrapper_cells.sv
~test_mode: read_slang --top wrapper_regfile_128x64 fakeregfile_128x64.v ptd_clock_gate.v ptd_regfile_128x64.v ptd_regfile_128x64_gated.v wrapper_regfile_128x64.sv
test_mode: read_slang -G TEST_MODE=1 --top wrapper_regfile_128x64 fakeregfile_128x64.v ptd_clock_gate.v ptd_regfile_128x64.v ptd_regfile_128x64_gated.v wrapper_regfile_128x64.sv
prep -top wrapper_regfile_128x64
memory_map
opt -fast

[files]
rtl/sram_models/fakeregfile_128x64.v
build/1ghz_lp/src/rtl/ptd_clock_gate.v
build/1ghz/src/rtl/ptd_regfile_128x64.v
~control: ptd_regfile_128x64_gated.v build/1ghz_lp/proofs/wrappers/ptd_regfile_128x64_gated.v
control: ptd_regfile_128x64_gated.v build/1ghz_lp/proofs/wrappers/ptd_regfile_128x64_control.v
tests/proofs/wrapper_cells.sv
tests/proofs/wrapper_regfile_128x64.sv
