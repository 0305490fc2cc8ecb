// Clock roots and regional gates

module sst_clock_ctrl (
    input  logic       core_clk,
    input  logic       net_clk,
    input  logic       scan_clk,
    input  logic       test_mode,
    input  logic       scan_en,
    output logic       core_root_clk,
    output logic       net_root_clk,
    input  logic       rst,
    input  logic       fb_valid,
    input  logic [3:0] lane_enable_any,
    input  logic [3:0] lane_valid,
    input  logic [3:0] drain_request,
    input  logic [3:0] drain_busy,
    input  logic [3:0] ro_valid,
    input  logic       offload_active,
    input  logic [4:0] tx_wr_count,
    input  logic       tx_wr_en,
    input  logic       core_net_down,
    input  logic       core_flush,
    output logic [3:0] lane_clk,
    output logic       offload_clk
);

    logic [3:0] reset_hold_q;
    logic       reset_hold;
    logic [3:0] lane_valid_l1_q;
    logic [3:0] lane_valid_l2_q;
    logic [3:0] lane_busy;
    logic [3:0] lane_gate_enable;
    logic [3:0] lane_gate_enable_q;
    logic       offload_gate_enable;
    logic       offload_gate_enable_q;

    // Select the root clocks
    sst_clock_mux u_core_mux (
        .func_clk(core_clk),
        .test_clk(scan_clk),
        .test_mode(test_mode),
        .root_clk(core_root_clk)
    );

    sst_clock_mux u_net_mux (
        .func_clk(net_clk),
        .test_clk(scan_clk),
        .test_mode(test_mode),
        .root_clk(net_root_clk)
    );

    // Hold the gates open after reset
    // Every register has a synchronous reset, and a lane sees its reset only through the top's reset
    // register and its own input register. The gates therefore stay open for 4 cycles after the release.
    always_ff @(posedge core_root_clk) begin
        if (rst) begin
            reset_hold_q <= 4'hF;
        end else begin
            reset_hold_q <= {reset_hold_q[2:0], 1'b0};
        end
    end

    assign reset_hold = rst | reset_hold_q[3];

    // Copy the lane pipeline
    // A sample needs edges L0 to L3 of its lane. The fb_valid lookahead opens L0, lane_valid opens L1,
    // and these two stages open L2 and L3.
    always_ff @(posedge core_root_clk) begin
        if (rst) begin
            lane_valid_l1_q <= '0;
            lane_valid_l2_q <= '0;
        end else begin
            lane_valid_l1_q <= lane_valid;
            lane_valid_l2_q <= lane_valid_l1_q;
        end
    end

    // Combine the lane terms
    // fb_valid comes straight from its pin and meets only the last AND-OR, because the enable path
    // loses the insertion delay of the gated branch.
    assign lane_busy = lane_valid | lane_valid_l1_q | lane_valid_l2_q | drain_request | drain_busy | ro_valid
        | {4{reset_hold}};
    assign lane_gate_enable = (lane_enable_any & {4{fb_valid}}) | lane_busy;

    // Combine the offload terms
    assign offload_gate_enable = reset_hold | offload_active | (|ro_valid) | (tx_wr_count != '0) | tx_wr_en
        | core_net_down | core_flush;

    // Register the enables
    // Each register is placed beside its gate and drives GATE with no logic between. They reset to 1 to
    // keep every region clocked through its reset.
    always_ff @(posedge core_root_clk) begin
        if (rst) begin
            lane_gate_enable_q <= '1;
            offload_gate_enable_q <= 1'b1;
        end else begin
            lane_gate_enable_q <= lane_gate_enable;
            offload_gate_enable_q <= offload_gate_enable;
        end
    end

    // Gate the regional clocks
    sst_clock_gate u_gate_lane0 (
        .clk(core_root_clk),
        .enable(lane_gate_enable_q[0]),
        .test_enable(scan_en),
        .gated_clk(lane_clk[0])
    );

    sst_clock_gate u_gate_lane1 (
        .clk(core_root_clk),
        .enable(lane_gate_enable_q[1]),
        .test_enable(scan_en),
        .gated_clk(lane_clk[1])
    );

    sst_clock_gate u_gate_lane2 (
        .clk(core_root_clk),
        .enable(lane_gate_enable_q[2]),
        .test_enable(scan_en),
        .gated_clk(lane_clk[2])
    );

    sst_clock_gate u_gate_lane3 (
        .clk(core_root_clk),
        .enable(lane_gate_enable_q[3]),
        .test_enable(scan_en),
        .gated_clk(lane_clk[3])
    );

    sst_clock_gate u_gate_offload (
        .clk(core_root_clk),
        .enable(offload_gate_enable_q),
        .test_enable(scan_en),
        .gated_clk(offload_clk)
    );

endmodule
