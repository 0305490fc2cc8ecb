// Ullapool-SST lane

module sst_lane #(
    parameter int READOUT_DEPTH = 4
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         test_mode,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [3:0]   scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output logic [3:0]   scan_out,
    input  logic         in_valid,
    input  logic [8:0]   in_subband,
    input  logic [23:0]  in_x,
    input  logic [23:0]  in_y,
    input  logic         in_bank,
    input  logic         in_first,
    input  logic         drain_start,
    input  logic         drain_bank,
    output logic         drain_busy,
    output logic         ro_valid,
    output logic [79:0]  ro_data,
    input  logic         ro_pop
);

    // Check the depth
    if (READOUT_DEPTH < 2 || READOUT_DEPTH > 6) begin : g_depth_check
        $error("sst_lane: READOUT_DEPTH must lie from 2 to 6");
    end

    logic         rst_n_q;
    logic         in_valid_q;
    logic [8:0]   in_subband_q;
    logic [23:0]  in_x_q;
    logic [23:0]  in_y_q;
    logic         in_bank_q;
    logic         in_first_q;
    logic         drain_start_q;
    logic         drain_bank_q;
    logic         ro_pop_q;

    logic [19:0]  term_xx;
    logic [19:0]  term_yy;
    logic [20:0]  term_re;
    logic [20:0]  term_im;
    logic         read_enable;
    logic [9:0]   read_addr;
    logic [159:0] read_data;
    logic         write_enable;
    logic [9:0]   write_addr;
    logic [159:0] write_data;
    logic         fifo_push;
    logic         fifo_pop;

    // Tie off the scan outputs
    // The chains are stitched after placement, which connects scan_in and replaces this tie.
    assign scan_out = 4'h0;

    // Register the lane inputs
    // rst_n is registered like every other input, so the lane logic leaves reset one edge after the pin.
    always_ff @(posedge clk) begin
        rst_n_q <= rst_n;
    end

    always_ff @(posedge clk) begin
        if (!rst_n_q) begin
            in_valid_q <= 1'b0;
            drain_start_q <= 1'b0;
            ro_pop_q <= 1'b0;
        end else begin
            in_valid_q <= in_valid;
            drain_start_q <= drain_start;
            ro_pop_q <= ro_pop;
        end
    end

    // Hold the operands on invalid cycles
    // The multipliers then see no new data while no sample is valid.
    always_ff @(posedge clk) begin
        if (in_valid) begin
            in_x_q <= in_x;
            in_y_q <= in_y;
        end
    end

    always_ff @(posedge clk) begin
        in_subband_q <= in_subband;
        in_bank_q <= in_bank;
        in_first_q <= in_first;
        drain_bank_q <= drain_bank;
    end

    // Form the terms
    sst_correlator u_corr (
        .clk(clk),
        .x(in_x_q),
        .y(in_y_q),
        .xx(term_xx),
        .yy(term_yy),
        .re(term_re),
        .im(term_im)
    );

    // Accumulate and drain
    sst_accumulator #(
        .READOUT_DEPTH(READOUT_DEPTH)
    ) u_acc (
        .clk(clk),
        .rst_n(rst_n_q),
        .valid(in_valid_q),
        .bank(in_bank_q),
        .first(in_first_q),
        .subband(in_subband_q),
        .xx(term_xx),
        .yy(term_yy),
        .re(term_re),
        .im(term_im),
        .drain_start(drain_start_q),
        .drain_bank(drain_bank_q),
        .drain_busy(drain_busy),
        .fifo_pop(fifo_pop),
        .fifo_push(fifo_push),
        .read_enable(read_enable),
        .read_addr(read_addr),
        .read_data(read_data),
        .write_enable(write_enable),
        .write_addr(write_addr),
        .write_data(write_data)
    );

    // Hold both banks
    sst_bank_mem u_mem (
        .clk(clk),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .read_enable(read_enable),
        .read_addr(read_addr),
        .read_data(read_data),
        .write_enable(write_enable),
        .write_addr(write_addr),
        .write_data(write_data)
    );

    // Queue the drained words
    sst_readout_fifo #(
        .DEPTH(READOUT_DEPTH)
    ) u_fifo (
        .clk(clk),
        .rst_n(rst_n_q),
        .scan_en(scan_en),
        .push(fifo_push),
        .push_data(read_data),
        .pop(ro_pop_q),
        .pop_taken(fifo_pop),
        .head_valid(ro_valid),
        .head_data(ro_data)
    );

endmodule
