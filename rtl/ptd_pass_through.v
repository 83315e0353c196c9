// Capture-write bus, two clk_core stages from the north pins to the south pins
module ptd_pass_through (
    input          clk,
    input          reset,
    input  [255:0] cap_in_data,
    input  [7:0]   cap_in_ctrl,
    output [255:0] cap_out_data,
    output [7:0]   cap_out_ctrl
);

    reg [255:0] stage1_data;
    reg [7:0]   stage1_ctrl;
    reg [255:0] stage2_data;
    reg [7:0]   stage2_ctrl;

    always @(posedge clk) begin
        stage1_data <= cap_in_data;
        stage2_data <= stage1_data;
    end

    always @(posedge clk) begin
        if (reset) begin
            stage1_ctrl <= 8'd0;
            stage2_ctrl <= 8'd0;
        end else begin
            stage1_ctrl <= cap_in_ctrl;
            stage2_ctrl <= stage1_ctrl;
        end
    end

    assign cap_out_data = stage2_data;
    assign cap_out_ctrl = stage2_ctrl;

endmodule
