// Asynchronous FIFO

module sst_async_fifo #(
    parameter int WIDTH = 65,
    parameter int DEPTH = 16,
    parameter bit GATED_ROWS = 1'b0
) (
    input  logic                   test_enable,
    input  logic                   wr_clk,
    input  logic                   wr_flush,
    input  logic                   wr_en,
    input  logic [WIDTH-1:0]       wr_data,
    output logic                   wr_full,
    output logic [$clog2(DEPTH):0] wr_count,
    input  logic                   rd_clk,
    input  logic                   rd_flush,
    input  logic                   rd_en,
    output logic [WIDTH-1:0]       rd_data,
    output logic                   rd_empty,
    output logic [$clog2(DEPTH):0] rd_count
);

    localparam int ADDR = $clog2(DEPTH);

    function automatic logic [ADDR:0] to_gray(input logic [ADDR:0] binary);
        return binary ^ (binary >> 1);
    endfunction

    function automatic logic [ADDR:0] from_gray(input logic [ADDR:0] gray);
        logic [ADDR:0] binary;
        binary[ADDR] = gray[ADDR];
        for (int i = ADDR - 1; i >= 0; i--) begin
            binary[i] = binary[i + 1] ^ gray[i];
        end
        return binary;
    endfunction

    wire [WIDTH-1:0] storage [DEPTH];

    logic [ADDR:0] wr_bin;
    logic [ADDR:0] wr_gray;
    logic [ADDR:0] wr_bin_step;
    logic [ADDR:0] rd_gray_seen;
    logic [ADDR:0] rd_bin_seen;
    logic [ADDR:0] wr_count_hold;
    logic [ADDR:0] wr_count_step;
    logic [ADDR:0] wr_count_q;
    logic          wr_full_q;
    logic          wr_take;

    logic [ADDR:0] rd_bin;
    logic [ADDR:0] rd_gray;
    logic [ADDR:0] rd_bin_step;
    logic [ADDR:0] wr_gray_seen;
    logic [ADDR:0] wr_bin_seen;
    logic [ADDR:0] rd_count_hold;
    logic [ADDR:0] rd_count_step;
    logic [ADDR:0] rd_count_q;
    logic          rd_empty_q;
    logic          rd_take;

    // Write side
    sst_sync #(
        .WIDTH(ADDR + 1)
    ) u_rd_gray_sync (
        .clk(wr_clk),
        .d(rd_gray),
        .q(rd_gray_seen)
    );

    assign rd_bin_seen = from_gray(rd_gray_seen);

    // Report a drained FIFO from the first flush cycle on
    assign wr_full = wr_full_q & ~wr_flush;
    assign wr_count = wr_flush ? '0 : wr_count_q;
    assign wr_take = wr_en & ~wr_full & ~wr_flush;

    // Precompute both counts so that wr_en only selects
    assign wr_bin_step = wr_bin + 1'b1;
    assign wr_count_hold = wr_bin - rd_bin_seen;
    assign wr_count_step = wr_bin_step - rd_bin_seen;

    always_ff @(posedge wr_clk) begin
        if (wr_flush) begin
            wr_bin <= '0;
            wr_gray <= '0;
            wr_count_q <= '0;
            wr_full_q <= 1'b0;
        end else if (wr_take) begin
            wr_bin <= wr_bin_step;
            wr_gray <= to_gray(wr_bin_step);
            wr_count_q <= wr_count_step;
            wr_full_q <= wr_count_step == (ADDR + 1)'(DEPTH);
        end else begin
            wr_count_q <= wr_count_hold;
            wr_full_q <= wr_count_hold == (ADDR + 1)'(DEPTH);
        end
    end

    // Write the storage in the write domain
    // Each row is a register of its own rather than an array, so that no tool infers a memory from it.
    // With gated rows each row also gets its own clock gate, so an idle FIFO on a free-running clock
    // clocks none of its storage. The gates open for every row in scan shift.
    for (genvar row = 0; row < DEPTH; row++) begin : g_row
        logic             row_write;
        logic [WIDTH-1:0] row_q;

        assign row_write = wr_take & (wr_bin[ADDR-1:0] == ADDR'(row));
        assign storage[row] = row_q;

        if (GATED_ROWS) begin : g_gated
            logic row_clk;

            sst_clock_gate u_gate (
                .clk(wr_clk),
                .enable(row_write),
                .test_enable(test_enable),
                .gated_clk(row_clk)
            );

            always_ff @(posedge row_clk) begin
                row_q <= wr_data;
            end
        end else begin : g_plain
            always_ff @(posedge wr_clk) begin
                if (row_write) begin
                    row_q <= wr_data;
                end
            end
        end
    end

    // Read side
    sst_sync #(
        .WIDTH(ADDR + 1)
    ) u_wr_gray_sync (
        .clk(rd_clk),
        .d(wr_gray),
        .q(wr_gray_seen)
    );

    assign wr_bin_seen = from_gray(wr_gray_seen);

    // Show the head while not empty
    // A word is read here only after its pointer has passed the synchronizer, so the storage is settled.
    assign rd_data = storage[rd_bin[ADDR-1:0]];

    // Report an empty FIFO from the first flush cycle on
    assign rd_empty = rd_empty_q | rd_flush;
    assign rd_count = rd_flush ? '0 : rd_count_q;
    assign rd_take = rd_en & ~rd_empty;

    // Precompute both counts so that rd_en only selects
    assign rd_bin_step = rd_bin + 1'b1;
    assign rd_count_hold = wr_bin_seen - rd_bin;
    assign rd_count_step = wr_bin_seen - rd_bin_step;

    always_ff @(posedge rd_clk) begin
        if (rd_flush) begin
            rd_bin <= '0;
            rd_gray <= '0;
            rd_count_q <= '0;
            rd_empty_q <= 1'b1;
        end else if (rd_take) begin
            rd_bin <= rd_bin_step;
            rd_gray <= to_gray(rd_bin_step);
            rd_count_q <= rd_count_step;
            rd_empty_q <= rd_count_step == '0;
        end else begin
            rd_count_q <= rd_count_hold;
            rd_empty_q <= rd_count_hold == '0;
        end
    end

endmodule
