// Control unit of the top: ring stop, configuration bus, top registers, BIST sequencer and TAP.
module swq_ctrl #(
  parameter logic [5:0]  RING_NODE   = 6'd1,
  parameter logic [31:0] IDCODE      = 32'h1573_0001,
  parameter int          NUM_BATCHES = 32
) (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        tap_tck,
  input  logic        tap_trst_n,
  input  logic        tap_tms,
  input  logic        tap_tdi,
  output logic        tap_tdo,
  input  logic        scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,            // not used in this unit
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ring_in_valid,
  input  logic [63:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [63:0] ring_out_data,
  output logic [7:0]  cfg_valid,
  output logic        cfg_write,
  output logic [11:0] cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic        cfg_rvalid,
  input  logic [31:0] cfg_rdata,
  output logic        bist_start,
  input  logic [7:0]  bist_done,
  input  logic [7:0]  bist_idle,
  output logic        pid_slot_req,
  input  logic        pid_slot_go,
  output logic        ing_hold,
  input  logic        drain_idle,
  input  logic        ing_open,
  input  logic [6:0]  cmpl_free,
  input  logic [1:0]  axi_err,
  output logic [1:0]  axi_err_clear
);

  // TEST CLOCKS AND RESETS
  // In scan_mode the ring and TAP registers run on core_clk, the ring reset
  // synchroniser is bypassed and the TAP reset is held inactive.
  logic ring_clock;
  logic tap_clock;
  logic ring_rst_sync;
  logic ring_reset_n;
  logic tap_reset_n;

  swq_clock_mux u_ring_clock_mux (
    .clk0 (ring_clk),
    .clk1 (core_clk),
    .sel  (scan_mode),
    .clk  (ring_clock)
  );

  swq_clock_mux u_tap_clock_mux (
    .clk0 (tap_tck),
    .clk1 (core_clk),
    .sel  (scan_mode),
    .clk  (tap_clock)
  );

  swq_sync #(.STAGES(2)) u_ring_rst_sync (
    .clk (ring_clock),
    .d   (ring_rst_n),
    .q   (ring_rst_sync)
  );

  swq_reset_mux u_ring_reset_mux (
    .rst0_n (ring_rst_sync),
    .rst1_n (ring_rst_n),
    .sel    (scan_mode),
    .rst_n  (ring_reset_n)
  );

  assign tap_reset_n  = tap_trst_n | scan_mode;

  // RING STOP
  logic        cross_req;
  logic        cross_write;
  logic [15:2] cross_addr;
  logic [31:0] cross_wdata;
  logic        core_ack;
  logic [1:0]  core_status;
  logic [31:0] core_rdata;
  logic        core_up;

  swq_ring_stop #(.RING_NODE(RING_NODE)) u_ring_stop (
    .ring_clk       (ring_clock),
    .ring_rst_n     (ring_reset_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .cross_req      (cross_req),
    .cross_write    (cross_write),
    .cross_addr     (cross_addr),
    .cross_wdata    (cross_wdata),
    .core_ack       (core_ack),
    .core_status    (core_status),
    .core_rdata     (core_rdata),
    .core_up        (core_up)
  );

  // CONFIGURATION BUS
  logic        bist_read;
  logic [2:0]  bist_read_slice;
  logic [11:0] bist_read_offset;
  logic        bist_read_done;
  logic [31:0] bist_read_data;
  logic        bus_idle;
  logic        bist_running;
  logic        bist_result_valid;

  swq_cfg_master #(.NUM_BATCHES(NUM_BATCHES)) u_cfg_master (
    .core_clk          (core_clk),
    .rst_n             (rst_n),
    .cross_req         (cross_req),
    .cross_write       (cross_write),
    .cross_addr        (cross_addr),
    .cross_wdata       (cross_wdata),
    .core_ack          (core_ack),
    .core_status       (core_status),
    .core_rdata        (core_rdata),
    .core_up           (core_up),
    .bist_read         (bist_read),
    .bist_read_slice   (bist_read_slice),
    .bist_read_offset  (bist_read_offset),
    .bist_read_done    (bist_read_done),
    .bist_read_data    (bist_read_data),
    .bus_idle          (bus_idle),
    .bist_running      (bist_running),
    .bist_result_valid (bist_result_valid),
    .cfg_valid         (cfg_valid),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_rvalid        (cfg_rvalid),
    .cfg_rdata         (cfg_rdata),
    .pid_slot_req      (pid_slot_req),
    .pid_slot_go       (pid_slot_go),
    .ing_open          (ing_open),
    .cmpl_free         (cmpl_free),
    .axi_err           (axi_err),
    .axi_err_clear     (axi_err_clear)
  );

  // BIST SEQUENCER
  logic         mbist_request;
  logic [399:0] bist_result;

  swq_bist_seq u_bist_seq (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .tap_start    (mbist_request),
    .drain_idle   (drain_idle),
    .bist_idle    (bist_idle),
    .bist_done    (bist_done),
    .bus_idle     (bus_idle),
    .bist_start   (bist_start),
    .ing_hold     (ing_hold),
    .running      (bist_running),
    .result_valid (bist_result_valid),
    .read         (bist_read),
    .read_slice   (bist_read_slice),
    .read_offset  (bist_read_offset),
    .read_done    (bist_read_done),
    .read_data    (bist_read_data),
    .result       (bist_result)
  );

  // TAP
  swq_tap #(.IDCODE(IDCODE)) u_tap (
    .tck           (tap_clock),
    .trst_n        (tap_reset_n),
    .tms           (tap_tms),
    .tdi           (tap_tdi),
    .tdo           (tap_tdo),
    .result_valid  (bist_result_valid),
    .result        (bist_result),
    .mbist_request (mbist_request)
  );

endmodule
