// OCC capture pulses on the scan-inserted gate netlist at full clock rates, with zero delay or the layout's delays
`timescale 1ns/1ps

module occ_tb;

    localparam realtime SCAN_PERIOD = 10.0;
    localparam realtime RX_PERIOD = 1.6;
    localparam realtime CAPTURE_TIME = 30.0;
    localparam real MIN_PHASE = 0.45;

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

    // Functional clocks at full rate, clk_core at 1.25 ns unless +core_period_ns sets it
    realtime core_period = 1.25;
    realtime period [2];

    initial begin
        void'($value$plusargs("core_period_ns=%f", core_period));
        if (!(core_period > 0.0)) begin
            $fatal(1, "occ: clk_core period of %0.3f ns", core_period);
        end
        period = '{RX_PERIOD, core_period};
        #0.31;
        forever #(core_period / 2) clk_core = ~clk_core;
    end

    initial begin
        #0.47;
        forever #(RX_PERIOD / 2) clk_rx = ~clk_rx;
    end

    // Domain 0 is clk_rx, whose OCC heads chain 0, and domain 1 is clk_core (chain 1)
    string name [2] = '{"clk_rx", "clk_core"};
    wire [1:0] functional = {clk_core, clk_rx};
    wire [1:0] root = {dut.\u_occ_core.u_mux.u_cell .Y, dut.\u_occ_rx.u_mux.u_cell .Y};

    // Root monitors
    bit      started;
    int      errors;
    realtime last_rise [2];
    realtime last_fall [2];
    bit      scan_pulse [2];
    realtime pulses [2][$];
    realtime edges [2][$];
    real     narrowest_high [2] = '{1.0, 1.0};
    real     narrowest_low [2] = '{1.0, 1.0};

    // With the layout's delays (+timed) scan_en and the functional clock reach each window synchronizer by different
    // paths, so its first flop may take the fall of scan_en one edge earlier or later than the ports show. Edges are
    // then counted from the one that this flop took it on, a root pulse belongs to the last functional edge before it,
    // and its high time is listed in ns.
    bit      timed;
    wire [1:0] window_first = {dut.\u_occ_core.window_sync.stage1$_DFF_P_ .QN,
                               dut.\u_occ_rx.window_sync.stage1$_DFF_P_ .QN};
    realtime clock_edges [2][$];
    realtime last_edge [2];
    realtime taken [2];
    bit      in_window;
    realtime highs [2][$];
    realtime shortest_high [2] = '{1.0e3, 1.0e3};
    realtime least_insertion [2] = '{1.0e3, 1.0e3};
    realtime most_insertion [2];

    task automatic fail(input string message);
        errors++;
        if (errors <= 40) begin
            $display("occ: %0.3f ns: %s", $realtime, message);
        end
    endtask

    task automatic root_rise(input int domain);
        realtime low = $realtime - last_fall[domain];
        realtime concerned;
        scan_pulse[domain] = scan_en === 1'b1;
        concerned = scan_pulse[domain] ? SCAN_PERIOD : period[domain];
        if (scan_pulse[domain] && scan_clk !== 1'b1) begin
            fail($sformatf("%s root rose in shift without scan_clk", name[domain]));
        end
        if (!scan_pulse[domain]) begin
            pulses[domain].push_back($realtime);
            if (functional[domain] !== 1'b1) begin
                fail($sformatf("%s root rose in capture off a %s edge", name[domain], name[domain]));
            end
            if (low / concerned < narrowest_low[domain]) begin
                narrowest_low[domain] = low / concerned;
            end
        end
        if (low < MIN_PHASE * concerned) begin
            fail($sformatf("%s root low for %0.3f ns before a %s pulse", name[domain], low,
                           scan_pulse[domain] ? "scan" : "functional"));
        end
        last_rise[domain] = $realtime;
    endtask

    task automatic root_fall(input int domain);
        realtime high = $realtime - last_rise[domain];
        realtime concerned = scan_pulse[domain] ? SCAN_PERIOD : period[domain];
        if (scan_pulse[domain] && scan_clk !== 1'b0) begin
            fail($sformatf("%s root fell in shift while scan_clk is high", name[domain]));
        end
        if (!scan_pulse[domain] && high / concerned < narrowest_high[domain]) begin
            narrowest_high[domain] = high / concerned;
        end
        if (!scan_pulse[domain]) begin
            highs[domain].push_back(high);
            if (high < shortest_high[domain]) begin
                shortest_high[domain] = high;
            end
        end
        if (high < MIN_PHASE * concerned) begin
            fail($sformatf("%s root high for %0.3f ns in a %s pulse", name[domain], high,
                           scan_pulse[domain] ? "scan" : "functional"));
        end
        last_fall[domain] = $realtime;
    endtask

    task automatic root_change(input int domain);
        if (!started) begin
            return;
        end
        if ($isunknown(root[domain])) begin
            fail($sformatf("%s root is %b", name[domain], root[domain]));
        end else if (root[domain]) begin
            root_rise(domain);
        end else begin
            root_fall(domain);
        end
    endtask

    always @(root[0]) root_change(0);
    always @(root[1]) root_change(1);

    // Functional edges of the capture window, counted from the first at which scan_en is 0
    always @(posedge clk_rx) if (scan_en === 1'b0) edges[0].push_back($realtime);
    always @(posedge clk_core) if (scan_en === 1'b0) edges[1].push_back($realtime);

    realtime last_rx_rise;
    always @(posedge clk_rx) last_rx_rise = $realtime;

    always @(posedge clk_rx) begin
        last_edge[0] = $realtime;
        clock_edges[0].push_back($realtime);
    end

    always @(posedge clk_core) begin
        last_edge[1] = $realtime;
        clock_edges[1].push_back($realtime);
    end

    always @(window_first[0]) if (in_window && taken[0] == 0) taken[0] = $realtime;
    always @(window_first[1]) if (in_window && taken[1] == 0) taken[1] = $realtime;

    // Programming bit polarity at the head of chains 0 and 1
    bit head_polarity [2][2];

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

        if (!$value$plusargs("chains=%s", path)) begin
            $fatal(1, "occ: no chain table (+chains=FILE)");
        end
        handle = $fopen(path, "r");
        if (handle == 0) begin
            $fatal(1, "occ: cannot read %s", path);
        end
        void'($fgets(line, handle));
        while ($fscanf(handle, "%d %d %d %d %d %s %s\n", chain, chain_length, chain_polarity, head0, head1, first,
                       last) == 7) begin
            if (chain < 2) begin
                head_polarity[chain][0] = head0[0];
                head_polarity[chain][1] = head1[0];
            end
        end
        $fclose(handle);
    endtask

    task automatic shift_cycle(input logic [31:0] value);
        #(SCAN_PERIOD / 4);
        scan_in = value;
        #(SCAN_PERIOD / 4);
        scan_clk = 1'b1;
        #(SCAN_PERIOD / 2);
        scan_clk = 1'b0;
    endtask

    // Functional edges before a time, edge 0 being the last one before scan_en fell
    function automatic int edges_before(input int domain, input realtime moment);
        int count = 0;
        for (int index = 1; index < clock_edges[domain].size(); index++) begin
            if (clock_edges[domain][index] <= moment) begin
                count = index;
            end
        end
        return count;
    endfunction

    // Number of a timed pulse's edge counted from the one on which the synchronizer took scan_en, or 0 where it
    // took none or the pulse comes half a period or more after its edge
    function automatic int timed_edge(input int domain, input realtime pulse_time);
        int pulse_edge = edges_before(domain, pulse_time);
        realtime insertion = pulse_time - clock_edges[domain][pulse_edge];
        if (taken[domain] == 0 || insertion >= period[domain] / 2) begin
            return 0;
        end
        if (insertion < least_insertion[domain]) begin
            least_insertion[domain] = insertion;
        end
        if (insertion > most_insertion[domain]) begin
            most_insertion[domain] = insertion;
        end
        return pulse_edge - edges_before(domain, taken[domain]) + 1;
    endfunction

    // One capture window: load both OCCs, drop scan_en, wait, raise it and count
    int windows;
    int failed_windows;

    task automatic run_window(input realtime offset, input int tested, input int code);
        logic [1:0] codes [2];
        logic [31:0] value;
        realtime rx_phase;
        string line;
        bit good = 1'b1;

        codes[tested] = code[1:0];
        codes[1 - tested] = 2'd0;

        @(posedge clk_core);
        #(offset);
        repeat (4) shift_cycle($urandom);

        // Bit 1 of each count goes in first
        for (int bit_index = 1; bit_index >= 0; bit_index--) begin
            value = $urandom;
            for (int domain = 0; domain < 2; domain++) begin
                value[domain] = codes[domain][bit_index] ^ head_polarity[domain][bit_index];
            end
            shift_cycle(value);
        end

        #(SCAN_PERIOD / 4);
        if (root !== 2'b00) begin
            fail($sformatf("roots are %b when scan_en falls", root));
        end
        foreach (pulses[domain]) begin
            pulses[domain].delete();
            highs[domain].delete();
            edges[domain].delete();
            clock_edges[domain] = '{last_edge[domain]};
            taken[domain] = 0;
        end
        in_window = 1'b1;
        rx_phase = $realtime - last_rx_rise;
        scan_en = 1'b0;
        #(CAPTURE_TIME);
        if (root !== 2'b00) begin
            fail($sformatf("roots are %b when scan_en rises", root));
        end
        in_window = 1'b0;
        scan_en = 1'b1;

        line = $sformatf("occ: offset %0.3f ns, rx phase %0.3f ns, %s code %0d:", offset, rx_phase, name[tested],
                         code);
        for (int domain = 0; domain < 2; domain++) begin
            int expected = domain == tested ? (code == 0 ? 0 : code == 1 ? 1 : 2) : 0;
            string numbers = "";
            for (int pulse = 0; pulse < pulses[domain].size(); pulse++) begin
                int edge_number = 0;
                for (int index = 0; index < edges[domain].size(); index++) begin
                    if (edges[domain][index] == pulses[domain][pulse]) begin
                        edge_number = index + 1;
                    end
                end
                if (timed) begin
                    edge_number = timed_edge(domain, pulses[domain][pulse]);
                end
                numbers = {numbers, $sformatf(" %0d", edge_number)};
                if (edge_number != 4 + pulse) begin
                    good = 1'b0;
                end
            end
            if (pulses[domain].size() == 0) begin
                line = {line, $sformatf(" %s none,", name[domain])};
            end else if (timed) begin
                string widths = "";
                for (int pulse = 0; pulse < highs[domain].size(); pulse++) begin
                    widths = {widths, $sformatf(" %0.3f", highs[domain][pulse])};
                end
                line = {line, $sformatf(" %s %0d at edges%s high%s ns (scan_en taken at port edge %0d),",
                                        name[domain], pulses[domain].size(), numbers, widths,
                                        edges_before(domain, taken[domain]))};
            end else begin
                line = {line, $sformatf(" %s %0d at edges%s,", name[domain], pulses[domain].size(), numbers)};
            end
            if (pulses[domain].size() != expected) begin
                good = 1'b0;
            end
        end
        windows++;
        if (!good) begin
            failed_windows++;
            errors++;
        end
        $display("%s %s", line, good ? "PASS" : "FAIL");
    endtask

    // Phase offsets of the shift and capture sequence after a clk_core edge. With clk_core at 1.25 or 1.0 ns they
    // keep scan_en and scan_clk off every clk_core and clk_rx edge, because a tie would be a race in zero delay.
    // Another period may bring a tie, so any tie fails the run.
    realtime offsets [4] = '{0.137, 0.419, 0.733, 1.061};
    realtime clock_change = -1.0;
    realtime scan_change = -1.0;

    always @(clk_core or clk_rx) begin
        clock_change = $realtime;
        if (started && clock_change == scan_change) begin
            fail("scan_en or scan_clk changed at a functional clock edge");
        end
    end

    always @(scan_en or scan_clk) begin
        scan_change = $realtime;
        if (started && scan_change == clock_change) begin
            fail("scan_en or scan_clk changed at a functional clock edge");
        end
    end

    initial begin
        int seed;

        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));
        timed = $test$plusargs("timed");
        read_table();

        // The OCC clock gates and window flops settle in shift.
        #(2 * SCAN_PERIOD);
        started = 1'b1;

        foreach (offsets[index]) begin
            for (int tested = 0; tested < 2; tested++) begin
                for (int code = 0; code < 4; code++) begin
                    run_window(offsets[index], tested, code);
                end
            end
        end
        repeat (4) shift_cycle($urandom);

        $display("occ: narrowest functional pulse %0.0f%% (clk_rx) and %0.0f%% (clk_core) of the period high, %0.0f%% and %0.0f%% low before it",
                 100 * narrowest_high[0], 100 * narrowest_high[1], 100 * narrowest_low[0], 100 * narrowest_low[1]);
        if (timed) begin
            $display("occ: shortest functional pulse %0.3f ns (clk_rx) and %0.3f ns (clk_core) high",
                     shortest_high[0], shortest_high[1]);
            $display("occ: roots %0.3f to %0.3f ns (clk_rx) and %0.3f to %0.3f ns (clk_core) after the clock ports",
                     least_insertion[0], most_insertion[0], least_insertion[1], most_insertion[1]);
        end
        if (errors != 0) begin
            $display("occ: FAIL (%0d of %0d windows wrong, %0d errors)", failed_windows, windows, errors);
            $fatal(1, "occ failed");
        end
        $display("occ: PASS (%0d windows, clk_core period %0.3f ns)", windows, core_period);
        $finish;
    end

    initial begin
        #100us;
        $fatal(1, "occ: FAIL (watchdog)");
    end

endmodule
