// Saturation of the dispatcher's discarded-word counter, bound into ptd_dispatch

module dispatch_saturation (
    input        clk,
    input        reset,
    input        trace_discard,
    input        config_ignored,
    input [31:0] discarded_words
);

    // Previous cycle
    reg        checked = 1'b0;
    reg        previous_reset;
    reg        previous_discard;
    reg        previous_ignored;
    reg [31:0] previous_count;

    always @(posedge clk) begin
        checked          <= 1'b1;
        previous_reset   <= reset;
        previous_discard <= trace_discard;
        previous_ignored <= config_ignored;
        previous_count   <= discarded_words;
    end

    // Counter step
    always @(*) begin
        if (checked) begin
            if (previous_reset) begin
                assert (discarded_words == 32'd0);
            end else if (previous_count == 32'hFFFF_FFFF) begin
                assert (discarded_words == 32'hFFFF_FFFF);
            end else if (previous_discard || previous_ignored) begin
                assert (discarded_words == previous_count + 32'd1);
            end else begin
                assert (discarded_words == previous_count);
            end
        end
    end

    // A configuration word has tag 3F and a trace word any other tag, so one word never raises both events
    always @(*) begin
        assert (!(trace_discard && config_ignored));
    end

endmodule

bind ptd_dispatch dispatch_saturation u_saturation (
    .clk             (clk),
    .reset           (reset),
    .trace_discard   (trace_discard),
    .config_ignored  (config_ignored),
    .discarded_words (discarded_words)
);
