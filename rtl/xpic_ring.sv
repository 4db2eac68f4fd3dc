// Configuration ring with its four-phase crossing into the clk registers.
module xpic_ring (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        test_mode,
  input  logic        test_en,

  input  logic        ring_din,
  input  logic        ring_capture,
  input  logic        ring_update,
  output logic        ring_dout,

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

  // RING CLOCK RESETS
  logic ring_rst_sync_n;
  logic clk_run_n;

  xpic_reset_sync u_ring_rst_sync (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (ring_rst_sync_n)
  );

  // rst_n as seen in the ring_clk domain, asserted at once
  xpic_reset_sync u_clk_rst_sync (
    .clk        (ring_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (clk_run_n)
  );

  // CROSSING
  logic        request;
  logic [40:0] held;
  logic        ack;
  logic [31:0] read_data;

  xpic_ring_serial u_serial (
    .ring_clk      (ring_clk),
    .rst_n         (ring_rst_sync_n),
    .clk_run_n     (clk_run_n),
    .test_en       (test_en),
    .ring_din      (ring_din),
    .ring_capture  (ring_capture),
    .ring_update   (ring_update),
    .ring_dout     (ring_dout),
    .request       (request),
    .held          (held),
    .ack           (ack),
    .read_data     (read_data)
  );

  xpic_ring_regs u_regs (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .test_en      (test_en),
    .request      (request),
    .held         (held),
    .ack          (ack),
    .read_data    (read_data),
    .tap_start    (tap_start),
    .mu_d         (mu_d),
    .mu_x         (mu_x),
    .cma_r        (cma_r),
    .adapt_en     (adapt_en),
    .iso_mu       (iso_mu),
    .iso_adapt_en (iso_adapt_en),
    .bist_active  (bist_active),
    .mbist_exit   (mbist_exit),
    .init_pending (init_pending),
    .init_req     (init_req),
    .count_clear  (count_clear),
    .beam_ready   (beam_ready),
    .iso_ready    (iso_ready),
    .mbist_done   (mbist_done),
    .mbist_fail   (mbist_fail),
    .beam_hazard  (beam_hazard),
    .beam_drop    (beam_drop),
    .iso_hazard   (iso_hazard),
    .align_drop   (align_drop),
    .align_miss   (align_miss),
    .mbist_result (mbist_result)
  );

endmodule
