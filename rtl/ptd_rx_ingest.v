// West trace port registers and the write request into the elastic buffer
module ptd_rx_ingest (
    input         clk,
    input         reset,
    input         enable,
    input         rx_valid,
    input  [5:0]  rx_tag,
    input  [63:0] rx_data,
    output        write_valid,
    output [5:0]  write_tag,
    output [63:0] write_data
);

    reg        port_valid;
    reg [5:0]  port_tag;
    reg [63:0] port_data;

    always @(posedge clk) begin
        port_valid <= rx_valid;
        port_tag   <= rx_tag;
        port_data  <= rx_data;
    end

    // The reset term stops the port at once, before the first edge in reset
    assign write_valid = port_valid & enable & ~reset;
    assign write_tag   = port_tag;
    assign write_data  = port_data;

endmodule
