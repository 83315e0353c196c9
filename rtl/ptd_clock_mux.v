// Static clock multiplexer, switched only while both clocks are low
module ptd_clock_mux (
    input  select,
    input  clk0,
    input  clk1,
    output clk_out
);

    assign clk_out = select ? clk1 : clk0;

endmodule
