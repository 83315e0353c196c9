// Dispatcher: sorts the words of the elastic buffer by tag into per-core queues in the reassembly banks.
// A word is judged in the cycle it is offered (enable, room, sync state, sync search) and written one cycle later from
// the stage register, so the bank inputs come from flops. Entry kinds, queue pointers, sync states and pending
// configuration copies are kept in flops per core. The lanes read the head entry of a core through a combinational
// grant, which the dispatcher's own write to the same bank overrides.
module ptd_dispatch #(
    parameter CORES_PER_LANE = 16
) (
    input                               clk,
    input                               reset,
    input                               in_valid,
    input  [5:0]                        in_tag,
    input  [63:0]                       in_data,
    output                              read_pause,
    input                               resync_all,
    input  [63:0]                       core_enable,
    output                              config_valid,
    output [63:0]                       config_data,
    output [CORES_PER_LANE-1:0]         l0_queue_ready,
    input                               l0_read_request,
    input  [$clog2(CORES_PER_LANE)-1:0] l0_read_core,
    output                              l0_read_grant,
    output                              l0_read_valid,
    output [63:0]                       l0_read_data,
    output [1:0]                        l0_read_kind,
    output [CORES_PER_LANE-1:0]         l1_queue_ready,
    input                               l1_read_request,
    input  [$clog2(CORES_PER_LANE)-1:0] l1_read_core,
    output                              l1_read_grant,
    output                              l1_read_valid,
    output [63:0]                       l1_read_data,
    output [1:0]                        l1_read_kind,
    output                              queue_pressure,
    output [31:0]                       dropped_words,
    output [31:0]                       discarded_words
);

    localparam [31:0] C          = CORES_PER_LANE;
    localparam        CB         = $clog2(C);
    localparam [31:0] TAGS       = 2 * C;
    localparam [31:0] EVEN_SHARE = (256 / C) / 2 * 2;
    localparam [31:0] DEPTH      = (EVEN_SHARE > 16) ? 16 : EVEN_SHARE;
    localparam [31:0] HALF       = DEPTH / 2;
    localparam PW         = $clog2(DEPTH);
    localparam CW         = $clog2(DEPTH + 1);
    localparam TW         = $clog2(TAGS);

    localparam [31:0]   DEPTH_LESS = DEPTH - 1;
    localparam [CW:0]   ROOM_ONE   = DEPTH[CW:0];
    localparam [CW:0]   ROOM_TWO   = DEPTH_LESS[CW:0];
    localparam [PW-1:0] LAST_ENTRY = DEPTH_LESS[PW-1:0];
    localparam [CW-1:0] HALF_COUNT = HALF[CW-1:0];
    localparam [6:0]    HALF_ROWS  = HALF[6:0];
    localparam [5:0]    TAG_LIMIT  = TAGS[5:0];

    localparam [1:0] KIND_WORD      = 2'd0;
    localparam [1:0] KIND_CONFIG    = 2'd1;

    // Sync states, where the two gap states equal the kind of the gap entry they produce
    localparam [1:0] SYNC_LOCKED    = 2'd0;
    localparam [1:0] SYNC_LOST      = 2'd1;
    localparam [1:0] SYNC_GAP_FULL  = 2'd2;
    localparam [1:0] SYNC_GAP_RESET = 2'd3;

    localparam [7:0]  ADDRESS_DECODE_CONTROL = 8'h10;
    localparam [31:0] SYNC_PACKET            = 32'h8202_8202;

    function [PW-1:0] next_entry(input [PW-1:0] entry);
        begin
            if (entry == LAST_ENTRY) begin
                next_entry = {PW{1'b0}};
            end else begin
                next_entry = entry + 1'b1;
            end
        end
    endfunction

    function [6:0] row_address(input [CB-1:0] core_index, input [PW-2:0] entry_pair);
        begin
            row_address = {{(7-CB){1'b0}}, core_index} * HALF_ROWS + {{(8-PW){1'b0}}, entry_pair};
        end
    endfunction

    // Per-core state, flattened by tag
    wire [2*TAGS-1:0]  sync_state_flat;
    wire [TAGS-1:0]    pending_flat;
    wire [3*TAGS-1:0]  pending_value_flat;
    wire [PW*TAGS-1:0] tail_flat;
    wire [CW*TAGS-1:0] count_flat;
    wire [PW*C-1:0]    l0_head_flat;
    wire [PW*C-1:0]    l1_head_flat;
    wire [2*C-1:0]     l0_head_kind_flat;
    wire [2*C-1:0]     l1_head_kind_flat;
    wire [TAGS-1:0]    pressure_flat;

    // Write stage
    reg          stage_valid;
    reg [5:0]    stage_tag;
    reg [PW-1:0] stage_entry;
    reg [1:0]    stage_kind;
    reg [63:0]   stage_data;
    reg          stage_config_first;
    reg [2:0]    stage_config_value;

    // Word classification
    wire       word_present  = in_valid & ~read_pause;
    wire       is_config     = in_tag == 6'h3F;
    wire [5:0] config_tag    = in_data[13:8];
    wire [2:0] config_value  = in_data[34:32];
    wire       config_decode = word_present & is_config & in_data[7:0] == ADDRESS_DECODE_CONTROL & config_tag < TAG_LIMIT;
    wire       trace_present = word_present & ~is_config;
    wire       trace_open    = in_tag < TAG_LIMIT && core_enable[in_tag];
    wire       trace_taken   = trace_present & trace_open;
    wire       trace_discard = trace_present & ~trace_open;
    wire [5:0] target        = is_config ? config_tag : in_tag;
    wire [TW-1:0] target_index = target[TW-1:0];

    // Target core lookup
    wire [1:0]    target_sync          = sync_state_flat[target_index*2 +: 2];
    wire          target_pending       = pending_flat[target_index];
    wire [2:0]    target_pending_value = pending_value_flat[target_index*3 +: 3];
    wire [PW-1:0] target_tail          = tail_flat[target_index*PW +: PW];
    wire [CW-1:0] target_count         = count_flat[target_index*CW +: CW];
    wire          target_in_flight     = stage_valid & stage_tag == target;
    wire [CW:0]   target_used          = target_count + target_in_flight;
    wire          room_one             = target_used < ROOM_ONE;
    wire          room_two             = target_used < ROOM_TWO;
    wire          sync_found           = in_data[31:0] == SYNC_PACKET || in_data[63:32] == SYNC_PACKET;

    // Decisions
    wire config_replace   = config_decode & target_pending;
    wire config_queue     = config_decode & ~target_pending & room_one;
    wire config_hold      = config_decode & ~target_pending & ~room_one;
    wire target_locked    = target_sync == SYNC_LOCKED;
    wire target_lost      = target_sync == SYNC_LOST;
    wire target_gap       = target_sync[1];
    wire trace_store      = trace_taken & target_locked & room_one;
    wire trace_first_sync = trace_taken & target_lost & sync_found & room_one;
    wire trace_resync     = trace_taken & target_gap & sync_found & (target_pending ? room_two : room_one);
    wire trace_overflow   = trace_taken & target_locked & ~room_one;
    wire trace_drop       = trace_taken & ~(trace_store | trace_first_sync | trace_resync);
    wire queue_write      = config_queue | trace_store | trace_first_sync | trace_resync;
    wire config_first     = trace_resync & target_pending;

    wire [1:0] write_kind = config_queue ? KIND_CONFIG : (trace_resync ? target_sync : KIND_WORD);

    // Write stage update
    // A resync with a pending configuration holds the stage for a second cycle: the configuration entry is written
    // first, then the gap entry at the next position, while read_pause holds the elastic buffer.
    always @(posedge clk) begin
        if (reset) begin
            stage_valid        <= 1'b0;
            stage_config_first <= 1'b0;
        end else if (stage_config_first) begin
            stage_config_first <= 1'b0;
        end else begin
            stage_valid        <= queue_write;
            stage_config_first <= config_first;
        end
    end

    always @(posedge clk) begin
        if (stage_config_first) begin
            stage_entry <= next_entry(stage_entry);
        end else begin
            stage_tag          <= target;
            stage_entry        <= target_tail;
            stage_kind         <= write_kind;
            stage_data         <= config_queue ? {61'd0, config_value} : in_data;
            stage_config_value <= target_pending_value;
        end
    end

    wire        stage_lane       = stage_tag[0];
    wire [1:0]  stage_write_kind = stage_config_first ? KIND_CONFIG : stage_kind;
    wire [63:0] bank_write_data  = stage_config_first ? {61'd0, stage_config_value} : stage_data;
    wire [6:0]  stage_address    = row_address(stage_tag[CB:1], stage_entry[PW-1:1]);

    assign read_pause   = stage_config_first;
    assign config_valid = word_present & is_config;
    assign config_data  = in_data;

    // Per-core state
    genvar k;
    generate
        for (k = 0; k < TAGS; k = k + 1) begin : core
            localparam          LANE       = k % 2;
            localparam [31:0]   INDEX_FULL = k / 2;
            localparam [CB-1:0] INDEX      = INDEX_FULL[CB-1:0];

            reg [1:0]         sync_state;
            reg               pending;
            reg [2:0]         pending_value;
            reg [PW-1:0]      head;
            reg [PW-1:0]      tail;
            reg [CW-1:0]      count;
            reg [2*DEPTH-1:0] kinds;

            wire selected  = target == k;
            wire committed = stage_valid && stage_tag == k;
            wire granted   = (LANE == 0) ? (l0_read_grant && l0_read_core == INDEX)
                                         : (l1_read_grant && l1_read_core == INDEX);

            always @(posedge clk) begin
                if (reset) begin
                    sync_state <= SYNC_LOST;
                    pending    <= 1'b0;
                    head       <= {PW{1'b0}};
                    tail       <= {PW{1'b0}};
                    count      <= {CW{1'b0}};
                end else begin
                    if (resync_all) begin
                        sync_state <= SYNC_GAP_RESET;
                    end else if (selected && (trace_overflow || config_hold)) begin
                        sync_state <= sync_state[1] ? sync_state : SYNC_GAP_FULL;
                    end else if (selected && (trace_first_sync || trace_resync)) begin
                        sync_state <= SYNC_LOCKED;
                    end

                    if (selected && config_hold) begin
                        pending <= 1'b1;
                    end else if (selected && trace_resync) begin
                        pending <= 1'b0;
                    end

                    if (selected && queue_write) begin
                        tail <= config_first ? next_entry(next_entry(tail)) : next_entry(tail);
                    end

                    if (granted) begin
                        head <= next_entry(head);
                    end

                    if (committed && !granted) begin
                        count <= count + 1'b1;
                    end else if (granted && !committed) begin
                        count <= count - 1'b1;
                    end
                end
            end

            // A later write replaces the pending copy
            always @(posedge clk) begin
                if (selected && (config_hold || config_replace)) begin
                    pending_value <= config_value;
                end
            end

            // One enable per entry: synthesis reads a part-select write with a computed index differently from
            // simulation, so the entry is decoded here instead.
            integer entry;

            always @(posedge clk) begin
                for (entry = 0; entry < DEPTH; entry = entry + 1) begin
                    if (committed && stage_entry == entry[PW-1:0]) begin
                        kinds[entry*2 +: 2] <= stage_write_kind;
                    end
                end
            end

            assign sync_state_flat[k*2 +: 2]       = sync_state;
            assign pending_flat[k]                 = pending;
            assign pending_value_flat[k*3 +: 3]    = pending_value;
            assign tail_flat[k*PW +: PW]           = tail;
            assign count_flat[k*CW +: CW]          = count;
            assign pressure_flat[k]                = count > HALF_COUNT;

            if (LANE == 0) begin : lane0
                assign l0_head_flat[INDEX*PW +: PW]     = head;
                assign l0_head_kind_flat[INDEX*2 +: 2]  = kinds[head*2 +: 2];
                assign l0_queue_ready[INDEX]            = count != {CW{1'b0}};
            end else begin : lane1
                assign l1_head_flat[INDEX*PW +: PW]     = head;
                assign l1_head_kind_flat[INDEX*2 +: 2]  = kinds[head*2 +: 2];
                assign l1_queue_ready[INDEX]            = count != {CW{1'b0}};
            end
        end
    endgenerate

    // Lane 0 read port
    wire [PW-1:0] l0_head     = l0_head_flat[l0_read_core*PW +: PW];
    wire          l0_write_b0 = stage_valid & ~stage_lane & ~stage_entry[0];
    wire          l0_write_b1 = stage_valid & ~stage_lane & stage_entry[0];
    wire          l0_conflict = l0_head[0] ? l0_write_b1 : l0_write_b0;
    wire [6:0]    l0_address  = row_address(l0_read_core, l0_head[PW-1:1]);

    assign l0_read_grant = l0_read_request & l0_queue_ready[l0_read_core] & ~l0_conflict;

    reg       l0_valid_q;
    reg       l0_bank_q;
    reg [1:0] l0_kind_q;

    always @(posedge clk) begin
        if (reset) begin
            l0_valid_q <= 1'b0;
        end else begin
            l0_valid_q <= l0_read_grant;
        end
    end

    always @(posedge clk) begin
        l0_bank_q <= l0_head[0];
        l0_kind_q <= l0_head_kind_flat[l0_read_core*2 +: 2];
    end

    // Lane 1 read port
    wire [PW-1:0] l1_head     = l1_head_flat[l1_read_core*PW +: PW];
    wire          l1_write_b0 = stage_valid & stage_lane & ~stage_entry[0];
    wire          l1_write_b1 = stage_valid & stage_lane & stage_entry[0];
    wire          l1_conflict = l1_head[0] ? l1_write_b1 : l1_write_b0;
    wire [6:0]    l1_address  = row_address(l1_read_core, l1_head[PW-1:1]);

    assign l1_read_grant = l1_read_request & l1_queue_ready[l1_read_core] & ~l1_conflict;

    reg       l1_valid_q;
    reg       l1_bank_q;
    reg [1:0] l1_kind_q;

    always @(posedge clk) begin
        if (reset) begin
            l1_valid_q <= 1'b0;
        end else begin
            l1_valid_q <= l1_read_grant;
        end
    end

    always @(posedge clk) begin
        l1_bank_q <= l1_head[0];
        l1_kind_q <= l1_head_kind_flat[l1_read_core*2 +: 2];
    end

    // Reassembly banks, entry j of a core in bank j % 2
    wire [63:0] l0_b0_read_data;
    wire [63:0] l0_b1_read_data;
    wire [63:0] l1_b0_read_data;
    wire [63:0] l1_b1_read_data;

    ptd_sram_128x64 u_bank_l0_b0 (
        .clk        (clk),
        .enable     (l0_write_b0 | (l0_read_grant & ~l0_head[0])),
        .write      (l0_write_b0),
        .address    (l0_write_b0 ? stage_address : l0_address),
        .write_data (bank_write_data),
        .read_data  (l0_b0_read_data)
    );

    ptd_sram_128x64 u_bank_l0_b1 (
        .clk        (clk),
        .enable     (l0_write_b1 | (l0_read_grant & l0_head[0])),
        .write      (l0_write_b1),
        .address    (l0_write_b1 ? stage_address : l0_address),
        .write_data (bank_write_data),
        .read_data  (l0_b1_read_data)
    );

    ptd_sram_128x64 u_bank_l1_b0 (
        .clk        (clk),
        .enable     (l1_write_b0 | (l1_read_grant & ~l1_head[0])),
        .write      (l1_write_b0),
        .address    (l1_write_b0 ? stage_address : l1_address),
        .write_data (bank_write_data),
        .read_data  (l1_b0_read_data)
    );

    ptd_sram_128x64 u_bank_l1_b1 (
        .clk        (clk),
        .enable     (l1_write_b1 | (l1_read_grant & l1_head[0])),
        .write      (l1_write_b1),
        .address    (l1_write_b1 ? stage_address : l1_address),
        .write_data (bank_write_data),
        .read_data  (l1_b1_read_data)
    );

    assign l0_read_valid = l0_valid_q;
    assign l0_read_kind  = l0_kind_q;
    assign l0_read_data  = l0_bank_q ? l0_b1_read_data : l0_b0_read_data;
    assign l1_read_valid = l1_valid_q;
    assign l1_read_kind  = l1_kind_q;
    assign l1_read_data  = l1_bank_q ? l1_b1_read_data : l1_b0_read_data;

    // Queue pressure and counters
    reg        pressure_q;
    reg [31:0] dropped_count;
    reg [31:0] discarded_count;

    always @(posedge clk) begin
        if (reset) begin
            pressure_q      <= 1'b0;
            dropped_count   <= 32'd0;
            discarded_count <= 32'd0;
        end else begin
            pressure_q <= |pressure_flat;
            if (trace_drop && dropped_count != {32{1'b1}}) begin
                dropped_count <= dropped_count + 32'd1;
            end
            if (trace_discard && discarded_count != {32{1'b1}}) begin
                discarded_count <= discarded_count + 32'd1;
            end
        end
    end

    assign queue_pressure  = pressure_q;
    assign dropped_words   = dropped_count;
    assign discarded_words = discarded_count;

endmodule
