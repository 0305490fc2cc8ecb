// Statistics packetizer

module sst_packetizer (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,
    input  logic         flush,
    input  logic         packet_start,
    input  logic [4:0]   chip_id,
    input  logic [3:0]   offload_mask,
    input  logic [31:0]  offload_index,
    input  logic [17:0]  offload_length,
    input  logic [15:0]  offload_overrun,
    input  logic [7:0]   offload_ttl,
    input  logic [15:0]  offload_station_id,
    input  logic [47:0]  offload_dst_mac,
    input  logic [47:0]  offload_own_mac,
    input  logic [31:0]  offload_dst_ip,
    input  logic [31:0]  offload_own_ip,
    input  logic [15:0]  offload_src_port,
    input  logic [15:0]  offload_dst_port,
    input  logic         merge_valid,
    input  logic [159:0] merge_data,
    output logic         merge_take,
    output logic         final_word,
    output logic         fifo_wr_en,
    output logic [64:0]  fifo_wr_data,
    input  logic [4:0]   fifo_wr_count
);

    localparam logic [7:0] LAST_WORD = 8'd167;
    localparam logic [7:0] HEADER_WORDS = 8'd8;

    // DSCP CS1 (scavenger class) and ECN 0 in header byte 15
    localparam logic [7:0] DSCP_ECN = 8'h20;

    logic         active_q;
    logic [1:0]   settle_q;
    logic [4:0]   packet_q;
    logic [7:0]   word_q;
    logic [2:0]   phase_q;
    logic [127:0] current_q;
    logic         current_clk;
    logic         discard_q;

    logic [18:0]  base_sum_q;
    logic [16:0]  base_fold_q;
    logic [17:0]  ident_sum_q;
    logic [15:0]  checksum_q;
    logic [16:0]  ident_fold;
    logic [15:0]  ident_final;
    logic [15:0]  ident;

    logic [511:0] header;
    logic [63:0]  header_word;
    logic [63:0]  payload_word;
    logic [63:0]  stream_word;
    logic         in_header;
    logic         last;
    logic         data_ready;
    logic         room_q;
    logic         emit;
    logic         drop;

    // Reverse the byte order
    // The frame is built big-endian as on the wire, while a FIFO word carries its first byte in bits 7:0.
    function automatic logic [63:0] wire_order(input logic [63:0] bytes);
        for (int index = 0; index < 8; index++) begin
            wire_order[8*index +: 8] = bytes[63 - 8*index -: 8];
        end
    endfunction

    // Sum the IPv4 header
    // The fixed words 0x4520, 0x0532, 0x4000 and 0x0011 sum to 0x8A63. The first sum takes 0x8A43, the
    // words with DSCP 0, and the DSCP's 0x20 is added at the folded sum, where release 1.2 put it in metal
    // with spare cells. The offload fields are folded first, and the identification of each packet is added
    // two registers ahead of header word 3.
    assign ident = {offload_index[10:0], packet_q};

    always_ff @(posedge clk) begin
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
        {3'b000, packet_q},
        8'd16,
        offload_index,
        {14'd0, offload_length},
        {7'd0, packet_q, 4'h0},
        offload_overrun,
        16'h0000
    };

    assign header_word = header[511 - 64*word_q[2:0] -: 64];

    // Cut the payload into words
    // Two 20-byte lane words fill five FIFO words. Phases 0 and 2 take a new merge word, which is kept
    // in current_q for the phases that follow.
    always_comb begin
        case (phase_q)
            3'd0: payload_word = merge_data[159:96];
            3'd1: payload_word = current_q[95:32];
            3'd2: payload_word = {current_q[31:0], merge_data[159:128]};
            3'd3: payload_word = current_q[127:64];
            default: payload_word = current_q[63:0];
        endcase
    end

    // Check the FIFO room
    // The FIFO stands at the far end of the band, so its count is registered before use. Up to three
    // writes can be missing from that count, so writing stops at 13 words.
    always_ff @(posedge clk) begin
        if (rst) begin
            room_q <= 1'b0;
        end else begin
            room_q <= {1'b0, fifo_wr_count} + {5'd0, fifo_wr_en} < 6'd14;
        end
    end

    // Decide the next word
    assign in_header = word_q < HEADER_WORDS;
    assign last = word_q == LAST_WORD;
    assign data_ready = in_header | merge_valid | (phase_q != 3'd0 && phase_q != 3'd2);
    assign drop = flush | (discard_q & (word_q != '0));
    assign emit = active_q & (settle_q == '0) & data_ready & (room_q | drop);
    assign merge_take = emit & ~in_header & (phase_q == 3'd0 || phase_q == 3'd2);
    assign stream_word = in_header ? header_word : payload_word;

    // Count words and packets
    // An offload waits three cycles before its first word, until the checksum registers hold the new
    // offload fields.
    always_ff @(posedge clk) begin
        if (rst) begin
            active_q <= 1'b0;
            settle_q <= '0;
            packet_q <= '0;
            word_q <= '0;
            phase_q <= '0;
            final_word <= 1'b0;
        end else begin
            final_word <= emit & last & (packet_q == 5'd31);
            if (packet_start) begin
                active_q <= 1'b1;
                settle_q <= 2'd3;
                packet_q <= '0;
                word_q <= '0;
                phase_q <= '0;
            end else begin
                if (settle_q != '0) begin
                    settle_q <= settle_q - 2'd1;
                end
                if (emit) begin
                    word_q <= last ? '0 : word_q + 8'd1;
                    if (!in_header) begin
                        phase_q <= phase_q == 3'd4 ? 3'd0 : phase_q + 3'd1;
                    end
                    if (last) begin
                        packet_q <= packet_q + 5'd1;
                        active_q <= packet_q != 5'd31;
                    end
                end
            end
        end
    end

    // Keep the rest of the merge word
    sst_clock_gate u_gate_current (
        .clk(clk),
        .enable(merge_take),
        .test_enable(scan_en),
        .gated_clk(current_clk)
    );

    always_ff @(posedge current_clk) begin
        current_q <= merge_data[127:0];
    end

    // Discard after a net-side flush
    // Words keep flowing, but are dropped while the FIFO is flushed and after it up to the next packet
    // boundary, so the net side only ever receives whole packets.
    always_ff @(posedge clk) begin
        if (rst) begin
            discard_q <= 1'b0;
        end else begin
            discard_q <= flush | (discard_q & (word_q != '0));
        end
    end

    // Register the FIFO write
    always_ff @(posedge clk) begin
        if (rst) begin
            fifo_wr_en <= 1'b0;
        end else begin
            fifo_wr_en <= emit & ~drop;
        end
    end

    always_ff @(posedge clk) begin
        if (emit) begin
            fifo_wr_data <= {last, wire_order(stream_word)};
        end
    end

endmodule
