// Offload sequencer and lane merge

module sst_offload (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,
    input  logic         offload_active,
    input  logic [3:0]   offload_mask,
    input  logic         offload_bank,
    output logic         offload_done,
    output logic         packet_start,
    input  logic         final_word,
    output logic [3:0]   drain_start,
    output logic         drain_bank,
    input  logic [3:0]   drain_busy,
    output logic [3:0]   drain_request,
    input  logic [3:0]   ro_valid,
    input  logic [79:0]  ro_data0,
    input  logic [79:0]  ro_data1,
    input  logic [79:0]  ro_data2,
    input  logic [79:0]  ro_data3,
    output logic [3:0]   ro_pop,
    output logic         merge_valid,
    output logic [159:0] merge_data,
    input  logic         merge_take
);

    localparam int LANDING_WORDS = 2;
    localparam int LANDING_HALVES = 2 * LANDING_WORDS;
    localparam int RESERVE_WIDTH = $clog2(LANDING_WORDS + 1);
    localparam int LANDED_WIDTH = $clog2(LANDING_HALVES + 1);
    localparam logic [RESERVE_WIDTH-1:0] RESERVE_FULL = RESERVE_WIDTH'(LANDING_WORDS);

    logic                     running_q;
    logic                     begin_offload;
    logic [10:0]              word_q;
    logic                     all_taken_q;
    logic                     take_q;
    logic [3:0]               pop_last_q;
    logic [3:0]               select_q;
    logic [1:0]               lane;
    logic                     lane_in_mask;
    logic                     lane_ready;
    logic                     slot_free;
    logic                     take;
    logic [3:0]               pop_next;
    logic [RESERVE_WIDTH-1:0] reserved_q;
    logic [79:0]              lane0_bus;
    logic [79:0]              lane1_bus;
    logic [79:0]              lane2_bus;
    logic [79:0]              lane3_bus;
    logic [79:0]              merged_bus;
    logic                     high_beat_q;
    logic                     low_beat_q;
    logic                     beat_valid_q;
    logic [79:0]              beat_q;
    // The halves form one packed vector, not an array, so that no tool infers a memory from banks on
    // clocks of their own.
    // verilator lint_off MULTIDRIVEN
    logic [LANDING_HALVES-1:0][79:0] landing;
    // verilator lint_on MULTIDRIVEN
    logic [LANDED_WIDTH-1:0]  landed_q;
    logic [LANDED_WIDTH-1:0]  landed_next;
    logic [LANDED_WIDTH-1:0]  land_index;

    // Start and finish the offload
    // offload_done stays set until the interval logic drops offload_active, so a finished offload does
    // not start again.
    assign begin_offload = offload_active & ~running_q & ~offload_done;

    always_ff @(posedge clk) begin
        if (rst) begin
            running_q <= 1'b0;
            offload_done <= 1'b0;
            packet_start <= 1'b0;
        end else begin
            packet_start <= begin_offload;
            if (begin_offload) begin
                running_q <= 1'b1;
            end else if (final_word) begin
                running_q <= 1'b0;
                offload_done <= 1'b1;
            end
            if (!offload_active) begin
                offload_done <= 1'b0;
            end
        end
    end

    // Request the drains
    // drain_start is held until the lane answers with drain_busy. The request flag keeps the lane clock
    // running until the merge has popped the last word of the lane.
    always_ff @(posedge clk) begin
        if (rst) begin
            drain_start <= '0;
            drain_request <= '0;
        end else if (begin_offload) begin
            drain_start <= offload_mask;
            drain_request <= offload_mask;
        end else begin
            drain_start <= drain_start & ~drain_busy;
            if (take && lane_in_mask && word_q[10:2] == 9'd511) begin
                drain_request[lane] <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (begin_offload) begin
            drain_bank <= offload_bank;
        end
    end

    // Step through the words
    // Words go out by packet, then subband, then lane. A lane outside the mask is not popped, so the bus
    // stays at zero for both beats and its word is sent as zeros. Each word holds the bus for two cycles,
    // so a take never follows a take, and one lane comes round again after eight cycles at the earliest,
    // well after its ro_valid shows the pop.
    assign lane = word_q[1:0];
    assign lane_in_mask = offload_mask[lane];
    assign lane_ready = ~lane_in_mask | ro_valid[lane];
    assign slot_free = ~take_q & ((reserved_q != RESERVE_FULL) | merge_take);
    assign take = running_q & ~all_taken_q & slot_free & lane_ready;

    always_comb begin
        pop_next = '0;
        pop_next[lane] = take & lane_in_mask;
    end

    // Register the pops
    // A lane puts the high half of the popped word on ro_data in the cycle after ro_pop and the low
    // half in the cycle after that, so its merge stage selects it in those two cycles.
    always_ff @(posedge clk) begin
        if (rst) begin
            ro_pop <= '0;
            pop_last_q <= '0;
            select_q <= '0;
            take_q <= 1'b0;
        end else begin
            ro_pop <= pop_next;
            pop_last_q <= ro_pop;
            select_q <= ro_pop | pop_last_q;
            take_q <= take;
        end
    end

    always_ff @(posedge clk) begin
        if (rst || begin_offload) begin
            word_q <= '0;
            all_taken_q <= 1'b0;
        end else if (take) begin
            word_q <= word_q + 11'd1;
            all_taken_q <= word_q == 11'd2047;
        end
    end

    // Reserve the landing room
    // A word is reserved when it is taken and freed when the packetizer takes it, so every beat in
    // flight has its place and a stalled packetizer loses none.
    always_ff @(posedge clk) begin
        if (rst) begin
            reserved_q <= '0;
        end else begin
            reserved_q <= reserved_q + RESERVE_WIDTH'(take) - RESERVE_WIDTH'(merge_take);
        end
    end

    // Merge the readout buses
    // A stage at each lane passes either the head of that lane or the bus from its outer neighbour, so the
    // west lanes' bus flows east and the east lanes' bus flows west, and the two meet at the merge register
    // in the middle of the band. Each stage is an instance of its own, because synthesis would otherwise
    // join two lanes' stages into one cell between their pins, and each lane's bus would then run along the
    // band and back. At most one lane sends a beat in a cycle, so an OR joins the two buses.
    sst_readout_merge u_merge0 (.select(select_q[0]), .ro_data(ro_data0), .bus_in('0), .bus_out(lane0_bus));
    sst_readout_merge u_merge1 (.select(select_q[1]), .ro_data(ro_data1), .bus_in(lane0_bus), .bus_out(lane1_bus));
    sst_readout_merge u_merge3 (.select(select_q[3]), .ro_data(ro_data3), .bus_in('0), .bus_out(lane3_bus));
    sst_readout_merge u_merge2 (.select(select_q[2]), .ro_data(ro_data2), .bus_in(lane3_bus), .bus_out(lane2_bus));
    assign merged_bus = lane1_bus | lane2_bus;

    // Register the merged beat
    always_ff @(posedge clk) begin
        if (rst) begin
            high_beat_q <= 1'b0;
            low_beat_q <= 1'b0;
            beat_valid_q <= 1'b0;
        end else begin
            high_beat_q <= take_q;
            low_beat_q <= high_beat_q;
            beat_valid_q <= high_beat_q | low_beat_q;
        end
    end

    always_ff @(posedge clk) begin
        beat_q <= merged_bus;
    end

    // Land the beats
    // The landing buffer holds two words as four halves, entry 0 at the head. The packetizer's take
    // moves every entry down by two, and a beat fills the first free entry. The two tail entries load
    // only from a beat, so each has a clock gate of its own in place of a hold path.
    assign land_index = landed_q - (merge_take ? LANDED_WIDTH'(2) : '0);
    assign landed_next = land_index + LANDED_WIDTH'(beat_valid_q);

    for (genvar index = 0; index < LANDING_HALVES; index++) begin : g_landing
        logic land_here;

        assign land_here = beat_valid_q & (land_index == LANDED_WIDTH'(index));

        if (index < LANDING_HALVES - 2) begin : g_shift
            always_ff @(posedge clk) begin
                if (land_here) begin
                    landing[index] <= beat_q;
                end else if (merge_take) begin
                    landing[index] <= landing[index + 2];
                end
            end
        end else begin : g_last
            logic land_clk;

            sst_clock_gate u_gate (
                .clk(clk),
                .enable(land_here),
                .test_enable(scan_en),
                .gated_clk(land_clk)
            );

            always_ff @(posedge land_clk) begin
                landing[index] <= beat_q;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            landed_q <= '0;
            merge_valid <= 1'b0;
        end else begin
            landed_q <= landed_next;
            merge_valid <= landed_next > LANDED_WIDTH'(1);
        end
    end

    assign merge_data = {landing[0], landing[1]};

endmodule
