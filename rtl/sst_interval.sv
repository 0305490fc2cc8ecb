// Interval and bank control

module sst_interval (
    input  logic        clk,
    input  logic        rst,
    input  logic        fb_valid,
    input  logic        fb_sync,
    input  logic [4:0]  chip_id,
    input  logic [17:0] cfg_interval_length,
    input  logic [3:0]  cfg_lane_enable,
    input  logic [7:0]  cfg_ttl,
    input  logic [15:0] cfg_station_id,
    input  logic [47:0] cfg_dst_mac,
    input  logic [47:0] cfg_own_mac,
    input  logic [31:0] cfg_dst_ip,
    input  logic [31:0] cfg_own_ip,
    input  logic [15:0] cfg_src_port,
    input  logic [15:0] cfg_dst_port,
    input  logic        cfg_pending,
    output logic        cfg_apply,
    output logic [3:0]  lane_valid,
    output logic        lane_bank,
    output logic        lane_first,
    output logic [3:0]  lane_enable_any,
    output logic        offload_active,
    input  logic        offload_done,
    output logic [3:0]  offload_mask,
    output logic        offload_bank,
    output logic [31:0] offload_index,
    output logic [17:0] offload_length,
    output logic [15:0] offload_overrun,
    output logic [7:0]  offload_ttl,
    output logic [15:0] offload_station_id,
    output logic [47:0] offload_dst_mac,
    output logic [47:0] offload_own_mac,
    output logic [31:0] offload_dst_ip,
    output logic [31:0] offload_own_ip,
    output logic [15:0] offload_src_port,
    output logic [15:0] offload_dst_port
);

    logic        running_q;
    logic        start_armed_q;
    logic [17:0] spectrum_count_q;
    logic [17:0] spectrum_count_next;
    logic [31:0] index_q;
    logic [15:0] overrun_q;
    logic        advance_index_q;
    logic        count_overrun_q;

    logic [17:0] active_length_q;
    logic [3:0]  active_enable_q;
    logic [7:0]  active_ttl_q;
    logic [15:0] active_station_id_q;
    logic [47:0] active_dst_mac_q;
    logic [47:0] active_own_mac_q;
    logic [31:0] active_dst_ip_q;
    logic [31:0] active_own_ip_q;
    logic [15:0] active_src_port_q;
    logic [15:0] active_dst_port_q;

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

    // Count intervals and overruns
    // Both counters step one cycle after the start to keep the pins off their carry chains. The offload
    // copy has taken the old values at the start, and the next start is at least 16 syncs away.
    always_ff @(posedge clk) begin
        if (rst) begin
            advance_index_q <= 1'b0;
            count_overrun_q <= 1'b0;
            index_q <= '0;
            overrun_q <= '0;
        end else begin
            advance_index_q <= start & running_q;
            count_overrun_q <= offload_lost;
            if (advance_index_q) begin
                index_q <= index_q + 32'd1;
            end
            if (count_overrun_q) begin
                overrun_q <= overrun_q + 16'd1;
            end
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

    // Load the active configuration
    always_ff @(posedge clk) begin
        if (rst) begin
            active_length_q <= 18'd156250;
            active_enable_q <= '0;
            active_ttl_q <= 8'd64;
            active_station_id_q <= '0;
            active_dst_mac_q <= '1;
            active_own_mac_q <= {40'h02_53_53_54_00, 3'b000, chip_id};
            active_dst_ip_q <= '1;
            active_own_ip_q <= {24'h0A_53_54, 8'd32 + {3'b000, chip_id}};
            active_src_port_q <= 16'h5354;
            active_dst_port_q <= 16'h5354;
        end else if (cfg_apply) begin
            active_length_q <= cfg_interval_length;
            active_enable_q <= cfg_lane_enable;
            active_ttl_q <= cfg_ttl;
            active_station_id_q <= cfg_station_id;
            active_dst_mac_q <= cfg_dst_mac;
            active_own_mac_q <= cfg_own_mac;
            active_dst_ip_q <= cfg_dst_ip;
            active_own_ip_q <= cfg_own_ip;
            active_src_port_q <= cfg_src_port;
            active_dst_port_q <= cfg_dst_port;
        end
    end

    // Keep the offload copy
    // While no offload is in progress the copy follows the active values, so at a start it takes those
    // of the interval that just ended. It is then frozen until the offload is complete. Its load enable
    // is a register rather than the start, so the pins do not reach it.
    always_ff @(posedge clk) begin
        if (!offload_active) begin
            offload_mask <= active_enable_q;
            offload_bank <= lane_bank;
            offload_index <= index_q;
            offload_length <= active_length_q;
            offload_overrun <= overrun_q;
            offload_ttl <= active_ttl_q;
            offload_station_id <= active_station_id_q;
            offload_dst_mac <= active_dst_mac_q;
            offload_own_mac <= active_own_mac_q;
            offload_dst_ip <= active_dst_ip_q;
            offload_own_ip <= active_own_ip_q;
            offload_src_port <= active_src_port_q;
            offload_dst_port <= active_dst_port_q;
        end
    end

endmodule
