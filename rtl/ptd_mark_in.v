// East mark port registers and steering to the return stack of the tagged lane
module ptd_mark_in #(
    parameter CORES_PER_LANE = 16
) (
    input                               clk,
    input                               reset,
    input                               mark_valid,
    input                               mark_pop,
    input  [5:0]                        mark_tag,
    input  [63:0]                       mark_addr,
    output                              lane0_valid,
    output                              lane1_valid,
    output                              pop,
    output [$clog2(CORES_PER_LANE)-1:0] core,
    output [63:0]                       address
);

    localparam        CB    = $clog2(CORES_PER_LANE);
    localparam [31:0] C     = CORES_PER_LANE;
    localparam [4:0]  LIMIT = C[4:0];

    reg        port_valid;
    reg        port_pop;
    reg [5:0]  port_tag;
    reg [63:0] port_addr;

    // A mark is taken only once the domain is out of reset, so the first two edges after the release miss it
    always @(posedge clk) begin
        port_valid <= mark_valid & ~reset;
        port_pop   <= mark_pop;
        port_tag   <= mark_tag;
        port_addr  <= mark_addr;
    end

    wire in_range = port_tag[5:1] < LIMIT;

    assign lane0_valid = port_valid & in_range & ~port_tag[0];
    assign lane1_valid = port_valid & in_range & port_tag[0];
    assign pop         = port_pop;
    assign core        = port_tag[CB:1];
    assign address     = port_addr;

endmodule
