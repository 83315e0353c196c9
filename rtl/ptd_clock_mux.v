// Static clock multiplexer, switched only while both clocks are low
module ptd_clock_mux (
    input  select,
    input  clk0,
    input  clk1,
    output clk_out
);

    // Kit cells, so that synthesis cannot add a consensus term through which both clocks reach the output
    wire select_n;

    INVx2_ASAP7_75t_L u_select_inverter (
        .A (select),
        .Y (select_n)
    );

    AO22x2_ASAP7_75t_L u_cell (
        .A1 (select_n),
        .A2 (clk0),
        .B1 (select),
        .B2 (clk1),
        .Y  (clk_out)
    );

endmodule
