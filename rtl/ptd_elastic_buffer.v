// Elastic buffer from the trace port (clk_rx) to the dispatcher (clk_core), in two 128x64 register files.
// The write pointer crosses to clk_core in Gray code, and the read side takes one word per cycle while the buffer is not
// empty and offers it from flops. A reset of either domain runs a request and acknowledge handshake: the read side holds
// its pointers at zero while it acknowledges, and the write side clears its pointer only while it sees that acknowledge,
// so a live domain never sees a pointer jump.
module ptd_elastic_buffer (
    input         write_clk,
    input         write_reset,
    input         write_valid,
    input  [5:0]  write_tag,
    input  [63:0] write_data,
    output        ingest_enable,
    input         read_clk,
    input         read_reset,
    input         read_pause,
    output        read_valid,
    output [5:0]  read_tag,
    output [63:0] read_data,
    output        resync_all
);

    function [6:0] gray_to_binary(input [6:0] gray);
        integer bit_index;
        begin
            gray_to_binary[6] = gray[6];
            for (bit_index = 5; bit_index >= 0; bit_index = bit_index - 1) begin
                gray_to_binary[bit_index] = gray_to_binary[bit_index + 1] ^ gray[bit_index];
            end
        end
    endfunction

    reg read_acknowledge;
    reg read_request;

    // Write stage
    // write_valid carries the asynchronous reset term, so it is registered once here and the pointer and the macro
    // both act on the same resolved value.
    reg        stage_valid;
    reg [5:0]  stage_tag;
    reg [63:0] stage_data;

    always @(posedge write_clk) begin
        stage_valid <= write_valid;
        stage_tag   <= write_tag;
        stage_data  <= write_data;
    end

    // Handshake, write side
    wire acknowledge_seen;
    wire core_request_seen;

    ptd_sync u_sync_acknowledge (
        .clk (write_clk),
        .d   (read_acknowledge),
        .q   (acknowledge_seen)
    );

    ptd_sync u_sync_core_request (
        .clk (write_clk),
        .d   (read_request),
        .q   (core_request_seen)
    );

    reg [6:0] write_pointer;
    reg [6:0] write_gray;
    reg       write_request;
    reg       write_release;
    reg       enable_ingest;

    wire [6:0] write_pointer_next = write_pointer + 7'd1;
    wire       write_pointer_zero = write_pointer == 7'd0;

    always @(posedge write_clk) begin
        if (write_reset) begin
            write_request <= 1'b1;
            write_release <= 1'b0;
        end else if (write_request) begin
            // Drop the request only a cycle after the cleared pointer was launched
            if (acknowledge_seen && write_pointer_zero) begin
                write_request <= 1'b0;
                write_release <= 1'b1;
            end
        end else if (write_release) begin
            if (!acknowledge_seen) begin
                write_release <= 1'b0;
            end
        end else if (acknowledge_seen || core_request_seen) begin
            write_request <= 1'b1;
        end
    end

    always @(posedge write_clk) begin
        enable_ingest <= !(write_reset || write_request || acknowledge_seen || core_request_seen);
    end

    // Write pointer, cleared only under the acknowledge
    always @(posedge write_clk) begin
        if (acknowledge_seen) begin
            write_pointer <= 7'd0;
            write_gray    <= 7'd0;
        end else if (stage_valid) begin
            write_pointer <= write_pointer_next;
            write_gray    <= write_pointer_next ^ (write_pointer_next >> 1);
        end
    end

    assign ingest_enable = enable_ingest;

    // Handshake, read side
    wire [6:0] write_gray_seen;
    wire       write_request_seen;

    ptd_sync #(
        .WIDTH (7)
    ) u_sync_write_pointer (
        .clk (read_clk),
        .d   (write_gray),
        .q   (write_gray_seen)
    );

    ptd_sync u_sync_write_request (
        .clk (read_clk),
        .d   (write_request),
        .q   (write_request_seen)
    );

    reg [1:0] release_count;
    reg       resync_pulse;

    // read_request falls two cycles ahead of read_acknowledge, so the write side always sees it low first and
    // never takes a stale request for a new one.
    always @(posedge read_clk) begin
        if (read_reset) begin
            read_request     <= 1'b1;
            read_acknowledge <= read_acknowledge | write_request_seen;
            release_count    <= 2'd0;
            resync_pulse     <= 1'b0;
        end else begin
            resync_pulse <= 1'b0;
            if (!read_acknowledge) begin
                if (write_request_seen) begin
                    read_acknowledge <= 1'b1;
                end
            end else if (release_count != 2'd0) begin
                if (release_count == 2'd2) begin
                    read_acknowledge <= 1'b0;
                    release_count    <= 2'd0;
                end else begin
                    release_count <= release_count + 2'd1;
                end
            end else if (!write_request_seen) begin
                if (read_request) begin
                    read_request  <= 1'b0;
                    release_count <= 2'd1;
                end else begin
                    read_acknowledge <= 1'b0;
                    resync_pulse     <= 1'b1;
                end
            end
        end
    end

    assign resync_all = resync_pulse;

    // Read pipeline
    wire hold    = read_acknowledge | read_request;
    wire advance = !read_pause;

    reg [6:0]  write_copy;
    reg [6:0]  read_pointer;
    reg        fetch_valid;
    reg        word_valid;
    reg [5:0]  word_tag;
    reg [63:0] word_data;

    wire fetch = advance && !hold && write_copy != read_pointer;

    always @(posedge read_clk) begin
        if (hold) begin
            write_copy   <= 7'd0;
            read_pointer <= 7'd0;
            fetch_valid  <= 1'b0;
            word_valid   <= 1'b0;
        end else begin
            write_copy <= gray_to_binary(write_gray_seen);
            if (fetch) begin
                read_pointer <= read_pointer + 7'd1;
            end
            if (advance) begin
                fetch_valid <= fetch;
                word_valid  <= fetch_valid;
            end
        end
    end

    wire [63:0] fetched_data;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [63:0] fetched_tag;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge read_clk) begin
        if (advance) begin
            word_tag  <= fetched_tag[5:0];
            word_data <= fetched_data;
        end
    end

    assign read_valid = word_valid;
    assign read_tag   = word_tag;
    assign read_data  = word_data;

    // Storage
    ptd_regfile_128x64 u_data_ram (
        .write_clk     (write_clk),
        .write_enable  (stage_valid),
        .write_address (write_pointer),
        .write_data    (stage_data),
        .read_clk      (read_clk),
        .read_enable   (fetch),
        .read_address  (read_pointer),
        .read_data     (fetched_data)
    );

    ptd_regfile_128x64 u_tag_ram (
        .write_clk     (write_clk),
        .write_enable  (stage_valid),
        .write_address (write_pointer),
        .write_data    ({58'd0, stage_tag}),
        .read_clk      (read_clk),
        .read_enable   (fetch),
        .read_address  (read_pointer),
        .read_data     (fetched_tag)
    );

endmodule
