// ============================================================================
// cfe_tb_pkg.sv : reference model and checkers for the CFE testbenches
// ============================================================================
`timescale 1ns/1ps

package cfe_tb_pkg;

  // ==========================================================================
  // Run status
  // ==========================================================================

  int unsigned error_count = 0;
  int unsigned error_limit = 20;

  // Errors are printed and counted, and the run ends with one $error, so
  // that every simulator reports all of them before it stops.
  function automatic void fail(string message);
    error_count++;
    if (error_count <= error_limit) begin
      $display("ERROR: at %0.3f ns: %s", $realtime, message);
    end
  endfunction

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // An own generator keeps the stimulus the same in every simulator and
  // independent of the reseeding of $urandom in gate-level runs. It is a
  // class so that its callers do not each get a copy of its body.
  class random_source;
    static longint unsigned state = 64'h9E37_79B9_7F4A_7C15;

    static function void seed(int unsigned value);
      state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(value) * 64'hBF58_476D_1CE4_E5B9);
      if (state == 0) begin
        state = 1;
      end
    endfunction

    static function int unsigned next();
      longint unsigned mixed;
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      mixed = state * 64'h2545_F491_4F6C_DD1D;
      return mixed[63:32];
    endfunction
  endclass

  function automatic void random_seed(int unsigned seed);
    random_source::seed(seed);
  endfunction

  function automatic int unsigned random32();
    return random_source::next();
  endfunction

  function automatic int unsigned random_range(int unsigned low, int unsigned high);
    if (high <= low) begin
      return low;
    end
    return low + (random32() % (high - low + 1));
  endfunction

  function automatic bit random_chance(int unsigned percent);
    return (random32() % 100) < percent;
  endfunction

  function automatic logic [127:0] random128();
    return {random32(), random32(), random32(), random32()};
  endfunction

  // ==========================================================================
  // Event and record fields
  // ==========================================================================

  typedef struct packed {
    logic        enable;
    logic [3:0]  shift_gradient;
    logic [3:0]  shift_marked;
    logic [3:0]  shift_rate;
    logic [14:0] min_interval;
  } slice_settings_t;

  localparam slice_settings_t SLICE_SETTINGS_RESET = '{
    enable:         1'b1,
    shift_gradient: 4'd4,
    shift_marked:   4'd4,
    shift_rate:     4'd4,
    min_interval:   15'd0
  };

  function automatic slice_settings_t settings_from_registers(logic [31:0] control, logic [31:0] shifts,
                                                              logic [31:0] min_interval);
    /*verilator no_inline_task*/
    slice_settings_t settings;
    settings.enable         = control[0];
    settings.shift_gradient = shifts[3:0];
    settings.shift_marked   = shifts[11:8];
    settings.shift_rate     = shifts[19:16];
    settings.min_interval   = {1'b0, min_interval[13:0]};
    return settings;
  endfunction

  function automatic logic [127:0] make_event(logic [8:0] flow, logic [23:0] psn, logic [13:0] length,
                                              logic [1:0] ecn, logic [31:0] arrival, logic [31:0] sender);
    /*verilator no_inline_task*/
    logic [127:0] word;
    word          = '0;
    word[8:0]     = flow;
    word[39:16]   = psn;
    word[53:40]   = length;
    word[55:54]   = ecn;
    word[95:64]   = arrival;
    word[127:96]  = sender;
    return word;
  endfunction

  // ==========================================================================
  // Record update
  // ==========================================================================

  function automatic logic [8:0] rate_table(logic [3:0] index);
    case (index)
      4'd0:    return 9'd256;
      4'd1:    return 9'd241;
      4'd2:    return 9'd228;
      4'd3:    return 9'd216;
      4'd4:    return 9'd205;
      4'd5:    return 9'd195;
      4'd6:    return 9'd186;
      4'd7:    return 9'd178;
      4'd8:    return 9'd171;
      4'd9:    return 9'd164;
      4'd10:   return 9'd158;
      4'd11:   return 9'd152;
      4'd12:   return 9'd146;
      4'd13:   return 9'd141;
      4'd14:   return 9'd137;
      default: return 9'd132;
    endcase
  endfunction

  function automatic logic [15:0] rate_sample(logic valid, logic [31:0] gap, logic [13:0] length);
    /*verilator no_inline_task*/
    int          lead;
    logic [35:0] aligned;
    logic [22:0] product;
    logic [22:0] quotient;

    if (!valid) begin
      return 16'd0;
    end
    if (gap == 0) begin
      return 16'hFFFF;
    end

    lead = 0;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      if (gap[bit_index]) begin
        lead = bit_index;
      end
    end
    aligned  = {gap, 4'b0000} >> lead;
    product  = 23'(length) * 23'(rate_table(aligned[3:0]));
    quotient = product >> lead;
    return (quotient > 23'd65535) ? 16'hFFFF : quotient[15:0];
  endfunction

  function automatic logic [15:0] average_step(logic [15:0] average, logic [15:0] sample, bit is_signed,
                                               logic [3:0] shift, logic [15:0] dither);
    /*verilator no_inline_task*/
    logic signed [17:0] old_value;
    logic signed [17:0] new_sample;
    logic signed [17:0] difference;
    logic        [15:0] mask;

    mask       = (16'd1 << shift) - 16'd1;
    old_value  = is_signed ? $signed({{2{average[15]}}, average}) : $signed({2'b00, average});
    new_sample = is_signed ? $signed({{2{sample[15]}}, sample}) : $signed({2'b00, sample});
    difference = new_sample - old_value + $signed({2'b00, dither & mask});
    difference = difference >>> shift;
    return average + difference[15:0];
  endfunction

  function automatic logic [15:0] rotate_right(logic [15:0] value, int amount);
    return (value >> amount) | (value << (16 - amount));
  endfunction

  function automatic logic [15:0] lfsr_next(logic [15:0] state);
    return (state >> 1) ^ (state[0] ? 16'hB400 : 16'h0000);
  endfunction

  localparam logic [15:0] LFSR_RESET = 16'hACE1;

  typedef struct packed {
    logic [127:0] state_sent;
    logic [127:0] state_kept;
    logic [255:0] record;
    logic         passes;
  } update_t;

  function automatic update_t slice_update(logic [127:0] event_word, logic [127:0] state,
                                           slice_settings_t settings, logic [15:0] lfsr);
    /*verilator no_inline_task*/
    update_t            result;
    logic               valid;
    logic        [31:0] arrival;
    logic        [31:0] owd;
    logic signed [31:0] gradient;
    logic        [31:0] gap;
    logic        [15:0] gradient_sample;
    logic        [15:0] marked_sample;
    logic        [15:0] rate;
    logic        [15:0] gradient_average;
    logic        [15:0] marked_average;
    logic        [15:0] rate_average;
    logic        [14:0] notification_step;

    valid    = state[112];
    arrival  = event_word[95:64];
    owd      = arrival - event_word[127:96];
    gradient = valid ? $signed(owd - state[63:32]) : 32'sd0;
    gap      = valid ? arrival - state[31:0] : 32'd0;

    // Samples
    if (gradient > 32'sd32767) begin
      gradient_sample = 16'h7FFF;
    end else if (gradient < -32'sd32768) begin
      gradient_sample = 16'h8000;
    end else begin
      gradient_sample = gradient[15:0];
    end
    marked_sample = (event_word[55:54] == 2'd3) ? 16'hFFFF : 16'h0000;
    rate          = rate_sample(valid, gap, event_word[53:40]);

    // Averages
    gradient_average = average_step(state[79:64], gradient_sample, 1'b1, settings.shift_gradient, lfsr);
    marked_average   = average_step(state[95:80], marked_sample, 1'b0, settings.shift_marked,
                                    rotate_right(lfsr, 5));
    rate_average     = average_step(state[111:96], rate, 1'b0, settings.shift_rate,
                                    rotate_right(lfsr, 10));

    // Minimum-interval test
    notification_step = arrival[24:10] - state[127:113];
    result.passes = !valid
                 || (gap >= {17'd0, settings.min_interval, 10'd0})
                 || (notification_step >= settings.min_interval);

    result.state_kept = {state[127:113], 1'b1, rate_average, marked_average, gradient_average, owd, arrival};
    result.state_sent = {arrival[24:10], 1'b1, rate_average, marked_average, gradient_average, owd, arrival};

    result.record            = '0;
    result.record[8:0]       = event_word[8:0];
    result.record[39:16]     = event_word[39:16];
    result.record[95:64]     = arrival;
    result.record[127:96]    = owd;
    result.record[143:128]   = gradient_average;
    result.record[159:144]   = marked_average;
    result.record[175:160]   = rate_average;
    result.record[223:192]   = gradient;
    return result;
  endfunction

  // ==========================================================================
  // Notification packet
  // ==========================================================================

  typedef struct packed {
    logic [47:0]  source_mac;
    logic [127:0] source_ip;
    logic [15:0]  udp_source_port;
  } top_settings_t;

  function automatic logic [31:0] crc32_byte(logic [31:0] crc, logic [7:0] data);
    crc = crc ^ {24'd0, data};
    for (int step = 0; step < 8; step++) begin
      crc = crc[0] ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
    end
    return crc;
  endfunction

  typedef logic [7:0] packet_bytes_t [110];

  function automatic packet_bytes_t packet_bytes(logic [255:0] record, logic [38:0] path, logic [127:0] peer_ip,
                                                 logic [63:0] peer_mac, top_settings_t settings);
    /*verilator no_inline_task*/
    packet_bytes_t packet;
    logic [31:0]   crc;
    logic [7:0]    covered;

    for (int index = 0; index < 110; index++) begin
      packet[index] = 8'h00;
    end

    // Ethernet
    for (int index = 0; index < 6; index++) begin
      packet[index]     = peer_mac[47 - 8 * index -: 8];
      packet[6 + index] = settings.source_mac[47 - 8 * index -: 8];
    end
    packet[12] = 8'h86;
    packet[13] = 8'hDD;

    // IPv6
    packet[14] = {4'h6, path[37:34]};
    packet[15] = {path[33:32], 2'b00, 4'h0};
    packet[18] = 8'h00;
    packet[19] = 8'd56;
    packet[20] = 8'd17;
    packet[21] = 8'd64;
    for (int index = 0; index < 16; index++) begin
      packet[22 + index] = settings.source_ip[127 - 8 * index -: 8];
      packet[38 + index] = peer_ip[127 - 8 * index -: 8];
    end

    // UDP
    packet[54] = settings.udp_source_port[15:8];
    packet[55] = settings.udp_source_port[7:0];
    packet[56] = 8'h12;
    packet[57] = 8'hB7;
    packet[58] = 8'h00;
    packet[59] = 8'd56;

    // BTH
    packet[62] = 8'h81;
    packet[64] = 8'hFF;
    packet[65] = 8'hFF;
    packet[67] = path[23:16];
    packet[68] = path[15:8];
    packet[69] = path[7:0];
    packet[71] = record[39:32];
    packet[72] = record[31:24];
    packet[73] = record[23:16];

    // Payload
    for (int index = 0; index < 32; index++) begin
      packet[74 + index] = record[8 * index +: 8];
    end

    // Invariant CRC
    crc = 32'hFFFF_FFFF;
    for (int index = 0; index < 8; index++) begin
      crc = crc32_byte(crc, 8'hFF);
    end
    for (int index = 14; index < 106; index++) begin
      covered = packet[index];
      if (index == 14) begin
        covered = 8'h6F;
      end else if ((index >= 15 && index <= 17) || index == 21 || index == 60 || index == 61 || index == 66) begin
        covered = 8'hFF;
      end
      crc = crc32_byte(crc, covered);
    end
    crc = ~crc;
    for (int index = 0; index < 4; index++) begin
      packet[106 + index] = crc[8 * index +: 8];
    end
    return packet;
  endfunction

  function automatic logic [1023:0] packet_beats(packet_bytes_t packet);
    /*verilator no_inline_task*/
    logic [1023:0] beats;
    beats = '0;
    for (int index = 0; index < 110; index++) begin
      beats[8 * index +: 8] = packet[index];
    end
    return beats;
  endfunction

  // ==========================================================================
  // Record checker with lazy drops
  // ==========================================================================

  typedef struct {
    logic [127:0]    event_word;
    longint          cycle;
    slice_settings_t settings;
    int              id;
  } accepted_t;

  typedef struct {
    logic [255:0] record;
    longint       first_cycle;
    longint       last_cycle;
    int           tag;
  } observed_t;

  typedef struct {
    int           tag;
    int           id;
    logic [255:0] record;
    logic [8:0]   flow;
    longint       accept_cycle;
    longint       last_cycle;
  } match_t;

  typedef enum int {OUTCOME_SENT = 1, OUTCOME_DROPPED = 2, OUTCOME_SUPPRESSED = 3, OUTCOME_HIDDEN = 4} outcome_t;

  // Events are resolved in order. An eligible event is sent when the next
  // record seen equals its record, and is taken as dropped otherwise. A drop
  // is legal only when the last four records sent were still in the queue
  // when the drop was decided. At the slice the decision comes a fixed delay
  // D after the transfer, plus up to two cycles of phase wait, so every drop
  // and every record sent bounds D, and the bounds must leave some D.
  // A record that the top drops for want of a valid path is never seen, so
  // it is taken as sent; runs that drop records keep every path valid.
  class slice_checker;
    string           name;
    logic [1:0]      slice_field;
    bit              queue_bound;
    logic [127:0]    flows [512];
    bit              invisible [512];
    logic [15:0]     lfsr;
    accepted_t       accepted [$];
    observed_t       observed [$];
    match_t          matched [$];
    longint          recent_ends [$];
    outcome_t        outcome [int];
    int              next_id;
    int unsigned     events;
    int unsigned     records;
    int unsigned     drops;
    int unsigned     suppressed;
    int unsigned     hidden;
    longint          decision_low;
    longint          decision_high;
    string           low_reason;
    string           high_reason;
    bit              decision_failed;

    function new(string checker_name, logic [1:0] field, bit check_queue_bound);
      name        = checker_name;
      slice_field = field;
      queue_bound = check_queue_bound;
      next_id     = 0;
      for (int flow = 0; flow < 512; flow++) begin
        invisible[flow] = 1'b0;
      end
      clear();
    endfunction

    function void clear();
      for (int flow = 0; flow < 512; flow++) begin
        flows[flow] = '0;
      end
      lfsr = LFSR_RESET;
      accepted.delete();
      observed.delete();
      recent_ends.delete();
      events          = 0;
      records         = 0;
      drops           = 0;
      suppressed      = 0;
      hidden          = 0;
      decision_low    = -1000;
      decision_high   = 1000;
      low_reason      = "";
      high_reason     = "";
      decision_failed = 1'b0;
    endfunction

    function void bound_decision(longint low, longint high, string reason);
      if (low > decision_low) begin
        decision_low = low;
        low_reason   = reason;
      end
      if (high < decision_high) begin
        decision_high = high;
        high_reason   = reason;
      end
      if (decision_low > decision_high && !decision_failed) begin
        decision_failed = 1'b1;
        fail($sformatf("%s: queue decision needs at least %0d cycles after the transfer (%s) and at most %0d (%s)",
                       name, decision_low, low_reason, decision_high, high_reason));
      end
    endfunction

    function int accept(logic [127:0] event_word, longint cycle, slice_settings_t settings);
      accepted_t entry;
      entry.event_word = event_word;
      entry.cycle      = cycle;
      entry.settings   = settings;
      entry.id         = next_id;
      next_id++;
      accepted.push_back(entry);
      process(1'b0);
      return entry.id;
    endfunction

    function void observe(logic [255:0] record, longint first_cycle, longint last_cycle, int tag);
      observed_t entry;
      entry.record      = record;
      entry.first_cycle = first_cycle;
      entry.last_cycle  = last_cycle;
      entry.tag         = tag;
      observed.push_back(entry);
      process(1'b0);
      if (accepted.size() == 0 && observed.size() > 0) begin
        fail($sformatf("%s: record %h at cycle %0d matches no accepted event", name,
                       observed[0].record, observed[0].last_cycle));
        void'(observed.pop_front());
      end
    endfunction

    function int pending();
      return accepted.size();
    endfunction

    // The oldest open event has waited longer than limit since from, and
    // taking it as dropped would break the drop rule: its record is stuck
    function bit overdue(longint now, longint from, longint limit);
      longint start;
      if (accepted.size() == 0) begin
        return 1'b0;
      end
      start = (accepted[0].cycle > from) ? accepted[0].cycle : from;
      if (now - start <= limit) begin
        return 1'b0;
      end
      return !(recent_ends.size() >= 4 && recent_ends[recent_ends.size() - 4] >= accepted[0].cycle);
    endfunction

    function longint oldest_cycle();
      return (accepted.size() > 0) ? accepted[0].cycle : -1;
    endfunction

    function void check_drop(accepted_t head, logic [255:0] expected);
      int     legal;
      longint fourth;
      legal  = (recent_ends.size() >= 4) && (recent_ends[recent_ends.size() - 4] >= head.cycle);
      fourth = legal ? recent_ends[recent_ends.size() - 4] : 0;
      if (legal && queue_bound) begin
        bound_decision(-1000, fourth - head.cycle + 1,
                       $sformatf("event %0d at cycle %0d dropped, fourth record back ended at %0d", head.id,
                                 head.cycle, fourth));
      end
      if (!legal) begin
        if (observed.size() > 0) begin
          fail($sformatf("%s: event %0d (flow %0d, cycle %0d) expected record %h, seen %h at cycle %0d",
                         name, head.id, head.event_word[8:0], head.cycle, expected,
                         observed[0].record, observed[0].last_cycle));
        end else begin
          fail($sformatf("%s: event %0d (flow %0d, cycle %0d) record %h missing with room in the queue",
                         name, head.id, head.event_word[8:0], head.cycle, expected));
        end
      end
    endfunction

    function void process(bit final_pass);
      while (accepted.size() > 0) begin
        accepted_t    head;
        logic [8:0]   flow;
        update_t      update;
        logic [255:0] expected;
        match_t       entry;

        head     = accepted[0];
        flow     = head.event_word[8:0];
        update   = slice_update(head.event_word, flows[flow], head.settings, lfsr);
        expected = update.record;
        expected[15:14] = slice_field;

        if (!(update.passes && head.settings.enable)) begin
          suppressed++;
          flows[flow] = update.state_kept;
          outcome[head.id] = OUTCOME_SUPPRESSED;
        end else if (invisible[flow]) begin
          records++;
          hidden++;
          flows[flow] = update.state_sent;
          outcome[head.id] = OUTCOME_HIDDEN;
        end else if (observed.size() > 0 && observed[0].record === expected) begin
          if (queue_bound) begin
            longint low;
            low = (recent_ends.size() >= 4) ? recent_ends[recent_ends.size() - 4] - head.cycle - 3 : -1000;
            bound_decision(low, observed[0].first_cycle - head.cycle - 1,
                           $sformatf("event %0d at cycle %0d sent, first beat at %0d, fourth record back ended at %0d",
                                     head.id, head.cycle, observed[0].first_cycle,
                                     (recent_ends.size() >= 4) ? recent_ends[recent_ends.size() - 4] : -1));
          end
          records++;
          flows[flow] = update.state_sent;
          outcome[head.id] = OUTCOME_SENT;
          entry.tag          = observed[0].tag;
          entry.id           = head.id;
          entry.record       = expected;
          entry.flow         = flow;
          entry.accept_cycle = head.cycle;
          entry.last_cycle   = observed[0].last_cycle;
          matched.push_back(entry);
          recent_ends.push_back(observed[0].last_cycle);
          if (recent_ends.size() > 4) begin
            void'(recent_ends.pop_front());
          end
          void'(observed.pop_front());
        end else if (observed.size() == 0 && !final_pass) begin
          break;
        end else begin
          check_drop(head, expected);
          drops++;
          flows[flow] = update.state_kept;
          outcome[head.id] = OUTCOME_DROPPED;
        end

        lfsr = lfsr_next(lfsr);
        events++;
        void'(accepted.pop_front());
      end
    endfunction

    // Called when nothing is in flight: what is still open was dropped
    function void flush();
      process(1'b1);
      while (observed.size() > 0) begin
        fail($sformatf("%s: record %h at cycle %0d matches no accepted event", name,
                       observed[0].record, observed[0].last_cycle));
        void'(observed.pop_front());
      end
    endfunction

    // Called at a reset of the slice: events still in flight are lost
    function void reset();
      process(1'b0);
      while (observed.size() > 0) begin
        fail($sformatf("%s: record %h at cycle %0d matches no accepted event", name,
                       observed[0].record, observed[0].last_cycle));
        void'(observed.pop_front());
      end
      clear();
    endfunction

    function outcome_t outcome_of(int id);
      if (outcome.exists(id)) begin
        return outcome[id];
      end
      return outcome_t'(0);
    endfunction
  endclass

endpackage
