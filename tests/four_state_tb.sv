// Four-state reset testbench

`timescale 1ns / 1ps

module four_state_tb;
  import sst_model_pkg::*;

  localparam real CORE_PERIOD = 10.0;
  localparam real NET_PERIOD = 6.4;
  localparam int CORE_RESET_CYCLES = 20;
  localparam int NET_RESET_CYCLES = 32;
  localparam int CHECK_CYCLES = 3000;
  localparam int CHIP = 9;
  localparam int CONTROLS = 13;

  logic         core_clk = 1'b0;
  logic         net_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         net_rst_n = 1'b0;
  logic         fb_valid = 1'b0;
  logic         fb_sync = 1'b0;
  logic [8:0]   fb_subband = '0;
  logic [191:0] fb_data = '0;
  logic [31:0]  rx_axis_tdata = '0;
  logic [3:0]   rx_axis_tkeep = '0;
  logic         rx_axis_tvalid = 1'b0;
  logic         rx_axis_tlast = 1'b0;
  wire          bf_valid;
  wire          bf_sync;
  wire          tx_axis_tvalid;
  wire          tx_axis_tlast;
  wire          rx_axis_tready;

  ullapool_sst dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .net_clk       (net_clk),
    .net_rst_n     (net_rst_n),
    .scan_clk      (1'b0),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (),
    .chip_id       (5'(CHIP)),
    .fb_valid      (fb_valid),
    .fb_sync       (fb_sync),
    .fb_subband    (fb_subband),
    .fb_data       (fb_data),
    .bf_valid      (bf_valid),
    .bf_sync       (bf_sync),
    .bf_subband    (),
    .bf_data       (),
    .tx_axis_tdata (),
    .tx_axis_tkeep (),
    .tx_axis_tvalid(tx_axis_tvalid),
    .tx_axis_tlast (tx_axis_tlast),
    .tx_axis_tready(1'b1),
    .rx_axis_tdata (rx_axis_tdata),
    .rx_axis_tkeep (rx_axis_tkeep),
    .rx_axis_tvalid(rx_axis_tvalid),
    .rx_axis_tlast (rx_axis_tlast),
    .rx_axis_tready(rx_axis_tready)
  );

  // The two clocks never share an edge
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  initial begin
    #0.7;
    forever #(NET_PERIOD / 2) net_clk = ~net_clk;
  end

  // Control outputs under test
  string names [CONTROLS] = '{"bf_valid", "bf_sync", "tx_axis_tvalid", "tx_axis_tlast", "rx_axis_tready",
                              "u_lane0.drain_busy", "u_lane0.ro_valid", "u_lane1.drain_busy", "u_lane1.ro_valid",
                              "u_lane2.drain_busy", "u_lane2.ro_valid", "u_lane3.drain_busy", "u_lane3.ro_valid"};
  wire [CONTROLS-1:0] controls = {dut.u_lane3.ro_valid, dut.u_lane3.drain_busy, dut.u_lane2.ro_valid,
                                  dut.u_lane2.drain_busy, dut.u_lane1.ro_valid, dut.u_lane1.drain_busy,
                                  dut.u_lane0.ro_valid, dut.u_lane0.drain_busy, rx_axis_tready,
                                  tx_axis_tlast, tx_axis_tvalid, bf_sync, bf_valid};
  real first_x [CONTROLS];
  int x_samples [CONTROLS];
  bit checking = 1'b0;

  // Sample the controls at both clocks
  task automatic sample();
    for (int index = 0; index < CONTROLS; index++) begin
      if ($isunknown(controls[index])) begin
        if (x_samples[index] == 0) first_x[index] = $realtime;
        x_samples[index]++;
      end
    end
  endtask

  always @(negedge core_clk) if (checking) sample();

  // Count the sample sets that reach lane 0
  int lane_samples = 0;
  always @(posedge core_clk) if (dut.u_lane0.in_valid === 1'b1) lane_samples++;
  always @(negedge net_clk) if (checking) sample();

  // Drive the filterbank stream
  // Four cycles of every five carry a sample set, and subband 0 of each spectrum carries the sync.
  int stream_cycle = 0;
  always @(posedge core_clk) begin
    if (core_rst_n) begin
      fb_valid <= (stream_cycle % 5) != 4;
      fb_sync <= (stream_cycle % 640) == 0;
      fb_subband <= 9'((stream_cycle % 640) * 4 / 5);
      fb_data <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      stream_cycle <= stream_cycle + 1;
    end
  end

  // Send a configuration that enables every lane
  task automatic configure();
    sst_config_t fields;
    sst_rx_frame frame;
    fields = reset_config(5'(CHIP));
    fields.lane_enable = 4'hf;
    frame = new(config_frame(fields, fields.own_mac, fields.own_ip, 16, 1), "all lanes", 1);
    for (int beat = 0; beat < frame.beats(); beat++) begin
      @(posedge net_clk);
      rx_axis_tvalid <= 1'b1;
      rx_axis_tdata <= frame.word(beat);
      rx_axis_tkeep <= frame.keep(beat);
      rx_axis_tlast <= beat == frame.beats() - 1;
    end
    @(posedge net_clk);
    rx_axis_tvalid <= 1'b0;
    rx_axis_tlast <= 1'b0;
  endtask

  initial begin
    for (int index = 0; index < CONTROLS; index++) x_samples[index] = 0;
    $display("four-state: both resets held at their minimum, %0d core_clk and %0d net_clk cycles",
             CORE_RESET_CYCLES, NET_RESET_CYCLES);

    // Release each reset after its minimum length
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        #1 core_rst_n = 1'b1;
      end
      begin
        repeat (NET_RESET_CYCLES) @(posedge net_clk);
        #1 net_rst_n = 1'b1;
      end
    join
    checking = 1'b1;
    $display("four-state: both resets released at %0.1f ns, checking %0d controls", $realtime, CONTROLS);

    // Run the stream with every lane enabled
    wait (rx_axis_tready === 1'b1);
    configure();
    $display("four-state: configuration sent at %0.1f ns", $realtime);
    repeat (CHECK_CYCLES) @(posedge core_clk);

    // Report the controls
    begin
      int failures = 0;
      $display("four-state: lane 0 took %0d sample sets", lane_samples);
      if (lane_samples == 0) begin
        failures++;
        $display("four-state: the configuration never enabled the lanes, so their controls were not exercised: FAIL");
        $error("no sample set reached lane 0");
      end
      for (int index = 0; index < CONTROLS; index++) begin
        if (x_samples[index] == 0) begin
          $display("four-state: %-20s never X after the resets", names[index]);
        end else begin
          failures++;
          $display("four-state: %-20s X in %0d samples from %0.1f ns: FAIL", names[index], x_samples[index],
                   first_x[index]);
          $error("%s is X after the resets", names[index]);
        end
      end
      if (failures == 0) $display("four-state: PASS, no control output is X after the resets");
      else $display("four-state: FAIL, %0d faults after the resets", failures);
    end
    $finish;
  end

endmodule
