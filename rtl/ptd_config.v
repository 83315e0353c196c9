// Global configuration registers, written in band at dispatch
module ptd_config (
    input         clk,
    input         reset,
    input         config_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  [63:0] config_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output [63:0] core_enable,
    output [7:0]  flush_idle,
    output        status_request
);

    localparam [7:0] ADDRESS_ENABLE_LOW  = 8'h00;
    localparam [7:0] ADDRESS_ENABLE_HIGH = 8'h01;
    localparam [7:0] ADDRESS_FLUSH_IDLE  = 8'h02;
    localparam [7:0] ADDRESS_STATUS      = 8'h03;

    wire [7:0]  address = config_data[7:0];
    wire [31:0] value   = config_data[63:32];

    reg [31:0] enable_low;
    reg [30:0] enable_high;
    reg [7:0]  flush_idle_cycles;
    reg        status_pulse;

    always @(posedge clk) begin
        if (reset) begin
            enable_low        <= {32{1'b1}};
            enable_high       <= {31{1'b1}};
            flush_idle_cycles <= 8'd16;
            status_pulse      <= 1'b0;
        end else begin
            status_pulse <= config_valid && address == ADDRESS_STATUS;
            if (config_valid && address == ADDRESS_ENABLE_LOW) begin
                enable_low <= value;
            end
            if (config_valid && address == ADDRESS_ENABLE_HIGH) begin
                enable_high <= value[30:0];
            end
            // A count of zero is stored as one
            if (config_valid && address == ADDRESS_FLUSH_IDLE) begin
                flush_idle_cycles <= (value[7:0] == 8'd0) ? 8'd1 : value[7:0];
            end
        end
    end

    // Tag 63 is the configuration tag and is never enabled
    assign core_enable    = {1'b0, enable_high, enable_low};
    assign flush_idle     = flush_idle_cycles;
    assign status_request = status_pulse;

endmodule
