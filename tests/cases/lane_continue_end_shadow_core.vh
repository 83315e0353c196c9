// Per-core register of the shadow type, clocked with the carry state

reg [2:0] shadow_type;
always @(posedge carry_clock) begin
    shadow_type <= shadow_next_type;
end
assign shadow_flat[3*n +: 3] = shadow_type;

// Induction invariant
// The shadow may differ from the real type only while no packet is in flight, because the lane never reads the type then.
always @(*) begin
    if ($initstate) begin
        assume (shadow_type == carry_type);
    end
    if (carry_remaining != 4'd0 || carry_extended) begin
        assert (shadow_type == carry_type);
    end
end
