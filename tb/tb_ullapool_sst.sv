// Ullapool-SST top-level testbench

`timescale 1ns / 1ps

module tb_ullapool_sst;
  import sst_model_pkg::*;

  localparam real NET_PERIOD = 6.4;
  localparam real SCAN_PERIOD = 40.0;
  localparam int SPECTRUM_CYCLES = 640;
  localparam int SLOT_OF_FOUR_CYCLES = 684;
  localparam int OFFLOAD_LIMIT = 8000;
  localparam int CORE_RESET_CYCLES = 20;
  localparam int NET_RESET_CYCLES = 32;
  localparam int BF_RESET_CYCLES = 12;
  localparam real CORE_CLOSE_NS = 60.0;
  localparam int NET_CLOSE_CYCLES = 4;
  localparam int REOPEN_CYCLES = 8;
  localparam int STORED_GAP_CYCLES = 32;
  localparam int STREAM_OFF = 0;
  localparam int STREAM_NOSYNC = 1;
  localparam int STREAM_SPECTRA = 2;
  localparam int ORDER_ASCENDING = 0;
  localparam int ORDER_GRAY = 1;
  localparam int ORDER_DESCENDING = 2;
  localparam int ORDER_PAIRED = 3;

  // Ports
  logic         core_clk = 1'b0;
  logic         net_clk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         net_rst_n = 1'b0;
  logic         scan_en;
  logic         test_mode;
  logic [24:0]  scan_in;
  wire  [24:0]  scan_out;
  logic [4:0]   chip_id;
  logic         fb_valid;
  logic         fb_sync;
  logic [8:0]   fb_subband;
  logic [191:0] fb_data;
  wire          bf_valid;
  wire          bf_sync;
  wire  [8:0]   bf_subband;
  wire  [191:0] bf_data;
  wire  [31:0]  tx_axis_tdata;
  wire  [3:0]   tx_axis_tkeep;
  wire          tx_axis_tvalid;
  wire          tx_axis_tlast;
  logic         tx_axis_tready;
  logic [31:0]  rx_axis_tdata;
  logic [3:0]   rx_axis_tkeep;
  logic         rx_axis_tvalid;
  logic         rx_axis_tlast;
  wire          rx_axis_tready;

  ullapool_sst dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .net_clk       (net_clk),
    .net_rst_n     (net_rst_n),
    .scan_clk      (scan_clk),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .chip_id       (chip_id),
    .fb_valid      (fb_valid),
    .fb_sync       (fb_sync),
    .fb_subband    (fb_subband),
    .fb_data       (fb_data),
    .bf_valid      (bf_valid),
    .bf_sync       (bf_sync),
    .bf_subband    (bf_subband),
    .bf_data       (bf_data),
    .tx_axis_tdata (tx_axis_tdata),
    .tx_axis_tkeep (tx_axis_tkeep),
    .tx_axis_tvalid(tx_axis_tvalid),
    .tx_axis_tlast (tx_axis_tlast),
    .tx_axis_tready(tx_axis_tready),
    .rx_axis_tdata (rx_axis_tdata),
    .rx_axis_tkeep (rx_axis_tkeep),
    .rx_axis_tvalid(rx_axis_tvalid),
    .rx_axis_tlast (rx_axis_tlast),
    .rx_axis_tready(rx_axis_tready)
  );

  // Run settings
  string test_name;
  int seed;
  real core_period;
  real net_offset;
  real watchdog_ns;
  bit [4:0] chip;
  sst_scoreboard scoreboard;
  int error_count;
  bit run_over;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40) $display("ERROR %0.1f ns: %s", $realtime, message);
    else if (error_count == 41) $display("ERROR further errors are counted but not printed");
  endfunction

  function automatic void note(string message);
    $display("%0.1f ns: %s", $realtime, message);
  endfunction

  // Core domain state

  longint core_cycle;
  int core_reset_hold;
  bit core_pin_low;
  longint core_fall_cycle;
  real core_fall_ns;
  real core_release_edge_ns;
  int since_release;

  logic         history_valid [4];
  logic         history_sync [4];
  logic [8:0]   history_subband [4];
  logic [191:0] history_data [4];
  bit           history_strict [4];

  bit feed_pending;
  bit feed_valid;
  bit feed_sync;
  bit [8:0] feed_subband;
  bit [191:0] feed_data;

  // Stream generator
  int stream_mode;
  bit stream_start_request;
  int stream_phase;
  int stream_next_phase;
  bit stream_full;
  bit stream_next_full;
  bit stream_repeat;
  bit stream_next_repeat;
  int stream_period;
  int stream_next_period;
  int stream_order;
  int stream_next_order;
  bit stream_low_tail;
  bit stream_next_low_tail;
  int spectrum_slot;
  int spectrum_cycle;
  int spectrum_valid;
  int next_new_subband;
  int run_left;
  int syncs_sent;
  int valid_run;
  logic [8:0] recent_subband [3];
  logic [8:0] idle_subband;
  logic [191:0] idle_data;
  bit stream_paused;
  bit stream_held;
  int passthrough_skip;

  // Offload measurement
  bit figure_enabled;
  bit measure_pending;
  real measure_accept_ns;
  longint measure_sync_cycle;
  int offloads_measured;

  // Net domain state

  longint net_cycle;
  int net_reset_hold;
  bit net_pin_low;
  int net_edges_since_fall;
  real net_release_edge_ns;
  real reopen_from_ns;
  int reopen_edges;
  bit core_closed;
  bit net_judged;
  real power_up_judge_ns;

  // Transmit monitor
  bit tx_prev_valid;
  bit tx_prev_accepted;
  logic [31:0] tx_prev_data;
  logic [3:0] tx_prev_keep;
  logic tx_prev_last;
  bit tx_in_frame;
  byte unsigned tx_bytes [FRAME_BYTES];
  int tx_beats;
  int tx_frames_total;
  int tx_short_frames;
  int tx_headers_checked;
  int tx_stall_rate;
  int tx_stall_max;
  int tx_stall_left;
  bit tx_hold;
  int tx_stall_frame;
  int tx_stall_beat;
  bit tx_skip_allowed;
  bit tx_gaps_allowed;
  bit abort_window;
  bit abort_short_seen;

  // Transmit port at a net reset: the case watched, and what the port showed from the fall of net_rst_n.
  // Edges are the net_clk rising edges counted from the fall, and a value seen after edge k is sampled
  // on the falling edge that follows it.
  bit tx_ready_in_net_reset;
  string close_case;
  bit close_fall_valid;
  int close_tx_low_from;
  int close_rx_low_from;
  int close_late_edge;
  logic close_late_last;
  logic [31:0] close_late_data;
  int close_late_taken;
  int close_cases_judged;
  int close_cases_failed;
  real close_fall_ns;
  string close_results[$];

  // Receive driver and monitor
  sst_rx_frame rx_queue[$];
  sst_rx_frame rx_current;
  int rx_beat;
  int rx_wait;
  bit rx_presented;
  bit rx_accepted;
  bit rx_paused;
  bit rx_pause_release;
  bit rx_background;
  bit rx_idle;

  // Stands for rx_current != null, which Verilator 5.046 gets wrong inside a longer condition
  bit rx_has_frame;
  byte unsigned rx_bytes[$];
  int rx_frame_beats;
  bit rx_keep_ok;
  bit rx_poisoned;
  real rx_first_ns;
  real last_runt_ns;
  int rx_cycles_without_beat;
  int rx_gap_before;
  real last_commit_ns;
  int rx_commits;
  bit rx_ready_before;
  string first_beat_on_open;
  bit commit_pending;
  byte_array_t commit_frame;
  int commit_length;
  bit commit_keep_ok;
  bit commit_unsure;
  sst_rx_frame commit_item;

  // Scenario addresses
  bit [47:0] target_mac;
  bit [31:0] target_ip;
  int label_seed;
  int config_bytes;

  // Set-up and clocks

  initial begin
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    core_period = 10.0;
    void'($value$plusargs("period_ns=%f", core_period));
    void'($urandom(seed));
    watchdog_ns = 1500000.0;

    // Net clock edges never meet core clock edges, so both sides sample cleanly
    net_offset = 0.1 * (2 * (seed % 16) + 1);

    error_count = 0;
    run_over = 1'b0;
    chip = 5'd0;
    core_cycle = 0;
    core_reset_hold = 0;
    core_pin_low = 1'b1;
    core_fall_cycle = 0;
    core_fall_ns = 0.0;
    core_release_edge_ns = 0.0;
    since_release = 0;
    for (int i = 0; i < 4; i++) begin
      history_valid[i] = 1'b0;
      history_sync[i] = 1'b0;
      history_subband[i] = '0;
      history_data[i] = '0;
      history_strict[i] = 1'b0;
    end
    feed_pending = 1'b0;
    feed_valid = 1'b0;
    feed_sync = 1'b0;
    feed_subband = '0;
    feed_data = '0;
    stream_mode = STREAM_NOSYNC;
    stream_start_request = 1'b0;
    stream_phase = 4;
    stream_next_phase = 4;
    stream_full = 1'b0;
    stream_next_full = 1'b0;
    stream_repeat = 1'b0;
    stream_next_repeat = 1'b0;
    stream_period = 5;
    stream_next_period = 5;
    stream_order = ORDER_ASCENDING;
    stream_next_order = ORDER_ASCENDING;
    stream_low_tail = 1'b0;
    stream_next_low_tail = 1'b0;
    spectrum_slot = SPECTRUM_CYCLES;
    spectrum_cycle = 0;
    spectrum_valid = 0;
    next_new_subband = 0;
    run_left = 0;
    syncs_sent = 0;
    valid_run = 0;
    for (int i = 0; i < 3; i++) recent_subband[i] = '0;
    idle_subband = 9'h0a5;
    idle_data = {8{24'h5a3c96}};
    stream_paused = 1'b0;
    stream_held = 1'b0;
    passthrough_skip = 0;
    figure_enabled = 1'b0;
    measure_pending = 1'b0;
    measure_accept_ns = 0.0;
    measure_sync_cycle = 0;
    offloads_measured = 0;

    net_cycle = 0;
    net_reset_hold = 0;
    net_pin_low = 1'b1;
    net_edges_since_fall = 0;
    net_release_edge_ns = 0.0;
    reopen_from_ns = 0.0;
    reopen_edges = 0;
    core_closed = 1'b0;
    net_judged = 1'b0;

    // Both resets are asserted from time 0 and have no falling edge to count from, so outputs
    // are judged once both have been low for their minimum length.
    power_up_judge_ns = CORE_RESET_CYCLES * core_period;
    if (NET_RESET_CYCLES * NET_PERIOD > power_up_judge_ns) power_up_judge_ns = NET_RESET_CYCLES * NET_PERIOD;
    tx_prev_valid = 1'b0;
    tx_prev_accepted = 1'b0;
    tx_prev_data = '0;
    tx_prev_keep = '0;
    tx_prev_last = 1'b0;
    tx_in_frame = 1'b0;
    tx_beats = 0;
    tx_frames_total = 0;
    tx_short_frames = 0;
    tx_headers_checked = 0;
    tx_stall_rate = 0;
    tx_stall_max = 1;
    tx_stall_left = 0;
    tx_hold = 1'b0;
    tx_stall_frame = -1;
    tx_stall_beat = -1;
    tx_skip_allowed = 1'b0;
    tx_gaps_allowed = 1'b0;
    abort_window = 1'b0;
    abort_short_seen = 1'b0;
    tx_ready_in_net_reset = 1'b0;
    close_case = "";
    close_fall_valid = 1'b0;
    close_tx_low_from = 0;
    close_rx_low_from = 0;
    close_late_edge = -1;
    close_late_last = 1'b0;
    close_late_data = '0;
    close_late_taken = 0;
    close_cases_judged = 0;
    close_cases_failed = 0;
    close_fall_ns = 0.0;
    rx_current = null;
    rx_beat = 0;
    rx_wait = 0;
    rx_presented = 1'b0;
    rx_accepted = 1'b0;
    rx_paused = 1'b0;
    rx_pause_release = 1'b0;
    rx_background = 1'b0;
    rx_idle = 1'b1;
    rx_has_frame = 1'b0;
    rx_frame_beats = 0;
    rx_keep_ok = 1'b1;
    rx_poisoned = 1'b0;
    rx_first_ns = 0.0;
    last_runt_ns = -1.0e9;
    rx_cycles_without_beat = 1000;
    rx_gap_before = 1000;
    last_commit_ns = -1.0e9;
    rx_commits = 0;
    rx_ready_before = 1'b0;
    first_beat_on_open = "";
    commit_pending = 1'b0;
    commit_length = 0;
    commit_keep_ok = 1'b0;
    commit_unsure = 1'b0;
    commit_item = null;
    label_seed = 1;
    config_bytes = CONFIG_MIN_BYTES;

    // Pins at power-up: both resets asserted, scan idle
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    chip_id = '0;
    fb_valid = 1'b0;
    fb_sync = 1'b0;
    fb_subband = idle_subband;
    fb_data = idle_data;
    tx_axis_tready = 1'b0;
    rx_axis_tdata = '0;
    rx_axis_tkeep = '0;
    rx_axis_tvalid = 1'b0;
    rx_axis_tlast = 1'b0;
  end

  initial begin
    #0;
    forever begin
      #(core_period / 2.0) core_clk = ~core_clk;
    end
  end

  initial begin
    #0;
    #(net_offset);
    forever begin
      net_clk = 1'b1;
      #(NET_PERIOD / 2.0);
      net_clk = 1'b0;
      #(NET_PERIOD / 2.0);
    end
  end

  initial begin
    #0;
    #(watchdog_ns);
    if (!run_over) begin
      fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, watchdog_ns));
      finish_run();
    end
  end

  // Sample generation

  function automatic logic [191:0] random_samples();
    logic [191:0] value;
    for (int i = 0; i < 6; i++) value[32 * i +: 32] = $urandom;

    // Mix in full-scale and tiny values now and then
    if ($urandom_range(7) == 0)
      for (int part = 0; part < 16; part++)
        case ($urandom_range(5))
          0: value[12 * part +: 12] = 12'h800;
          1: value[12 * part +: 12] = 12'h7ff;
          2: value[12 * part +: 12] = 12'hfff;
          3: value[12 * part +: 12] = 12'h001;
          default: ;
        endcase
    return value;
  endfunction

  // Subband at a position of the spectrum, subband 0 always first. Gray order makes consecutive
  // subbands differ in one bit, and paired order does the same for subbands two apart.
  function automatic logic [8:0] ordered_subband(int order, int position);
    int half;
    half = position / 2;
    case (order)
      ORDER_GRAY: return 9'(position ^ (position >> 1));
      ORDER_DESCENDING: return position == 0 ? 9'd0 : 9'(SUBBANDS - position);
      ORDER_PAIRED: return 9'(position % 2 * 256 + (half ^ (half >> 1)));
      default: return 9'(position);
    endcase
  endfunction

  function automatic logic [8:0] pick_subband();
    int total;
    int slots_left;
    int new_left;
    bit repeat_now;
    int distance;
    logic [8:0] value;
    total = stream_full ? SPECTRUM_CYCLES : SUBBANDS;

    if (spectrum_valid == 0) begin
      value = 9'd0;
      next_new_subband = 1;
      run_left = stream_repeat ? 4 : 0;
    end else if (!stream_repeat) begin
      if (next_new_subband < SUBBANDS) begin
        value = ordered_subband(stream_order, next_new_subband);
        next_new_subband++;
      end else if (stream_low_tail)
        value = 9'((total - 1 - spectrum_valid) % 3);
      else
        value = 9'($urandom_range(SUBBANDS - 1));
    end else begin
      // Repeats: runs of one subband, and hits one, two or three sample sets back
      slots_left = total - spectrum_valid;
      new_left = SUBBANDS - next_new_subband;
      if (new_left <= 0) repeat_now = 1'b1;
      else if (run_left > 0) repeat_now = (new_left < slots_left);
      else if (stream_full) repeat_now = ($urandom_range(slots_left - 1) < slots_left - new_left);
      else repeat_now = ($urandom_range(4) == 0);
      if (repeat_now) begin
        if (run_left > 0) begin
          run_left--;
          distance = 1;
        end else
          distance = $urandom_range(9) < 5 ? 1 : ($urandom_range(4) < 3 ? 2 : 3);
        value = recent_subband[distance - 1];
      end else begin
        value = ordered_subband(stream_order, next_new_subband);
        next_new_subband++;
        if (value == 9'd255 || value == 9'd511 || $urandom_range(63) == 0)
          run_left = $urandom_range(6, 2);
      end
    end
    recent_subband[2] = recent_subband[1];
    recent_subband[1] = recent_subband[0];
    recent_subband[0] = value;
    return value;
  endfunction

  function automatic void next_sample();
    logic valid;
    logic sync;
    logic [8:0] subband;
    logic [191:0] data;

    if (stream_start_request) begin
      stream_start_request = 1'b0;
      stream_mode = STREAM_SPECTRA;
      spectrum_cycle = 0;
      syncs_sent = 0;
    end

    // Leave the pins to the scan capture
    if (stream_held) return;

    valid = 1'b0;
    sync = 1'b0;
    subband = 9'($urandom);
    data = random_samples();

    // Pause the spectrum with idle cycles
    if (stream_paused) begin
      fb_valid = 1'b0;
      fb_sync = 1'($urandom);
      fb_subband = subband;
      fb_data = data;
      return;
    end

    case (stream_mode)
      STREAM_OFF: begin
        // No valid sample set, while fb_sync, fb_subband and fb_data change in every cycle as in the
        // invalid cycles of a spectrum
        sync = 1'($urandom);
      end
      STREAM_NOSYNC: begin
        // The first sample set that the block must pass after a core reset is always valid
        valid = ($urandom_range(4) != 0) || (since_release == 4);
        sync = 1'b0;
      end
      default: begin
        if (spectrum_cycle == 0) begin
          stream_phase = stream_next_phase;
          stream_full = stream_next_full;
          stream_repeat = stream_next_repeat;
          stream_period = stream_next_period;
          stream_order = stream_next_order;
          stream_low_tail = stream_next_low_tail;
          spectrum_valid = 0;
          spectrum_slot = (stream_period == 4 && !stream_full) ? SLOT_OF_FOUR_CYCLES : SPECTRUM_CYCLES;
        end

        // With an idle cycle in every four the slot has room for 513 sample sets, so its last
        // valid cycle stays idle
        valid = stream_full || (spectrum_cycle % stream_period != stream_phase && spectrum_valid < SUBBANDS);
        if (valid) begin
          sync = (spectrum_valid == 0);
          subband = pick_subband();
          spectrum_valid++;
          if (sync) syncs_sent++;
        end else
          sync = 1'($urandom);
        spectrum_cycle = (spectrum_cycle + 1) % spectrum_slot;
      end
    endcase

    fb_valid = valid;
    fb_sync = sync;
    fb_subband = subband;
    fb_data = data;
  endfunction

  // Core domain: pass-through check, reset pin, stream

  function automatic void check_passthrough();
    int slot;
    slot = int'((core_cycle - 2) % 4);
    if (bf_data !== history_data[slot] || bf_subband !== history_subband[slot])
      fail($sformatf("bf_data or bf_subband differ from fb_* of cycle %0d", core_cycle - 2));
    if ($realtime < power_up_judge_ns) return;
    if ($isunknown(bf_valid) || $isunknown(bf_sync))
      fail("bf_valid or bf_sync unknown after reset");
    if (core_pin_low) begin
      if (core_cycle - core_fall_cycle >= BF_RESET_CYCLES && (bf_valid !== 1'b0 || bf_sync !== 1'b0))
        fail("bf_valid or bf_sync high while the core logic is in reset");
    end else if (history_strict[slot]) begin
      if (bf_valid !== history_valid[slot] || bf_sync !== history_sync[slot])
        fail($sformatf("bf_valid/bf_sync %b%b, expected %b%b from cycle %0d", bf_valid, bf_sync,
                       history_valid[slot], history_sync[slot], core_cycle - 2));
    end else begin
      if (!(bf_valid === 1'b0 || bf_valid === history_valid[slot]) ||
          !(bf_sync === 1'b0 || bf_sync === history_sync[slot]))
        fail("bf_valid/bf_sync neither 0 nor the input two cycles earlier around a core reset");
    end
  endfunction

  function automatic void core_reset_begins();
    note("core_rst_n asserted");
    scoreboard.core_reset();
    abort_window = 1'b1;
    abort_short_seen = 1'b0;
    if (stream_mode == STREAM_SPECTRA) stream_mode = STREAM_NOSYNC;
    if (rx_frame_beats > 0) rx_poisoned = 1'b1;
  endfunction

  always @(negedge core_clk) if ($realtime > 0.0) begin
    core_cycle++;
    if (passthrough_skip > 0) passthrough_skip--;
    else if (core_cycle >= 4) check_passthrough();

    // Reset pin
    if (core_reset_hold > 0) begin
      if (!core_pin_low) begin
        core_pin_low = 1'b1;
        core_fall_cycle = core_cycle;
        core_fall_ns = $realtime;
        core_reset_begins();
      end
      core_reset_hold--;
    end else if (core_pin_low) begin
      core_pin_low = 1'b0;
      since_release = 0;
      core_release_edge_ns = $realtime + core_period / 2.0;

      // A core reset counts as ended 8 net_clk cycles after the edge that samples the pin high
      if (core_release_edge_ns + REOPEN_CYCLES * NET_PERIOD > reopen_from_ns)
        reopen_from_ns = core_release_edge_ns + REOPEN_CYCLES * NET_PERIOD;
      reopen_edges = 0;
      note("core_rst_n released");
    end else if (since_release < 1000)
      since_release++;
    core_rst_n = !core_pin_low;

    // Next sample set
    next_sample();
    history_valid[core_cycle % 4] = fb_valid;
    history_sync[core_cycle % 4] = fb_sync;
    history_subband[core_cycle % 4] = fb_subband;
    history_data[core_cycle % 4] = fb_data;
    history_strict[core_cycle % 4] = !core_pin_low && since_release >= 4;
    feed_pending = !core_pin_low && since_release >= 4 && !stream_held;

    // Five valid cycles in a row during an offload let frames open gaps, with their content unchanged
    valid_run = fb_valid ? valid_run + 1 : 0;
    if (scoreboard.frames_pending_most() == 0) begin
      if (!abort_window) tx_gaps_allowed = 1'b0;
    end else if (valid_run >= 5 && !tx_gaps_allowed) begin
      tx_gaps_allowed = 1'b1;
      note("five valid cycles in a row during the offload, gaps within frames allowed until it ends");
      if (test_name != "bypass" && test_name != "net_reset_tx")
        fail("bench: five valid cycles in a row during an offload outside the bypass and net_reset_tx runs");
    end
    feed_valid = fb_valid;
    feed_sync = fb_sync;
    feed_subband = fb_subband;
    feed_data = fb_data;
  end

  always @(posedge core_clk) begin
    if (feed_pending) begin
      feed_pending = 1'b0;
      scoreboard.sample(feed_valid, feed_sync, feed_subband, feed_data, $realtime, core_cycle);
    end

    // Offload time: the cycle of the ending sync counts, up to the core edge after the last beat
    if (measure_pending && $realtime > measure_accept_ns && !run_over) begin
      longint cycles;
      measure_pending = 1'b0;
      cycles = core_cycle - measure_sync_cycle + 1;
      offloads_measured++;
      if (figure_enabled) begin
        $display("FIGURE offload_cycles %0d", cycles);
        if (cycles > OFFLOAD_LIMIT)
          fail($sformatf("offload took %0d core_clk cycles, more than %0d", cycles, OFFLOAD_LIMIT));
      end else
        note($sformatf("offload took %0d core_clk cycles, not judged", cycles));
    end
  end

  // Net domain

  function automatic void net_reset_begins();
    note("net_rst_n asserted");
    if ($realtime - last_commit_ns < 300.0 * NET_PERIOD)
      fail("bench: a configuration packet was committed too close to the net reset to be sure of it");
    if (tx_in_frame || scoreboard.frames_pending_most() > 0) tx_skip_allowed = 1'b1;
    if (tx_in_frame) begin
      note($sformatf("transmit frame abandoned after %0d beats", tx_beats));
      scoreboard.frame_dropped();
    end
    tx_in_frame = 1'b0;
    tx_beats = 0;
    tx_hold = 1'b0;
    tx_stall_left = 0;
    tx_prev_valid = 1'b0;
    tx_prev_accepted = 1'b0;
    if (rx_has_frame) note($sformatf("receive frame '%s' abandoned", rx_current.label));
    rx_current = null;
    rx_has_frame = 1'b0;
    rx_paused = 1'b0;
    rx_presented = 1'b0;
    rx_accepted = 1'b0;
    rx_bytes.delete();
    rx_frame_beats = 0;
    rx_keep_ok = 1'b1;
    rx_poisoned = 1'b0;
  endfunction

  function automatic bit choose_ready();
    if (tx_stall_frame >= 0 && tx_frames_total == tx_stall_frame && tx_beats == tx_stall_beat) begin
      tx_hold = 1'b1;
      tx_stall_frame = -1;
      note($sformatf("transmit stalled with %0d beats of frame %0d accepted", tx_beats, tx_frames_total));
    end
    if (tx_hold) return 1'b0;
    if (tx_stall_left > 0) begin
      tx_stall_left--;
      return 1'b0;
    end
    if (tx_stall_rate > 0 && $urandom_range(99) < tx_stall_rate) begin
      tx_stall_left = $urandom_range(tx_stall_max - 1);
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // IPv4 marking and checksum of a sent frame, judged from its own bytes
  // The last beat of a frame cut short by a core reset carries any data, so a header that reaches into
  // it is left to the frame compare.
  function automatic void check_frame_header(byte_array_t got, int length, bit short_frame);
    string which;
    byte_array_t zeroed;
    bit [15:0] header_sum;
    bit [15:0] correct;
    if (short_frame && length - 4 < 54) return;
    tx_headers_checked++;
    which = $sformatf("statistics frame %0d of the run (packet %0d of interval %0d)", tx_frames_total,
                      got[48], get_field(got, 50, 4));

    if (got[15] != STATS_DSCP_ECN)
      fail($sformatf("%s: byte 15 (DSCP, ECN) is %02h, expected %02h (DSCP CS1, ECN 0)", which, got[15],
                     STATS_DSCP_ECN));

    header_sum = ones_sum(got, 14, 20);
    if (header_sum != 16'hffff) begin
      zeroed = got;
      put_field(zeroed, 24, 2, 0);
      correct = ~ones_sum(zeroed, 14, 20);
      fail($sformatf("%s: IPv4 header checksum is %04h, bytes 14 to 33 sum to %04h, not ffff (%04h would be right)",
                     which, 16'(get_field(got, 24, 2)), header_sum, correct));
    end
  endfunction

  function automatic void transmit_frame_end();
    byte_array_t got;
    string message;
    int length;
    bit short_frame;
    length = 4 * tx_beats;
    short_frame = (tx_beats < FRAME_BEATS);
    got = new[length];
    for (int i = 0; i < length; i++) got[i] = tx_bytes[i];

    if (short_frame && abort_window) begin
      if (abort_short_seen) fail("a second short frame after one core reset");
      abort_short_seen = 1'b1;
    end
    check_frame_header(got, length, short_frame);
    message = scoreboard.check_frame(got, length, abort_window, tx_skip_allowed);
    if (message != "")
      fail(message);
    else if (scoreboard.matched_offload < 0)
      note($sformatf("frame of %0d beats ended by the core reset matches packet %0d", tx_beats,
                     scoreboard.matched_packet));
    else begin
      if (tx_skip_allowed)
        note($sformatf("first whole frame after the net reset is packet %0d, %0d frames lost",
                       scoreboard.matched_packet, scoreboard.skipped));
      tx_skip_allowed = 1'b0;
      if (scoreboard.matched_packet == 0 || scoreboard.matched_packet == PACKETS - 1)
        note($sformatf("packet %0d of offload %0d correct", scoreboard.matched_packet, scoreboard.matched_offload));
      if (scoreboard.matched_packet == PACKETS - 1) begin
        measure_pending = 1'b1;
        measure_accept_ns = $realtime + NET_PERIOD / 2.0;
        measure_sync_cycle = scoreboard.matched_sync_cycle;
      end
    end
    if (short_frame) tx_short_frames++;
    tx_frames_total++;
    tx_in_frame = 1'b0;
    tx_beats = 0;
    scoreboard.frame_dropped();
  endfunction

  function automatic void transmit_beat();
    if ($isunknown(tx_axis_tdata) || $isunknown(tx_axis_tkeep))
      fail("unknown bits on tx_axis_tdata or tx_axis_tkeep in an accepted beat");
    if (tx_axis_tkeep !== 4'hf)
      fail($sformatf("tx_axis_tkeep %h on beat %0d", tx_axis_tkeep, tx_beats));
    for (int i = 0; i < 4; i++) tx_bytes[4 * tx_beats + i] = tx_axis_tdata[8 * i +: 8];
    tx_in_frame = 1'b1;
    tx_beats++;
    scoreboard.beat_accepted(tx_beats);
    if (tx_axis_tlast === 1'b1)
      transmit_frame_end();
    else if (tx_beats == FRAME_BEATS) begin
      fail("no tx_axis_tlast on beat 335");
      transmit_frame_end();
    end
  endfunction

  function automatic void transmit_side(bit must_low_valid);
    bit valid_now;
    bit accepted;
    bit ready;
    valid_now = (tx_axis_tvalid === 1'b1);
    accepted = 1'b0;
    ready = 1'b0;
    if (must_low_valid && tx_axis_tvalid !== 1'b0)
      fail("tx_axis_tvalid high although the net reset has closed the port");

    if (!net_pin_low) begin
      // Stream rules
      if (tx_prev_valid && !tx_prev_accepted) begin
        if (!valid_now)
          fail("tx_axis_tvalid withdrawn before its beat was accepted");
        else if (tx_axis_tdata !== tx_prev_data || tx_axis_tkeep !== tx_prev_keep || tx_axis_tlast !== tx_prev_last)
          fail("transmit beat changed before it was accepted");
      end else if (tx_in_frame && !valid_now && !tx_gaps_allowed)
        fail($sformatf("tx_axis_tvalid low within a frame after beat %0d", tx_beats - 1));
      if (valid_now && !tx_in_frame && !tx_prev_valid && abort_window && abort_short_seen)
        fail("frame started after the frame ended by the core reset");

      ready = choose_ready();
      accepted = valid_now && ready;
      if (accepted) transmit_beat();
    end else if (tx_ready_in_net_reset) begin
      // A MAC that keeps tx_axis_tready high through its reset and discards what it takes
      ready = 1'b1;
      accepted = valid_now;
    end
    tx_axis_tready = ready;
    tx_prev_valid = valid_now;
    tx_prev_accepted = accepted;
    tx_prev_data = tx_axis_tdata;
    tx_prev_keep = tx_axis_tkeep;
    tx_prev_last = tx_axis_tlast;
  endfunction

  // Net reset of a watched case: both ports must be closed from edge NET_CLOSE_CYCLES after the fall of
  // net_rst_n to the end of the reset, so no transmit beat may be presented in that time. Called on every
  // falling edge of net_clk, with the pin as it was before this edge drove it. The falling edge that raises
  // the pin again still shows the port as the last edge of the reset left it, and ends the case.
  function automatic void watch_close(bit pin_was_low);
    int edges;
    if (close_case == "" || !(pin_was_low || net_pin_low)) return;
    edges = net_edges_since_fall;
    if (!pin_was_low) begin
      close_fall_ns = $realtime;
      close_fall_valid = (tx_axis_tvalid === 1'b1);
      close_tx_low_from = 0;
      close_rx_low_from = 0;
      close_late_edge = -1;
      close_late_taken = 0;
    end
    if (tx_axis_tvalid !== 1'b0) begin
      close_tx_low_from = edges + 1;
      if (edges >= NET_CLOSE_CYCLES) begin
        if (close_late_edge < 0) begin
          close_late_edge = edges;
          close_late_last = tx_axis_tlast;
          close_late_data = tx_axis_tdata;
        end
        if (tx_axis_tready === 1'b1) close_late_taken++;
      end
    end
    if (rx_axis_tready !== 1'b0) close_rx_low_from = edges + 1;
    if (!net_pin_low) judge_close(edges);
  endfunction

  function automatic void judge_close(int last_edge);
    string tx_text;
    string rx_text;
    string verdict;
    bit bad;
    bad = 1'b0;
    if (close_tx_low_from > last_edge)
      tx_text = $sformatf("tx_axis_tvalid still high after edge %0d, when net_rst_n rose", last_edge);
    else
      tx_text = $sformatf("tx_axis_tvalid low from edge %0d", close_tx_low_from);
    if (close_rx_low_from > last_edge)
      rx_text = $sformatf("rx_axis_tready still high after edge %0d, when net_rst_n rose", last_edge);
    else
      rx_text = $sformatf("rx_axis_tready low from edge %0d", close_rx_low_from);
    if (close_late_edge >= 0) begin
      bad = 1'b1;
      fail($sformatf("net reset %s: tx_axis_tvalid high after edge %0d from the fall of net_rst_n, %0d at most allowed, presenting a beat with tx_axis_tlast %b and tx_axis_tdata %h%s; %s",
                     close_case, close_late_edge, NET_CLOSE_CYCLES, close_late_last, close_late_data,
                     close_late_taken > 0 ? $sformatf(", %0d taken during the reset", close_late_taken) : "",
                     tx_text));
    end
    if (close_rx_low_from > NET_CLOSE_CYCLES) begin
      bad = 1'b1;
      fail($sformatf("net reset %s: rx_axis_tready high after edge %0d from the fall of net_rst_n, %0d at most allowed; %s",
                     close_case, close_rx_low_from - 1, NET_CLOSE_CYCLES, rx_text));
    end
    verdict = bad ? "FAIL" : "pass";
    close_results.push_back($sformatf("%s %s: tx_axis_tvalid %b at the fall, %s, %s", verdict, close_case,
                                      close_fall_valid, tx_text, rx_text));
    note($sformatf("net reset %s judged: %s, %s", close_case, tx_text, rx_text));
    close_cases_judged++;
    if (bad) close_cases_failed++;
    close_case = "";
  endfunction

  function automatic sst_rx_frame background_frame();
    sst_rx_frame item;
    byte_array_t bytes;
    int length;
    if ($urandom_range(9) == 0) length = $urandom_range(4, 1);
    else length = $urandom_range(1600, 17);
    bytes = new[length];
    foreach (bytes[i]) bytes[i] = 8'($urandom);
    item = new(bytes, "background", 0);
    item.gap = $urandom_range(3) == 0 ? $urandom_range(20) : 0;
    item.stutter = ($urandom_range(3) == 0);
    return item;
  endfunction

  function automatic void receive_side();
    bit ready;
    ready = (rx_axis_tready === 1'b1);

    // Advance past the beat taken at the last edge
    if (rx_accepted) begin
      rx_beat++;
      if (rx_beat == rx_current.beats()) begin
        rx_current = null;
        rx_has_frame = 1'b0;
      end else if (rx_beat == rx_current.gap_beat)
        rx_wait = rx_current.gap_cycles;
    end
    rx_accepted = 1'b0;

    // Pick the next frame
    if (!rx_has_frame && !net_pin_low) begin
      if (rx_queue.size() == 0 && rx_background) rx_queue.push_back(background_frame());
      if (rx_queue.size() > 0) begin
        rx_current = rx_queue.pop_front();
        rx_has_frame = 1'b1;
        rx_beat = 0;
        rx_wait = rx_current.gap;
        rx_paused = 1'b0;
        rx_pause_release = 1'b0;
      end
    end

    // Present a beat, holding one that was not taken
    rx_axis_tvalid = 1'b0;
    rx_axis_tdata = $urandom;
    rx_axis_tkeep = 4'($urandom);
    rx_axis_tlast = 1'($urandom);
    if (rx_has_frame && !net_pin_low) begin
      if (rx_presented) begin
        rx_axis_tvalid = 1'b1;
      end else if (rx_wait > 0) begin
        rx_wait--;
      end else if (rx_beat == rx_current.pause_beat && !rx_pause_release) begin
        rx_paused = 1'b1;
      end else if (!(rx_current.stutter && rx_beat > 0 && $urandom_range(5) == 0)) begin
        rx_axis_tvalid = 1'b1;
      end
      if (rx_axis_tvalid) begin
        rx_axis_tdata = rx_current.word(rx_beat);
        rx_axis_tkeep = rx_current.keep(rx_beat);
        rx_axis_tlast = (rx_beat == rx_current.beats() - 1);
        rx_paused = 1'b0;
      end
    end
    rx_accepted = rx_axis_tvalid && ready;
    rx_presented = rx_axis_tvalid && !ready;
    if (rx_accepted) begin
      if (rx_frame_beats == 0) rx_gap_before = rx_cycles_without_beat;
      receive_beat();
      rx_cycles_without_beat = 0;
    end else if (rx_cycles_without_beat < 1000)
      rx_cycles_without_beat++;
    rx_idle = !rx_has_frame && rx_queue.size() == 0 && !commit_pending;
  endfunction

  function automatic void receive_beat();
    if (rx_frame_beats == 0) rx_first_ns = $realtime;
    if (rx_beat == 0 && !rx_ready_before) begin
      first_beat_on_open = rx_current.label;
      note($sformatf("first beat of '%s' taken in the first cycle of rx_axis_tready", rx_current.label));
    end
    if (core_pin_low) rx_poisoned = 1'b1;
    for (int i = 0; i < 4; i++)
      if (rx_axis_tkeep[i]) rx_bytes.push_back(rx_axis_tdata[8 * i +: 8]);
    if (!rx_axis_tlast && rx_axis_tkeep != 4'hf) rx_keep_ok = 1'b0;
    rx_frame_beats++;
    if (!rx_axis_tlast) return;

    // Whole frame taken
    if (rx_frame_beats < 4) last_runt_ns = $realtime;
    if (rx_poisoned) begin
      note($sformatf("receive frame '%s' crossed a core reset and is not offered to the model", rx_current.label));
      if (rx_current.expect_commit == 1) fail("bench: a frame that must commit crossed a core reset");
    end else begin
      commit_pending = 1'b1;
      commit_frame = new[rx_bytes.size()];
      foreach (commit_frame[i]) commit_frame[i] = rx_bytes[i];
      commit_length = rx_bytes.size();
      commit_keep_ok = rx_keep_ok;

      // Only short frames fill the FIFO, and a frame after 32 cycles without beats is always stored
      commit_unsure = rx_gap_before < STORED_GAP_CYCLES && rx_first_ns - last_runt_ns < 64.0 * NET_PERIOD
                      && rx_frame_beats >= 4;
      commit_item = rx_current;
    end
    rx_bytes.delete();
    rx_frame_beats = 0;
    rx_keep_ok = 1'b1;
    rx_poisoned = 1'b0;
  endfunction

  always @(negedge net_clk) begin : net_negedge
    bit closed_net;
    bit must_high;
    bit pin_was_low;
    if ($realtime == 0.0) disable net_negedge;
    net_cycle++;

    // Reset pin
    pin_was_low = net_pin_low;
    if (net_reset_hold > 0) begin
      if (!net_pin_low) begin
        net_pin_low = 1'b1;
        net_edges_since_fall = 0;
        net_reset_begins();
      end
      net_reset_hold--;
    end else if (net_pin_low) begin
      net_pin_low = 1'b0;
      net_release_edge_ns = $realtime + NET_PERIOD / 2.0;
      if (net_release_edge_ns > reopen_from_ns) reopen_from_ns = net_release_edge_ns;
      reopen_edges = 0;
      note("net_rst_n released");
    end
    net_rst_n = !net_pin_low;

    // Port bounds of the resets
    if ($realtime >= power_up_judge_ns) net_judged = 1'b1;
    closed_net = net_pin_low && net_edges_since_fall >= NET_CLOSE_CYCLES && net_judged;
    if (core_pin_low && $realtime >= core_fall_ns + CORE_CLOSE_NS && net_judged) core_closed = 1'b1;
    else if (!core_pin_low && $realtime > core_release_edge_ns) core_closed = 1'b0;
    must_high = !net_pin_low && !core_pin_low && reopen_edges >= REOPEN_CYCLES;
    if (net_judged) begin
      if ($isunknown(rx_axis_tready)) fail("rx_axis_tready unknown after reset");
      if ($isunknown(tx_axis_tvalid)) fail("tx_axis_tvalid unknown after reset");
      if ($isunknown(tx_axis_tlast)) fail("tx_axis_tlast unknown after reset");
      if (tx_axis_tvalid === 1'b0 && tx_axis_tlast !== 1'b0) fail("tx_axis_tlast high while tx_axis_tvalid is low");
    end
    if ((closed_net || core_closed) && rx_axis_tready !== 1'b0)
      fail("rx_axis_tready high although a reset has closed the port");
    if (must_high && rx_axis_tready !== 1'b1)
      fail("rx_axis_tready low although neither reset is active");

    transmit_side(closed_net);
    watch_close(pin_was_low);

    // The frame cut short by a core reset must come before the port opens again
    if (abort_window && must_high && !tx_in_frame && !tx_prev_valid) begin
      abort_window = 1'b0;
      scoreboard.end_abort_window();
    end

    receive_side();
    rx_ready_before = (rx_axis_tready === 1'b1);
  end

  always @(posedge net_clk) begin
    if (net_pin_low && net_edges_since_fall < 1000) net_edges_since_fall++;
    if (!core_pin_low && !net_pin_low && $realtime > reopen_from_ns && reopen_edges < 1000) reopen_edges++;

    // Offer a whole received frame to the model at the edge that took its last beat
    if (commit_pending) begin
      int committed;
      int candidates;
      string reason;
      commit_pending = 1'b0;
      candidates = scoreboard.candidates.size();
      reason = scoreboard.reject_reason(commit_frame, commit_length, commit_keep_ok);
      committed = scoreboard.receive_frame(commit_frame, commit_length, commit_keep_ok, commit_unsure, $realtime);
      if (committed > 0) begin
        rx_commits++;
        last_commit_ns = $realtime;
        if (commit_unsure) note($sformatf("configuration '%s' committed, or dropped at a full FIFO", commit_item.label));
        else note($sformatf("configuration '%s' committed", commit_item.label));
      end else if (commit_item.label != "background" && commit_item.label != "beamlet" && commit_item.label != "runt")
        note($sformatf("frame '%s' dropped (%s)", commit_item.label, reason));
      if (commit_item.expect_commit == 1 && committed != candidates)
        fail($sformatf("bench: '%s' should commit but the model rejects it (%s)", commit_item.label, reason));
      if (commit_item.expect_commit == 0 && committed != 0)
        fail($sformatf("bench: '%s' should be dropped but the model commits it", commit_item.label));
    end
  end

  // Scenario tasks

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic net_cycles(int count);
    repeat (count) @(posedge net_clk);
  endtask

  function automatic sst_config_t make_config(bit [3:0] lanes, bit [15:0] station);
    sst_config_t fields;
    fields = reset_config(chip);
    fields.interval_length = 18'd16;
    fields.lane_enable = lanes;
    fields.ttl = 8'h20 + station[7:0];
    fields.station_id = station;
    fields.dst_mac = {24'h02_1a_2b, 8'h00, station};
    fields.own_mac = target_mac;
    fields.dst_ip = {16'h0a53, station};
    fields.own_ip = target_ip;
    fields.src_port = 16'h4000 ^ station;
    fields.dst_port = 16'h6000 ^ station;
    return fields;
  endfunction

  function automatic sst_rx_frame config_to(sst_config_t fields, bit [47:0] mac, bit [31:0] ip,
                                            string label, int expectation);
    sst_rx_frame item;
    byte_array_t frame;
    label_seed++;

    // A dynamic array handed from a call straight into new() arrives empty in Verilator 5.046
    frame = config_frame(fields, mac, ip, 32'(fields.interval_length), label_seed);

    // Pad past byte 77 when the run asks for longer packets
    if (config_bytes > CONFIG_MIN_BYTES) begin
      frame = new[config_bytes](frame);
      for (int i = CONFIG_MIN_BYTES; i < config_bytes; i++) frame[i] = 8'($urandom);
    end
    item = new(frame, label, expectation);
    return item;
  endfunction

  function automatic sst_rx_frame config_item(sst_config_t fields, string label, int expectation);
    return config_to(fields, target_mac, target_ip, label, expectation);
  endfunction

  // Configuration packet with one fault that must get it dropped
  function automatic sst_rx_frame faulty_item(sst_config_t fields, string fault);
    byte_array_t frame;
    sst_rx_frame item;
    int unsigned interval_field;
    bit [47:0] other_mac;
    bit [31:0] other_ip;
    other_mac = {40'h02_53_53_54_00, 3'b000, chip + 5'd1};
    other_ip = {24'h0a_53_54, 8'd32 + {3'b000, chip + 5'd1}};
    interval_field = 32'(fields.interval_length);
    if (fault == "interval 15") interval_field = 15;
    if (fault == "interval 171876") interval_field = 171876;
    if (fault == "interval 0x1000010") interval_field = 32'h0100_0010;
    label_seed++;
    frame = config_frame(fields, target_mac, target_ip, interval_field, label_seed);

    if (fault == "wrong mac") put_field(frame, 0, 6, other_mac);
    if (fault == "wrong ip") begin
      put_field(frame, 30, 4, other_ip);
      fix_checksum(frame);
    end
    if (fault == "other chip") begin
      put_field(frame, 0, 6, other_mac);
      put_field(frame, 30, 4, other_ip);
      fix_checksum(frame);
    end
    if (fault == "wrong port") put_field(frame, 36, 2, 16'h5354);
    if (fault == "bad checksum") frame[25] = frame[25] ^ 8'h01;
    if (fault == "77 bytes") frame = new[77](frame);
    if (fault == "wrong marker") frame[42] = 8'h44;
    if (fault == "wrong version") frame[43] = 8'h02;
    if (fault == "ethertype") put_field(frame, 12, 2, 16'h86dd);
    if (fault == "ihl") begin
      frame[14] = 8'h46;
      fix_checksum(frame);
    end
    if (fault == "protocol") begin
      frame[23] = 8'd6;
      fix_checksum(frame);
    end
    if (fault == "truncated") frame = new[40](frame);
    item = new(frame, fault, 0);
    if (fault == "tkeep") item.bad_keep_beat = 7;
    return item;
  endfunction

  // Beamlet frame, either addressed elsewhere or to the block's own address on another port
  function automatic sst_rx_frame beamlet_item(int length, bit to_own);
    byte_array_t frame;
    sst_rx_frame item;
    frame = new[length];
    foreach (frame[i]) frame[i] = 8'($urandom);
    if (to_own && length >= 42) begin
      put_field(frame, 0, 6, target_mac);
      put_field(frame, 12, 2, 16'h0800);
      frame[14] = 8'h45;
      frame[23] = 8'd17;
      put_field(frame, 30, 4, target_ip);
      put_field(frame, 36, 2, 16'h1234);
      fix_checksum(frame);
    end
    item = new(frame, "beamlet", 0);
    return item;
  endfunction

  // Frame whose first word is junk and whose rest is a configuration packet to the block. It pauses after
  // its first word for long enough that the FIFO has drained when the packet part arrives, so only a
  // block that forgets the drop of the first word can take the packet part as a frame of its own.
  function automatic sst_rx_frame split_item(sst_config_t fields, string label);
    byte_array_t frame;
    byte_array_t image;
    sst_rx_frame item;
    label_seed++;
    image = config_frame(fields, target_mac, target_ip, 32'(fields.interval_length), label_seed);
    frame = new[8 + image.size()];
    foreach (frame[i]) frame[i] = (i < 8) ? 8'($urandom) : image[i - 8];

    // Start with a group address, which is never the block's own
    frame[0] = 8'h01;
    item = new(frame, label, 0);
    item.gap_beat = 2;
    item.gap_cycles = 40;
    return item;
  endfunction

  function automatic sst_rx_frame three_beat_item();
    byte_array_t frame;
    sst_rx_frame item;
    frame = new[$urandom_range(12, 9)];
    foreach (frame[i]) frame[i] = 8'($urandom);
    item = new(frame, "runt", 0);
    return item;
  endfunction

  // A configuration packet cut after byte 11 into a three-beat frame and a second frame that carries bytes 8
  // on. A block that kept the first word of the short frame and lost its second word alone would read the
  // first word and the second frame as one whole packet, which moves the address.
  function automatic int send_cut_packet(sst_config_t fields);
    byte_array_t image;
    byte_array_t head;
    byte_array_t tail;
    sst_rx_frame item;
    label_seed++;
    image = config_frame(fields, target_mac, target_ip, 32'(fields.interval_length), label_seed);
    head = new[12];
    foreach (head[i]) head[i] = image[i];
    tail = new[image.size() - 8];
    foreach (tail[i]) tail[i] = image[i + 8];
    item = new(head, "runt", 0);
    send(item);
    item = new(tail, "tail of a cut packet", 0);
    item.gap = 2;
    send(item);
    return (head.size() + 3) / 4 + item.gap + item.beats();
  endfunction

  function automatic sst_rx_frame runt_item();
    byte_array_t frame;
    sst_rx_frame item;
    frame = new[$urandom_range(4, 1)];
    foreach (frame[i]) frame[i] = 8'($urandom);
    item = new(frame, "runt", 0);
    return item;
  endfunction

  function automatic void send(sst_rx_frame item);
    rx_queue.push_back(item);
  endfunction

  task automatic wait_rx_idle();
    int limit;
    limit = 200000;
    @(posedge net_clk);
    @(posedge net_clk);
    while (!rx_idle && limit > 0) begin
      @(posedge net_clk);
      limit--;
    end
    if (limit == 0) fail("receive frames not taken");
    net_cycles(2);
  endtask

  task automatic wait_port_open();
    int limit;
    limit = 2000;
    while ((rx_axis_tready !== 1'b1 || net_pin_low || core_pin_low) && limit > 0) begin
      @(posedge net_clk);
      limit--;
    end
    if (limit == 0) fail("rx_axis_tready never rose after the reset");
  endtask

  task automatic configure(sst_config_t fields, string label);
    int commits_before;
    commits_before = rx_commits;
    send(config_item(fields, label, 1));
    wait_rx_idle();
    if (rx_commits == commits_before) fail($sformatf("bench: configuration '%s' was not committed", label));
    target_mac = fields.own_mac;
    target_ip = fields.own_ip;

    // Keep the next sync out of the commit window
    core_cycles(COMMIT_WINDOW_CYCLES + 6);
  endtask

  function automatic void default_address();
    sst_config_t fields;
    fields = reset_config(chip);
    target_mac = fields.own_mac;
    target_ip = fields.own_ip;
  endfunction

  task automatic core_reset(int cycles);
    core_reset_hold = cycles;
    @(negedge core_clk);
    while (core_reset_hold > 0) @(negedge core_clk);
    default_address();
  endtask

  function automatic int interval_sync(int interval);
    return 16 * interval + 1;
  endfunction

  task automatic start_spectra(int phase);
    stream_next_phase = phase;
    stream_start_request = 1'b1;
    while (syncs_sent < 1 || stream_start_request) @(posedge core_clk);
    note($sformatf("spectra start, idle slot at position %0d", phase));
  endtask

  // Returns one edge after the given sync, once the model has seen it
  task automatic wait_sync(int count);
    int limit;
    limit = (count + 4) * SLOT_OF_FOUR_CYCLES;
    while (syncs_sent < count && limit > 0) begin
      @(posedge core_clk);
      limit--;
    end
    if (limit == 0) fail($sformatf("bench: sync %0d never came", count));
    core_cycles(2);
  endtask

  // Wait until no candidate expects a frame, or until the time is up and at least one expects none
  task automatic wait_frames_done(int limit);
    while (scoreboard.frames_pending_most() > 0 && limit > 0) begin
      @(posedge core_clk);
      limit--;
    end
    core_cycles(2);
    if (scoreboard.frames_pending() > 0)
      fail($sformatf("offload incomplete: %0d frames still expected", scoreboard.frames_pending()));
    else
      note("every expected frame received");
  endtask

  function automatic int stall_target(int frame_offset);
    return tx_frames_total + frame_offset;
  endfunction

  task automatic stall_at(int frame_offset, int beat);
    tx_stall_frame = stall_target(frame_offset);
    tx_stall_beat = beat;
  endtask

  task automatic wait_stalled(int limit);
    while (!tx_hold && limit > 0) begin
      @(posedge core_clk);
      limit--;
    end
    if (limit == 0) fail("transmit never reached the planned stall");
  endtask

  // Switch the clock roots only while core_clk, net_clk and scan_clk are all low, so that no root
  // sees a cut pulse
  task automatic set_test_mode(bit value);
    @(negedge net_clk);
    while (core_clk !== 1'b0) @(negedge net_clk);
    test_mode = value;
  endtask

  task automatic scan_cycle(bit valid, logic [8:0] subband, logic [191:0] data);
    fb_valid = valid;
    fb_sync = 1'b0;
    fb_subband = subband;
    fb_data = data;
    #(SCAN_PERIOD / 2.0) scan_clk = 1'b1;
    #(SCAN_PERIOD / 2.0) scan_clk = 1'b0;
  endtask

  // Capture on scan_clk with scan_en low, so that every lane takes valid sample sets while test_mode is
  // high and none of them may reach a memory. Each one is repeated with the sign of Re XY against the
  // stored sum, so a word that did get written would carry that sum across zero and flip its top bits.
  task automatic capture_in_test_mode(int repeats);
    sst_model model;
    logic [8:0] targets [3];
    logic [191:0] data;
    int index;
    targets = '{9'h0aa, 9'h155, 9'h1fe};
    model = scoreboard.primary();
    if (scoreboard.frames_pending_most() > 0 || !rx_idle || tx_in_frame)
      fail("bench: scan capture needs quiet transmit and receive streams");

    // Empty the lane pipelines
    stream_paused = 1'b1;
    core_cycles(8);
    stream_held = 1'b1;
    passthrough_skip = 1 << 30;
    set_test_mode(1'b1);
    note($sformatf("test_mode high, %0d sample sets on scan_clk", repeats * 3));

    // Present the sample sets
    foreach (targets[k]) begin
      for (int lane = 0; lane < LANES; lane++) begin
        index = (lane * 2 + (model.bank ? 1 : 0)) * SUBBANDS + int'(targets[k]);
        data[48 * lane +: 24] = 24'h7ff7ff;
        data[48 * lane + 24 +: 24] = model.acc[index * 4 + 2] < 0 ? 24'h7ff7ff : 24'h800800;
      end
      repeat (repeats) scan_cycle(1'b1, targets[k], data);
    end

    // Flush the pipelines and return to core_clk
    repeat (6) scan_cycle(1'b0, idle_subband, idle_data);
    set_test_mode(1'b0);
    passthrough_skip = 4;
    stream_held = 1'b0;
    core_cycles(6);
    stream_paused = 1'b0;
    note("test_mode low, spectrum resumes");
  endtask

  task automatic begin_run(bit [4:0] chip_value, int core_hold, int net_hold, int stream);
    chip = chip_value;
    chip_id = chip_value;
    scoreboard = new(chip_value, core_period);
    default_address();
    stream_mode = stream;
    core_reset_hold = core_hold;
    net_reset_hold = net_hold;
    note($sformatf("run %s, seed %0d, chip_id %0d, core_clk %0.2f ns", test_name, seed, chip_value, core_period));
    wait_port_open();
    core_cycles(4);
  endtask

  task automatic finish_run();
    run_over = 1'b1;
    if (!rx_idle) note("receive frames still queued at the end");
    if (tx_in_frame) fail($sformatf("transmit frame open at the end after %0d beats", tx_beats));
    if (!scoreboard.settle())
      fail($sformatf("%0d expected frames never sent: %s", scoreboard.frames_pending(), scoreboard.primary().describe()));
    note($sformatf("%0d frames checked, %0d short, %0d configurations committed",
                   tx_frames_total, tx_short_frames, rx_commits));
    note($sformatf("%0d frame headers checked for DSCP CS1 and the IPv4 checksum", tx_headers_checked));
    foreach (scoreboard.candidates[i]) note({"model history left: ", scoreboard.candidates[i].name});
    $display("simulated time %0.1f us in run %s", $realtime / 1000.0, test_name);
    if (error_count == 0) $display("BENCH PASS");
    else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Runs

  task automatic run_workload();
    begin_run(5'd3, 30, 40, STREAM_NOSYNC);
    configure(make_config(4'hf, 16'h0301), "all lanes");
    figure_enabled = 1'b1;
    start_spectra(2);
    wait_sync(interval_sync(1));
    note("interval 0 ended, offload running");
    wait_frames_done(9000);
  endtask

  task automatic run_idle();
    begin_run(5'd7, 30, 40, STREAM_OFF);
    configure(make_config(4'hf, 16'h0701), "all lanes");
    note("idle for 2500 cycles, fb_valid low while fb_sync, fb_subband and fb_data change in every cycle");
    core_cycles(2500);
  endtask

  task automatic run_config();
    sst_config_t bad;
    sst_config_t fields;
    sst_rx_frame item;
    bit [47:0] first_mac;
    bit [31:0] first_ip;
    int commits_before;
    string faults[$];
    byte_array_t marked;
    begin_run(5'd12, 30, 40, STREAM_NOSYNC);
    first_mac = target_mac;
    first_ip = target_ip;

    // Every packet that must be dropped moves the address, so a wrong acceptance shows in the offload
    bad = make_config(4'hf, 16'h0bad);
    bad.own_mac = 48'h02_53_53_54_07_0c;
    bad.own_ip = 32'h0a_53_57_2c;
    send(faulty_item(bad, "wrong mac"));
    send(faulty_item(bad, "wrong ip"));
    send(faulty_item(bad, "other chip"));

    // New address, then a packet to it straight away
    fields = make_config(4'h5, 16'h0c01);
    fields.own_mac = 48'h02_53_53_54_01_0c;
    fields.own_ip = 32'h0a_53_55_2c;

    // Mark this one as the statistics frames are. Byte 15 is not checked, so it must still be taken.
    item = config_item(fields, "new address, DSCP CS1", 1);
    marked = item.data;
    marked[15] = STATS_DSCP_ECN;
    fix_checksum(marked);
    item.data = marked;
    send(item);
    target_mac = fields.own_mac;
    target_ip = fields.own_ip;
    send(config_item(make_config(4'h3, 16'h0c02), "to the new address", 1));
    send(config_to(bad, first_mac, first_ip, "to the old address", 0));

    faults.push_back("wrong port");
    faults.push_back("bad checksum");
    faults.push_back("77 bytes");
    faults.push_back("wrong marker");
    faults.push_back("wrong version");
    faults.push_back("interval 15");
    faults.push_back("interval 171876");
    faults.push_back("interval 0x1000010");
    faults.push_back("ethertype");
    faults.push_back("ihl");
    faults.push_back("protocol");
    faults.push_back("tkeep");
    faults.push_back("truncated");
    foreach (faults[i]) send(faulty_item(bad, faults[i]));

    // Several commits before one start, the last one padded past byte 77
    send(config_item(make_config(4'hb, 16'h0c03), "first of two", 1));
    item = config_item(make_config(4'hf, 16'h0c04), "second of two, 101 bytes", 1);
    item.data = new[101](item.data);
    for (int i = 78; i < 101; i++) item.data[i] = 8'($urandom);
    item.length = 101;
    send(item);
    wait_rx_idle();
    core_cycles(100);

    // One more packet inside the commit window of the first sync
    commits_before = rx_commits;
    send(config_item(make_config(4'hf, 16'h0c05), "inside the commit window", 1));
    wait_rx_idle();
    if (rx_commits == commits_before) fail("bench: window packet not committed");
    core_cycles($urandom_range(50));
    figure_enabled = 1'b1;
    start_spectra(1);

    // Enter test mode in mid-interval, which must leave the sums alone
    wait_sync(5);
    capture_in_test_mode(8);

    // Commit the longest interval with every lane on, so that a 16-spectrum interval 1 would end in an offload
    fields = make_config(4'hf, 16'h0c06);
    fields.interval_length = 18'd171875;
    configure(fields, "interval 171875");
    wait_sync(interval_sync(1));
    note("interval 0 ended, offload running");
    wait_frames_done(9000);

    // Run past the 16th spectrum of interval 1, which must send nothing
    wait_sync(interval_sync(2) + 2);
    note("interval 1 still running after 16 spectra");
  endtask

  task automatic run_lanes();
    begin_run(5'd5, 30, 40, STREAM_NOSYNC);

    // Every packet is longer than 78 bytes, and the packet lengths end in different words
    config_bytes = 1514;
    configure(make_config(4'h0, 16'h0500), "no lanes, 1514 bytes");
    figure_enabled = 1'b1;
    start_spectra(1);
    wait_sync(4);
    config_bytes = 81;
    send(config_item(make_config(4'h3, 16'h0511), "lanes 0 and 1, 81 bytes", 1));
    wait_sync(interval_sync(1));
    note("interval 0 ended with no lane, nothing may be sent");
    wait_sync(interval_sync(1) + 4);
    config_bytes = 96;
    send(config_item(make_config(4'hc, 16'h0522), "lanes 2 and 3, 96 bytes", 1));
    wait_sync(interval_sync(2));
    note("interval 1 ended, lanes 0 and 1 stop while they are drained");
    core_cycles(2000);
    config_bytes = 157;
    send(config_item(make_config(4'hf, 16'h0533), "new header during the offload, 157 bytes", 1));
    wait_sync(interval_sync(3));
    note("interval 2 ended, its offload sends zeros for lanes 0 and 1");

    // An offload of all lanes straight after one without lane 0
    wait_sync(interval_sync(4));
    note("interval 3 ended");
    wait_frames_done(9000);
  endtask

  task automatic run_bypass();
    int limit;
    begin_run(5'd9, 30, 40, STREAM_NOSYNC);
    configure(make_config(4'hf, 16'h0901), "all lanes");

    // Repeated subbands, every cycle valid in the first spectrum and in every other one. The order of new
    // subbands changes every two spectra, so hits one and two sample sets back meet subbands that differ
    // in one bit, in the first spectrum and after it.
    stream_next_full = 1'b1;
    stream_next_repeat = 1'b1;
    stream_next_order = ORDER_GRAY;
    start_spectra(3);
    for (int spectrum = 1; spectrum < 16; spectrum++) begin
      stream_next_full = spectrum[0];
      stream_next_order = spectrum / 2 % 4;
      wait_sync(spectrum + 1);
    end

    // A whole spectrum without an idle slot at the start of the offload
    stream_next_full = 1'b1;
    stream_next_repeat = 1'b0;
    stream_next_order = ORDER_ASCENDING;
    wait_sync(interval_sync(1));
    note("interval 0 ended, this spectrum is valid in every cycle");
    stream_next_full = 1'b0;
    wait_sync(interval_sync(1) + 1);
    note("idle slots again");
    wait_frames_done(9000);

    // Interval 1 ends with a spectrum valid in every cycle whose last sample sets add to subbands 2, 1
    // and 0. The next idle cycle comes three cycles after the ending sync, so the drain reads subband 0
    // as early as it may.
    wait_sync(interval_sync(2) - 2);
    stream_next_full = 1'b1;
    stream_next_order = ORDER_DESCENDING;
    stream_next_low_tail = 1'b1;
    wait_sync(interval_sync(2) - 1);
    stream_next_full = 1'b0;
    stream_next_order = ORDER_ASCENDING;
    stream_next_low_tail = 1'b0;
    stream_next_phase = 3;
    wait_sync(interval_sync(2));
    note("interval 1 ended right after writes to subbands 2, 1 and 0");

    // A spectrum valid in every cycle starves the frame in flight, and a core reset falls into its gap
    while (tx_frames_total < 4) @(posedge net_clk);
    stream_next_full = 1'b1;
    limit = 4 * SPECTRUM_CYCLES;
    while (!(tx_in_frame && tx_axis_tvalid === 1'b0) && limit > 0) begin
      @(posedge net_clk);
      limit--;
    end
    if (limit == 0) fail("bench: the frame in flight never waited for data");
    note($sformatf("frame waits for data after %0d beats, core reset", tx_beats));
    core_reset(CORE_RESET_CYCLES);
    wait_port_open();
    core_cycles(100);
  endtask

  task automatic run_stalls();
    begin_run(5'd17, 30, 40, STREAM_NOSYNC);
    configure(make_config(4'hf, 16'h1101), "all lanes");
    tx_stall_rate = 8;
    tx_stall_max = 4;
    start_spectra(3);
    wait_sync(8);
    send(config_item(make_config(4'h7, 16'h1102), "lane 3 off", 1));
    wait_sync(interval_sync(1));
    note("interval 0 ended, offload running with short stalls");
    stall_at(PACKETS - 1, 40);
    wait_sync(interval_sync(1) + 8);
    send(config_item(make_config(4'hf, 16'h1103), "lane 3 on again", 1));
    wait_stalled(9000);
    wait_sync(interval_sync(2));
    if (!tx_hold) fail("the stall ended before interval 1 ended");
    if (scoreboard.primary().lost_intervals != 1) fail("bench: the model did not take interval 1 as lost");
    note("interval 1 ended during the stall and is lost");
    core_cycles(300);
    tx_hold = 1'b0;
    wait_frames_done(3000);
    wait_sync(interval_sync(3));
    note("interval 2 ended");
    wait_frames_done(12000);
  endtask

  task automatic run_overrun();
    begin_run(5'd20, 30, 40, STREAM_NOSYNC);
    configure(make_config(4'hf, 16'h1401), "all lanes");
    tx_stall_rate = 15;
    tx_stall_max = 3;
    start_spectra(0);
    wait_sync(interval_sync(1));
    note("interval 0 ended, offload running with short stalls");
    stall_at(8, 200);
    wait_sync(interval_sync(1) + 4);
    send(config_item(make_config(4'hd, 16'h1402), "new header", 1));
    wait_stalled(9000);
    wait_sync(interval_sync(2));
    if (!tx_hold) fail("the stall ended before interval 1 ended");
    if (scoreboard.primary().lost_intervals != 1) fail("bench: the model did not take interval 1 as lost");
    note("interval 1 ended during the stall and is lost");
    core_cycles(500);
    tx_hold = 1'b0;
    wait_frames_done(14000);
    wait_sync(interval_sync(3));
    note("interval 2 ended");

    // Interval 3 ends with 36 beats of packet 31 to go, where either outcome is allowed
    stall_at(PACKETS - 1, FRAME_BEATS - 36);
    wait_stalled(12000);
    wait_sync(interval_sync(4));
    if (!tx_hold) fail("the stall ended before interval 3 ended");
    note($sformatf("interval 3 ended with 36 beats of packet 31 to go, %0d model histories kept",
                   scoreboard.candidates.size()));
    core_cycles(300);
    tx_hold = 1'b0;

    // Either interval 3 or interval 4 is sent next, which settles the outcome
    wait_sync(interval_sync(5));
    note("interval 4 ended");
    wait_frames_done(14000);
  endtask

  task automatic run_phases();
    begin_run(5'd23, 30, 40, STREAM_NOSYNC);
    configure(make_config(4'hf, 16'h1701), "all lanes");
    figure_enabled = 1'b1;
    start_spectra(4);

    // The offload of interval k runs beside interval k+1, which takes idle position 4 - k.
    // Stepping the position down keeps at most four valid cycles in a row across each change.
    for (int interval = 0; interval < 5; interval++) begin
      wait_sync(interval_sync(interval + 1) - 1);
      stream_next_phase = 4 - interval;
      wait_sync(interval_sync(interval + 1));
      note($sformatf("interval %0d ended, idle slot now at position %0d", interval, 4 - interval));
    end

    // Two more offloads beside an idle cycle in every four, which falls an odd and then an even number
    // of cycles after the sync. Their times are not judged, because the limit is stated for one in five.
    wait_sync(interval_sync(6) - 1);
    stream_next_period = 4;
    stream_next_phase = 0;
    wait_sync(interval_sync(6));
    figure_enabled = 1'b0;
    note("interval 5 ended, idle cycle now in every four, three cycles after the sync");
    wait_sync(interval_sync(7) - 1);
    stream_next_phase = 2;
    wait_sync(interval_sync(7));
    note("interval 6 ended, idle cycle now in every four, two cycles after the sync");
    wait_frames_done(12000);
  endtask

  task automatic run_rx_traffic();
    sst_config_t fields;
    sst_rx_frame item;
    int elapsed;
    begin_run(5'd30, 30, 40, STREAM_NOSYNC);

    // Beamlet frames at full rate, then a packet that moves the address
    send(beamlet_item(FRAME_BYTES, 1'b1));
    send(beamlet_item(FRAME_BYTES, 1'b0));
    for (int i = 0; i < 4; i++) send(beamlet_item($urandom_range(1500, 16), 1'($urandom_range(1))));
    fields = make_config(4'h9, 16'h1e01);
    fields.own_mac = 48'h02_53_53_54_02_1e;
    fields.own_ip = 32'h0a_53_56_3e;
    item = config_item(fields, "new address after beamlets", 1);
    item.stutter = 1'b1;
    send(item);
    target_mac = fields.own_mac;
    target_ip = fields.own_ip;

    // Runts back to back, then a packet that may meet a full FIFO
    for (int i = 0; i < 64; i++) send(runt_item());
    send(config_item(make_config(4'h5, 16'h1e02), "right after runts", 2));
    for (int i = 0; i < 40; i++) send(beamlet_item($urandom_range(12, 5), 1'b0));
    send(faulty_item(make_config(4'hf, 16'h1ebd), "truncated"));
    send(faulty_item(make_config(4'hf, 16'h1ebd), "tkeep"));
    send(faulty_item(make_config(4'hf, 16'h1ebd), "other chip"));
    send(beamlet_item(FRAME_BYTES, 1'b1));

    // A long runt burst fills the FIFO, so the next frame meets it full in mid-frame, also between beats
    for (int i = 0; i < 256; i++) send(runt_item());
    item = beamlet_item(FRAME_BYTES, 1'b1);
    item.stutter = 1'b1;
    send(item);
    send(beamlet_item(600, 1'b0));

    // Runt bursts, each followed by a split frame that arrives while the FIFO is full or a dropped runt's
    // end marker still waits. The packet inside each frame moves the address, so a block that takes the
    // packet part changes every later result.
    fields = make_config(4'h6, 16'h1ebe);
    fields.own_mac = 48'h02_53_53_54_0b_1e;
    fields.own_ip = 32'h0a_53_5b_3e;
    for (int attempt = 0; attempt < 8; attempt++) begin
      for (int i = 0; i < 40 + 5 * attempt; i++) send(runt_item());
      send(split_item(fields, "split after a full FIFO"));
    end

    // One-beat frames back to back fill the eight-word FIFO at once. A packet straight after them may be
    // dropped, and one after 32 cycles without beats moves the address and must be taken.
    for (int i = 0; i < 100; i++) send(runt_item());
    send(config_item(make_config(4'h3, 16'h1e04), "right after one-beat frames", 2));
    for (int i = 0; i < 100; i++) send(runt_item());
    fields = make_config(4'ha, 16'h1e05);
    fields.own_mac = 48'h02_53_53_54_0c_1e;
    fields.own_ip = 32'h0a_53_5c_3e;
    item = config_item(fields, "new address after one-beat frames", 1);
    item.gap = STORED_GAP_CYCLES;
    send(item);
    target_mac = fields.own_mac;
    target_ip = fields.own_ip;

    // Three-beat frames back to back give the FIFO two words every three net_clk cycles, a little more than
    // the core side reads, so it fills between the two words of a frame. Each burst starts from an empty FIFO
    // and ends in a packet cut after its first word, one frame later in every burst. Within a sweep every
    // burst starts at the same phase of core_clk, which repeats every 25 net_clk cycles, so the second word
    // of one cut packet meets the FIFO full. The five sweeps take five phases. The packet inside moves the
    // address.
    fields = make_config(4'h6, 16'h1ebf);
    fields.own_mac = 48'h02_53_53_54_0d_1e;
    fields.own_ip = 32'h0a_53_5d_3e;
    elapsed = 0;
    for (int sweep = 0; sweep < 5; sweep++)
      for (int attempt = 0; attempt < 30; attempt++) begin
        item = three_beat_item();
        item.gap = 2 * STORED_GAP_CYCLES;
        if (sweep > 0 || attempt > 0) item.gap += ((5 * sweep - elapsed - item.gap) % 25 + 25) % 25;
        elapsed += item.gap + item.beats();
        send(item);
        for (int i = 1; i < 14 + attempt; i++) begin
          item = three_beat_item();
          elapsed += item.beats();
          send(item);
        end
        elapsed += send_cut_packet(fields);
      end
    for (int i = 0; i < 150; i++) send(three_beat_item());
    send(config_item(make_config(4'h5, 16'h1e06), "right after three-beat frames", 2));

    item = config_item(make_config(4'hf, 16'h1e03), "after 32 cycles without beats", 1);
    item.gap = STORED_GAP_CYCLES;
    send(item);
    send(beamlet_item(FRAME_BYTES, 1'b0));
    for (int i = 0; i < 32; i++) send(runt_item());
    send(beamlet_item(FRAME_BYTES, 1'b1));
    wait_rx_idle();
    core_cycles(100);

    // Traffic keeps running through the interval and the offload
    rx_background = 1'b1;
    figure_enabled = 1'b1;
    start_spectra(4);
    wait_sync(interval_sync(1));
    note("interval 0 ended, offload running beside receive traffic");
    wait_frames_done(9000);
    rx_background = 1'b0;
  endtask

  // Core reset at a beat of a frame of the running offload, then a new interval and its offload.
  // A held beat waits at the port through the reset, a free one lets the frame run on.
  task automatic core_reset_at(int frame_offset, int beat, bit held, bit [15:0] station);
    int target;
    target = stall_target(frame_offset);
    if (held) begin
      stall_at(frame_offset, beat);
      wait_stalled(4000);
    end else
      while (tx_frames_total < target || tx_beats < beat) @(posedge net_clk);
    core_reset_hold = CORE_RESET_CYCLES;
    core_cycles(12);
    tx_hold = 1'b0;
    while (core_reset_hold > 0) @(negedge core_clk);
    default_address();
    wait_port_open();
    configure(make_config(4'hf, station), $sformatf("after the reset at beat %0d", beat));
    start_spectra($urandom_range(4));
    wait_sync(interval_sync(1));
    note($sformatf("interval 0 ended after the reset at beat %0d, offload running", beat));
  endtask

  task automatic run_core_reset();
    sst_config_t moved;
    sst_rx_frame item;
    byte_array_t frame;
    byte_array_t image;
    begin_run(5'd1, 30, 40, STREAM_NOSYNC);

    // Reset inside a receive frame whose rest is a configuration packet that moves the address
    moved = make_config(4'hf, 16'hdead);
    moved.own_mac = 48'h02_53_53_54_0d_01;
    image = config_frame(moved, target_mac, target_ip, 16, 99);
    frame = new[40 + image.size()];
    foreach (frame[i]) frame[i] = (i < 40) ? 8'($urandom) : image[i - 40];
    item = new(frame, "cut by the core reset", 0);
    item.pause_beat = 10;
    send(item);
    while (!rx_paused) @(posedge net_clk);
    core_reset(CORE_RESET_CYCLES);
    wait_port_open();
    rx_pause_release = 1'b1;
    send(config_item(make_config(4'hf, 16'h0101), "after the cut frame", 1));
    wait_rx_idle();
    core_cycles(80);

    // Reset in mid-packet and mid-stream, with a configuration packet offered during it
    start_spectra(0);
    wait_sync(interval_sync(1));
    note("interval 0 ended, offload running");
    while (tx_frames_total < 1 || tx_beats < 100) @(posedge net_clk);
    core_reset_hold = CORE_RESET_CYCLES;
    while (rx_axis_tready !== 1'b0) @(posedge net_clk);
    default_address();
    send(config_item(make_config(4'hf, 16'h0102), "offered during the reset", 1));
    while (core_reset_hold > 0) @(negedge core_clk);
    wait_port_open();
    wait_rx_idle();
    if (first_beat_on_open != "offered during the reset")
      fail("the packet offered during the reset was not taken in the first cycle of rx_axis_tready");
    core_cycles(80);

    start_spectra(2);
    wait_sync(interval_sync(1));
    note("interval 0 ended, offload running");

    // Resets swept over the end of a frame and over its first beats
    core_reset_at(2, 335, 1'b1, 16'h0103);
    core_reset_at(1, 331, 1'b0, 16'h0104);
    core_reset_at(1, 333, 1'b0, 16'h0105);
    core_reset_at(1, 1, 1'b1, 16'h0106);
    core_reset_at(1, 5, 1'b1, 16'h0107);
    wait_frames_done(9000);
  endtask

  task automatic run_net_reset();
    sst_rx_frame item;
    byte_array_t frame;
    int frames;
    begin_run(5'd14, 30, 40, STREAM_NOSYNC);
    configure(make_config(4'hf, 16'h0e01), "all lanes");
    start_spectra(1);
    wait_sync(3);

    // Net reset inside a receive frame, then a packet offered as the port opens
    frame = new[800];
    foreach (frame[i]) frame[i] = 8'($urandom);
    item = new(frame, "cut by the net reset", 0);
    item.pause_beat = 50;
    send(item);
    while (!rx_paused) @(posedge net_clk);
    net_reset_hold = NET_RESET_CYCLES;
    @(posedge net_clk);
    send(config_item(make_config(4'h9, 16'h0e02), "offered as the port opens", 1));
    wait_rx_idle();
    if (first_beat_on_open != "offered as the port opens")
      fail("the packet offered during the net reset was not taken in the first cycle of rx_axis_tready");

    wait_sync(interval_sync(1));
    note("interval 0 ended, offload running");

    // Net resets at several points of a frame
    stall_at(2, 0);
    wait_stalled(4000);
    net_reset_hold = NET_RESET_CYCLES;
    wait_next_frame_after_reset();

    while (tx_beats < 100) @(posedge net_clk);
    net_reset_hold = NET_RESET_CYCLES;
    wait_next_frame_after_reset();

    stall_at(1, 335);
    wait_stalled(4000);
    net_reset_hold = NET_RESET_CYCLES;
    wait_next_frame_after_reset();

    stall_at(1, 334);
    wait_stalled(4000);
    net_reset_hold = NET_RESET_CYCLES;
    wait_next_frame_after_reset();

    frames = tx_frames_total;
    while (tx_frames_total == frames) @(posedge net_clk);
    net_reset_hold = NET_RESET_CYCLES;
    wait_next_frame_after_reset();

    while (tx_beats < 1) @(posedge net_clk);
    net_reset_hold = NET_RESET_CYCLES;
    wait_next_frame_after_reset();

    wait_frames_done(9000);
    wait_sync(interval_sync(2));
    note("interval 1 ended, its offload uses the packet taken after the net reset");
    wait_frames_done(9000);
  endtask

  task automatic wait_next_frame_after_reset();
    int limit;
    limit = 5000;
    @(posedge net_clk);
    while (net_reset_hold > 0 || net_pin_low) @(posedge net_clk);
    while (tx_skip_allowed && limit > 0) begin
      @(posedge core_clk);
      limit--;
    end
    if (limit == 0) fail("no whole frame after the net reset");
  endtask

  // Net resets that must close the transmit port

  function automatic real distance_ns(real a, real b);
    return a > b ? a - b : b - a;
  endfunction

  function automatic string ready_text(bit ready_high);
    string text;
    text = "tx_axis_tready low from the fall";
    if (ready_high) text = "tx_axis_tready high throughout";
    return text;
  endfunction

  // Packet number of the frame being taken, from its byte 48, or -1 before that byte
  function automatic int packet_in_flight();
    if (!tx_in_frame || tx_beats < 13) return -1;
    return int'(tx_bytes[48]);
  endfunction

  // Lower net_rst_n at the next falling edge of net_clk and watch both ports. Returns after the fall.
  task automatic start_close_case(string name, bit ready_high);
    close_case = name;
    tx_ready_in_net_reset = ready_high;
    net_reset_hold = NET_RESET_CYCLES;
    @(posedge net_clk);
    if (!net_pin_low) fail($sformatf("bench: net_rst_n did not fall for %s", name));
  endtask

  task automatic wait_close_judged();
    int limit;
    limit = 4 * NET_RESET_CYCLES;
    while (close_case != "" && limit > 0) begin
      @(posedge net_clk);
      limit--;
    end
    if (limit == 0) fail("bench: a net reset case was never judged");
    tx_ready_in_net_reset = 1'b0;
  endtask

  // Case 1: spectra valid in every cycle starve the frame in flight, which waits for data with
  // tx_axis_tvalid low and the TX FIFO empty, and net_rst_n falls 16 cycles into the wait
  task automatic close_while_waiting(bit ready_high);
    int limit;
    int waited;
    string name;
    limit = 16 * SPECTRUM_CYCLES;
    waited = 0;
    stream_next_full = 1'b1;
    while (waited < 16 && limit > 0) begin
      @(posedge net_clk);
      limit--;
      waited = (tx_in_frame && !tx_prev_valid && !net_pin_low) ? waited + 1 : 0;
    end
    if (limit == 0) begin
      fail("bench: no frame waited for data under spectra valid in every cycle");
      stream_next_full = 1'b0;
      return;
    end
    name = $sformatf("case 1 (frame waiting for data after %0d beats of packet %0d, %s)",
                     tx_beats, packet_in_flight(), ready_text(ready_high));
    start_close_case(name, ready_high);
    if (close_fall_valid) fail($sformatf("bench: %s: tx_axis_tvalid high at the fall, the frame no longer waited", name));
    stream_next_full = 1'b0;
    wait_close_judged();
    wait_next_frame_after_reset();
  endtask

  // Case 2: core_rst_n falls while a frame is open, and net_rst_n falls 18 to 27 ns later, within 0.6 ns of
  // target_ns, while the net side ends the frame for the core reset. The core reset falls at the first
  // core_clk edge that puts a falling edge of net_clk there.
  task automatic close_after_core_reset(real target_ns, bit ready_high);
    real net_ref;
    real period;
    real last_fall;
    real next_fall;
    real first_net;
    real best;
    real target_fall;
    int limit;
    string name;
    limit = 20000;
    while (!(tx_in_frame && tx_beats >= 20 && tx_beats < 200) && limit > 0) begin
      @(posedge net_clk);
      limit--;
    end
    if (limit == 0) fail("bench: no frame open for the core reset");
    @(negedge net_clk);
    net_ref = $realtime;
    @(negedge core_clk);
    last_fall = $realtime;
    @(negedge core_clk);
    period = $realtime - last_fall;
    last_fall = $realtime;
    best = -1.0;
    limit = 64;
    while (limit > 0) begin
      @(posedge core_clk);
      next_fall = last_fall + period;
      first_net = net_ref + $ceil((next_fall + 18.0 - net_ref) / NET_PERIOD) * NET_PERIOD;
      best = first_net - next_fall;
      if (first_net + NET_PERIOD - next_fall <= 27.0
          && distance_ns(first_net + NET_PERIOD - next_fall, target_ns) < distance_ns(best, target_ns))
        best = first_net + NET_PERIOD - next_fall;
      if (distance_ns(best, target_ns) <= 0.6 && tx_in_frame && tx_beats < 300) break;
      @(negedge core_clk);
      last_fall = $realtime;
      limit--;
    end
    if (limit == 0) fail($sformatf("bench: no core_clk edge found %0.1f ns before a net_clk edge", target_ns));
    core_reset_hold = CORE_RESET_CYCLES;
    while (!core_pin_low) @(posedge core_clk);
    target_fall = core_fall_ns + best;
    next_fall = $realtime;
    while (next_fall + NET_PERIOD / 2.0 < target_fall - 0.05) begin
      @(posedge net_clk);
      next_fall = $realtime;
    end
    if (distance_ns(next_fall + NET_PERIOD / 2.0, target_fall) > 0.05)
      fail("bench: missed the net_clk edge planned for net_rst_n");
    name = $sformatf("case 2 (net_rst_n %0.1f ns after core_rst_n, frame open after %0d beats, %s)",
                     target_fall - core_fall_ns, tx_beats, ready_text(ready_high));
    start_close_case(name, ready_high);
    if (close_fall_ns - core_fall_ns < 18.0 || close_fall_ns - core_fall_ns > 27.0)
      fail($sformatf("bench: %s: net_rst_n fell %0.1f ns after core_rst_n", name, close_fall_ns - core_fall_ns));
    wait_close_judged();
    while (core_reset_hold > 0 || core_pin_low || net_reset_hold > 0 || net_pin_low) @(posedge core_clk);
  endtask

  // The frame in flight at a net reset during the last beats of packet 31 is lost, and the packetizer has
  // taken every word of the offload, so no candidate may wait for packet 31 any longer
  function automatic void lose_last_packet();
    sst_model model;
    foreach (scoreboard.candidates[i]) begin
      model = scoreboard.candidates[i];
      if (model.expected.size() > 0)
        if (model.expected[0].packet == PACKETS - 1) model.pop_frames(1);
    end
  endfunction

  // Case 3: net_rst_n falls while one of the last beats of packet 31 is presented, after the packetizer has
  // written every word of the offload
  task automatic close_at_end(int beat);
    int limit;
    string name;
    limit = 40000;
    while (!(tx_in_frame && tx_beats == beat && packet_in_flight() == PACKETS - 1) && limit > 0) begin
      @(posedge net_clk);
      limit--;
    end
    if (limit == 0) begin
      fail($sformatf("bench: beat %0d of packet 31 never came", beat));
      return;
    end
    name = $sformatf("case 3 (beat %0d of packet 31 presented, %s)", beat, ready_text(1'b1));
    start_close_case(name, 1'b1);
    if (!close_fall_valid) fail($sformatf("bench: %s: no beat presented at the fall", name));
    lose_last_packet();
    wait_close_judged();
  endtask

  task automatic run_net_reset_tx();
    real targets [7];
    bit ready [7];
    int cases;
    targets = '{18.5, 20.5, 22.5, 24.5, 26.5, 21.0, 24.0};
    ready = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0};
    begin_run(5'd26, 30, 40, STREAM_NOSYNC);
    configure(make_config(4'hf, 16'h1a01), "all lanes");
    start_spectra(1);
    wait_sync(interval_sync(1));
    note("interval 0 ended, offload running");

    // Case 2, each followed by a new configuration and the offload of a new interval
    foreach (targets[i]) begin
      close_after_core_reset(targets[i], ready[i]);
      default_address();
      wait_port_open();
      configure(make_config(4'hf, 16'h1a02 + 16'(i)), "after the core and net resets");
      start_spectra(i % 5);
      wait_sync(interval_sync(1));
      note("interval 0 ended, offload running");
    end

    // Cases 1 and 3 in three offloads
    for (int k = 0; k < 3; k++) begin
      close_while_waiting(1'b0);
      close_while_waiting(1'b1);
      close_at_end(FRAME_BEATS - 7 + k);
      wait_sync(interval_sync(k + 2));
      note($sformatf("interval %0d ended, offload running", k + 1));
    end
    wait_frames_done(9000);

    cases = $size(targets) + 9;
    note($sformatf("%0d net reset cases judged, %0d failed", close_cases_judged, close_cases_failed));
    foreach (close_results[i]) note(close_results[i]);
    if (close_cases_judged != cases)
      fail($sformatf("bench: %0d net reset cases judged, %0d planned", close_cases_judged, cases));
  endtask

  task automatic run_resets_random();
    bit [4:0] chip_value;
    chip_value = 5'($urandom_range(31));
    begin_run(chip_value, CORE_RESET_CYCLES - 1, NET_RESET_CYCLES - 1, STREAM_NOSYNC);
    configure(make_config(4'hf, 16'h1f01), "all lanes");
    start_spectra($urandom_range(4));
    wait_sync(interval_sync(1));
    note("interval 0 ended, offload running");

    // Both resets together in mid-packet
    while (tx_frames_total < 1 || tx_beats < 200) @(posedge net_clk);
    core_reset_hold = CORE_RESET_CYCLES;
    net_reset_hold = NET_RESET_CYCLES;
    core_cycles(2);
    while (core_reset_hold > 0 || net_reset_hold > 0) @(posedge core_clk);
    default_address();
    wait_port_open();
    configure(make_config(4'hf, 16'h1f02), "after both resets");
    core_cycles(80);

    start_spectra($urandom_range(4));
    wait_sync(interval_sync(1));

    // With 333 beats taken the frame ends one beat short, with 334 the last beat completes it
    core_reset_at(1, 333, 1'b1, 16'h1f03);
    core_reset_at(1, 334, 1'b1, 16'h1f04);
    core_reset_at(1, 0, 1'b1, 16'h1f05);
    wait_frames_done(9000);
  endtask

  initial begin
    #0;
    #1;
    if (test_name == "workload") run_workload();
    else if (test_name == "idle") run_idle();
    else if (test_name == "config") run_config();
    else if (test_name == "lanes") run_lanes();
    else if (test_name == "bypass") run_bypass();
    else if (test_name == "overrun") run_overrun();
    else if (test_name == "stalls") run_stalls();
    else if (test_name == "phases") run_phases();
    else if (test_name == "rx_traffic") run_rx_traffic();
    else if (test_name == "core_reset") run_core_reset();
    else if (test_name == "net_reset") run_net_reset();
    else if (test_name == "resets_random") run_resets_random();
    else if (test_name == "net_reset_tx") run_net_reset_tx();
    else begin
      scoreboard = new(5'd0, core_period);
      fail($sformatf("unknown run %s", test_name));
    end
    finish_run();
  end

endmodule
