// Shared work-queue submission engine: slices, west cap, east cap and control.
module swq_top #(
  parameter int          NUM_BATCHES = 32,
  parameter logic [5:0]  RING_NODE = 6'd1,
  parameter logic [31:0] IDCODE = 32'h1573_0001
) (
  // clocks, resets and test
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         tap_tck,
  input  logic         tap_trst_n,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // ingress and response
  input  logic         ing_valid,
  output logic         ing_ready,
  input  logic [511:0] ing_desc,
  input  logic [19:0]  ing_pasid,
  input  logic [5:0]   ing_wq,
  input  logic [7:0]   ing_tag,
  output logic         ing_resp_valid,
  output logic         ing_resp_retry,
  output logic [7:0]   ing_resp_tag,

  // AXI4 read manager
  output logic         rd_axi_arvalid,
  input  logic         rd_axi_arready,
  output logic [3:0]   rd_axi_arid,
  output logic [47:0]  rd_axi_araddr,
  output logic [7:0]   rd_axi_arlen,
  output logic [2:0]   rd_axi_arsize,
  output logic [1:0]   rd_axi_arburst,
  input  logic         rd_axi_rvalid,
  output logic         rd_axi_rready,
  input  logic [3:0]   rd_axi_rid,
  input  logic [511:0] rd_axi_rdata,
  input  logic [1:0]   rd_axi_rresp,
  input  logic         rd_axi_rlast,

  // AXI4 write manager
  output logic         wr_axi_awvalid,
  input  logic         wr_axi_awready,
  output logic [3:0]   wr_axi_awid,
  output logic [47:0]  wr_axi_awaddr,
  output logic [7:0]   wr_axi_awlen,
  output logic [2:0]   wr_axi_awsize,
  output logic [1:0]   wr_axi_awburst,
  output logic         wr_axi_wvalid,
  input  logic         wr_axi_wready,
  output logic [255:0] wr_axi_wdata,
  output logic [31:0]  wr_axi_wstrb,
  output logic         wr_axi_wlast,
  input  logic         wr_axi_bvalid,
  output logic         wr_axi_bready,
  input  logic [3:0]   wr_axi_bid,
  input  logic [1:0]   wr_axi_bresp,

  // engine dispatch
  output logic         eng0_valid,
  input  logic         eng0_ready,
  output logic [511:0] eng0_desc,
  output logic [19:0]  eng0_pasid,
  output logic         eng0_priv,
  output logic [11:0]  eng0_ctx,
  output logic [5:0]   eng0_wq,
  output logic         eng1_valid,
  input  logic         eng1_ready,
  output logic [511:0] eng1_desc,
  output logic [19:0]  eng1_pasid,
  output logic         eng1_priv,
  output logic [11:0]  eng1_ctx,
  output logic [5:0]   eng1_wq,

  // register ring
  input  logic         ring_in_valid,
  input  logic [63:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [63:0]  ring_out_data,

  // test access port
  input  logic         tap_tms,
  input  logic         tap_tdi,
  output logic         tap_tdo
);

  // CORE RESET
  logic rst_n;
  logic core_reset_sync_n;

  swq_sync #(
    .STAGES (2)
  ) u_core_reset_sync (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (core_reset_sync_n)
  );

  // The port drives the reset directly in scan mode, so that test controls it.
  swq_reset_mux u_core_reset_mux (
    .rst0_n (core_reset_sync_n),
    .rst1_n (core_rst_n),
    .sel    (scan_mode),
    .rst_n  (rst_n)
  );

  // SLICE PORTS
  logic [7:0]      sub_valid;
  logic [511:0]    sub_desc;
  logic [19:0]     sub_pasid;
  logic [2:0]      sub_wq;
  logic [5:0]      sub_tag;
  logic [7:0]      resp_valid;
  logic [7:0]      resp_accept;
  logic [7:0]      fetch_valid;
  logic [8*48-1:0] fetch_addr;
  logic [8*6-1:0]  fetch_len;
  logic [7:0]      fetch_grant;
  logic [7:0]      fetch_rvalid;
  logic [511:0]    fetch_rdata;
  logic            fetch_rerr;
  logic [7:0]      done_valid;
  logic [8*6-1:0]  done_tag;
  logic [8*8-1:0]  done_status;
  logic [8*7-1:0]  done_count;
  logic [7:0]      done_grant;
  logic [7:0]      disp_push;
  logic [7:0]      disp_grant;
  logic [7:0]      disp_grant_beat;
  logic [7:0]      disp_valid;
  logic [8*512-1:0] disp_desc;
  logic [8*20-1:0] disp_pasid;
  logic [7:0]      disp_priv;
  logic [8*12-1:0] disp_ctx;
  logic [8*3-1:0]  disp_wq;
  logic [7:0]      cfg_valid;
  logic            cfg_write;
  logic [11:0]     cfg_addr;
  logic [31:0]     cfg_wdata;
  logic [7:0]      slice_cfg_rvalid;
  logic [8*32-1:0] slice_cfg_rdata;
  logic            bist_start;
  logic [7:0]      bist_busy;
  logic [7:0]      bist_done;
  logic [7:0]      bist_idle;
  logic [8*4-1:0]  slice_scan_in;
  logic [8*4-1:0]  slice_scan_out;

  // SLICES
  // Column k holds slice k (north row) and slice k+4 (south row).
  swq_slice u_slice_0 (
    .core_clk        (core_clk),
    .core_rst_n      (rst_n),
    .sub_valid       (sub_valid[0]),
    .sub_desc        (sub_desc),
    .sub_pasid       (sub_pasid),
    .sub_wq          (sub_wq),
    .sub_tag         (sub_tag),
    .resp_valid      (resp_valid[0]),
    .resp_accept     (resp_accept[0]),
    .fetch_valid     (fetch_valid[0]),
    .fetch_addr      (fetch_addr[47:0]),
    .fetch_len       (fetch_len[5:0]),
    .fetch_grant     (fetch_grant[0]),
    .fetch_rvalid    (fetch_rvalid[0]),
    .fetch_rdata     (fetch_rdata),
    .fetch_rerr      (fetch_rerr),
    .done_valid      (done_valid[0]),
    .done_tag        (done_tag[5:0]),
    .done_status     (done_status[7:0]),
    .done_count      (done_count[6:0]),
    .done_grant      (done_grant[0]),
    .disp_push       (disp_push[0]),
    .disp_grant      (disp_grant[0]),
    .disp_grant_beat (disp_grant_beat[0]),
    .disp_valid      (disp_valid[0]),
    .disp_desc       (disp_desc[511:0]),
    .disp_pasid      (disp_pasid[19:0]),
    .disp_priv       (disp_priv[0]),
    .disp_ctx        (disp_ctx[11:0]),
    .disp_wq         (disp_wq[2:0]),
    .cfg_valid       (cfg_valid[0]),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rvalid      (slice_cfg_rvalid[0]),
    .cfg_rdata       (slice_cfg_rdata[31:0]),
    .bist_start      (bist_start),
    .bist_busy       (bist_busy[0]),
    .bist_done       (bist_done[0]),
    .bist_idle       (bist_idle[0]),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (slice_scan_in[3:0]),
    .scan_out        (slice_scan_out[3:0])
  );

  swq_slice u_slice_1 (
    .core_clk        (core_clk),
    .core_rst_n      (rst_n),
    .sub_valid       (sub_valid[1]),
    .sub_desc        (sub_desc),
    .sub_pasid       (sub_pasid),
    .sub_wq          (sub_wq),
    .sub_tag         (sub_tag),
    .resp_valid      (resp_valid[1]),
    .resp_accept     (resp_accept[1]),
    .fetch_valid     (fetch_valid[1]),
    .fetch_addr      (fetch_addr[95:48]),
    .fetch_len       (fetch_len[11:6]),
    .fetch_grant     (fetch_grant[1]),
    .fetch_rvalid    (fetch_rvalid[1]),
    .fetch_rdata     (fetch_rdata),
    .fetch_rerr      (fetch_rerr),
    .done_valid      (done_valid[1]),
    .done_tag        (done_tag[11:6]),
    .done_status     (done_status[15:8]),
    .done_count      (done_count[13:7]),
    .done_grant      (done_grant[1]),
    .disp_push       (disp_push[1]),
    .disp_grant      (disp_grant[1]),
    .disp_grant_beat (disp_grant_beat[1]),
    .disp_valid      (disp_valid[1]),
    .disp_desc       (disp_desc[1023:512]),
    .disp_pasid      (disp_pasid[39:20]),
    .disp_priv       (disp_priv[1]),
    .disp_ctx        (disp_ctx[23:12]),
    .disp_wq         (disp_wq[5:3]),
    .cfg_valid       (cfg_valid[1]),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rvalid      (slice_cfg_rvalid[1]),
    .cfg_rdata       (slice_cfg_rdata[63:32]),
    .bist_start      (bist_start),
    .bist_busy       (bist_busy[1]),
    .bist_done       (bist_done[1]),
    .bist_idle       (bist_idle[1]),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (slice_scan_in[7:4]),
    .scan_out        (slice_scan_out[7:4])
  );

  swq_slice u_slice_2 (
    .core_clk        (core_clk),
    .core_rst_n      (rst_n),
    .sub_valid       (sub_valid[2]),
    .sub_desc        (sub_desc),
    .sub_pasid       (sub_pasid),
    .sub_wq          (sub_wq),
    .sub_tag         (sub_tag),
    .resp_valid      (resp_valid[2]),
    .resp_accept     (resp_accept[2]),
    .fetch_valid     (fetch_valid[2]),
    .fetch_addr      (fetch_addr[143:96]),
    .fetch_len       (fetch_len[17:12]),
    .fetch_grant     (fetch_grant[2]),
    .fetch_rvalid    (fetch_rvalid[2]),
    .fetch_rdata     (fetch_rdata),
    .fetch_rerr      (fetch_rerr),
    .done_valid      (done_valid[2]),
    .done_tag        (done_tag[17:12]),
    .done_status     (done_status[23:16]),
    .done_count      (done_count[20:14]),
    .done_grant      (done_grant[2]),
    .disp_push       (disp_push[2]),
    .disp_grant      (disp_grant[2]),
    .disp_grant_beat (disp_grant_beat[2]),
    .disp_valid      (disp_valid[2]),
    .disp_desc       (disp_desc[1535:1024]),
    .disp_pasid      (disp_pasid[59:40]),
    .disp_priv       (disp_priv[2]),
    .disp_ctx        (disp_ctx[35:24]),
    .disp_wq         (disp_wq[8:6]),
    .cfg_valid       (cfg_valid[2]),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rvalid      (slice_cfg_rvalid[2]),
    .cfg_rdata       (slice_cfg_rdata[95:64]),
    .bist_start      (bist_start),
    .bist_busy       (bist_busy[2]),
    .bist_done       (bist_done[2]),
    .bist_idle       (bist_idle[2]),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (slice_scan_in[11:8]),
    .scan_out        (slice_scan_out[11:8])
  );

  swq_slice u_slice_3 (
    .core_clk        (core_clk),
    .core_rst_n      (rst_n),
    .sub_valid       (sub_valid[3]),
    .sub_desc        (sub_desc),
    .sub_pasid       (sub_pasid),
    .sub_wq          (sub_wq),
    .sub_tag         (sub_tag),
    .resp_valid      (resp_valid[3]),
    .resp_accept     (resp_accept[3]),
    .fetch_valid     (fetch_valid[3]),
    .fetch_addr      (fetch_addr[191:144]),
    .fetch_len       (fetch_len[23:18]),
    .fetch_grant     (fetch_grant[3]),
    .fetch_rvalid    (fetch_rvalid[3]),
    .fetch_rdata     (fetch_rdata),
    .fetch_rerr      (fetch_rerr),
    .done_valid      (done_valid[3]),
    .done_tag        (done_tag[23:18]),
    .done_status     (done_status[31:24]),
    .done_count      (done_count[27:21]),
    .done_grant      (done_grant[3]),
    .disp_push       (disp_push[3]),
    .disp_grant      (disp_grant[3]),
    .disp_grant_beat (disp_grant_beat[3]),
    .disp_valid      (disp_valid[3]),
    .disp_desc       (disp_desc[2047:1536]),
    .disp_pasid      (disp_pasid[79:60]),
    .disp_priv       (disp_priv[3]),
    .disp_ctx        (disp_ctx[47:36]),
    .disp_wq         (disp_wq[11:9]),
    .cfg_valid       (cfg_valid[3]),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rvalid      (slice_cfg_rvalid[3]),
    .cfg_rdata       (slice_cfg_rdata[127:96]),
    .bist_start      (bist_start),
    .bist_busy       (bist_busy[3]),
    .bist_done       (bist_done[3]),
    .bist_idle       (bist_idle[3]),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (slice_scan_in[15:12]),
    .scan_out        (slice_scan_out[15:12])
  );

  swq_slice u_slice_4 (
    .core_clk        (core_clk),
    .core_rst_n      (rst_n),
    .sub_valid       (sub_valid[4]),
    .sub_desc        (sub_desc),
    .sub_pasid       (sub_pasid),
    .sub_wq          (sub_wq),
    .sub_tag         (sub_tag),
    .resp_valid      (resp_valid[4]),
    .resp_accept     (resp_accept[4]),
    .fetch_valid     (fetch_valid[4]),
    .fetch_addr      (fetch_addr[239:192]),
    .fetch_len       (fetch_len[29:24]),
    .fetch_grant     (fetch_grant[4]),
    .fetch_rvalid    (fetch_rvalid[4]),
    .fetch_rdata     (fetch_rdata),
    .fetch_rerr      (fetch_rerr),
    .done_valid      (done_valid[4]),
    .done_tag        (done_tag[29:24]),
    .done_status     (done_status[39:32]),
    .done_count      (done_count[34:28]),
    .done_grant      (done_grant[4]),
    .disp_push       (disp_push[4]),
    .disp_grant      (disp_grant[4]),
    .disp_grant_beat (disp_grant_beat[4]),
    .disp_valid      (disp_valid[4]),
    .disp_desc       (disp_desc[2559:2048]),
    .disp_pasid      (disp_pasid[99:80]),
    .disp_priv       (disp_priv[4]),
    .disp_ctx        (disp_ctx[59:48]),
    .disp_wq         (disp_wq[14:12]),
    .cfg_valid       (cfg_valid[4]),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rvalid      (slice_cfg_rvalid[4]),
    .cfg_rdata       (slice_cfg_rdata[159:128]),
    .bist_start      (bist_start),
    .bist_busy       (bist_busy[4]),
    .bist_done       (bist_done[4]),
    .bist_idle       (bist_idle[4]),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (slice_scan_in[19:16]),
    .scan_out        (slice_scan_out[19:16])
  );

  swq_slice u_slice_5 (
    .core_clk        (core_clk),
    .core_rst_n      (rst_n),
    .sub_valid       (sub_valid[5]),
    .sub_desc        (sub_desc),
    .sub_pasid       (sub_pasid),
    .sub_wq          (sub_wq),
    .sub_tag         (sub_tag),
    .resp_valid      (resp_valid[5]),
    .resp_accept     (resp_accept[5]),
    .fetch_valid     (fetch_valid[5]),
    .fetch_addr      (fetch_addr[287:240]),
    .fetch_len       (fetch_len[35:30]),
    .fetch_grant     (fetch_grant[5]),
    .fetch_rvalid    (fetch_rvalid[5]),
    .fetch_rdata     (fetch_rdata),
    .fetch_rerr      (fetch_rerr),
    .done_valid      (done_valid[5]),
    .done_tag        (done_tag[35:30]),
    .done_status     (done_status[47:40]),
    .done_count      (done_count[41:35]),
    .done_grant      (done_grant[5]),
    .disp_push       (disp_push[5]),
    .disp_grant      (disp_grant[5]),
    .disp_grant_beat (disp_grant_beat[5]),
    .disp_valid      (disp_valid[5]),
    .disp_desc       (disp_desc[3071:2560]),
    .disp_pasid      (disp_pasid[119:100]),
    .disp_priv       (disp_priv[5]),
    .disp_ctx        (disp_ctx[71:60]),
    .disp_wq         (disp_wq[17:15]),
    .cfg_valid       (cfg_valid[5]),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rvalid      (slice_cfg_rvalid[5]),
    .cfg_rdata       (slice_cfg_rdata[191:160]),
    .bist_start      (bist_start),
    .bist_busy       (bist_busy[5]),
    .bist_done       (bist_done[5]),
    .bist_idle       (bist_idle[5]),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (slice_scan_in[23:20]),
    .scan_out        (slice_scan_out[23:20])
  );

  swq_slice u_slice_6 (
    .core_clk        (core_clk),
    .core_rst_n      (rst_n),
    .sub_valid       (sub_valid[6]),
    .sub_desc        (sub_desc),
    .sub_pasid       (sub_pasid),
    .sub_wq          (sub_wq),
    .sub_tag         (sub_tag),
    .resp_valid      (resp_valid[6]),
    .resp_accept     (resp_accept[6]),
    .fetch_valid     (fetch_valid[6]),
    .fetch_addr      (fetch_addr[335:288]),
    .fetch_len       (fetch_len[41:36]),
    .fetch_grant     (fetch_grant[6]),
    .fetch_rvalid    (fetch_rvalid[6]),
    .fetch_rdata     (fetch_rdata),
    .fetch_rerr      (fetch_rerr),
    .done_valid      (done_valid[6]),
    .done_tag        (done_tag[41:36]),
    .done_status     (done_status[55:48]),
    .done_count      (done_count[48:42]),
    .done_grant      (done_grant[6]),
    .disp_push       (disp_push[6]),
    .disp_grant      (disp_grant[6]),
    .disp_grant_beat (disp_grant_beat[6]),
    .disp_valid      (disp_valid[6]),
    .disp_desc       (disp_desc[3583:3072]),
    .disp_pasid      (disp_pasid[139:120]),
    .disp_priv       (disp_priv[6]),
    .disp_ctx        (disp_ctx[83:72]),
    .disp_wq         (disp_wq[20:18]),
    .cfg_valid       (cfg_valid[6]),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rvalid      (slice_cfg_rvalid[6]),
    .cfg_rdata       (slice_cfg_rdata[223:192]),
    .bist_start      (bist_start),
    .bist_busy       (bist_busy[6]),
    .bist_done       (bist_done[6]),
    .bist_idle       (bist_idle[6]),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (slice_scan_in[27:24]),
    .scan_out        (slice_scan_out[27:24])
  );

  swq_slice u_slice_7 (
    .core_clk        (core_clk),
    .core_rst_n      (rst_n),
    .sub_valid       (sub_valid[7]),
    .sub_desc        (sub_desc),
    .sub_pasid       (sub_pasid),
    .sub_wq          (sub_wq),
    .sub_tag         (sub_tag),
    .resp_valid      (resp_valid[7]),
    .resp_accept     (resp_accept[7]),
    .fetch_valid     (fetch_valid[7]),
    .fetch_addr      (fetch_addr[383:336]),
    .fetch_len       (fetch_len[47:42]),
    .fetch_grant     (fetch_grant[7]),
    .fetch_rvalid    (fetch_rvalid[7]),
    .fetch_rdata     (fetch_rdata),
    .fetch_rerr      (fetch_rerr),
    .done_valid      (done_valid[7]),
    .done_tag        (done_tag[47:42]),
    .done_status     (done_status[63:56]),
    .done_count      (done_count[55:49]),
    .done_grant      (done_grant[7]),
    .disp_push       (disp_push[7]),
    .disp_grant      (disp_grant[7]),
    .disp_grant_beat (disp_grant_beat[7]),
    .disp_valid      (disp_valid[7]),
    .disp_desc       (disp_desc[4095:3584]),
    .disp_pasid      (disp_pasid[159:140]),
    .disp_priv       (disp_priv[7]),
    .disp_ctx        (disp_ctx[95:84]),
    .disp_wq         (disp_wq[23:21]),
    .cfg_valid       (cfg_valid[7]),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rvalid      (slice_cfg_rvalid[7]),
    .cfg_rdata       (slice_cfg_rdata[255:224]),
    .bist_start      (bist_start),
    .bist_busy       (bist_busy[7]),
    .bist_done       (bist_done[7]),
    .bist_idle       (bist_idle[7]),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (slice_scan_in[31:28]),
    .scan_out        (slice_scan_out[31:28])
  );

  // SCAN
  // Top chain 2s+j enters slice s at chain 2j and leaves it after chain 2j+1. The top
  // segment of each chain and its scan_out connection are stitched after placement.
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      for (int j = 0; j < 2; j++) begin
        slice_scan_in[4*s + 2*j] = scan_in[2*s + j];
        slice_scan_in[4*s + 2*j + 1] = slice_scan_out[4*s + 2*j];
      end
    end
  end

  assign scan_out = '0;

  // INGRESS
  logic       take;
  logic       tag_retry;
  logic [5:0] next_tag;
  logic       tag_avail;
  logic [2:0] sub_slice;
  logic       sub_batch;
  logic       awake;
  logic       ing_hold;
  logic       pid_slot_req;
  logic       pid_slot_go;
  logic       drain_idle;
  logic       line_empty;
  logic       tags_all_free;
  logic       write_idle;
  logic       rd_idle;
  logic       disp_idle;

  swq_ingress u_ingress (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .ing_valid     (ing_valid),
    .ing_ready     (ing_ready),
    .ing_desc      (ing_desc),
    .ing_pasid     (ing_pasid),
    .ing_wq        (ing_wq),
    .ing_hold      (ing_hold),
    .pid_slot_req  (pid_slot_req),
    .pid_slot_go   (pid_slot_go),
    .awake         (awake),
    .next_tag      (next_tag),
    .tag_avail     (tag_avail),
    .take          (take),
    .tag_retry     (tag_retry),
    .sub_valid     (sub_valid),
    .sub_desc      (sub_desc),
    .sub_pasid     (sub_pasid),
    .sub_wq        (sub_wq),
    .sub_tag       (sub_tag),
    .sub_slice     (sub_slice),
    .sub_batch     (sub_batch),
    .line_empty    (line_empty),
    .tags_all_free (tags_all_free),
    .write_idle    (write_idle),
    .rd_idle       (rd_idle),
    .disp_idle     (disp_idle),
    .drain_idle    (drain_idle)
  );

  // RESPONSE
  logic       order_push;
  logic       tag_return;
  logic [5:0] answer_tag;

  swq_response u_response (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .take           (take),
    .tag_retry      (tag_retry),
    .ing_tag        (ing_tag),
    .sub_batch      (sub_batch),
    .sub_tag        (sub_tag),
    .sub_slice      (sub_slice),
    .resp_valid     (resp_valid),
    .resp_accept    (resp_accept),
    .ing_resp_valid (ing_resp_valid),
    .ing_resp_retry (ing_resp_retry),
    .ing_resp_tag   (ing_resp_tag),
    .order_push     (order_push),
    .tag_return     (tag_return),
    .answer_tag     (answer_tag),
    .line_empty     (line_empty)
  );

  // COMPLETION TAGS
  logic       free_valid;
  logic [5:0] free_tag;
  logic [6:0] cmpl_free;

  swq_tag_pool #(
    .NUM_BATCHES (NUM_BATCHES)
  ) u_tag_pool (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .consume      (sub_batch),
    .next_tag     (next_tag),
    .tag_avail    (tag_avail),
    .retry_free   (tag_return),
    .retry_tag    (answer_tag),
    .release_free (free_valid),
    .release_tag  (free_tag),
    .free_count   (cmpl_free),
    .all_free     (tags_all_free)
  );

  // DONE LANE
  logic       mark_valid;
  logic [5:0] mark_tag;
  logic [7:0] mark_status;
  logic [6:0] mark_count;

  swq_done_lane u_done_lane (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .enable      (awake),
    .done_valid  (done_valid),
    .done_tag    (done_tag),
    .done_status (done_status),
    .done_count  (done_count),
    .done_grant  (done_grant),
    .mark_valid  (mark_valid),
    .mark_tag    (mark_tag),
    .mark_status (mark_status),
    .mark_count  (mark_count)
  );

  // COMPLETION TABLE
  logic        release_room;
  logic        release_valid;
  logic [42:0] release_addr;
  logic [19:0] release_pasid;
  logic [5:0]  release_wq;
  logic [7:0]  release_status;
  logic [6:0]  release_count;

  swq_cmpl_table #(
    .NUM_BATCHES (NUM_BATCHES)
  ) u_cmpl_table (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .new_valid      (sub_batch),
    .new_tag        (sub_tag),
    .new_addr       (sub_desc[239:197]),
    .new_pasid      (sub_pasid),
    .new_wq         ({sub_slice, sub_wq}),
    .order_push     (order_push),
    .order_tag      (answer_tag),
    .mark_valid     (mark_valid),
    .mark_tag       (mark_tag),
    .mark_status    (mark_status),
    .mark_count     (mark_count),
    .release_room   (release_room),
    .release_valid  (release_valid),
    .release_addr   (release_addr),
    .release_pasid  (release_pasid),
    .release_wq     (release_wq),
    .release_status (release_status),
    .release_count  (release_count),
    .free_valid     (free_valid),
    .free_tag       (free_tag)
  );

  // AXI4 WRITE
  logic       rd_err;
  logic [1:0] axi_err;
  logic [1:0] axi_err_clear;

  swq_axi_wr u_axi_wr (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .record_valid   (release_valid),
    .record_room    (release_room),
    .record_addr    (release_addr),
    .record_pasid   (release_pasid),
    .record_wq      (release_wq),
    .record_status  (release_status),
    .record_count   (release_count),
    .wr_axi_awvalid (wr_axi_awvalid),
    .wr_axi_awready (wr_axi_awready),
    .wr_axi_awid    (wr_axi_awid),
    .wr_axi_awaddr  (wr_axi_awaddr),
    .wr_axi_awlen   (wr_axi_awlen),
    .wr_axi_awsize  (wr_axi_awsize),
    .wr_axi_awburst (wr_axi_awburst),
    .wr_axi_wvalid  (wr_axi_wvalid),
    .wr_axi_wready  (wr_axi_wready),
    .wr_axi_wdata   (wr_axi_wdata),
    .wr_axi_wstrb   (wr_axi_wstrb),
    .wr_axi_wlast   (wr_axi_wlast),
    .wr_axi_bvalid  (wr_axi_bvalid),
    .wr_axi_bready  (wr_axi_bready),
    .wr_axi_bid     (wr_axi_bid),
    .wr_axi_bresp   (wr_axi_bresp),
    .rd_err         (rd_err),
    .axi_err_clear  (axi_err_clear),
    .axi_err        (axi_err),
    .idle           (write_idle)
  );

  // AXI4 READ
  logic       beat_valid;
  logic [2:0] beat_slice;

  swq_fetch_port u_fetch_port (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .fetch_valid    (fetch_valid),
    .fetch_addr     (fetch_addr),
    .fetch_len      (fetch_len),
    .fetch_grant    (fetch_grant),
    .fetch_rvalid   (fetch_rvalid),
    .fetch_rdata    (fetch_rdata),
    .fetch_rerr     (fetch_rerr),
    .beat_valid     (beat_valid),
    .beat_slice     (beat_slice),
    .rd_idle        (rd_idle),
    .rd_err         (rd_err),
    .rd_axi_arvalid (rd_axi_arvalid),
    .rd_axi_arready (rd_axi_arready),
    .rd_axi_arid    (rd_axi_arid),
    .rd_axi_araddr  (rd_axi_araddr),
    .rd_axi_arlen   (rd_axi_arlen),
    .rd_axi_arsize  (rd_axi_arsize),
    .rd_axi_arburst (rd_axi_arburst),
    .rd_axi_rvalid  (rd_axi_rvalid),
    .rd_axi_rready  (rd_axi_rready),
    .rd_axi_rid     (rd_axi_rid),
    .rd_axi_rdata   (rd_axi_rdata),
    .rd_axi_rresp   (rd_axi_rresp),
    .rd_axi_rlast   (rd_axi_rlast)
  );

  // DISPATCH
  swq_dispatch u_dispatch (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .disp_push       (disp_push),
    .disp_grant      (disp_grant),
    .disp_grant_beat (disp_grant_beat),
    .disp_valid      (disp_valid),
    .disp_desc       (disp_desc),
    .disp_pasid      (disp_pasid),
    .disp_priv       (disp_priv),
    .disp_ctx        (disp_ctx),
    .disp_wq         (disp_wq),
    .beat_valid      (beat_valid),
    .beat_slice      (beat_slice),
    .disp_idle       (disp_idle),
    .eng0_valid      (eng0_valid),
    .eng0_ready      (eng0_ready),
    .eng0_desc       (eng0_desc),
    .eng0_pasid      (eng0_pasid),
    .eng0_priv       (eng0_priv),
    .eng0_ctx        (eng0_ctx),
    .eng0_wq         (eng0_wq),
    .eng1_valid      (eng1_valid),
    .eng1_ready      (eng1_ready),
    .eng1_desc       (eng1_desc),
    .eng1_pasid      (eng1_pasid),
    .eng1_priv       (eng1_priv),
    .eng1_ctx        (eng1_ctx),
    .eng1_wq         (eng1_wq)
  );

  // CONFIGURATION READ LANE
  // A register in each column takes the answer off the slices' pins, so that
  // the crossing to the west cap starts at a top register.
  logic [3:0]      column_rvalid;
  logic [4*32-1:0] column_rdata;
  logic            cfg_rvalid;
  logic [31:0]     cfg_rdata;

  swq_read_column u_read_column_0 (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .slice_rvalid ({slice_cfg_rvalid[4], slice_cfg_rvalid[0]}),
    .slice_rdata  ({slice_cfg_rdata[159:128], slice_cfg_rdata[31:0]}),
    .rvalid       (column_rvalid[0]),
    .rdata        (column_rdata[31:0])
  );

  swq_read_column u_read_column_1 (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .slice_rvalid ({slice_cfg_rvalid[5], slice_cfg_rvalid[1]}),
    .slice_rdata  ({slice_cfg_rdata[191:160], slice_cfg_rdata[63:32]}),
    .rvalid       (column_rvalid[1]),
    .rdata        (column_rdata[63:32])
  );

  swq_read_column u_read_column_2 (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .slice_rvalid ({slice_cfg_rvalid[6], slice_cfg_rvalid[2]}),
    .slice_rdata  ({slice_cfg_rdata[223:192], slice_cfg_rdata[95:64]}),
    .rvalid       (column_rvalid[2]),
    .rdata        (column_rdata[95:64])
  );

  swq_read_column u_read_column_3 (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .slice_rvalid ({slice_cfg_rvalid[7], slice_cfg_rvalid[3]}),
    .slice_rdata  ({slice_cfg_rdata[255:224], slice_cfg_rdata[127:96]}),
    .rvalid       (column_rvalid[3]),
    .rdata        (column_rdata[127:96])
  );

  always_comb begin
    cfg_rvalid = |column_rvalid;
    cfg_rdata = '0;
    for (int k = 0; k < 4; k++) begin
      cfg_rdata = cfg_rdata | column_rdata[32*k +: 32];
    end
  end

  // CONTROL
  swq_ctrl #(
    .RING_NODE   (RING_NODE),
    .IDCODE      (IDCODE),
    .NUM_BATCHES (NUM_BATCHES)
  ) u_ctrl (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .tap_tck        (tap_tck),
    .tap_trst_n     (tap_trst_n),
    .tap_tms        (tap_tms),
    .tap_tdi        (tap_tdi),
    .tap_tdo        (tap_tdo),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rvalid     (cfg_rvalid),
    .cfg_rdata      (cfg_rdata),
    .bist_start     (bist_start),
    .bist_done      (bist_done),
    .bist_idle      (bist_idle),
    .pid_slot_req   (pid_slot_req),
    .pid_slot_go    (pid_slot_go),
    .ing_hold       (ing_hold),
    .drain_idle     (drain_idle),
    .ing_open       (ing_ready),
    .cmpl_free      (cmpl_free),
    .axi_err        (axi_err),
    .axi_err_clear  (axi_err_clear)
  );

endmodule
