// Decode lane: a round-robin scheduler fetches the queued words of its cores into a four-word buffer, and each word
// is parsed in two windows of 4 bytes, one window per cycle. Stage P finds the packet boundaries from the core's
// carry state, stage E extracts payloads, stage U applies the last-IP, context and TNT updates, and stage R orders the
// records into slots for the formatter. Per-core state sits in flops behind per-core clock gates, and the whole
// pipeline stops while the formatter raises hold.
module ptd_lane #(
    parameter CORES_PER_LANE = 16,
    parameter LANE           = 0
) (
    input                               clk,
    input                               reset,
    input                               scan_enable,
    input  [CORES_PER_LANE-1:0]         queue_ready,
    output                              read_request,
    output [$clog2(CORES_PER_LANE)-1:0] read_core,
    input                               read_grant,
    input                               read_valid,
    input  [63:0]                       read_data,
    input  [1:0]                        read_kind,
    input                               hold,
    output [2:0]                        record_count,
    output [319:0]                      record_slots,
    output [4:0]                        record_pairs,
    output [2:0]                        record_errors
);

    localparam C  = CORES_PER_LANE;
    localparam CB = $clog2(C);
    localparam EW = CB + 66;
    localparam CP = 1 << CB;

    localparam [31:0] LANE_WIDE = LANE;
    localparam        LANE_BIT  = LANE_WIDE[0];

    localparam [1:0]  KIND_CONFIG = 2'd1;
    localparam [31:0] SYNC_PACKET = 32'h8202_8202;

    // Packet types, the first seven also carried for a packet that continues
    localparam [3:0] TYPE_NONE     = 4'd0;
    localparam [3:0] TYPE_IP1      = 4'd1;
    localparam [3:0] TYPE_IP4      = 4'd4;
    localparam [3:0] TYPE_CONTEXT  = 4'd5;
    localparam [3:0] TYPE_SYNC     = 4'd6;
    localparam [3:0] TYPE_LONG_TNT = 4'd7;
    localparam [3:0] TYPE_PAD      = 4'd8;
    localparam [3:0] TYPE_TNT      = 4'd9;
    localparam [3:0] TYPE_ERROR    = 4'd10;
    localparam [3:0] TYPE_EXTENDED = 4'd11;

    // Event kinds for the last-IP update
    localparam [1:0] EVENT_NONE    = 2'd0;
    localparam [1:0] EVENT_IP      = 2'd1;
    localparam [1:0] EVENT_CONTEXT = 2'd2;
    localparam [1:0] EVENT_SYNC    = 2'd3;

    localparam [3:0] KIND_TNT      = 4'd1;
    localparam [3:0] KIND_TARGET   = 4'd2;
    localparam [3:0] KIND_CONTEXT  = 4'd4;
    localparam [3:0] KIND_SYNC     = 4'd5;
    localparam [3:0] KIND_OVERFLOW = 4'd6;

    function [3:0] header_type(input [7:0] header, input [7:0] following, input following_known);
        begin
            if (header == 8'h00) begin
                header_type = TYPE_PAD;
            end else if (header == 8'h02) begin
                if (!following_known) begin
                    header_type = TYPE_EXTENDED;
                end else if (following == 8'hA3) begin
                    header_type = TYPE_LONG_TNT;
                end else if (following == 8'h43) begin
                    header_type = TYPE_CONTEXT;
                end else if (following == 8'h82) begin
                    header_type = TYPE_SYNC;
                end else begin
                    header_type = TYPE_ERROR;
                end
            end else if (!header[0]) begin
                header_type = TYPE_TNT;
            end else if (header[4:0] == 5'b01101 && header[7:5] != 3'd0 && header[7:5] <= 3'd4) begin
                header_type = {1'b0, header[7:5]};
            end else begin
                header_type = TYPE_ERROR;
            end
        end
    endfunction

    // Bytes still to come after the header byte
    function [3:0] tail_length(input [3:0] kind);
        begin
            case (kind)
                4'd1:          tail_length = 4'd2;
                4'd2:          tail_length = 4'd4;
                4'd3:          tail_length = 4'd6;
                4'd4:          tail_length = 4'd8;
                TYPE_CONTEXT:  tail_length = 4'd3;
                TYPE_SYNC:     tail_length = 4'd3;
                TYPE_LONG_TNT: tail_length = 4'd7;
                default:       tail_length = 4'd0;
            endcase
        end
    endfunction

    function [5:0] tag_of(input [CB-1:0] core);
        reg [5:0] tag;
        begin
            tag        = 6'd0;
            tag[CB:1]  = core;
            tag[0]     = LANE_BIT;
            tag_of     = tag;
        end
    endfunction

    function [63:0] tnt_slot(input [5:0] tag, input [5:0] count, input [46:0] bits);
        begin
            tnt_slot = {KIND_TNT, tag, count, 1'b0, bits};
        end
    endfunction

    wire advance = ~hold;

    // Fetch
    reg          request_valid;
    reg [CB-1:0] request_core;
    reg [CB-1:0] last_core;
    reg [CB-1:0] landing_core;

    assign read_request = request_valid;
    assign read_core    = request_core;

    reg [2:0]    buffer_count;
    reg [EW-1:0] buffer_entry0;
    reg [EW-1:0] buffer_entry1;
    reg [EW-1:0] buffer_entry2;
    reg [EW-1:0] buffer_entry3;
    reg          window;

    wire          head_valid  = buffer_count != 3'd0;
    wire [CB-1:0] head_core   = buffer_entry0[EW-1:66];
    wire [1:0]    head_kind   = buffer_entry0[65:64];
    wire [63:0]   head_data   = buffer_entry0[63:0];
    wire          head_config = head_valid & head_kind == KIND_CONFIG;
    wire          head_trace  = head_valid & head_kind != KIND_CONFIG;
    wire          head_gap    = head_kind[1];
    wire          parse_step  = advance & head_trace;
    wire          config_step = advance & head_config;
    wire          buffer_pop  = config_step | (parse_step & window);
    wire          granted     = request_valid & read_grant;

    // A new request lands two edges later and must find room even if hold stops the buffer in between. With four
    // words the lane can keep asking every cycle, which it needs when the dispatcher's writes to one core refuse
    // every other read.
    wire [2:0] buffer_claim = buffer_count + {2'b00, read_valid} + {2'b00, granted};
    wire       buffer_room  = buffer_claim <= 3'd3 + {2'b00, buffer_pop};

    reg [C-1:0] granted_select;
    reg [C-1:0] upper_select;

    integer f;

    always @(*) begin
        for (f = 0; f < C; f = f + 1) begin
            granted_select[f] = granted && request_core == f[CB-1:0];
            upper_select[f]   = f[CB-1:0] > last_core;
        end
    end

    wire [C-1:0] candidates       = queue_ready & ~granted_select;
    wire [C-1:0] upper_candidates = candidates & upper_select;

    function [CB-1:0] lowest_index(input [C-1:0] bits);
        integer i;
        begin
            lowest_index = {CB{1'b0}};
            for (i = C - 1; i >= 0; i = i - 1) begin
                if (bits[i]) begin
                    lowest_index = i[CB-1:0];
                end
            end
        end
    endfunction

    wire          other_ready = candidates != {C{1'b0}};
    wire [CB-1:0] other_core  = (upper_candidates != {C{1'b0}}) ? lowest_index(upper_candidates)
                                                                : lowest_index(candidates);

    // queue_ready does not show this cycle's grant yet, so the granted core is asked again only when no other core
    // is ready. The dispatcher refuses that request if the grant took the last entry.
    always @(posedge clk) begin
        if (reset) begin
            request_valid <= 1'b0;
        end else begin
            request_valid <= (other_ready | granted) & buffer_room;
        end
    end

    always @(posedge clk) begin
        if (other_ready) begin
            request_core <= other_core;
        end
        if (granted) begin
            landing_core <= request_core;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            last_core <= {CB{1'b0}};
        end else if (granted) begin
            last_core <= request_core;
        end
    end

    // Word buffer, head in entry 0
    wire [EW-1:0] landing_entry = {landing_core, read_kind, read_data};
    wire [2:0]    kept_count    = buffer_count - {2'b00, buffer_pop};

    always @(posedge clk) begin
        if (reset) begin
            buffer_count <= 3'd0;
        end else begin
            buffer_count <= kept_count + {2'b00, read_valid};
        end
    end

    always @(posedge clk) begin
        if (read_valid && kept_count == 3'd0) begin
            buffer_entry0 <= landing_entry;
        end else if (buffer_pop) begin
            buffer_entry0 <= buffer_entry1;
        end
        if (read_valid && kept_count == 3'd1) begin
            buffer_entry1 <= landing_entry;
        end else if (buffer_pop) begin
            buffer_entry1 <= buffer_entry2;
        end
        if (read_valid && kept_count == 3'd2) begin
            buffer_entry2 <= landing_entry;
        end else if (buffer_pop) begin
            buffer_entry2 <= buffer_entry3;
        end
        if (read_valid && kept_count == 3'd3) begin
            buffer_entry3 <= landing_entry;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            window <= 1'b0;
        end else if (parse_step) begin
            window <= ~window;
        end
    end

    // Stage P: packet boundaries
    wire [56*CP-1:0] bytes_flat;
    wire [4*CP-1:0]  remaining_flat;
    wire [3*CP-1:0]  type_flat;
    wire [CP-1:0]    extended_flat;
    wire [CP-1:0]    synced_flat;
    wire [3*CP-1:0]  control_flat;

    wire [55:0] state_bytes     = bytes_flat[head_core*56 +: 56];
    wire [3:0]  state_remaining = remaining_flat[head_core*4 +: 4];
    wire [2:0]  state_type      = type_flat[head_core*3 +: 3];
    wire        state_extended  = extended_flat[head_core];
    wire        state_synced    = synced_flat[head_core];
    wire [2:0]  state_control   = control_flat[head_core*3 +: 3];

    // Byte 4 looks ahead for a 02 header at the end of the first window
    wire [39:0] window_bytes = window ? {8'h00, head_data[63:32]} : head_data[39:0];
    wire        sync_low     = head_data[31:0] == SYNC_PACKET;
    wire        sync_high    = head_data[63:32] == SYNC_PACKET;

    wire [15:0] types;
    wire [3:0]  one_byte;

    genvar j;
    generate
        for (j = 0; j < 4; j = j + 1) begin : position
            assign types[4*j +: 4] = header_type(window_bytes[8*j +: 8], window_bytes[8*j+8 +: 8], j < 3 || !window);
            assign one_byte[j]     = types[4*j +: 4] == TYPE_PAD || types[4*j +: 4] == TYPE_TNT
                                     || types[4*j +: 4] == TYPE_ERROR;
        end
    endgenerate

    wire three_byte_first  = types[3:0] == TYPE_IP1;
    wire three_byte_second = types[7:4] == TYPE_IP1;
    wire four_byte_first   = types[3:0] == TYPE_CONTEXT || types[3:0] == TYPE_SYNC;

    // Resynchronization: a gap entry or a core out of sync starts at a sync packet at offset 0 or 4
    wire restart       = (head_gap & ~window) | ~state_synced;
    wire restart_found = window ? sync_high : sync_low;
    wire skip          = restart & ~restart_found;

    // A 02 header at the end of the previous word is resolved by the first byte of this one
    wire second_long     = window_bytes[7:0] == 8'hA3;
    wire second_context  = window_bytes[7:0] == 8'h43;
    wire second_sync     = window_bytes[7:0] == 8'h82;
    wire second_valid    = second_long | second_context | second_sync;
    wire resume_extended = ~restart & state_extended;
    wire extended_error  = resume_extended & ~second_valid;

    reg [3:0] continue_count;
    reg [2:0] continue_type;

    always @(*) begin
        continue_type = state_type;
        if (restart) begin
            continue_count = 4'd0;
        end else if (resume_extended) begin
            continue_count = second_valid ? (second_long ? 4'd7 : 4'd3) : 4'd0;
            continue_type  = second_long ? TYPE_LONG_TNT[2:0] : (second_context ? TYPE_CONTEXT[2:0] : TYPE_SYNC[2:0]);
        end else begin
            continue_count = state_remaining;
        end
    end

    wire [3:0] continue_end = {1'b0, continue_type};

    wire [3:0] header;

    assign header[0] = ~skip & continue_count == 4'd0;
    assign header[1] = ~skip & (continue_count == 4'd1 | header[0] & one_byte[0]);
    assign header[2] = ~skip & (continue_count == 4'd2 | header[1] & one_byte[1]);
    assign header[3] = ~skip & (continue_count == 4'd3 | header[2] & one_byte[2] | header[0] & three_byte_first);

    reg [15:0] end_type;

    always @(*) begin
        end_type = {4{TYPE_NONE}};

        if (continue_count == 4'd1) begin
            end_type[3:0] = continue_end;
        end else if (header[0] & one_byte[0]) begin
            end_type[3:0] = types[3:0];
        end

        if (continue_count == 4'd2) begin
            end_type[7:4] = continue_end;
        end else if (header[1] & one_byte[1]) begin
            end_type[7:4] = types[7:4];
        end

        if (continue_count == 4'd3) begin
            end_type[11:8] = continue_end;
        end else if (header[2] & one_byte[2]) begin
            end_type[11:8] = types[11:8];
        end else if (header[0] & three_byte_first) begin
            end_type[11:8] = TYPE_IP1;
        end

        if (continue_count == 4'd4) begin
            end_type[15:12] = continue_end;
        end else if (header[3] & one_byte[3]) begin
            end_type[15:12] = types[15:12];
        end else if (header[1] & three_byte_second) begin
            end_type[15:12] = TYPE_IP1;
        end else if (header[0] & four_byte_first) begin
            end_type[15:12] = types[3:0];
        end
    end

    // Packet that runs past the window
    reg [3:0] next_remaining;
    reg [2:0] next_type;
    reg       next_extended;

    always @(*) begin
        next_remaining = 4'd0;
        next_type      = continue_type;
        next_extended  = 1'b0;
        if (continue_count > 4'd4) begin
            next_remaining = continue_count - 4'd4;
        end else if (header[3] & ~one_byte[3]) begin
            next_type = types[14:12];
            if (types[15:12] == TYPE_EXTENDED) begin
                next_extended = 1'b1;
            end else begin
                next_remaining = tail_length(types[15:12]);
            end
        end else if (header[2] & ~one_byte[2]) begin
            next_type      = types[10:8];
            next_remaining = tail_length(types[11:8]) - 4'd1;
        end else if (header[1] & ~one_byte[1] & ~three_byte_second) begin
            next_type      = types[6:4];
            next_remaining = tail_length(types[7:4]) - 4'd2;
        end else if (header[0] & ~one_byte[0] & ~three_byte_first & ~four_byte_first) begin
            next_type      = types[2:0];
            next_remaining = tail_length(types[3:0]) - 4'd3;
        end
    end

    wire next_synced = ~reset & (~restart | restart_found);

    // The previous word's bytes stay in the carry until the second window has used them
    wire [55:0] next_bytes = window ? head_data[63:8] : state_bytes;

    reg [2:0] parse_errors;

    integer e;

    always @(*) begin
        parse_errors = {2'b00, extended_error};
        for (e = 0; e < 4; e = e + 1) begin
            if (end_type[4*e +: 4] == TYPE_ERROR) begin
                parse_errors = parse_errors + 3'd1;
            end
        end
    end

    // Eleven bytes reach back far enough for a 9-byte packet that ends in this window
    wire [87:0] stream_bytes = window ? {head_data, state_bytes[55:32]} : {head_data[31:0], state_bytes};

    wire overflow       = head_gap & (window ? ~sync_low : sync_low);
    wire [1:0] overflow_cause = {head_kind[0], 1'b0};

    reg          p_valid;
    reg [CB-1:0] p_core;
    reg          p_window;
    reg [2:0]    p_control;
    reg          p_overflow;
    reg [1:0]    p_overflow_cause;
    reg [2:0]    p_errors;
    reg [87:0]   p_bytes;
    reg [15:0]   p_end_type;

    wire p_clock;

    ptd_clock_gate u_parse_gate (
        .clk         (clk),
        .enable      (parse_step),
        .test_enable (scan_enable),
        .gated_clk   (p_clock)
    );

    always @(posedge clk) begin
        if (reset) begin
            p_valid <= 1'b0;
        end else if (advance) begin
            p_valid <= head_trace;
        end
    end

    always @(posedge p_clock) begin
        p_core           <= head_core;
        p_window         <= window;
        p_control        <= state_control;
        p_overflow       <= overflow;
        p_overflow_cause <= overflow_cause;
        p_errors         <= parse_errors;
        p_bytes          <= stream_bytes;
        p_end_type       <= end_type;
    end

    // Stage E: payloads
    reg [1:0]  event1_kind;
    reg [1:0]  event1_position;
    reg [2:0]  event1_size;
    reg [63:0] event1_payload;
    reg        long_present;
    reg [47:0] long_payload;
    reg [3:0]  short_tnt;
    reg [3:0]  closer;
    reg [23:0] short_bits;
    reg [11:0] short_counts;

    integer p;

    always @(*) begin
        event1_kind     = EVENT_NONE;
        event1_position = 2'd0;
        event1_size     = 3'd0;
        event1_payload  = 64'd0;
        long_present    = 1'b0;
        long_payload    = 48'd0;
        short_tnt       = 4'd0;
        closer          = 4'd0;
        for (p = 3; p >= 0; p = p - 1) begin
            if (p_end_type[4*p +: 4] != TYPE_NONE && p_end_type[4*p +: 4] <= TYPE_SYNC) begin
                event1_position = p[1:0];
                event1_size     = p_end_type[4*p +: 3];
                if (p_end_type[4*p +: 4] == TYPE_CONTEXT) begin
                    event1_kind    = EVENT_CONTEXT;
                    event1_payload = {48'd0, p_bytes[8*p+48 +: 16]};
                end else if (p_end_type[4*p +: 4] == TYPE_SYNC) begin
                    event1_kind    = EVENT_SYNC;
                    event1_payload = 64'd0;
                end else begin
                    event1_kind = EVENT_IP;
                    case (p_end_type[4*p +: 2])
                        2'd1:    event1_payload = {48'd0, p_bytes[8*p+48 +: 16]};
                        2'd2:    event1_payload = {32'd0, p_bytes[8*p+32 +: 32]};
                        2'd3:    event1_payload = {16'd0, p_bytes[8*p+16 +: 48]};
                        default: event1_payload = p_bytes[8*p +: 64];
                    endcase
                end
            end
            if (p_end_type[4*p +: 4] == TYPE_LONG_TNT) begin
                long_present = 1'b1;
                long_payload = p_bytes[8*p+16 +: 48];
            end
            if (p_end_type[4*p +: 4] == TYPE_TNT) begin
                short_tnt[p] = 1'b1;
            end
            if ((p_end_type[4*p +: 4] != TYPE_NONE && p_end_type[4*p +: 4] <= TYPE_SYNC)
                || p_end_type[4*p +: 4] == TYPE_ERROR) begin
                closer[p] = 1'b1;
            end
        end
    end

    // A second update in the window can only be a 3-byte IP packet in bytes 1 to 3 after one that ends at byte 0
    wire        event2_valid   = event1_kind != EVENT_NONE && event1_position == 2'd0 && p_end_type[15:12] == TYPE_IP1;
    wire [15:0] event2_payload = p_bytes[72 +: 16];

    // Short TNT: the bits below the stop bit, turned so that the oldest is bit 0
    generate
        for (j = 0; j < 4; j = j + 1) begin : short_decode
            wire [7:1] header_byte = p_bytes[8*j+57 +: 7];
            reg  [5:0] reversed;
            reg  [2:0] count;
            integer    b;

            always @(*) begin
                count = 3'd0;
                for (b = 2; b < 8; b = b + 1) begin
                    if (header_byte[b]) begin
                        count = b[2:0] - 3'd1;
                    end
                end
                for (b = 0; b < 6; b = b + 1) begin
                    reversed[b] = header_byte[6-b];
                end
            end

            wire [5:0] aligned = reversed >> (3'd6 - count);

            always @(*) begin
                short_bits[6*j +: 6] = aligned[5:0];
                short_counts[3*j +: 3] = count;
            end
        end
    endgenerate

    // Long TNT: stop bit search and bit reversal. A payload without a TNT bit is a decode error.
    reg [46:0] long_reversed;
    reg [5:0]  long_count;

    integer b;

    always @(*) begin
        long_count = 6'd0;
        for (b = 0; b < 48; b = b + 1) begin
            if (long_payload[b]) begin
                long_count = b[5:0];
            end
        end
        for (b = 0; b < 47; b = b + 1) begin
            long_reversed[b] = long_payload[46-b];
        end
    end

    wire        long_bad  = long_present & long_count == 6'd0;
    wire        long_good = long_present & ~long_bad;
    wire [46:0] long_bits = long_reversed >> (6'd47 - long_count);

    // TNT segments between closing packets. Only the first one can join the record left open by the previous window.
    reg [23:0] first_bits;
    reg [4:0]  first_total;
    reg [3:0]  first_member;
    reg [19:0] first_before;
    reg        first_closed;
    reg [1:0]  first_position;
    reg        middle_valid;
    reg [1:0]  middle_position;
    reg [11:0] middle_bits;
    reg [3:0]  middle_count;
    reg [17:0] last_bits;
    reg [4:0]  last_count;
    reg [23:0] segment_bits;
    reg [4:0]  segment_count;

    integer s;

    always @(*) begin
        first_bits      = 24'd0;
        first_total     = 5'd0;
        first_member    = 4'd0;
        first_before    = 20'd0;
        first_closed    = 1'b0;
        first_position  = 2'd0;
        middle_valid    = 1'b0;
        middle_position = 2'd0;
        middle_bits     = 12'd0;
        middle_count    = 4'd0;
        segment_bits    = 24'd0;
        segment_count   = 5'd0;
        for (s = 0; s < 4; s = s + 1) begin
            first_member[s]       = short_tnt[s] & ~first_closed;
            first_before[5*s +: 5] = segment_count;
            if (short_tnt[s]) begin
                segment_bits  = segment_bits | ({18'd0, short_bits[6*s +: 6]} << segment_count);
                segment_count = segment_count + {2'b00, short_counts[3*s +: 3]};
            end
            if (closer[s] || (long_bad && p_end_type[4*s +: 4] == TYPE_LONG_TNT)) begin
                if (!first_closed) begin
                    first_bits     = segment_bits;
                    first_total    = segment_count;
                    first_closed   = 1'b1;
                    first_position = s[1:0];
                end else if (segment_count != 5'd0) begin
                    middle_valid    = 1'b1;
                    middle_position = s[1:0];
                    middle_bits     = segment_bits[11:0];
                    middle_count    = segment_count[3:0];
                end
                segment_bits  = 24'd0;
                segment_count = 5'd0;
            end
        end
        if (!first_closed) begin
            first_bits  = segment_bits;
            first_total = segment_count;
        end
        last_bits  = segment_bits[17:0];
        last_count = segment_count;
    end

    reg          e_valid;
    reg [CB-1:0] e_core;
    reg          e_window;
    reg [2:0]    e_control;
    reg          e_overflow;
    reg [1:0]    e_overflow_cause;
    reg [2:0]    e_errors;
    reg [1:0]    e_event1_kind;
    reg [1:0]    e_event1_position;
    reg [2:0]    e_event1_size;
    reg [63:0]   e_event1_payload;
    reg          e_event2_valid;
    reg [15:0]   e_event2_payload;
    reg          e_long_valid;
    reg [5:0]    e_long_count;
    reg [46:0]   e_long_bits;
    reg [11:0]   e_short_counts;
    reg [23:0]   e_first_bits;
    reg [4:0]    e_first_total;
    reg [3:0]    e_first_member;
    reg [19:0]   e_first_before;
    reg          e_first_closed;
    reg [1:0]    e_first_position;
    reg          e_middle_valid;
    reg [1:0]    e_middle_position;
    reg [11:0]   e_middle_bits;
    reg [3:0]    e_middle_count;
    reg [17:0]   e_last_bits;
    reg [4:0]    e_last_count;

    wire e_clock;

    ptd_clock_gate u_extract_gate (
        .clk         (clk),
        .enable      (advance & p_valid),
        .test_enable (scan_enable),
        .gated_clk   (e_clock)
    );

    always @(posedge clk) begin
        if (reset) begin
            e_valid <= 1'b0;
        end else if (advance) begin
            e_valid <= p_valid;
        end
    end

    always @(posedge e_clock) begin
        e_core            <= p_core;
        e_window          <= p_window;
        e_control         <= p_control;
        e_overflow        <= p_overflow;
        e_overflow_cause  <= p_overflow_cause;
        e_errors          <= p_errors + {2'b00, long_bad};
        e_event1_kind     <= event1_kind;
        e_event1_position <= event1_position;
        e_event1_size     <= event1_size;
        e_event1_payload  <= event1_payload;
        e_event2_valid    <= event2_valid;
        e_event2_payload  <= event2_payload;
        e_long_valid      <= long_good;
        e_long_count      <= long_count;
        e_long_bits       <= long_bits;
        e_short_counts    <= short_counts;
        e_first_bits      <= first_bits;
        e_first_total     <= first_total;
        e_first_member    <= first_member;
        e_first_before    <= first_before;
        e_first_closed    <= first_closed;
        e_first_position  <= first_position;
        e_middle_valid    <= middle_valid;
        e_middle_position <= middle_position;
        e_middle_bits     <= middle_bits;
        e_middle_count    <= middle_count;
        e_last_bits       <= last_bits;
        e_last_count      <= last_count;
    end

    // Stage U: last IP, context and TNT merge
    wire [64*CP-1:0] ip_flat;
    wire [CP-1:0]    ip_valid_flat;
    wire [16*CP-1:0] context_flat;

    wire [63:0] state_ip       = ip_flat[e_core*64 +: 64];
    wire        state_ip_valid = ip_valid_flat[e_core];
    wire [15:0] state_context  = context_flat[e_core*16 +: 16];

    wire event1_ip      = e_event1_kind == EVENT_IP;
    wire event1_context = e_event1_kind == EVENT_CONTEXT;
    wire event1_sync    = e_event1_kind == EVENT_SYNC;
    wire event1_full    = e_event1_size == TYPE_IP4[2:0];

    reg [63:0] event1_keep;

    always @(*) begin
        case (e_event1_size[1:0])
            2'd1:    event1_keep = 64'hFFFF_FFFF_FFFF_0000;
            2'd2:    event1_keep = 64'hFFFF_FFFF_0000_0000;
            2'd3:    event1_keep = 64'hFFFF_0000_0000_0000;
            default: event1_keep = 64'd0;
        endcase
    end

    // First update
    wire        context_changed = e_event1_payload[15:0] != state_context;
    wire [63:0] target1         = e_event1_payload | (state_ip & event1_keep & {64{state_ip_valid}});
    wire        target1_lost    = ~event1_full & ~state_ip_valid;
    wire        ip1_valid       = event1_ip ? (event1_full | state_ip_valid)
                                            : (event1_context ? state_ip_valid & ~context_changed
                                                              : state_ip_valid & ~event1_sync);
    wire [63:0] ip1             = (event1_ip & ip1_valid) ? target1 : state_ip;
    wire [15:0] context1        = event1_context ? e_event1_payload[15:0] : state_context;

    // Second update, against the result of the first
    wire [63:0] target2      = {ip1[63:16] & {48{ip1_valid}}, e_event2_payload};
    wire        target2_lost = ~ip1_valid;
    wire [63:0] ip2          = (e_event2_valid & ip1_valid) ? target2 : ip1;

    wire update_step = advance & e_valid & e_event1_kind != EVENT_NONE;

    wire [63:0] next_ip       = ip2;
    wire        next_ip_valid = ~reset & ip1_valid;
    wire [15:0] next_context  = reset ? 16'd0 : context1;

    // TNT merge, with the record left open by the first window of a word carried into the second
    reg [5:0]  open_count;
    reg [46:0] open_bits;

    wire [5:0]  start_count = e_long_valid ? e_long_count : (e_window ? open_count : 6'd0);
    wire [46:0] start_bits  = e_long_valid ? e_long_bits : (e_window ? open_bits : 47'd0);

    reg [3:0] break_at;
    reg [4:0] break_before;
    reg       break_found;

    integer k;

    always @(*) begin
        break_found  = 1'b0;
        break_before = 5'd0;
        break_at     = 4'd0;
        for (k = 3; k >= 0; k = k - 1) begin
            if (e_first_member[k]
                && {1'b0, start_count} + {2'b00, e_first_before[5*k +: 5]} + {4'b0000, e_short_counts[3*k +: 3]}
                   > 7'd47) begin
                break_found  = 1'b1;
                break_before = e_first_before[5*k +: 5];
                break_at     = 4'd0;
                break_at[k]  = 1'b1;
            end
        end
    end

    reg [1:0] break_position;

    always @(*) begin
        case (break_at)
            4'b0010: break_position = 2'd1;
            4'b0100: break_position = 2'd2;
            4'b1000: break_position = 2'd3;
            default: break_position = 2'd0;
        endcase
    end

    wire [46:0] joined        = start_bits | ({23'd0, e_first_bits} << start_count);
    wire [5:0]  split_count   = start_count + {1'b0, break_before};
    wire [46:0] split_mask    = ~({47{1'b1}} << split_count);
    wire [46:0] split_bits    = joined & split_mask;
    wire [23:0] rest_bits     = e_first_bits >> break_before;
    wire [4:0]  rest_count    = e_first_total - break_before;
    wire [5:0]  first_count   = break_found ? {1'b0, rest_count} : start_count + {1'b0, e_first_total};
    wire [46:0] first_record  = break_found ? {23'd0, rest_bits} : joined;
    wire [5:0]  carry_count   = e_first_closed ? {1'b0, e_last_count} : first_count;
    wire [46:0] carry_bits    = e_first_closed ? {29'd0, e_last_bits} : first_record;

    always @(posedge clk) begin
        if (advance && e_valid && !e_window) begin
            open_count <= carry_count;
            open_bits  <= carry_bits;
        end
    end

    reg          u_valid;
    reg [CB-1:0] u_core;
    reg [2:0]    u_control;
    reg          u_overflow;
    reg [1:0]    u_overflow_cause;
    reg [2:0]    u_errors;
    reg [1:0]    u_event1_kind;
    reg [1:0]    u_event1_position;
    reg [2:0]    u_event1_size;
    reg          u_event1_flag;
    reg [63:0]   u_event1_value;
    reg          u_event2_valid;
    reg          u_event2_lost;
    reg [63:0]   u_event2_value;
    reg          u_split_valid;
    reg [1:0]    u_split_position;
    reg [5:0]    u_split_count;
    reg [46:0]   u_split_bits;
    reg          u_first_valid;
    reg [1:0]    u_first_position;
    reg [5:0]    u_first_count;
    reg [46:0]   u_first_bits;
    reg          u_middle_valid;
    reg [1:0]    u_middle_position;
    reg [3:0]    u_middle_count;
    reg [11:0]   u_middle_bits;
    reg          u_last_valid;
    reg [5:0]    u_last_count;
    reg [46:0]   u_last_bits;

    wire u_clock;

    ptd_clock_gate u_update_gate (
        .clk         (clk),
        .enable      (advance & e_valid),
        .test_enable (scan_enable),
        .gated_clk   (u_clock)
    );

    always @(posedge clk) begin
        if (reset) begin
            u_valid <= 1'b0;
        end else if (advance) begin
            u_valid <= e_valid;
        end
    end

    always @(posedge u_clock) begin
        u_core            <= e_core;
        u_control         <= e_control;
        u_overflow        <= e_overflow;
        u_overflow_cause  <= e_overflow_cause;
        u_errors          <= e_errors;
        u_event1_kind     <= e_event1_kind;
        u_event1_position <= e_event1_position;
        u_event1_size     <= e_event1_size;
        u_event1_flag     <= event1_context ? context_changed : target1_lost;
        u_event1_value    <= event1_context ? {48'd0, e_event1_payload[15:0]} : target1;
        u_event2_valid    <= e_event2_valid;
        u_event2_lost     <= target2_lost;
        u_event2_value    <= target2;
        u_split_valid     <= break_found;
        u_split_position  <= break_position;
        u_split_count     <= split_count;
        u_split_bits      <= split_bits;
        u_first_valid     <= e_first_closed && first_count != 6'd0;
        u_first_position  <= e_first_position;
        u_first_count     <= first_count;
        u_first_bits      <= first_record;
        u_middle_valid    <= e_middle_valid;
        u_middle_position <= e_middle_position;
        u_middle_count    <= e_middle_count;
        u_middle_bits     <= e_middle_bits;
        u_last_valid      <= e_window && carry_count != 6'd0;
        u_last_count      <= carry_count;
        u_last_bits       <= carry_bits;
    end

    // Stage R: records in stream order
    // Records are ranked by the byte at which they end, and a TNT record closed by a packet comes before it
    wire [5:0] tag = tag_of(u_core);

    wire tnt_on     = u_control[0];
    wire target_on  = u_control[1];
    wire context_on = u_control[2];

    wire event1_record = (u_event1_kind == EVENT_IP && target_on) || (u_event1_kind == EVENT_CONTEXT && context_on)
                         || u_event1_kind == EVENT_SYNC;

    reg [63:0] event1_header;

    always @(*) begin
        case (u_event1_kind)
            EVENT_IP:      event1_header = {KIND_TARGET, tag, u_event1_flag, 2'b00, u_event1_size, 48'd0};
            EVENT_CONTEXT: event1_header = {KIND_CONTEXT, tag, u_event1_flag, 37'd0, u_event1_value[15:0]};
            default:       event1_header = {KIND_SYNC, tag, 54'd0};
        endcase
    end

    wire [6:0]  record_valid;
    wire [34:0] record_rank;
    wire [6:0]  record_wide;
    wire [447:0] record_head;

    assign record_valid[0] = u_valid & u_split_valid & tnt_on;
    assign record_valid[1] = u_valid & u_first_valid & tnt_on;
    assign record_valid[2] = u_valid & u_middle_valid & tnt_on;
    assign record_valid[3] = u_valid & u_overflow;
    assign record_valid[4] = u_valid & event1_record;
    assign record_valid[5] = u_valid & u_event2_valid & target_on;
    assign record_valid[6] = u_valid & u_last_valid & tnt_on;

    assign record_rank[4:0]   = {1'b0, u_split_position, 2'd0};
    assign record_rank[9:5]   = {1'b0, u_first_position, 2'd0};
    assign record_rank[14:10] = {1'b0, u_middle_position, 2'd0};
    assign record_rank[19:15] = 5'd13;
    assign record_rank[24:20] = {1'b0, u_event1_position, 2'd2};
    assign record_rank[29:25] = 5'd15;
    assign record_rank[34:30] = 5'd16;

    assign record_wide = {1'b0, 1'b1, u_event1_kind == EVENT_IP, 4'b0000};

    assign record_head[63:0]    = tnt_slot(tag, u_split_count, u_split_bits);
    assign record_head[127:64]  = tnt_slot(tag, u_first_count, u_first_bits);
    assign record_head[191:128] = tnt_slot(tag, {2'b00, u_middle_count}, {35'd0, u_middle_bits});
    assign record_head[255:192] = {KIND_OVERFLOW, tag, u_overflow_cause, 52'd0};
    assign record_head[319:256] = event1_header;
    assign record_head[383:320] = {KIND_TARGET, tag, u_event2_lost, 2'b00, 3'd1, 48'd0};
    assign record_head[447:384] = tnt_slot(tag, u_last_count, u_last_bits);

    reg [20:0]  offset;
    reg [2:0]   slot_total;
    reg [319:0] slots;
    reg [4:0]   pairs;

    integer x;
    integer y;
    integer z;

    always @(*) begin
        slot_total = 3'd0;
        for (x = 0; x < 7; x = x + 1) begin
            offset[3*x +: 3] = 3'd0;
            for (y = 0; y < 7; y = y + 1) begin
                if (y != x && record_valid[y] && record_rank[5*y +: 5] < record_rank[5*x +: 5]) begin
                    offset[3*x +: 3] = offset[3*x +: 3] + (record_wide[y] ? 3'd2 : 3'd1);
                end
            end
            if (record_valid[x]) begin
                slot_total = slot_total + (record_wide[x] ? 3'd2 : 3'd1);
            end
        end
        slots = 320'd0;
        pairs = 5'd0;
        for (z = 0; z < 5; z = z + 1) begin
            for (x = 0; x < 7; x = x + 1) begin
                if (record_valid[x] && offset[3*x +: 3] == z[2:0]) begin
                    slots[64*z +: 64] = slots[64*z +: 64] | record_head[64*x +: 64];
                    if (record_wide[x]) begin
                        pairs[z] = 1'b1;
                    end
                end
            end
            if (record_valid[4] && record_wide[4] && offset[14:12] + 3'd1 == z[2:0]) begin
                slots[64*z +: 64] = slots[64*z +: 64] | u_event1_value;
            end
            if (record_valid[5] && offset[17:15] + 3'd1 == z[2:0]) begin
                slots[64*z +: 64] = slots[64*z +: 64] | u_event2_value;
            end
        end
    end

    assign record_count  = slot_total;
    assign record_slots  = slots;
    assign record_pairs  = pairs;
    assign record_errors = u_valid ? u_errors : 3'd0;

    // Per-core state
    genvar n;
    generate
        for (n = 0; n < C; n = n + 1) begin : core
            localparam [31:0]   INDEX_WIDE = n;
            localparam [CB-1:0] INDEX      = INDEX_WIDE[CB-1:0];

            wire carry_clock;
            wire ip_clock;
            wire control_clock;

            ptd_clock_gate u_carry_gate (
                .clk         (clk),
                .enable      (reset | (parse_step & head_core == INDEX)),
                .test_enable (scan_enable),
                .gated_clk   (carry_clock)
            );

            ptd_clock_gate u_ip_gate (
                .clk         (clk),
                .enable      (reset | (update_step & e_core == INDEX)),
                .test_enable (scan_enable),
                .gated_clk   (ip_clock)
            );

            ptd_clock_gate u_control_gate (
                .clk         (clk),
                .enable      (reset | (config_step & head_core == INDEX)),
                .test_enable (scan_enable),
                .gated_clk   (control_clock)
            );

            reg [55:0] carry_bytes;
            reg [3:0]  carry_remaining;
            reg [2:0]  carry_type;
            reg        carry_extended;
            reg        synced;
            reg [63:0] last_ip;
            reg        ip_valid;
            reg [15:0] paging_context;
            reg [2:0]  control;

            always @(posedge carry_clock) begin
                carry_bytes     <= next_bytes;
                carry_remaining <= next_remaining;
                carry_type      <= next_type;
                carry_extended  <= next_extended;
                synced          <= next_synced;
            end

            always @(posedge ip_clock) begin
                last_ip  <= next_ip;
                ip_valid <= next_ip_valid;
                paging_context <= next_context;
            end

            always @(posedge control_clock) begin
                control <= reset ? 3'b111 : head_data[2:0];
            end

            assign bytes_flat[56*n +: 56]    = carry_bytes;
            assign remaining_flat[4*n +: 4]  = carry_remaining;
            assign type_flat[3*n +: 3]       = carry_type;
            assign extended_flat[n]          = carry_extended;
            assign synced_flat[n]            = synced;
            assign ip_flat[64*n +: 64]       = last_ip;
            assign ip_valid_flat[n]          = ip_valid;
            assign context_flat[16*n +: 16]  = paging_context;
            assign control_flat[3*n +: 3]    = control;
        end

        // Core numbers past the last core read as zero
        for (n = C; n < CP; n = n + 1) begin : absent
            assign bytes_flat[56*n +: 56]    = 56'd0;
            assign remaining_flat[4*n +: 4]  = 4'd0;
            assign type_flat[3*n +: 3]       = 3'd0;
            assign extended_flat[n]          = 1'b0;
            assign synced_flat[n]            = 1'b0;
            assign ip_flat[64*n +: 64]       = 64'd0;
            assign ip_valid_flat[n]          = 1'b0;
            assign context_flat[16*n +: 16]  = 16'd0;
            assign control_flat[3*n +: 3]    = 3'd0;
        end
    endgenerate

endmodule
