`timescale 1ns/1ps

typedef enum int {
  DATA_UNIFORM,
  DATA_CM,
  DATA_SMALL,
  DATA_EXTREME,
  DATA_QPSK
} data_mode_e;

typedef enum int {
  ITEM_CYCLE,
  ITEM_CONFIG,
  ITEM_RESET_LOW,
  ITEM_RESET_HIGH,
  ITEM_MBIST_ON,
  ITEM_MBIST_OFF,
  ITEM_INJECT,
  ITEM_TEST_MODE,
  ITEM_RESET_PIN
} item_kind_e;

// One item is one clock cycle of stimulus (ITEM_CYCLE) or a change
// applied at the falling edge that drives the next cycle item.
typedef struct {
  item_kind_e kind;
  bit  valid;
  bit  frame;
  int  tag;
  int  hi;
  int  hq;
  int  vi;
  int  vq;
  bit  init_pulse;
  bit  clear_pulse;
  bit  men;
  bit  wen;
  bit  ren;
  int  addr;
  bit  data;
  bit  cmp;
  bit  bist_clear;
  int  tap_start;
  int  mu_d;
  int  mu_x;
  int  cma_r;
  bit  adapt_en;
  real offset_ns;
} item_t;

class xpic_beam_traffic;

  item_t items [$];
  int plan [$];
  int plan_index;
  int recent_tags [16];
  int recent_head;
  int pushed_valid;
  real leak_hv_i [256];
  real leak_hv_q [256];
  real leak_vh_i [256];
  real leak_vh_q [256];
  real cosine [64];
  real sine [64];
  real amplitude_h;
  real amplitude_v;
  int filler_tag;

  function new();
    plan_index = 0;
    recent_head = 0;
    pushed_valid = 0;
    filler_tag = 64;
    amplitude_h = 64.0;
    amplitude_v = 64.0;
    for (int i = 0; i < 16; i++)
      recent_tags[i] = 0;
    for (int i = 0; i < 64; i++) begin
      cosine[i] = $cos(6.283185307179586 * real'(i) / 64.0);
      sine[i] = $sin(6.283185307179586 * real'(i) / 64.0);
    end
    new_leakage(0.0);
    make_plan(256, 1'b0);
  endfunction

  function item_t blank(item_kind_e kind);
    item_t item;
    item = '{kind: kind, default: 0};
    item.offset_ns = 0.0;
    return item;
  endfunction

  function void push_idle(int cycles);
    repeat (cycles)
      items.push_back(blank(ITEM_CYCLE));
  endfunction

  function void push_sample(int tag, bit frame, int hi, int hq, int vi, int vq);
    item_t item;
    item = blank(ITEM_CYCLE);
    item.valid = 1'b1;
    item.frame = frame;
    item.tag = tag;
    item.hi = hi;
    item.hq = hq;
    item.vi = vi;
    item.vq = vq;
    items.push_back(item);
    recent_tags[recent_head] = tag;
    recent_head = (recent_head + 1) % 16;
    pushed_valid++;
  endfunction

  function void push_pulse(bit init_pulse, bit clear_pulse);
    item_t item;
    item = blank(ITEM_CYCLE);
    item.init_pulse = init_pulse;
    item.clear_pulse = clear_pulse;
    items.push_back(item);
  endfunction

  function void push_config(int tap_start, int mu_d, int mu_x, int cma_r, bit adapt_en);
    item_t item;
    item = blank(ITEM_CONFIG);
    item.tap_start = tap_start;
    item.mu_d = mu_d;
    item.mu_x = mu_x;
    item.cma_r = cma_r;
    item.adapt_en = adapt_en;
    items.push_back(item);
    push_idle(1);
  endfunction

  function void push_bist(bit write, bit read, int address, bit data, bit compare, bit clear);
    item_t item;
    item = blank(ITEM_CYCLE);
    item.men = write | read;
    item.wen = write;
    item.ren = read;
    item.addr = address;
    item.data = data;
    item.cmp = compare;
    item.bist_clear = clear;
    items.push_back(item);
  endfunction

  function void push_control(item_kind_e kind, bit value, real offset_ns);
    item_t item;
    item = blank(kind);
    item.valid = value;
    item.offset_ns = offset_ns;
    items.push_back(item);
  endfunction

  function int round_real(real value);
    if (value >= 0.0)
      return $rtoi(value + 0.5);
    return -$rtoi(0.5 - value);
  endfunction

  function int sat8(int value);
    if (value > 127)
      return 127;
    if (value < -128)
      return -128;
    return value;
  endfunction

  function void new_leakage(real scale);
    for (int t = 0; t < 256; t++) begin
      leak_hv_i[t] = scale * (real'($urandom % 2001) / 1000.0 - 1.0);
      leak_hv_q[t] = scale * (real'($urandom % 2001) / 1000.0 - 1.0);
      leak_vh_i[t] = scale * (real'($urandom % 2001) / 1000.0 - 1.0);
      leak_vh_q[t] = scale * (real'($urandom % 2001) / 1000.0 - 1.0);
    end
  endfunction

  // Constant-modulus data use 64 phases on circles of amplitude_h and
  // amplitude_v, QPSK data the corners at amplitude_h and amplitude_v on I
  // and Q. Both are mixed by the leakage of the subchannel and saturated.
  function void send(int tag, bit frame, data_mode_e mode);
    int phase_h;
    int phase_v;
    real sh_i;
    real sh_q;
    real sv_i;
    real sv_q;
    int hi;
    int hq;
    int vi;
    int vq;
    case (mode)
      DATA_CM, DATA_QPSK: begin
        if (mode == DATA_QPSK) begin
          sh_i = ($urandom % 2) ? amplitude_h : -amplitude_h;
          sh_q = ($urandom % 2) ? amplitude_h : -amplitude_h;
          sv_i = ($urandom % 2) ? amplitude_v : -amplitude_v;
          sv_q = ($urandom % 2) ? amplitude_v : -amplitude_v;
        end else begin
          phase_h = int'($urandom % 64);
          phase_v = int'($urandom % 64);
          sh_i = amplitude_h * cosine[phase_h];
          sh_q = amplitude_h * sine[phase_h];
          sv_i = amplitude_v * cosine[phase_v];
          sv_q = amplitude_v * sine[phase_v];
        end
        hi = sat8(round_real(sh_i + leak_hv_i[tag] * sv_i - leak_hv_q[tag] * sv_q));
        hq = sat8(round_real(sh_q + leak_hv_i[tag] * sv_q + leak_hv_q[tag] * sv_i));
        vi = sat8(round_real(sv_i + leak_vh_i[tag] * sh_i - leak_vh_q[tag] * sh_q));
        vq = sat8(round_real(sv_q + leak_vh_i[tag] * sh_q + leak_vh_q[tag] * sh_i));
      end
      DATA_SMALL: begin
        hi = int'($urandom % 33) - 16;
        hq = int'($urandom % 33) - 16;
        vi = int'($urandom % 33) - 16;
        vq = int'($urandom % 33) - 16;
      end
      DATA_EXTREME: begin
        hi = ($urandom % 2) ? 127 : -128;
        hq = ($urandom % 2) ? 127 : -128;
        vi = ($urandom % 4 == 0) ? 0 : (($urandom % 2) ? 127 : -128);
        vq = ($urandom % 4 == 0) ? -1 : (($urandom % 2) ? 127 : -128);
      end
      default: begin
        hi = int'($urandom % 256) - 128;
        hq = int'($urandom % 256) - 128;
        vi = int'($urandom % 256) - 128;
        vq = int'($urandom % 256) - 128;
      end
    endcase
    push_sample(tag, frame, hi, hq, vi, vq);
  endfunction

  function void make_plan(int size, bit shuffle);
    plan.delete();
    for (int t = 0; t < size; t++)
      plan.push_back(t);
    if (shuffle)
      plan.shuffle();
    plan_index = 0;
  endfunction

  // Full rate on the plan when gap_percent and repeat_percent are 0. A
  // repeat takes one of the last 12 tags sent instead of the next one.
  function void push_plan(int cycles, int gap_percent, int repeat_percent, data_mode_e mode);
    int tag;
    repeat (cycles) begin
      if (gap_percent > 0 && int'($urandom % 100) < gap_percent) begin
        push_idle(1);
      end else if (repeat_percent > 0 && pushed_valid > 12 && int'($urandom % 100) < repeat_percent) begin
        tag = recent_tags[(recent_head + 15 - int'($urandom % 12)) % 16];
        send(tag, 1'b0, mode);
      end else begin
        tag = plan[plan_index];
        send(tag, plan_index == 0, mode);
        plan_index = (plan_index + 1) % plan.size();
      end
    end
  endfunction

  function void push_random_config();
    int tap_start;
    int mu_d;
    int mu_x;
    int cma_r;
    tap_start = ($urandom % 3 == 0) ? int'($urandom % 1024) : 256 + int'($urandom % 64) - 32;
    mu_d = ($urandom % 2 == 0) ? int'($urandom % 16) : 2 + int'($urandom % 5);
    mu_x = ($urandom % 2 == 0) ? int'($urandom % 16) : 3 + int'($urandom % 6);
    cma_r = ($urandom % 2 == 0) ? int'($urandom % 65536) : 4096 + int'($urandom % 8192);
    push_config(tap_start, mu_d, mu_x, cma_r, ($urandom % 6) != 0);
  endfunction

  // rst_n falls at offset_ns after a falling edge and rises at the same
  // offset, so it is low for exactly the given number of clock periods.
  function void push_reset(int cycles, real offset_ns, bit traffic, int release_gap);
    item_t item;
    push_control(ITEM_RESET_LOW, 1'b0, offset_ns);
    repeat (cycles) begin
      item = blank(ITEM_CYCLE);
      item.valid = traffic && ($urandom % 4) != 0;
      item.tag = int'($urandom % 256);
      item.hi = int'($urandom % 256);
      item.vq = int'($urandom % 256);
      items.push_back(item);
    end
    push_control(ITEM_RESET_HIGH, 1'b0, offset_ns);
    push_idle(release_gap + 1);
  endfunction

  // Tag visits at the given offsets, then once more after 12 cycles to
  // show the taps that were left, then quiet so the counter is compared.
  // The other cycles hold gaps or filler tags that never repeat within 12.
  function void push_filler(bit gaps);
    if (gaps) begin
      push_idle(1);
    end else begin
      send(filler_tag, 1'b0, DATA_UNIFORM);
      filler_tag = (filler_tag == 255) ? 64 : filler_tag + 1;
    end
  endfunction

  function void push_visits(int tag, int offsets [$], bit gaps, int quiet_cycles);
    int position;
    position = 0;
    for (int i = 0; i < offsets.size(); i++) begin
      while (position < offsets[i]) begin
        push_filler(gaps);
        position++;
      end
      send(tag, 1'b0, DATA_UNIFORM);
      position++;
    end
    repeat (12)
      push_filler(gaps);
    send(tag, 1'b0, DATA_UNIFORM);
    repeat (12)
      push_filler(gaps);
    push_idle(quiet_cycles + 1);
  endfunction

  function void push_march(bit up, bit read_data, bit write, bit write_data);
    int address;
    for (int i = 0; i < 256; i++) begin
      address = up ? i : 255 - i;
      push_bist(1'b0, 1'b1, address, read_data, 1'b1, 1'b0);
      if (write)
        push_bist(1'b1, 1'b0, address, write_data, 1'b0, 1'b0);
    end
  endfunction

endclass

module xpic_beam_tb;

  import xpic_model_pkg::*;

  // CLOCK AND RESET
  real  period_ns;
  logic clk;
  logic rst_n;

  // DUT PORTS
  logic        in_valid;
  logic        in_frame;
  logic [7:0]  in_tag;
  logic [7:0]  in_hi;
  logic [7:0]  in_hq;
  logic [7:0]  in_vi;
  logic [7:0]  in_vq;
  logic        out_valid;
  logic        out_frame;
  logic [7:0]  out_tag;
  logic [9:0]  out_hi;
  logic [9:0]  out_hq;
  logic [9:0]  out_vi;
  logic [9:0]  out_vq;
  logic [9:0]  cfg_tap_start;
  logic [3:0]  cfg_mu_d;
  logic [3:0]  cfg_mu_x;
  logic [15:0] cfg_cma_r;
  logic        cfg_adapt_en;
  logic        cfg_init_req;
  logic        cfg_count_clear;
  logic        sts_ready;
  logic [15:0] sts_hazard_count;
  logic [15:0] sts_drop_count;
  logic        mbist_en;
  logic        mbist_men;
  logic        mbist_wen;
  logic        mbist_ren;
  logic [7:0]  mbist_addr;
  logic        mbist_data;
  logic        mbist_cmp;
  logic        mbist_clear;
  logic [5:0]  mbist_err;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  xpic_beam dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .in_valid         (in_valid),
    .in_frame         (in_frame),
    .in_tag           (in_tag),
    .in_hi            (in_hi),
    .in_hq            (in_hq),
    .in_vi            (in_vi),
    .in_vq            (in_vq),
    .out_valid        (out_valid),
    .out_frame        (out_frame),
    .out_tag          (out_tag),
    .out_hi           (out_hi),
    .out_hq           (out_hq),
    .out_vi           (out_vi),
    .out_vq           (out_vq),
    .cfg_tap_start    (cfg_tap_start),
    .cfg_mu_d         (cfg_mu_d),
    .cfg_mu_x         (cfg_mu_x),
    .cfg_cma_r        (cfg_cma_r),
    .cfg_adapt_en     (cfg_adapt_en),
    .cfg_init_req     (cfg_init_req),
    .cfg_count_clear  (cfg_count_clear),
    .sts_ready        (sts_ready),
    .sts_hazard_count (sts_hazard_count),
    .sts_drop_count   (sts_drop_count),
    .mbist_en         (mbist_en),
    .mbist_men        (mbist_men),
    .mbist_wen        (mbist_wen),
    .mbist_ren        (mbist_ren),
    .mbist_addr       (mbist_addr),
    .mbist_data       (mbist_data),
    .mbist_cmp        (mbist_cmp),
    .mbist_clear      (mbist_clear),
    .mbist_err        (mbist_err),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  localparam int LATENCY = 5;
  localparam int READY_LIMIT = 272;
  localparam int READY_EARLIEST = 12 + 256;  // drain wait and one write per word
  localparam int RESET_SYNC_ALLOWANCE = 3;   // release edges of the reset synchronizer
  localparam int READY_FALL_LIMIT = 16;
  localparam int RELEASE_GAP = 8;            // no input while the reset synchronizer releases
  localparam int QUIET_CYCLES = 16;
  localparam int ERROR_PRINT_LIMIT = 20;

  typedef enum int {
    READY_UNKNOWN,
    READY_HIGH,
    READY_FALLING,
    READY_INIT,
    READY_HELD
  } ready_state_e;

  // BENCH STATE
  xpic_beam_model model;
  xpic_beam_traffic source;
  string test_name;
  int seed;
  longint cycle;
  longint watchdog_limit;
  int errors;
  bit driver_on;
  bit judging;

  logic       expect_valid [8];
  logic       expect_frame [8];
  logic [7:0] expect_tag [8];
  logic [9:0] expect_data [8][4];

  ready_state_e ready_state;
  longint ready_fall_deadline;
  longint ready_rise_deadline;
  longint ready_rise_cycle;
  longint ready_request_cycle;
  longint ready_cycles_max;
  bit hold_low;

  longint last_valid_cycle;
  longint last_clear_cycle;
  longint reset_fall_cycle;
  longint reset_release_cycle;
  bit in_reset;
  bit mbist_inject;
  bit mbist_all_flags_seen;

  int expect_drops;
  int previous_hazard_count;
  int previous_drop_count;

  longint samples_accepted;
  longint samples_dropped;
  longint hazards_seen;
  longint outputs_checked;
  int first_cycle_inputs;                    // accepted in the first cycle of sts_ready high

  bit  power_measure;
  real power_sum_h;
  real power_sum_v;
  int  power_count;

  // CLOCK
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 6.25;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // WATCHDOG
  initial begin
    longint count;
    count = 0;
    forever begin
      @(posedge clk);
      count++;
      if (watchdog_limit > 0 && count > watchdog_limit) begin
        $display("BENCH FAIL test=%s watchdog after %0d cycles", test_name, count);
        $fatal(1, "watchdog");
      end
    end
  end

  // REPORTING
  function automatic void fail(string text);
    errors++;
    if (errors <= ERROR_PRINT_LIMIT)
      $display("ERROR cycle %0d: %s", cycle, text);
    if (errors == ERROR_PRINT_LIMIT)
      $display("ERROR further errors are counted, not printed");
  endfunction

  function automatic string format_y(logic [9:0] a, logic [9:0] b, logic [9:0] c, logic [9:0] d);
    return $sformatf("(%0d %0d %0d %0d)", $signed(a), $signed(b), $signed(c), $signed(d));
  endfunction

  // OUTPUT CHECK
  function automatic void check_outputs();
    int slot;
    slot = int'(cycle % 8);
    if (expect_valid[slot] === 1'b1) begin
      outputs_checked++;
      if (out_valid !== 1'b1)
        fail($sformatf("missing output for tag %0d: out_valid=%b", expect_tag[slot], out_valid));
      else if (out_tag !== expect_tag[slot] || out_frame !== expect_frame[slot]
               || out_hi !== expect_data[slot][0] || out_hq !== expect_data[slot][1]
               || out_vi !== expect_data[slot][2] || out_vq !== expect_data[slot][3])
        fail($sformatf("tag %0d frame %b y %s expected, got tag %0d frame %b y %s",
                       expect_tag[slot], expect_frame[slot],
                       format_y(expect_data[slot][0], expect_data[slot][1], expect_data[slot][2], expect_data[slot][3]),
                       out_tag, out_frame, format_y(out_hi, out_hq, out_vi, out_vq)));
    end else if (out_valid !== 1'b0) begin
      fail($sformatf("out_valid=%b with no sample due (tag %0d)", out_valid, out_tag));
    end
    expect_valid[slot] = 1'b0;

    if (power_measure && out_valid === 1'b1) begin
      power_sum_h += real'($signed(out_hi)) * real'($signed(out_hi)) + real'($signed(out_hq)) * real'($signed(out_hq));
      power_sum_v += real'($signed(out_vi)) * real'($signed(out_vi)) + real'($signed(out_vq)) * real'($signed(out_vq));
      power_count++;
    end
  endfunction

  // READY CHECK
  function automatic void check_ready();
    case (ready_state)
      READY_HIGH: begin
        if (sts_ready !== 1'b1) begin
          fail($sformatf("sts_ready=%b without a request", sts_ready));
          ready_state = READY_UNKNOWN;
        end
      end
      READY_FALLING: begin
        if (sts_ready === 1'b0) begin
          ready_state = hold_low ? READY_HELD : READY_INIT;
        end else if (sts_ready !== 1'b1 || cycle > ready_fall_deadline) begin
          fail($sformatf("sts_ready=%b, not lowered after the request", sts_ready));
          ready_state = READY_UNKNOWN;
        end
      end
      READY_INIT: begin
        if (sts_ready === 1'b1) begin
          if (cycle - ready_request_cycle < 1 + READY_EARLIEST)
            fail($sformatf("sts_ready rose %0d cycles after the request, before the wait and 256 words",
                           cycle - 1 - ready_request_cycle));
          ready_state = READY_HIGH;
          ready_rise_cycle = cycle;
          if (cycle - ready_request_cycle > ready_cycles_max)
            ready_cycles_max = cycle - ready_request_cycle;
          model.initialize();
        end else if (sts_ready !== 1'b0 || cycle > ready_rise_deadline) begin
          fail($sformatf("sts_ready=%b, not raised by cycle %0d", sts_ready, ready_rise_deadline));
          ready_state = READY_UNKNOWN;
        end
      end
      READY_HELD: begin
        if (sts_ready !== 1'b0) begin
          fail($sformatf("sts_ready=%b while held low", sts_ready));
          ready_state = READY_UNKNOWN;
        end
      end
      default: ;
    endcase
  endfunction

  // COUNTER AND FLAG CHECK
  // A counter may lag the model while samples are in flight, never lead
  // it, never fall, and must equal it once the inputs have been quiet.
  function automatic void check_status();
    if (in_reset) begin
      if (cycle > reset_fall_cycle && (sts_hazard_count !== 16'd0 || sts_drop_count !== 16'd0 || out_valid !== 1'b0))
        fail($sformatf("in reset: hazard %0d drop %0d out_valid %b", sts_hazard_count, sts_drop_count, out_valid));
      previous_hazard_count = 0;
      previous_drop_count = 0;
    end else if ($isunknown({sts_hazard_count, sts_drop_count})) begin
      fail($sformatf("counter unknown: hazard %h drop %h", sts_hazard_count, sts_drop_count));
    end else if (cycle - last_clear_cycle <= 4 || cycle - reset_release_cycle <= 4) begin
      previous_hazard_count = int'(sts_hazard_count);
      previous_drop_count = int'(sts_drop_count);
    end else begin
      if (int'(sts_hazard_count) > model.hazard_count || int'(sts_hazard_count) < previous_hazard_count)
        fail($sformatf("sts_hazard_count %0d, previous %0d, model %0d",
                       sts_hazard_count, previous_hazard_count, model.hazard_count));
      if (int'(sts_drop_count) > expect_drops || int'(sts_drop_count) < previous_drop_count)
        fail($sformatf("sts_drop_count %0d, previous %0d, expected %0d",
                       sts_drop_count, previous_drop_count, expect_drops));
      if (cycle - last_valid_cycle > QUIET_CYCLES) begin
        if (int'(sts_hazard_count) != model.hazard_count)
          fail($sformatf("sts_hazard_count %0d when quiet, expected %0d", sts_hazard_count, model.hazard_count));
        if (int'(sts_drop_count) != expect_drops)
          fail($sformatf("sts_drop_count %0d when quiet, expected %0d", sts_drop_count, expect_drops));
      end
      previous_hazard_count = int'(sts_hazard_count);
      previous_drop_count = int'(sts_drop_count);
    end

    if (!in_reset && mbist_inject && mbist_err === 6'b111111)
      mbist_all_flags_seen = 1'b1;
    if (!in_reset && !mbist_inject && mbist_err !== 6'd0)
      fail($sformatf("mbist_err=%b", mbist_err));
  endfunction

  // CONTROL ITEMS
  function automatic void apply_control(item_t item);
    case (item.kind)
      ITEM_CONFIG: begin
        if (cycle - last_valid_cycle <= 13)
          fail("bench: configuration changed in traffic");
        cfg_tap_start = item.tap_start[9:0];
        cfg_mu_d = item.mu_d[3:0];
        cfg_mu_x = item.mu_x[3:0];
        cfg_cma_r = item.cma_r[15:0];
        cfg_adapt_en = item.adapt_en;
        model.configure(item.tap_start[9:0], item.mu_d[3:0], item.mu_x[3:0], item.cma_r[15:0], item.adapt_en);
        $display("CONFIG cycle %0d tap_start %0d mu_d %0d mu_x %0d cma_r %0d adapt_en %0d",
                 cycle, $signed(item.tap_start[9:0]), item.mu_d, item.mu_x, item.cma_r, item.adapt_en);
      end
      ITEM_RESET_LOW: begin
        judging = 1'b1;
        for (int slot = 0; slot < 8; slot++)
          expect_valid[slot] = 1'b0;
        in_reset = 1'b1;
        reset_fall_cycle = cycle;
        ready_state = READY_HELD;
        model.clear_counts();
        expect_drops = 0;
      end
      ITEM_RESET_HIGH: begin
        in_reset = 1'b0;
        reset_release_cycle = cycle;
        ready_state = READY_INIT;
        ready_request_cycle = cycle;
        ready_rise_deadline = cycle + 1 + RESET_SYNC_ALLOWANCE + READY_LIMIT;
      end
      ITEM_MBIST_ON: begin
        if (cycle - last_valid_cycle <= QUIET_CYCLES)
          fail("bench: memory BIST entered in traffic");
        mbist_en = 1'b1;
        ready_state = READY_FALLING;
        hold_low = 1'b1;
        ready_fall_deadline = cycle + 4;
      end
      ITEM_MBIST_OFF: begin
        mbist_en = 1'b0;
        ready_state = READY_INIT;
        ready_request_cycle = cycle;
        ready_rise_deadline = cycle + 1 + READY_LIMIT;
      end
      ITEM_INJECT: begin
        mbist_inject = item.valid;
        mbist_all_flags_seen = 1'b0;
      end
      ITEM_TEST_MODE: begin
        if (cycle - last_valid_cycle <= QUIET_CYCLES)
          fail("bench: test_mode changed in traffic");
        test_mode = item.valid;
      end
      default: ;
    endcase
  endfunction

  // The bench drives at the falling edge. The rising edge after it takes
  // the input, which is accepted only if sts_ready is high at that edge.
  function automatic void drive(item_t item);
    bit accepted;
    logic signed [9:0] yhi;
    logic signed [9:0] yhq;
    logic signed [9:0] yvi;
    logic signed [9:0] yvq;
    logic hazard;
    int slot;

    in_valid = item.valid;
    in_frame = item.frame;
    in_tag = item.tag[7:0];
    in_hi = item.hi[7:0];
    in_hq = item.hq[7:0];
    in_vi = item.vi[7:0];
    in_vq = item.vq[7:0];
    cfg_init_req = item.init_pulse;
    cfg_count_clear = item.clear_pulse;
    mbist_men = item.men;
    mbist_wen = item.wen;
    mbist_ren = item.ren;
    mbist_addr = item.addr[7:0];
    mbist_data = item.data;
    mbist_cmp = item.cmp;
    mbist_clear = item.bist_clear;

    if (item.clear_pulse) begin
      if (cycle - last_valid_cycle <= QUIET_CYCLES)
        fail("bench: counters cleared in traffic");
      model.clear_counts();
      expect_drops = 0;
      last_clear_cycle = cycle;
    end
    if (item.init_pulse) begin
      if (ready_state != READY_HIGH)
        fail("bench: initialization requested while not ready");
      ready_state = READY_FALLING;
      hold_low = 1'b0;
      ready_request_cycle = cycle;
      ready_fall_deadline = cycle + READY_FALL_LIMIT;
      ready_rise_deadline = cycle + 1 + READY_LIMIT;
    end

    if (item.valid && !in_reset && cycle - reset_release_cycle <= RELEASE_GAP)
      fail("bench: input while the reset is released");
    accepted = item.valid && sts_ready === 1'b1 && !in_reset;
    if (item.valid && !in_reset) begin
      last_valid_cycle = cycle;
      if (!accepted) begin
        samples_dropped++;
        if (expect_drops < 65535)
          expect_drops++;
      end
    end

    model.cycle(accepted, item.frame, item.tag[7:0], item.hi[7:0], item.hq[7:0], item.vi[7:0], item.vq[7:0],
                yhi, yhq, yvi, yvq, hazard);
    slot = int'((cycle + LATENCY + 1) % 8);
    expect_valid[slot] = accepted;
    expect_frame[slot] = item.frame;
    expect_tag[slot] = item.tag[7:0];
    expect_data[slot][0] = yhi;
    expect_data[slot][1] = yhq;
    expect_data[slot][2] = yvi;
    expect_data[slot][3] = yvq;
    if (accepted) begin
      samples_accepted++;
      if (hazard)
        hazards_seen++;
      if (cycle == ready_rise_cycle)
        first_cycle_inputs++;
    end
  endfunction

  task automatic set_reset(bit value, real offset_ns);
    fork
      begin
        #(offset_ns);
        rst_n = value;
      end
    join_none
  endtask

  // DRIVER
  initial begin
    item_t item;
    bit driven;
    wait (driver_on === 1'b1);
    forever begin
      @(negedge clk);
      cycle++;
      if (judging) begin
        check_outputs();
        check_ready();
        check_status();
      end
      driven = 1'b0;
      while (!driven) begin
        if (source.items.size() > 0) begin
          item = source.items.pop_front();
        end else begin
          item = source.blank(ITEM_CYCLE);
        end
        if (item.kind == ITEM_CYCLE) begin
          drive(item);
          driven = 1'b1;
        end else begin
          apply_control(item);
          if (item.kind == ITEM_RESET_LOW || item.kind == ITEM_RESET_HIGH)
            set_reset(item.kind == ITEM_RESET_HIGH, item.offset_ns);
          if (item.kind == ITEM_RESET_PIN)
            set_reset(item.valid, item.offset_ns);
        end
      end
    end
  end

  task automatic drain();
    while (source.items.size() > 0)
      @(posedge clk);
  endtask

  task automatic run_idle(int cycles);
    source.push_idle(cycles);
    drain();
  endtask

  task automatic run_plan(int cycles, int gap_percent, int repeat_percent, data_mode_e mode);
    source.push_plan(cycles, gap_percent, repeat_percent, mode);
    drain();
  endtask

  // SEQUENCES
  task automatic wait_ready(bit traffic);
    longint start;
    start = cycle;
    drain();
    while (ready_state != READY_HIGH) begin
      if (cycle - start > READY_LIMIT + 40 || ready_state == READY_UNKNOWN) begin
        fail("sts_ready never rose");
        end_of_run();
      end
      if (traffic && cycle - reset_release_cycle > RELEASE_GAP)
        source.send(int'($urandom % 256), 1'b0, DATA_UNIFORM);
      else
        source.push_idle(1);
      drain();
    end
  endtask

  task automatic quiet_and_clear();
    source.push_idle(QUIET_CYCLES + 2);
    source.push_pulse(1'b0, 1'b1);
    run_idle(8);
    @(negedge clk);
    if (sts_hazard_count !== 16'd0 || sts_drop_count !== 16'd0)
      fail($sformatf("counters %0d %0d after cfg_count_clear", sts_hazard_count, sts_drop_count));
  endtask

  task automatic end_of_run();
    run_idle(QUIET_CYCLES + 4);
    $display("SUMMARY test=%s seed=%0d cycles=%0d accepted=%0d dropped=%0d hazards=%0d outputs_checked=%0d ready_cycles_max=%0d errors=%0d",
             test_name, seed, cycle, samples_accepted, samples_dropped, hazards_seen, outputs_checked,
             ready_cycles_max, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL test=%s: %0d errors", test_name, errors);
      $fatal(1, "bench failed");
    end
  endtask

  // TESTS
  task automatic test_workload();
    longint window_start;
    longint window_outputs;
    real start_ns;
    real throughput;
    int values [4];
    int at_limit [4][2];
    string names [4] = '{"in_hi", "in_hq", "in_vi", "in_vq"};
    watchdog_limit = 20000;
    source.push_config(256, 4, 6, 8192, 1'b1);
    source.amplitude_h = 127.0;
    source.amplitude_v = 127.0;
    source.new_leakage(0.25);
    source.make_plan(256, 1'b0);
    run_plan(1024, 0, 0, DATA_QPSK);
    window_start = cycle;
    window_outputs = outputs_checked;
    start_ns = $realtime;
    source.push_plan(256 * 36, 0, 0, DATA_QPSK);

    // every input reaches both limits of its 8 bits
    foreach (at_limit[k, sign])
      at_limit[k][sign] = 0;
    foreach (source.items[i]) begin
      if (source.items[i].kind != ITEM_CYCLE || !source.items[i].valid)
        continue;
      values = '{source.items[i].hi, source.items[i].hq, source.items[i].vi, source.items[i].vq};
      foreach (values[k]) begin
        if (values[k] == 127)
          at_limit[k][0]++;
        if (values[k] == -128)
          at_limit[k][1]++;
      end
    end
    foreach (at_limit[k]) begin
      if (at_limit[k][0] == 0 || at_limit[k][1] == 0)
        fail($sformatf("%s at +127 %0d times and at -128 %0d times", names[k], at_limit[k][0], at_limit[k][1]));
    end
    drain();

    window_outputs = outputs_checked - window_outputs;
    throughput = 2.0 * real'(window_outputs) * 1000.0 / ($realtime - start_ns);
    if (window_outputs != cycle - window_start)
      fail($sformatf("%0d outputs in %0d cycles at full rate", window_outputs, cycle - window_start));
    $display("FIGURE throughput_msps %0d", source.round_real(throughput));
    if (model.hazard_count != 0)
      fail("hazards on the 256-subchannel plan");
  endtask

  task automatic test_plan12();
    watchdog_limit = 12000;
    source.push_config(256, 4, 6, 8192, 1'b1);
    source.amplitude_h = 92.0;
    source.amplitude_v = 80.0;
    source.new_leakage(0.3);
    source.make_plan(12, 1'b0);
    run_plan(12 * 600, 0, 0, DATA_CM);
    if (model.hazard_count != 0)
      fail("hazards on the 12-subchannel plan");
  endtask

  task automatic test_hazard();
    int offsets [$];
    int planned;
    watchdog_limit = 90000;
    source.push_config(256, 3, 4, 8192, 1'b1);

    // move taps and history of tags 0 to 31 away from their initial values
    source.make_plan(32, 1'b0);
    run_plan(32 * 30, 0, 0, DATA_UNIFORM);
    run_idle(4);

    source.filler_tag = 64;
    for (int gaps = 0; gaps < 2; gaps++) begin
      for (int distance = 1; distance <= 13; distance++) begin
        offsets = '{0, distance};
        source.push_visits(distance + 16 * gaps, offsets, gaps[0], QUIET_CYCLES);
      end
      offsets = '{0, 10, 11};
      source.push_visits(14 + 16 * gaps, offsets, gaps[0], QUIET_CYCLES);
      offsets = '{0, 5, 11};
      source.push_visits(15 + 16 * gaps, offsets, gaps[0], QUIET_CYCLES);
      offsets = '{0, 11, 22, 33};
      source.push_visits(0 + 16 * gaps, offsets, gaps[0], QUIET_CYCLES);
      offsets = '{0, 12, 24, 36};
      source.push_visits(1 + 16 * gaps, offsets, gaps[0], QUIET_CYCLES);
      offsets = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12};
      source.push_visits(2 + 16 * gaps, offsets, gaps[0], QUIET_CYCLES);
      offsets = '{0, 2, 13, 15};
      source.push_visits(3 + 16 * gaps, offsets, gaps[0], QUIET_CYCLES);
    end
    drain();
    // distances 1 to 10 once each, then 2 + 2 + 0 + 0 + 12 + 2 in the patterns
    planned = 2 * (10 + 2 + 2 + 12 + 2);
    if (model.hazard_count != planned)
      fail($sformatf("bench: %0d hazards in the model, %0d planned", model.hazard_count, planned));
    quiet_and_clear();

    // saturation of sts_hazard_count with the same tag in every cycle
    source.push_config(256, 6, 8, 8192, 1'b1);
    repeat (65600)
      source.send(7, 1'b0, DATA_UNIFORM);
    run_idle(QUIET_CYCLES + 2);
    @(negedge clk);
    if (sts_hazard_count !== 16'hffff)
      fail($sformatf("sts_hazard_count %0d after 65599 hazards", sts_hazard_count));
    quiet_and_clear();
    source.make_plan(32, 1'b0);
    run_plan(32 * 4, 0, 0, DATA_UNIFORM);
  endtask

  task automatic test_converge();
    real start_h;
    real start_v;
    real end_h;
    real end_v;
    watchdog_limit = 12000;
    source.push_config(256, 4, 8, 8192, 1'b1);
    source.amplitude_h = 1.30 * $sqrt(8192.0);
    source.amplitude_v = 0.557 * $sqrt(8192.0);
    source.new_leakage(0.0);
    source.make_plan(12, 1'b0);

    drain();
    power_measure = 1'b1;
    run_plan(24, 0, 0, DATA_CM);
    run_idle(LATENCY + 1);
    power_measure = 1'b0;
    if (power_count != 24)
      fail($sformatf("%0d outputs measured at the start", power_count));
    start_h = power_sum_h / (8192.0 * real'(power_count));
    start_v = power_sum_v / (8192.0 * real'(power_count));

    run_plan(12 * 400, 0, 0, DATA_CM);
    power_sum_h = 0.0;
    power_sum_v = 0.0;
    power_count = 0;
    power_measure = 1'b1;
    run_plan(12 * 200, 0, 0, DATA_CM);
    power_measure = 1'b0;
    end_h = power_sum_h / (8192.0 * real'(power_count));
    end_v = power_sum_v / (8192.0 * real'(power_count));

    $display("CONVERGE P_H/R %.3f to %.3f, P_V/R %.3f to %.3f, tolerance 0.05", start_h, end_h, start_v, end_v);
    if (start_h < 1.5 || start_v > 0.4)
      fail("input levels not as intended");
    if (end_h < 0.95 || end_h > 1.05 || end_v < 0.95 || end_v > 1.05)
      fail("output powers not within 5% of R");
  endtask

  task automatic test_init();
    watchdog_limit = 8000;

    // request on the 12-subchannel plan, with 11 write-backs in flight
    source.push_config(200, 3, 5, 8192, 1'b1);
    source.amplitude_h = 90.0;
    source.amplitude_v = 90.0;
    source.new_leakage(0.3);
    source.make_plan(12, 1'b0);
    source.push_plan(12 * 30 + int'($urandom % 12), 0, 0, DATA_CM);
    source.push_plan(1, 0, 0, DATA_CM);
    source.items[$].init_pulse = 1'b1;
    source.push_plan(READY_LIMIT + 8, 0, 0, DATA_CM);
    drain();
    if (ready_state != READY_HIGH)
      fail("not ready after initialization");
    run_plan(12 * 30, 0, 0, DATA_CM);
    run_idle(QUIET_CYCLES + 2);
    if (samples_dropped == 0)
      fail("no input dropped while initializing");
    quiet_and_clear();

    // request on the 256-subchannel plan with another start tap
    source.push_config(-180, 4, 6, 6000, 1'b1);
    source.make_plan(256, 1'b1);
    source.push_plan(300 + int'($urandom % 256), 0, 0, DATA_CM);
    source.push_plan(1, 0, 0, DATA_CM);
    source.items[$].init_pulse = 1'b1;
    source.push_plan(READY_LIMIT + 8, 0, 0, DATA_CM);
    run_plan(256 * 3, 0, 0, DATA_CM);
    if (first_cycle_inputs != 2)
      fail("no input accepted in the first cycle of sts_ready");
  endtask

  task automatic test_reset();
    watchdog_limit = 20000;
    for (int round = 0; round < 4; round++) begin
      source.push_idle(QUIET_CYCLES);
      source.push_random_config();
      source.amplitude_h = 60.0 + real'($urandom % 40);
      source.amplitude_v = 60.0 + real'($urandom % 40);
      source.new_leakage(0.3);
      source.make_plan(12 + int'($urandom % 245), 1'b1);
      source.push_plan(200 + int'($urandom % 1200), int'($urandom % 3) * 10, int'($urandom % 2) * 5,
                (round % 2 == 0) ? DATA_CM : DATA_UNIFORM);
      source.push_reset(4, real'($urandom % 1000) * period_ns / 2000.0, 1'b1, RELEASE_GAP);
      drain();
      // full rate through initialization, so that an input meets the first cycle of sts_ready
      wait_ready(1'b1);
      if (first_cycle_inputs != round + 1)
        fail("no input accepted in the first cycle of sts_ready");
      source.make_plan((round == 0) ? 256 : 12 + int'($urandom % 245), 1'b1);
      run_plan(600, 0, 0, DATA_UNIFORM);
    end

    // In test_mode the synchronized reset stays inactive, so rst_n changes
    // neither sts_ready, the counters, the taps nor the history.
    source.push_idle(QUIET_CYCLES + 2);
    source.push_control(ITEM_TEST_MODE, 1'b1, 0.0);
    source.push_idle(2);
    source.push_control(ITEM_RESET_PIN, 1'b0, 0.0);
    source.push_idle(4);
    source.push_control(ITEM_RESET_PIN, 1'b1, 0.0);
    source.push_idle(4);
    source.push_control(ITEM_TEST_MODE, 1'b0, 0.0);
    run_idle(2);
    if (expect_drops == 0)
      fail("bench: no count to keep through rst_n in test_mode");
    run_plan(600, 0, 0, DATA_UNIFORM);
  endtask

  task automatic test_mbist();
    item_t item;
    watchdog_limit = 80000;
    source.push_config(300, 3, 5, 8192, 1'b1);
    source.amplitude_h = 90.0;
    source.amplitude_v = 70.0;
    source.new_leakage(0.3);
    source.make_plan(64, 1'b1);
    run_plan(64 * 8, 0, 0, DATA_CM);

    // entry as the top does it: drain, MEN low, BIST_EN up, MEN low
    source.push_idle(QUIET_CYCLES + 1);
    source.push_control(ITEM_MBIST_ON, 1'b1, 0.0);
    source.push_idle(1);

    // March C-
    for (int address = 0; address < 256; address++)
      source.push_bist(1'b1, 1'b0, address, 1'b0, 1'b0, 1'b0);
    source.push_march(1'b1, 1'b0, 1'b1, 1'b1);
    source.push_march(1'b1, 1'b1, 1'b1, 1'b0);
    source.push_march(1'b0, 1'b0, 1'b1, 1'b1);
    source.push_march(1'b0, 1'b1, 1'b1, 1'b0);
    source.push_march(1'b0, 1'b0, 1'b0, 1'b0);
    run_idle(8);

    // A read without compare sets no flag and a failing compare sets all
    // six. Neither read may write, which the compares after them show.
    source.push_bist(1'b0, 1'b1, 17, 1'b1, 1'b0, 1'b0);
    source.push_idle(8);
    source.push_bist(1'b0, 1'b1, 17, 1'b0, 1'b1, 1'b0);
    source.push_idle(8);
    source.push_control(ITEM_INJECT, 1'b1, 0.0);
    source.push_bist(1'b0, 1'b1, 42, 1'b1, 1'b1, 1'b0);
    run_idle(8);
    if (!mbist_all_flags_seen)
      fail($sformatf("mbist_err=%b after a failing compare", mbist_err));
    source.push_bist(1'b0, 1'b0, 0, 1'b0, 1'b0, 1'b1);
    source.push_idle(4);
    source.push_control(ITEM_INJECT, 1'b0, 0.0);
    source.push_idle(4);
    source.push_bist(1'b0, 1'b1, 42, 1'b0, 1'b1, 1'b0);
    run_idle(8);

    // inputs are dropped and counted while mbist_en holds sts_ready low
    for (int i = 0; i < 65600; i++) begin
      item = source.blank(ITEM_CYCLE);
      item.valid = 1'b1;
      item.tag = i % 256;
      item.hi = i;
      source.items.push_back(item);
    end
    run_idle(QUIET_CYCLES + 2);
    @(negedge clk);
    if (sts_drop_count !== 16'hffff)
      fail($sformatf("sts_drop_count %0d after 65600 drops", sts_drop_count));

    // exit: MEN low, BIST_EN down, initialization
    source.push_control(ITEM_MBIST_OFF, 1'b0, 0.0);
    wait_ready(1'b0);
    quiet_and_clear();
    source.make_plan(256, 1'b1);
    run_plan(256 * 3, 0, 0, DATA_CM);
  endtask

  // With test_mode high every clock gate is open and the pipeline and
  // write-back registers load in every cycle. Outputs and counts must still
  // follow the model through gaps, repeats, an initialization and updates
  // switched off.
  task automatic test_test_mode();
    watchdog_limit = 20000;
    source.push_config(256, 3, 4, 8192, 1'b1);
    source.amplitude_h = 80.0;
    source.amplitude_v = 70.0;
    source.new_leakage(0.3);
    source.make_plan(48, 1'b1);
    run_plan(48 * 10, 0, 0, DATA_CM);

    // traffic with every clock gate open
    source.push_idle(QUIET_CYCLES + 2);
    source.push_control(ITEM_TEST_MODE, 1'b1, 0.0);
    source.push_idle(2);
    run_plan(2000, 25, 8, DATA_CM);

    // initialization request in traffic
    source.push_plan(1, 0, 0, DATA_CM);
    source.items[$].init_pulse = 1'b1;
    source.push_plan(READY_LIMIT + 8, 20, 0, DATA_CM);
    run_plan(1000, 25, 8, DATA_UNIFORM);

    // updates off, then on again
    source.push_idle(QUIET_CYCLES);
    source.push_config(256, 3, 4, 8192, 1'b0);
    run_plan(500, 25, 8, DATA_CM);
    source.push_idle(QUIET_CYCLES);
    source.push_config(256, 3, 4, 8192, 1'b1);
    run_plan(1000, 25, 8, DATA_CM);

    // back to functional mode, where the taps left by test_mode are read
    source.push_idle(QUIET_CYCLES + 2);
    source.push_control(ITEM_TEST_MODE, 1'b0, 0.0);
    source.push_idle(2);
    run_plan(48 * 6, 0, 0, DATA_CM);
  endtask

  task automatic test_random();
    int choice;
    watchdog_limit = 150000;
    for (int block = 0; block < 30; block++) begin
      source.push_idle(QUIET_CYCLES);
      source.push_random_config();
      if ($urandom % 3 == 0)
        quiet_and_clear();
      source.amplitude_h = 40.0 + real'($urandom % 80);
      source.amplitude_v = 40.0 + real'($urandom % 80);
      source.new_leakage(real'($urandom % 40) / 100.0);
      source.make_plan(($urandom % 4 == 0) ? 12 : 12 + int'($urandom % 245), ($urandom % 2) == 1);
      source.push_plan(500 + int'($urandom % 2000), (($urandom % 3) == 0) ? 0 : int'($urandom % 40),
                       int'($urandom % 3) * 4, data_mode_e'($urandom % 4));
      choice = int'($urandom % 8);
      if (choice < 2) begin
        source.push_plan(1, 0, 0, DATA_UNIFORM);
        source.items[$].init_pulse = 1'b1;
        source.push_plan(READY_LIMIT + 8, int'($urandom % 20), 0, DATA_UNIFORM);
      end else if (choice == 2) begin
        source.push_reset(4 + int'($urandom % 5), real'($urandom % 1000) * period_ns / 2000.0, 1'b1, RELEASE_GAP);
        drain();
        wait_ready(1'b1);
      end
      drain();
    end
  endtask

  // MAIN
  initial begin
    rst_n = 1'b0;
    in_valid = 1'b0;
    in_frame = 1'b0;
    in_tag = '0;
    in_hi = '0;
    in_hq = '0;
    in_vi = '0;
    in_vq = '0;
    cfg_tap_start = 10'd256;
    cfg_mu_d = 4'd8;
    cfg_mu_x = 4'd8;
    cfg_cma_r = 16'd8192;
    cfg_adapt_en = 1'b1;
    cfg_init_req = 1'b0;
    cfg_count_clear = 1'b0;
    mbist_en = 1'b0;
    mbist_men = 1'b0;
    mbist_wen = 1'b0;
    mbist_ren = 1'b0;
    mbist_addr = '0;
    mbist_data = 1'b0;
    mbist_cmp = 1'b0;
    mbist_clear = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    cycle = 0;
    watchdog_limit = 0;
    errors = 0;
    driver_on = 1'b0;
    judging = 1'b0;
    ready_state = READY_UNKNOWN;
    ready_fall_deadline = 0;
    ready_rise_deadline = 0;
    ready_rise_cycle = 0;
    ready_request_cycle = 0;
    ready_cycles_max = 0;
    hold_low = 1'b0;
    last_valid_cycle = -1000;
    last_clear_cycle = -1000;
    reset_fall_cycle = 0;
    reset_release_cycle = -1000;
    in_reset = 1'b0;
    mbist_inject = 1'b0;
    mbist_all_flags_seen = 1'b0;
    expect_drops = 0;
    previous_hazard_count = 0;
    previous_drop_count = 0;
    samples_accepted = 0;
    samples_dropped = 0;
    hazards_seen = 0;
    outputs_checked = 0;
    first_cycle_inputs = 0;
    power_measure = 1'b0;
    power_sum_h = 0.0;
    power_sum_v = 0.0;
    power_count = 0;
    for (int slot = 0; slot < 8; slot++)
      expect_valid[slot] = 1'b0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    model = new();
    source = new();

    // Power-on reset from time 0, held to the ninth falling edge. Outputs
    // are judged from the second falling edge, when the reset has acted.
    watchdog_limit = 2000;
    source.push_reset(8, 0.0, 1'b0, RELEASE_GAP);
    driver_on = 1'b1;
    drain();
    wait_ready(1'b0);

    case (test_name)
      "workload": test_workload();
      "plan12":   test_plan12();
      "hazard":   test_hazard();
      "converge": test_converge();
      "init":     test_init();
      "reset":    test_reset();
      "mbist":    test_mbist();
      "random":   test_random();
      "test_mode": test_test_mode();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase
    end_of_run();
  end

endmodule
