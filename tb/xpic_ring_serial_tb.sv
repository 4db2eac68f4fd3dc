`timescale 1ns/1ps

module xpic_ring_serial_tb;

  localparam real         RING_PERIOD = 50.0;
  localparam real         SKEW        = 0.1;            // clk_run_n fall before or after the deciding edge
  localparam int          RING_HOLD   = 8;              // transfer time in ring_clk cycles
  localparam int          NEVER       = 99;             // release edge that the window never reaches
  localparam logic [31:0] READ_DATA   = 32'hA5C3_0F69;

  typedef enum logic [1:0] {SHIFT_ZERO, SHIFT_ONE, UPDATE, CAPTURE} action_t;
  typedef enum logic [1:0] {REFUSED, CANCELLED, COMPLETED, ILLEGAL} outcome_t;

  typedef struct packed {
    outcome_t    outcome;
    logic [3:0]  status;
    logic [7:0]  taken;
    logic [40:0] word;
    logic [31:0] data;
  } result_t;

  // PORTS
  logic        ring_clk;
  logic        clk;
  logic        rst_n;
  logic        clk_run_n;
  logic        ring_din;
  logic        ring_capture;
  logic        ring_update;
  logic        ring_dout;
  logic        request;
  logic [40:0] held;
  logic        ack;
  logic [31:0] read_data;

  xpic_ring_serial dut (
    .ring_clk     (ring_clk),
    .rst_n        (rst_n),
    .clk_run_n    (clk_run_n),
    .test_en      (1'b0),
    .ring_din     (ring_din),
    .ring_capture (ring_capture),
    .ring_update  (ring_update),
    .ring_dout    (ring_dout),
    .request      (request),
    .held         (held),
    .ack          (ack),
    .read_data    (read_data)
  );

  // REPORTING
  string case_name;
  int    errors;

  function automatic void fail(string message);
    errors++;
    $error("%s: %s", case_name, message);
  endfunction

  function automatic string outcome_name(input outcome_t outcome);
    case (outcome)
      REFUSED:   return "refused";
      CANCELLED: return "cancelled";
      COMPLETED: return "completed";
      default:   return "illegal";
    endcase
  endfunction

  function automatic string taken_text(input result_t result);
    if (result.taken == 0)
      return "clk side took no word";
    if (result.taken == 1)
      return $sformatf("clk side took word %h", result.word);
    return $sformatf("clk side took %0d words, last %h", result.taken, result.word);
  endfunction

  // CLOCKS
  initial begin
    ring_clk = 1'b0;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // clk starts 1 ns late so that none of its edges meets a ring_clk edge
  initial begin
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 6.25;
    clk = 1'b0;
    #1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // CLK SIDE
  // clk_run_n stands in for the clk domain's rst_n, which resets the
  // acknowledge at the moment clk_run_n falls.
  logic        request_meta;
  logic        request_seen;
  logic [40:0] expected_held;
  logic [40:0] taken_word;
  int          seen;
  int          raised;

  assign read_data = READ_DATA;

  always_ff @(posedge clk or negedge clk_run_n) begin
    if (!clk_run_n) begin
      request_meta <= 1'b0;
      request_seen <= 1'b0;
      ack          <= 1'b0;
    end else begin
      request_meta <= request;
      request_seen <= request_meta;
      ack          <= request_seen;
    end
  end

  always @(posedge clk) begin
    if (clk_run_n && request_seen && !ack) begin
      seen++;
      taken_word = held;
      if (held !== expected_held)
        fail($sformatf("clk side took held word %h, expected %h", held, expected_held));
    end
  end

  always @(posedge request) begin
    raised++;
    if ((rst_n & clk_run_n) !== 1'b1)
      fail($sformatf("request rose while its flop is in reset (rst_n %b, clk_run_n %b)", rst_n, clk_run_n));
  end

  // RING PINS
  // Pins and resets change in the low phase of ring_clk, and every task
  // returns at a falling edge. Only tick_fall moves clk_run_n near a rising edge.
  task automatic set_pins(input action_t action);
    ring_din     = (action == SHIFT_ONE);
    ring_update  = (action == UPDATE);
    ring_capture = (action == CAPTURE);
  endtask

  task automatic tick(input action_t action);
    set_pins(action);
    @(posedge ring_clk);
    @(negedge ring_clk);
    set_pins(SHIFT_ZERO);
  endtask

  // clk_run_n falls SKEW before or after the next rising edge, at which the
  // action is given. Must be called at a falling edge.
  task automatic tick_fall(input action_t action, input bit fall_late, output realtime edge_time);
    set_pins(action);
    if (!fall_late) begin
      #(RING_PERIOD / 2.0 - SKEW);
      clk_run_n = 1'b0;
    end
    @(posedge ring_clk);
    edge_time = $realtime;
    if (fall_late) begin
      #(SKEW);
      clk_run_n = 1'b0;
    end
    @(negedge ring_clk);
    set_pins(SHIFT_ZERO);
  endtask

  task automatic wait_transfer();
    repeat (RING_HOLD) tick(SHIFT_ZERO);
    if (request !== 1'b0 || ack !== 1'b0)
      fail($sformatf("request %b, ack %b %0d cycles after the command", request, ack, RING_HOLD));
  endtask

  // The wait shifts eight zeros into the address byte, so the capture reads the
  // status unless a read still holds the ring.
  task automatic read_status(output logic [3:0] status);
    wait_transfer();
    tick(CAPTURE);
    status[0] = ring_dout;
    for (int i = 1; i < 4; i++) begin
      tick(SHIFT_ZERO);
      status[i] = ring_dout;
    end
  endtask

  // sr[31:0] leaves at ring_dout, bit 0 first
  task automatic read_sr(output logic [31:0] data);
    for (int i = 0; i < 32; i++) begin
      data[i] = ring_dout;
      tick(SHIFT_ZERO);
    end
  endtask

  task automatic shift_word(input logic [39:0] word);
    for (int i = 0; i < 40; i++)
      tick(word[i] ? SHIFT_ONE : SHIFT_ZERO);
  endtask

  task automatic write(input logic [39:0] word);
    shift_word(word);
    tick(UPDATE);
  endtask

  // LATER TRANSFERS
  task automatic later_write(input logic [39:0] word);
    logic [3:0] status;
    int         raised_before;
    int         seen_before;

    raised_before = raised;
    seen_before = seen;
    expected_held = {1'b1, word};
    write(word);
    read_status(status);
    if (raised - raised_before != 1 || seen - seen_before != 1)
      fail($sformatf("later write: %0d requests raised, %0d seen by clk", raised - raised_before,
                     seen - seen_before));
    if (status !== 4'b0000)
      fail($sformatf("status %b after the later write, expected 0000", status));
  endtask

  task automatic later_read(input logic [39:0] word);
    logic [3:0]  status;
    logic [31:0] data;
    int          raised_before;
    int          seen_before;

    raised_before = raised;
    seen_before = seen;
    expected_held = {1'b0, word};
    shift_word(word);
    tick(CAPTURE);
    wait_transfer();
    read_sr(data);
    read_status(status);
    if (raised - raised_before != 1 || seen - seen_before != 1)
      fail($sformatf("later read: %0d requests raised, %0d seen by clk", raised - raised_before,
                     seen - seen_before));
    if (data !== READ_DATA)
      fail($sformatf("later read returned %h, expected %h", data, READ_DATA));
    if (status !== 4'b0000)
      fail($sformatf("status %b after the later read, expected 0000", status));
  endtask

  // CASES AT RELEASE
  // rst_late and run_late give the loop index at which each input is released,
  // in the low phase ahead of that edge. The actions fall on indices 0 and 1. A
  // negative index releases clk_run_n that many edges ahead of the commands,
  // and NEVER keeps the clk domain in reset.
  task automatic release_case(input string name, input int rst_late, input int run_late,
                              input action_t first, input action_t second,
                              input logic [39:0] later_word);
    action_t     actions [2];
    action_t     action;
    logic [39:0] word;
    logic [3:0]  status;
    int          commands;
    int          raised_before;
    int          seen_before;
    int          raised_edge;
    int          first_edge;
    bit          clk_in_reset;
    bit          command;
    bit          read_taken;

    case_name = name;
    actions[0] = first;
    actions[1] = second;
    clk_in_reset = (run_late > 1);
    first_edge = (run_late < 0) ? run_late : 0;

    // both resets low
    rst_n = 1'b0;
    clk_run_n = 1'b0;
    repeat (4) tick(SHIFT_ZERO);

    // release and the two command edges
    word = '0;
    expected_held = 'x;
    commands = 0;
    read_taken = 1'b0;
    raised_before = raised;
    seen_before = seen;
    for (int e = first_edge; e < 2; e++) begin
      if (e == rst_late)
        rst_n = 1'b1;
      if (e == run_late)
        clk_run_n = 1'b1;
      action = (e < 0) ? SHIFT_ZERO : actions[e];
      command = rst_n && (action == UPDATE || (action == CAPTURE && word[39:32] != 8'h00));
      if (command) begin
        commands++;
        expected_held = {action == UPDATE, word};
        read_taken |= (action == CAPTURE);
      end
      if (rst_n && (action == SHIFT_ZERO || action == SHIFT_ONE))
        word = {action == SHIFT_ONE, word[39:1]};
      raised_edge = raised;
      tick(action);
      if (raised != raised_edge && !command)
        fail($sformatf("request raised at edge %0d, which has no command the ring may take", e + 1));
    end

    // A read holds the ring, so its address leaves only after the hold.
    if (read_taken) begin
      wait_transfer();
      if (raised != raised_before && ring_dout !== READ_DATA[0])
        fail($sformatf("ring_dout %b after the read, expected %b", ring_dout, READ_DATA[0]));
    end

    // outcome of the commands
    read_status(status);
    if (status[0] !== 1'b0)
      fail($sformatf("busy %0d cycles after the last command, status %b", RING_HOLD, status));
    if (raised - raised_before > commands)
      fail($sformatf("%0d requests for %0d commands", raised - raised_before, commands));
    if (raised - raised_before < commands && status[1] !== 1'b1)
      fail($sformatf("%0d of %0d commands neither taken nor refused, status %b",
                     commands - (raised - raised_before), commands, status));
    if (commands == 0 && status[1] !== 1'b0)
      fail($sformatf("overrun without a command, status %b", status));
    if (seen - seen_before != raised - raised_before)
      fail($sformatf("%0d requests raised, %0d seen by clk", raised - raised_before, seen - seen_before));
    if (status[2] !== clk_in_reset)
      fail($sformatf("clk_in_reset %b, expected %b", status[2], clk_in_reset));
    if (status[3] !== 1'b0)
      fail($sformatf("cancelled set, status %b", status));
    if (clk_in_reset && raised != raised_before)
      fail("request raised while the clk domain is in reset");

    $display("%s: %0d commands, %0d requests, status %b", name, commands, raised - raised_before, status);

    if (clk_in_reset) begin
      clk_run_n = 1'b1;
      repeat (4) tick(SHIFT_ZERO);
    end
    later_write(later_word);
  endtask

  // CLK RESET AT A COMMAND
  // The clk side is running and idle when the command is given at edge E.
  // clk_run_n stays low across the two edges after E, and the ring sees the
  // clk domain running again within the transfer time.
  task automatic command_case(input string name, input action_t action, input bit fall_late,
                              input logic [39:0] word, output result_t result);
    logic [3:0] status;
    realtime    edge_time;
    int         seen_before;

    case_name = name;
    read_status(status);

    shift_word(word);
    expected_held = {action == UPDATE, word};
    seen_before = seen;
    tick_fall(action, fall_late, edge_time);
    repeat (2) tick(SHIFT_ZERO);
    clk_run_n = 1'b1;
    repeat (RING_HOLD - 2) tick(SHIFT_ZERO);

    result.data = 'x;
    if (action == CAPTURE)
      read_sr(result.data);
    read_status(status);
    result.status = status;
    result.taken = 8'(seen - seen_before);
    result.word = (seen != seen_before) ? taken_word : 'x;
    if (status === 4'b0010 && seen == seen_before)
      result.outcome = REFUSED;
    else if (status === 4'b1000 && seen == seen_before)
      result.outcome = CANCELLED;
    else
      result.outcome = ILLEGAL;

    $display("%s: %s, status %b, %s%s, E at %0.1f ns", name, outcome_name(result.outcome), status,
             taken_text(result), (action == CAPTURE) ? $sformatf(", sr[31:0] %h", result.data) : "",
             edge_time);

    if (seen != seen_before)
      fail($sformatf("clk side took %0d words after its reset, last %h", seen - seen_before, taken_word));
    if (result.outcome == ILLEGAL)
      fail($sformatf("status %b is neither refused (0010) nor cancelled (1000)", status));

    later_write({8'h05, 32'h0004_2B6D});
    later_read({8'h0A, 32'h0000_6FA1});
  endtask

  // CLK RESET AT A SERVED READ
  // The clk side has acknowledged, and E is the first edge at which the ring
  // has seen the acknowledge, so E takes the read data.
  task automatic served_case(input string name, input bit fall_late, input logic [39:0] word,
                             output result_t result);
    logic [3:0] status;
    realtime    edge_time;
    int         seen_before;
    int         edges;

    case_name = name;
    read_status(status);

    shift_word(word);
    expected_held = {1'b0, word};
    seen_before = seen;
    tick(CAPTURE);
    edges = 0;
    while (dut.ack_seen !== 1'b1 && edges < RING_HOLD) begin
      tick(SHIFT_ZERO);
      edges++;
    end
    if (dut.ack_seen !== 1'b1 || seen - seen_before != 1 || edges + 3 > RING_HOLD)
      fail($sformatf("read not served %0d edges after the capture (ack_seen %b, %0d words taken)",
                     edges, dut.ack_seen, seen - seen_before));
    tick_fall(SHIFT_ZERO, fall_late, edge_time);
    repeat (2) tick(SHIFT_ZERO);
    clk_run_n = 1'b1;
    repeat (RING_HOLD - edges - 3) tick(SHIFT_ZERO);

    read_sr(result.data);
    read_status(status);
    result.status = status;
    result.taken = 8'(seen - seen_before);
    result.word = taken_word;
    if (status === 4'b0000 && result.data === READ_DATA)
      result.outcome = COMPLETED;
    else if (status === 4'b1000)
      result.outcome = CANCELLED;
    else
      result.outcome = ILLEGAL;

    $display("%s: %s, status %b, %s, sr[31:0] %h, E at %0.1f ns", name, outcome_name(result.outcome),
             status, taken_text(result), result.data, edge_time);

    if (seen - seen_before != 1)
      fail($sformatf("clk side took %0d words, expected the read's only", seen - seen_before));
    if (result.outcome == ILLEGAL)
      fail($sformatf("read neither completed nor cancelled, status %b, sr[31:0] %h, read data %h",
                     status, result.data, READ_DATA));

    later_write({8'h06, 32'h0006_3C7E});
    later_read({8'h19, 32'h0000_0000});
  endtask

  task automatic compare(input string name, input result_t early, input result_t late);
    case_name = name;
    if (early.outcome != late.outcome || early.status !== late.status || early.taken != late.taken
        || (early.outcome == COMPLETED && early.data !== late.data))
      fail($sformatf("fall before E gives %s, status %b, %0d words; fall after E gives %s, status %b, %0d words",
                     outcome_name(early.outcome), early.status, early.taken,
                     outcome_name(late.outcome), late.status, late.taken));
  endtask

  // WATCHDOG
  initial begin
    #500_000.0;
    $display("BENCH FAIL watchdog at %0.1f ns in %s", $realtime, case_name);
    $finish(0);
  end

  // MAIN
  initial begin
    result_t early;
    result_t late;

    errors = 0;
    seen = 0;
    raised = 0;
    case_name = "power-up";
    rst_n = 1'b0;
    clk_run_n = 1'b0;
    ring_din = 1'b0;
    ring_update = 1'b0;
    ring_capture = 1'b0;
    tick(SHIFT_ZERO);

    release_case("update, rst_n first",              0, 1,     UPDATE,    UPDATE,  {8'h04, 32'h0002_1A5C});
    release_case("update, clk_run_n first",          1, 0,     UPDATE,    UPDATE,  {8'h05, 32'h0004_2B6D});
    release_case("update, together",                 0, 0,     UPDATE,    UPDATE,  {8'h06, 32'h0006_3C7E});
    release_case("capture, rst_n first",             0, 1,     CAPTURE,   CAPTURE, {8'h08, 32'h0000_4D8F});
    release_case("capture, clk_run_n first",         1, 0,     CAPTURE,   CAPTURE, {8'h09, 32'h0000_5E90});
    release_case("capture, together",                0, 0,     CAPTURE,   CAPTURE, {8'h0A, 32'h0000_6FA1});
    release_case("read of 0x80, rst_n first",        0, 1,     SHIFT_ONE, CAPTURE, {8'h0C, 32'h0001_8888});
    release_case("update, clk in reset",             0, NEVER, UPDATE,    UPDATE,  {8'h07, 32'h0007_0B1C});
    release_case("update, clk_run_n 2 edges ahead",  0, -2,    UPDATE,    UPDATE,  {8'h04, 32'h0003_9AB1});
    release_case("read of 0x80, clk_run_n 1 edge ahead", 0, -1, SHIFT_ONE, CAPTURE, {8'h0D, 32'h0002_7E11});

    command_case("update, clk_run_n falls before E", UPDATE, 1'b0, {8'h04, 32'h0008_1357}, early);
    command_case("update, clk_run_n falls after E",  UPDATE, 1'b1, {8'h04, 32'h0008_1357}, late);
    compare("update at a clk reset", early, late);
    command_case("read, clk_run_n falls before E", CAPTURE, 1'b0, {8'h08, 32'h0000_2468}, early);
    command_case("read, clk_run_n falls after E",  CAPTURE, 1'b1, {8'h08, 32'h0000_2468}, late);
    compare("read at a clk reset", early, late);
    served_case("served read, clk_run_n falls before E", 1'b0, {8'h02, 32'h1357_9BDF}, early);
    served_case("served read, clk_run_n falls after E",  1'b1, {8'h02, 32'h1357_9BDF}, late);
    compare("served read at a clk reset", early, late);

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish(0);
  end

endmodule
