// Configuration and status registers on the clk side of the ring crossing.
module xpic_ring_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,

  input  logic        request,
  input  logic [40:0] held,
  output logic        ack,
  output logic [31:0] read_data,

  output logic [39:0] tap_start,
  output logic [15:0] mu_d,
  output logic [15:0] mu_x,
  output logic [63:0] cma_r,
  output logic [3:0]  adapt_en,
  output logic [15:0] iso_mu,
  output logic        iso_adapt_en,

  input  logic        bist_active,
  input  logic        mbist_exit,
  output logic        init_pending,
  output logic        init_req,
  output logic        count_clear,

  input  logic [3:0]  beam_ready,
  input  logic        iso_ready,
  input  logic        mbist_done,
  input  logic        mbist_fail,
  input  logic [63:0] beam_hazard,
  input  logic [63:0] beam_drop,
  input  logic [15:0] iso_hazard,
  input  logic [15:0] align_drop,
  input  logic [15:0] align_miss,
  input  logic [31:0] mbist_result
);

  localparam logic [18:0] BEAM_CFG_RESET = 19'h62100;   // adapt_en 1, mu_x 8, mu_d 8, tap_start 256
  localparam logic [15:0] BEAM_CMA_RESET = 16'h2000;
  localparam logic [16:0] ISO_CFG_RESET  = 17'h18888;

  // REQUEST DETECTION
  // The held word is quiet from before the request rises until the acknowledge falls,
  // so it is read here without synchronization.
  logic        request_seen;
  logic        served;
  logic        strobe;
  logic        write;
  logic        read;
  logic [7:0]  addr;
  logic [18:0] data;
  logic        held_unused;

  xpic_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  // served follows ack but is set in reset, so that neither term of the strobe
  // rises while rst_n asserts and the read data's gate stays shut.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack    <= 1'b0;
      served <= 1'b1;
    end else begin
      ack    <= request_seen;
      served <= request_seen;
    end
  end

  assign strobe = request_seen & ~served;
  assign write  = strobe & held[40];
  assign read   = strobe & ~held[40];
  assign addr   = held[39:32];
  assign data   = held[18:0];

  // no register is wider than 19 bits
  assign held_unused = ^held[31:19];

  // CONFIGURATION REGISTERS
  // The gates stay open during reset so that a simulation whose reset synchronizer
  // starts low, and so never shows a falling reset, still loads the reset values.
  logic [3:0][18:0] beam_cfg;
  logic [3:0][15:0] beam_cma;
  logic [16:0]      iso_cfg;

  for (genvar b = 0; b < 4; b++) begin : g_beam
    logic        cfg_clk;
    logic        cma_clk;
    logic [18:0] cfg_q;
    logic [15:0] cma_q;

    xpic_clock_gate u_cfg_gate (
      .clk     (clk),
      .en      (~rst_n | (write & (addr == 8'(8'h04 + b)))),
      .test_en (test_en),
      .gclk    (cfg_clk)
    );

    xpic_clock_gate u_cma_gate (
      .clk     (clk),
      .en      (~rst_n | (write & (addr == 8'(8'h08 + b)))),
      .test_en (test_en),
      .gclk    (cma_clk)
    );

    always_ff @(posedge cfg_clk or negedge rst_n) begin
      if (!rst_n) begin
        cfg_q <= BEAM_CFG_RESET;
      end else begin
        cfg_q <= data[18:0];
      end
    end

    always_ff @(posedge cma_clk or negedge rst_n) begin
      if (!rst_n) begin
        cma_q <= BEAM_CMA_RESET;
      end else begin
        cma_q <= data[15:0];
      end
    end

    assign beam_cfg[b]           = cfg_q;
    assign beam_cma[b]           = cma_q;
    assign tap_start[10*b +: 10] = beam_cfg[b][9:0];
    assign mu_d[4*b +: 4]        = beam_cfg[b][13:10];
    assign mu_x[4*b +: 4]        = beam_cfg[b][17:14];
    assign adapt_en[b]           = beam_cfg[b][18];
    assign cma_r[16*b +: 16]     = beam_cma[b];
  end

  logic iso_clk;

  xpic_clock_gate u_iso_gate (
    .clk     (clk),
    .en      (~rst_n | (write & (addr == 8'h0C))),
    .test_en (test_en),
    .gclk    (iso_clk)
  );

  always_ff @(posedge iso_clk or negedge rst_n) begin
    if (!rst_n) begin
      iso_cfg <= ISO_CFG_RESET;
    end else begin
      iso_cfg <= data[16:0];
    end
  end

  assign iso_mu       = iso_cfg[15:0];
  assign iso_adapt_en = iso_cfg[16];

  // CONTROL PULSES
  // An initialization request is held back a cycle behind init_pending, which closes the
  // stream first, so no sample reaches a partition port together with cfg_init_req.
  logic ctrl_write;
  logic init_strobe;
  logic reset_flag;

  assign ctrl_write   = write & (addr == 8'h01);
  assign init_pending = init_strobe | mbist_exit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_strobe <= 1'b0;
      init_req    <= 1'b0;
      count_clear <= 1'b0;
      reset_flag  <= 1'b1;
    end else begin
      init_strobe <= ctrl_write & data[0] & ~bist_active;
      init_req    <= init_pending;
      count_clear <= ctrl_write & data[1];
      if (ctrl_write && data[2]) begin
        reset_flag <= 1'b0;
      end
    end
  end

  // READ SAMPLING
  logic [31:0] read_value;
  logic        read_clk;

  always_comb begin
    read_value = '0;
    case (addr)
      8'h02: read_value = {24'd0, mbist_fail, mbist_done, iso_ready, beam_ready, reset_flag};
      8'h04: read_value = 32'(beam_cfg[0]);
      8'h05: read_value = 32'(beam_cfg[1]);
      8'h06: read_value = 32'(beam_cfg[2]);
      8'h07: read_value = 32'(beam_cfg[3]);
      8'h08: read_value = 32'(beam_cma[0]);
      8'h09: read_value = 32'(beam_cma[1]);
      8'h0A: read_value = 32'(beam_cma[2]);
      8'h0B: read_value = 32'(beam_cma[3]);
      8'h0C: read_value = 32'(iso_cfg);
      8'h10: read_value = 32'(beam_hazard[15:0]);
      8'h11: read_value = 32'(beam_hazard[31:16]);
      8'h12: read_value = 32'(beam_hazard[47:32]);
      8'h13: read_value = 32'(beam_hazard[63:48]);
      8'h14: read_value = 32'(beam_drop[15:0]);
      8'h15: read_value = 32'(beam_drop[31:16]);
      8'h16: read_value = 32'(beam_drop[47:32]);
      8'h17: read_value = 32'(beam_drop[63:48]);
      8'h18: read_value = 32'(iso_hazard);
      8'h19: read_value = 32'(align_drop);
      8'h1A: read_value = 32'(align_miss);
      8'h1C: read_value = mbist_result;
      default: read_value = '0;
    endcase
  end

  xpic_clock_gate u_read_gate (
    .clk     (clk),
    .en      (read),
    .test_en (test_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= read_value;
  end

endmodule
