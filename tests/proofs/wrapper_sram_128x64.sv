// Miter of the 128x64 SRAM wrapper against its gated copy, comparing the read data and every macro word

module wrapper_sram_128x64 #(
    parameter TEST_MODE = 0
) (
    input        clk,
    input        test_enable,
    input        enable,
    input        write,
    input [6:0]  address,
    input [63:0] write_data
);

    wire [63:0] ungated_data;
    wire [63:0] gated_data;
    wire        first;

    ptd_sram_128x64 ungated (
        .clk        (clk),
        .enable     (enable),
        .write      (write),
        .address    (address),
        .write_data (write_data),
        .read_data  (ungated_data)
    );

    ptd_sram_128x64_gated gated (
        .clk         (clk),
        .test_enable (test_enable),
        .enable      (enable),
        .write       (write),
        .address     (address),
        .write_data  (write_data),
        .read_data   (gated_data)
    );

    first_step u_first (
        .first (first)
    );

    // Functional mode
    always @(*) begin
        if (!TEST_MODE) begin
            assume (!test_enable);
        end
    end

    // Same state in the first step, equal in every step
    always @(*) begin
        if (first) begin
            assume (gated_data == ungated_data);
        end
        assert (gated_data == ungated_data);
    end

    for (genvar word = 0; word < 128; word++) begin : g_word
        always @(*) begin
            if (first) begin
                assume (gated.u_macro.memory[word] == ungated.u_macro.memory[word]);
            end
            assert (gated.u_macro.memory[word] == ungated.u_macro.memory[word]);
        end
    end

endmodule
