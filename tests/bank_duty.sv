// Register bank duty

module sst_bank_duty;

    localparam int LANES = 4;
    localparam int OFFLOAD = 4;
    localparam int CORE = 5;
    localparam int NET = 6;
    localparam int ROW_GATE = 7;
    localparam int CLOCKS = 8;
    localparam int RX_ROWS = 8;
    localparam int RULE_FLOPS = 16;

    // Kinds of bank
    localparam int HELD = 0;
    localparam int EVERY_EDGE = 1;
    localparam int GATED = 2;
    localparam int PASSTHRU = 3;
    localparam int PARSER = 4;
    localparam int SYNC_LOGIC = 5;

    string table_path;
    bit core_window;
    bit net_window;
    longint core_cycles;
    longint net_cycles;
    longint open_cycles [CLOCKS];
    longint clock_edges [CLOCKS];
    bit open [CLOCKS];
    int failures;

    // Banks in order of their first count
    string names [$];
    int flops_of [string];
    int clock_of [string];
    int kind_of [string];
    longint ran [string];
    longint loaded [string];

    // Row gate edges of the receive FIFO
    longint rx_row_edges [RX_ROWS];

    // Lane banks, alike in every lane
    int depth;
    int entry_flops;
    int input_flops;
    int product_flops;
    int term_flops;
    int address_flops;
    int history_flops;
    int read_flops;

    // FIFO rows
    int tx_row_flops;
    int rx_row_flops;

    initial begin
        if (!$value$plusargs("bank_duty_table=%s", table_path))
            $display("ERROR bank duty: no +bank_duty_table=FILE given");
        failures = 0;
        core_cycles = 0;
        net_cycles = 0;
        for (int clock = 0; clock < CLOCKS; clock++) begin
            open_cycles[clock] = 0;
            clock_edges[clock] = 0;
        end
        for (int row = 0; row < RX_ROWS; row++) rx_row_edges[row] = 0;

        // Size the lane banks
        depth = dut.u_lane0.u_fifo.DEPTH;
        entry_flops = $bits(dut.u_lane0.u_fifo.entry[0]);
        input_flops = $bits(dut.u_lane0.in_subband_q) + $bits(dut.u_lane0.in_x_q) + $bits(dut.u_lane0.in_y_q)
            + $bits(dut.u_lane0.in_bank_q) + $bits(dut.u_lane0.in_first_q) + $bits(dut.u_lane0.drain_bank_q);
        product_flops = $bits(dut.u_lane0.u_corr.xi_xi_q) + $bits(dut.u_lane0.u_corr.xq_xq_q)
            + $bits(dut.u_lane0.u_corr.yi_yi_q) + $bits(dut.u_lane0.u_corr.yq_yq_q) + $bits(dut.u_lane0.u_corr.xi_yi_q)
            + $bits(dut.u_lane0.u_corr.xq_yq_q) + $bits(dut.u_lane0.u_corr.xq_yi_q) + $bits(dut.u_lane0.u_corr.xi_yq_q)
            + $bits(dut.u_lane0.u_corr.round_up_q);
        term_flops = $bits(dut.u_lane0.u_corr.xx) + $bits(dut.u_lane0.u_corr.yy) + $bits(dut.u_lane0.u_corr.re)
            + $bits(dut.u_lane0.u_corr.im);
        address_flops = $bits(dut.u_lane0.u_acc.first_l1) + $bits(dut.u_lane0.u_acc.addr_l1)
            + $bits(dut.u_lane0.u_acc.addr_l2) + $bits(dut.u_lane0.u_acc.use_recent_l2)
            + $bits(dut.u_lane0.u_acc.use_older_l2) + $bits(dut.u_lane0.u_acc.use_read_l2)
            + $bits(dut.u_lane0.u_acc.recent_addr);
        history_flops = $bits(dut.u_lane0.u_acc.recent_data);
        read_flops = $bits(dut.u_lane0.u_mem.u_sram0.rd_q) + $bits(dut.u_lane0.u_mem.u_sram1.rd_q)
            + $bits(dut.u_lane0.u_mem.u_sram2.rd_q) + $bits(dut.u_lane0.u_mem.u_sram3.rd_q)
            + $bits(dut.u_lane0.u_mem.u_sram4.rd_q);
        tx_row_flops = $bits(dut.u_tx_fifo.g_row[0].row_q);
        rx_row_flops = $bits(dut.u_rx_fifo.g_row[0].row_q);
    end

    // Count one edge of a bank's clock
    function automatic void count(string name, int flops, int clock, int kind, bit runs, bit enable);
        if (!flops_of.exists(name)) begin
            names.push_back(name);
            flops_of[name] = flops;
            clock_of[name] = clock;
            kind_of[name] = kind;
            ran[name] = 0;
            loaded[name] = 0;
        end
        if (runs) begin
            ran[name]++;
            if (enable) loaded[name]++;
        end
    endfunction

    function automatic void tally(string name, int flops, int clock, int kind, bit enable);
        count(name, flops, clock, kind, open[clock], enable);
    endfunction

    // Count one row of a FIFO
    // A receive FIFO row has a gate of its own, which runs its clock only for a write.
    function automatic void tally_tx_row(int row, bit write);
        tally($sformatf("u_tx_fifo.g_row[%0d].row_q", row), tx_row_flops, OFFLOAD, HELD, write);
    endfunction

    function automatic void count_rx_row(int row, bit write, bit test_enable);
        count($sformatf("u_rx_fifo.g_row[%0d].row_q", row), rx_row_flops, ROW_GATE, GATED, write || test_enable, write);
    endfunction

    // Count the banks of one lane
    // Entry 0 is split, because its high half also takes the low half on the first step of a pop.
    function automatic void tally_lane(int lane, bit push_taken, int write_index, bit low_half_q, bit first_step);
        string prefix;
        bit push;
        prefix = $sformatf("u_lane%0d.", lane);
        for (int index = 0; index < depth; index++) begin
            push = push_taken && write_index == index;
            if (index == 0) begin
                tally({prefix, "u_fifo.entry[0][159:80]"}, entry_flops / 2, lane, HELD, push || low_half_q || first_step);
                tally({prefix, "u_fifo.entry[0][79:0]"}, entry_flops / 2, lane, HELD, push || low_half_q);
            end else begin
                tally($sformatf("%su_fifo.entry[%0d]", prefix, index), entry_flops, lane, HELD,
                      push || (low_half_q && index < depth - 1));
            end
        end
        tally({prefix, "in_*_q, drain_bank_q"}, input_flops, lane, EVERY_EDGE, 1'b1);
        tally({prefix, "u_corr.*_q"}, product_flops, lane, EVERY_EDGE, 1'b1);
        tally({prefix, "u_corr.xx, yy, re, im"}, term_flops, lane, EVERY_EDGE, 1'b1);
        tally({prefix, "u_acc address pipeline"}, address_flops, lane, EVERY_EDGE, 1'b1);
        tally({prefix, "u_acc.recent_data"}, history_flops, lane, EVERY_EDGE, 1'b1);
        tally({prefix, "u_acc.older_data"}, history_flops, lane, EVERY_EDGE, 1'b1);
        tally({prefix, "u_mem.u_sram*.rd_q"}, read_flops, lane, EVERY_EDGE, 1'b1);
    endfunction

    // Open the windows at the falling edges
    // A reset that ends at a rising edge then cannot race the counters of that edge.
    always @(negedge dut.core_clk) core_window = dut.test_mode === 1'b0 && dut.core_rst === 1'b0;
    always @(negedge dut.net_clk) net_window = dut.test_mode === 1'b0 && dut.net_rst === 1'b0;

    // Count the edges that reach the banks
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_edges
        always @(posedge dut.lane_clk[lane]) if (core_window) clock_edges[lane]++;
    end

    always @(posedge dut.offload_clk) if (core_window) clock_edges[OFFLOAD]++;

    for (genvar row = 0; row < RX_ROWS; row++) begin : g_rx_row_edges
        always @(posedge dut.u_rx_fifo.g_row[row].g_gated.row_clk) if (net_window) rx_row_edges[row]++;
    end

    // Count the core domain
    // The probes are read at the rising edge before the registers take their new values, as the banks see them.
    always @(posedge dut.core_clk) if (core_window) begin
        core_cycles++;
        for (int lane = 0; lane < LANES; lane++)
            open[lane] = dut.u_clock_ctrl.lane_gate_enable_q[lane] | dut.scan_en;
        open[OFFLOAD] = dut.u_clock_ctrl.offload_gate_enable_q | dut.scan_en;
        open[CORE] = 1'b1;
        for (int clock = 0; clock <= CORE; clock++)
            if (open[clock]) open_cycles[clock]++;

        // Lanes
        tally_lane(0, dut.u_lane0.u_fifo.push_taken, int'(dut.u_lane0.u_fifo.write_index),
                   dut.u_lane0.u_fifo.low_half_q, dut.u_lane0.u_fifo.first_step);
        tally_lane(1, dut.u_lane1.u_fifo.push_taken, int'(dut.u_lane1.u_fifo.write_index),
                   dut.u_lane1.u_fifo.low_half_q, dut.u_lane1.u_fifo.first_step);
        tally_lane(2, dut.u_lane2.u_fifo.push_taken, int'(dut.u_lane2.u_fifo.write_index),
                   dut.u_lane2.u_fifo.low_half_q, dut.u_lane2.u_fifo.first_step);
        tally_lane(3, dut.u_lane3.u_fifo.push_taken, int'(dut.u_lane3.u_fifo.write_index),
                   dut.u_lane3.u_fifo.low_half_q, dut.u_lane3.u_fifo.first_step);

        // Readout merge and packetizer
        tally("u_offload.beat_q", $bits(dut.u_offload.beat_q), OFFLOAD, EVERY_EDGE, 1'b1);
        for (int index = 0; index < $size(dut.u_offload.landing); index++)
            tally($sformatf("u_offload.landing[%0d]", index), $bits(dut.u_offload.landing[0]), OFFLOAD, HELD,
                  (dut.u_offload.beat_valid_q && int'(dut.u_offload.land_index) == index)
                  || (index < $size(dut.u_offload.landing) - 2 && dut.u_offload.merge_take));
        tally("u_packetizer.current_q", $bits(dut.u_packetizer.current_q), OFFLOAD, HELD,
              dut.u_packetizer.merge_take);
        tally("u_packetizer.fifo_wr_data", $bits(dut.u_packetizer.fifo_wr_data), OFFLOAD, HELD, dut.u_packetizer.emit);
        tally("u_packetizer.base_*, ident_sum_q, checksum_q",
              $bits(dut.u_packetizer.base_sum_q) + $bits(dut.u_packetizer.base_fold_q)
              + $bits(dut.u_packetizer.ident_sum_q) + $bits(dut.u_packetizer.checksum_q),
              OFFLOAD, EVERY_EDGE, 1'b1);

        // Transmit FIFO rows
        tally_tx_row(0, dut.u_tx_fifo.g_row[0].row_write);
        tally_tx_row(1, dut.u_tx_fifo.g_row[1].row_write);
        tally_tx_row(2, dut.u_tx_fifo.g_row[2].row_write);
        tally_tx_row(3, dut.u_tx_fifo.g_row[3].row_write);
        tally_tx_row(4, dut.u_tx_fifo.g_row[4].row_write);
        tally_tx_row(5, dut.u_tx_fifo.g_row[5].row_write);
        tally_tx_row(6, dut.u_tx_fifo.g_row[6].row_write);
        tally_tx_row(7, dut.u_tx_fifo.g_row[7].row_write);
        tally_tx_row(8, dut.u_tx_fifo.g_row[8].row_write);
        tally_tx_row(9, dut.u_tx_fifo.g_row[9].row_write);
        tally_tx_row(10, dut.u_tx_fifo.g_row[10].row_write);
        tally_tx_row(11, dut.u_tx_fifo.g_row[11].row_write);
        tally_tx_row(12, dut.u_tx_fifo.g_row[12].row_write);
        tally_tx_row(13, dut.u_tx_fifo.g_row[13].row_write);
        tally_tx_row(14, dut.u_tx_fifo.g_row[14].row_write);
        tally_tx_row(15, dut.u_tx_fifo.g_row[15].row_write);

        // Header copies and counts
        tally("u_header.index_q", $bits(dut.u_header.index_q), CORE, HELD, dut.u_header.rst || dut.u_header.advance_index);
        tally("u_header.overrun_q", $bits(dut.u_header.overrun_q), CORE, HELD,
              dut.u_header.rst || dut.u_header.count_overrun);
        tally("u_header.active_*_q",
              $bits(dut.u_header.active_ttl_q) + $bits(dut.u_header.active_station_id_q)
              + $bits(dut.u_header.active_dst_mac_q) + $bits(dut.u_header.active_own_mac_q)
              + $bits(dut.u_header.active_dst_ip_q) + $bits(dut.u_header.active_own_ip_q)
              + $bits(dut.u_header.active_src_port_q) + $bits(dut.u_header.active_dst_port_q),
              CORE, HELD, dut.u_header.rst || dut.u_header.cfg_apply);
        tally("u_header.offload_*",
              $bits(dut.u_header.offload_mask) + $bits(dut.u_header.offload_bank) + $bits(dut.u_header.offload_index)
              + $bits(dut.u_header.offload_length) + $bits(dut.u_header.offload_overrun)
              + $bits(dut.u_header.offload_ttl) + $bits(dut.u_header.offload_station_id)
              + $bits(dut.u_header.offload_dst_mac) + $bits(dut.u_header.offload_own_mac)
              + $bits(dut.u_header.offload_dst_ip) + $bits(dut.u_header.offload_own_ip)
              + $bits(dut.u_header.offload_src_port) + $bits(dut.u_header.offload_dst_port),
              CORE, HELD, !dut.u_header.offload_active);

        // Pass-through, sync logic and parser
        tally("u_passthru.s1_*",
              $bits(dut.u_passthru.s1_valid) + $bits(dut.u_passthru.s1_sync) + $bits(dut.u_passthru.s1_subband)
              + $bits(dut.u_passthru.s1_data), CORE, PASSTHRU, 1'b1);
        tally("u_passthru.bf_*",
              $bits(dut.u_passthru.bf_valid) + $bits(dut.u_passthru.bf_sync) + $bits(dut.u_passthru.bf_subband)
              + $bits(dut.u_passthru.bf_data), CORE, PASSTHRU, 1'b1);
        tally("u_interval.spectrum_count_q, start_armed_q",
              $bits(dut.u_interval.spectrum_count_q) + $bits(dut.u_interval.start_armed_q), CORE, SYNC_LOGIC,
              dut.u_interval.rst || dut.u_interval.start || dut.u_interval.sync_seen);
        tally("u_interval.active_length_q, active_enable_q",
              $bits(dut.u_interval.active_length_q) + $bits(dut.u_interval.active_enable_q), CORE, SYNC_LOGIC,
              dut.u_interval.rst || dut.u_interval.cfg_apply);
        tally("u_config.word", $bits(dut.u_config.word), CORE, PARSER, dut.u_config.rd_en);
        tally("u_config.checksum_part, checksum_sum",
              $bits(dut.u_config.checksum_part) + $bits(dut.u_config.checksum_sum), CORE, PARSER, 1'b1);
        tally("u_config.staged_* of word 6",
              $bits(dut.u_config.staged_interval_length) + $bits(dut.u_config.staged_lane_enable)
              + $bits(dut.u_config.staged_ttl) + $bits(dut.u_config.staged_station_id)
              + $bits(dut.u_config.staged_dst_mac[47:32]),
              CORE, PARSER, dut.u_config.word_valid && dut.u_config.word_index == 4'd6);
        tally("u_config.staged_* of word 7",
              $bits(dut.u_config.staged_dst_mac[31:0]) + $bits(dut.u_config.staged_own_mac[47:16]),
              CORE, PARSER, dut.u_config.word_valid && dut.u_config.word_index == 4'd7);
        tally("u_config.staged_* of word 8",
              $bits(dut.u_config.staged_own_mac[15:0]) + $bits(dut.u_config.staged_dst_ip)
              + $bits(dut.u_config.staged_own_ip[31:16]),
              CORE, PARSER, dut.u_config.word_valid && dut.u_config.word_index == 4'd8);
        tally("u_config.staged_* of word 9",
              $bits(dut.u_config.staged_own_ip[15:0]) + $bits(dut.u_config.staged_src_port)
              + $bits(dut.u_config.staged_dst_port),
              CORE, PARSER, dut.u_config.word_valid && dut.u_config.word_index == 4'd9);
        tally("u_config.cfg_*",
              $bits(dut.u_config.cfg_interval_length) + $bits(dut.u_config.cfg_lane_enable)
              + $bits(dut.u_config.cfg_ttl) + $bits(dut.u_config.cfg_station_id) + $bits(dut.u_config.cfg_dst_mac)
              + $bits(dut.u_config.cfg_own_mac) + $bits(dut.u_config.cfg_dst_ip) + $bits(dut.u_config.cfg_own_ip)
              + $bits(dut.u_config.cfg_src_port) + $bits(dut.u_config.cfg_dst_port),
              CORE, PARSER, dut.u_config.rst || dut.u_config.commit);
    end

    // Count the net domain
    always @(posedge dut.net_clk) if (net_window) begin
        net_cycles++;
        open[NET] = 1'b1;
        open_cycles[NET]++;

        tally("u_tx_stream.next_word", $bits(dut.u_tx_stream.next_word), NET, HELD, dut.u_tx_stream.rd_en);
        tally("u_tx_stream.upper_data, upper_last",
              $bits(dut.u_tx_stream.upper_data) + $bits(dut.u_tx_stream.upper_last), NET, HELD,
              dut.u_tx_stream.take_next);
        tally("u_tx_stream.beat_data", $bits(dut.u_tx_stream.beat_data), NET, HELD,
              dut.u_tx_stream.accept
              ? !dut.u_tx_stream.beat_high || dut.u_tx_stream.load_on_accept || dut.u_tx_stream.zero_on_accept
              : dut.u_tx_stream.load_on_wait || dut.u_tx_stream.zero_on_wait);
        tally("u_rx_stream.beat_data, beat_keep, beat_last",
              $bits(dut.u_rx_stream.beat_data) + $bits(dut.u_rx_stream.beat_keep) + $bits(dut.u_rx_stream.beat_last),
              NET, EVERY_EDGE, 1'b1);
        tally("u_rx_stream.low_data, low_keep",
              $bits(dut.u_rx_stream.low_data) + $bits(dut.u_rx_stream.low_keep), NET, HELD,
              dut.u_rx_stream.beat_valid && !dut.u_rx_stream.high_half);
        tally("u_rx_stream.word", $bits(dut.u_rx_stream.word), NET, HELD, dut.u_rx_stream.emit);

        // Receive FIFO rows behind their own gates
        count_rx_row(0, dut.u_rx_fifo.g_row[0].row_write, dut.scan_en);
        count_rx_row(1, dut.u_rx_fifo.g_row[1].row_write, dut.scan_en);
        count_rx_row(2, dut.u_rx_fifo.g_row[2].row_write, dut.scan_en);
        count_rx_row(3, dut.u_rx_fifo.g_row[3].row_write, dut.scan_en);
        count_rx_row(4, dut.u_rx_fifo.g_row[4].row_write, dut.scan_en);
        count_rx_row(5, dut.u_rx_fifo.g_row[5].row_write, dut.scan_en);
        count_rx_row(6, dut.u_rx_fifo.g_row[6].row_write, dut.scan_en);
        count_rx_row(7, dut.u_rx_fifo.g_row[7].row_write, dut.scan_en);
    end

    function automatic string clock_name(int clock);
        case (clock)
            OFFLOAD: return "offload_clk";
            CORE: return "core_clk, free";
            NET: return "net_clk";
            ROW_GATE: return "row gate";
            default: return $sformatf("lane_clk[%0d]", clock);
        endcase
    endfunction

    // Pad a column
    // Numbers that follow a left-justified string in one format come out misaligned in this simulator, so strings
    // are padded here.
    function automatic string left(string text, int width);
        string padded;
        padded = text;
        while (padded.len() < width) padded = {padded, " "};
        return padded;
    endfunction

    function automatic string share(longint part, longint whole);
        if (whole == 0) return "-";
        return $sformatf("%0.3f", real'(part) / real'(whole));
    endfunction

    function automatic string gate_share(int clock);
        if (clock == NET || clock == ROW_GATE) return "-";
        return share(open_cycles[clock], core_cycles);
    endfunction

    // Apply the rule to one bank
    function automatic string verdict(string name);
        case (kind_of[name])
            EVERY_EDGE: return "no hold path";
            GATED: return "already gated";
            PASSTHRU: return "excluded by rule (pass-through)";
            PARSER: return "excluded by rule (configuration parser)";
            SYNC_LOGIC: return "excluded by rule (sync logic)";
            default: ;
        endcase
        if (ran[name] == 0) return "clock never ran";
        if (flops_of[name] >= RULE_FLOPS && 3 * loaded[name] < ran[name]) return "qualifies";
        return "stays";
    endfunction

    function automatic void fault(int file, string message);
        failures++;
        $display("ERROR bank duty: %s", message);
        if (file != 0) $fdisplay(file, "fault: %s", message);
    endfunction

    // Write the table
    // It goes to its own file, because the bench's judgement reads the last line of the log.
    final begin
        int file;
        int qualifying;
        int qualifying_flops;
        string test_name;
        file = 0;
        if (table_path != "") file = $fopen(table_path, "w");
        if (file == 0) fault(0, $sformatf("cannot write the table to '%s'", table_path));
        if (!$value$plusargs("test=%s", test_name)) test_name = "unnamed";

        if (file != 0) begin
            $fdisplay(file, "Register bank duty, run %s", test_name);
            $fdisplay(file, "");
            $fdisplay(file, "Counted from the end of each reset to the end of the run, outside test mode: %0d core_clk cycles, %0d net_clk cycles.",
                      core_cycles, net_cycles);
            $fdisplay(file, "The duty is the share of a bank's clock edges with its load enable high. The gate share is that of core_clk cycles with the bank's regional gate open.");
            $fdisplay(file, "A bank of %0d flops or more qualifies for a local gate below a duty of 1/3.", RULE_FLOPS);
            $fdisplay(file, "");
            $fdisplay(file, "%s %12s %12s %8s", left("regional gate", 14), "open cycles", "clock edges", "share");
            for (int clock = 0; clock <= OFFLOAD; clock++)
                $fdisplay(file, "%s %12d %12d %8s", left(clock_name(clock), 14), open_cycles[clock], clock_edges[clock],
                          gate_share(clock));
            $fdisplay(file, "");
            $fdisplay(file, "%s %6s  %s %10s %11s %7s %9s  %s", left("bank", 46), "flops", left("clock", 14),
                      "clock ran", "enable high", "duty", "gate open", "verdict");
        end

        // List the banks by clock
        qualifying = 0;
        qualifying_flops = 0;
        for (int clock = 0; clock < CLOCKS; clock++) begin
            foreach (names[index]) begin
                string name;
                name = names[index];
                if (clock_of[name] != clock) continue;
                if (verdict(name) == "qualifies") begin
                    qualifying++;
                    qualifying_flops += flops_of[name];
                end
                if (file != 0)
                    $fdisplay(file, "%s %6d  %s %10d %11d %7s %9s  %s", left(name, 46), flops_of[name],
                              left(clock_name(clock), 14), ran[name], loaded[name], share(loaded[name], ran[name]),
                              gate_share(clock), verdict(name));
            end
        end

        // Check the counts
        if (file != 0) $fdisplay(file, "");
        if (core_cycles == 0) fault(file, "no core_clk cycle counted");
        if (net_cycles == 0) fault(file, "no net_clk cycle counted");
        if (names.size() == 0) fault(file, "no bank counted");
        for (int clock = 0; clock <= OFFLOAD; clock++)
            if (clock_edges[clock] != open_cycles[clock])
                fault(file, $sformatf("%s gave %0d edges, against %0d cycles with its gate open", clock_name(clock),
                                      clock_edges[clock], open_cycles[clock]));
        for (int row = 0; row < RX_ROWS; row++) begin
            string name;
            name = $sformatf("u_rx_fifo.g_row[%0d].row_q", row);
            if (ran.exists(name) && ran[name] != rx_row_edges[row])
                fault(file, $sformatf("row gate %0d of the receive FIFO gave %0d edges, against %0d cycles with its enable high",
                                      row, rx_row_edges[row], ran[name]));
        end

        if (file != 0) begin
            $fdisplay(file, "Qualifying: %0d banks, %0d flops.", qualifying, qualifying_flops);
            $fdisplay(file, "result: %s", failures == 0 ? "PASS" : "FAIL");
            $fclose(file);
        end
    end

endmodule

bind tb_ullapool_sst sst_bank_duty u_bank_duty ();
