// Transmit stream to the MAC

module sst_tx_stream (
    input  logic        clk,
    input  logic        rst,
    input  logic        close,
    input  logic [64:0] rd_data,
    input  logic        rd_empty,
    input  logic [4:0]  rd_count,
    output logic        rd_en,
    output logic [31:0] tx_axis_tdata,
    output logic [3:0]  tx_axis_tkeep,
    output logic        tx_axis_tvalid,
    output logic        tx_axis_tlast,
    input  logic        tx_axis_tready
);

    localparam logic [4:0] START_WORDS = 5'd10;

    logic        beat_valid;
    logic        beat_high;
    logic        beat_last;
    logic [31:0] beat_data;
    logic [31:0] upper_data;
    logic        upper_last;
    logic        frame_open;
    logic        aborting;

    logic        drop;
    logic        accept;
    logic        abort;
    logic        start;
    logic        need_word;
    logic        pop;

    // Tell a net reset from a core reset
    // Both raise close, but only a core reset flushes this side of the FIFO, which then reads empty. With the
    // FIFO still live the close comes from a net reset, so tvalid falls at once, since the MAC is reset too.
    assign drop = close & ~rd_empty;

    assign tx_axis_tvalid = beat_valid & ~drop;
    assign tx_axis_tdata = beat_data;
    assign tx_axis_tlast = beat_last;
    assign tx_axis_tkeep = 4'hf;

    assign accept = tx_axis_tvalid & tx_axis_tready;
    assign abort = close | aborting;

    // Start a frame only with the header and two payload words at hand
    assign start = ~frame_open & ~close & (rd_count >= START_WORDS);

    // Fetch the next word after a high half, or after a gap
    assign need_word = frame_open & ~abort & (beat_valid ? (accept & beat_high & ~beat_last) : 1'b1);

    assign pop = ~rst & ~drop & (start | (need_word & ~rd_empty)
        | (accept & beat_high & beat_last & ~close & (rd_count >= START_WORDS)));
    assign rd_en = pop;

    always_ff @(posedge clk) begin
        if (rst | drop) begin
            beat_valid <= 1'b0;
            beat_high <= 1'b0;
            beat_last <= 1'b0;
            frame_open <= 1'b0;
            aborting <= 1'b0;
        end else if (pop) begin
            // Present the low half of a new word
            beat_valid <= 1'b1;
            beat_high <= 1'b0;
            beat_last <= 1'b0;
            frame_open <= 1'b1;
            aborting <= 1'b0;
        end else if (accept & ~beat_high) begin
            // Present the high half, ending the frame early on a close
            beat_high <= 1'b1;
            beat_last <= upper_last | abort;
            aborting <= abort;
        end else if (accept & beat_last) begin
            // End the frame
            beat_valid <= 1'b0;
            frame_open <= 1'b0;
            aborting <= 1'b0;
        end else if (frame_open & abort & (accept | ~beat_valid)) begin
            // Close a frame that is between words with a zero beat
            beat_valid <= 1'b1;
            beat_high <= 1'b1;
            beat_last <= 1'b1;
            aborting <= 1'b1;
        end else begin
            if (accept) begin
                beat_valid <= 1'b0;
            end
            if (frame_open & close) begin
                aborting <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (pop) begin
            beat_data <= rd_data[31:0];
            upper_data <= rd_data[63:32];
            upper_last <= rd_data[64];
        end else if (accept & ~beat_high) begin
            beat_data <= upper_data;
        end else if (frame_open & abort & (accept | ~beat_valid)) begin
            beat_data <= '0;
        end
    end

endmodule
