// Shadow of the lane's carried packet type with mutant 27 (continue_end[1] of lane 0)

wire [3*CP-1:0] shadow_flat;
wire [2:0] shadow_state_type = shadow_flat[head_core*3 +: 3];

// Continuing type
reg  [2:0] shadow_continue_type;
always @(*) begin
    shadow_continue_type = shadow_state_type;
    if (restart) begin
    end else if (resume_extended) begin
        shadow_continue_type = second_long ? TYPE_LONG_TNT[2:0] : (second_context ? TYPE_CONTEXT[2:0] : TYPE_SYNC[2:0]);
    end
end

// Packet ends
wire [3:0] shadow_continue_end = {1'b0, shadow_continue_type};
reg [15:0] shadow_end_type;
always @(*) begin
    shadow_end_type = end_type;
    if (continue_count == 4'd1) shadow_end_type[3:0] = shadow_continue_end;
    if (continue_count == 4'd2) shadow_end_type[7:4] = shadow_continue_end;
    if (continue_count == 4'd3) shadow_end_type[11:8] = shadow_continue_end;
    if (continue_count == 4'd4) shadow_end_type[15:12] = shadow_continue_end;
end

// Saved type
// The last branch carries the mutant's stuck bit. It is taken only when no packet runs past the window.
reg [2:0] shadow_next_type;
always @(*) begin
    shadow_next_type = shadow_continue_type;
    if (continue_count > 4'd4) begin
    end else if (header[3] & ~one_byte[3]) begin
        shadow_next_type = types[14:12];
    end else if (header[2] & ~one_byte[2]) begin
        shadow_next_type = types[10:8];
    end else if (header[1] & ~one_byte[1] & ~three_byte_second) begin
        shadow_next_type = types[6:4];
    end else if (header[0] & ~one_byte[0] & ~three_byte_first & ~four_byte_first) begin
        shadow_next_type = types[2:0];
    end else begin
        shadow_next_type = {shadow_continue_type[2], 1'b1, shadow_continue_type[0]};
    end
end

always @(*) begin
    assert (shadow_end_type == end_type);
end
