// Configuration packet parser

module sst_config (
    input  logic        clk,
    input  logic        rst,
    input  logic        flush,
    input  logic [4:0]  chip_id,
    input  logic [73:0] rd_data,
    input  logic        rd_empty,
    output logic        rd_en,
    output logic [17:0] cfg_interval_length,
    output logic [3:0]  cfg_lane_enable,
    output logic [7:0]  cfg_ttl,
    output logic [15:0] cfg_station_id,
    output logic [47:0] cfg_dst_mac,
    output logic [47:0] cfg_own_mac,
    output logic [31:0] cfg_dst_ip,
    output logic [31:0] cfg_own_ip,
    output logic [15:0] cfg_src_port,
    output logic [15:0] cfg_dst_port,
    output logic        cfg_pending,
    input  logic        cfg_apply
);

    localparam logic [17:0] INTERVAL_MIN = 18'd16;
    localparam logic [17:0] INTERVAL_MAX = 18'd171875;
    localparam logic [17:0] INTERVAL_RESET = 18'd156250;
    localparam logic [3:0]  INDEX_CAP = 4'd10;

    logic        word_valid;
    logic [73:0] word;
    logic        word_bad;
    logic        word_last;
    logic [7:0]  word_keep;
    logic [7:0]  word_byte [8];

    logic [3:0]  word_index;
    logic        frame_pass;
    logic        keep_pass;
    logic        field_pass;
    logic        length_pass;
    logic        word_pass;
    logic        commit;

    logic [17:0] checksum_word;
    logic [17:0] checksum_part;
    logic [19:0] checksum_sum;
    logic [16:0] checksum_folded;

    logic [1:0]  interval_high;
    logic [17:0] interval_value;

    logic [17:0] staged_interval_length;
    logic [3:0]  staged_lane_enable;
    logic [7:0]  staged_ttl;
    logic [15:0] staged_station_id;
    logic [47:0] staged_dst_mac;
    logic [47:0] staged_own_mac;
    logic [31:0] staged_dst_ip;
    logic [31:0] staged_own_ip;
    logic [15:0] staged_src_port;
    logic [15:0] staged_dst_port;

    logic [15:0] next_own_ip_low;
    logic [15:0] next_src_port;
    logic [15:0] next_dst_port;

    // Read a word whenever one is there
    assign rd_en = ~rd_empty & ~flush;

    always_ff @(posedge clk) begin
        if (rst | flush) begin
            word_valid <= 1'b0;
        end else begin
            word_valid <= rd_en;
        end
    end

    always_ff @(posedge clk) begin
        if (rd_en) begin
            word <= rd_data;
        end
    end

    // Unpack the word, frame byte 8i+j in byte lane j
    assign word_bad = word[73];
    assign word_last = word[72];
    assign word_keep = word[71:64];

    always_comb begin
        for (int j = 0; j < 8; j++) begin
            word_byte[j] = word[8*j +: 8];
        end
    end

    // Check the byte enables
    // Every beat but the last carries four bytes. The last word keeps its high half empty when the frame ends
    // on a low beat, and needs a full low half otherwise.
    always_comb begin
        if (word_last) begin
            keep_pass = (word_keep[7:4] == 4'h0) | (word_keep[3:0] == 4'hf);
        end else begin
            keep_pass = word_keep == 8'hff;
        end
    end

    // Fold the header sum once
    // A second end-around carry can only give a sum of 15 or less, so one fold decides whether it is 0xffff.
    assign checksum_folded = {1'b0, checksum_sum[15:0]} + {13'h0, checksum_sum[19:16]};

    // Check the fields of each word
    assign interval_value = {interval_high, word_byte[0], word_byte[1]};

    always_comb begin
        case (word_index)
            // destination MAC
            4'd0: field_pass = {word_byte[0], word_byte[1], word_byte[2], word_byte[3], word_byte[4], word_byte[5]}
                               == cfg_own_mac;
            // EtherType, version and header length
            4'd1: field_pass = (word_byte[4] == 8'h08) & (word_byte[5] == 8'h00) & (word_byte[6] == 8'h45);
            // protocol
            4'd2: field_pass = word_byte[7] == 8'd17;
            // destination IP
            4'd3: field_pass = {word_byte[6], word_byte[7]} == cfg_own_ip[31:16];
            // destination IP and UDP port
            4'd4: field_pass = ({word_byte[0], word_byte[1]} == cfg_own_ip[15:0]) & (word_byte[4] == 8'h53)
                               & (word_byte[5] == 8'h53);
            // payload marker, version and upper interval length
            4'd5: field_pass = (word_byte[2] == 8'h43) & (word_byte[3] == 8'h01) & (word_byte[6] == 8'h00)
                               & (word_byte[7][7:2] == 6'h00);
            // interval length range and header checksum
            4'd6: field_pass = (interval_value >= INTERVAL_MIN) & (interval_value <= INTERVAL_MAX)
                               & (checksum_folded == 17'h0ffff);
            default: field_pass = 1'b1;
        endcase
    end

    // Require bytes 0 to 77
    always_comb begin
        if (!word_last) begin
            length_pass = 1'b1;
        end else if (word_index == 4'd9) begin
            length_pass = word_keep[5:0] == 6'h3f;
        end else begin
            length_pass = word_index == INDEX_CAP;
        end
    end

    assign word_pass = ~word_bad & keep_pass & field_pass & length_pass;

    // Commit with the last word of a frame that passed every check
    assign commit = word_valid & ~flush & word_last & word_pass & frame_pass;

    always_ff @(posedge clk) begin
        if (rst | flush) begin
            word_index <= '0;
            frame_pass <= 1'b0;
        end else if (word_valid) begin
            if (word_last) begin
                word_index <= '0;
            end else if (word_index != INDEX_CAP) begin
                word_index <= word_index + 1'b1;
            end
            frame_pass <= word_pass & ((word_index == 4'd0) | frame_pass);
        end
    end

    // Sum the IPv4 header, bytes 14 to 33
    // Each word's share is registered before it is added, so the total is complete by word 6.
    always_comb begin
        case (word_index)
            4'd1: checksum_word = {2'b00, word_byte[6], word_byte[7]};
            4'd2, 4'd3: checksum_word = {2'b00, word_byte[0], word_byte[1]} + {2'b00, word_byte[2], word_byte[3]}
                                        + {2'b00, word_byte[4], word_byte[5]} + {2'b00, word_byte[6], word_byte[7]};
            4'd4: checksum_word = {2'b00, word_byte[0], word_byte[1]};
            default: checksum_word = '0;
        endcase
    end

    always_ff @(posedge clk) begin
        if (word_valid) begin
            checksum_part <= checksum_word;
        end else begin
            checksum_part <= '0;
        end
    end

    always_ff @(posedge clk) begin
        if (word_valid & (word_index == 4'd0)) begin
            checksum_sum <= '0;
        end else begin
            checksum_sum <= checksum_sum + {2'b00, checksum_part};
        end
    end

    // Stage the payload fields
    always_ff @(posedge clk) begin
        if (word_valid) begin
            case (word_index)
                4'd5: begin
                    interval_high <= word_byte[7][1:0];
                end
                4'd6: begin
                    staged_interval_length <= interval_value;
                    staged_lane_enable <= word_byte[2][3:0];
                    staged_ttl <= word_byte[3];
                    staged_station_id <= {word_byte[4], word_byte[5]};
                    staged_dst_mac[47:32] <= {word_byte[6], word_byte[7]};
                end
                4'd7: begin
                    staged_dst_mac[31:0] <= {word_byte[0], word_byte[1], word_byte[2], word_byte[3]};
                    staged_own_mac[47:16] <= {word_byte[4], word_byte[5], word_byte[6], word_byte[7]};
                end
                4'd8: begin
                    staged_own_mac[15:0] <= {word_byte[0], word_byte[1]};
                    staged_dst_ip <= {word_byte[2], word_byte[3], word_byte[4], word_byte[5]};
                    staged_own_ip[31:16] <= {word_byte[6], word_byte[7]};
                end
                4'd9: begin
                    staged_own_ip[15:0] <= {word_byte[0], word_byte[1]};
                    staged_src_port <= {word_byte[2], word_byte[3]};
                    staged_dst_port <= {word_byte[4], word_byte[5]};
                end
                default: begin
                end
            endcase
        end
    end

    // Take the fields of word 9 from the word itself when it ends the frame
    // The commit then lands with the last word, and a frame right behind it is matched against the new address.
    assign next_own_ip_low = (word_index == 4'd9) ? {word_byte[0], word_byte[1]} : staged_own_ip[15:0];
    assign next_src_port = (word_index == 4'd9) ? {word_byte[2], word_byte[3]} : staged_src_port;
    assign next_dst_port = (word_index == 4'd9) ? {word_byte[4], word_byte[5]} : staged_dst_port;

    // Commit the staged set
    always_ff @(posedge clk) begin
        if (rst) begin
            cfg_interval_length <= INTERVAL_RESET;
            cfg_lane_enable <= 4'h0;
            cfg_ttl <= 8'd64;
            cfg_station_id <= 16'h0000;
            cfg_dst_mac <= 48'hffff_ffff_ffff;
            cfg_own_mac <= {40'h02_53_53_54_00, 3'b000, chip_id};
            cfg_dst_ip <= 32'hffff_ffff;
            cfg_own_ip <= {8'd10, 8'd83, 8'd84, 8'd32 + {3'b000, chip_id}};
            cfg_src_port <= 16'h5354;
            cfg_dst_port <= 16'h5354;
        end else if (commit) begin
            cfg_interval_length <= staged_interval_length;
            cfg_lane_enable <= staged_lane_enable;
            cfg_ttl <= staged_ttl;
            cfg_station_id <= staged_station_id;
            cfg_dst_mac <= staged_dst_mac;
            cfg_own_mac <= staged_own_mac;
            cfg_dst_ip <= staged_dst_ip;
            cfg_own_ip <= {staged_own_ip[31:16], next_own_ip_low};
            cfg_src_port <= next_src_port;
            cfg_dst_port <= next_dst_port;
        end
    end

    // Keep a commit pending over an apply in the same cycle
    always_ff @(posedge clk) begin
        if (rst) begin
            cfg_pending <= 1'b0;
        end else begin
            cfg_pending <= commit | (cfg_pending & ~cfg_apply);
        end
    end

endmodule
