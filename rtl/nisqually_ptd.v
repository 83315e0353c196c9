// Nisqually-PTD processor-trace decode slice
module nisqually_ptd #(
    parameter CORES_PER_LANE = 16
) (
    input          clk_core,
    input          rst_core_n,
    input          clk_rx,
    input          rst_rx_n,
    input          rx_valid,
    input  [5:0]   rx_tag,
    input  [63:0]  rx_data,
    output         rec_valid,
    output [255:0] rec_data,
    input          rec_ready,
    input          mark_valid,
    input          mark_pop,
    input  [5:0]   mark_tag,
    input  [63:0]  mark_addr,
    input  [255:0] cap_in_data,
    input  [7:0]   cap_in_ctrl,
    output [255:0] cap_out_data,
    output [7:0]   cap_out_ctrl,
    input          scan_clk,
    input          scan_en,
    input          test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  [31:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output [31:0]  scan_out
);

    localparam C  = CORES_PER_LANE;
    localparam CB = $clog2(C);

    // Clock roots and resets
    wire clk_core_root;
    wire clk_rx_root;
    wire core_reset;
    wire rx_reset;

    // The programming bits continue into the scan chains, which are stitched in the layout
    /* verilator lint_off PINCONNECTEMPTY */
    ptd_occ u_occ_core (
        .func_clk  (clk_core),
        .scan_clk  (scan_clk),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .prog_in   (scan_in[1]),
        .prog_out  (),
        .root_clk  (clk_core_root)
    );

    ptd_occ u_occ_rx (
        .func_clk  (clk_rx),
        .scan_clk  (scan_clk),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .prog_in   (scan_in[0]),
        .prog_out  (),
        .root_clk  (clk_rx_root)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    ptd_reset_sync u_reset_sync_core (
        .clk     (clk_core_root),
        .reset_n (rst_core_n),
        .reset   (core_reset)
    );

    ptd_reset_sync u_reset_sync_rx (
        .clk     (clk_rx_root),
        .reset_n (rst_rx_n),
        .reset   (rx_reset)
    );

    // Ingest and elastic buffer
    wire        ingest_enable;
    wire        write_valid;
    wire [5:0]  write_tag;
    wire [63:0] write_data;
    wire        read_pause;
    wire        read_valid;
    wire [5:0]  read_tag;
    wire [63:0] read_data;
    wire        resync_all;

    ptd_rx_ingest u_rx_ingest (
        .clk         (clk_rx_root),
        .reset       (rx_reset),
        .enable      (ingest_enable),
        .rx_valid    (rx_valid),
        .rx_tag      (rx_tag),
        .rx_data     (rx_data),
        .write_valid (write_valid),
        .write_tag   (write_tag),
        .write_data  (write_data)
    );

    ptd_elastic_buffer u_elastic (
        .write_clk     (clk_rx_root),
        .write_reset   (rx_reset),
        .write_valid   (write_valid),
        .write_tag     (write_tag),
        .write_data    (write_data),
        .ingest_enable (ingest_enable),
        .read_clk      (clk_core_root),
        .read_reset    (core_reset),
        .read_pause    (read_pause),
        .read_valid    (read_valid),
        .read_tag      (read_tag),
        .read_data     (read_data),
        .resync_all    (resync_all)
    );

    // Dispatch and configuration
    wire [63:0]   core_enable;
    wire          config_valid;
    wire [63:0]   config_data;
    wire [7:0]    flush_idle;
    wire          status_request;
    wire          queue_pressure;
    wire [31:0]   dropped_words;
    wire [31:0]   discarded_words;
    wire [C-1:0]  l0_queue_ready;
    wire          l0_read_request;
    wire [CB-1:0] l0_read_core;
    wire          l0_read_grant;
    wire          l0_read_valid;
    wire [63:0]   l0_read_data;
    wire [1:0]    l0_read_kind;
    wire [C-1:0]  l1_queue_ready;
    wire          l1_read_request;
    wire [CB-1:0] l1_read_core;
    wire          l1_read_grant;
    wire          l1_read_valid;
    wire [63:0]   l1_read_data;
    wire [1:0]    l1_read_kind;

    ptd_dispatch #(
        .CORES_PER_LANE (C)
    ) u_dispatch (
        .clk             (clk_core_root),
        .reset           (core_reset),
        .in_valid        (read_valid),
        .in_tag          (read_tag),
        .in_data         (read_data),
        .read_pause      (read_pause),
        .resync_all      (resync_all),
        .core_enable     (core_enable),
        .config_valid    (config_valid),
        .config_data     (config_data),
        .l0_queue_ready  (l0_queue_ready),
        .l0_read_request (l0_read_request),
        .l0_read_core    (l0_read_core),
        .l0_read_grant   (l0_read_grant),
        .l0_read_valid   (l0_read_valid),
        .l0_read_data    (l0_read_data),
        .l0_read_kind    (l0_read_kind),
        .l1_queue_ready  (l1_queue_ready),
        .l1_read_request (l1_read_request),
        .l1_read_core    (l1_read_core),
        .l1_read_grant   (l1_read_grant),
        .l1_read_valid   (l1_read_valid),
        .l1_read_data    (l1_read_data),
        .l1_read_kind    (l1_read_kind),
        .queue_pressure  (queue_pressure),
        .dropped_words   (dropped_words),
        .discarded_words (discarded_words)
    );

    ptd_config u_config (
        .clk            (clk_core_root),
        .reset          (core_reset),
        .config_valid   (config_valid),
        .config_data    (config_data),
        .core_enable    (core_enable),
        .flush_idle     (flush_idle),
        .status_request (status_request)
    );

    // Decode lanes
    wire         lane0_hold;
    wire [2:0]   lane0_count;
    wire [319:0] lane0_slots;
    wire [4:0]   lane0_pairs;
    wire [2:0]   lane0_errors;
    wire         lane1_hold;
    wire [2:0]   lane1_count;
    wire [319:0] lane1_slots;
    wire [4:0]   lane1_pairs;
    wire [2:0]   lane1_errors;

    ptd_lane #(
        .CORES_PER_LANE (C),
        .LANE           (0)
    ) u_lane0 (
        .clk           (clk_core_root),
        .reset         (core_reset),
        .scan_enable   (scan_en),
        .queue_ready   (l0_queue_ready),
        .read_request  (l0_read_request),
        .read_core     (l0_read_core),
        .read_grant    (l0_read_grant),
        .read_valid    (l0_read_valid),
        .read_data     (l0_read_data),
        .read_kind     (l0_read_kind),
        .hold          (lane0_hold),
        .record_count  (lane0_count),
        .record_slots  (lane0_slots),
        .record_pairs  (lane0_pairs),
        .record_errors (lane0_errors)
    );

    ptd_lane #(
        .CORES_PER_LANE (C),
        .LANE           (1)
    ) u_lane1 (
        .clk           (clk_core_root),
        .reset         (core_reset),
        .scan_enable   (scan_en),
        .queue_ready   (l1_queue_ready),
        .read_request  (l1_read_request),
        .read_core     (l1_read_core),
        .read_grant    (l1_read_grant),
        .read_valid    (l1_read_valid),
        .read_data     (l1_read_data),
        .read_kind     (l1_read_kind),
        .hold          (lane1_hold),
        .record_count  (lane1_count),
        .record_slots  (lane1_slots),
        .record_pairs  (lane1_pairs),
        .record_errors (lane1_errors)
    );

    // Marks and return stacks
    wire          mark_lane0;
    wire          mark_lane1;
    wire          mark_is_pop;
    wire [CB-1:0] mark_core;
    wire [63:0]   mark_address;
    wire          return0_valid;
    wire          return0_empty;
    wire [5:0]    return0_tag;
    wire [63:0]   return0_address;
    wire          return1_valid;
    wire          return1_empty;
    wire [5:0]    return1_tag;
    wire [63:0]   return1_address;

    ptd_mark_in #(
        .CORES_PER_LANE (C)
    ) u_mark_in (
        .clk         (clk_core_root),
        .reset       (core_reset),
        .mark_valid  (mark_valid),
        .mark_pop    (mark_pop),
        .mark_tag    (mark_tag),
        .mark_addr   (mark_addr),
        .lane0_valid (mark_lane0),
        .lane1_valid (mark_lane1),
        .pop         (mark_is_pop),
        .core        (mark_core),
        .address     (mark_address)
    );

    ptd_return_stack #(
        .CORES_PER_LANE (C),
        .LANE           (0)
    ) u_return_stack0 (
        .clk            (clk_core_root),
        .reset          (core_reset),
        .mark_valid     (mark_lane0),
        .mark_pop       (mark_is_pop),
        .mark_core      (mark_core),
        .mark_address   (mark_address),
        .return_valid   (return0_valid),
        .return_empty   (return0_empty),
        .return_tag     (return0_tag),
        .return_address (return0_address)
    );

    ptd_return_stack #(
        .CORES_PER_LANE (C),
        .LANE           (1)
    ) u_return_stack1 (
        .clk            (clk_core_root),
        .reset          (core_reset),
        .mark_valid     (mark_lane1),
        .mark_pop       (mark_is_pop),
        .mark_core      (mark_core),
        .mark_address   (mark_address),
        .return_valid   (return1_valid),
        .return_empty   (return1_empty),
        .return_tag     (return1_tag),
        .return_address (return1_address)
    );

    // Formatter and east port
    ptd_formatter u_formatter (
        .clk             (clk_core_root),
        .reset           (core_reset),
        .scan_enable     (scan_en),
        .lane0_count     (lane0_count),
        .lane0_slots     (lane0_slots),
        .lane0_pairs     (lane0_pairs),
        .lane0_errors    (lane0_errors),
        .lane0_hold      (lane0_hold),
        .lane1_count     (lane1_count),
        .lane1_slots     (lane1_slots),
        .lane1_pairs     (lane1_pairs),
        .lane1_errors    (lane1_errors),
        .lane1_hold      (lane1_hold),
        .return0_valid   (return0_valid),
        .return0_empty   (return0_empty),
        .return0_tag     (return0_tag),
        .return0_address (return0_address),
        .return1_valid   (return1_valid),
        .return1_empty   (return1_empty),
        .return1_tag     (return1_tag),
        .return1_address (return1_address),
        .queue_pressure  (queue_pressure),
        .dropped_words   (dropped_words),
        .discarded_words (discarded_words),
        .flush_idle      (flush_idle),
        .status_request  (status_request),
        .rec_valid       (rec_valid),
        .rec_data        (rec_data),
        .rec_ready       (rec_ready)
    );

    // Capture-write bus
    ptd_pass_through u_pass_through (
        .clk          (clk_core_root),
        .reset        (core_reset),
        .cap_in_data  (cap_in_data),
        .cap_in_ctrl  (cap_in_ctrl),
        .cap_out_data (cap_out_data),
        .cap_out_ctrl (cap_out_ctrl)
    );

    assign scan_out = 32'd0;

endmodule
