`timescale 1ns/1ps

module xpic_ring_serial_tb;

  localparam real         RING_PERIOD = 50.0;
  localparam int          RING_HOLD   = 8;              // transfer time in ring_clk cycles
  localparam logic [31:0] READ_DATA   = 32'hA5C3_0F69;

  typedef enum logic [1:0] {SHIFT_ZERO, SHIFT_ONE, UPDATE, CAPTURE} action_t;

  // PORTS
  logic        ring_clk;
  logic        clk;
  logic        rst_n;
  logic        request_rst_n;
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
    .ring_clk      (ring_clk),
    .rst_n         (rst_n),
    .request_rst_n (request_rst_n),
    .clk_run_n     (clk_run_n),
    .test_en       (1'b0),
    .ring_din      (ring_din),
    .ring_capture  (ring_capture),
    .ring_update   (ring_update),
    .ring_dout     (ring_dout),
    .request       (request),
    .held          (held),
    .ack           (ack),
    .read_data     (read_data)
  );

  // REPORTING
  string case_name;
  int    errors;

  function automatic void fail(string message);
    errors++;
    $error("%s: %s", case_name, message);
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
  logic        request_meta;
  logic        request_seen;
  logic [40:0] expected_held;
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
      if (held !== expected_held)
        fail($sformatf("clk side took held word %h, expected %h", held, expected_held));
    end
  end

  always @(posedge request) begin
    raised++;
    if (request_rst_n !== 1'b1)
      fail("request rose while request_rst_n is low");
  end

  // RING PINS
  // Pins and resets change in the low phase of ring_clk.
  task automatic tick(input action_t action);
    ring_din     = (action == SHIFT_ONE);
    ring_update  = (action == UPDATE);
    ring_capture = (action == CAPTURE);
    @(posedge ring_clk);
    @(negedge ring_clk);
    ring_din     = 1'b0;
    ring_update  = 1'b0;
    ring_capture = 1'b0;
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

  task automatic write(input logic [39:0] word);
    for (int i = 0; i < 40; i++)
      tick(word[i] ? SHIFT_ONE : SHIFT_ZERO);
    tick(UPDATE);
  endtask

  // CASES
  // rst_late and request_late give the edge (0 or 1) after which each input
  // is released. The actions fall on the first two edges after the first
  // release.
  task automatic run_case(input string name, input int rst_late, input int request_late,
                          input action_t first, input action_t second, input bit clk_in_reset,
                          input logic [39:0] later_word);
    action_t     actions [2];
    logic [39:0] word;
    logic [3:0]  status;
    int          commands;
    int          raised_before;
    int          seen_before;
    int          raised_edge;
    bit          command;
    bit          read_taken;

    case_name = name;
    actions[0] = first;
    actions[1] = second;

    // both resets low
    rst_n = 1'b0;
    request_rst_n = 1'b0;
    clk_run_n = !clk_in_reset;
    repeat (4) tick(SHIFT_ZERO);

    // release and the two command edges
    word = '0;
    expected_held = 'x;
    commands = 0;
    read_taken = 1'b0;
    raised_before = raised;
    seen_before = seen;
    for (int e = 0; e < 2; e++) begin
      if (e == rst_late)
        rst_n = 1'b1;
      if (e == request_late)
        request_rst_n = 1'b1;
      command = rst_n && (actions[e] == UPDATE || (actions[e] == CAPTURE && word[39:32] != 8'h00));
      if (command) begin
        commands++;
        expected_held = {actions[e] == UPDATE, word};
        read_taken |= (actions[e] == CAPTURE);
      end
      if (rst_n && (actions[e] == SHIFT_ZERO || actions[e] == SHIFT_ONE))
        word = {actions[e] == SHIFT_ONE, word[39:1]};
      raised_edge = raised;
      tick(actions[e]);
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

    // later write
    if (clk_in_reset) begin
      clk_run_n = 1'b1;
      repeat (4) tick(SHIFT_ZERO);
    end
    raised_before = raised;
    seen_before = seen;
    expected_held = {1'b1, later_word};
    write(later_word);
    read_status(status);
    if (raised - raised_before != 1 || seen - seen_before != 1)
      fail($sformatf("later write: %0d requests raised, %0d seen by clk", raised - raised_before,
                     seen - seen_before));
    if (status !== 4'b0000)
      fail($sformatf("status %b after the later write, expected 0000", status));
  endtask

  // WATCHDOG
  initial begin
    #200_000.0;
    $display("BENCH FAIL watchdog at %0.1f ns in %s", $realtime, case_name);
    $finish(0);
  end

  // MAIN
  initial begin
    errors = 0;
    seen = 0;
    raised = 0;
    case_name = "power-up";
    rst_n = 1'b0;
    request_rst_n = 1'b0;
    clk_run_n = 1'b0;
    ring_din = 1'b0;
    ring_update = 1'b0;
    ring_capture = 1'b0;
    tick(SHIFT_ZERO);

    run_case("update, rst_n first",         0, 1, UPDATE,    UPDATE,  1'b0, {8'h04, 32'h0002_1A5C});
    run_case("update, request_rst_n first", 1, 0, UPDATE,    UPDATE,  1'b0, {8'h05, 32'h0004_2B6D});
    run_case("update, together",            0, 0, UPDATE,    UPDATE,  1'b0, {8'h06, 32'h0006_3C7E});
    run_case("capture, rst_n first",        0, 1, CAPTURE,   CAPTURE, 1'b0, {8'h08, 32'h0000_4D8F});
    run_case("capture, request_rst_n first", 1, 0, CAPTURE,  CAPTURE, 1'b0, {8'h09, 32'h0000_5E90});
    run_case("capture, together",           0, 0, CAPTURE,   CAPTURE, 1'b0, {8'h0A, 32'h0000_6FA1});
    run_case("read of 0x80, rst_n first",   0, 1, SHIFT_ONE, CAPTURE, 1'b0, {8'h0C, 32'h0001_8888});
    run_case("update, clk in reset",        0, 0, UPDATE,    UPDATE,  1'b1, {8'h07, 32'h0007_0B1C});

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish(0);
  end

endmodule
