// Ullapool-SST power checks

module sst_power_checks #(
    parameter int LANES = 4,
    parameter int MACROS = 5,
    parameter int DRAIN_WORDS = 512,
    parameter int DRAIN_WAIT_EDGES = 4,
    parameter int RESET_HOLD_CYCLES = 4
) (
    input logic                      core_clk,
    input logic                      test_mode,
    input logic                      fb_valid,

    input logic [LANES-1:0]          lane_clk,
    input logic [LANES-1:0]          lane_rst_n,
    input logic [LANES-1:0]          in_valid,
    input logic [LANES-1:0]          drain_start,
    input logic [LANES-1:0]          drain_busy,
    input logic [LANES-1:0]          ro_valid,
    input logic [LANES-1:0]          ro_pop,
    input int                        readout_depth,

    input logic [LANES-1:0]          active_enable,
    input logic [LANES-1:0]          committed_enable,
    input logic                      config_pending,
    input logic                      offload_active,
    input logic                      packetizer_rst,
    input logic                      tx_flush,
    input logic                      tx_write,
    input logic [4:0]                tx_write_pointer,
    input logic [4:0]                tx_read_pointer_seen,

    input logic [LANES-1:0]          lane_gate_enable,
    input logic                      packetizer_gate_enable,

    // Bit MACROS * lane + macro
    input logic [LANES*MACROS-1:0]   read_enable,
    input logic [LANES*MACROS-1:0]   write_enable
);

    localparam int SETTLE_CYCLES = 8;

    bit armed;
    int settle;
    int reset_seen;
    logic fb_valid_sampled;

    // Pin histories, newest in bit 0, and the values of the cycle before
    logic [RESET_HOLD_CYCLES:0] lane_reset_history [LANES];
    logic [RESET_HOLD_CYCLES:0] packetizer_reset_history;
    logic [2:0] valid_history [LANES];
    logic lane_enabled_last [LANES];
    logic drain_start_last [LANES];
    logic drain_busy_last [LANES];
    logic ro_valid_last [LANES];
    logic offload_active_last;
    logic any_ro_valid_last;
    logic tx_flush_last;
    logic tx_flush_older;
    logic tx_write_last;
    logic [4:0] tx_write_pointer_last;
    logic [4:0] tx_read_pointer_older;
    logic [4:0] tx_read_pointer_last;

    // Lane model in lane clock edges
    int ticks [LANES];
    int ticks_seen [LANES];
    logic lane_running_q [LANES];
    logic sample_l0 [LANES];
    logic sample_l1 [LANES];
    logic sample_l2 [LANES];
    logic drain_start_q [LANES];
    bit drain_active [LANES];
    int drain_edges [LANES];
    int drain_reads [LANES];
    int reads_total [LANES];
    int words_out [LANES];
    logic [MACROS-1:0] read_last [LANES];
    logic [MACROS-1:0] write_last [LANES];

    function automatic void fail(string message);
        tb_ullapool_sst.fail(message);
    endfunction

    // Count the lane clock edges
    for (genvar lane = 0; lane < LANES; lane++) begin : g_ticks
        always @(posedge lane_clk[lane]) ticks[lane]++;
    end

    // Sample fb_valid at the rising edge, away from the bench's drive
    always @(posedge core_clk) fb_valid_sampled = fb_valid;

    function automatic void forget_lanes();
        for (int lane = 0; lane < LANES; lane++) begin
            ticks_seen[lane] = ticks[lane];
            lane_running_q[lane] = lane_rst_n[lane] === 1'b1;
            sample_l0[lane] = 1'b0;
            sample_l1[lane] = 1'b0;
            sample_l2[lane] = 1'b0;
            drain_start_q[lane] = 1'b0;
            drain_active[lane] = 1'b0;
            drain_edges[lane] = 0;
            drain_reads[lane] = 0;
            reads_total[lane] = 0;
            words_out[lane] = 0;
            read_last[lane] = '0;
            write_last[lane] = '0;
        end
    endfunction

    function automatic string lane_reasons(int lane);
        string text;
        text = "";
        if (|lane_reset_history[lane]) text = {text, " reset"};
        if (lane_enabled_last[lane] && fb_valid_sampled) text = {text, " sample_next"};
        if (|valid_history[lane]) text = {text, " sample_in_pipeline"};
        if (drain_start_last[lane]) text = {text, " drain_start"};
        if (drain_busy_last[lane]) text = {text, " drain_busy"};
        if (ro_valid_last[lane]) text = {text, " ro_valid"};
        return text == "" ? " none" : text;
    endfunction

    function automatic bit tx_fifo_holds_words();
        return !tx_flush_older && tx_write_pointer_last != tx_read_pointer_older;
    endfunction

    function automatic string packetizer_reasons();
        string text;
        text = "";
        if (|packetizer_reset_history) text = {text, " reset"};
        if (offload_active_last) text = {text, " offload"};
        if (any_ro_valid_last) text = {text, " ro_valid"};
        if (tx_fifo_holds_words()) text = {text, " tx_fifo_words"};
        if (tx_write_last) text = {text, " tx_fifo_write"};
        if (tx_flush_last) text = {text, " tx_fifo_flush"};
        return text == "" ? " none" : text;
    endfunction

    function automatic string gate_fault(bit expected);
        if (expected) return "closed although a condition holds";
        return "open although none holds";
    endfunction

    // Judge each gate enable against the conditions of the cycle before
    function automatic void check_gates();
        bit expected;
        for (int lane = 0; lane < LANES; lane++) begin
            expected = |lane_reset_history[lane] || (lane_enabled_last[lane] && fb_valid_sampled)
                       || |valid_history[lane] || drain_start_last[lane] || drain_busy_last[lane]
                       || ro_valid_last[lane];
            if (lane_gate_enable[lane] !== expected)
                fail($sformatf("clock gate of lane %0d %s, conditions of the cycle before:%s", lane,
                               gate_fault(expected), lane_reasons(lane)));
        end
        expected = |packetizer_reset_history || offload_active_last || any_ro_valid_last
                   || tx_fifo_holds_words() || tx_write_last || tx_flush_last;
        if (packetizer_gate_enable !== expected)
            fail($sformatf("clock gate of the packetizer %s, conditions of the cycle before:%s",
                           gate_fault(expected), packetizer_reasons()));
    endfunction

    // Step the lane model at a lane clock edge, with the pins of the cycle before it
    function automatic void lane_edge(int lane);
        logic running;
        running = lane_running_q[lane];
        sample_l2[lane] = running & sample_l1[lane];
        sample_l1[lane] = running & sample_l0[lane];
        sample_l0[lane] = running & valid_history[lane][0];
        if (drain_active[lane]) drain_edges[lane]++;
        if (running && drain_start_last[lane] && !drain_start_q[lane]) begin
            drain_active[lane] = 1'b1;
            drain_edges[lane] = 0;
            drain_reads[lane] = 0;
        end
        drain_start_q[lane] = running & drain_start_last[lane];
        if (!running) begin
            drain_active[lane] = 1'b0;
            reads_total[lane] = 0;
            words_out[lane] = 0;
        end
        lane_running_q[lane] = !lane_reset_history[lane][1];
    endfunction

    // Follow one lane and judge its memory enables in the current cycle
    function automatic void check_memory(int lane, bit judge);
        bit edge_now;
        bit drain_read;
        logic [MACROS-1:0] reads;
        logic [MACROS-1:0] writes;
        edge_now = ticks[lane] != ticks_seen[lane];
        if (ticks[lane] - ticks_seen[lane] > 1) fail($sformatf("lane %0d clock ran faster than core_clk", lane));
        ticks_seen[lane] = ticks[lane];

        // An enable raised in the cycle before needs this edge to make its access
        if (judge && (|read_last[lane] || |write_last[lane]) && !edge_now)
            fail($sformatf("lane %0d memory enabled with no lane clock edge to take the access", lane));
        if (edge_now) lane_edge(lane);

        reads = read_enable[MACROS * lane +: MACROS];
        writes = write_enable[MACROS * lane +: MACROS];
        read_last[lane] = reads;
        write_last[lane] = writes;
        if (judge && ($isunknown(reads) || $isunknown(writes)))
            fail($sformatf("lane %0d memory enables unknown", lane));

        // Sample read at L1, or a drain read in an idle slot
        if (|reads && !sample_l0[lane]) begin
            drain_read = drain_active[lane] && drain_reads[lane] < DRAIN_WORDS;
            if (!judge)
                ;
            else if (!drain_read)
                fail($sformatf("lane %0d read port enabled (macros %b) with no sample set at L0 and no drain word left to read",
                               lane, reads));
            else if (drain_edges[lane] < DRAIN_WAIT_EDGES - 1)
                fail($sformatf("lane %0d drain read latched at edge %0d after the registered drain_start rose, before edge %0d",
                               lane, drain_edges[lane] + 1, DRAIN_WAIT_EDGES));
            else if (reads_total[lane] - words_out[lane] >= readout_depth)
                fail($sformatf("lane %0d drain read with %0d words read and not yet popped, as many as the readout FIFO holds",
                               lane, reads_total[lane] - words_out[lane]));
            drain_reads[lane]++;
            reads_total[lane]++;
        end

        // Write of the accumulated word at L3
        if (judge && |writes && !sample_l2[lane])
            fail($sformatf("lane %0d write port enabled (macros %b) with no sample set at L2", lane, writes));

        if (ro_pop[lane] === 1'b1) words_out[lane]++;
    endfunction

    function automatic void remember();
        for (int lane = 0; lane < LANES; lane++) begin
            valid_history[lane] = {valid_history[lane][1:0], in_valid[lane]};
            lane_enabled_last[lane] = active_enable[lane] | (config_pending & committed_enable[lane]);
            drain_start_last[lane] = drain_start[lane];
            drain_busy_last[lane] = drain_busy[lane];
            ro_valid_last[lane] = ro_valid[lane];
        end
        offload_active_last = offload_active;
        any_ro_valid_last = |ro_valid;
        tx_flush_older = tx_flush_last;
        tx_flush_last = tx_flush;
        tx_write_last = tx_write;
        tx_write_pointer_last = tx_write_pointer;
        tx_read_pointer_older = tx_read_pointer_last;
        tx_read_pointer_last = tx_read_pointer_seen;
    endfunction

    initial begin
        armed = 1'b0;
        settle = 0;
        reset_seen = 0;
        for (int lane = 0; lane < LANES; lane++) begin
            ticks[lane] = 0;
            lane_reset_history[lane] = '0;
            valid_history[lane] = '0;
        end
        packetizer_reset_history = '0;
        forget_lanes();
    end

    // Everything probed is a register output, so mid-cycle values are settled
    always @(negedge core_clk) begin
        for (int lane = 0; lane < LANES; lane++)
            lane_reset_history[lane] = {lane_reset_history[lane][RESET_HOLD_CYCLES-1:0], lane_rst_n[lane] !== 1'b1};

        // Arm once the core logic has been held in reset long enough to fill the histories
        if (!armed && test_mode === 1'b0) begin
            reset_seen = (lane_rst_n === '0 && packetizer_rst === 1'b1) ? reset_seen + 1 : 0;
            if (reset_seen > RESET_HOLD_CYCLES + 1) begin
                armed = 1'b1;
                forget_lanes();
                tb_ullapool_sst.note("power checks armed: clock gate enables and memory enables judged in every cycle");
            end
        end

        // The roots run on scan_clk in test mode. The lane model starts again empty after it, because the
        // bench flushes the lane pipelines before test_mode falls, and is followed for a few cycles before
        // it is judged.
        if (test_mode !== 1'b0) begin
            settle = SETTLE_CYCLES;
        end else if (armed) begin
            if (settle == SETTLE_CYCLES) forget_lanes();
            if (settle == 0) check_gates();
            for (int lane = 0; lane < LANES; lane++) check_memory(lane, settle == 0);
            if (settle > 0) settle--;
        end

        packetizer_reset_history = {packetizer_reset_history[RESET_HOLD_CYCLES-1:0], packetizer_rst !== 1'b0};
        remember();
    end

endmodule

// Probe the design from the bench
bind tb_ullapool_sst sst_power_checks u_power_checks (
    .core_clk(core_clk),
    .test_mode(test_mode),
    .fb_valid(fb_valid),
    .lane_clk(dut.lane_clk),
    .lane_rst_n({dut.u_lane3.rst_n, dut.u_lane2.rst_n, dut.u_lane1.rst_n, dut.u_lane0.rst_n}),
    .in_valid({dut.u_lane3.in_valid, dut.u_lane2.in_valid, dut.u_lane1.in_valid, dut.u_lane0.in_valid}),
    .drain_start({dut.u_lane3.drain_start, dut.u_lane2.drain_start, dut.u_lane1.drain_start,
                  dut.u_lane0.drain_start}),
    .drain_busy({dut.u_lane3.drain_busy, dut.u_lane2.drain_busy, dut.u_lane1.drain_busy, dut.u_lane0.drain_busy}),
    .ro_valid({dut.u_lane3.ro_valid, dut.u_lane2.ro_valid, dut.u_lane1.ro_valid, dut.u_lane0.ro_valid}),
    .ro_pop({dut.u_lane3.ro_pop, dut.u_lane2.ro_pop, dut.u_lane1.ro_pop, dut.u_lane0.ro_pop}),
    .readout_depth(dut.u_lane0.READOUT_DEPTH),
    .active_enable(dut.active_enable),
    .committed_enable(dut.cfg_lane_enable),
    .config_pending(dut.cfg_pending),
    .offload_active(dut.offload_active),
    .packetizer_rst(dut.u_packetizer.rst),
    .tx_flush(dut.u_tx_fifo.wr_flush),
    .tx_write(dut.u_tx_fifo.wr_en),
    .tx_write_pointer(dut.u_tx_fifo.wr_bin),
    .tx_read_pointer_seen(dut.u_tx_fifo.rd_bin_seen),
    .lane_gate_enable(dut.u_clock_ctrl.lane_gate_enable_q),
    .packetizer_gate_enable(dut.u_clock_ctrl.offload_gate_enable_q),
    .read_enable({dut.u_lane3.u_mem.u_sram4.u_macro.A_MEN, dut.u_lane3.u_mem.u_sram3.u_macro.A_MEN,
                  dut.u_lane3.u_mem.u_sram2.u_macro.A_MEN, dut.u_lane3.u_mem.u_sram1.u_macro.A_MEN,
                  dut.u_lane3.u_mem.u_sram0.u_macro.A_MEN,
                  dut.u_lane2.u_mem.u_sram4.u_macro.A_MEN, dut.u_lane2.u_mem.u_sram3.u_macro.A_MEN,
                  dut.u_lane2.u_mem.u_sram2.u_macro.A_MEN, dut.u_lane2.u_mem.u_sram1.u_macro.A_MEN,
                  dut.u_lane2.u_mem.u_sram0.u_macro.A_MEN,
                  dut.u_lane1.u_mem.u_sram4.u_macro.A_MEN, dut.u_lane1.u_mem.u_sram3.u_macro.A_MEN,
                  dut.u_lane1.u_mem.u_sram2.u_macro.A_MEN, dut.u_lane1.u_mem.u_sram1.u_macro.A_MEN,
                  dut.u_lane1.u_mem.u_sram0.u_macro.A_MEN,
                  dut.u_lane0.u_mem.u_sram4.u_macro.A_MEN, dut.u_lane0.u_mem.u_sram3.u_macro.A_MEN,
                  dut.u_lane0.u_mem.u_sram2.u_macro.A_MEN, dut.u_lane0.u_mem.u_sram1.u_macro.A_MEN,
                  dut.u_lane0.u_mem.u_sram0.u_macro.A_MEN}),
    .write_enable({dut.u_lane3.u_mem.u_sram4.u_macro.B_MEN, dut.u_lane3.u_mem.u_sram3.u_macro.B_MEN,
                   dut.u_lane3.u_mem.u_sram2.u_macro.B_MEN, dut.u_lane3.u_mem.u_sram1.u_macro.B_MEN,
                   dut.u_lane3.u_mem.u_sram0.u_macro.B_MEN,
                   dut.u_lane2.u_mem.u_sram4.u_macro.B_MEN, dut.u_lane2.u_mem.u_sram3.u_macro.B_MEN,
                   dut.u_lane2.u_mem.u_sram2.u_macro.B_MEN, dut.u_lane2.u_mem.u_sram1.u_macro.B_MEN,
                   dut.u_lane2.u_mem.u_sram0.u_macro.B_MEN,
                   dut.u_lane1.u_mem.u_sram4.u_macro.B_MEN, dut.u_lane1.u_mem.u_sram3.u_macro.B_MEN,
                   dut.u_lane1.u_mem.u_sram2.u_macro.B_MEN, dut.u_lane1.u_mem.u_sram1.u_macro.B_MEN,
                   dut.u_lane1.u_mem.u_sram0.u_macro.B_MEN,
                   dut.u_lane0.u_mem.u_sram4.u_macro.B_MEN, dut.u_lane0.u_mem.u_sram3.u_macro.B_MEN,
                   dut.u_lane0.u_mem.u_sram2.u_macro.B_MEN, dut.u_lane0.u_mem.u_sram1.u_macro.B_MEN,
                   dut.u_lane0.u_mem.u_sram0.u_macro.B_MEN})
);
