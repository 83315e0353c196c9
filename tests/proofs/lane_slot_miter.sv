// Miter of lane 0 against its copy with the slot-placement mutant, with the invariants that make it inductive
// SLOT_CORES sets the lane's cores: 16 unless the proof's script defines it (20 for the 40-core derivative)

`ifndef SLOT_CORES
`define SLOT_CORES 16
`endif

`define LANE_STATE(lane) { \
    lane.request_valid, lane.request_core, lane.last_core, lane.landing_core, lane.buffer_count, \
    lane.buffer_entry0, lane.buffer_entry1, lane.buffer_entry2, lane.buffer_entry3, lane.window, \
    lane.p_valid, lane.p_core, lane.p_window, lane.p_control, lane.p_overflow, lane.p_overflow_cause, lane.p_errors, \
    lane.p_bytes, lane.p_end_type, \
    lane.e_valid, lane.e_core, lane.e_window, lane.e_control, lane.e_overflow, lane.e_overflow_cause, lane.e_errors, \
    lane.e_event1_kind, lane.e_event1_position, lane.e_event1_size, lane.e_event1_payload, lane.e_event2_valid, \
    lane.e_event2_payload, lane.e_long_valid, lane.e_long_count, lane.e_long_bits, lane.e_short_counts, \
    lane.e_first_bits, lane.e_first_total, lane.e_first_member, lane.e_first_before, lane.e_first_closed, \
    lane.e_first_position, lane.e_middle_valid, lane.e_middle_position, lane.e_middle_bits, lane.e_middle_count, \
    lane.e_last_bits, lane.e_last_count, lane.open_count, lane.open_bits, \
    lane.u_valid, lane.u_core, lane.u_control, lane.u_overflow, lane.u_overflow_cause, lane.u_errors, \
    lane.u_event1_kind, lane.u_event1_position, lane.u_event1_size, lane.u_event1_flag, lane.u_event1_value, \
    lane.u_event2_valid, lane.u_event2_lost, lane.u_event2_value, lane.u_split_valid, lane.u_split_position, \
    lane.u_split_count, lane.u_split_bits, lane.u_first_valid, lane.u_first_position, lane.u_first_count, \
    lane.u_first_bits, lane.u_middle_valid, lane.u_middle_position, lane.u_middle_count, lane.u_middle_bits, \
    lane.u_last_valid, lane.u_last_count, lane.u_last_bits, \
    lane.bytes_flat, lane.remaining_flat, lane.type_flat, lane.extended_flat, lane.synced_flat, lane.ip_flat, \
    lane.ip_valid_flat, lane.context_flat, lane.control_flat}

module lane_slot_miter (
    input         clk,
    input         reset,
    input         scan_enable,
    input  [`SLOT_CORES-1:0] queue_ready,
    input         read_grant,
    input  [63:0] read_data,
    input  [1:0]  read_kind,
    input         hold
);

    localparam       C           = `SLOT_CORES;
    localparam       CB          = $clog2(C);
    localparam [1:0] EVENT_IP    = 2'd1;
    localparam [1:0] KIND_CONFIG = 2'd1;

    // Dispatcher read port: a granted request returns its word one cycle later
    wire gold_request;
    reg  landing;

    always @(posedge clk) begin
        landing <= !reset && gold_request && read_grant;
    end

    // Lane 0 and the mutant copy on the same inputs
    wire       mutant_request;
    wire [CB-1:0] gold_core;
    wire [CB-1:0] mutant_core;
    wire [2:0] gold_count;
    wire [2:0] mutant_count;
    wire [319:0] gold_slots;
    wire [319:0] mutant_slots;
    wire [4:0] gold_pairs;
    wire [4:0] mutant_pairs;
    wire [2:0] gold_errors;
    wire [2:0] mutant_errors;

    ptd_lane #(
        .CORES_PER_LANE (C),
        .LANE           (0)
    ) gold (
        .clk           (clk),
        .reset         (reset),
        .scan_enable   (scan_enable),
        .queue_ready   (queue_ready),
        .read_request  (gold_request),
        .read_core     (gold_core),
        .read_grant    (read_grant),
        .read_valid    (landing),
        .read_data     (read_data),
        .read_kind     (read_kind),
        .hold          (hold),
        .record_count  (gold_count),
        .record_slots  (gold_slots),
        .record_pairs  (gold_pairs),
        .record_errors (gold_errors)
    );

    ptd_lane_mutant #(
        .CORES_PER_LANE (C),
        .LANE           (0)
    ) mutant (
        .clk           (clk),
        .reset         (reset),
        .scan_enable   (scan_enable),
        .queue_ready   (queue_ready),
        .read_request  (mutant_request),
        .read_core     (mutant_core),
        .read_grant    (read_grant),
        .read_valid    (landing),
        .read_data     (read_data),
        .read_kind     (read_kind),
        .hold          (hold),
        .record_count  (mutant_count),
        .record_slots  (mutant_slots),
        .record_pairs  (mutant_pairs),
        .record_errors (mutant_errors)
    );

    // First cycle and first reset
    reg first_cycle = 1'b1;
    reg reset_seen  = 1'b0;

    always @(posedge clk) begin
        first_cycle <= 1'b0;
        reset_seen  <= reset_seen || reset;
    end

    // Scan shift is held off. In shift every gated flop captures each cycle and the records carry no meaning.
    always @(*) begin
        assume (!scan_enable);
    end

    // Both copies start in one state and in reset. The flops without a reset start at any value.
    always @(*) begin
        if (first_cycle) begin
            assume (reset);
            assume (`LANE_STATE(gold) == `LANE_STATE(mutant));
        end
    end

    // The mutant changes no register input, so the copies stay in one state
    always @(*) begin
        assert (`LANE_STATE(gold) == `LANE_STATE(mutant));
    end

    // Outputs after the first reset
    always @(*) begin
        if (reset_seen) begin
            assert (gold_request == mutant_request);
            assert (gold_core == mutant_core);
            assert (gold_count == mutant_count);
            assert (gold_slots == mutant_slots);
            assert (gold_pairs == mutant_pairs);
            assert (gold_errors == mutant_errors);
        end
    end

    // Records that can come ahead of a target record: a split, the first TNT record, a middle TNT record that closes
    // no later, and the overflow when the target ends at byte 3. A split needs a short TNT packet before the first
    // closing packet, and the first TNT record is counted whenever one can be present.
    function [2:0] ahead_bound(input [3:0] first_member, input middle_valid, input [1:0] middle_position,
                               input [1:0] position, input overflow);
        begin
            ahead_bound = {2'b00, first_member != 4'd0} + 3'd1 + {2'b00, middle_valid && middle_position <= position}
                          + {2'b00, overflow && position == 2'd3};
        end
    endfunction

    wire [2:0] parse_ahead = ahead_bound(gold.first_member, gold.middle_valid, gold.middle_position,
                                         gold.event1_position, gold.p_overflow);
    wire [2:0] extract_ahead = ahead_bound(gold.e_first_member, gold.e_middle_valid, gold.e_middle_position,
                                           gold.e_event1_position, gold.e_overflow);
    wire [2:0] update_ahead = {2'b00, gold.u_split_valid && gold.u_split_position <= gold.u_event1_position}
                              + {2'b00, gold.u_first_valid && gold.u_first_position <= gold.u_event1_position}
                              + {2'b00, gold.u_middle_valid && gold.u_middle_position <= gold.u_event1_position}
                              + {2'b00, gold.u_overflow && gold.u_event1_position == 2'd3};

    // Invariants of lane 0, checked after the first reset
    always @(*) begin
        if (reset_seen) begin
            // A request is made only with room for its word and for the word landing now
            assert ({1'b0, gold.buffer_count} + landing + gold.request_valid <= 4'd4);

            // The second window parses the trace word of the first, which is popped only after it
            assert (!gold.window || (gold.buffer_count != 3'd0 && gold.head_kind != KIND_CONFIG));

            // A gap word without a sync packet in its low half leaves its core out of sync after the first window
            assert (!(gold.window && gold.head_gap && !gold.sync_low) || !gold.state_synced);

            // Stage P: an IP packet ends at byte 3 only after one one-byte packet, and an overflow comes with a sync
            assert (!gold.p_valid || gold.event1_kind != EVENT_IP || parse_ahead <= 3'd2);

            // Stage E holds what stage P produced
            assert (!gold.e_valid || gold.e_event1_kind != EVENT_IP || extract_ahead <= 3'd2);

            // Stage U: at most two one-slot records come ahead of a target record
            assert (!gold.u_valid || gold.u_event1_kind != EVENT_IP || update_ahead <= 3'd2);
        end
    end

endmodule
