// Serial configuration ring and the requesting side of the crossing to clk.
module xpic_ring_serial (
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        clk_run_n,
  input  logic        test_en,

  input  logic        ring_din,
  input  logic        ring_capture,
  input  logic        ring_update,
  output logic        ring_dout,

  output logic        request,
  output logic [40:0] held,
  input  logic        ack,
  input  logic [31:0] read_data
);

  localparam int HOLD_CYCLES = 8;     // a read freezes the ring this long, so its data sit at a fixed place

  logic [39:0] shift_reg;
  logic        ack_seen;
  logic        clk_running;
  logic        issued;
  logic        reading;
  logic [3:0]  hold;
  logic        overrun;
  logic        cancelled;

  // SYNCHRONIZERS
  xpic_sync u_ack_sync (
    .clk   (ring_clk),
    .rst_n (rst_n),
    .d     (ack),
    .q     (ack_seen)
  );

  // Never reset, so the clk domain's state is followed through a reset of the
  // ring alone. Both edges of clk_run_n stay synchronous to the transfer state.
  xpic_sync u_run_sync (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (clk_run_n),
    .q     (clk_running)
  );

  // COMMANDS
  logic busy;
  logic ready;
  logic start_write;
  logic status_read;
  logic start_read;
  logic refused;
  logic cancel;
  logic take_data;
  logic [31:0] ring_status;

  // Commands and their outcome are decided from signals that change at ring_clk
  // edges only, so every flop that records a decision sees the same one. issued
  // stands in for the request, which rst_n clears between edges.
  assign ready       = rst_n & clk_running;
  assign busy        = issued | ack_seen | (hold != 4'd0);
  assign start_write = ring_update & ~busy & ready;
  assign status_read = ring_capture & (shift_reg[39:32] == 8'h00);
  assign start_read  = ring_capture & ~status_read & ~busy & ~start_write & ready;
  assign refused     = (ring_update & ~start_write) | (ring_capture & ~status_read & ~start_read);
  assign cancel      = issued & ~clk_running;
  assign take_data   = reading & issued & ack_seen & ~cancel;
  assign ring_status = {28'd0, cancelled, ~clk_running, overrun, busy};

  // HELD WORD
  // No reset, and loaded only while idle and out of reset, so a request cut short by
  // ring_rst_n still presents the word it was issued with.
  logic held_clk;

  xpic_clock_gate u_held_gate (
    .clk     (ring_clk),
    .en      (start_write | start_read),
    .test_en (test_en),
    .gclk    (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held <= {start_write, shift_reg};
  end

  // REQUEST
  // Either reset clears the request at once, so the clk side never sees it rise
  // after its own reset. The request flop is released no later than ready rises.
  logic request_rst_n;

  assign request_rst_n = rst_n & clk_run_n;

  always_ff @(posedge ring_clk or negedge request_rst_n) begin
    if (!request_rst_n) begin
      request <= 1'b0;
    end else if (start_write || start_read) begin
      request <= 1'b1;
    end else if (ack_seen) begin
      request <= 1'b0;
    end
  end

  // TRANSFER STATE
  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      issued    <= 1'b0;
      reading   <= 1'b0;
      hold      <= '0;
      overrun   <= 1'b0;
      cancelled <= 1'b0;
    end else begin
      if (start_write || start_read) begin
        issued <= 1'b1;
      end else if (cancel || ack_seen) begin
        issued <= 1'b0;
      end

      if (start_read) begin
        reading <= 1'b1;
      end else if (cancel || take_data || hold == 4'd1) begin
        reading <= 1'b0;
      end

      if (start_read) begin
        hold <= 4'(HOLD_CYCLES);
      end else if (hold != 4'd0) begin
        hold <= hold - 4'd1;
      end

      if (refused) begin
        overrun <= 1'b1;
      end else if (status_read) begin
        overrun <= 1'b0;
      end

      if (cancel) begin
        cancelled <= 1'b1;
      end else if (status_read) begin
        cancelled <= 1'b0;
      end
    end
  end

  // SHIFT REGISTER
  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_reg <= '0;
    end else if (status_read) begin
      shift_reg[31:0] <= ring_status;
    end else if (take_data) begin
      shift_reg[31:0] <= read_data;
    end else if (!ring_update && !ring_capture && hold == 4'd0) begin
      shift_reg <= {ring_din, shift_reg[39:1]};
    end
  end

  assign ring_dout = shift_reg[0];

endmodule
