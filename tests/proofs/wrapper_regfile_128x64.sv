// Miter of the register file wrapper against its gated copy, comparing the read data and every macro word

module wrapper_regfile_128x64 #(
    parameter TEST_MODE = 0
) (
    input        test_enable,
    input        write_clk,
    input        write_enable,
    input [6:0]  write_address,
    input [63:0] write_data,
    input        read_clk,
    input        read_enable,
    input [6:0]  read_address
);

    wire [63:0] ungated_data;
    wire [63:0] gated_data;
    wire        first;

    ptd_regfile_128x64 ungated (
        .write_clk     (write_clk),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (write_data),
        .read_clk      (read_clk),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (ungated_data)
    );

    ptd_regfile_128x64_gated gated (
        .test_enable   (test_enable),
        .write_clk     (write_clk),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (write_data),
        .read_clk      (read_clk),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (gated_data)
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
