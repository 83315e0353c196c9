// Control outputs known after reset from an all-X start, on the RTL or the gate netlist, zero-delay
`timescale 1ns/1ps

module reset_x_tb;

    localparam realtime CORE_PERIOD = 1.25;
    localparam realtime RX_PERIOD = 1.6;
    localparam realtime RESET_TIME = 16 * RX_PERIOD;
    localparam int CHECK_CYCLES = 500;

    logic          clk_core = 1'b0;
    logic          clk_rx = 1'b0;
    logic          rst_core_n = 1'b1;
    logic          rst_rx_n = 1'b1;
    wire           rec_valid;
    wire  [255:0]  rec_data;
    wire  [255:0]  cap_out_data;
    wire  [7:0]    cap_out_ctrl;
    wire  [31:0]   scan_out;

    // Inputs idle and known, functional mode
    nisqually_ptd dut (
        .clk_core     (clk_core),
        .rst_core_n   (rst_core_n),
        .clk_rx       (clk_rx),
        .rst_rx_n     (rst_rx_n),
        .rx_valid     (1'b0),
        .rx_tag       (6'd0),
        .rx_data      (64'd0),
        .rec_valid    (rec_valid),
        .rec_data     (rec_data),
        .rec_ready    (1'b1),
        .mark_valid   (1'b0),
        .mark_pop     (1'b0),
        .mark_tag     (6'd0),
        .mark_addr    (64'd0),
        .cap_in_data  (256'd0),
        .cap_in_ctrl  (8'd0),
        .cap_out_data (cap_out_data),
        .cap_out_ctrl (cap_out_ctrl),
        .scan_clk     (1'b0),
        .scan_en      (1'b0),
        .test_mode    (1'b0),
        .scan_in      (32'd0),
        .scan_out     (scan_out)
    );

    initial begin
        #0.31;
        forever #(CORE_PERIOD / 2) clk_core = ~clk_core;
    end

    initial begin
        #0.47;
        forever #(RX_PERIOD / 2) clk_rx = ~clk_rx;
    end

    // Checked outputs
    // rec_valid qualifies every record and cap_out_ctrl is the capture-write bus control, so the next blocks act on
    // both in every cycle. Both are 0 from the first clk_core edge in reset. rec_data and cap_out_data are data
    // qualified by them, and scan_out only matters in shift.
    bit in_reset;
    bit checking;
    int unknown_events;
    int nonzero_events;

    task automatic check_outputs(input string when);
        if (!checking) begin
            return;
        end
        if ($isunknown(rec_valid)) begin
            unknown_events++;
            if (unknown_events <= 10) begin
                $display("reset_x: %0.3f ns: rec_valid is unknown (%b) %s", $realtime, rec_valid, when);
            end
        end
        if ($isunknown(cap_out_ctrl)) begin
            unknown_events++;
            if (unknown_events <= 10) begin
                $display("reset_x: %0.3f ns: cap_out_ctrl is unknown (%b) %s", $realtime, cap_out_ctrl, when);
            end
        end
        if (in_reset && (rec_valid !== 1'b0 || cap_out_ctrl !== 8'd0)) begin
            nonzero_events++;
            if (nonzero_events <= 10) begin
                $display("reset_x: %0.3f ns: rec_valid %b, cap_out_ctrl %b in reset", $realtime, rec_valid,
                         cap_out_ctrl);
            end
        end
    endtask

    always @(rec_valid or cap_out_ctrl) check_outputs("after a change");
    always @(negedge clk_core) check_outputs("at a clk_core falling edge");

    // Macro clock gates
    // Only a release with a clock gate in front of each macro clock pin defines MACRO_CLOCK_GATES. Its include,
    // written for the RTL or for the netlist, names the gates and connects their ENA and SE and the macro clock pin
    // that each drives. These must stay known from the release of reset on, or a macro sees an unknown clock.
    int macro_unknown_events;

`ifdef MACRO_CLOCK_GATES
    `include "macro_clock_gates.svh"

    bit macro_checking;

    task automatic check_macro_pin(input string name, input logic value, input string when);
        if ($isunknown(value)) begin
            macro_unknown_events++;
            if (macro_unknown_events <= 10) begin
                $display("reset_x: %0.3f ns: %s is unknown (%b) %s", $realtime, name, value, when);
            end
        end
    endtask

    task automatic check_macro_gates(input string when);
        if (!macro_checking) begin
            return;
        end
        for (int gate = 0; gate < MACRO_GATES; gate++) begin
            check_macro_pin({MACRO_GATE_NAME[gate], ".ENA"}, macro_gate_enable[gate], when);
            check_macro_pin({MACRO_GATE_NAME[gate], ".SE"}, macro_gate_test_enable[gate], when);
            check_macro_pin(MACRO_CLOCK_NAME[gate], macro_clock[gate], when);
        end
    endtask

    always @(macro_gate_enable or macro_gate_test_enable or macro_clock) check_macro_gates("after a change");
    always @(posedge clk_core) check_macro_gates("at a clk_core rising edge");
    always @(negedge clk_core) check_macro_gates("at a clk_core falling edge");
    always @(posedge clk_rx) check_macro_gates("at a clk_rx rising edge");
    always @(negedge clk_rx) check_macro_gates("at a clk_rx falling edge");
`endif

    initial begin
        realtime asserted;
        realtime released;
        realtime first_edge;

        // Both resets from an all-X state, for the minimum length, while both clocks run
        #4.1;
        $display("reset_x: before reset rec_valid %b, cap_out_ctrl %b", rec_valid, cap_out_ctrl);
        if (!$isunknown({rec_valid, cap_out_ctrl})) begin
            $display("reset_x: FAIL (the outputs are known before reset, so the start is not all-X)");
            $fatal(1, "reset_x failed");
        end
        rst_core_n = 1'b0;
        rst_rx_n = 1'b0;
        asserted = $realtime;
        @(posedge clk_core);
        first_edge = $realtime;
        #0.1;
        in_reset = 1'b1;
        checking = 1'b1;
        check_outputs("at the first clk_core edge in reset");
        #(asserted + RESET_TIME - $realtime);
        in_reset = 1'b0;
        rst_core_n = 1'b1;
        rst_rx_n = 1'b1;
        released = $realtime;
`ifdef MACRO_CLOCK_GATES
        macro_checking = 1'b1;
        check_macro_gates("at the release of reset");
`endif

        repeat (CHECK_CYCLES) @(negedge clk_core);

        $display("reset_x: resets low from %0.3f to %0.3f ns (%0.1f ns), outputs zero from the clk_core edge at %0.3f ns",
                 asserted, released, released - asserted, first_edge);
        $display("reset_x: rec_valid and cap_out_ctrl checked up to %0d clk_core cycles after release: %0d unknown, %0d nonzero in reset",
                 CHECK_CYCLES, unknown_events, nonzero_events);
`ifdef MACRO_CLOCK_GATES
        $display("reset_x: ENA and SE of %0d macro clock gates and %0d macro clock pins checked up to %0d clk_core cycles after release: %0d unknown",
                 MACRO_GATES, MACRO_GATES, CHECK_CYCLES, macro_unknown_events);
`endif
        if (unknown_events != 0 || nonzero_events != 0 || macro_unknown_events != 0) begin
            $display("reset_x: FAIL");
            $fatal(1, "reset_x failed");
        end
        $display("reset_x: PASS");
        $finish;
    end

    initial begin
        #100us;
        $fatal(1, "reset_x: FAIL (watchdog)");
    end

endmodule
