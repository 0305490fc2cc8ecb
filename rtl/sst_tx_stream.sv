// Transmit stream to the MAC

module sst_tx_stream (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,
    input  logic        close,
    input  logic        net_down,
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

    // The prefetched word is the tenth of a frame start
    localparam logic [4:0] START_COUNT = 5'd9;

    logic        next_valid;
    logic [64:0] next_word;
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
    logic        frame_ready;
    logic        load_on_accept;
    logic        load_on_wait;
    logic        zero_on_accept;
    logic        zero_on_wait;
    logic        take_next;
    logic [31:0] beat_data_on_accept;
    logic [31:0] beat_data_on_wait;
    logic        next_clk;
    logic        upper_clk;

    // Prefetch one word
    // The FIFO is read from registered state alone to keep tready out of its pointer logic.
    assign rd_en = ~rst & ~close & ~next_valid & ~rd_empty;

    always_ff @(posedge clk) begin
        if (rst | close) begin
            next_valid <= 1'b0;
        end else if (rd_en) begin
            next_valid <= 1'b1;
        end else if (take_next) begin
            next_valid <= 1'b0;
        end
    end

    sst_clock_gate u_gate_next (
        .clk(clk),
        .enable(rd_en),
        .test_enable(scan_en),
        .gated_clk(next_clk)
    );

    always_ff @(posedge next_clk) begin
        next_word <= rd_data;
    end

    // Drop tvalid at once on a net reset
    // Both resets raise close. net_down comes from the net reset request alone and rises with close, so on a
    // net reset, which resets the MAC and its open frame too, tvalid falls with rx_axis_tready whatever the
    // FIFO holds. On a core reset alone the presented beat is completed and the frame ended with a zero beat.
    assign drop = net_down;

    assign tx_axis_tvalid = beat_valid & ~drop;
    assign tx_axis_tdata = beat_data;
    assign tx_axis_tlast = beat_last & ~drop;
    assign tx_axis_tkeep = 4'hf;

    assign accept = tx_axis_tvalid & tx_axis_tready;
    assign abort = close | aborting;

    // Start a frame only with the header and two payload words at hand
    assign frame_ready = ~close & next_valid & (rd_count >= START_COUNT);

    // Choose the next beat for either answer of tready
    // Both choices come from registers, so the late tready only selects between them.
    assign load_on_accept = beat_high & (beat_last ? frame_ready : (~abort & next_valid));
    assign load_on_wait = ~beat_valid & (frame_open ? (~abort & next_valid) : frame_ready);
    assign zero_on_accept = beat_high & ~beat_last & abort;
    assign zero_on_wait = ~beat_valid & frame_open & ~beat_last & abort;

    assign take_next = accept ? load_on_accept : (~drop & load_on_wait);

    always_ff @(posedge clk) begin
        if (rst | drop) begin
            beat_valid <= 1'b0;
            beat_high <= 1'b0;
            beat_last <= 1'b0;
            frame_open <= 1'b0;
            aborting <= 1'b0;
        end else if (accept) begin
            if (!beat_high) begin
                // Present the high half, as the last beat on a close
                beat_high <= 1'b1;
                beat_last <= upper_last | abort;
                aborting <= abort;
            end else if (load_on_accept) begin
                // Present the low half of the next word
                beat_high <= 1'b0;
                beat_last <= 1'b0;
                aborting <= 1'b0;
            end else if (beat_last) begin
                // End the frame
                beat_valid <= 1'b0;
                beat_last <= 1'b0;
                frame_open <= 1'b0;
                aborting <= 1'b0;
            end else if (zero_on_accept) begin
                // End an aborted frame with a zero beat
                beat_last <= 1'b1;
                aborting <= 1'b1;
            end else begin
                // Wait for the next word
                beat_valid <= 1'b0;
            end
        end else if (load_on_wait) begin
            // Start a frame, or resume one after a wait
            beat_valid <= 1'b1;
            beat_high <= 1'b0;
            beat_last <= 1'b0;
            frame_open <= 1'b1;
            aborting <= 1'b0;
        end else if (zero_on_wait) begin
            // End an aborted frame with a zero beat
            beat_valid <= 1'b1;
            beat_high <= 1'b1;
            beat_last <= 1'b1;
            aborting <= 1'b1;
        end else if (frame_open & close) begin
            // Abort once the presented beat is taken
            aborting <= 1'b1;
        end
    end

    // Hold the high half of the word in flight
    // The enable carries tready from its pin, and the gate takes its edge ahead of the flops behind it, so
    // this path has less room than tready's paths to the other registers.
    sst_clock_gate u_gate_upper (
        .clk(clk),
        .enable(take_next),
        .test_enable(scan_en),
        .gated_clk(upper_clk)
    );

    always_ff @(posedge upper_clk) begin
        upper_data <= next_word[63:32];
        upper_last <= next_word[64];
    end

    // Hold the beat data until it is taken
    assign beat_data_on_accept = ~beat_high ? upper_data
                               : load_on_accept ? next_word[31:0]
                               : zero_on_accept ? 32'h0
                               : beat_data;
    assign beat_data_on_wait = load_on_wait ? next_word[31:0]
                             : zero_on_wait ? 32'h0
                             : beat_data;

    always_ff @(posedge clk) begin
        beat_data <= accept ? beat_data_on_accept : beat_data_on_wait;
    end

endmodule
