// Receive stream from the MAC

module sst_rx_stream (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,
    input  logic        close,
    input  logic [31:0] rx_axis_tdata,
    input  logic [3:0]  rx_axis_tkeep,
    input  logic        rx_axis_tvalid,
    input  logic        rx_axis_tlast,
    output logic        rx_axis_tready,
    input  logic        wr_full,
    output logic        wr_en,
    output logic [73:0] wr_data
);

    localparam logic [72:0] BAD_END = {1'b1, 8'h00, 64'h0};

    logic        port_frame_open;
    logic        beat_valid;
    logic [31:0] beat_data;
    logic [3:0]  beat_keep;
    logic        beat_last;

    logic        frame_open;
    logic        skip;
    logic        high_half;
    logic [31:0] low_data;
    logic [3:0]  low_keep;
    logic        marker_pending;

    logic        word_valid;
    logic [72:0] word;
    logic        word_last;

    logic        accept;
    logic        meets_full;
    logic        discard;
    logic        emit;
    logic [72:0] emit_word;
    logic        low_clk;
    logic        word_clk;

    // Drive tready from the close register through one inverter
    // A register of its own would close the port four net_clk cycles after net_rst_n falls, one more than allowed.
    assign rx_axis_tready = ~close;
    assign accept = rx_axis_tvalid & rx_axis_tready;

    // Register the beat at the port
    always_ff @(posedge clk) begin
        if (rst) begin
            beat_valid <= 1'b0;
            port_frame_open <= 1'b0;
        end else begin
            beat_valid <= accept;
            if (accept) begin
                port_frame_open <= ~rx_axis_tlast;
            end
        end
    end

    always_ff @(posedge clk) begin
        beat_data <= rx_axis_tdata;
        beat_keep <= rx_axis_tkeep;
        beat_last <= rx_axis_tlast;
    end

    // Drop a frame whose word meets a full FIFO
    // A frame that starts in the same cycle, or while the bad end marker waits for space, is dropped too.
    assign word_last = word[72];
    assign meets_full = word_valid & wr_full;
    assign discard = (frame_open ? skip : marker_pending) | meets_full;

    // Pack beat pairs, first beat in the low half
    assign emit = beat_valid & ~close & ~discard & (high_half | beat_last);
    assign emit_word = high_half ? {beat_last, beat_keep, low_keep, beat_data, low_data}
                                 : {1'b1, 4'h0, beat_keep, 32'h0, beat_data};

    always_ff @(posedge clk) begin
        if (rst) begin
            frame_open <= 1'b0;
            skip <= 1'b0;
            high_half <= 1'b0;
            marker_pending <= 1'b0;
        end else if (close) begin
            // Forget the frame in flight and skip the rest of it once the port opens again
            frame_open <= port_frame_open;
            skip <= port_frame_open;
            high_half <= 1'b0;
            marker_pending <= 1'b0;
        end else begin
            if (beat_valid) begin
                frame_open <= ~beat_last;
                skip <= discard & ~beat_last;
                high_half <= ~high_half & ~beat_last & ~discard;
            end else if (meets_full & ~word_last) begin
                skip <= 1'b1;
            end
            if (meets_full) begin
                marker_pending <= 1'b1;
            end else if (~wr_full) begin
                marker_pending <= 1'b0;
            end
        end
    end

    // Keep the first beat of a pair
    sst_clock_gate u_gate_low (
        .clk(clk),
        .enable(beat_valid & ~high_half),
        .test_enable(scan_en),
        .gated_clk(low_clk)
    );

    always_ff @(posedge low_clk) begin
        low_data <= beat_data;
        low_keep <= beat_keep;
    end

    // Register the packed word
    always_ff @(posedge clk) begin
        if (rst | close) begin
            word_valid <= 1'b0;
        end else begin
            word_valid <= emit;
        end
    end

    sst_clock_gate u_gate_word (
        .clk(clk),
        .enable(emit),
        .test_enable(scan_en),
        .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk) begin
        word <= emit_word;
    end

    // Write the word, or the bad end marker when space appears
    assign wr_en = (word_valid | marker_pending) & ~wr_full;
    assign wr_data = {marker_pending, marker_pending ? BAD_END : word};

endmodule
