// Ullapool-SST reference model

package sst_model_pkg;

  localparam int LANES = 4;
  localparam int SUBBANDS = 512;
  localparam int PACKETS = 32;
  localparam int SUBBANDS_PER_PACKET = 16;
  localparam int FRAME_BYTES = 1344;
  localparam int FRAME_BEATS = 336;
  localparam int PAYLOAD_OFFSET = 64;
  localparam int WORD_BYTES = 20;
  localparam int CONFIG_MIN_BYTES = 78;
  localparam int COMMIT_WINDOW_CYCLES = 64;
  localparam int INTERVAL_MIN = 16;
  localparam int INTERVAL_MAX = 171875;
  localparam int INTERVAL_RESET = 156250;
  localparam int CONFIG_PORT = 16'h5353;

  // DSCP CS1 (scavenger class) and ECN 0 in byte 15 of every statistics frame
  localparam byte unsigned STATS_DSCP_ECN = 8'h20;

  // An interval that ends with at most this many beats of packet 31 still to go may find
  // the offload complete or in progress, so the model keeps both outcomes.
  localparam int UNSURE_BEATS = 48;

  // The model keeps at most this many candidate histories at once.
  localparam int MAX_CANDIDATES = 8;

  typedef byte unsigned byte_array_t[];

  typedef struct packed {
    bit [17:0] interval_length;
    bit [3:0]  lane_enable;
    bit [7:0]  ttl;
    bit [15:0] station_id;
    bit [47:0] dst_mac;
    bit [47:0] own_mac;
    bit [31:0] dst_ip;
    bit [31:0] own_ip;
    bit [15:0] src_port;
    bit [15:0] dst_port;
  } sst_config_t;

  typedef struct packed {
    longint xx;
    longint yy;
    longint re;
    longint im;
  } sst_terms_t;

  // Register reset values
  function automatic sst_config_t reset_config(bit [4:0] chip_id);
    sst_config_t config_value;
    config_value.interval_length = INTERVAL_RESET;
    config_value.lane_enable = 4'h0;
    config_value.ttl = 8'd64;
    config_value.station_id = 16'h0000;
    config_value.dst_mac = 48'hff_ff_ff_ff_ff_ff;
    config_value.own_mac = {40'h02_53_53_54_00, 3'b000, chip_id};
    config_value.dst_ip = 32'hff_ff_ff_ff;
    config_value.own_ip = {8'd10, 8'd83, 8'd84, 8'd32 + {3'b000, chip_id}};
    config_value.src_port = 16'h5354;
    config_value.dst_port = 16'h5354;
    return config_value;
  endfunction

  // Round product / 16 to nearest, ties to even
  function automatic longint round_product(longint product);
    longint quotient;
    longint remainder;
    quotient = product >>> 4;
    remainder = product - (quotient <<< 4);
    if (remainder > 8 || (remainder == 8 && quotient[0]))
      quotient = quotient + 1;
    return quotient;
  endfunction

  function automatic sst_terms_t correlate(bit [23:0] x, bit [23:0] y);
    sst_terms_t terms;
    longint xi;
    longint xq;
    longint yi;
    longint yq;
    xi = longint'($signed(x[23:12]));
    xq = longint'($signed(x[11:0]));
    yi = longint'($signed(y[23:12]));
    yq = longint'($signed(y[11:0]));
    terms.xx = round_product(xi * xi) + round_product(xq * xq);
    terms.yy = round_product(yi * yi) + round_product(yq * yq);
    terms.re = round_product(xi * yi) + round_product(xq * yq);
    terms.im = round_product(xq * yi) - round_product(xi * yq);
    return terms;
  endfunction

  // Ones' complement sum of 16-bit words
  function automatic bit [15:0] ones_sum(byte_array_t data, int first, int count);
    int unsigned sum;
    sum = 0;
    for (int i = first; i < first + count; i += 2)
      sum += {data[i], data[i + 1]};
    while (sum >> 16)
      sum = (sum & 32'hffff) + (sum >> 16);
    return sum[15:0];
  endfunction

  function automatic void put_field(ref byte_array_t data, input int offset, input int size,
                                    input longint unsigned value);
    for (int i = 0; i < size; i++)
      data[offset + i] = byte'(value >> (8 * (size - 1 - i)));
  endfunction

  function automatic longint unsigned get_field(byte_array_t data, int offset, int size);
    longint unsigned value;
    value = 0;
    for (int i = 0; i < size; i++)
      value = (value << 8) | longint'(data[offset + i]);
    return value;
  endfunction

  // Configuration packet builder
  function automatic byte_array_t config_frame(sst_config_t fields, bit [47:0] to_mac, bit [31:0] to_ip,
                                               int unsigned interval_field, int seed);
    byte_array_t frame;
    bit [15:0] checksum;
    frame = new[CONFIG_MIN_BYTES];
    put_field(frame, 0, 6, to_mac);
    put_field(frame, 6, 6, 48'h02_00_0a_00_00_01 + seed);
    put_field(frame, 12, 2, 16'h0800);
    frame[14] = 8'h45;
    frame[15] = 8'h00;
    put_field(frame, 16, 2, 64);
    put_field(frame, 18, 2, seed & 16'hffff);
    put_field(frame, 20, 2, 16'h4000);
    frame[22] = 8'd32;
    frame[23] = 8'd17;
    put_field(frame, 24, 2, 0);
    put_field(frame, 26, 4, 32'h0a53_0001);
    put_field(frame, 30, 4, to_ip);
    put_field(frame, 34, 2, 16'hc000 + (seed & 16'hff));
    put_field(frame, 36, 2, CONFIG_PORT);
    put_field(frame, 38, 2, 44);
    put_field(frame, 40, 2, 0);
    frame[42] = 8'h43;
    frame[43] = 8'h01;
    put_field(frame, 44, 2, seed * 16'h3b1);
    put_field(frame, 46, 4, interval_field);
    frame[50] = {4'(seed), fields.lane_enable};
    frame[51] = fields.ttl;
    put_field(frame, 52, 2, fields.station_id);
    put_field(frame, 54, 6, fields.dst_mac);
    put_field(frame, 60, 6, fields.own_mac);
    put_field(frame, 66, 4, fields.dst_ip);
    put_field(frame, 70, 4, fields.own_ip);
    put_field(frame, 74, 2, fields.src_port);
    put_field(frame, 76, 2, fields.dst_port);
    checksum = ~ones_sum(frame, 14, 20);
    put_field(frame, 24, 2, checksum);
    return frame;
  endfunction

  // Recompute the IPv4 header checksum after an edit
  function automatic void fix_checksum(ref byte_array_t frame);
    put_field(frame, 24, 2, 0);
    put_field(frame, 24, 2, ~ones_sum(frame, 14, 20));
  endfunction

  // Frame offered on the receive stream
  class sst_rx_frame;
    byte unsigned data[];
    int length;
    int bad_keep_beat;
    int gap;
    int gap_beat;
    int gap_cycles;
    bit stutter;
    int pause_beat;
    string label;
    int expect_commit;

    function new(byte_array_t bytes, string name, int expectation);
      data = bytes;
      length = bytes.size();
      bad_keep_beat = -1;
      gap = 0;
      gap_beat = -1;
      gap_cycles = 0;
      stutter = 1'b0;
      pause_beat = -1;
      label = name;
      expect_commit = expectation;
    endfunction

    function int beats();
      return (length + 3) / 4;
    endfunction

    function bit [31:0] word(int beat);
      bit [31:0] value;
      value = 0;
      for (int i = 0; i < 4; i++)
        if (4 * beat + i < length) value[8 * i +: 8] = data[4 * beat + i];
      return value;
    endfunction

    function bit [3:0] keep(int beat);
      int bytes_left;
      if (beat == bad_keep_beat) return 4'h7;
      bytes_left = length - 4 * beat;
      if (bytes_left >= 4) return 4'hf;
      return 4'((1 << bytes_left) - 1);
    endfunction
  endclass

  // Expected statistics frame
  class sst_frame;
    byte unsigned data[];
    bit care[];
    int offload;
    int packet;

    function new(int offload_serial, int packet_number);
      data = new[FRAME_BYTES];
      care = new[FRAME_BYTES];
      foreach (care[i]) care[i] = 1'b1;
      offload = offload_serial;
      packet = packet_number;
    endfunction

    function void put(int offset, int size, longint unsigned value);
      for (int i = 0; i < size; i++)
        data[offset + i] = byte'(value >> (8 * (size - 1 - i)));
    endfunction

    // Return the first differing byte, or -1. The last beat of a frame cut short carries any data.
    function int compare(byte_array_t got, int length, bit cut_short);
      for (int i = 0; i < length; i++) begin
        if (cut_short && i >= length - 4)
          break;
        if (care[i] && got[i] != data[i])
          return i;
      end
      return -1;
    endfunction
  endclass

  // Block model: configuration, intervals, banks, offload queue
  class sst_model;
    bit [4:0] chip_id;
    real period_ns;
    string name;

    sst_config_t committed;
    sst_config_t active;
    sst_config_t pending_config[$];
    real pending_time[$];

    bit running;
    int spectra;
    int unsigned interval_length;
    int unsigned interval_index;
    bit bank;
    bit [15:0] overrun_count;
    int unsigned lost_intervals;
    longint acc[];
    bit defined[];

    bit offload_busy;
    int offload_serial;
    int frames_left;
    int partial_beats;
    longint offload_sync_cycle[int];
    sst_frame expected[$];

    sst_model spawned[$];

    function new(bit [4:0] chip, real period, string label);
      chip_id = chip;
      period_ns = period;
      name = label;
      acc = new[LANES * 2 * SUBBANDS * 4];
      defined = new[LANES * 2 * SUBBANDS];
      offload_serial = 0;
      reset();
    endfunction

    function void reset();
      committed = reset_config(chip_id);
      active = committed;
      pending_config.delete();
      pending_time.delete();
      running = 1'b0;
      spectra = 0;
      interval_length = INTERVAL_RESET;
      interval_index = 0;
      bank = 1'b0;
      overrun_count = 0;
      lost_intervals = 0;
      offload_busy = 1'b0;
      frames_left = 0;
      partial_beats = 0;
      expected.delete();
      foreach (defined[i]) defined[i] = 1'b0;
    endfunction

    function sst_model copy(string label);
      sst_model other;
      other = new(chip_id, period_ns, label);
      other.committed = committed;
      other.active = active;
      other.pending_config = pending_config;
      other.pending_time = pending_time;
      other.running = running;
      other.spectra = spectra;
      other.interval_length = interval_length;
      other.interval_index = interval_index;
      other.bank = bank;
      other.overrun_count = overrun_count;
      other.lost_intervals = lost_intervals;
      other.acc = acc;
      other.defined = defined;
      other.offload_busy = offload_busy;
      other.offload_serial = offload_serial;
      other.frames_left = frames_left;
      other.partial_beats = partial_beats;
      other.offload_sync_cycle = offload_sync_cycle;
      other.expected = expected;
      return other;
    endfunction

    // Configuration packets

    function string config_reject_reason(byte_array_t frame, int length, bit keep_ok);
      longint unsigned interval_field;
      if (!keep_ok) return "tkeep";
      if (length < CONFIG_MIN_BYTES) return "short";
      if (get_field(frame, 0, 6) != committed.own_mac) return "mac";
      if (get_field(frame, 12, 2) != 16'h0800 || frame[14] != 8'h45) return "ethertype";
      if (frame[23] != 8'd17) return "protocol";
      if (ones_sum(frame, 14, 20) != 16'hffff) return "checksum";
      if (get_field(frame, 30, 4) != committed.own_ip) return "ip";
      if (get_field(frame, 36, 2) != CONFIG_PORT) return "port";
      if (frame[42] != 8'h43 || frame[43] != 8'h01) return "marker";
      interval_field = get_field(frame, 46, 4);
      if (interval_field < INTERVAL_MIN || interval_field > INTERVAL_MAX) return "interval";
      return "";
    endfunction

    function sst_config_t parse_config(byte_array_t frame);
      sst_config_t fields;
      fields.interval_length = 18'(get_field(frame, 46, 4));
      fields.lane_enable = frame[50][3:0];
      fields.ttl = frame[51];
      fields.station_id = 16'(get_field(frame, 52, 2));
      fields.dst_mac = 48'(get_field(frame, 54, 6));
      fields.own_mac = 48'(get_field(frame, 60, 6));
      fields.dst_ip = 32'(get_field(frame, 66, 4));
      fields.own_ip = 32'(get_field(frame, 70, 4));
      fields.src_port = 16'(get_field(frame, 74, 2));
      fields.dst_port = 16'(get_field(frame, 76, 2));
      return fields;
    endfunction

    // Returns 1 when the frame is committed. An unsure frame (it may not have
    // been stored whole) also leaves a copy in which it was dropped.
    function bit receive_frame(byte_array_t frame, int length, bit keep_ok, bit unsure, real accept_ns);
      sst_model other;
      if (config_reject_reason(frame, length, keep_ok) != "")
        return 1'b0;
      if (unsure) begin
        other = copy({name, "/dropped"});
        spawned.push_back(other);
        name = {name, "/kept"};
      end
      committed = parse_config(frame);
      pending_config.push_back(committed);
      pending_time.push_back(accept_ns);
      return 1'b1;
    endfunction

    // Sample stream

    function void sample(bit valid, bit sync, bit [8:0] subband, bit [191:0] data, real edge_ns, longint cycle);
      int first_new;
      if (!valid) return;
      first_new = spawned.size();
      if (sync) begin
        if (!running) start_interval(edge_ns, cycle);
        else begin
          spectra++;
          if (spectra == int'(interval_length)) start_interval(edge_ns, cycle);
        end
      end
      if (running) integrate(subband, data);
      for (int i = first_new; i < spawned.size(); i++)
        if (spawned[i].running) spawned[i].integrate(subband, data);
    endfunction

    function void integrate(bit [8:0] subband, bit [191:0] data);
      sst_terms_t terms;
      int index;
      for (int lane = 0; lane < LANES; lane++) begin
        if (!active.lane_enable[lane]) continue;
        terms = correlate(data[48 * lane +: 24], data[48 * lane + 24 +: 24]);
        index = (lane * 2 + (bank ? 1 : 0)) * SUBBANDS + {23'd0, subband};
        if (spectra == 0) begin
          acc[index * 4 + 0] = terms.xx;
          acc[index * 4 + 1] = terms.yy;
          acc[index * 4 + 2] = terms.re;
          acc[index * 4 + 3] = terms.im;
          defined[index] = 1'b1;
        end else begin
          acc[index * 4 + 0] += terms.xx;
          acc[index * 4 + 1] += terms.yy;
          acc[index * 4 + 2] += terms.re;
          acc[index * 4 + 3] += terms.im;
        end
      end
    endfunction

    // Interval start. Where the block may take either of two paths the model
    // follows one and spawns a copy for each other.
    function void start_interval(real edge_ns, longint cycle);
      bit [3:0] mask;
      sst_config_t ended;
      int unsigned ended_index;
      int unsigned ended_length;
      int sure_count;
      int unsure_count;
      int offload_choices;
      real sure_limit;
      sst_model other;

      // Latch for the ended interval
      mask = running ? active.lane_enable : 4'h0;
      ended = active;
      ended_index = interval_index;
      ended_length = interval_length;

      // Sort pending packets by their distance from the sync
      sure_limit = edge_ns - period_ns * (COMMIT_WINDOW_CYCLES + 1);
      sure_count = 0;
      while (sure_count < pending_time.size() && pending_time[sure_count] <= sure_limit)
        sure_count++;
      unsure_count = pending_time.size() - sure_count;

      // Decide whether the offload in progress may already be complete
      offload_choices = 1;
      if (mask != 0 && offload_busy && frames_left * FRAME_BEATS - partial_beats <= UNSURE_BEATS)
        offload_choices = 2;

      for (int applied = 0; applied <= unsure_count; applied++)
        for (int choice = 0; choice < offload_choices; choice++) begin
          if (applied == unsure_count && choice == 0) continue;
          other = copy($sformatf("%s/s%0d.a%0d.o%0d", name, cycle, applied, choice));
          other.finish_start(mask, ended, ended_index, ended_length, sure_count + applied,
                             offload_choices == 2 ? choice == 1 : offload_busy, cycle);
          spawned.push_back(other);
        end
      finish_start(mask, ended, ended_index, ended_length, sure_count + unsure_count,
                   offload_choices == 2 ? 1'b0 : offload_busy, cycle);
    endfunction

    function void finish_start(bit [3:0] mask, sst_config_t ended, int unsigned ended_index,
                               int unsigned ended_length, int apply_count, bit still_busy, longint cycle);
      // Apply the last committed packet
      if (apply_count > 0) begin
        active = pending_config[apply_count - 1];
        for (int i = 0; i < apply_count; i++) begin
          void'(pending_config.pop_front());
          void'(pending_time.pop_front());
        end
      end

      // Offload, overrun or nothing
      if (mask != 0) begin
        if (still_busy) begin
          overrun_count++;
          lost_intervals++;
        end else begin
          start_offload(mask, ended, ended_index, ended_length, cycle);
          bank = ~bank;
        end
      end

      // Next interval
      interval_index = running ? interval_index + 1 : 0;
      running = 1'b1;
      spectra = 0;
      interval_length = active.interval_length;
      for (int lane = 0; lane < LANES; lane++)
        for (int subband = 0; subband < SUBBANDS; subband++)
          defined[(lane * 2 + (bank ? 1 : 0)) * SUBBANDS + subband] = 1'b0;
    endfunction

    function void start_offload(bit [3:0] mask, sst_config_t header, int unsigned index,
                                int unsigned length, longint cycle);
      sst_frame frame;
      int word_index;
      int offset;
      int memory_index;
      offload_serial++;
      offload_busy = 1'b1;
      frames_left = PACKETS;
      offload_sync_cycle[offload_serial] = cycle;
      for (int packet = 0; packet < PACKETS; packet++) begin
        frame = new(offload_serial, packet);
        frame.put(0, 6, header.dst_mac);
        frame.put(6, 6, header.own_mac);
        frame.put(12, 2, 16'h0800);
        frame.put(14, 1, 8'h45);
        frame.put(15, 1, STATS_DSCP_ECN);
        frame.put(16, 2, 1330);
        frame.put(18, 2, {index[10:0], 5'(packet)});
        frame.put(20, 2, 16'h4000);
        frame.put(22, 1, header.ttl);
        frame.put(23, 1, 8'd17);
        frame.put(24, 2, 0);
        frame.put(26, 4, header.own_ip);
        frame.put(30, 4, header.dst_ip);
        frame.put(34, 2, header.src_port);
        frame.put(36, 2, header.dst_port);
        frame.put(38, 2, 1310);
        frame.put(40, 2, 0);
        frame.put(24, 2, ~ones_sum(frame.data, 14, 20));
        frame.put(42, 1, 8'h53);
        frame.put(43, 1, 8'h01);
        frame.put(44, 2, header.station_id);
        frame.put(46, 1, {3'b000, chip_id});
        frame.put(47, 1, {4'h0, mask});
        frame.put(48, 1, packet);
        frame.put(49, 1, SUBBANDS_PER_PACKET);
        frame.put(50, 4, index);
        frame.put(54, 4, length);
        frame.put(58, 2, SUBBANDS_PER_PACKET * packet);
        frame.put(60, 2, overrun_count);
        frame.put(62, 2, 0);

        // Payload words
        for (int subband_in_packet = 0; subband_in_packet < SUBBANDS_PER_PACKET; subband_in_packet++)
          for (int lane = 0; lane < LANES; lane++) begin
            word_index = subband_in_packet * LANES + lane;
            offset = PAYLOAD_OFFSET + WORD_BYTES * word_index;
            memory_index = (lane * 2 + (bank ? 1 : 0)) * SUBBANDS + SUBBANDS_PER_PACKET * packet + subband_in_packet;
            if (!mask[lane]) begin
              for (int i = 0; i < WORD_BYTES; i++) frame.data[offset + i] = 8'h00;
            end else begin
              for (int term = 0; term < 4; term++)
                frame.put(offset + 5 * term, 5, acc[memory_index * 4 + term] & 40'hff_ffff_ffff);
              if (!defined[memory_index])
                for (int i = 0; i < WORD_BYTES; i++) frame.care[offset + i] = 1'b0;
            end
          end
        expected.push_back(frame);
      end
    endfunction

    // Drop the first count frames of the queue
    function void pop_frames(int count);
      sst_frame frame;
      for (int i = 0; i < count; i++) begin
        frame = expected.pop_front();
        if (frame.offload == offload_serial && frames_left > 0) begin
          frames_left--;
          if (frames_left == 0) offload_busy = 1'b0;
        end
      end
      partial_beats = 0;
    endfunction

    function string describe();
      return $sformatf("%s: interval %0d, %0d spectra of %0d, lanes %h, bank %0d, overruns %0d, %0d frames queued",
                       name, interval_index, spectra, interval_length, active.lane_enable, bank,
                       overrun_count, expected.size());
    endfunction
  endclass

  // Set of candidate models and the frame comparison
  class sst_scoreboard;
    sst_model candidates[$];
    sst_model abort_candidates[$];
    bit [4:0] chip_id;
    real period_ns;
    int resets;
    int matched_packet;
    int matched_offload;
    int skipped;
    longint matched_sync_cycle;
    int frames_checked;

    function new(bit [4:0] chip, real period);
      sst_model first;
      chip_id = chip;
      period_ns = period;
      resets = 0;
      first = new(chip, period, "model");
      candidates.push_back(first);
    endfunction

    function void collect_spawned();
      int count;
      count = candidates.size();
      for (int i = 0; i < count; i++) begin
        while (candidates[i].spawned.size() > 0) begin
          if (candidates.size() < MAX_CANDIDATES)
            candidates.push_back(candidates[i].spawned.pop_front());
          else begin
            $display("BENCH NOTE more than %0d candidate models, dropping %s", MAX_CANDIDATES,
                     candidates[i].spawned[0].name);
            void'(candidates[i].spawned.pop_front());
          end
        end
      end
    endfunction

    function void sample(bit valid, bit sync, bit [8:0] subband, bit [191:0] data, real edge_ns, longint cycle);
      foreach (candidates[i]) candidates[i].sample(valid, sync, subband, data, edge_ns, cycle);
      collect_spawned();
    endfunction

    // Returns the number of candidates that committed the frame
    function int receive_frame(byte_array_t frame, int length, bit keep_ok, bit unsure, real accept_ns);
      int committed_count;
      committed_count = 0;
      foreach (candidates[i])
        committed_count += candidates[i].receive_frame(frame, length, keep_ok, unsure, accept_ns);
      collect_spawned();
      return committed_count;
    endfunction

    function string reject_reason(byte_array_t frame, int length, bit keep_ok);
      return candidates[0].config_reject_reason(frame, length, keep_ok);
    endfunction

    // Core reset: keep the old queues for the frame that the reset may cut short
    function void core_reset();
      sst_model fresh;
      abort_candidates = candidates;
      candidates.delete();
      resets++;
      fresh = new(chip_id, period_ns, $sformatf("model.r%0d", resets));
      candidates.push_back(fresh);
    endfunction

    function void end_abort_window();
      abort_candidates.delete();
    endfunction

    function void beat_accepted(int beats_in_frame);
      foreach (candidates[i]) candidates[i].partial_beats = beats_in_frame;
    endfunction

    function void frame_dropped();
      foreach (candidates[i]) candidates[i].partial_beats = 0;
    endfunction

    // Check a received frame. Returns "" when some candidate expected it.
    function string check_frame(byte_array_t got, int length, bit in_abort_window, bit skip_allowed);
      sst_model kept[$];
      int position;
      int difference;
      int first_difference;
      string report;
      bit short_frame;
      short_frame = (length < FRAME_BYTES);
      frames_checked++;

      // Frames cut short by a core reset come from the old queues
      if (in_abort_window && abort_candidates.size() > 0) begin
        foreach (abort_candidates[i]) begin
          if (abort_candidates[i].expected.size() == 0) continue;
          if (abort_candidates[i].expected[0].compare(got, length, short_frame) < 0) begin
            matched_packet = abort_candidates[i].expected[0].packet;
            matched_offload = -1;
            if (!short_frame) abort_candidates[i].pop_frames(1);
            kept.push_back(abort_candidates[i]);
          end
        end
        if (kept.size() > 0) begin
          abort_candidates = kept;
          return "";
        end
        if (short_frame)
          return $sformatf("frame of %0d bytes cut short by the core reset does not match the frame it replaced", length);
      end

      if (short_frame)
        return $sformatf("short frame of %0d bytes outside a core reset", length);

      // Whole frames against every candidate
      first_difference = -1;
      report = "";
      foreach (candidates[i]) begin
        position = -1;
        for (int j = 0; j < candidates[i].expected.size(); j++) begin
          difference = candidates[i].expected[j].compare(got, length, 1'b0);
          if (difference < 0) begin
            position = j;
            break;
          end
          if (i == 0 && j == 0) first_difference = difference;
          if (!skip_allowed) break;
        end
        if (position >= 0) begin
          matched_packet = candidates[i].expected[position].packet;
          matched_offload = candidates[i].expected[position].offload;
          matched_sync_cycle = candidates[i].offload_sync_cycle[matched_offload];
          skipped = position;
          candidates[i].pop_frames(position + 1);
          kept.push_back(candidates[i]);
        end
      end
      if (kept.size() > 0) begin
        candidates = kept;
        return "";
      end

      // Nobody expected it
      if (candidates[0].expected.size() == 0)
        return "frame sent while the model expects none";
      report = $sformatf("frame differs from packet %0d of offload %0d at byte %0d: got %02h expected %02h",
                         candidates[0].expected[0].packet, candidates[0].expected[0].offload, first_difference,
                         first_difference >= 0 ? got[first_difference] : 8'h00,
                         first_difference >= 0 ? candidates[0].expected[0].data[first_difference] : 8'h00);
      foreach (candidates[i]) candidates[i].pop_frames(1);
      return report;
    endfunction

    function int frames_pending();
      int smallest;
      smallest = 1 << 30;
      foreach (candidates[i])
        if (candidates[i].expected.size() < smallest) smallest = candidates[i].expected.size();
      return smallest;
    endfunction

    function int frames_pending_most();
      int largest;
      largest = 0;
      foreach (candidates[i])
        if (candidates[i].expected.size() > largest) largest = candidates[i].expected.size();
      return largest;
    endfunction

    // Keep the candidates whose queue is empty at the end of a run
    function bit settle();
      sst_model kept[$];
      foreach (candidates[i])
        if (candidates[i].expected.size() == 0) kept.push_back(candidates[i]);
      if (kept.size() == 0) return 1'b0;
      candidates = kept;
      return 1'b1;
    endfunction

    function sst_model primary();
      return candidates[0];
    endfunction
  endclass

endpackage
