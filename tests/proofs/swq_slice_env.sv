// The slice in functional mode, with resets and BIST starts as the top gives them.
module swq_slice_env (
  input  logic         core_clk,
  input  logic         reset_request_n,
  input  logic         sub_valid,
  input  logic [511:0] sub_desc,
  input  logic [19:0]  sub_pasid,
  input  logic [2:0]   sub_wq,
  input  logic [5:0]   sub_tag,
  output logic         resp_valid,
  output logic         resp_accept,
  output logic         fetch_valid,
  output logic [47:0]  fetch_addr,
  output logic [5:0]   fetch_len,
  input  logic         fetch_grant,
  input  logic         fetch_rvalid,
  input  logic [511:0] fetch_rdata,
  input  logic         fetch_rerr,
  output logic         done_valid,
  output logic [5:0]   done_tag,
  output logic [7:0]   done_status,
  output logic [6:0]   done_count,
  input  logic         done_grant,
  output logic         disp_push,
  input  logic         disp_grant,
  input  logic         disp_grant_beat,
  output logic         disp_valid,
  output logic [511:0] disp_desc,
  output logic [19:0]  disp_pasid,
  output logic         disp_priv,
  output logic [11:0]  disp_ctx,
  output logic [2:0]   disp_wq,
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [11:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_rvalid,
  output logic [31:0]  cfg_rdata,
  input  logic         bist_request,
  output logic         bist_busy,
  output logic         bist_done,
  output logic         bist_idle
);

  // A low request of n cycles holds the reset low for n + 1 cycles. Every
  // reset the top can give is among these, and the start is in reset.
  logic request_last_n;
  logic core_rst_n;

  always_ff @(posedge core_clk) request_last_n <= reset_request_n;

  assign core_rst_n = reset_request_n & request_last_n;

  // A BIST run starts only while the slice is idle.
  logic bist_start;

  assign bist_start = bist_request & bist_idle;

  swq_slice u_slice (
    .core_rst_n (core_rst_n),
    .scan_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (4'd0),
    .scan_out   (),
    .*
  );

endmodule
