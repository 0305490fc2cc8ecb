// Offload header copies

module sst_header (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,
    input  logic [4:0]  chip_id,
    input  logic [7:0]  cfg_ttl,
    input  logic [15:0] cfg_station_id,
    input  logic [47:0] cfg_dst_mac,
    input  logic [47:0] cfg_own_mac,
    input  logic [31:0] cfg_dst_ip,
    input  logic [31:0] cfg_own_ip,
    input  logic [15:0] cfg_src_port,
    input  logic [15:0] cfg_dst_port,
    input  logic        cfg_apply,
    input  logic [17:0] active_length,
    input  logic [3:0]  active_enable,
    input  logic        lane_bank,
    input  logic        advance_index,
    input  logic        count_overrun,
    input  logic        offload_active,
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

    logic [31:0] index_q;
    logic [15:0] overrun_q;
    logic [7:0]  active_ttl_q;
    logic [15:0] active_station_id_q;
    logic [47:0] active_dst_mac_q;
    logic [47:0] active_own_mac_q;
    logic [31:0] active_dst_ip_q;
    logic [31:0] active_own_ip_q;
    logic [15:0] active_src_port_q;
    logic [15:0] active_dst_port_q;
    logic        index_clk;
    logic        overrun_clk;
    logic        active_clk;

    // Count intervals and overruns
    // The counts and the active fields have clock gates of their own in place of hold paths. Each gate
    // also opens in reset, because the reset is synchronous.
    sst_clock_gate u_gate_index (
        .clk(clk),
        .enable(rst | advance_index),
        .test_enable(scan_en),
        .gated_clk(index_clk)
    );

    sst_clock_gate u_gate_overrun (
        .clk(clk),
        .enable(rst | count_overrun),
        .test_enable(scan_en),
        .gated_clk(overrun_clk)
    );

    always_ff @(posedge index_clk) begin
        if (rst) begin
            index_q <= '0;
        end else begin
            index_q <= index_q + 32'd1;
        end
    end

    always_ff @(posedge overrun_clk) begin
        if (rst) begin
            overrun_q <= '0;
        end else begin
            overrun_q <= overrun_q + 16'd1;
        end
    end

    // Load the active header fields
    sst_clock_gate u_gate_active (
        .clk(clk),
        .enable(rst | cfg_apply),
        .test_enable(scan_en),
        .gated_clk(active_clk)
    );

    always_ff @(posedge active_clk) begin
        if (rst) begin
            active_ttl_q <= 8'd64;
            active_station_id_q <= '0;
            active_dst_mac_q <= '1;
            active_own_mac_q <= {40'h02_53_53_54_00, 3'b000, chip_id};
            active_dst_ip_q <= '1;
            active_own_ip_q <= {24'h0A_53_54, 8'd32 + {3'b000, chip_id}};
            active_src_port_q <= 16'h5354;
            active_dst_port_q <= 16'h5354;
        end else begin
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
            offload_mask <= active_enable;
            offload_bank <= lane_bank;
            offload_index <= index_q;
            offload_length <= active_length;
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
