// Interval and bank control

module sst_interval (
    input  logic        clk,
    input  logic        rst,
    input  logic        fb_valid,
    input  logic        fb_sync,
    input  logic [17:0] cfg_interval_length,
    input  logic [3:0]  cfg_lane_enable,
    input  logic        cfg_pending,
    output logic        cfg_apply,
    output logic [3:0]  lane_valid,
    output logic        lane_bank,
    output logic        lane_first,
    output logic [3:0]  lane_enable_any,
    output logic        offload_active,
    input  logic        offload_done,
    output logic [17:0] active_length,
    output logic [3:0]  active_enable,
    output logic        advance_index,
    output logic        count_overrun
);

    logic        running_q;
    logic        start_armed_q;
    logic [17:0] spectrum_count_q;
    logic [17:0] spectrum_count_next;
    logic [17:0] active_length_q;
    logic [3:0]  active_enable_q;

    logic        sync_seen;
    logic        start;
    logic        ended_with_lanes;
    logic        offload_go;
    logic        offload_lost;
    logic [3:0]  start_enable;
    logic [3:0]  running_enable;

    // Detect the interval start
    // fb_valid and fb_sync are read at the pins in the cycle that S1 captures, about 1.7 mm from the
    // root cluster. Everything else that decides a start is held in registers beforehand.
    assign sync_seen = fb_valid & fb_sync;
    assign start = sync_seen & start_armed_q;
    assign ended_with_lanes = running_q & (active_enable_q != '0);
    assign offload_go = start & ended_with_lanes & ~offload_active;
    assign offload_lost = start & ended_with_lanes & offload_active;

    // Take the pending configuration
    // cfg_apply is asserted in the cycle of the starting sync, so the parser clears its pending flag at
    // the edge that loads the active copy. A commit that lands at that same edge stays pending.
    assign cfg_apply = start & cfg_pending;

    // Pick the enables for the pin sample
    assign start_enable = cfg_pending ? cfg_lane_enable : active_enable_q;
    assign running_enable = active_enable_q & {4{running_q}};
    assign lane_enable_any = active_enable_q | (cfg_lane_enable & {4{cfg_pending}});

    // Register the lane controls with S1
    always_ff @(posedge clk) begin
        if (rst) begin
            lane_valid <= '0;
            lane_bank <= 1'b0;
            lane_first <= 1'b0;
        end else begin
            lane_valid <= {4{fb_valid}} & (start ? start_enable : running_enable);
            if (offload_go) begin
                lane_bank <= ~lane_bank;
            end
            if (sync_seen) begin
                lane_first <= start_armed_q;
            end
        end
    end

    // Count the spectra
    // start_armed_q is set when the next sync is the N-th of the interval. N is at least 16, so the start
    // itself never arms it.
    assign spectrum_count_next = spectrum_count_q + 18'd1;

    always_ff @(posedge clk) begin
        if (rst) begin
            running_q <= 1'b0;
            start_armed_q <= 1'b1;
            spectrum_count_q <= '0;
        end else if (start) begin
            running_q <= 1'b1;
            start_armed_q <= 1'b0;
            spectrum_count_q <= 18'd1;
        end else if (sync_seen) begin
            start_armed_q <= spectrum_count_next == active_length_q;
            spectrum_count_q <= spectrum_count_next;
        end
    end

    // Signal the interval and overrun counts
    // Both counters sit with the header copies beside the packetizer and step one cycle after the start,
    // which keeps the pins off their carry chains. The offload copy has taken the old values at the start,
    // and the next start is at least 16 syncs away.
    always_ff @(posedge clk) begin
        if (rst) begin
            advance_index <= 1'b0;
            count_overrun <= 1'b0;
        end else begin
            advance_index <= start & running_q;
            count_overrun <= offload_lost;
        end
    end

    // Track the offload in progress
    always_ff @(posedge clk) begin
        if (rst) begin
            offload_active <= 1'b0;
        end else if (offload_go) begin
            offload_active <= 1'b1;
        end else if (offload_done) begin
            offload_active <= 1'b0;
        end
    end

    // Load the active length and enables
    // The rest of the active configuration is loaded beside the packetizer at the same edge.
    always_ff @(posedge clk) begin
        if (rst) begin
            active_length_q <= 18'd156250;
            active_enable_q <= '0;
        end else if (cfg_apply) begin
            active_length_q <= cfg_interval_length;
            active_enable_q <= cfg_lane_enable;
        end
    end

    assign active_length = active_length_q;
    assign active_enable = active_enable_q;

endmodule
