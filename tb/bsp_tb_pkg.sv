// Reference model and stream checkers of the band splitter testbench
package bsp_tb_pkg;

  localparam int TAPS = bsp_lane_pkg::TAPS;

  // register map
  localparam bit [9:0] REG_ID          = 10'h000;
  localparam bit [9:0] REG_CONTROL     = 10'h001;
  localparam bit [9:0] REG_TRAIN_CFG   = 10'h002;
  localparam bit [9:0] REG_BAND        = 10'h003;
  localparam bit [9:0] REG_STATUS      = 10'h004;
  localparam bit [9:0] REG_NLMS_CYCLES = 10'h005;
  localparam bit [9:0] REG_LIB_INDEX   = 10'h006;
  localparam bit [9:0] REG_LIB_DATA    = 10'h007;
  localparam bit [9:0] REG_CAP_INDEX   = 10'h008;
  localparam bit [9:0] REG_CAP_DATA    = 10'h009;
  localparam bit [9:0] REG_MUTE        = 10'h00A;
  localparam bit [9:0] REG_RESULT_TAP  = 10'h010;
  localparam bit [9:0] REG_LANE_COUNT  = 10'h020;
  localparam bit [9:0] REG_LANE_DROP   = 10'h028;

  localparam bit [31:0] ID_VALUE = 32'h4253_5031;

  localparam bit [31:0] CONTROL_START  = 32'h1;
  localparam bit [31:0] CONTROL_RELOAD = 32'h2;
  localparam bit [31:0] CONTROL_CLEAR  = 32'h4;
  localparam bit [31:0] CONTROL_ABORT  = 32'h8;

  // STATUS bits
  localparam int ST_READY          = 0;
  localparam int ST_TRAIN_BUSY     = 1;
  localparam int ST_TRAIN_DONE     = 2;
  localparam int ST_TRAIN_ABORTED  = 3;
  localparam int ST_MODE           = 4;
  localparam int ST_SWITCH_PENDING = 5;
  localparam int ST_RELOAD_BUSY    = 6;
  localparam int ST_START_REFUSED  = 7;
  localparam int ST_CAP_REFUSED    = 8;

  localparam bit [31:0] UNITY = {16'sd16384, 16'sd0};

  localparam int PROTOTYPE [48] = '{
     -2,    -6,   -12,   -16,   -12,     6,    42,    91,   137,   155,   116,     0,
   -192,  -425,  -631,  -717,  -583,  -156,   583,  1584,  2723,  3824,  4696,  5179,
   5179,  4696,  3824,  2723,  1584,   583,  -156,  -583,  -717,  -631,  -425,  -192,
      0,   116,   155,   137,    91,    42,     6,   -12,   -16,   -12,    -6,    -2};

  // error reporting shared by every part of the bench
  int error_count = 0;
  int error_limit = 30;

  function automatic void bench_error(string text);
    error_count++;
    if (error_count <= error_limit)
      $display("ERROR %0t ns: %s", $realtime, text);
  endfunction

  // arithmetic
  function automatic longint rnd(longint value, int shift);
    if (shift <= 0)
      return value;
    return (value + (64'sd1 <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint sat(longint value, int bits);
    longint high;
    longint low;
    high = (64'sd1 <<< (bits - 1)) - 1;
    low = -(64'sd1 <<< (bits - 1));
    if (value > high)
      return high;
    if (value < low)
      return low;
    return value;
  endfunction

  // position of the leading one, 0 for 0
  function automatic int lead(longint value);
    int position;
    position = 0;
    for (int b = 1; b < 63; b++)
      if (value >= (64'sd1 <<< b))
        position = b;
    return position;
  endfunction

  function automatic longint magnitude(longint value);
    return value < 0 ? -value : value;
  endfunction

  function automatic int word_re(bit [31:0] word);
    return int'($signed(word[31:16]));
  endfunction

  function automatic int word_im(bit [31:0] word);
    return int'($signed(word[15:0]));
  endfunction

  function automatic bit [31:0] pack(longint re, longint im);
    bit [15:0] high;
    bit [15:0] low;
    high = re[15:0];
    low = im[15:0];
    return {high, low};
  endfunction

  function automatic int obs_re(bit [27:0] sample);
    return int'($signed(sample[27:14]));
  endfunction

  function automatic int obs_im(bit [27:0] sample);
    return int'($signed(sample[13:0]));
  endfunction

  function automatic string hex_word(bit [31:0] word);
    int im;
    im = word_im(word);
    return $sformatf("(%0d, %0d)", word_re(word), im);
  endfunction

  // seeded generator, so that Verilator and the four-state simulator see the same stimulus
  class bench_random;
    bit [63:0] state;

    function new(int seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ {32'h0, seed};
      void'(next());
      void'(next());
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[47:16];
    endfunction

    function int range(int low, int high);
      bit [31:0] span;
      span = high - low + 1;
      return low + int'(next() % span);
    endfunction

    function real unit();
      return real'(next()) / 4294967296.0;
    endfunction
  endclass

  // polyphase bank and DFT
  class bsp_frontend;
    longint hist_re [48];
    longint hist_im [48];

    function new();
      clear();
    endfunction

    function void clear();
      for (int i = 0; i < 48; i++) begin
        hist_re[i] = 0;
        hist_im[i] = 0;
      end
    endfunction

    // hist[i] holds x[4m + 3 - i]
    function void push(bit [95:0] frame);
      for (int i = 47; i >= 4; i--) begin
        hist_re[i] = hist_re[i - 4];
        hist_im[i] = hist_im[i - 4];
      end
      for (int j = 0; j < 4; j++) begin
        bit [23:0] sample;
        sample = frame[24 * j +: 24];
        hist_re[3 - j] = longint'($signed(sample[23:12]));
        hist_im[3 - j] = longint'($signed(sample[11:0]));
      end
    endfunction

    static function void times_j(longint re, longint im, int power, output longint out_re, output longint out_im);
      case (power % 4)
        0: begin out_re = re;  out_im = im;  end
        1: begin out_re = -im; out_im = re;  end
        2: begin out_re = -re; out_im = -im; end
        default: begin out_re = im;  out_im = -re; end
      endcase
    endfunction

    // subbands of the frame last pushed; odd_frame selects the odd-bin sign
    function bit [255:0] subbands(bit odd_frame);
      longint u_re [8];
      longint u_im [8];
      bit [255:0] result;
      for (int p = 0; p < 8; p++) begin
        longint sum_re;
        longint sum_im;
        sum_re = 0;
        sum_im = 0;
        for (int l = 0; l < 6; l++) begin
          sum_re += PROTOTYPE[p + 8 * l] * hist_re[p + 8 * l];
          sum_im += PROTOTYPE[p + 8 * l] * hist_im[p + 8 * l];
        end
        u_re[p] = rnd(sum_re, 8);
        u_im[p] = rnd(sum_im, 8);
      end
      for (int k = 0; k < 8; k++) begin
        longint a_re, a_im, b_re, b_im, t_re, t_im, x_re, x_im, v_re, v_im;
        a_re = 0;
        a_im = 0;
        b_re = 0;
        b_im = 0;
        for (int q = 0; q < 4; q++) begin
          times_j(u_re[2 * q], u_im[2 * q], k * q, v_re, v_im);
          a_re += v_re;
          a_im += v_im;
          times_j(u_re[2 * q + 1], u_im[2 * q + 1], k * q, v_re, v_im);
          b_re += v_re;
          b_im += v_im;
        end
        case (k)
          1: begin t_re = rnd(23170 * (b_re - b_im), 15);  t_im = rnd(23170 * (b_re + b_im), 15);  end
          3: begin t_re = rnd(23170 * (-b_re - b_im), 15); t_im = rnd(23170 * (b_re - b_im), 15);  end
          5: begin t_re = rnd(23170 * (b_im - b_re), 15);  t_im = rnd(23170 * (-b_re - b_im), 15); end
          7: begin t_re = rnd(23170 * (b_re + b_im), 15);  t_im = rnd(23170 * (b_im - b_re), 15);  end
          default: times_j(b_re, b_im, k / 2, t_re, t_im);
        endcase
        x_re = a_re + t_re;
        x_im = a_im + t_im;
        if (k % 2 == 1 && odd_frame) begin
          x_re = -x_re;
          x_im = -x_im;
        end
        result[32 * k +: 32] = pack(sat(rnd(x_re, 4), 16), sat(rnd(x_im, 4), 16));
      end
      return result;
    endfunction
  endclass

  // index of the largest tap by |re| + |im|, lowest index on ties
  function automatic int main_tap(bit [31:0] taps [6]);
    int best;
    longint best_size;
    best = 0;
    best_size = -1;
    for (int t = 0; t < TAPS; t++) begin
      longint size;
      size = magnitude(word_re(taps[t])) + magnitude(word_im(taps[t]));
      if (size > best_size) begin
        best = t;
        best_size = size;
      end
    end
    return best;
  endfunction

  // one lane, sample by sample: FIR, trim, mute flag and output ramp
  class lane_state;
    bit [31:0] taps [6];
    bit [31:0] start;
    int delay;
    bit bypass;
    bit mute;
    int hist_re [6];
    int hist_im [6];
    int g_re;
    int g_im;
    int use_re;
    int use_im;
    bit pending;
    int pending_at;
    int pending_re;
    int pending_im;
    int count;
    int blocks;
    longint sum_r;
    longint sum_z;
    longint corr_re;
    longint corr_im;
    int ramp;

    function new();
      for (int t = 0; t < 6; t++) begin
        taps[t] = t == 1 ? UNITY : 32'h0;
        hist_re[t] = 0;
        hist_im[t] = 0;
      end
      start = UNITY;
      delay = 1;
      bypass = 0;
      mute = 0;
      ramp = 0;
      restart();
    endfunction

    function lane_state copy();
      lane_state other;
      other = new();
      other.taps = taps;
      other.start = start;
      other.delay = delay;
      other.bypass = bypass;
      other.mute = mute;
      other.hist_re = hist_re;
      other.hist_im = hist_im;
      other.g_re = g_re;
      other.g_im = g_im;
      other.use_re = use_re;
      other.use_im = use_im;
      other.pending = pending;
      other.pending_at = pending_at;
      other.pending_re = pending_re;
      other.pending_im = pending_im;
      other.count = count;
      other.blocks = blocks;
      other.sum_r = sum_r;
      other.sum_z = sum_z;
      other.corr_re = corr_re;
      other.corr_im = corr_im;
      other.ramp = ramp;
      return other;
    endfunction

    function longint hash();
      longint h;
      h = 64'd1469598103934665603;
      for (int t = 0; t < 6; t++) begin
        h = (h ^ longint'(taps[t])) * 64'd1099511628211;
        h = (h ^ longint'(hist_re[t])) * 64'd1099511628211;
        h = (h ^ longint'(hist_im[t])) * 64'd1099511628211;
      end
      h = (h ^ longint'(start)) * 64'd1099511628211;
      h = (h ^ longint'({bypass, mute, pending, 5'd0, ramp[7:0], delay[15:0]})) * 64'd1099511628211;
      h = (h ^ longint'(g_re)) * 64'd1099511628211;
      h = (h ^ longint'(g_im)) * 64'd1099511628211;
      h = (h ^ longint'(use_re)) * 64'd1099511628211;
      h = (h ^ longint'(use_im)) * 64'd1099511628211;
      h = (h ^ longint'(pending_at)) * 64'd1099511628211;
      h = (h ^ longint'(pending_re)) * 64'd1099511628211;
      h = (h ^ longint'(pending_im)) * 64'd1099511628211;
      h = (h ^ longint'(count)) * 64'd1099511628211;
      h = (h ^ longint'(blocks)) * 64'd1099511628211;
      h = (h ^ sum_r) * 64'd1099511628211;
      h = (h ^ sum_z) * 64'd1099511628211;
      h = (h ^ corr_re) * 64'd1099511628211;
      h = (h ^ corr_im) * 64'd1099511628211;
      return h;
    endfunction

    function void restart();
      g_re = word_re(start) <<< 8;
      g_im = word_im(start) <<< 8;
      use_re = word_re(start);
      use_im = word_im(start);
      pending = 0;
      pending_at = 0;
      pending_re = 0;
      pending_im = 0;
      count = 0;
      blocks = 0;
      sum_r = 0;
      sum_z = 0;
      corr_re = 0;
      corr_im = 0;
    endfunction

    function void commit(bit [31:0] new_taps [6], bit [31:0] new_start);
      taps = new_taps;
      start = TAPS < 6 ? new_start : UNITY;
      delay = main_tap(taps);
      restart();
    endfunction

    function void flush();
      for (int t = 0; t < 6; t++) begin
        hist_re[t] = 0;
        hist_im[t] = 0;
      end
      restart();
    endfunction

    function void set_bypass(bit level);
      if (bypass && !level) begin
        bypass = 0;
        restart();
      end else begin
        bypass = level;
      end
    endfunction

    function void block_end();
      int step;
      longint new_re;
      longint new_im;
      step = blocks < 64 ? 4 : 8;
      new_re = g_re;
      new_im = g_im;

      // magnitude, by the level error rounded down to a power of two
      if (sum_r != sum_z) begin
        int scale;
        scale = (blocks < 64 ? 2 : 4) + lead(sum_r) - lead(magnitude(sum_r - sum_z));
        if (scale < (blocks < 64 ? 2 : 4))
          scale = blocks < 64 ? 2 : 4;
        if (sum_r > sum_z) begin
          new_re = sat(new_re + (new_re >>> scale), 24);
          new_im = sat(new_im + (new_im >>> scale), 24);
        end else begin
          new_re = sat(new_re - (new_re >>> scale), 24);
          new_im = sat(new_im - (new_im >>> scale), 24);
        end
      end

      // phase
      if (magnitude(corr_re) + magnitude(corr_im) >= 64 && magnitude(corr_im) > (magnitude(corr_re) >>> 5)) begin
        longint rot_re;
        longint rot_im;
        if (corr_im > 0) begin
          rot_re = new_re - (new_im >>> step);
          rot_im = new_im + (new_re >>> step);
        end else begin
          rot_re = new_re + (new_im >>> step);
          rot_im = new_im - (new_re >>> step);
        end
        new_re = sat(rot_re, 24);
        new_im = sat(rot_im, 24);
      end

      g_re = int'(new_re);
      g_im = int'(new_im);
      sum_r = 0;
      sum_z = 0;
      corr_re = 0;
      corr_im = 0;
      if (blocks < 64)
        blocks++;
      pending = 1;
      pending_at = count + 12;
      pending_re = g_re >>> 8;
      pending_im = g_im >>> 8;
    endfunction

    // one subband sample in, one FIFO word {mute, I, Q} out
    function bit [32:0] core(bit [31:0] sample);
      longint y_re, y_im, z_re, z_im;
      for (int t = 5; t > 0; t--) begin
        hist_re[t] = hist_re[t - 1];
        hist_im[t] = hist_im[t - 1];
      end
      hist_re[0] = word_re(sample);
      hist_im[0] = word_im(sample);

      if (bypass) begin
        z_re = hist_re[1];
        z_im = hist_im[1];
      end else begin
        longint acc_re;
        longint acc_im;
        acc_re = 0;
        acc_im = 0;
        for (int t = 0; t < TAPS; t++) begin
          longint w_re;
          longint w_im;
          w_re = word_re(taps[t]);
          w_im = word_im(taps[t]);
          acc_re += w_re * hist_re[t] - w_im * hist_im[t];
          acc_im += w_re * hist_im[t] + w_im * hist_re[t];
        end
        y_re = sat(rnd(acc_re, 14), 16);
        y_im = sat(rnd(acc_im, 14), 16);

        if (pending && count == pending_at) begin
          use_re = pending_re;
          use_im = pending_im;
          pending = 0;
        end
        z_re = sat(rnd(use_re * y_re - use_im * y_im, 14), 16);
        z_im = sat(rnd(use_re * y_im + use_im * y_re, 14), 16);

        begin
          longint r_re, r_im, r8_re, r8_im, z8_re, z8_im;
          r_re = hist_re[delay];
          r_im = hist_im[delay];
          r8_re = r_re >>> 8;
          r8_im = r_im >>> 8;
          z8_re = z_re >>> 8;
          z8_im = z_im >>> 8;
          sum_r += magnitude(r_re) + magnitude(r_im);
          sum_z += magnitude(z_re) + magnitude(z_im);
          corr_re += r8_re * z8_re + r8_im * z8_im;
          corr_im += r8_im * z8_re - r8_re * z8_im;
        end
        count++;
        if (count % 16 == 0)
          block_end();
      end
      return {mute, pack(z_re, z_im)};
    endfunction

    // output stage, for every word read from the FIFO
    function bit [31:0] out(bit [32:0] word);
      if (word[32])
        ramp = ramp > 0 ? ramp - 1 : 0;
      else
        ramp = ramp < 16 ? ramp + 1 : 16;
      return pack(rnd(longint'(word_re(word[31:0])) * ramp, 4), rnd(longint'(word_im(word[31:0])) * ramp, 4));
    endfunction
  endclass

  // lane events whose sample position the bench cannot know in advance
  typedef enum int {EV_COMMIT, EV_BYPASS_ON, EV_BYPASS_OFF, EV_MUTE_ON, EV_MUTE_OFF, EV_FLUSH} event_kind;

  class lane_event;
    event_kind kind;
    bit [31:0] taps [6];
    bit [31:0] start;
    int low;
    int high;
    bit known;

    function new(event_kind kind, int low);
      this.kind = kind;
      this.low = low;
      high = -1;
      known = 1;
      start = UNITY;
      for (int t = 0; t < 6; t++)
        taps[t] = 0;
    endfunction

    function void apply(lane_state state);
      case (kind)
        EV_COMMIT:     state.commit(taps, start);
        EV_BYPASS_ON:  state.set_bypass(1);
        EV_BYPASS_OFF: state.set_bypass(0);
        EV_MUTE_ON:    state.mute = 1;
        EV_MUTE_OFF:   state.mute = 0;
        EV_FLUSH:      state.flush();
        default: ;
      endcase
    endfunction
  endclass

  class lane_guess;
    lane_state state;
    int index;
    int next_event;
    int drop_budget;

    function lane_guess copy();
      lane_guess other;
      other = new();
      other.state = state.copy();
      other.index = index;
      other.next_event = next_event;
      other.drop_budget = drop_budget;
      return other;
    endfunction

    function longint key();
      longint h;
      h = state.hash();
      h = (h ^ longint'(index)) * 64'd1099511628211;
      h = (h ^ longint'(next_event)) * 64'd1099511628211;
      return h;
    endfunction
  endclass

  // Compares one lane's valid outputs, as a stream, against every state the model allows.
  // Several guesses live at once only while an event's sample or a run of dropped samples is unresolved.
  class lane_checker;
    int lane;
    bit [31:0] subs [$];
    lane_event events [$];
    lane_guess guesses [$];
    bit [32:0] backlog [$];
    bit hold;
    bit broken;
    int guess_limit;
    bit [31:0] out_log [$];

    function new(int lane);
      this.lane = lane;
      guess_limit = 2048;
      start_epoch();
    endfunction

    // after a core reset
    function void start_epoch();
      lane_guess guess;
      subs.delete();
      events.delete();
      guesses.delete();
      backlog.delete();
      out_log.delete();
      hold = 0;
      broken = 0;
      drop_outputs = 0;
      guess = new();
      guess.state = new();
      guess.index = 0;
      guess.next_event = 0;
      guess.drop_budget = 0;
      guesses.push_back(guess);
    endfunction

    function int produced();
      return subs.size();
    endfunction

    function void add_sample(bit [31:0] word);
      subs.push_back(word);
    endfunction

    function bit [31:0] sample(int index);
      return subs[index];
    endfunction

    function int lowest_index();
      int low;
      low = produced();
      foreach (guesses[i])
        if (guesses[i].index < low)
          low = guesses[i].index;
      return low;
    endfunction

    function lane_event add_event(event_kind kind, int low);
      lane_event item;
      item = new(kind, low);
      events.push_back(item);
      return item;
    endfunction

    // for an event that must come before one already listed
    function lane_event add_event_before(event_kind kind, int low, lane_event anchor);
      lane_event item;
      item = new(kind, low);
      foreach (events[i])
        if (events[i] == anchor) begin
          events.insert(i, item);
          return item;
        end
      events.push_back(item);
      return item;
    endfunction

    // event whose sample is known exactly: applies before sample 'at'
    function lane_event add_boundary_event(event_kind kind);
      lane_event item;
      item = add_event(kind, produced());
      item.high = produced();
      return item;
    endfunction

    function void observe(bit [31:0] value);
      if (hold || backlog.size() > 0)
        backlog.push_back({1'b0, value});
      else
        check(value);
    endfunction

    // lane reset: output ramp restarts and any run of samples may be lost before the next output
    function void lane_reset_mark();
      if (hold || backlog.size() > 0)
        backlog.push_back({1'b1, 32'h0});
      else
        apply_lane_reset();
    endfunction

    function void apply_lane_reset();
      foreach (guesses[i]) begin
        guesses[i].state.ramp = 0;
        guesses[i].drop_budget = -1;
      end
    endfunction

    // samples may be lost anywhere before the next few outputs, with no reset of the ramp
    int drop_outputs;

    function void allow_drops(int outputs);
      drop_outputs = outputs;
    endfunction

    function void release_hold();
      hold = 0;
      while (backlog.size() > 0) begin
        bit [32:0] item;
        item = backlog.pop_front();
        if (item[32])
          apply_lane_reset();
        else
          check(item[31:0]);
      end
    endfunction

    function bit due(lane_event item, int index);
      return item.known && item.high >= 0 && index >= item.high;
    endfunction

    function bit may_apply(lane_event item, int index);
      return item.known && index >= item.low;
    endfunction

    function void check(bit [31:0] value);
      lane_guess work [$];
      lane_guess found [$];
      bit seen [longint];
      bit [31:0] first_expected;
      bit have_expected;
      if (broken)
        return;
      have_expected = 0;
      first_expected = 0;
      foreach (guesses[i]) begin
        if (guesses[i].drop_budget < 0 || drop_outputs > 0)
          guesses[i].drop_budget = produced() - guesses[i].index;
        work.push_back(guesses[i]);
      end
      if (drop_outputs > 0)
        drop_outputs--;

      while (work.size() > 0) begin
        lane_guess guess;
        lane_guess taken;
        bit [32:0] word;
        bit [31:0] expected;
        guess = work.pop_front();

        while (guess.next_event < events.size() && due(events[guess.next_event], guess.index)) begin
          events[guess.next_event].apply(guess.state);
          guess.next_event++;
        end

        if (guess.next_event < events.size() && may_apply(events[guess.next_event], guess.index)) begin
          lane_guess other;
          other = guess.copy();
          events[other.next_event].apply(other.state);
          other.next_event++;
          work.push_back(other);
        end

        if (guess.index >= produced())
          continue;

        taken = guess.copy();
        word = taken.state.core(sample(taken.index));
        expected = taken.state.out(word);
        taken.index++;
        taken.drop_budget = 0;
        if (!have_expected) begin
          first_expected = expected;
          have_expected = 1;
        end
        if (expected == value) begin
          longint key;
          key = taken.key();
          if (!seen.exists(key)) begin
            seen[key] = 1;
            found.push_back(taken);
          end
        end

        if (guess.drop_budget > 0) begin
          void'(guess.state.core(sample(guess.index)));
          guess.index++;
          guess.drop_budget--;
          work.push_back(guess);
        end

        if (work.size() + found.size() > 4 * guess_limit) begin
          bench_error($sformatf("lane %0d: too many open states at output %0d", lane, out_log.size()));
          broken = 1;
          return;
        end
      end

      if (found.size() == 0) begin
        if (have_expected)
          bench_error($sformatf("lane %0d: output %0d is %s, model gives %s (%0d states open)",
                                lane, out_log.size(), hex_word(value), hex_word(first_expected), guesses.size()));
        else
          bench_error($sformatf("lane %0d: output %0d (%s) has no input behind it", lane, out_log.size(), hex_word(value)));
        broken = 1;
        return;
      end
      if (found.size() > guess_limit) begin
        bench_error($sformatf("lane %0d: %0d states still open at output %0d", lane, found.size(), out_log.size()));
        broken = 1;
        return;
      end
      guesses = found;
      out_log.push_back(value);
    endfunction

    // every sample produced must have come out (traffic stopped and drained)
    function void drained();
      lane_guess kept [$];
      if (broken || hold || backlog.size() > 0)
        return;
      foreach (guesses[i])
        if (guesses[i].index == produced())
          kept.push_back(guesses[i]);
      if (kept.size() == 0) begin
        bench_error($sformatf("lane %0d: %0d samples entered, the output stream stops at sample %0d",
                              lane, produced(), lowest_index()));
        broken = 1;
        return;
      end
      guesses = kept;
    endfunction

    function int open_states();
      return guesses.size();
    endfunction

    // index that all states agree on, or -1
    function int agreed_index();
      int index;
      if (guesses.size() == 0)
        return -1;
      index = guesses[0].index;
      foreach (guesses[i])
        if (guesses[i].index != index)
          return -1;
      return index;
    endfunction

    function bit [31:0] active_tap(int t);
      return guesses.size() > 0 ? guesses[0].state.taps[t] : 32'h0;
    endfunction
  endclass

  // Lag search, NLMS and normalization of one training, from the two captures
  class bsp_training;
    int ref_re [1024];
    int ref_im [1024];
    int obs_re [1024];
    int obs_im [1024];
    int tap_count;
    int step;
    int offset;
    int lag;
    int align;
    int norm;
    longint w_re [6];
    longint w_im [6];
    bit [31:0] result [6];

    function void set_config(bit [31:0] setting);
      tap_count = setting[6:4];
      if (tap_count == 0 || tap_count > TAPS)
        tap_count = TAPS;
      step = setting[11:8];
      offset = int'($signed(setting[23:16]));
    endfunction

    function void aligned(int n, output longint re, output longint im);
      int position;
      position = n + align;
      if (position < 0 || position > 1023) begin
        re = 0;
        im = 0;
      end else begin
        re = obs_re[position];
        im = obs_im[position];
      end
    endfunction

    function void search_lag();
      bit [79:0] best;
      best = 0;
      lag = -4;
      for (int l = -4; l <= 4; l++) begin
        longint c_re;
        longint c_im;
        bit [79:0] metric;
        c_re = 0;
        c_im = 0;
        for (int n = 8; n <= 263; n++) begin
          int position;
          position = n + offset + l;
          if (position >= 0 && position <= 1023) begin
            c_re += longint'(ref_re[n]) * obs_re[position] + longint'(ref_im[n]) * obs_im[position];
            c_im += longint'(ref_im[n]) * obs_re[position] - longint'(ref_re[n]) * obs_im[position];
          end
        end
        metric = 80'(magnitude(c_re)) * 80'(magnitude(c_re)) + 80'(magnitude(c_im)) * 80'(magnitude(c_im));
        if (l == -4 || metric > best) begin
          best = metric;
          lag = l;
        end
      end
      align = offset + lag;
    endfunction

    function void nlms();
      for (int t = 0; t < 6; t++) begin
        w_re[t] = (t == 1 && tap_count > 1) ? (64'sd1 <<< 22) : 0;
        w_im[t] = 0;
      end
      for (int n = tap_count; n <= 1023; n++) begin
        longint o_re [6];
        longint o_im [6];
        longint y_re, y_im, e_re, e_im, power;
        int level, shift;
        if (n + align < 0 || n + align > 1023)
          continue;
        y_re = 0;
        y_im = 0;
        power = 0;
        for (int t = 0; t < tap_count; t++) begin
          longint w18_re;
          longint w18_im;
          aligned(n - t, o_re[t], o_im[t]);
          w18_re = w_re[t] >>> 6;
          w18_im = w_im[t] >>> 6;
          y_re += w18_re * o_re[t] - w18_im * o_im[t];
          y_im += w18_re * o_im[t] + w18_im * o_re[t];
          power += o_re[t] * o_re[t] + o_im[t] * o_im[t];
        end
        y_re = sat(rnd(y_re, 14), 16);
        y_im = sat(rnd(y_im, 14), 16);
        e_re = sat(ref_re[n - 1] - y_re, 16);
        e_im = sat(ref_im[n - 1] - y_im, 16);
        level = 0;
        for (int b = 0; b < 63; b++)
          if (power >= (64'sd1 <<< b))
            level = b;
        if (level < 20)
          level = 20;
        shift = step + level - 20;
        for (int t = 0; t < tap_count; t++) begin
          longint p_re;
          longint p_im;
          p_re = e_re * o_re[t] + e_im * o_im[t];
          p_im = e_im * o_re[t] - e_re * o_im[t];
          if (shift > 0) begin
            p_re = rnd(p_re, shift);
            p_im = rnd(p_im, shift);
          end
          w_re[t] = sat(w_re[t] + p_re, 24);
          w_im[t] = sat(w_im[t] + p_im, 24);
        end
      end
    endfunction

    function void normalize();
      longint s_re;
      longint s_im;
      longint m2;
      s_re = 0;
      s_im = 0;
      for (int t = 0; t < tap_count; t++) begin
        s_re += w_re[t];
        s_im += w_im[t];
      end
      m2 = s_re * s_re + s_im * s_im;
      norm = 7;
      for (int k = -2; k <= 7; k++) begin
        if (m2 < (64'sd1 <<< (2 * k + 44))) begin
          norm = k;
          break;
        end
      end
      for (int t = 0; t < 6; t++) begin
        if (t < tap_count)
          result[t] = pack(sat(rnd(w_re[t], 8 + norm), 16), sat(rnd(w_im[t], 8 + norm), 16));
        else
          result[t] = 0;
      end
    endfunction

    function void run();
      search_lag();
      nlms();
      normalize();
    endfunction
  endclass

endpackage
