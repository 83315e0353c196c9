// Scan shift through all 32 chains of the gate netlist, zero-delay
`timescale 1ns/1ps

module scan_shift_tb;

    localparam int CHAINS = 32;
    localparam realtime SCAN_PERIOD = 10.0;
    localparam realtime CORE_PERIOD = 1.25;
    localparam realtime RX_PERIOD = 1.6;

    logic          clk_core = 1'b0;
    logic          clk_rx = 1'b0;
    logic          scan_clk = 1'b0;
    logic          scan_en = 1'b1;
    logic          test_mode = 1'b1;
    logic [31:0]   scan_in = '0;
    wire  [31:0]   scan_out;
    wire           rec_valid;
    wire  [255:0]  rec_data;
    wire  [255:0]  cap_out_data;
    wire  [7:0]    cap_out_ctrl;

    nisqually_ptd dut (
        .clk_core     (clk_core),
        .rst_core_n   (1'b1),
        .clk_rx       (clk_rx),
        .rst_rx_n     (1'b1),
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
        .scan_clk     (scan_clk),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

    // Functional clocks at full rate, off the scan_clk grid
    initial begin
        #0.31;
        forever #(CORE_PERIOD / 2) clk_core = ~clk_core;
    end

    initial begin
        #0.47;
        forever #(RX_PERIOD / 2) clk_rx = ~clk_rx;
    end

    // Clock roots at the OCC multiplexer outputs
    wire core_root = dut.\u_occ_core.u_mux.u_cell .Y;
    wire rx_root = dut.\u_occ_rx.u_mux.u_cell .Y;

    int root_rises [2];
    int root_errors;
    int scan_rises;

    task automatic check_root(input int index, input string name, input logic level);
        if (level === 1'b1) begin
            root_rises[index]++;
        end
        if (level !== scan_clk) begin
            root_errors++;
            if (root_errors <= 10) begin
                $display("scan_shift: %s root went to %b at %0.3f ns with scan_clk %b", name, level, $realtime,
                         scan_clk);
            end
        end
    endtask

    // The roots are unknown until the OCC clock gates have seen a low clock.
    always @(core_root) if ($realtime > 2.0) check_root(0, "clk_core", core_root);
    always @(rx_root) if ($realtime > 2.0) check_root(1, "clk_rx", rx_root);
    always @(posedge scan_clk) scan_rises++;

    // Chain table
    int length [CHAINS];
    bit polarity [CHAINS];
    int longest;

    task automatic read_table();
        string path;
        string line;
        string first;
        string last;
        int handle;
        int chain;
        int chain_length;
        int chain_polarity;
        int head0;
        int head1;
        int rows;

        if (!$value$plusargs("chains=%s", path)) begin
            $fatal(1, "scan_shift: no chain table (+chains=FILE)");
        end
        handle = $fopen(path, "r");
        if (handle == 0) begin
            $fatal(1, "scan_shift: cannot read %s", path);
        end
        void'($fgets(line, handle));
        while ($fscanf(handle, "%d %d %d %d %d %s %s\n", chain, chain_length, chain_polarity, head0, head1, first,
                       last) == 7) begin
            if (chain < 0 || chain >= CHAINS) begin
                $fatal(1, "scan_shift: chain %0d in the table is out of range", chain);
            end
            length[chain] = chain_length;
            polarity[chain] = chain_polarity[0];
            rows++;
        end
        $fclose(handle);
        if (rows != CHAINS) begin
            $fatal(1, "scan_shift: the table lists %0d chains, %0d expected", rows, CHAINS);
        end
        longest = 0;
        foreach (length[chain]) begin
            if (length[chain] > longest) begin
                longest = length[chain];
            end
        end
    endtask

    // Shift and compare
    logic [31:0] applied [$];
    int compared [CHAINS];
    int mismatches [CHAINS];
    int unknown [CHAINS];

    task automatic strobe(input int cycle);
        for (int chain = 0; chain < CHAINS; chain++) begin
            int source = cycle - length[chain];
            logic expected;
            if (source < 1) begin
                continue;
            end
            expected = applied[source - 1][chain] ^ polarity[chain];
            compared[chain]++;
            if ($isunknown(scan_out[chain])) begin
                unknown[chain]++;
            end else if (scan_out[chain] !== expected) begin
                mismatches[chain]++;
            end
            if (scan_out[chain] !== expected && mismatches[chain] + unknown[chain] <= 3) begin
                $display("scan_shift: chain %0d cycle %0d: scan_out %b, expected %b (bit of cycle %0d)", chain,
                         cycle, scan_out[chain], expected, source);
            end
        end
    endtask

    initial begin
        int seed;
        int cycles;
        int failed;

        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));
        read_table();

        // The first longest shifts flush the X state, the rest are compared.
        cycles = 2 * longest + 16;
        for (int cycle = 1; cycle <= cycles + 1; cycle++) begin
            #(SCAN_PERIOD / 4);
            strobe(cycle);
            scan_in = $urandom;
            applied.push_back(scan_in);
            #(SCAN_PERIOD / 4);
            if (cycle <= cycles) begin
                scan_clk = 1'b1;
            end
            #(SCAN_PERIOD / 2);
            scan_clk = 1'b0;
        end

        // Results
        failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            automatic bit good = compared[chain] > length[chain] && mismatches[chain] == 0 && unknown[chain] == 0;
            $display("chain %2d: length %0d, %s, %0d bits compared, %0d wrong, %0d unknown: %s", chain,
                     length[chain], polarity[chain] ? "inverted" : "direct", compared[chain], mismatches[chain],
                     unknown[chain], good ? "PASS" : "FAIL");
            failed += !good;
        end
        $display("scan_shift: %0d shifts; clk_core root %0d rises, clk_rx root %0d rises, scan_clk %0d rises, %0d root edges off scan_clk",
                 cycles, root_rises[0], root_rises[1], scan_rises, root_errors);
        if (root_rises[0] != scan_rises || root_rises[1] != scan_rises || root_errors != 0) begin
            $display("scan_shift: a functional clock reached a root in shift");
            failed++;
        end
        if (failed != 0) begin
            $display("scan_shift: FAIL (%0d chains or clock checks failed)", failed);
            $fatal(1, "scan_shift failed");
        end
        $display("scan_shift: PASS (%0d chains)", CHAINS);
        $finish;
    end

    initial begin
        #100us;
        $fatal(1, "scan_shift: FAIL (watchdog)");
    end

endmodule
