// Formatter: each lane has its own packer of four output records, so an output record holds records of one lane
// only. Complete records go straight to the east output stage while the output buffer (four 256x64 macros, one per
// slot) is empty and into the buffer otherwise, and a backlog is read ahead of new records unless queue_pressure is
// high. Return, empty-stack and return-reserve overflow records wait in their own queue, served ahead of the buffer.
module ptd_formatter (
    input          clk,
    input          reset,
    input          scan_enable,
    input  [2:0]   lane0_count,
    input  [319:0] lane0_slots,
    input  [4:0]   lane0_pairs,
    input  [2:0]   lane0_errors,
    output         lane0_hold,
    input  [2:0]   lane1_count,
    input  [319:0] lane1_slots,
    input  [4:0]   lane1_pairs,
    input  [2:0]   lane1_errors,
    output         lane1_hold,
    input          return0_valid,
    input          return0_empty,
    input  [5:0]   return0_tag,
    input  [63:0]  return0_address,
    input          return1_valid,
    input          return1_empty,
    input  [5:0]   return1_tag,
    input  [63:0]  return1_address,
    input          queue_pressure,
    input  [31:0]  dropped_words,
    input  [31:0]  discarded_words,
    input  [7:0]   flush_idle,
    input          status_request,
    output         rec_valid,
    output [255:0] rec_data,
    input          rec_ready
);

    // Output records held per lane
    localparam        PACK_DEPTH      = 4;
    localparam [31:0] LAST_PACK_WIDE  = PACK_DEPTH - 1;
    localparam [1:0]  LAST_PACK       = LAST_PACK_WIDE[1:0];

    localparam [1:0] ENTRY_RETURN   = 2'd0;
    localparam [1:0] ENTRY_EMPTY    = 2'd1;
    localparam [1:0] ENTRY_OVERFLOW = 2'd2;

    localparam [3:0] KIND_RETURN   = 4'd3;
    localparam [3:0] KIND_OVERFLOW = 4'd6;
    localparam [3:0] KIND_EMPTY    = 4'd7;
    localparam [3:0] KIND_STATUS   = 4'd8;

    function [1:0] pack_advance(input [1:0] index, input [1:0] step);
        reg [2:0] sum;
        begin
            sum          = {1'b0, index} + {1'b0, step};
            pack_advance = (sum > {1'b0, LAST_PACK}) ? sum[1:0] - PACK_DEPTH[1:0] : sum[1:0];
        end
    endfunction

    function [31:0] saturating_add(input [31:0] count, input [3:0] increment);
        reg [32:0] sum;
        begin
            sum = {1'b0, count} + {29'd0, increment};
            saturating_add = sum[32] ? {32{1'b1}} : sum[31:0];
        end
    endfunction

    // Lane packers
    wire [5:0]   lane_count = {lane1_count, lane0_count};
    wire [639:0] lane_slots = {lane1_slots, lane0_slots};
    wire [9:0]   lane_pairs = {lane1_pairs, lane0_pairs};
    wire [1:0]   lane_hold;
    wire [1:0]   lane_ready;
    wire [511:0] lane_record;
    wire [1:0]   lane_take;

    genvar l;
    generate
        for (l = 0; l < 2; l = l + 1) begin : packer
            wire [2:0]   count = lane_count[3*l +: 3];
            wire [319:0] slots = lane_slots[320*l +: 320];
            wire [4:0]   pairs = lane_pairs[5*l +: 5];

            reg [1:0]  head;
            reg [1:0]  tail;
            reg [1:0]  fill;
            reg [2:0]  complete;
            reg [7:0]  idle;

            wire [256*PACK_DEPTH-1:0] entries;

            // Positions from the start of the tail record; a two-slot record never starts in slot 3
            reg [19:0] position;
            reg [3:0]  position_end;

            integer i;

            always @(*) begin
                position_end = {2'b00, fill};
                position     = 20'd0;
                for (i = 0; i < 5; i = i + 1) begin
                    if (i < count) begin
                        if (pairs[i] && position_end[1:0] == 2'd3) begin
                            position_end = position_end + 4'd1;
                        end
                        position[4*i +: 4] = position_end;
                        position_end       = position_end + 4'd1;
                    end
                end
            end

            // A lane window takes at most seven positions (five slots and two pads), which span three records
            // once the tail record holds two slots. The record leaving in this cycle counts as free. A fourth
            // record keeps a lane running while the other lane or a return takes the output for a cycle.
            wire [2:0] room_needed = fill[1] ? 3'd3 : 3'd2;
            wire [2:0] room_free   = PACK_DEPTH[2:0] - complete + {2'b00, lane_take[l]};
            wire       hold        = room_needed > room_free;

            wire write      = ~hold & count != 3'd0;
            wire waiting    = fill != 2'd0 & count == 3'd0;
            wire [8:0] idle_next = {1'b0, idle} + 9'd1;
            wire flush      = waiting & idle_next >= {1'b0, flush_idle};
            wire take       = lane_take[l];
            wire [1:0] step = write ? position_end[3:2] : {1'b0, flush};

            always @(posedge clk) begin
                if (reset) begin
                    head     <= 2'd0;
                    tail     <= 2'd0;
                    fill     <= 2'd0;
                    complete <= 3'd0;
                    idle     <= 8'd0;
                end else begin
                    if (take) begin
                        head <= pack_advance(head, 2'd1);
                    end
                    tail     <= pack_advance(tail, step);
                    complete <= complete + {1'b0, step} - {2'b00, take};
                    if (write) begin
                        fill <= position_end[1:0];
                    end else if (flush) begin
                        fill <= 2'd0;
                    end
                    if (waiting && !flush) begin
                        idle <= idle_next[7:0];
                    end else begin
                        idle <= 8'd0;
                    end
                end
            end

            // Record slots
            genvar e;
            genvar s;
            for (e = 0; e < PACK_DEPTH; e = e + 1) begin : entry
                localparam [1:0] INDEX = e;

                wire [1:0] relative = INDEX - tail;

                for (s = 0; s < 4; s = s + 1) begin : slot
                    localparam [1:0] SLOT = s;

                    wire [3:0] place = {relative, SLOT};
                    reg        written;
                    reg [63:0] data_in;

                    integer k;

                    always @(*) begin
                        written = 1'b0;
                        data_in = 64'd0;
                        for (k = 0; k < 5; k = k + 1) begin
                            if (k < count && position[4*k +: 4] == place) begin
                                written = 1'b1;
                                data_in = data_in | slots[64*k +: 64];
                            end
                        end
                    end

                    wire slot_clock;

                    ptd_clock_gate u_slot_gate (
                        .clk         (clk),
                        .enable      (write & written),
                        .test_enable (scan_enable),
                        .gated_clk   (slot_clock)
                    );

                    reg [63:0] data;
                    reg        valid;

                    always @(posedge slot_clock) begin
                        data <= data_in;
                    end

                    // Slots left empty in a record read as zero
                    always @(posedge clk) begin
                        if (reset) begin
                            valid <= 1'b0;
                        end else if (write && written) begin
                            valid <= 1'b1;
                        end else if (take && head == INDEX) begin
                            valid <= 1'b0;
                        end
                    end

                    assign entries[256*e+64*s +: 64] = data & {64{valid}};
                end
            end

            wire [255:0] record = entries[256*head +: 256];

            assign lane_hold[l]          = hold;
            assign lane_ready[l]         = complete != 3'd0;
            assign lane_record[256*l +: 256] = record;
        end
    endgenerate

    assign lane0_hold = lane_hold[0];
    assign lane1_hold = lane_hold[1];

    // Counters and status
    reg [31:0] decode_errors;
    reg [31:0] dropped_pops;

    wire [3:0] new_errors = (lane_hold[0] ? 4'd0 : {1'b0, lane0_errors}) + (lane_hold[1] ? 4'd0 : {1'b0, lane1_errors});

    always @(posedge clk) begin
        if (reset) begin
            decode_errors <= 32'd0;
        end else begin
            decode_errors <= saturating_add(decode_errors, new_errors);
        end
    end

    reg         status_pending;
    reg [127:0] status_counts;
    wire        status_take;

    always @(posedge clk) begin
        if (reset) begin
            status_pending <= 1'b0;
        end else if (status_request) begin
            status_pending <= 1'b1;
        end else if (status_take) begin
            status_pending <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (status_request) begin
            status_counts <= {decode_errors, dropped_pops, discarded_words, dropped_words};
        end
    end

    wire [255:0] status_record = {KIND_STATUS, 4'd0, 4'd3, 20'd0, status_counts[127:96],
                                  KIND_STATUS, 4'd0, 4'd2, 20'd0, status_counts[95:64],
                                  KIND_STATUS, 4'd0, 4'd1, 20'd0, status_counts[63:32],
                                  KIND_STATUS, 4'd0, 4'd0, 20'd0, status_counts[31:0]};

    // Candidate for the output buffer
    reg lane_turn;

    wire         pick_lane1     = lane_ready[1] & (~lane_ready[0] | lane_turn);
    wire         candidate      = status_pending | lane_ready[0] | lane_ready[1];
    wire [255:0] candidate_data = status_pending ? status_record
                                                 : (pick_lane1 ? lane_record[511:256] : lane_record[255:0]);
    wire         candidate_take;

    assign status_take = candidate_take & status_pending;
    assign lane_take   = {2{candidate_take & ~status_pending}} & {pick_lane1, ~pick_lane1};

    always @(posedge clk) begin
        if (reset) begin
            lane_turn <= 1'b0;
        end else if (lane_take != 2'b00) begin
            lane_turn <= lane_take[0];
        end
    end

    // Return queue
    reg [2:0]  return_head;
    reg [2:0]  return_tail;
    reg [3:0]  return_count;
    reg        drop_pending;
    reg [31:0] drop_count;
    reg [5:0]  drop_tag;

    wire        return_valid   = return0_valid | return1_valid;
    wire [71:0] return_arrival = return1_valid ? {1'b0, return1_empty, return1_tag, return1_address}
                                               : {1'b0, return0_empty, return0_tag, return0_address};
    wire        return_push;
    wire [1:0]  return_leave   = return_push ? ((return_count == 4'd1) ? 2'd1 : 2'd2) : 2'd0;
    wire [3:0]  return_kept    = return_count - {2'b00, return_leave};
    wire        return_room    = return_kept != 4'd8;
    wire        return_write   = return_valid & return_room;
    wire        return_drop    = return_valid & ~return_room;
    wire        overflow_write = drop_pending & ~return_valid & return_room;
    wire        entry_write    = return_write | overflow_write;
    wire [71:0] entry_in       = overflow_write ? {ENTRY_OVERFLOW, drop_tag, 32'd0, drop_count} : return_arrival;

    always @(posedge clk) begin
        if (reset) begin
            return_head  <= 3'd0;
            return_tail  <= 3'd0;
            return_count <= 4'd0;
        end else begin
            return_head  <= return_head + {1'b0, return_leave};
            return_tail  <= return_tail + {2'b00, entry_write};
            return_count <= return_kept + {3'b000, entry_write};
        end
    end

    // The overflow record counts the pops dropped since the last one and names the first of them
    always @(posedge clk) begin
        if (reset) begin
            drop_pending <= 1'b0;
            drop_count   <= 32'd0;
            dropped_pops <= 32'd0;
        end else begin
            if (return_drop) begin
                dropped_pops <= saturating_add(dropped_pops, 4'd1);
                drop_pending <= 1'b1;
                drop_count   <= saturating_add(drop_count, 4'd1);
            end else if (overflow_write) begin
                drop_pending <= 1'b0;
                drop_count   <= 32'd0;
            end
        end
    end

    always @(posedge clk) begin
        if (return_drop && !drop_pending) begin
            drop_tag <= return_arrival[69:64];
        end
    end

    wire [575:0] return_flat;

    genvar q;
    generate
        for (q = 0; q < 8; q = q + 1) begin : return_entry
            localparam [2:0] INDEX = q;

            wire entry_clock;

            ptd_clock_gate u_entry_gate (
                .clk         (clk),
                .enable      (entry_write & return_tail == INDEX),
                .test_enable (scan_enable),
                .gated_clk   (entry_clock)
            );

            reg [71:0] entry;

            always @(posedge entry_clock) begin
                entry <= entry_in;
            end

            assign return_flat[72*q +: 72] = entry;
        end
    endgenerate

    function [127:0] return_slots(input [71:0] entry);
        begin
            case (entry[71:70])
                ENTRY_RETURN:   return_slots = {entry[63:0], KIND_RETURN, entry[69:64], 54'd0};
                ENTRY_EMPTY:    return_slots = {64'd0, KIND_EMPTY, entry[69:64], 54'd0};
                default:        return_slots = {64'd0, KIND_OVERFLOW, entry[69:64], 2'd1, 20'd0, entry[31:0]};
            endcase
        end
    endfunction

    wire [2:0]   return_second = return_head + 3'd1;
    wire [71:0]  return_first  = return_flat[72*return_head +: 72];
    wire [71:0]  return_next   = return_flat[72*return_second +: 72];
    wire [127:0] return_upper  = (return_count == 4'd1) ? 128'd0 : return_slots(return_next);
    wire [255:0] return_record = {return_upper, return_slots(return_first)};

    // Output buffer and east output stage
    reg [8:0] buffer_count;
    reg [7:0] buffer_read;
    reg [7:0] buffer_write;
    reg       read_landing;
    reg [2:0] out_valid;

    wire [1:0] out_count = {1'b0, out_valid[0]} + {1'b0, out_valid[1]} + {1'b0, out_valid[2]};
    wire       out_room  = out_count != 2'd3;

    // One record enters the output stage per edge: a landing buffer read, else the return queue, else a bypass
    wire return_waiting = return_count != 4'd0;
    wire buffer_empty   = buffer_count == 9'd0;
    wire buffer_full    = buffer_count[8];

    assign return_push = ~read_landing & return_waiting & out_room;

    wire bypass      = ~read_landing & ~return_waiting & buffer_empty & candidate & out_room;
    wire write_wins  = queue_pressure & candidate & ~buffer_full;
    wire read_issue  = ~buffer_empty & ~return_waiting & ({1'b0, out_count} + {2'b00, read_landing} <= 3'd2)
                       & ~write_wins;
    // The read that empties the buffer holds the next record back for a cycle, so that it can bypass the buffer
    // instead of starting a new backlog of one
    wire write_defer = buffer_empty & read_landing & ~out_count[1];
    // While the buffer is empty and the output stage has room, a record that loses the cycle to the return queue
    // waits in its packer, because writing it would start a backlog that halves the rate of the single-port buffer
    wire write_needed = ~buffer_empty | read_landing | ~out_room;
    wire write_issue  = candidate & ~bypass & ~read_issue & ~buffer_full & ~write_defer & write_needed;

    assign candidate_take = bypass | write_issue;

    always @(posedge clk) begin
        if (reset) begin
            buffer_count <= 9'd0;
            buffer_read  <= 8'd0;
            buffer_write <= 8'd0;
            read_landing <= 1'b0;
        end else begin
            buffer_count <= buffer_count + {8'd0, write_issue} - {8'd0, read_issue};
            read_landing <= read_issue;
            if (read_issue) begin
                buffer_read <= buffer_read + 8'd1;
            end
            if (write_issue) begin
                buffer_write <= buffer_write + 8'd1;
            end
        end
    end

    wire [255:0] buffer_data;

    ptd_sram_256x64 u_out_ram0 (
        .clk        (clk),
        .enable     (read_issue | write_issue),
        .write      (write_issue),
        .address    (write_issue ? buffer_write : buffer_read),
        .write_data (candidate_data[63:0]),
        .read_data  (buffer_data[63:0])
    );

    ptd_sram_256x64 u_out_ram1 (
        .clk        (clk),
        .enable     (read_issue | write_issue),
        .write      (write_issue),
        .address    (write_issue ? buffer_write : buffer_read),
        .write_data (candidate_data[127:64]),
        .read_data  (buffer_data[127:64])
    );

    ptd_sram_256x64 u_out_ram2 (
        .clk        (clk),
        .enable     (read_issue | write_issue),
        .write      (write_issue),
        .address    (write_issue ? buffer_write : buffer_read),
        .write_data (candidate_data[191:128]),
        .read_data  (buffer_data[191:128])
    );

    ptd_sram_256x64 u_out_ram3 (
        .clk        (clk),
        .enable     (read_issue | write_issue),
        .write      (write_issue),
        .address    (write_issue ? buffer_write : buffer_read),
        .write_data (candidate_data[255:192]),
        .read_data  (buffer_data[255:192])
    );

    wire         push      = read_landing | return_push | bypass;
    wire [255:0] push_data = read_landing ? buffer_data : (return_push ? return_record : candidate_data);

    // Output register and skid, oldest first. rec_ready reaches only their clock-gate enables and valid bits.
    wire transfer = out_valid[0] & rec_ready;

    wire out_enable0 = transfer | (~out_valid[0] & push);
    wire out_enable1 = transfer ? out_valid[1] : (out_valid[0] & ~out_valid[1] & push);
    wire out_enable2 = push & (transfer ? out_valid[2] : (out_valid[1] & ~out_valid[2]));

    wire [1:0] next_count = out_count + {1'b0, push} - {1'b0, transfer};

    always @(posedge clk) begin
        if (reset) begin
            out_valid <= 3'b000;
        end else begin
            out_valid <= {next_count == 2'd3, next_count[1], next_count != 2'd0};
        end
    end

    wire out_clock0;
    wire out_clock1;
    wire out_clock2;

    ptd_clock_gate u_out_gate0 (
        .clk         (clk),
        .enable      (out_enable0),
        .test_enable (scan_enable),
        .gated_clk   (out_clock0)
    );

    ptd_clock_gate u_out_gate1 (
        .clk         (clk),
        .enable      (out_enable1),
        .test_enable (scan_enable),
        .gated_clk   (out_clock1)
    );

    ptd_clock_gate u_out_gate2 (
        .clk         (clk),
        .enable      (out_enable2),
        .test_enable (scan_enable),
        .gated_clk   (out_clock2)
    );

    reg [255:0] out_data0;
    reg [255:0] out_data1;
    reg [255:0] out_data2;

    always @(posedge out_clock0) begin
        out_data0 <= out_valid[1] ? out_data1 : push_data;
    end

    always @(posedge out_clock1) begin
        out_data1 <= out_valid[2] ? out_data2 : push_data;
    end

    always @(posedge out_clock2) begin
        out_data2 <= push_data;
    end

    assign rec_valid = out_valid[0];
    assign rec_data  = out_data0;

endmodule
