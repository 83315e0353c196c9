// Simulation model of the kit inverter
module INVx2_ASAP7_75t_L (
    output Y,
    input  A
);

    assign Y = ~A;

endmodule
