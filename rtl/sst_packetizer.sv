// Statistics packetizer

module sst_packetizer (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,
    input  logic         flush,
    input  logic         packet_start,
    output logic [2:0]   word_index,
    output logic [4:0]   packet_count,
    input  logic [63:0]  header_word,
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

    logic         active_q;
    logic [1:0]   settle_q;
    logic [4:0]   packet_q;
    logic [7:0]   word_q;
    logic [2:0]   phase_q;
    logic [127:0] current_q;
    logic         current_clk;
    logic         discard_q;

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

    // Ask for the header word
    assign word_index = word_q[2:0];
    assign packet_count = packet_q;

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
    // An offload waits three cycles before its first word, until the header unit's checksum registers
    // hold the new offload fields.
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
