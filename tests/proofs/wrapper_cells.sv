// Formal models for the macro wrapper proofs, read with the Verilog frontend in formal mode

// Kit clock gate ICGx1_ASAP7_75t_L, after the statetable of its Liberty model
module ICGx1_ASAP7_75t_L (
    input  CLK,
    input  ENA,
    input  SE,
    output GCLK
);

    reg enabled;

    always @(*) begin
        if (!CLK) begin
            enabled = ENA | SE;
        end
    end

    assign GCLK = CLK & enabled;

endmodule

// High in the first step of a trace only. The SystemVerilog frontend has no $initstate, so this file is read
// with the Verilog frontend.
module first_step (
    output first
);

    assign first = $initstate;

endmodule
