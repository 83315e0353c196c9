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
# Every macro word is asserted equal, so the miter is inductive at depth 3. The memories are mapped to flops,
# on which the solver decides in seconds, where on arrays it takes minutes.
read_verilog -formal -sv wrapper_cells.sv
~test_mode: read_slang --top wrapper_sram_256x64 fakeram_256x64.v ptd_clock_gate.v ptd_sram_256x64.v ptd_sram_256x64_gated.v wrapper_sram_256x64.sv
test_mode: read_slang -G TEST_MODE=1 --top wrapper_sram_256x64 fakeram_256x64.v ptd_clock_gate.v ptd_sram_256x64.v ptd_sram_256x64_gated.v wrapper_sram_256x64.sv
prep -top wrapper_sram_256x64
memory_map
opt -fast

[files]
rtl/sram_models/fakeram_256x64.v
build/1ghz_lp/src/rtl/ptd_clock_gate.v
build/1ghz/src/rtl/ptd_sram_256x64.v
~control: ptd_sram_256x64_gated.v build/1ghz_lp/proofs/wrappers/ptd_sram_256x64_gated.v
control: ptd_sram_256x64_gated.v build/1ghz_lp/proofs/wrappers/ptd_sram_256x64_control.v
tests/proofs/wrapper_cells.sv
tests/proofs/wrapper_sram_256x64.sv
