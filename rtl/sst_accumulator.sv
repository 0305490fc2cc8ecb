// Lane accumulator and drain engine

module sst_accumulator #(
    parameter int READOUT_DEPTH = 4
) (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         valid,
    input  logic         bank,
    input  logic         first,
    input  logic [8:0]   subband,

    input  logic [19:0]  xx,
    input  logic [19:0]  yy,
    input  logic [20:0]  re,
    input  logic [20:0]  im,

    input  logic         drain_start,
    input  logic         drain_bank,
    output logic         drain_busy,

    input  logic         fifo_pop,
    output logic         fifo_push,

    output logic         read_enable,
    output logic [9:0]   read_addr,
    input  logic [159:0] read_data,
    output logic         write_enable,
    output logic [9:0]   write_addr,
    output logic [159:0] write_data
);

    localparam int CREDIT_WIDTH = $clog2(READOUT_DEPTH + 1);

    // Sample pipeline
    logic         valid_l1;
    logic         first_l1;
    logic [9:0]   addr_l1;
    logic         valid_l2;
    logic [9:0]   addr_l2;
    logic         use_recent_l2;
    logic         use_older_l2;
    logic         use_read_l2;
    logic [159:0] stored;

    // Write history
    logic         recent_valid;
    logic [9:0]   recent_addr;
    logic [159:0] recent_data;
    logic [159:0] older_data;
    logic         hit_pending;
    logic         hit_recent;

    // Drain engine
    logic                    drain_seen;
    logic                    drain_begin;
    logic                    drained_bank;
    logic [1:0]              drain_wait;
    logic [1:0]              drain_wait_next;
    logic [9:0]              drain_count;
    logic [9:0]              drain_count_next;
    logic                    drain_ready;
    logic                    drain_issue;
    logic                    drain_done;
    logic                    drain_busy_next;
    logic [CREDIT_WIDTH-1:0] credits;
    logic [CREDIT_WIDTH-1:0] credits_next;
    logic                    drain_l1;
    logic                    drain_last_l1;
    logic                    drain_l2;
    logic                    drain_last_l2;

    // Share the read port
    // A valid sample at L0 always takes port A, and a drain read takes the slot otherwise. The L0 valid
    // register is the mux select itself, which keeps address and enable one gate from the macros. A
    // first-spectrum sample keeps its slot but leaves the port disabled, because its sum starts from zero
    // and the read word would be discarded.
    assign drain_issue = drain_ready & ~valid;
    assign read_enable = valid ? ~first : drain_ready;
    assign read_addr = valid ? {bank, subband} : {drained_bank, drain_count[8:0]};

    // Advance the sample valids
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid_l1 <= 1'b0;
            valid_l2 <= 1'b0;
        end else begin
            valid_l1 <= valid;
            valid_l2 <= valid_l1;
        end
    end

    // Advance address and flag
    always_ff @(posedge clk) begin
        first_l1 <= first;
        addr_l1 <= {bank, subband};
        addr_l2 <= addr_l1;
    end

    // Compare against pending writes
    // A read latched at L1 misses the write that lands on the same edge and the write on the next edge.
    // At L2 these are the last write (recent) and the one before it (older). The addresses are compared
    // a cycle early, against the sample then at L2 and the write just made, and the selects are
    // registered to keep the mux in front of the adders to one level. The nearer write wins. A
    // first-spectrum sample takes no stored value at all.
    assign hit_pending = valid_l2 & (addr_l1 == addr_l2);
    assign hit_recent = recent_valid & (addr_l1 == recent_addr);

    always_ff @(posedge clk) begin
        use_recent_l2 <= ~first_l1 & hit_pending;
        use_older_l2 <= ~first_l1 & ~hit_pending & hit_recent;
        use_read_l2 <= ~first_l1 & ~hit_pending & ~hit_recent;
    end

    // Select the stored sums
    assign stored = ({160{use_recent_l2}} & recent_data)
                  | ({160{use_older_l2}} & older_data)
                  | ({160{use_read_l2}} & read_data);

    // Add the terms
    // XX and YY arrive as 20 unsigned bits because they are never negative.
    assign write_data[159:120] = stored[159:120] + {20'h0, xx};
    assign write_data[119:80] = stored[119:80] + {20'h0, yy};
    assign write_data[79:40] = stored[79:40] + {{19{re[20]}}, re};
    assign write_data[39:0] = stored[39:0] + {{19{im[20]}}, im};

    // Write at L3
    assign write_enable = valid_l2;
    assign write_addr = addr_l2;

    // Keep the last two writes
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            recent_valid <= 1'b0;
        end else begin
            recent_valid <= valid_l2;
        end
    end

    always_ff @(posedge clk) begin
        recent_addr <= addr_l2;
        recent_data <= write_data;
        older_data <= recent_data;
    end

    // Detect a drain request
    // A request starts a drain on the rising edge of the registered drain_start, and only while idle.
    assign drain_begin = drain_start & ~drain_seen & ~drain_busy;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            drain_seen <= 1'b0;
        end else begin
            drain_seen <= drain_start;
        end
    end

    always_ff @(posedge clk) begin
        if (drain_begin) begin
            drained_bank <= drain_bank;
        end
    end

    // Step the drain
    // drain_wait holds the first read back to the fourth edge after the one that registered
    // drain_start, because the last writes of the ended interval must land first. Each read takes a
    // credit, and each word popped from the FIFO returns one. A credit stands for a FIFO entry that
    // neither holds a word nor waits for one in flight.
    assign drain_done = drain_l2 & drain_last_l2;

    always_comb begin
        drain_busy_next = drain_busy;
        drain_wait_next = drain_wait;
        drain_count_next = drain_count + {9'h0, drain_issue};
        credits_next = credits - CREDIT_WIDTH'(drain_issue) + CREDIT_WIDTH'(fifo_pop);

        if (drain_begin) begin
            drain_busy_next = 1'b1;
            drain_wait_next = 2'd2;
            drain_count_next = 10'h0;
        end else begin
            if (drain_done) begin
                drain_busy_next = 1'b0;
            end
            if (drain_wait != 2'd0) begin
                drain_wait_next = drain_wait - 2'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            drain_busy <= 1'b0;
            drain_wait <= 2'd0;
            drain_count <= 10'h0;
            drain_ready <= 1'b0;
            credits <= CREDIT_WIDTH'(READOUT_DEPTH);
        end else begin
            drain_busy <= drain_busy_next;
            drain_wait <= drain_wait_next;
            drain_count <= drain_count_next;
            drain_ready <= drain_busy_next & (drain_wait_next == 2'd0) & ~drain_count_next[9] & (credits_next != '0);
            credits <= credits_next;
        end
    end

    // Track reads in flight
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            drain_l1 <= 1'b0;
            drain_l2 <= 1'b0;
        end else begin
            drain_l1 <= drain_issue;
            drain_l2 <= drain_l1;
        end
    end

    always_ff @(posedge clk) begin
        drain_last_l1 <= drain_count[8:0] == 9'h1ff;
        drain_last_l2 <= drain_last_l1;
    end

    // Push the read word at L3
    assign fifo_push = drain_l2;

endmodule
