`timescale 1ns/1ps

module xpic_tb;

  import xpic_model_pkg::*;
  import xpic_top_model_pkg::*;

  // TIMING
  localparam int  LATENCY     = 12;    // chn_* edge to rtr_* edge for a sample released at age 0
  localparam int  MODEL_LAG   = 48;    // the model runs this many cycles behind the ports
  localparam int  REINIT_GAP  = 64;    // quiet cycles that mark an initialization in traffic
  localparam int  INIT_WAIT   = 12;    // write-backs drain before the first initialization write
  localparam int  INIT_CYCLES = 256;   // every initialization writes 256 words
  localparam int  READY_LIMIT = 272;   // initialization request to sts_ready
  localparam int  RING_ACT    = 4;     // clk cycles from the update edge to the register load
  localparam int  AGE_LIMIT   = 5;     // oldest age at which a buffered sample is released
  localparam real RING_PERIOD = 50.3;  // 20 MHz within 1%, so the clocks drift against each other
  localparam real RING_PHASE  = 3.7;
  localparam int  RING_HOLD   = 8;     // transfer time in ring_clk cycles
  localparam int  HISTORY     = 16;

  localparam logic [7:0] CTRL         = 8'h01;
  localparam logic [7:0] STATUS       = 8'h02;
  localparam logic [7:0] BEAM_CFG     = 8'h04;
  localparam logic [7:0] BEAM_CMA     = 8'h08;
  localparam logic [7:0] ISO_CFG      = 8'h0C;
  localparam logic [7:0] BEAM_HAZARD  = 8'h10;
  localparam logic [7:0] BEAM_DROP    = 8'h14;
  localparam logic [7:0] ISO_HAZARD   = 8'h18;
  localparam logic [7:0] ALIGN_DROP   = 8'h19;
  localparam logic [7:0] ALIGN_MISS   = 8'h1A;
  localparam logic [7:0] MBIST_RESULT = 8'h1C;

  localparam int TAG_PLAN   = 0;
  localparam int TAG_REPEAT = 1;

  localparam int EV_CONFIG = 0;
  localparam int EV_CLEAR  = 1;
  localparam int EV_INIT   = 2;
  localparam int EV_WINDOW = 3;
  localparam int EV_RESET  = 4;

  localparam int WINDOW_INIT  = 0;
  localparam int WINDOW_RESET = 1;

  real period_ns;
  real rst_min_ns;
  real ring_rst_min_ns;
  string test_name;
  int seed;

  // PORTS
  logic        clk;
  logic        ring_clk;
  logic        rst_n;
  logic        ring_rst_n;
  logic [3:0]  chn_valid;
  logic [3:0]  chn_frame;
  logic [31:0] chn_tag;
  logic [31:0] chn_hi;
  logic [31:0] chn_hq;
  logic [31:0] chn_vi;
  logic [31:0] chn_vq;
  logic [3:0]  rtr_valid;
  logic [3:0]  rtr_frame;
  logic [31:0] rtr_tag;
  logic [39:0] rtr_hi;
  logic [39:0] rtr_hq;
  logic [39:0] rtr_vi;
  logic [39:0] rtr_vq;
  logic        ring_din;
  logic        ring_capture;
  logic        ring_update;
  logic        ring_dout;
  logic        mbist_en;
  logic        mbist_done;
  logic        mbist_fail;
  logic        test_mode;
  logic        scan_en;
  logic [41:0] scan_in;
  logic [41:0] scan_out;

  xpic_top dut (
    .clk          (clk),
    .ring_clk     (ring_clk),
    .rst_n        (rst_n),
    .ring_rst_n   (ring_rst_n),
    .chn_valid    (chn_valid),
    .chn_frame    (chn_frame),
    .chn_tag      (chn_tag),
    .chn_hi       (chn_hi),
    .chn_hq       (chn_hq),
    .chn_vi       (chn_vi),
    .chn_vq       (chn_vq),
    .rtr_valid    (rtr_valid),
    .rtr_frame    (rtr_frame),
    .rtr_tag      (rtr_tag),
    .rtr_hi       (rtr_hi),
    .rtr_hq       (rtr_hq),
    .rtr_vi       (rtr_vi),
    .rtr_vq       (rtr_vq),
    .ring_din     (ring_din),
    .ring_capture (ring_capture),
    .ring_update  (ring_update),
    .ring_dout    (ring_dout),
    .mbist_en     (mbist_en),
    .mbist_done   (mbist_done),
    .mbist_fail   (mbist_fail),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // REPORTING
  int errors;
  int reported;

  function automatic void fail(string message);
    errors++;
    if (reported < 40) begin
      reported++;
      $display("[%0.1f ns] MISMATCH %s", $realtime, message);
    end
  endfunction

  function automatic void note(string message);
    $display("[%0.1f ns] %s: %s", $realtime, test_name, message);
  endfunction

  // CLOCKS
  function automatic real clock_period();
    real value;
    if (!$value$plusargs("period_ns=%f", value))
      value = 6.25;
    return value;
  endfunction

  initial begin
    clk = 1'b0;
    period_ns = clock_period();
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #(RING_PHASE);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  longint cycle;

  initial cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  longint ring_cycle;

  initial ring_cycle = 0;

  always @(posedge ring_clk)
    ring_cycle <= ring_cycle + 1;

  // TRAFFIC SETTINGS
  bit          traffic_on;
  int          plan_size;
  logic [7:0]  plan_tag [256];
  int          plan_index;
  int          offset [4];
  bit          silent [4];
  int          gap_percent;
  int          erase_percent;
  int          erase_beam;
  int          erase_period;       // erase_beam loses the samples at multiples of this stream position
  int          follow [4];         // 0 own symbols, +1 or -1 the neighbour's sample, negated for -1
  int          tag_mode;
  int          amplitude_h;
  int          amplitude_v;
  int unsigned stream_seed;
  longint      at_limit [4][4][2];  // inputs at +127 and -128, by beam and by hi, hq, vi, vq

  // master stream, one entry per cycle, which each beam follows at its offset
  bit          master_valid [HISTORY];
  logic [7:0]  master_tag [HISTORY];
  logic        master_frame [HISTORY];
  int unsigned master_pos [HISTORY];
  int unsigned stream_pos;
  logic [7:0]  fresh_tag;
  int          repeat_hazards;     // samples within 10 cycles of the same tag
  int          repeat_at [13];     // repeats by distance

  // STIMULUS
  function automatic int unsigned mix(int unsigned a, int unsigned b);
    int unsigned h;
    h = a * 32'h9E37_79B1 + b * 32'h85EB_CA77 + 32'h1656_67B1;
    h = h ^ (h >> 15);
    h = h * 32'h2C1B_3C6D;
    h = h ^ (h >> 12);
    h = h * 32'h297A_2D39;
    h = h ^ (h >> 15);
    return h;
  endfunction

  function automatic int sat8(int value);
    if (value > 127)
      return 127;
    if (value < -128)
      return -128;
    return value;
  endfunction

  function automatic int scale8(int value);
    return (value + 128) >>> 8;
  endfunction

  // QPSK symbols of one beam, with leakage from the other polarization and the neighbour
  function automatic sample_t make_sample(int beam, int unsigned pos, logic [7:0] tag, logic frame);
    sample_t s;
    int unsigned own;
    int unsigned other;
    int t;
    int h_i;
    int h_q;
    int v_i;
    int v_q;
    int n_hi;
    int n_hq;
    int n_vi;
    int n_vq;
    int cross_i;
    int cross_q;
    int back_i;
    int back_q;
    int beam_i;
    int beam_q;
    int x_hi;
    int x_hq;
    int x_vi;
    int x_vq;

    own = mix(stream_seed * 8 + beam, pos);
    other = mix(stream_seed * 8 + (beam ^ 1), pos);
    t = int'(tag);
    h_i = own[0] ? amplitude_h : -amplitude_h;
    h_q = own[1] ? amplitude_h : -amplitude_h;
    v_i = own[2] ? amplitude_v : -amplitude_v;
    v_q = own[3] ? amplitude_v : -amplitude_v;
    n_hi = other[0] ? amplitude_h : -amplitude_h;
    n_hq = other[1] ? amplitude_h : -amplitude_h;
    n_vi = other[2] ? amplitude_v : -amplitude_v;
    n_vq = other[3] ? amplitude_v : -amplitude_v;
    x_hi = h_i + int'(own[10:8]) - 3;
    x_hq = h_q + int'(own[13:11]) - 3;
    x_vi = v_i + int'(own[16:14]) - 3;
    x_vq = v_q + int'(own[19:17]) - 3;

    // leakage coefficients in units of 1/256, varying with the subchannel
    cross_i = 40 + ((t * 5 + beam * 3) % 17) - 8;
    cross_q = ((t * 11 + beam) % 25) - 12;
    back_i = -30 + ((t * 7 + beam * 5) % 15) - 7;
    back_q = 24 + ((t * 3 + beam) % 11) - 5;
    beam_i = 28 + ((t * 3 + beam * 2) % 13) - 6;
    beam_q = ((t * 7) % 19) - 9;
    x_hi += scale8(cross_i * v_i - cross_q * v_q) + scale8(beam_i * n_hi - beam_q * n_hq);
    x_hq += scale8(cross_i * v_q + cross_q * v_i) + scale8(beam_i * n_hq + beam_q * n_hi);
    x_vi += scale8(back_i * h_i - back_q * h_q) + scale8(beam_i * n_vi - beam_q * n_vq);
    x_vq += scale8(back_i * h_q + back_q * h_i) + scale8(beam_i * n_vq + beam_q * n_vi);
    s.valid = 1'b1;
    s.frame = frame;
    s.tag = tag;
    s.hi = 8'(sat8(x_hi));
    s.hq = 8'(sat8(x_hq));
    s.vi = 8'(sat8(x_vi));
    s.vq = 8'(sat8(x_vq));
    return s;
  endfunction

  function automatic sample_t follow_sample(int beam, int unsigned pos, logic [7:0] tag, logic frame);
    sample_t s;
    s = make_sample(beam ^ 1, pos, tag, frame);
    if (follow[beam] < 0) begin
      s.hi = 8'(sat8(-int'($signed(s.hi))));
      s.hq = 8'(sat8(-int'($signed(s.hq))));
      s.vi = 8'(sat8(-int'($signed(s.vi))));
      s.vq = 8'(sat8(-int'($signed(s.vq))));
    end
    return s;
  endfunction

  function automatic bit tag_recent(longint n, logic [7:0] tag, int distance);
    for (int d = 1; d <= distance; d++) begin
      if (n - d >= 0 && master_valid[(n - d) % HISTORY] && master_tag[(n - d) % HISTORY] == tag)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // repeats at the distances of interest, otherwise a tag unused for 12 cycles
  function automatic logic [7:0] repeat_tag(longint n);
    int distance;
    int choice;
    choice = $urandom_range(99);
    if (choice < 50) begin
      case (choice % 5)
        0: distance = 1;
        1: distance = 2;
        2: distance = 10;
        3: distance = 11;
        default: distance = 12;
      endcase
      if (n - distance >= 0 && master_valid[(n - distance) % HISTORY])
        return master_tag[(n - distance) % HISTORY];
    end
    do
      fresh_tag = fresh_tag + 8'd1;
    while (tag_recent(n, fresh_tag, 12));
    return fresh_tag;
  endfunction

  typedef struct packed {
    longint          edge_index;
    logic            in_reset;
    sample_t [3:0]   beam;
  } cycle_in_t;

  cycle_in_t input_log [$];

  function automatic void drive_inputs();
    longint n;
    int slot;
    int source;
    sample_t s;
    cycle_in_t record;
    logic [7:0] values [4];

    n = cycle + 1;
    slot = int'(n % HISTORY);
    master_valid[slot] = 1'b0;
    if (traffic_on && int'($urandom_range(99)) >= gap_percent) begin
      master_valid[slot] = 1'b1;
      master_pos[slot] = stream_pos;
      stream_pos++;
      if (tag_mode == TAG_REPEAT) begin
        master_tag[slot] = repeat_tag(n);
        master_frame[slot] = ($urandom_range(15) == 0);
        if (tag_recent(n, master_tag[slot], 10))
          repeat_hazards++;
        for (int d = 1; d <= 12; d++) begin
          if (n - d >= 0 && master_valid[(n - d) % HISTORY] && master_tag[(n - d) % HISTORY] == master_tag[slot])
            repeat_at[d]++;
        end
      end else begin
        master_tag[slot] = plan_tag[plan_index];
        master_frame[slot] = (plan_index == 0);
        plan_index = (plan_index + 1) % plan_size;
      end
    end

    record.edge_index = n;
    record.in_reset = (rst_n !== 1'b1);
    for (int b = 0; b < 4; b++) begin
      source = int'(n) - offset[b];
      s = sample_t'(42'({$urandom, $urandom}));
      s.valid = 1'b0;
      if (source >= 0 && master_valid[source % HISTORY] && !silent[b]
          && !(erase_percent > 0 && int'($urandom_range(99)) < erase_percent)
          && !(erase_period > 0 && b == erase_beam && master_pos[source % HISTORY] % erase_period == 0)) begin
        if (follow[b] != 0)
          s = follow_sample(b, master_pos[source % HISTORY], master_tag[source % HISTORY],
                            master_frame[source % HISTORY]);
        else
          s = make_sample(b, master_pos[source % HISTORY], master_tag[source % HISTORY],
                          master_frame[source % HISTORY]);
      end
      record.beam[b] = s;
      if (s.valid) begin
        values = '{s.hi, s.hq, s.vi, s.vq};
        foreach (values[k]) begin
          if (values[k] == 8'h7F)
            at_limit[b][k][0]++;
          if (values[k] == 8'h80)
            at_limit[b][k][1]++;
        end
      end
      chn_valid[b] = s.valid;
      chn_frame[b] = s.frame;
      chn_tag[8 * b +: 8] = s.tag;
      chn_hi[8 * b +: 8] = s.hi;
      chn_hq[8 * b +: 8] = s.hq;
      chn_vi[8 * b +: 8] = s.vi;
      chn_vq[8 * b +: 8] = s.vq;
    end
    input_log.push_back(record);
  endfunction

  // OUTPUT MONITOR
  typedef struct packed {
    longint            at;
    logic              frame;
    logic [7:0]        tag;
    logic signed [9:0] hi;
    logic signed [9:0] hq;
    logic signed [9:0] vi;
    logic signed [9:0] vq;
  } output_t;

  output_t dut_out [4][$];

  bit     x_checks;
  longint last_output;
  bit     resync_armed;
  int     resync_kind;
  longint resync_from;
  longint resync_cycle;
  bit     resync_known;
  longint reinit_cycles;
  longint throughput_count;
  longint throughput_from;
  longint throughput_to;
  longint output_count [4];
  longint power_sum [4][2];
  longint power_count [4];
  bit     power_on;

  function automatic void monitor_outputs();
    output_t o;
    bit any;

    if (x_checks) begin
      if ($isunknown(rtr_valid))
        fail($sformatf("rtr_valid unknown (%b) at cycle %0d", rtr_valid, cycle));
      if ($isunknown(mbist_done) || $isunknown(mbist_fail))
        fail($sformatf("mbist_done/mbist_fail unknown at cycle %0d", cycle));
      if ($isunknown(ring_dout))
        fail($sformatf("ring_dout unknown at cycle %0d", cycle));
    end

    any = 1'b0;
    for (int b = 0; b < 4; b++) begin
      if (rtr_valid[b] !== 1'b1)
        continue;
      any = 1'b1;
      if ($isunknown(rtr_frame[b]))
        fail($sformatf("rtr_frame[%0d] unknown at cycle %0d", b, cycle));
      o.at = cycle;
      o.frame = rtr_frame[b];
      o.tag = rtr_tag[8 * b +: 8];
      o.hi = rtr_hi[10 * b +: 10];
      o.hq = rtr_hq[10 * b +: 10];
      o.vi = rtr_vi[10 * b +: 10];
      o.vq = rtr_vq[10 * b +: 10];
      dut_out[b].push_back(o);
      output_count[b]++;
      if (cycle >= throughput_from && cycle < throughput_to)
        throughput_count++;
      if (power_on) begin
        power_sum[b][0] += longint'($signed(o.hi)) * $signed(o.hi) + longint'($signed(o.hq)) * $signed(o.hq);
        power_sum[b][1] += longint'($signed(o.vi)) * $signed(o.vi) + longint'($signed(o.vq)) * $signed(o.vq);
        power_count[b]++;
      end
    end

    // first output after an initialization or reset seen in traffic
    if (any && resync_armed && cycle > resync_from
        && (resync_kind == WINDOW_RESET || cycle - last_output >= REINIT_GAP)) begin
      resync_armed = 1'b0;
      resync_known = 1'b1;
      resync_cycle = cycle - LATENCY + 1;
      reinit_cycles = cycle - resync_from;
    end
    if (any)
      last_output = cycle;
  endfunction

  // MODEL AND SCOREBOARD
  xpic_top_model model;
  xpic_ring_regs expected;

  typedef struct {
    longint      at;
    int          kind;
    int          window;
    logic [31:0] beam_cfg [4];
    logic [31:0] beam_cma [4];
    logic [31:0] iso_cfg;
  } event_t;

  event_t events [$];
  bit     window_active;
  longint windows_closed;
  longint compared;
  longint discarded;

  function automatic void push_event(int kind, longint at, int window = 0);
    event_t e;
    int position;
    e.at = at;
    e.kind = kind;
    e.window = window;
    for (int b = 0; b < 4; b++) begin
      e.beam_cfg[b] = expected.beam_cfg[b];
      e.beam_cma[b] = expected.beam_cma[b];
    end
    e.iso_cfg = expected.iso_cfg;
    position = events.size();
    while (position > 0 && events[position - 1].at > at)
      position--;
    events.insert(position, e);
  endfunction

  function automatic void apply_event(event_t e);
    case (e.kind)
      EV_CONFIG: begin
        for (int b = 0; b < 4; b++) begin
          model.regs.beam_cfg[b] = e.beam_cfg[b];
          model.regs.beam_cma[b] = e.beam_cma[b];
        end
        model.regs.iso_cfg = e.iso_cfg;
        model.apply_config();
      end
      EV_CLEAR: model.clear_counts();
      EV_INIT: model.initialize();
      EV_RESET: model.reset();
      EV_WINDOW: window_active = 1'b1;
      default: ;
    endcase
  endfunction

  function automatic string show(int beam, logic [7:0] tag, logic frame, logic signed [9:0] hi, hq, vi, vq);
    return $sformatf("beam %0d tag %0d frame %0d H (%0d, %0d) V (%0d, %0d)", beam, tag, frame, hi, hq, vi, vq);
  endfunction

  function automatic void compare(longint step);
    longint due;
    output_t o;

    due = step + LATENCY - 1;
    for (int b = 0; b < 4; b++) begin
      while (dut_out[b].size() > 0 && dut_out[b][0].at < due) begin
        o = dut_out[b].pop_front();
        fail($sformatf("unexpected output at cycle %0d: %s", o.at, show(b, o.tag, o.frame, o.hi, o.hq, o.vi, o.vq)));
      end
      if (!model.out_valid[b])
        continue;
      if (dut_out[b].size() == 0 || dut_out[b][0].at > due) begin
        fail($sformatf("missing output due at cycle %0d: expected %s", due,
                       show(b, model.out_tag[b], model.out_frame[b], model.out_hi[b], model.out_hq[b],
                            model.out_vi[b], model.out_vq[b])));
        continue;
      end
      o = dut_out[b].pop_front();
      compared++;
      if (o.tag !== model.out_tag[b] || o.frame !== model.out_frame[b] || o.hi !== model.out_hi[b]
          || o.hq !== model.out_hq[b] || o.vi !== model.out_vi[b] || o.vq !== model.out_vq[b])
        fail($sformatf("output at cycle %0d: expected %s, got %s", o.at,
                       show(b, model.out_tag[b], model.out_frame[b], model.out_hi[b], model.out_hq[b],
                            model.out_vi[b], model.out_vq[b]),
                       show(b, o.tag, o.frame, o.hi, o.hq, o.vi, o.vq)));
    end
  endfunction

  function automatic void model_step(cycle_in_t record);
    longint step;
    sample_t in [4];
    bit ready;

    step = record.edge_index + 1;
    while (events.size() > 0 && events[0].at <= step)
      apply_event(events.pop_front());

    if (window_active && resync_known && step >= resync_cycle) begin
      window_active = 1'b0;
      resync_known = 1'b0;
      windows_closed++;
      model.initialize();
      for (int b = 0; b < 4; b++) begin
        while (dut_out[b].size() > 0 && dut_out[b][0].at < resync_cycle + LATENCY - 1) begin
          void'(dut_out[b].pop_front());
          discarded++;
        end
      end
    end

    for (int b = 0; b < 4; b++) begin
      in[b] = record.beam[b];
      if (record.in_reset)
        in[b].valid = 1'b0;
    end
    ready = !window_active;
    model.cycle(in, ready);
    if (!window_active)
      compare(step);
  endfunction

  // Outputs are judged from the first clock edge on. A netlist's registers
  // start at random, and clk itself may fall at time zero.
  always @(negedge clk) begin
    if (cycle > 0)
      monitor_outputs();
    drive_inputs();
    while (input_log.size() > 0 && input_log[0].edge_index + MODEL_LAG <= cycle)
      model_step(input_log.pop_front());
  end

  // a window of unchecked outputs, from the in-flight samples of an event to the first
  // valid sample after the initialization that follows it
  task automatic open_window(int kind);
    push_event(EV_WINDOW, cycle - LATENCY - 2, kind);
    if (kind == WINDOW_RESET)
      push_event(EV_RESET, cycle);
    resync_known = 1'b0;
    resync_armed = 1'b1;
    resync_kind = kind;
    resync_from = cycle;
    if (last_output < cycle)
      last_output = cycle;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_window_closed(int limit, int latest = 0);
    longint closed;
    closed = windows_closed;
    for (int i = 0; i < limit && windows_closed == closed; i++)
      @(negedge clk);
    if (windows_closed == closed)
      fail($sformatf("no valid output within %0d cycles after the initialization or reset", limit));
    else if (reinit_cycles < INIT_WAIT + INIT_CYCLES)
      fail($sformatf("outputs resumed %0d cycles after the event, before the %0d-cycle wait and 256 words",
                     reinit_cycles, INIT_WAIT));
    else if (latest > 0 && reinit_cycles > latest)
      fail($sformatf("outputs resumed %0d cycles after the event, later than %0d", reinit_cycles, latest));
    else
      note($sformatf("outputs resumed %0d cycles after the event", reinit_cycles));
  endtask

  // stop the streams and let the model catch up with the ports
  task automatic drain();
    traffic_on = 1'b0;
    wait_cycles(MODEL_LAG + LATENCY + 24);
  endtask

  // RING HOST
  logic ring_sample;
  realtime ring_fall;

  always @(negedge ring_clk)
    ring_fall = $realtime;

  // Pins change in the low phase of ring_clk, well away from its rising edge.
  task automatic ring_tick(input logic din, input logic update, input logic capture);
    if (ring_clk !== 1'b0 || $realtime - ring_fall > RING_PERIOD / 2.0 - 2.0) begin
      @(negedge ring_clk);
      ring_fall = $realtime;
    end
    ring_din = din;
    ring_update = update;
    ring_capture = capture;
    @(posedge ring_clk);
    @(negedge ring_clk);
    ring_fall = $realtime;
    ring_update = 1'b0;
    ring_capture = 1'b0;
    ring_sample = ring_dout;
  endtask

  // the bit leaving at each shift edge is collected just before that edge
  task automatic ring_shift(input logic [39:0] word, output logic [39:0] leaving);
    for (int i = 0; i < 40; i++) begin
      leaving[i] = ring_sample;
      ring_tick(word[i], 1'b0, 1'b0);
    end
  endtask

  task automatic ring_shift_in(input logic [39:0] word);
    logic [39:0] leaving;
    ring_shift(word, leaving);
  endtask

  // A write whose effect on the mirror the caller decides. Without settle, the next
  // command's 40 shift edges cover the transfer time.
  task automatic ring_write_raw(input logic [7:0] addr, input logic [31:0] data, input bit settle = 1'b1);
    logic [39:0] leaving;
    ring_shift({addr, data}, leaving);
    ring_tick(1'b0, 1'b1, 1'b0);
    if (settle)
      repeat (RING_HOLD) ring_tick(1'b0, 1'b0, 1'b0);
  endtask

  task automatic ring_write(input logic [7:0] addr, input logic [31:0] data, input bit settle = 1'b1);
    ring_write_raw(addr, data, settle);
    expected.write(addr, data);
    if (xpic_ring_regs::is_read_write(addr))
      push_event(EV_CONFIG, cycle);
    if (addr == CTRL && data[1])
      push_event(EV_CLEAR, cycle);
  endtask

  // Reads in a row: each command word shifts out the data of the read before it.
  task automatic ring_read_batch(input logic [7:0] addrs [$], output logic [31:0] values [$]);
    logic [39:0] leaving;
    values.delete();
    for (int i = 0; i < addrs.size(); i++) begin
      ring_shift({addrs[i], 32'h0}, leaving);
      if (i > 0)
        values.push_back(leaving[31:0]);
      ring_tick(1'b0, 1'b0, 1'b1);
      if (addrs[i] != 8'h00)
        repeat (RING_HOLD) ring_tick(1'b0, 1'b0, 1'b0);
    end
    for (int i = 0; i < 32; i++) begin
      leaving[i] = ring_sample;
      ring_tick(1'b0, 1'b0, 1'b0);
    end
    values.push_back(leaving[31:0]);
  endtask

  task automatic ring_read(input logic [7:0] addr, output logic [31:0] data);
    logic [7:0] addrs [$];
    logic [31:0] values [$];
    addrs.push_back(addr);
    ring_read_batch(addrs, values);
    data = values[0];
  endtask

  task automatic ring_status(output logic [3:0] status);
    logic [31:0] data;
    ring_read(8'h00, data);
    status = data[3:0];
  endtask

  // Status read at the next edge with no address shifted in, which needs sr[39:32]
  // at zero, as it is after ring_rst_n. Also returns the capture edge and rst_n there.
  task automatic ring_status_at_once(output logic [3:0] status, output longint capture_cycle,
                                     output logic capture_rst_n);
    logic [31:0] data;
    ring_tick(1'b0, 1'b0, 1'b1);
    capture_cycle = ring_cycle;
    capture_rst_n = rst_n;
    for (int i = 0; i < 32; i++) begin
      data[i] = ring_sample;
      ring_tick(1'b0, 1'b0, 1'b0);
    end
    status = data[3:0];
  endtask

  task automatic check_regs(input logic [7:0] addrs [$], input logic [31:0] wants [$], input string what);
    logic [31:0] values [$];
    logic [31:0] mask;
    ring_read_batch(addrs, values);
    foreach (addrs[i]) begin
      mask = xpic_ring_regs::field_mask(addrs[i]);
      if (!xpic_ring_regs::is_used(addrs[i]))
        mask = '1;
      if ((values[i] & mask) !== (wants[i] & mask))
        fail($sformatf("%s: register 0x%02h reads %h, expected %h (mask %h)", what, addrs[i], values[i],
                       wants[i], mask));
    end
  endtask

  task automatic check_reg(input logic [7:0] addr, input logic [31:0] want, input string what);
    logic [7:0] addrs [$];
    logic [31:0] wants [$];
    addrs.push_back(addr);
    wants.push_back(want);
    check_regs(addrs, wants, what);
  endtask

  task automatic check_config(input string what);
    logic [7:0] addrs [$];
    logic [31:0] wants [$];
    for (int b = 0; b < 4; b++) begin
      addrs.push_back(BEAM_CFG + b);
      wants.push_back(expected.beam_cfg[b]);
      addrs.push_back(BEAM_CMA + b);
      wants.push_back(expected.beam_cma[b]);
    end
    addrs.push_back(ISO_CFG);
    wants.push_back(expected.iso_cfg);
    check_regs(addrs, wants, what);
  endtask

  // counters against the model, read at a quiet time
  // After rst_n in traffic, ALIGN_DROP may fall short of the model by the samples that
  // arrive while the reset synchronizer still holds u_align.
  task automatic check_counters(input string what, input bit align_only = 1'b0, input int drop_slack = 0);
    logic [7:0] addrs [$];
    logic [31:0] wants [$];
    logic [31:0] drops;
    wait_cycles(MODEL_LAG + 4);
    for (int i = 0; i < 11; i++) begin
      if (align_only && i < 8)
        continue;
      if (drop_slack > 0 && i == 9)
        continue;
      addrs.push_back((i < 8) ? BEAM_HAZARD + i : ISO_HAZARD + (i - 8));
      wants.push_back(model.counter(addrs[addrs.size() - 1]));
    end
    check_regs(addrs, wants, what);
    if (drop_slack > 0) begin
      ring_read(ALIGN_DROP, drops);
      if (drops[15:0] > model.counter(ALIGN_DROP) || drops[15:0] + drop_slack < model.counter(ALIGN_DROP))
        fail($sformatf("%s: ALIGN_DROP reads %0d, expected %0d less at most %0d", what, drops[15:0],
                       model.counter(ALIGN_DROP), drop_slack));
      else
        note($sformatf("ALIGN_DROP %0d against %0d in the model", drops[15:0], model.counter(ALIGN_DROP)));
    end
  endtask

  task automatic clear_counters();
    ring_write(CTRL, 32'h2);
  endtask

  bit reset_flag;

  task automatic check_status(input logic [3:0] ready_beams, input logic iso_ready, input string what,
                              input logic [7:0] mask = 8'hFF);
    logic [31:0] want;
    logic [31:0] data;
    want = {24'd0, mbist_fail, mbist_done, iso_ready, ready_beams, reset_flag};
    ring_read(STATUS, data);
    if ((data[7:0] & mask) !== (want[7:0] & mask))
      fail($sformatf("%s: STATUS reads %h, expected %h (mask %h)", what, data, want, mask));
  endtask

  // ring idle and clk domain out of reset, then every partition and u_iso ready
  task automatic wait_ready(input string what);
    logic [3:0] status;
    logic [31:0] data;
    int tries;
    tries = 0;
    do begin
      ring_status(status);
      tries++;
    end while ((status[0] || status[2]) && tries < 20);
    if (status[0] || status[2])
      fail($sformatf("%s: ring status stays %b", what, status));
    tries = 0;
    do begin
      ring_read(STATUS, data);
      tries++;
    end while (data[5:1] !== 5'b11111 && tries < 20);
    if (data[5:1] !== 5'b11111)
      fail($sformatf("%s: STATUS stays %h, partitions or u_iso not ready", what, data));
  endtask

  // CONFIGURATION HELPERS
  function automatic logic [31:0] beam_word(int tap_start, int mu_d, int mu_x, bit adapt);
    return {13'd0, adapt, 4'(mu_x), 4'(mu_d), 10'(tap_start)};
  endfunction

  function automatic logic [31:0] iso_word(int mu0, int mu1, int mu2, int mu3, bit adapt);
    return {15'd0, adapt, 4'(mu3), 4'(mu2), 4'(mu1), 4'(mu0)};
  endfunction

  task automatic configure_all(int tap_start, int mu_d, int mu_x, int cma, int mu_b);
    for (int b = 0; b < 4; b++) begin
      ring_write(BEAM_CFG + b, beam_word(tap_start, mu_d, mu_x, 1'b1), 1'b0);
      ring_write(BEAM_CMA + b, cma, 1'b0);
    end
    ring_write(ISO_CFG, iso_word(mu_b, mu_b, mu_b, mu_b, 1'b1));
  endtask

  // CTRL initialization while no sample is in flight
  task automatic quiet_init(input string what);
    ring_write(CTRL, 32'h1);
    push_event(EV_INIT, cycle);
    wait_ready(what);
  endtask

  task automatic set_plan(int size, bit shuffle);
    logic [7:0] tags [256];
    int j;
    logic [7:0] swap;
    for (int i = 0; i < 256; i++)
      tags[i] = 8'(i);
    if (shuffle) begin
      for (int i = 255; i > 0; i--) begin
        j = $urandom_range(i);
        swap = tags[i];
        tags[i] = tags[j];
        tags[j] = swap;
      end
    end
    for (int i = 0; i < size; i++)
      plan_tag[i] = tags[i];
    plan_size = size;
    plan_index = 0;
  endtask

  // streams off long enough for the master history to clear
  task automatic set_streams(int o0, int o1, int o2, int o3);
    traffic_on = 1'b0;
    wait_cycles(HISTORY + 8);
    offset[0] = o0;
    offset[1] = o1;
    offset[2] = o2;
    offset[3] = o3;
    for (int b = 0; b < 4; b++) begin
      silent[b] = 1'b0;
      follow[b] = 0;
    end
    erase_period = 0;
  endtask

  task automatic run_traffic(int count);
    traffic_on = 1'b1;
    wait_cycles(count);
  endtask

  task automatic burst_check(int count);
    set_streams(0, 0, 0, 0);
    set_plan(12, 1'b0);
    run_traffic(count);
    drain();
  endtask

  // RESETS
  task automatic clk_reset_pulse();
    rst_n = 1'b0;
    #(rst_min_ns);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset_pulse();
    ring_rst_n = 1'b0;
    #(ring_rst_min_ns);
    ring_rst_n = 1'b1;
  endtask

  // mirror and flag after rst_n
  function automatic void expect_clk_reset();
    expected.reset();
    reset_flag = 1'b1;
  endfunction

  // TESTS
  task automatic test_workload();
    longint span;
    string names [4] = '{"hi", "hq", "vi", "vq"};
    configure_all(256, 3, 3, 8192, 4);
    amplitude_h = 127;
    amplitude_v = 127;
    set_streams(0, 0, 0, 0);
    set_plan(256, 1'b0);
    foreach (at_limit[b, k, sign])
      at_limit[b][k][sign] = 0;
    span = 256 * 12;
    throughput_count = 0;
    throughput_from = cycle + 512;
    throughput_to = throughput_from + span;
    run_traffic(512 + span + 256);
    drain();
    $display("FIGURE throughput_msps %0d",
             longint'(real'(throughput_count) * 2.0 * 1000.0 / (real'(span) * period_ns)));
    check_counters("workload");

    // every input of every beam reaches both limits of its 8 bits
    for (int b = 0; b < 4; b++) begin
      foreach (names[k]) begin
        if (at_limit[b][k][0] == 0 || at_limit[b][k][1] == 0)
          fail($sformatf("beam %0d %s at +127 %0d times and at -128 %0d times", b, names[k], at_limit[b][k][0],
                         at_limit[b][k][1]));
      end
    end
  endtask

  task automatic test_plan12();
    real ratio;
    configure_all(256, 4, 5, 8192, 5);
    amplitude_h = 80;
    amplitude_v = 44;
    set_streams(0, 0, 0, 0);
    set_plan(12, 1'b0);
    run_traffic(12 * 250);
    for (int b = 0; b < 4; b++) begin
      power_count[b] = 0;
      power_sum[b][0] = 0;
      power_sum[b][1] = 0;
    end
    power_on = 1'b1;
    run_traffic(12 * 50);
    power_on = 1'b0;
    drain();
    for (int b = 0; b < 4; b++) begin
      for (int p = 0; p < 2; p++) begin
        ratio = real'(power_sum[b][p]) / real'(power_count[b] > 0 ? power_count[b] : 1) / 8192.0;
        note($sformatf("beam %0d %s output power %0.3f R", b, p ? "V" : "H", ratio));
        if (ratio < 0.8 || ratio > 1.2)
          fail($sformatf("beam %0d polarization %0d settled at %0.3f R from unequal input powers", b, p, ratio));
      end
    end
    check_counters("plan12");
    iso_saturation();
  endtask

  // Beam 1 carries beam 0's samples at four times its output level and beam 3 carries
  // beam 2's negated, so the weights of beams 1 and 3 run into +2047 and -2048 and stay.
  task automatic iso_saturation();
    logic [95:0] word;
    int saturated;

    ring_write(BEAM_CFG + 0, beam_word(64, 8, 8, 1'b0), 1'b0);
    ring_write(BEAM_CFG + 1, beam_word(256, 8, 8, 1'b0), 1'b0);
    ring_write(BEAM_CFG + 2, beam_word(64, 8, 8, 1'b0), 1'b0);
    ring_write(BEAM_CFG + 3, beam_word(256, 8, 8, 1'b0), 1'b0);
    ring_write(ISO_CFG, iso_word(8, 4, 8, 4, 1'b1));
    quiet_init("iso saturation");
    set_streams(0, 0, 0, 0);
    follow[1] = 1;
    follow[3] = -1;
    set_plan(12, 1'b0);
    run_traffic(1200);
    drain();

    // the stimulus is only worth its time if the model saturates
    saturated = 0;
    for (int i = 0; i < 12; i++) begin
      word = model.iso.weight_mem[plan_tag[i]];
      if (model.iso.weight(word, 1, 0) == 2047 && model.iso.weight(word, 3, 0) == -2048)
        saturated++;
    end
    if (saturated != 12)
      fail($sformatf("iso weights saturated for %0d of 12 tags in the model", saturated));
    check_counters("iso saturation");
  endtask

  task automatic test_align();
    int lead_cases [4][5] = '{'{0, 1, 2, 5, 0}, '{0, 1, 1, 4, 0}, '{0, 3, 4, 5, 0}, '{1, 2, 3, 0, 3}};

    configure_all(256, 3, 3, 8192, 4);
    set_plan(12, 1'b0);

    set_streams(0, 0, 0, 0);
    run_traffic(240);
    drain();
    check_counters("align offset 0", 1'b1);
    clear_counters();

    set_streams(5, 0, 2, 5);
    run_traffic(240);
    drain();
    check_counters("align offset 5", 1'b1);
    check_reg(ALIGN_DROP, 0, "offset 5 pairs exactly");
    check_reg(ALIGN_MISS, 0, "offset 5 pairs exactly");
    clear_counters();

    set_streams(0, 0, 6, 0);
    run_traffic(240);
    drain();
    check_counters("align offset 6 on beam 2", 1'b1);
    if (model.align.miss_count == 0 || model.align.drop_count == 0)
      fail("offset 6 was neither missed nor dropped in the model");
    clear_counters();

    set_streams(6, 0, 0, 0);
    run_traffic(240);
    drain();
    check_counters("align offset 6 on beam 0", 1'b1);
    clear_counters();

    for (int quiet = 1; quiet <= 2; quiet++) begin
      set_streams(0, 0, 0, 0);
      silent[quiet] = 1'b1;
      for (int b = 0; b < 4; b++)
        output_count[b] = 0;
      run_traffic(240);
      drain();
      for (int b = 0; b < 4; b++) begin
        if (output_count[b] != (b == quiet ? 0 : 240))
          fail($sformatf("beam %0d silent: beam %0d gave %0d outputs for 240 samples", quiet, b, output_count[b]));
      end
      check_counters($sformatf("align beam %0d silent", quiet), 1'b1);
      clear_counters();
    end

    // lost samples leave other tags ahead of the candidate
    set_streams(0, 3, 1, 5);
    erase_percent = 4;
    run_traffic(480);
    drain();
    erase_percent = 0;
    check_counters("align with lost samples");
    clear_counters();

    // A leading beam that loses a sample leaves that tag ahead of the candidate in the
    // later buffers, at ages set by the offsets. In the second case such an entry, if kept,
    // would be the oldest head a cycle later. In the last, the lost tag in beam 0 ties with
    // its successor in beam 3 and wins. A loss every seventh sample moves each case through
    // all six write slots.
    foreach (lead_cases[i]) begin
      set_streams(lead_cases[i][0], lead_cases[i][1], lead_cases[i][2], lead_cases[i][3]);
      erase_beam = lead_cases[i][4];
      erase_period = 7;
      run_traffic(240);
      drain();
      check_counters($sformatf("beam %0d leads and loses samples, offsets %0d %0d %0d %0d", lead_cases[i][4],
                               lead_cases[i][0], lead_cases[i][1], lead_cases[i][2], lead_cases[i][3]), 1'b1);
      clear_counters();
    end
  endtask

  task automatic test_hazard();
    configure_all(256, 2, 2, 8192, 2);
    set_streams(0, 0, 0, 0);
    repeat_hazards = 0;
    for (int d = 0; d <= 12; d++)
      repeat_at[d] = 0;
    tag_mode = TAG_REPEAT;
    run_traffic(3000);
    drain();
    tag_mode = TAG_PLAN;
    check_counters("hazard");

    // the rule counted straight from the stream, apart from the model
    for (int b = 0; b < 4; b++) begin
      if (model.counter(BEAM_HAZARD + b) != repeat_hazards)
        fail($sformatf("beam %0d: model counts %0d hazards, the stream has %0d", b,
                       model.counter(BEAM_HAZARD + b), repeat_hazards));
    end
    if (model.counter(ISO_HAZARD) != repeat_hazards)
      fail($sformatf("iso model counts %0d hazards, the stream has %0d", model.counter(ISO_HAZARD), repeat_hazards));
    foreach (repeat_at[d]) begin
      if ((d == 1 || d == 2 || d >= 10) && repeat_at[d] == 0)
        fail($sformatf("no tag repeat at distance %0d", d));
    end
    note($sformatf("%0d hazards; repeats at 1, 2, 10, 11, 12 cycles: %0d %0d %0d %0d %0d", repeat_hazards,
                   repeat_at[1], repeat_at[2], repeat_at[10], repeat_at[11], repeat_at[12]));
  endtask

  task automatic test_init_bist();
    logic [31:0] data;
    longint entry;

    for (int b = 0; b < 4; b++)
      ring_write(BEAM_CFG + b, beam_word(200 + 20 * b, 3, 3, 1'b1));
    ring_write(ISO_CFG, iso_word(3, 4, 5, 6, 1'b1));
    set_streams(0, 0, 0, 0);
    set_plan(12, 1'b0);
    run_traffic(600);

    // CTRL initialization in traffic
    fork
      ring_write(CTRL, 32'h1);
      begin
        @(posedge ring_clk iff ring_update === 1'b1);
        open_window(WINDOW_INIT);
      end
    join
    // The load comes at most 4 cycles after the update edge, sts_ready at most 272 after
    // the request, and the first group out at most 12 + 5 after its oldest sample.
    wait_window_closed(2000, RING_ACT + READY_LIMIT + LATENCY + AGE_LIMIT);
    run_traffic(600);

    // memory BIST in traffic
    @(negedge clk);
    #(period_ns * 0.3);
    mbist_en = 1'b1;
    entry = cycle;
    open_window(WINDOW_INIT);
    wait_cycles(120);
    check_status(4'b0000, 1'b0, "STATUS while the March runs", 8'hDF);
    ring_write(CTRL, 32'h1);
    if (mbist_done !== 1'b0)
      fail("BIST ended before the CTRL request, which tests nothing");
    while (mbist_done !== 1'b1 && cycle - entry < 40000)
      @(negedge clk);
    if (mbist_done !== 1'b1)
      fail("mbist_done did not rise");
    if (mbist_fail !== 1'b0)
      fail("mbist_fail after BIST");
    note($sformatf("BIST done %0d cycles after mbist_en", cycle - entry));
    ring_read(MBIST_RESULT, data);
    if (data[26:0] !== '0 || data[30] !== 1'b1 || data[31] !== 1'b0)
      fail($sformatf("MBIST_RESULT reads %h with BIST done and passed", data));
    // BIST_EN fell before mbist_done rose, and each partition is ready at most 272 cycles later
    check_status(4'b1111, 1'b1, "STATUS with BIST done", 8'hDF);
    wait_cycles(40);
    mbist_en = 1'b0;
    wait_cycles(8);
    if (mbist_done !== 1'b0)
      fail("mbist_done stays high after mbist_en fell");
    wait_window_closed(4000);
    run_traffic(600);
    ring_read(MBIST_RESULT, data);
    if (data[26:0] !== '0 || data[31:30] !== 2'b00)
      fail($sformatf("MBIST_RESULT reads %h after mbist_en fell", data));
    drain();
    clear_counters();
    burst_check(120);
    check_counters("after BIST");

    // A second BIST without reset meets initialized taps, not the last March's data, and
    // must start from its first element again.
    mbist_en = 1'b1;
    entry = cycle;
    while (mbist_done !== 1'b1 && cycle - entry < 40000)
      @(negedge clk);
    if (mbist_done !== 1'b1)
      fail("mbist_done did not rise in the second BIST");
    if (mbist_fail !== 1'b0)
      fail("mbist_fail after the second BIST");
    note($sformatf("second BIST done %0d cycles after mbist_en", cycle - entry));
    ring_read(MBIST_RESULT, data);
    if (data[26:0] !== '0 || data[30] !== 1'b1 || data[31] !== 1'b0)
      fail($sformatf("MBIST_RESULT reads %h with the second BIST done and passed", data));
    check_status(4'b1111, 1'b1, "STATUS with the second BIST done", 8'hDF);
    exit_bist_in_read(data);
    if ((data[7:0] & 8'hDF) !== ({2'b01, 1'b0, 4'b1111, reset_flag} & 8'hDF))
      fail($sformatf("STATUS reads %h, sampled before mbist_en fell", data));
    push_event(EV_INIT, cycle);
    wait_ready("after the second BIST");
    if (mbist_done !== 1'b0)
      fail("mbist_done stays high after mbist_en fell");
    burst_check(120);
    check_counters("after the second BIST");
  endtask

  // A STATUS read with mbist_en falling just after the fifth clk edge that follows the
  // capture edge. The clk side samples by the fourth, so the read still shows the result.
  task automatic exit_bist_in_read(output logic [31:0] data);
    fork
      ring_read(STATUS, data);
      begin
        @(posedge ring_clk iff ring_capture === 1'b1);
        repeat (5) @(posedge clk);
        #(period_ns / 4.0);
        mbist_en = 1'b0;
      end
    join
  endtask

  // Shifts a word so that its update edge is the given rising ring_clk edge after rst_n
  // rises, with rst_n low for exactly its minimum length before that.
  task automatic update_after_clk_reset(input int edge_number, input logic [39:0] word, input bit in_traffic);
    real lead;
    int remaining;
    realtime rise;
    realtime since;
    lead = rst_min_ns + 5.0 + (edge_number - 1) * RING_PERIOD;
    remaining = 0;
    while (RING_PERIOD / 2.0 + remaining * RING_PERIOD < lead)
      remaining++;
    for (int i = 0; i < 40 - remaining; i++)
      ring_tick(word[i], 1'b0, 1'b0);
    fork
      begin
        #(RING_PERIOD / 2.0 + remaining * RING_PERIOD - lead);
        if (in_traffic)
          open_window(WINDOW_RESET);
        clk_reset_pulse();
        expect_clk_reset();
        if (!in_traffic)
          push_event(EV_RESET, cycle);
        rise = $realtime;
      end
    join_none
    for (int i = 40 - remaining; i < 40; i++)
      ring_tick(word[i], 1'b0, 1'b0);
    ring_din = 1'b0;
    ring_update = 1'b1;
    @(posedge ring_clk);
    since = $realtime - rise;
    if (rst_n !== 1'b1 || since < (edge_number - 1) * RING_PERIOD || since > edge_number * RING_PERIOD)
      fail($sformatf("bench timing: the update edge is not edge %0d after rst_n rose", edge_number));
    @(negedge ring_clk);
    ring_fall = $realtime;
    ring_update = 1'b0;
    ring_sample = ring_dout;
    repeat (RING_HOLD) ring_tick(1'b0, 1'b0, 1'b0);
  endtask

  task automatic test_reset_clk();
    logic [3:0] status;

    for (int b = 0; b < 4; b++)
      ring_write(BEAM_CFG + b, beam_word(240 + b, 3, 4, 1'b1));
    ring_write(ISO_CFG, iso_word(3, 3, 4, 4, 1'b1));
    ring_write(BEAM_CMA + 2, 9000);
    set_streams(0, 0, 0, 0);
    set_plan(12, 1'b0);
    run_traffic(400);

    // The word is in the ring before rst_n falls, and its update edge is the first
    // ring_clk edge after rst_n rises, so the ring must still refuse it.
    update_after_clk_reset(1, {BEAM_CMA + 8'd1, 32'h0000_1234}, 1'b1);
    wait_window_closed(3000);
    ring_status(status);
    if (status[1] !== 1'b1)
      fail($sformatf("ring status %b: the update in the first ring_clk cycle after rst_n was not refused", status));
    if (status[3] !== 1'b0)
      fail($sformatf("ring status %b: cancelled set with no request in flight", status));
    check_config("defaults after rst_n");
    check_status(4'b1111, 1'b1, "reset_flag after rst_n");
    run_traffic(400);
    drain();
    check_counters("after rst_n", 1'b0, 40);
    ring_write(CTRL, 32'h4);
    reset_flag = 1'b0;
    check_status(4'b1111, 1'b1, "reset_flag cleared");
    ring_write(BEAM_CMA + 1, 32'h1234);
    check_config("write after rst_n");
    burst_check(120);

    // commands are refused up to the fourth ring_clk edge and taken from the fifth
    update_after_clk_reset(4, {BEAM_CMA + 8'd2, 32'h0000_2345}, 1'b0);
    ring_status(status);
    if (status[1] !== 1'b1)
      fail($sformatf("ring status %b: the update at the fourth ring_clk edge after rst_n was not refused", status));
    wait_ready("rst_n, fourth edge");
    check_config("update at the fourth edge after rst_n");
    update_after_clk_reset(5, {BEAM_CMA + 8'd2, 32'h0000_3456}, 1'b0);
    expected.write(BEAM_CMA + 2, 32'h3456);
    push_event(EV_CONFIG, cycle);
    ring_status(status);
    if (status[1] !== 1'b0)
      fail($sformatf("ring status %b: the update at the fifth ring_clk edge after rst_n was refused", status));
    wait_ready("rst_n, fifth edge");
    check_config("update at the fifth edge after rst_n");
    check_status(4'b1111, 1'b1, "reset_flag after the last rst_n");
    burst_check(120);
  endtask

  task automatic test_reset_ring();
    logic [3:0] status;
    for (int b = 0; b < 4; b++)
      ring_write(BEAM_CFG + b, beam_word(250, 3 + b, 4, 1'b1));
    ring_write(ISO_CFG, iso_word(4, 4, 3, 3, 1'b1));
    set_streams(0, 0, 0, 0);
    set_plan(12, 1'b0);
    traffic_on = 1'b1;
    wait_cycles(300);

    // The second update is refused while busy and sets overrun, which only ring_rst_n
    // can clear before the status read below. The first changes tap_start alone, which
    // the traffic does not see until an initialization.
    ring_shift_in({BEAM_CFG + 8'd2, beam_word(260, 5, 4, 1'b1)});
    ring_tick(1'b0, 1'b1, 1'b0);
    ring_tick(1'b0, 1'b1, 1'b0);
    repeat (RING_HOLD) ring_tick(1'b0, 1'b0, 1'b0);
    expected.write(BEAM_CFG + 2, beam_word(260, 5, 4, 1'b1));
    push_event(EV_CONFIG, cycle);

    // ones in the shift register, which the reset must clear
    ring_shift_in('1);
    ring_reset_pulse();

    // First access right after. The ring takes commands from the third edge, so the two
    // leading shift edges are lost and only clear data bits 1:0, which are zero. Bit 2
    // enters at the third edge and must arrive.
    ring_write(BEAM_CFG + 3, beam_word(4, 6, 4, 1'b1));
    wait_cycles(100);
    check_config("after ring_rst_n");
    ring_status(status);
    if (status !== 4'b0000)
      fail($sformatf("ring status %b after ring_rst_n and one write", status));
    wait_cycles(200);
    drain();
    check_counters("traffic through ring_rst_n");
    check_status(4'b1111, 1'b1, "after ring_rst_n");
  endtask

  localparam int FINE_STEPS = 4;                       // sub-cycle offsets ahead of the first clk edge
  localparam int SWEEP_STEPS = FINE_STEPS + RING_HOLD * 8 + 2;

  realtime sweep_delay;

  // Waits from the update edge to the reset start of one sweep step: first a few offsets
  // inside the first clk cycle, then every clk cycle of the transfer, mid-cycle.
  task automatic sweep_wait(int step, realtime update_edge);
    realtime target;
    real phase;
    if (step < FINE_STEPS) begin
      target = update_edge + 0.4 + step * period_ns / FINE_STEPS;
      phase = (target - period_ns / 2.0) - period_ns * $floor((target - period_ns / 2.0) / period_ns);
      if (phase < 0.15 || phase > period_ns - 0.15)
        target += 0.3;
      #(target - $realtime);
    end else begin
      repeat (step - FINE_STEPS + 1) @(posedge clk);
      #(period_ns / 2.0);
    end
    sweep_delay = $realtime - update_edge;
  endtask

  task automatic test_reset_xfer();
    logic [31:0] old_word;
    logic [31:0] new_word;
    logic [31:0] data;
    logic [3:0]  status;
    int          in_flight;
    int          loaded;
    string       pattern;
    realtime     update_edge;

    // rst_n at every clk cycle of a write transfer
    in_flight = 0;
    pattern = "";
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      new_word = beam_word(180 + step, 1 + step % 6, 2 + step % 5, step % 2);
      ring_shift_in({BEAM_CFG + 8'd1, new_word});
      fork
        begin
          ring_tick(1'b0, 1'b1, 1'b0);
          repeat (RING_HOLD) ring_tick(1'b0, 1'b0, 1'b0);
        end
        begin
          @(posedge ring_clk iff ring_update === 1'b1);
          update_edge = $realtime;
          sweep_wait(step, update_edge);
          clk_reset_pulse();
        end
      join
      expect_clk_reset();
      push_event(EV_RESET, cycle);
      repeat (4) ring_tick(1'b0, 1'b0, 1'b0);
      ring_status(status);
      if (sweep_delay < 4.0 * period_ns && status[3] !== 1'b1)
        fail($sformatf("rst_n %0.2f ns after the update: ring status %b, request not cancelled", sweep_delay, status));
      if (sweep_delay > RING_HOLD * RING_PERIOD && status[3] !== 1'b0)
        fail($sformatf("rst_n %0.2f ns after the update: ring status %b, cancelled after the transfer ended",
                       sweep_delay, status));
      in_flight += status[3];
      pattern = {pattern, status[3] ? "c" : "."};
      check_reg(BEAM_CFG + 1, xpic_ring_regs::BEAM_CFG_RESET, $sformatf("rst_n %0.2f ns into a transfer", sweep_delay));
      burst_check(48);
    end
    note($sformatf("rst_n cancelled the request at %0d of %0d offsets: %s", in_flight, SWEEP_STEPS, pattern));
    check_config("after the rst_n sweep");

    // ring_rst_n at every clk cycle of a write transfer
    old_word = beam_word(300, 5, 6, 1'b1);
    ring_write(BEAM_CFG + 1, old_word);
    loaded = 0;
    pattern = "";
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      new_word = beam_word(100 + 3 * step, step % 7, 7 - step % 7, ~old_word[18]);
      ring_shift_in({BEAM_CFG + 8'd1, new_word});
      fork
        begin
          ring_tick(1'b0, 1'b1, 1'b0);
          repeat (RING_HOLD) ring_tick(1'b0, 1'b0, 1'b0);
        end
        begin
          @(posedge ring_clk iff ring_update === 1'b1);
          update_edge = $realtime;
          sweep_wait(step, update_edge);
          ring_reset_pulse();
        end
      join
      repeat (4) ring_tick(1'b0, 1'b0, 1'b0);
      ring_read(BEAM_CFG + 1, data);
      pattern = {pattern, ((data & 32'h7FFFF) === new_word) ? "n" : "o"};
      if ((data & 32'h7FFFF) === new_word) begin
        loaded++;
        old_word = new_word;
      end else if ((data & 32'h7FFFF) !== old_word) begin
        fail($sformatf("ring_rst_n %0.2f ns into a transfer: BEAM_CFG[1] reads %h, neither old %h nor new %h",
                       sweep_delay, data, old_word, new_word));
        old_word = data & 32'h7FFFF;
      end
      expected.write(BEAM_CFG + 1, old_word);
      push_event(EV_CONFIG, cycle);
      burst_check(48);
    end
    note($sformatf("ring_rst_n let the update complete at %0d of %0d offsets: %s", loaded, SWEEP_STEPS, pattern));
    check_config("after the ring_rst_n sweep");
  endtask

  task automatic random_config();
    for (int b = 0; b < 4; b++) begin
      ring_write(BEAM_CFG + b, beam_word(200 + $urandom_range(100), 3 + $urandom_range(4), 3 + $urandom_range(4),
                                         $urandom_range(9) != 0), 1'b0);
      ring_write(BEAM_CMA + b, 6000 + $urandom_range(4000), 1'b0);
    end
    ring_write(ISO_CFG, iso_word(3 + $urandom_range(5), 3 + $urandom_range(5), 3 + $urandom_range(5),
                                 3 + $urandom_range(5), $urandom_range(9) != 0));
  endtask

  task automatic random_streams();
    set_streams($urandom_range(5), $urandom_range(5), $urandom_range(5), $urandom_range(5));
    set_plan(12 + $urandom_range(244), 1'b1);
    gap_percent = $urandom_range(3) == 0 ? 0 : $urandom_range(30);
    erase_percent = $urandom_range(2) == 0 ? 1 : 0;
    amplitude_h = 40 + $urandom_range(40);
    amplitude_v = 40 + $urandom_range(40);
  endtask

  task automatic test_random();
    for (int segment = 0; segment < 6; segment++) begin
      random_config();
      if ($urandom_range(2) == 0) begin
        quiet_init("random initialization");
      end
      random_streams();
      run_traffic(600 + $urandom_range(1400));
      drain();
      check_counters($sformatf("random segment %0d", segment));
      clear_counters();
    end
    gap_percent = 0;
    erase_percent = 0;
  endtask

  localparam int CLK_RESET_EXTRA = 60;   // ring_clk periods that rst_n stays low after ring_rst_n rises
  localparam int RING_FIRST_EDGE = 4;    // first ring_clk edge after ring_rst_n that takes a command

  // Both resets low, then ring_rst_n released alone while rst_n stays low for about
  // 3 us. Either a status read at the given edge after the release, or an update
  // there and a status read ten edges later. The update carries the sr that
  // ring_rst_n cleared, so it aims at address 0.
  // One edge before RING_FIRST_EDGE a command may also be ignored, because the
  // ring's reset synchronizers can resolve one edge apart. An ignored status read
  // leaves sr cleared and reads as zero, and an ignored update sets no overrun.
  task automatic ring_release_first(input int command_edge, input bit update);
    logic [3:0] status;
    logic [3:0] want;
    logic [3:0] ignored;
    longint     released;
    longint     capture_cycle;
    logic       capture_rst_n;
    string      what;

    what = update ? $sformatf("update at edge %0d after ring_rst_n alone rose", command_edge)
                  : $sformatf("status read at edge %0d after ring_rst_n alone rose", command_edge);
    drain();
    @(negedge ring_clk);
    #(RING_PERIOD / 8.0);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(ring_rst_min_ns);
    @(negedge ring_clk);
    #1.0;
    ring_rst_n = 1'b1;
    released = ring_cycle;

    fork
      begin
        #(CLK_RESET_EXTRA * RING_PERIOD);
        rst_n = 1'b1;
      end
      begin
        repeat (command_edge - 1)
          ring_tick(1'b0, 1'b0, 1'b0);
        if (update) begin
          ring_tick(1'b0, 1'b1, 1'b0);
          if (ring_cycle - released != command_edge || rst_n !== 1'b0)
            fail($sformatf("bench timing: %s came at edge %0d with rst_n %b", what, ring_cycle - released, rst_n));
          repeat (9) ring_tick(1'b0, 1'b0, 1'b0);
          want = 4'b0110;
          ignored = 4'b0100;
        end else begin
          want = 4'b0100;
          ignored = 4'b0000;
        end
        ring_status_at_once(status, capture_cycle, capture_rst_n);
        if (capture_rst_n !== 1'b0 || (!update && capture_cycle - released != command_edge))
          fail($sformatf("bench timing: %s, status captured at edge %0d with rst_n %b", what,
                         capture_cycle - released, capture_rst_n));
        if (command_edge >= RING_FIRST_EDGE && status !== want)
          fail($sformatf("%s: ring status %b at edge %0d with rst_n low, expected %b", what, status,
                         capture_cycle - released, want));
        if (command_edge < RING_FIRST_EDGE && status !== want && status !== ignored)
          fail($sformatf("%s: ring status %b at edge %0d with rst_n low, expected %b, or %b if ignored", what,
                         status, capture_cycle - released, want, ignored));
      end
    join

    expect_clk_reset();
    push_event(EV_RESET, cycle);
    wait_ready(what);
    check_config(what);
    check_status(4'b1111, 1'b1, what);
  endtask

  task automatic test_reset_both();
    logic [3:0] status;
    random_config();
    random_streams();
    traffic_on = 1'b1;
    wait_cycles(300 + $urandom_range(700));

    // a write in flight and both resets together
    fork
      ring_write_raw(BEAM_CFG + 2, beam_word(111, 1, 1, 1'b0));
      begin
        #(RING_PERIOD * (40.0 + $urandom_range(8)) + real'($urandom_range(5000)) / 100.0);
        open_window(WINDOW_RESET);
        fork
          clk_reset_pulse();
          ring_reset_pulse();
        join
        expect_clk_reset();
      end
    join
    repeat (4) ring_tick(1'b0, 1'b0, 1'b0);
    wait_window_closed(3000);
    ring_status(status);
    if (status[2:0] !== 3'b000)
      fail($sformatf("ring status %b after both resets", status));
    check_config("defaults after both resets");
    check_status(4'b1111, 1'b1, "after both resets");
    run_traffic(500);
    drain();
    clear_counters();
    gap_percent = 0;
    erase_percent = 0;
    random_config();
    quiet_init("after both resets");
    random_streams();
    run_traffic(800);
    drain();
    check_counters("after both resets");
    check_config("after both resets");

    // ring_rst_n released ahead of rst_n
    for (int update = 0; update < 2; update++) begin
      for (int command_edge = RING_FIRST_EDGE - 1; command_edge <= RING_FIRST_EDGE; command_edge++) begin
        random_config();
        ring_release_first(command_edge, update[0]);
      end
    end
    burst_check(120);
    check_counters("after ring_rst_n released first");
  endtask

  task automatic test_ring();
    logic [31:0] data;
    logic [31:0] pattern;
    logic [7:0]  unused [12];
    logic [3:0]  status;

    // reset values
    check_config("reset values");
    check_status(4'b1111, 1'b1, "STATUS after reset");
    check_counters("counters after reset");
    check_reg(MBIST_RESULT, 0, "MBIST_RESULT after reset");
    check_reg(CTRL, 0, "CTRL reads 0");

    // every read/write register, ones, zeros and a random pattern
    for (int pass = 0; pass < 3; pass++) begin
      for (int a = BEAM_CFG; a <= ISO_CFG; a++) begin
        pattern = (pass == 0) ? '1 : (pass == 1) ? '0 : $urandom;
        ring_write(8'(a), pattern);
      end
      check_config($sformatf("read back, pass %0d", pass));
    end

    // reserved addresses read 0 and ignore writes
    unused = '{8'h03, 8'h0D, 8'h0E, 8'h0F, 8'h1B, 8'h1D, 8'h1E, 8'h1F, 8'h20, 8'h44, 8'h84, 8'hFF};
    foreach (unused[i])
      ring_write_raw(unused[i], '1);
    foreach (unused[i])
      check_reg(unused[i], 0, "reserved address");
    check_config("after writes to reserved addresses");

    // counters move, then CTRL bit 1 clears all of them
    configure_all(256, 3, 3, 8192, 4);
    set_streams(0, 0, 0, 6);
    tag_mode = TAG_REPEAT;
    run_traffic(400);
    drain();
    tag_mode = TAG_PLAN;
    check_counters("counters before clear");
    clear_counters();
    check_counters("counters after CTRL clear");

    // hazards count with adaptation off as well
    for (int b = 0; b < 4; b++)
      ring_write(BEAM_CFG + b, beam_word(256, 3, 3, 1'b0), 1'b0);
    ring_write(ISO_CFG, iso_word(4, 4, 4, 4, 1'b0));
    set_streams(0, 0, 0, 0);
    tag_mode = TAG_REPEAT;
    run_traffic(200);
    drain();
    tag_mode = TAG_PLAN;
    check_counters("hazards with adaptation off");
    if (model.counter(ISO_HAZARD) == 0)
      fail("no hazard with adaptation off");

    // reset_flag clears on CTRL bit 2
    ring_write(CTRL, 32'h4);
    reset_flag = 1'b0;
    check_status(4'b1111, 1'b1, "reset_flag cleared");

    // a command while busy is refused and sets overrun
    ring_shift_in({BEAM_CMA + 8'd0, 32'h0000_1357});
    ring_tick(1'b0, 1'b1, 1'b0);
    ring_tick(1'b0, 1'b1, 1'b0);
    ring_tick(1'b0, 1'b0, 1'b1);
    repeat (RING_HOLD) ring_tick(1'b0, 1'b0, 1'b0);
    expected.write(BEAM_CMA, 32'h1357);
    push_event(EV_CONFIG, cycle);
    ring_status(status);
    if (status !== 4'b0010)
      fail($sformatf("ring status %b after commands while busy, expected overrun alone", status));
    ring_status(status);
    if (status !== 4'b0000)
      fail($sformatf("ring status %b on the second read, overrun not cleared", status));
    check_config("after refused commands");

    // CTRL initialization on request, outputs from the model afterwards
    quiet_init("CTRL initialization");
    burst_check(120);
    check_counters("after CTRL initialization");
  endtask

  // WATCHDOG
  initial begin
    #(5_000_000.0 * clock_period() / 6.25);
    $display("BENCH FAIL watchdog at %0.1f ns in %s", $realtime, test_name);
    $finish(0);
  end

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    stream_seed = seed;
    period_ns = clock_period();
    rst_min_ns = (4.0 * period_ns > 2.0 * RING_PERIOD) ? 4.0 * period_ns : 2.0 * RING_PERIOD;
    ring_rst_min_ns = 4.0 * RING_PERIOD;

    model = new();
    expected = new();
    errors = 0;
    reported = 0;
    traffic_on = 1'b0;
    plan_size = 12;
    for (int i = 0; i < 256; i++)
      plan_tag[i] = 8'(i);
    plan_index = 0;
    for (int b = 0; b < 4; b++) begin
      offset[b] = 0;
      silent[b] = 1'b0;
      follow[b] = 0;
    end
    for (int i = 0; i < HISTORY; i++) begin
      master_valid[i] = 1'b0;
      master_tag[i] = '0;
      master_frame[i] = 1'b0;
      master_pos[i] = 0;
    end
    gap_percent = 0;
    erase_percent = 0;
    erase_beam = 0;
    erase_period = 0;
    tag_mode = TAG_PLAN;
    amplitude_h = 64;
    amplitude_v = 64;
    stream_pos = 0;
    fresh_tag = 0;
    repeat_hazards = 0;
    for (int d = 0; d <= 12; d++)
      repeat_at[d] = 0;
    x_checks = 1'b0;
    last_output = 0;
    resync_armed = 1'b0;
    resync_known = 1'b0;
    resync_cycle = 0;
    resync_from = 0;
    reinit_cycles = 0;
    throughput_count = 0;
    throughput_from = 0;
    throughput_to = 0;
    power_on = 1'b0;
    for (int b = 0; b < 4; b++)
      output_count[b] = 0;
    window_active = 1'b0;
    windows_closed = 0;
    compared = 0;
    discarded = 0;
    reset_flag = 1'b1;

    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    ring_din = 1'b0;
    ring_capture = 1'b0;
    ring_update = 1'b0;
    ring_sample = 1'b0;
    mbist_en = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    chn_valid = '0;
    chn_frame = '0;
    chn_tag = '0;
    chn_hi = '0;
    chn_hq = '0;
    chn_vi = '0;
    chn_vq = '0;

    // power-up reset
    // Both resets fall before the first clock edge, so that every
    // asynchronous reset sees an edge from any start state of a netlist.
    #1.0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(ring_rst_min_ns + 2.0);
    ring_rst_n = 1'b1;
    #(rst_min_ns);
    rst_n = 1'b1;

    // A partition's synchronized reset can start low and then never fall,
    // and a two-state simulation then leaves a register on a clock gate that
    // stays shut in reset at its start value. Two clk edges release every
    // clk-domain synchronizer, so the second rst_n reaches every register
    // with an edge.
    repeat (2) @(posedge clk);
    #1.0;
    rst_n = 1'b0;
    #(rst_min_ns);
    rst_n = 1'b1;
    wait_cycles(4);
    x_checks = 1'b1;
    @(negedge ring_clk);
    wait_ready("power-up");

    case (test_name)
      "workload":   test_workload();
      "plan12":     test_plan12();
      "align":      test_align();
      "hazard":     test_hazard();
      "init_bist":  test_init_bist();
      "reset_clk":  test_reset_clk();
      "reset_ring": test_reset_ring();
      "reset_xfer": test_reset_xfer();
      "reset_both": test_reset_both();
      "ring":       test_ring();
      "random":     test_random();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase

    drain();
    for (int b = 0; b < 4; b++) begin
      if (dut_out[b].size() != 0)
        fail($sformatf("beam %0d: %0d outputs left that no release explains, first at cycle %0d tag %0d",
                       b, dut_out[b].size(), dut_out[b][0].at, dut_out[b][0].tag));
    end
    if (window_active || resync_armed)
      fail("an initialization window never closed");
    note($sformatf("%0d output samples compared, %0d around events left unchecked, %0d cycles",
                   compared, discarded, cycle));
    if (compared == 0)
      fail("no output sample was compared");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d mismatches", errors);
    $finish(0);
  end

endmodule
