// Lane readout FIFO

module sst_readout_fifo #(
    parameter int DEPTH = 4
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         push,
    input  logic [159:0] push_data,
    input  logic         pop,
    output logic         pop_taken,
    output logic         head_valid,
    output logic [79:0]  head_data
);

    localparam int COUNT_WIDTH = $clog2(DEPTH + 1);
    localparam logic [COUNT_WIDTH-1:0] FULL = COUNT_WIDTH'(DEPTH);

    // The entries form one packed vector, not an array, so that no tool infers a memory from banks on
    // clocks of their own.
    // verilator lint_off MULTIDRIVEN
    logic [DEPTH-1:0][159:0] entry;
    // verilator lint_on MULTIDRIVEN
    logic [COUNT_WIDTH-1:0] count;
    logic [COUNT_WIDTH-1:0] count_next;
    logic [COUNT_WIDTH-1:0] write_index;
    logic                   low_half_q;
    logic                   first_step;
    logic                   push_taken;

    // Accept a pop or push
    // A popped word leaves in two steps. With the pop, its low half moves up into the head's high half,
    // which drives the port. In the next cycle every entry moves down by one word. The top pops a lane at
    // most once in two cycles, so no pop meets the second step. A pop of an empty FIFO or a push into a
    // full one is ignored. Neither happens in use, because the top pops only a valid head and the drain
    // reserves an entry before it reads.
    assign pop_taken = pop & head_valid;
    assign first_step = pop_taken & ~low_half_q;
    assign push_taken = push & ((count != FULL) | low_half_q);
    assign write_index = count - COUNT_WIDTH'(low_half_q);
    assign count_next = count + COUNT_WIDTH'(push_taken) - COUNT_WIDTH'(low_half_q);

    // Move the entries
    // Entry 0 is the head, and its high half is the port. A push fills the first free entry. No entry has
    // a hold path. Each bank has its own clock gate, which opens only in a cycle that loads the bank, and
    // always in scan shift. The head's halves are separate banks, because the high half also loads on the
    // first step of a pop.
    for (genvar index = 0; index < DEPTH; index++) begin : g_entry
        logic push_here;

        assign push_here = push_taken & (write_index == COUNT_WIDTH'(index));

        if (index == 0) begin : g_head
            logic        high_load;
            logic        low_load;
            logic        high_clk;
            logic        low_clk;
            logic [79:0] high_next;
            logic [79:0] low_next;

            // Select the head halves
            assign high_load = push_here | low_half_q | first_step;
            assign low_load = push_here | low_half_q;
            assign high_next = push_here ? push_data[159:80]
                             : low_half_q ? entry[index + 1][159:80]
                             : entry[index][79:0];
            assign low_next = push_here ? push_data[79:0] : entry[index + 1][79:0];

            sst_clock_gate u_gate_high (
                .clk(clk),
                .enable(high_load),
                .test_enable(scan_en),
                .gated_clk(high_clk)
            );

            sst_clock_gate u_gate_low (
                .clk(clk),
                .enable(low_load),
                .test_enable(scan_en),
                .gated_clk(low_clk)
            );

            always_ff @(posedge high_clk) begin
                entry[index][159:80] <= high_next;
            end

            always_ff @(posedge low_clk) begin
                entry[index][79:0] <= low_next;
            end
        end else if (index < DEPTH - 1) begin : g_shift
            logic         load;
            logic         entry_clk;
            logic [159:0] next_value;

            // Take a push or the entry above
            assign load = push_here | low_half_q;
            assign next_value = push_here ? push_data : entry[index + 1];

            sst_clock_gate u_gate (
                .clk(clk),
                .enable(load),
                .test_enable(scan_en),
                .gated_clk(entry_clk)
            );

            always_ff @(posedge entry_clk) begin
                entry[index] <= next_value;
            end
        end else begin : g_last
            logic entry_clk;

            // Take a push only
            sst_clock_gate u_gate (
                .clk(clk),
                .enable(push_here),
                .test_enable(scan_en),
                .gated_clk(entry_clk)
            );

            always_ff @(posedge entry_clk) begin
                entry[index] <= push_data;
            end
        end
    end

    // Count the words
    // head_valid marks a whole word that has not started to leave. It stays high across the second
    // half of a popped word while another word follows, because the top's drain flag keeps the lane
    // clock running then, which the clock gating rules allow only while ro_valid is high.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            count <= '0;
            low_half_q <= 1'b0;
            head_valid <= 1'b0;
        end else begin
            count <= count_next;
            low_half_q <= first_step;
            head_valid <= (count_next > COUNT_WIDTH'(1)) | ((count_next == COUNT_WIDTH'(1)) & ~first_step);
        end
    end

    assign head_data = entry[0][159:80];

endmodule
