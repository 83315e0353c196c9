// Return stacks of one lane: 64 entries per core in 256x64 macros (four cores each), pointer and count in flops.
// A push writes at the pointer and a pop reads just below it, so a pop right after a push reads the new entry. A pop
// on an empty stack reads nothing and returns an empty-stack record, and a push on a full one overwrites the oldest.
module ptd_return_stack #(
    parameter CORES_PER_LANE = 16,
    parameter LANE           = 0
) (
    input                               clk,
    input                               reset,
    input                               mark_valid,
    input                               mark_pop,
    input  [$clog2(CORES_PER_LANE)-1:0] mark_core,
    input  [63:0]                       mark_address,
    output                              return_valid,
    output                              return_empty,
    output [5:0]                        return_tag,
    output [63:0]                       return_address
);

    localparam C    = CORES_PER_LANE;
    localparam CB   = $clog2(C);
    localparam RAMS = (C > 16) ? 5 : 4;
    localparam MB   = CB - 2;
    localparam CP   = 1 << CB;
    localparam RP   = 1 << MB;

    localparam [31:0] LANE_WIDE = LANE;

    wire [6*CP-1:0] pointer_flat;
    wire [7*CP-1:0] count_flat;

    wire [5:0] pointer = pointer_flat[mark_core*6 +: 6];
    wire [6:0] count   = count_flat[mark_core*7 +: 7];
    wire       empty   = count == 7'd0;
    wire       full    = count[6];
    wire       push    = mark_valid & ~mark_pop;
    wire       pop     = mark_valid & mark_pop & ~empty;

    wire [5:0] next_pointer = push ? pointer + 6'd1 : pointer - 6'd1;
    wire [6:0] next_count   = push ? (full ? count : count + 7'd1) : count - 7'd1;
    wire       stack_write  = push | pop;

    genvar n;
    generate
        for (n = 0; n < C; n = n + 1) begin : core
            localparam [31:0]   INDEX_WIDE = n;
            localparam [CB-1:0] INDEX      = INDEX_WIDE[CB-1:0];

            reg [5:0] stack_pointer;
            reg [6:0] stack_count;

            always @(posedge clk) begin
                if (reset) begin
                    stack_pointer <= 6'd0;
                    stack_count   <= 7'd0;
                end else if (stack_write && mark_core == INDEX) begin
                    stack_pointer <= next_pointer;
                    stack_count   <= next_count;
                end
            end

            assign pointer_flat[6*n +: 6] = stack_pointer;
            assign count_flat[7*n +: 7]   = stack_count;
        end

        for (n = C; n < CP; n = n + 1) begin : absent
            assign pointer_flat[6*n +: 6] = 6'd0;
            assign count_flat[7*n +: 7]   = 7'd0;
        end
    endgenerate

    // Macro access
    wire [7:0]  ram_address = {mark_core[1:0], push ? pointer : pointer - 6'd1};
    wire [MB-1:0] ram_select = mark_core[CB-1:2];

    reg [RAMS-1:0] ram_enable;

    integer m;

    always @(*) begin
        for (m = 0; m < RAMS; m = m + 1) begin
            ram_enable[m] = stack_write && ram_select == m[MB-1:0];
        end
    end

    wire [64*RP-1:0] ram_data;

    generate
        if (RP > RAMS) begin : absent_ram
            assign ram_data[64*RP-1:64*RAMS] = {64*(RP-RAMS){1'b0}};
        end
    endgenerate

    ptd_sram_256x64 u_stack_ram0 (
        .clk        (clk),
        .enable     (ram_enable[0]),
        .write      (push),
        .address    (ram_address),
        .write_data (mark_address),
        .read_data  (ram_data[63:0])
    );

    ptd_sram_256x64 u_stack_ram1 (
        .clk        (clk),
        .enable     (ram_enable[1]),
        .write      (push),
        .address    (ram_address),
        .write_data (mark_address),
        .read_data  (ram_data[127:64])
    );

    ptd_sram_256x64 u_stack_ram2 (
        .clk        (clk),
        .enable     (ram_enable[2]),
        .write      (push),
        .address    (ram_address),
        .write_data (mark_address),
        .read_data  (ram_data[191:128])
    );

    // The fourth macro stays outside a generate block, so that its instance path is the same at every size. Below 13
    // cores per lane no core maps to it and it stays idle.
    ptd_sram_256x64 u_stack_ram3 (
        .clk        (clk),
        .enable     (ram_enable[3]),
        .write      (push),
        .address    (ram_address),
        .write_data (mark_address),
        .read_data  (ram_data[255:192])
    );

    generate
        if (RAMS > 4) begin : stack_ram4
            ptd_sram_256x64 u_stack_ram4 (
                .clk        (clk),
                .enable     (ram_enable[4]),
                .write      (push),
                .address    (ram_address),
                .write_data (mark_address),
                .read_data  (ram_data[319:256])
            );
        end
    endgenerate

    // Return record, with the read data straight from the macro in the next cycle
    reg          result_valid;
    reg          result_empty;
    reg [CB-1:0] result_core;

    always @(posedge clk) begin
        if (reset) begin
            result_valid <= 1'b0;
        end else begin
            result_valid <= mark_valid & mark_pop;
        end
    end

    always @(posedge clk) begin
        result_empty <= empty;
        result_core  <= mark_core;
    end

    reg [5:0] tag;

    always @(*) begin
        tag        = 6'd0;
        tag[CB:1]  = result_core;
        tag[0]     = LANE_WIDE[0];
    end

    wire [MB-1:0] result_ram = result_core[CB-1:2];

    assign return_valid   = result_valid;
    assign return_empty   = result_empty;
    assign return_tag     = tag;
    assign return_address = ram_data[64*result_ram +: 64];

endmodule
