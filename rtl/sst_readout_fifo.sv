// Lane readout FIFO

module sst_readout_fifo #(
    parameter int DEPTH = 4
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         push,
    input  logic [159:0] push_data,
    input  logic         pop,
    output logic         pop_taken,
    output logic         head_valid,
    output logic [159:0] head_data
);

    localparam int COUNT_WIDTH = $clog2(DEPTH + 1);
    localparam logic [COUNT_WIDTH-1:0] FULL = COUNT_WIDTH'(DEPTH);

    logic [159:0]           entry [DEPTH];
    logic [COUNT_WIDTH-1:0] count;
    logic [COUNT_WIDTH-1:0] count_next;
    logic [COUNT_WIDTH-1:0] write_index;
    logic                   push_taken;

    // Accept a pop or push
    // A pop of an empty FIFO or a push into a full one is ignored. Neither happens in use, because the
    // top pops only a valid head and the drain reserves an entry before it reads.
    assign pop_taken = pop & head_valid;
    assign push_taken = push & ((count != FULL) | pop_taken);
    assign write_index = count - COUNT_WIDTH'(pop_taken);
    assign count_next = count + COUNT_WIDTH'(push_taken) - COUNT_WIDTH'(pop_taken);

    // Move the entries
    // Entry 0 is the head. A pop moves every entry down by one, and a push fills the first free entry.
    for (genvar index = 0; index < DEPTH; index++) begin : g_entry
        if (index < DEPTH - 1) begin : g_shift
            always_ff @(posedge clk) begin
                if (push_taken && write_index == COUNT_WIDTH'(index)) begin
                    entry[index] <= push_data;
                end else if (pop_taken) begin
                    entry[index] <= entry[index + 1];
                end
            end
        end else begin : g_last
            always_ff @(posedge clk) begin
                if (push_taken && write_index == COUNT_WIDTH'(index)) begin
                    entry[index] <= push_data;
                end
            end
        end
    end

    // Count the words
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            count <= '0;
            head_valid <= 1'b0;
        end else begin
            count <= count_next;
            head_valid <= count_next != '0;
        end
    end

    assign head_data = entry[0];

endmodule
