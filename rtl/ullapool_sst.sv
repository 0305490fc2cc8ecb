// Ullapool-SST top level

module ullapool_sst (
    input  logic         core_clk,
    input  logic         core_rst_n,
    input  logic         net_clk,
    input  logic         net_rst_n,
    input  logic         scan_clk,
    input  logic         scan_en,
    input  logic         test_mode,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [24:0]  scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output logic [24:0]  scan_out,
    input  logic [4:0]   chip_id,
    input  logic         fb_valid,
    input  logic         fb_sync,
    input  logic [8:0]   fb_subband,
    input  logic [191:0] fb_data,
    output logic         bf_valid,
    output logic         bf_sync,
    output logic [8:0]   bf_subband,
    output logic [191:0] bf_data,
    output logic [31:0]  tx_axis_tdata,
    output logic [3:0]   tx_axis_tkeep,
    output logic         tx_axis_tvalid,
    output logic         tx_axis_tlast,
    input  logic         tx_axis_tready,
    input  logic [31:0]  rx_axis_tdata,
    input  logic [3:0]   rx_axis_tkeep,
    input  logic         rx_axis_tvalid,
    input  logic         rx_axis_tlast,
    output logic         rx_axis_tready
);

    logic         core_root_clk;
    logic         net_root_clk;
    logic [3:0]   lane_clk;
    logic         offload_clk;
    logic         core_rst;
    logic         core_flush;
    logic         core_net_down;
    logic         net_rst;
    logic         net_flush;
    logic         net_close;
    logic         net_down_q;
    logic [3:0]   lane_rst_n;

    logic [8:0]   s1_subband;
    logic [191:0] s1_data;
    logic [3:0]   lane_valid;
    logic         lane_bank;
    logic         lane_first;
    logic [3:0]   lane_enable_any;

    logic [17:0]  cfg_interval_length;
    logic [3:0]   cfg_lane_enable;
    logic [7:0]   cfg_ttl;
    logic [15:0]  cfg_station_id;
    logic [47:0]  cfg_dst_mac;
    logic [47:0]  cfg_own_mac;
    logic [31:0]  cfg_dst_ip;
    logic [31:0]  cfg_own_ip;
    logic [15:0]  cfg_src_port;
    logic [15:0]  cfg_dst_port;
    logic         cfg_pending;
    logic         cfg_apply;
    logic [17:0]  active_length;
    logic [3:0]   active_enable;
    logic         advance_index;
    logic         count_overrun;

    logic         offload_active;
    logic         offload_done;
    logic [3:0]   offload_mask;
    logic         offload_bank;
    logic [2:0]   word_index;
    logic [4:0]   packet_count;
    logic [63:0]  header_word;

    logic [3:0]   drain_start;
    logic         drain_bank;
    logic [3:0]   drain_busy;
    logic [3:0]   drain_request;
    logic [3:0]   ro_valid;
    logic [79:0]  ro_data [4];
    logic [3:0]   ro_pop;
    logic         merge_valid;
    logic [159:0] merge_data;
    logic         merge_take;
    logic         packet_start;
    logic         final_word;

    logic         tx_wr_en;
    logic [64:0]  tx_wr_data;
    // verilator lint_off UNUSEDSIGNAL
    logic         tx_wr_full;
    // verilator lint_on UNUSEDSIGNAL
    logic [4:0]   tx_wr_count;
    logic         tx_rd_en;
    logic [64:0]  tx_rd_data;
    logic         tx_rd_empty;
    logic [4:0]   tx_rd_count;
    logic         rx_wr_en;
    logic [73:0]  rx_wr_data;
    logic         rx_wr_full;
    // verilator lint_off UNUSEDSIGNAL
    logic [3:0]   rx_wr_count;
    logic [3:0]   rx_rd_count;
    // verilator lint_on UNUSEDSIGNAL
    logic         rx_rd_en;
    logic [73:0]  rx_rd_data;
    logic         rx_rd_empty;

    // Tie off the top chains
    // The flow stitches chains 16 to 24 after placement and replaces this tie.
    assign scan_out[24:16] = 9'h0;

    // Build the clocks
    sst_clock_ctrl u_clock_ctrl (
        .core_clk(core_clk),
        .net_clk(net_clk),
        .scan_clk(scan_clk),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .core_root_clk(core_root_clk),
        .net_root_clk(net_root_clk),
        .rst(core_rst),
        .fb_valid(fb_valid),
        .lane_enable_any(lane_enable_any),
        .lane_valid(lane_valid),
        .drain_request(drain_request),
        .drain_busy(drain_busy),
        .ro_valid(ro_valid),
        .offload_active(offload_active),
        .tx_wr_count(tx_wr_count),
        .tx_wr_en(tx_wr_en),
        .core_net_down(core_net_down),
        .core_flush(core_flush),
        .lane_clk(lane_clk),
        .offload_clk(offload_clk)
    );

    // Synchronize the resets
    sst_reset_sync u_reset_sync (
        .core_clk(core_root_clk),
        .net_clk(net_root_clk),
        .core_rst_n(core_rst_n),
        .net_rst_n(net_rst_n),
        .core_rst(core_rst),
        .core_flush(core_flush),
        .core_net_down(core_net_down),
        .net_rst(net_rst),
        .net_flush(net_flush),
        .net_close(net_close),
        .net_down_q(net_down_q)
    );

    // Register the lane resets
    always_ff @(posedge core_root_clk) begin
        lane_rst_n <= {4{~core_rst}};
    end

    // Pass the stream through
    sst_passthru u_passthru (
        .clk(core_root_clk),
        .rst(core_rst),
        .fb_valid(fb_valid),
        .fb_sync(fb_sync),
        .fb_subband(fb_subband),
        .fb_data(fb_data),
        .s1_subband(s1_subband),
        .s1_data(s1_data),
        .bf_valid(bf_valid),
        .bf_sync(bf_sync),
        .bf_subband(bf_subband),
        .bf_data(bf_data)
    );

    // Control the intervals
    sst_interval u_interval (
        .clk(core_root_clk),
        .rst(core_rst),
        .fb_valid(fb_valid),
        .fb_sync(fb_sync),
        .cfg_interval_length(cfg_interval_length),
        .cfg_lane_enable(cfg_lane_enable),
        .cfg_pending(cfg_pending),
        .cfg_apply(cfg_apply),
        .lane_valid(lane_valid),
        .lane_bank(lane_bank),
        .lane_first(lane_first),
        .lane_enable_any(lane_enable_any),
        .offload_active(offload_active),
        .offload_done(offload_done),
        .active_length(active_length),
        .active_enable(active_enable),
        .advance_index(advance_index),
        .count_overrun(count_overrun)
    );

    // Keep the header of the offload
    // The header copies and both counts stand beside the packetizer, so only the interval length, the lane
    // enables, the bank and two events cross from the interval logic. The header words are built here too,
    // so one 64-bit word crosses the band to the packetizer in place of the 286 bits of the offload copy.
    sst_header u_header (
        .clk(core_root_clk),
        .offload_clk(offload_clk),
        .rst(core_rst),
        .scan_en(scan_en),
        .chip_id(chip_id),
        .cfg_ttl(cfg_ttl),
        .cfg_station_id(cfg_station_id),
        .cfg_dst_mac(cfg_dst_mac),
        .cfg_own_mac(cfg_own_mac),
        .cfg_dst_ip(cfg_dst_ip),
        .cfg_own_ip(cfg_own_ip),
        .cfg_src_port(cfg_src_port),
        .cfg_dst_port(cfg_dst_port),
        .cfg_apply(cfg_apply),
        .active_length(active_length),
        .active_enable(active_enable),
        .lane_bank(lane_bank),
        .advance_index(advance_index),
        .count_overrun(count_overrun),
        .offload_active(offload_active),
        .offload_mask(offload_mask),
        .offload_bank(offload_bank),
        .word_index(word_index),
        .packet_count(packet_count),
        .header_word(header_word)
    );

    // Connect the lanes
    // Lane a takes samples 2a (X) and 2a+1 (Y) of the S1 bus.
    sst_lane u_lane0 (
        .clk(lane_clk[0]),
        .rst_n(lane_rst_n[0]),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in[3:0]),
        .scan_out(scan_out[3:0]),
        .in_valid(lane_valid[0]),
        .in_subband(s1_subband),
        .in_x(s1_data[23:0]),
        .in_y(s1_data[47:24]),
        .in_bank(lane_bank),
        .in_first(lane_first),
        .drain_start(drain_start[0]),
        .drain_bank(drain_bank),
        .drain_busy(drain_busy[0]),
        .ro_valid(ro_valid[0]),
        .ro_data(ro_data[0]),
        .ro_pop(ro_pop[0])
    );

    sst_lane u_lane1 (
        .clk(lane_clk[1]),
        .rst_n(lane_rst_n[1]),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in[7:4]),
        .scan_out(scan_out[7:4]),
        .in_valid(lane_valid[1]),
        .in_subband(s1_subband),
        .in_x(s1_data[71:48]),
        .in_y(s1_data[95:72]),
        .in_bank(lane_bank),
        .in_first(lane_first),
        .drain_start(drain_start[1]),
        .drain_bank(drain_bank),
        .drain_busy(drain_busy[1]),
        .ro_valid(ro_valid[1]),
        .ro_data(ro_data[1]),
        .ro_pop(ro_pop[1])
    );

    sst_lane u_lane2 (
        .clk(lane_clk[2]),
        .rst_n(lane_rst_n[2]),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in[11:8]),
        .scan_out(scan_out[11:8]),
        .in_valid(lane_valid[2]),
        .in_subband(s1_subband),
        .in_x(s1_data[119:96]),
        .in_y(s1_data[143:120]),
        .in_bank(lane_bank),
        .in_first(lane_first),
        .drain_start(drain_start[2]),
        .drain_bank(drain_bank),
        .drain_busy(drain_busy[2]),
        .ro_valid(ro_valid[2]),
        .ro_data(ro_data[2]),
        .ro_pop(ro_pop[2])
    );

    sst_lane u_lane3 (
        .clk(lane_clk[3]),
        .rst_n(lane_rst_n[3]),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in[15:12]),
        .scan_out(scan_out[15:12]),
        .in_valid(lane_valid[3]),
        .in_subband(s1_subband),
        .in_x(s1_data[167:144]),
        .in_y(s1_data[191:168]),
        .in_bank(lane_bank),
        .in_first(lane_first),
        .drain_start(drain_start[3]),
        .drain_bank(drain_bank),
        .drain_busy(drain_busy[3]),
        .ro_valid(ro_valid[3]),
        .ro_data(ro_data[3]),
        .ro_pop(ro_pop[3])
    );

    // Sequence the offload
    sst_offload u_offload (
        .clk(offload_clk),
        .rst(core_rst),
        .scan_en(scan_en),
        .offload_active(offload_active),
        .offload_mask(offload_mask),
        .offload_bank(offload_bank),
        .offload_done(offload_done),
        .packet_start(packet_start),
        .final_word(final_word),
        .drain_start(drain_start),
        .drain_bank(drain_bank),
        .drain_busy(drain_busy),
        .drain_request(drain_request),
        .ro_valid(ro_valid),
        .ro_data0(ro_data[0]),
        .ro_data1(ro_data[1]),
        .ro_data2(ro_data[2]),
        .ro_data3(ro_data[3]),
        .ro_pop(ro_pop),
        .merge_valid(merge_valid),
        .merge_data(merge_data),
        .merge_take(merge_take)
    );

    // Build the packets
    sst_packetizer u_packetizer (
        .clk(offload_clk),
        .rst(core_rst),
        .scan_en(scan_en),
        .flush(core_flush | core_net_down),
        .packet_start(packet_start),
        .word_index(word_index),
        .packet_count(packet_count),
        .header_word(header_word),
        .merge_valid(merge_valid),
        .merge_data(merge_data),
        .merge_take(merge_take),
        .final_word(final_word),
        .fifo_wr_en(tx_wr_en),
        .fifo_wr_data(tx_wr_data),
        .fifo_wr_count(tx_wr_count)
    );

    // Cross to the MAC
    sst_async_fifo #(
        .WIDTH(65),
        .DEPTH(16),
        .GATED_ROWS(1'b1)
    ) u_tx_fifo (
        .test_enable(scan_en),
        .wr_clk(offload_clk),
        .wr_flush(core_flush),
        .wr_en(tx_wr_en),
        .wr_data(tx_wr_data),
        .wr_full(tx_wr_full),
        .wr_count(tx_wr_count),
        .rd_clk(net_root_clk),
        .rd_flush(net_flush),
        .rd_en(tx_rd_en),
        .rd_data(tx_rd_data),
        .rd_empty(tx_rd_empty),
        .rd_count(tx_rd_count)
    );

    // Send the frames
    sst_tx_stream u_tx_stream (
        .clk(net_root_clk),
        .rst(net_rst),
        .scan_en(scan_en),
        .close(net_close),
        .net_down(net_down_q),
        .rd_data(tx_rd_data),
        .rd_empty(tx_rd_empty),
        .rd_count(tx_rd_count),
        .rd_en(tx_rd_en),
        .tx_axis_tdata(tx_axis_tdata),
        .tx_axis_tkeep(tx_axis_tkeep),
        .tx_axis_tvalid(tx_axis_tvalid),
        .tx_axis_tlast(tx_axis_tlast),
        .tx_axis_tready(tx_axis_tready)
    );

    // Receive the frames
    sst_rx_stream u_rx_stream (
        .clk(net_root_clk),
        .rst(net_rst),
        .scan_en(scan_en),
        .close(net_close),
        .rx_axis_tdata(rx_axis_tdata),
        .rx_axis_tkeep(rx_axis_tkeep),
        .rx_axis_tvalid(rx_axis_tvalid),
        .rx_axis_tlast(rx_axis_tlast),
        .rx_axis_tready(rx_axis_tready),
        .wr_full(rx_wr_full),
        .wr_en(rx_wr_en),
        .wr_data(rx_wr_data)
    );

    // Cross from the MAC
    // Eight words hold two full configuration frames and a margin, and a frame that finds it full is dropped.
    // The read side belongs to the configuration parser and stays on the ungated trunk, because every
    // gate may be closed while the block waits for its first configuration.
    sst_async_fifo #(
        .WIDTH(74),
        .DEPTH(8),
        .GATED_ROWS(1'b1)
    ) u_rx_fifo (
        .test_enable(scan_en),
        .wr_clk(net_root_clk),
        .wr_flush(net_flush),
        .wr_en(rx_wr_en),
        .wr_data(rx_wr_data),
        .wr_full(rx_wr_full),
        .wr_count(rx_wr_count),
        .rd_clk(core_root_clk),
        .rd_flush(core_flush),
        .rd_en(rx_rd_en),
        .rd_data(rx_rd_data),
        .rd_empty(rx_rd_empty),
        .rd_count(rx_rd_count)
    );

    // Parse the configuration
    sst_config u_config (
        .clk(core_root_clk),
        .rst(core_rst),
        .flush(core_flush),
        .chip_id(chip_id),
        .rd_data(rx_rd_data),
        .rd_empty(rx_rd_empty),
        .rd_en(rx_rd_en),
        .cfg_interval_length(cfg_interval_length),
        .cfg_lane_enable(cfg_lane_enable),
        .cfg_ttl(cfg_ttl),
        .cfg_station_id(cfg_station_id),
        .cfg_dst_mac(cfg_dst_mac),
        .cfg_own_mac(cfg_own_mac),
        .cfg_dst_ip(cfg_dst_ip),
        .cfg_own_ip(cfg_own_ip),
        .cfg_src_port(cfg_src_port),
        .cfg_dst_port(cfg_dst_port),
        .cfg_pending(cfg_pending),
        .cfg_apply(cfg_apply)
    );

endmodule
