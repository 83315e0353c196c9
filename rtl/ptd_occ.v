// On-chip clock controller at one functional clock root.
// In functional mode the root is the functional clock through a static multiplexer. In test mode it is scan_clk while
// scan_en is high, and in capture it passes the programmed number of functional pulses (0, 1 or 2) through a clock gate
// at the fourth and fifth functional edges after scan_en falls. The window logic runs on the raw functional clock and
// is kept out of the scan chains.
module ptd_occ (
    input  func_clk,
    input  scan_clk,
    input  scan_en,
    input  test_mode,
    input  prog_in,
    output prog_out,
    output root_clk
);

    // Programming bits at the head of the chain, held while scan_en is low
    reg [1:0] prog;

    always @(posedge root_clk) begin
        if (scan_en) begin
            prog <= {prog[0], prog_in};
        end
    end

    assign prog_out = prog[1];

    // Pulse window
    wire window_scan_en;

    ptd_sync window_sync (
        .clk (func_clk),
        .d   (scan_en),
        .q   (window_scan_en)
    );

    reg window_armed;
    reg window_enable;
    reg window_second;

    // Edges 1 and 2 pass scan_en through the synchronizer, edge 3 opens the gate, and the gate's latch lets edges 4
    // and 5 through. Code 3 gives two pulses like code 2.
    always @(posedge func_clk) begin
        if (window_scan_en) begin
            window_armed  <= 1'b1;
            window_enable <= 1'b0;
            window_second <= 1'b0;
        end else if (window_armed) begin
            window_armed  <= 1'b0;
            window_enable <= prog != 2'd0;
            window_second <= prog[1];
        end else if (window_second) begin
            window_second <= 1'b0;
        end else begin
            window_enable <= 1'b0;
        end
    end

    // Clock paths
    wire gated_clk;
    wire test_clk;

    // The test enable is tied low so that shift never opens this gate
    ptd_clock_gate u_gate (
        .clk         (func_clk),
        .enable      (window_enable & ~scan_en),
        .test_enable (1'b0),
        .gated_clk   (gated_clk)
    );

    assign test_clk = (scan_clk & scan_en) | gated_clk;

    ptd_clock_mux u_mux (
        .select  (test_mode),
        .clk0    (func_clk),
        .clk1    (test_clk),
        .clk_out (root_clk)
    );

endmodule
