// Offload header copies

module sst_header (
    input  logic        clk,
    input  logic        offload_clk,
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
    input  logic [2:0]  word_index,
    input  logic [4:0]  packet_count,
    output logic [63:0] header_word
);

    // DSCP CS1 (scavenger class) and ECN 0 in header byte 15
    localparam logic [7:0] DSCP_ECN = 8'h20;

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

    logic [31:0] offload_index;
    logic [17:0] offload_length;
    logic [15:0] offload_overrun;
    logic [7:0]  offload_ttl;
    logic [15:0] offload_station_id;
    logic [47:0] offload_dst_mac;
    logic [47:0] offload_own_mac;
    logic [31:0] offload_dst_ip;
    logic [31:0] offload_own_ip;
    logic [15:0] offload_src_port;
    logic [15:0] offload_dst_port;

    logic [18:0]  base_sum_q;
    logic [16:0]  base_fold_q;
    logic [17:0]  ident_sum_q;
    logic [15:0]  checksum_q;
    logic [16:0]  ident_fold;
    logic [15:0]  ident_final;
    logic [15:0]  ident;
    logic [511:0] header;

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

    // Sum the IPv4 header
    // These registers run on offload_clk, because the packetizer counts three of its own cycles for them
    // to settle at an offload start. The fixed words 0x4520, 0x0532, 0x4000 and 0x0011 sum to 0x8A63. The
    // first sum takes 0x8A43, the words with DSCP 0, and the DSCP's 0x20 is added at the folded sum, where
    // release 1.2 put it in metal with spare cells. The offload fields are folded first, and the
    // identification of each packet is added two registers ahead of header word 3.
    assign ident = {offload_index[10:0], packet_count};

    always_ff @(posedge offload_clk) begin
        base_sum_q <= 19'h08A43 + {3'd0, offload_ttl, 8'h00}
            + {3'd0, offload_own_ip[31:16]} + {3'd0, offload_own_ip[15:0]}
            + {3'd0, offload_dst_ip[31:16]} + {3'd0, offload_dst_ip[15:0]};
        base_fold_q <= {1'b0, base_sum_q[15:0]} + {14'd0, base_sum_q[18:16]} + {9'd0, DSCP_ECN};
        ident_sum_q <= {1'b0, base_fold_q} + {2'd0, ident};
        checksum_q <= ~ident_final;
    end

    assign ident_fold = {1'b0, ident_sum_q[15:0]} + {15'd0, ident_sum_q[17:16]};
    assign ident_final = ident_fold[15:0] + {15'd0, ident_fold[16]};

    // Build the header
    // The words are built and selected here, beside the offload copy, so that one 64-bit word crosses to
    // the packetizer's region instead of the copy's 287 bits.
    assign header = {
        offload_dst_mac,
        offload_own_mac,
        16'h0800,
        8'h45,
        DSCP_ECN,
        16'd1330,
        ident,
        16'h4000,
        offload_ttl,
        8'd17,
        checksum_q,
        offload_own_ip,
        offload_dst_ip,
        offload_src_port,
        offload_dst_port,
        16'd1310,
        16'h0000,
        8'h53,
        8'h01,
        offload_station_id,
        {3'b000, chip_id},
        {4'h0, offload_mask},
        {3'b000, packet_count},
        8'd16,
        offload_index,
        {14'd0, offload_length},
        {7'd0, packet_count, 4'h0},
        offload_overrun,
        16'h0000
    };

    // Select the header word
    assign header_word = header[511 - 64*word_index -: 64];

endmodule
