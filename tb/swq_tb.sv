module swq_tb;
  import swq_ref_pkg::*;

  // CLOCKS
  real core_period_ns = 1.176;
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic tap_tck = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 1.176;
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  bit ring_clock_on = 1;

  initial begin
    #0.7;
    forever begin
      #2.5;
      if (ring_clock_on) ring_clk = ~ring_clk;
    end
  end

  initial begin
    #1.3;
    forever #10.0 tap_tck = ~tap_tck;
  end

  // RESETS
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic tap_trst_n = 1'b0;

  // DUT PORTS
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         ing_valid;
  logic         ing_ready;
  logic [511:0] ing_desc;
  logic [19:0]  ing_pasid;
  logic [5:0]   ing_wq;
  logic [7:0]   ing_tag;
  logic         ing_resp_valid;
  logic         ing_resp_retry;
  logic [7:0]   ing_resp_tag;
  logic         rd_axi_arvalid;
  logic         rd_axi_arready;
  logic [3:0]   rd_axi_arid;
  logic [47:0]  rd_axi_araddr;
  logic [7:0]   rd_axi_arlen;
  logic [2:0]   rd_axi_arsize;
  logic [1:0]   rd_axi_arburst;
  logic         rd_axi_rvalid;
  logic         rd_axi_rready;
  logic [3:0]   rd_axi_rid;
  logic [511:0] rd_axi_rdata;
  logic [1:0]   rd_axi_rresp;
  logic         rd_axi_rlast;
  logic         wr_axi_awvalid;
  logic         wr_axi_awready;
  logic [3:0]   wr_axi_awid;
  logic [47:0]  wr_axi_awaddr;
  logic [7:0]   wr_axi_awlen;
  logic [2:0]   wr_axi_awsize;
  logic [1:0]   wr_axi_awburst;
  logic         wr_axi_wvalid;
  logic         wr_axi_wready;
  logic [255:0] wr_axi_wdata;
  logic [31:0]  wr_axi_wstrb;
  logic         wr_axi_wlast;
  logic         wr_axi_bvalid;
  logic         wr_axi_bready;
  logic [3:0]   wr_axi_bid;
  logic [1:0]   wr_axi_bresp;
  logic         eng0_valid;
  logic         eng0_ready;
  logic [511:0] eng0_desc;
  logic [19:0]  eng0_pasid;
  logic         eng0_priv;
  logic [11:0]  eng0_ctx;
  logic [5:0]   eng0_wq;
  logic         eng1_valid;
  logic         eng1_ready;
  logic [511:0] eng1_desc;
  logic [19:0]  eng1_pasid;
  logic         eng1_priv;
  logic [11:0]  eng1_ctx;
  logic [5:0]   eng1_wq;
  logic         ring_in_valid;
  logic [63:0]  ring_in_data;
  logic         ring_out_valid;
  logic [63:0]  ring_out_data;
  logic         tap_tms;
  logic         tap_tdi;
  logic         tap_tdo;

  swq_top dut (.*);

  // CYCLE COUNT AND RESET WINDOWS
  longint cycle = 0;
  logic check_enable = 1'b0;
  logic core_up = 1'b0;            // out of reset long enough for every port to be live
  logic core_down = 1'b0;          // in reset long enough for every port to be quiet
  int reset_cycles = 0;
  int up_cycles = 0;
  logic core_rst_seen = 1'b0;
  realtime core_release_time = 0.0;

  always @(posedge core_rst_n) core_release_time = $realtime;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (!core_rst_n) begin
      reset_cycles = reset_cycles + 1;
      up_cycles = 0;
    end else begin
      reset_cycles = 0;
      up_cycles = up_cycles + 1;
    end
    if (!core_rst_n && reset_cycles == 1) model.core_reset_begin(cycle);
    if (core_rst_n && up_cycles == 1 && core_rst_seen) model.core_reset_end(cycle);
    if (!core_rst_n) core_rst_seen <= 1'b1;
    if (!core_rst_n && reset_cycles >= 8) check_enable <= 1'b1;
    core_down <= !core_rst_n && reset_cycles >= RESET_SLACK;
    core_up <= core_rst_n && up_cycles >= 8;
    model.flush_transfers(cycle);

    // ing_ready is low in reset and for three cycles after it
    if (check_enable && ing_ready && ((!core_rst_n && reset_cycles > RESET_SLACK) || (core_rst_n && up_cycles <= 3)))
      fail($sformatf("cycle %0d: ing_ready high during a core reset or within three cycles after it", cycle));
  end

  a_engines_quiet: assert property (@(posedge core_clk) disable iff (!check_enable)
                                    core_down |-> !eng0_valid && !eng1_valid)
    else fail($sformatf("cycle %0d: an engine port is valid during a core reset", cycle));

  // AGENTS
  swq_mesh_driver u_mesh (
    .core_clk, .check_enable, .cycle,
    .ing_valid, .ing_ready, .ing_desc, .ing_pasid, .ing_wq, .ing_tag,
    .ing_resp_valid, .ing_resp_retry, .ing_resp_tag
  );

  swq_axi_rd_mem u_rd (
    .core_clk, .core_rst_n, .check_enable, .core_up, .core_down, .cycle,
    .arvalid(rd_axi_arvalid), .arready(rd_axi_arready), .arid(rd_axi_arid), .araddr(rd_axi_araddr),
    .arlen(rd_axi_arlen), .arsize(rd_axi_arsize), .arburst(rd_axi_arburst),
    .rvalid(rd_axi_rvalid), .rready(rd_axi_rready), .rid(rd_axi_rid), .rdata(rd_axi_rdata),
    .rresp(rd_axi_rresp), .rlast(rd_axi_rlast)
  );

  swq_axi_wr_sink u_wr (
    .core_clk, .core_rst_n, .check_enable, .core_up, .core_down, .cycle,
    .awvalid(wr_axi_awvalid), .awready(wr_axi_awready), .awid(wr_axi_awid), .awaddr(wr_axi_awaddr),
    .awlen(wr_axi_awlen), .awsize(wr_axi_awsize), .awburst(wr_axi_awburst),
    .wvalid(wr_axi_wvalid), .wready(wr_axi_wready), .wdata(wr_axi_wdata), .wstrb(wr_axi_wstrb),
    .wlast(wr_axi_wlast), .bvalid(wr_axi_bvalid), .bready(wr_axi_bready), .bid(wr_axi_bid),
    .bresp(wr_axi_bresp)
  );

  swq_engine_sink #(.PORT(0)) u_eng0 (
    .core_clk, .check_enable, .core_rst_n, .cycle,
    .valid(eng0_valid), .ready(eng0_ready), .desc(eng0_desc), .pasid(eng0_pasid), .priv(eng0_priv),
    .ctx(eng0_ctx), .wq(eng0_wq)
  );

  swq_engine_sink #(.PORT(1)) u_eng1 (
    .core_clk, .check_enable, .core_rst_n, .cycle,
    .valid(eng1_valid), .ready(eng1_ready), .desc(eng1_desc), .pasid(eng1_pasid), .priv(eng1_priv),
    .ctx(eng1_ctx), .wq(eng1_wq)
  );

  swq_ring_node u_ring (
    .ring_clk, .ring_rst_n, .check_enable,
    .ring_in_valid, .ring_in_data, .ring_out_valid, .ring_out_data
  );

  swq_tap_driver u_tap (
    .tap_tck, .tap_trst_n, .check_enable, .tap_tms, .tap_tdi, .tap_tdo
  );

  // INGRESS HOLES
  // Outside resets and BIST runs, ing_ready is low only for the one cycle
  // that each process-ID table access takes.
  longint ready_holes = 0;

  always @(posedge core_clk)
    if (core_up && !ing_ready) ready_holes++;

  // PORT ACTIVITY
  longint last_activity = 0;

  always @(posedge core_clk)
    if ((rd_axi_rvalid && rd_axi_rready) || (wr_axi_bvalid && wr_axi_bready)
        || (eng0_valid && eng0_ready) || (eng1_valid && eng1_ready))
      last_activity = cycle;

  // BIST WATCH
  // The slices come back from a BIST run in their reset state. The model
  // learns this when ing_ready rises again, before any later write is answered.
  // March C- alone takes ten operations on each of 64 addresses, and a run
  // starts only after the last read beat, write response and engine transfer.
  // The ingress stays closed from MBIST_START to the end of the run, so
  // nothing can be in flight on the AXI ports or the engine ports when
  // ing_ready rises.
  localparam int MARCH_CYCLES = 10 * 64;
  bit bist_watch = 0;
  int ready_low_cycles = 0;
  longint bist_runs = 0;

  always @(posedge core_clk) begin
    if (!ing_ready) ready_low_cycles = ready_low_cycles + 1;
    else begin
      if (bist_watch && ready_low_cycles > 200) begin
        if (cycle - last_activity < MARCH_CYCLES)
          fail($sformatf("cycle %0d: the BIST run ended %0d cycles after the last AXI or engine transfer, in less than a March C- run",
                         cycle, cycle - last_activity));
        if (u_rd.bursts.size() != 0 || u_wr.b_due.size() != 0 || u_wr.addresses.size() != 0 || u_wr.data.size() != 0
            || rd_axi_arvalid || wr_axi_awvalid || wr_axi_wvalid || eng0_valid || eng1_valid)
          fail($sformatf("cycle %0d: ing_ready rose after a BIST run with %0d read bursts and %0d write responses outstanding, AR %b, AW %b, W %b, engine ports %b%b",
                         cycle, u_rd.bursts.size(), u_wr.b_due.size(), rd_axi_arvalid, wr_axi_awvalid, wr_axi_wvalid,
                         eng1_valid, eng0_valid));
        model.bist_started(cycle);
        model.bist_ended();
        bist_watch = 0;
        bist_runs++;
      end
      ready_low_cycles = 0;
    end
  end

  // WATCHDOG
  // Counted from the start of the current test, since a run may hold several.
  longint watchdog_cycles = 60000;
  longint test_start = 0;

  always @(posedge core_clk)
    if (cycle - test_start > watchdog_cycles) begin
      fail($sformatf("watchdog: the test did not end within %0d core cycles", watchdog_cycles));
      $finish;
    end

  // ======================================================================
  // HELPERS
  // ======================================================================

  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  function automatic logic [15:0] slice_reg(int slice, int offset);
    return 16'h8000 | 16'(slice << 12) | 16'(offset);
  endfunction

  // REGISTER ACCESS
  task automatic reg_write(logic [15:0] addr, logic [31:0] data, logic [1:0] expect_status = 2'd0);
    logic [1:0] status;
    logic [31:0] rdata;
    u_ring.access(1'b1, addr, data, status, rdata);
    if (status !== expect_status)
      fail($sformatf("register write %h = %h answered status %0d, expected %0d", addr, data, status, expect_status));
  endtask

  task automatic reg_read(logic [15:0] addr, output logic [31:0] data, input logic [1:0] expect_status = 2'd0);
    logic [1:0] status;
    u_ring.access(1'b0, addr, 32'd0, status, data);
    if (status !== expect_status)
      fail($sformatf("register read %h answered status %0d, expected %0d", addr, status, expect_status));
  endtask

  task automatic reg_check(logic [15:0] addr, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== expected) fail($sformatf("%s (%h) reads %h, expected %h", what, addr, data, expected));
  endtask

  // Posted accesses go back to back on the ring; ring_sync waits for them.
  ring_request_c posted[$];

  function automatic void post_write(logic [15:0] addr, logic [31:0] data);
    posted.push_back(u_ring.post(1'b1, addr, data));
  endfunction

  task automatic ring_sync(logic [1:0] expect_status = 2'd0);
    u_ring.wait_idle(20000);
    foreach (posted[i])
      if (posted[i].status !== expect_status)
        fail($sformatf("posted %s of %h answered status %0d, expected %0d", posted[i].write ? "write" : "read",
                       posted[i].addr, posted[i].status, expect_status));
    posted.delete();
  endtask

  function automatic void post_queue(int wq, bit enable, int limit);
    post_write(slice_reg(wq / 8, 4 * (wq % 8)), {16'd0, 8'(limit), 7'd0, enable});
  endfunction

  function automatic logic [31:0] pid_value(bit valid, bit priv, logic [19:0] pasid, logic [11:0] ctx);
    return {4'd0, valid, priv, pasid[19:6], ctx};
  endfunction

  function automatic void post_pid(int slice, logic [19:0] pasid, bit priv, logic [11:0] ctx, bit valid = 1);
    post_write(slice_reg(slice, 'h400 + 4 * pasid[5:0]), pid_value(valid, priv, pasid, ctx));
  endfunction

  // process IDs used by the tests
  localparam logic [19:0] PASID_A = 20'h12345;     // entry 5
  localparam logic [19:0] PASID_B = 20'h0ab07;     // entry 7
  localparam logic [19:0] PASID_C = 20'hfed0b;     // entry 11
  localparam logic [19:0] PASID_UNKNOWN = 20'h5550d;   // entry 13, never loaded
  localparam logic [19:0] PASID_ALIAS = 20'h77785;   // entry 5 with another tag

  task automatic load_processes(int first_slice = 0, int last_slice = 7);
    for (int s = first_slice; s <= last_slice; s++) begin
      post_pid(s, PASID_A, 1'b1, 12'habc);
      post_pid(s, PASID_B, 1'b0, 12'h123);
      post_pid(s, PASID_C, 1'b1, 12'h7f0);
    end
    ring_sync();
  endtask

  task automatic enable_queues(int first_wq, int last_wq, int limit);
    for (int q = first_wq; q <= last_wq; q++) post_queue(q, 1'b1, limit);
    ring_sync();
  endtask

  // HOST MEMORY
  longint unsigned next_line = 64'h40_0000;        // address 0x1000_0000
  logic [47:0] next_cmpl = 48'h0000_8000_0000;

  // An array of lines with forged headers, starting on a 4 KB boundary
  // unless an offset in lines is given.
  function automatic logic [47:0] place_array(int count, int offset_lines = 0);
    longint unsigned base;
    next_line = (next_line + 63) & ~longint'(63);
    base = next_line + offset_lines;
    for (int i = 0; i < count; i++) begin
      logic [511:0] line;
      line = random_line(int'(base + i));
      memory[base + i] = line;
    end
    next_line = base + count + 64;
    return {base[41:0], 6'd0};
  endfunction

  function automatic logic [47:0] new_cmpl();
    logic [47:0] addr;
    addr = next_cmpl;
    next_cmpl = next_cmpl + 48'd32;
    return addr;
  endfunction

  // SUBMISSION
  int salt = 1000;

  function automatic int send_plain(int wq, logic [19:0] pasid, expect_t expectation = EXP_MODEL);
    salt++;
    return u_mesh.write(make_plain(salt), pasid, 6'(wq), expectation);
  endfunction

  function automatic int send_batch(int wq, logic [19:0] pasid, int count, expect_t expectation = EXP_MODEL,
                                    logic [47:0] array = '1);
    logic [47:0] addr;
    addr = (array == '1) ? place_array((count > 0 && count <= 64) ? count : 1) : array;
    return u_mesh.write(make_batch(addr, count, new_cmpl()), pasid, 6'(wq), expectation);
  endfunction

  task automatic wait_answer(int id);
    while (model.writes[id].outcome == 0) @(posedge core_clk);
  endtask

  task automatic wait_taken_all();
    while (!u_mesh.idle()) @(posedge core_clk);
  endtask

  task automatic set_engines(ready_mode_t mode0, ready_mode_t mode1, int percent = 50);
    u_eng0.mode = mode0;
    u_eng1.mode = mode1;
    u_eng0.random_percent = percent;
    u_eng1.random_percent = percent;
  endtask

  // An engine port that takes exactly the given number of descriptors more.
  task automatic port_credits(int port, int count);
    if (port == 0) begin
      u_eng0.credits = count;
      u_eng0.mode = READY_COUNT;
    end else begin
      u_eng1.credits = count;
      u_eng1.mode = READY_COUNT;
    end
  endtask

  // Exactly the given number of descriptors leave, each through whichever
  // stalled port offers one.
  task automatic release_descriptors(int count);
    longint moved;
    longint start;
    repeat (count) begin
      moved = u_eng0.transfers + u_eng1.transfers;
      start = cycle;
      while (!eng0_valid && !eng1_valid && cycle - start < 200) @(posedge core_clk);
      port_credits(eng0_valid ? 0 : 1, 1);
      while (u_eng0.transfers + u_eng1.transfers == moved && cycle - start < 400) @(posedge core_clk);
      if (u_eng0.transfers + u_eng1.transfers == moved) fail("no engine port offered a descriptor to release");
    end
  endtask

  // DRAIN
  // Every accepted descriptor and every completion record must come out.
  task automatic drain(int timeout = 20000);
    longint start;
    set_engines(READY_ALWAYS, READY_ALWAYS);
    u_wr.awready_percent = 100;
    u_wr.wready_percent = 100;
    start = cycle;
    wait_taken_all();
    while (cycle - start < timeout) begin
      @(posedge core_clk);
      model.flush_transfers(cycle);
      if (model.outstanding() == 0 && u_rd.bursts.size() == 0 && u_wr.b_due.size() == 0) break;
    end
    cycles(40);
    model.flush_transfers(cycle);
    if (model.outstanding() != 0) begin
      model.report_outstanding();
      fail($sformatf("drain: %0d descriptors or records still outstanding after %0d cycles", model.outstanding(), timeout));
    end
    model.quiesce(cycle);
  endtask

  task automatic wait_ready(int limit);
    int waited;
    waited = 0;
    while (!ing_ready && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (!ing_ready) fail($sformatf("cycle %0d: ing_ready still low %0d cycles after the reset ended", cycle, limit));
  endtask

  // START
  task automatic start_up();
    realtime first_edge;
    @(posedge core_clk);
    first_edge = $realtime;
    repeat (10) @(posedge core_clk);
    if (($realtime - first_edge) / 10.0 < core_period_ns * 0.999 || ($realtime - first_edge) / 10.0 > core_period_ns * 1.001)
      fail($sformatf("core_clk runs at %0.4f ns, not %0.4f ns", ($realtime - first_edge) / 10.0, core_period_ns));
    #100;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge tap_tck);
    tap_trst_n = 1'b1;
    u_tap.idle(1);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    $asserton(0, dut);
    wait_ready(40);
    ring_settle();
    reg_check(16'h0000, TOP_ID, "ID");
  endtask

  // Requests to core registers may be answered SLVERR for up to 30 ns
  // after a core reset ends, and never later.
  task automatic check_after_reset(ring_request_c r, string what);
    if (r.status == 2'd1 && r.sent_time + 5.0 > core_release_time + 30.0)
      fail($sformatf("%s reached the stop %0.1f ns after the core reset ended and was answered SLVERR",
                     what, r.sent_time + 5.0 - core_release_time));
  endtask

  task automatic ring_settle();
    ring_request_c r;
    int tries;
    tries = 0;
    do begin
      r = u_ring.post(1'b0, 16'h0000, 32'd0);
      u_ring.wait_done(r);
      check_after_reset(r, "a ring read of ID");
      tries++;
    end while (r.status == 2'd1 && tries < 20);
    if (r.status != 2'd0) fail($sformatf("ring read of ID answered status %0d after the core reset", r.status));
  endtask

  // FINISH
  task automatic finish();
    drain();
    u_ring.wait_idle();
    model.flush_transfers(cycle + 1);
    $display("answers %0d (accept %0d, retry %0d), dispatched %0d (port 0 %0d, port 1 %0d), records %0d, read bursts %0d, ring answers %0d",
             model.answers, model.accepts, model.retries, model.dispatched_total, model.dispatched_port[0],
             model.dispatched_port[1], model.records_total, u_rd.bursts_total, u_ring.answers);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // BIST
  task automatic bist_start();
    logic [3:0] captured;
    bist_watch = 1;
    u_tap.ir_scan(4'b1000, captured);
  endtask

  // Poll STATUS, a top register, until the run has ended, and a slice
  // register beside it, which answers SLVERR while the run is in progress.
  task automatic bist_wait(output int slverr_answers, input int limit = 40000);
    logic [1:0] status;
    logic [31:0] data;
    longint start;
    int running;
    slverr_answers = 0;
    running = 0;
    start = cycle;
    while (cycle - start < limit) begin
      u_ring.access(1'b0, 16'h0004, 32'd0, status, data);
      if (status != 2'd0) fail($sformatf("STATUS read during BIST answered status %0d", status));
      if (data[1]) running++;
      if (data[2] && !data[1] && ing_ready && !bist_watch) break;
      u_ring.access(1'b0, slice_reg(running % 8, 'h40), 32'd0, status, data);
      if (status == 2'd1) slverr_answers++;
      else if (status != 2'd0) fail($sformatf("slice register read during BIST answered status %0d", status));
      ring_cycles(4);
    end
    if (cycle - start >= limit) fail($sformatf("BIST run did not end within %0d cycles", limit));
    if (running == 0) note("STATUS never showed the BIST run in progress");
    $display("BIST run ended %0d cycles after its start was polled; %0d slice reads answered SLVERR", cycle - start, slverr_answers);
  endtask

  // After MBIST_START the ingress closes within 200 cycles, and it must stay
  // closed for the given number of cycles while the test holds back a transfer
  // that the run has to wait for. The hold is longer than a whole run.
  task automatic bist_hold(int hold, string what);
    longint start;
    start = cycle;
    while (ing_ready && cycle - start < 200) @(posedge core_clk);
    if (ing_ready) fail($sformatf("cycle %0d: ingress still open 200 cycles after MBIST_START", cycle));
    start = cycle;
    while (cycle - start < hold) begin
      @(posedge core_clk);
      if (ing_ready) begin
        fail($sformatf("cycle %0d: ing_ready rose %0d cycles into a BIST run while %s", cycle, cycle - start, what));
        break;
      end
    end
    reg_check(16'h0004, 32'h2, $sformatf("STATUS while %s", what));
  endtask

  task automatic bist_result(output logic [399:0] result);
    logic [3:0] captured;
    logic [511:0] data;
    u_tap.ir_scan(4'b1001, captured);
    u_tap.dr_scan(400, '0, data);
    result = data[399:0];
  endtask

  // Every slice done, and each macro failed at its expected first address,
  // or passed where that address is -1.
  task automatic bist_check_all(logic [399:0] result, int expected[56]);
    if (result[7:0] !== 8'hff) fail($sformatf("MBIST_RESULT done bits %b, expected all slices done", result[7:0]));
    for (int k = 0; k < 56; k++) begin
      logic failed;
      logic [5:0] address;
      failed = result[8 + 7 * k + 6];
      address = result[8 + 7 * k +: 6];
      if (expected[k] >= 0) begin
        if (failed !== 1'b1 || address !== 6'(expected[k]))
          fail($sformatf("MBIST_RESULT macro %0d (slice %0d m%0d): failed %b at %0d, expected failed at %0d",
                         k, k / 7, k % 7, failed, address, expected[k]));
      end else if (failed !== 1'b0) begin
        fail($sformatf("MBIST_RESULT macro %0d (slice %0d m%0d) failed at %0d", k, k / 7, k % 7, address));
      end
    end
    for (int s = 0; s < 8; s++) begin
      logic [6:0] fails;
      for (int m = 0; m < 7; m++) fails[m] = expected[7 * s + m] >= 0;
      reg_check(slice_reg(s, 'h50), {17'd0, fails, 8'h01}, $sformatf("BIST_STATUS of slice %0d", s));
      for (int m = 0; m < 7; m++)
        if (expected[7 * s + m] >= 0) begin
          reg_check(slice_reg(s, 'h60 + 4 * m), {1'b1, 25'd0, 6'(expected[7 * s + m])}, $sformatf("BIST_ADDR[%0d] of slice %0d", m, s));
        end else begin
          logic [31:0] data;
          reg_read(slice_reg(s, 'h60 + 4 * m), data);
          if (data[31] !== 1'b0) fail($sformatf("BIST_ADDR[%0d] of slice %0d reads %h, a failure", m, s, data));
        end
    end
  endtask

  task automatic bist_check(logic [399:0] result, int bad_macro = -1, int bad_address = 0);
    int expected[56];
    foreach (expected[k]) expected[k] = (k == bad_macro) ? bad_address : -1;
    bist_check_all(result, expected);
  endtask

  // STUCK BITS
  // March C- first reads zeros upwards, then ones upwards, so a macro's first
  // failing address is its lowest stuck-at-1 address, or else its lowest
  // stuck-at-0 address.
  string macro_name[7] = '{"u_store0_low", "u_store0_high", "u_store1_low", "u_store1_high",
                           "u_staging_low", "u_staging_high", "u_table"};

  task automatic plant_fault(int k, int address, int bit_index, bit value, ref int first_one[56], ref int first_zero[56]);
    swq_fault_pkg::add_stuck_fault($sformatf("u_slice_%0d.%s.u_macro", k / 7, macro_name[k % 7]), address, bit_index, value);
    if (value && (first_one[k] < 0 || address < first_one[k])) first_one[k] = address;
    if (!value && (first_zero[k] < 0 || address < first_zero[k])) first_zero[k] = address;
  endtask

  // One stuck bit in each of the 56 macros, and in every third macro a second
  // one, of either value and above or below the first.
  task automatic plant_faults_everywhere(output int expected[56]);
    int first_one[56];
    int first_zero[56];
    foreach (first_one[k]) begin
      first_one[k] = -1;
      first_zero[k] = -1;
    end
    for (int k = 0; k < 56; k++) begin
      int width;
      width = (k % 7 == 6) ? 28 : 256;
      plant_fault(k, (k * 23 + 5) % 64, (k * 37 + 3) % width, k % 2 == 1, first_one, first_zero);
      if (k % 3 == 0) plant_fault(k, (k * 41 + 9) % 64, (k * 11 + width - 1) % width, k % 6 == 0, first_one, first_zero);
    end
    foreach (expected[k]) expected[k] = (first_one[k] >= 0) ? first_one[k] : first_zero[k];
  endtask

  // ======================================================================
  // TESTS
  // ======================================================================

  // WORKLOAD
  task automatic test_workload();
    longint accepts_start;
    longint transfers_start;
    longint first_transfer;
    int id;
    int ingress_permille;
    int dispatch_permille;
    int expand_permille;
    batch_c b;
    watchdog_cycles = 30000;
    load_processes();
    for (int s = 0; s < 8; s++) begin
      for (int q = 0; q < 7; q++) post_queue(8 * s + q, 1'b1, 128);
      post_queue(8 * s + 7, 1'b1, 4);
    end
    ring_sync();

    // batch submission at full rate on all slices
    u_rd.latency = 8;
    set_engines(READY_ALWAYS, READY_ALWAYS);
    $display("FIGURE batch_phase_start_ns %0d", longint'($realtime));
    for (int n = 0; n < 2400; n++) begin
      int s;
      int round;
      s = n % 8;
      round = n / 8;
      if (round % 4 == 3) void'(send_batch(8 * s + 7, (round % 3 == 0) ? PASID_B : PASID_A, 8));
      else void'(send_plain(8 * s + round % 7, (round % 2 == 0) ? PASID_A : PASID_C));
    end
    wait_taken_all();
    $display("FIGURE batch_phase_end_ns %0d", longint'($realtime));
    drain();

    // one plain write per cycle
    for (int n = 0; n < 1200; n++) void'(send_plain(8 * (n % 8) + (n / 8) % 7, PASID_B));
    cycles(100);
    cycles(3);
    accepts_start = model.accepts;
    cycles(1000);
    ingress_permille = int'(model.accepts - accepts_start);
    $display("FIGURE ingress_permille %0d", ingress_permille);
    drain();

    // dispatch with every slice loaded
    set_engines(READY_NEVER, READY_NEVER);
    for (int n = 0; n < 960; n++) void'(send_plain(8 * (n % 8) + (n / 8) % 7, PASID_C, EXP_ACCEPT));
    wait_taken_all();
    cycles(60);
    transfers_start = u_eng0.transfers + u_eng1.transfers;
    set_engines(READY_ALWAYS, READY_ALWAYS);
    while (u_eng0.transfers + u_eng1.transfers == transfers_start) @(posedge core_clk);
    first_transfer = cycle;
    cycles(8);
    transfers_start = u_eng0.transfers + u_eng1.transfers;
    cycles(400);
    dispatch_permille = int'((u_eng0.transfers + u_eng1.transfers - transfers_start) * 1000 / 400);
    $display("FIGURE dispatch_permille %0d", dispatch_permille);
    drain();

    // expansion of one batch of 64 with the other slices idle
    u_rd.gap_percent = 0;
    id = send_batch(8 * 3 + 7, PASID_A, 64, EXP_ACCEPT);
    wait_answer(id);
    drain();
    b = model.writes[id].batch;
    if (b.first_dispatch < 0 || b.last_dispatch < b.first_dispatch) begin
      fail("the 64-descriptor batch was not dispatched");
      expand_permille = 0;
    end else begin
      expand_permille = int'(64 * 1000 / (b.last_dispatch - b.first_dispatch + 1));
    end
    $display("FIGURE batch_expand_permille %0d", expand_permille);
    $display("FIGURE accept_latency_max %0d", model.latency_max);

    // the stated rates, with a few cycles' allowance for the pipelines
    if (ingress_permille < 990) fail($sformatf("%0d writes accepted in 1000 cycles, not one a cycle", ingress_permille));
    if (dispatch_permille < 1900) fail($sformatf("%0d descriptors dispatched in 1000 cycles, not two a cycle", dispatch_permille));
    if (expand_permille < 900) fail($sformatf("a batch of 64 expanded at %0d descriptors in 1000 cycles, not one a cycle", expand_permille));
  endtask

  // ADMISSION
  task automatic test_admission();
    int ids[$];
    int first_retry;
    int total;
    logic [31:0] data;
    watchdog_cycles = 40000;
    load_processes();

    // Bank 0 left with its last two free slots side by side, with bank 1
    // full. Writes go to the lowest free slot of bank 0 while no store read
    // is made, then to bank 1, so the slots follow from the write order once
    // the dispatch path is full and the store keeps what comes next.
    enable_queues(8 * 3 + 0, 8 * 3 + 0, 128);
    set_engines(READY_NEVER, READY_NEVER);
    data = 0;
    for (int k = 0; k < 40 && data == 0; k++) begin
      void'(send_plain(8 * 3 + 0, PASID_A, EXP_ACCEPT));
      wait_taken_all();
      cycles(30);
      reg_read(slice_reg(3, 'h40), data);
    end
    if (data != 1) fail($sformatf("STORE_USED of slice 3 reads %0d once the dispatch path is full, expected 1", data));
    repeat (127) void'(send_plain(8 * 3 + 0, PASID_A, EXP_ACCEPT));
    void'(send_plain(8 * 3 + 0, PASID_A, EXP_RETRY));
    wait_taken_all();
    cycles(5);
    reg_check(slice_reg(3, 'h40), 32'd128, "STORE_USED of slice 3 when full");

    // the oldest 18 leave, slots 0 to 17 of bank 0, and 16 writes refill 0 to 15
    release_descriptors(18);
    cycles(60);
    reg_check(slice_reg(3, 'h40), 32'd110, "STORE_USED of slice 3 after 18 dispatches");
    repeat (16) void'(send_plain(8 * 3 + 0, PASID_A, EXP_ACCEPT));
    wait_taken_all();
    cycles(5);
    reg_check(slice_reg(3, 'h40), 32'd126, "STORE_USED of slice 3 with slots 16 and 17 free");

    // the first write takes slot 16, and the second must find slot 17
    repeat (2) void'(send_plain(8 * 3 + 0, PASID_A, EXP_ACCEPT));
    void'(send_plain(8 * 3 + 0, PASID_A, EXP_RETRY));
    wait_taken_all();
    cycles(5);
    reg_check(slice_reg(3, 'h40), 32'd128, "STORE_USED of slice 3 refilled");
    drain();
    reg_check(slice_reg(3, 'h40), 32'd0, "STORE_USED of slice 3 after drain");

    // back-to-back writes fill a queue exactly to its limit
    post_queue(8 * 1 + 0, 1'b1, 5);
    post_queue(8 * 1 + 1, 1'b1, 128);
    post_queue(8 * 1 + 3, 1'b1, 0);
    ring_sync();
    set_engines(READY_NEVER, READY_NEVER);
    repeat (40) void'(send_plain(8 * 1 + 1, PASID_A, EXP_ACCEPT));
    wait_taken_all();
    cycles(80);
    for (int k = 0; k < 8; k++) void'(send_plain(8 * 1 + 0, PASID_A, (k < 5) ? EXP_ACCEPT : EXP_RETRY));
    repeat (3) void'(send_plain(8 * 1 + 3, PASID_A, EXP_RETRY));
    wait_taken_all();
    cycles(5);
    reg_check(slice_reg(1, 'h20), 32'd5, "WQ_OCC[0] of slice 1");
    drain();
    reg_check(slice_reg(1, 'h20), 32'd0, "WQ_OCC[0] of slice 1");

    // 128 slots held in one slice with the engines stalled
    enable_queues(16, 23, 128);
    set_engines(READY_NEVER, READY_NEVER);
    for (int k = 0; k < 200; k++) ids.push_back(send_plain(16 + k % 8, PASID_B));
    wait_taken_all();
    cycles(5);
    first_retry = -1;
    foreach (ids[i]) begin
      if (model.writes[ids[i]].outcome == 2 && first_retry < 0) first_retry = i;
      if (first_retry >= 0 && model.writes[ids[i]].outcome == 1)
        fail($sformatf("write %0d to slice 2 accepted after write %0d found 128 slots held", i, first_retry));
    end
    if (first_retry < 128) fail($sformatf("slice 2 retried its write %0d with fewer than 128 accepted", first_retry));
    $display("slice 2 accepted %0d writes before its first retry", first_retry);
    reg_check(slice_reg(2, 'h40), 32'd128, "STORE_USED of slice 2 when full");
    total = 0;
    for (int q = 0; q < 8; q++) begin
      reg_read(slice_reg(2, 'h20 + 4 * q), data);
      total += data[7:0];
    end
    if (total != 128) fail($sformatf("WQ_OCC of slice 2 adds up to %0d with 128 slots held", total));

    // let one descriptor go, then 127 and 128 again
    u_eng0.credits = 1;
    u_eng0.mode = READY_COUNT;
    cycles(60);
    reg_check(slice_reg(2, 'h40), 32'd127, "STORE_USED of slice 2 after one dispatch");
    void'(send_plain(16 + 5, PASID_B, EXP_ACCEPT));
    void'(send_plain(16 + 6, PASID_B, EXP_RETRY));
    wait_taken_all();
    cycles(5);
    reg_check(slice_reg(2, 'h40), 32'd128, "STORE_USED of slice 2 refilled");

    // release with a write every cycle while the store stays nearly full
    set_engines(READY_ALWAYS, READY_ALWAYS);
    for (int k = 0; k < 500; k++) void'(send_plain(16 + (3 * k) % 8, (k % 2) ? PASID_A : PASID_B));
    wait_taken_all();
    drain();
    reg_check(slice_reg(2, 'h40), 32'd0, "STORE_USED of slice 2 after drain");

    // a disabled queue holding descriptors still dispatches them
    enable_queues(8 * 4 + 2, 8 * 4 + 2, 64);
    set_engines(READY_NEVER, READY_NEVER);
    repeat (20) void'(send_plain(8 * 4 + 2, PASID_C, EXP_ACCEPT));
    wait_taken_all();
    cycles(20);
    post_queue(8 * 4 + 2, 1'b0, 64);
    ring_sync();
    repeat (4) void'(send_plain(8 * 4 + 2, PASID_C, EXP_RETRY));
    wait_taken_all();
    reg_check(slice_reg(4, 8), 32'h0000_4000, "WQ_CFG[2] of slice 4");
    drain();

    // per-queue order under random engine readiness and small limits
    enable_queues(40, 55, 6);
    set_engines(READY_RANDOM, READY_RANDOM, 40);
    for (int k = 0; k < 900; k++) begin
      logic [19:0] pasid;
      case (k % 3)
        0: pasid = PASID_A;
        1: pasid = PASID_B;
        default: pasid = PASID_C;
      endcase
      void'(send_plain(40 + $urandom_range(15), pasid));
    end
    wait_taken_all();
    drain();
    for (int q = 0; q < 8; q++) reg_check(slice_reg(5, 'h20 + 4 * q), 32'd0, "WQ_OCC of slice 5 after drain");
    reg_check(slice_reg(5, 'h40), 32'd0, "STORE_USED of slice 5 after drain");

    // Every queue of every slice takes three writes two cycles apart in an
    // idle slice, so that its second entry is linked in the cycle in which
    // its first and only entry is read. Random traffic in the slice before
    // each round leaves other successors in the slots that these reuse.
    for (int s = 0; s < 8; s++)
      for (int q = 0; q < 8; q++) post_queue(8 * s + q, 1'b1, 16);
    ring_sync();
    for (int s = 0; s < 8; s++)
      for (int round = 0; round < 3; round++) begin
        set_engines(READY_RANDOM, READY_RANDOM, 30);
        for (int k = 0; k < 40; k++) void'(send_plain(8 * s + $urandom_range(7), PASID_B));
        wait_taken_all();
        drain();
        for (int q = 0; q < 8; q++) begin
          for (int k = 0; k < 3; k++) begin
            void'(send_plain(8 * s + q, (k % 2) ? PASID_A : PASID_C, EXP_ACCEPT));
            if (k < 2) void'(send_plain(8 * ((s + 1) % 8) + q, PASID_B));
          end
          wait_taken_all();
          cycles(20);
        end
      end
    drain();
  endtask

  // BATCH
  task automatic test_batch();
    int id;
    int first;
    logic [47:0] addr;
    longint unsigned line;
    watchdog_cycles = 40000;
    load_processes();
    enable_queues(0, 39, 16);

    // two batches in one slice, and plain descriptors beside them
    void'(send_batch(1, PASID_A, 20, EXP_ACCEPT));
    void'(send_batch(2, PASID_B, 20, EXP_ACCEPT));
    repeat (10) void'(send_plain(3, PASID_C, EXP_ACCEPT));
    void'(send_batch(4, PASID_C, 5, EXP_ACCEPT));
    drain();

    // an engine stall in mid-batch sends lines to staging
    id = send_batch(8 + 1, PASID_A, 64, EXP_ACCEPT);
    wait_answer(id);
    while (model.writes[id].batch.dispatched < 10) @(posedge core_clk);
    set_engines(READY_NEVER, READY_NEVER);
    cycles(300);
    set_engines(READY_RANDOM, READY_RANDOM, 50);
    cycles(200);
    drain();

    // fetched lines with a batch opcode are dispatched like any other
    addr = place_array(4);
    line = longint'(addr[47:6]);
    memory[line + 1][7:0] = OP_BATCH;
    void'(send_batch(8 + 2, PASID_C, 4, EXP_ACCEPT, addr));
    drain();

    // counts 0 and 65
    void'(send_batch(8 * 2 + 1, PASID_A, 0, EXP_ACCEPT));
    void'(send_batch(8 * 2 + 1, PASID_A, 65, EXP_ACCEPT));
    void'(send_batch(8 * 2 + 1, PASID_A, 127, EXP_ACCEPT));
    drain();
    reg_check(slice_reg(2, 'h44), 32'h8, "ERR_STATUS of slice 2");
    reg_check(slice_reg(2, 'h48), model.err_info[2], "ERR_INFO of slice 2");

    // a batch whose process ID misses
    void'(send_batch(8 * 4 + 1, PASID_UNKNOWN, 8, EXP_ACCEPT));
    drain();
    reg_check(slice_reg(4, 'h44), 32'h2, "ERR_STATUS of slice 4");
    reg_check(slice_reg(4, 'h48), model.err_info[4], "ERR_INFO of slice 4");

    // read beats with SLVERR and DECERR
    addr = place_array(10);
    line = longint'(addr[47:6]);
    memory_resp[line + 3] = 2'b10;
    memory_resp[line + 7] = 2'b11;
    void'(send_batch(8 * 3 + 1, PASID_B, 10, EXP_ACCEPT, addr));
    drain();
    reg_check(16'h000C, 32'h1, "AXI_ERR");
    reg_check(slice_reg(3, 'h44), 32'h4, "ERR_STATUS of slice 3");
    reg_check(slice_reg(3, 'h48), model.err_info[3], "ERR_INFO of slice 3");
    reg_write(16'h000C, 32'h1);
    reg_write(slice_reg(3, 'h44), 32'hf);
    reg_check(16'h000C, 32'h0, "AXI_ERR after clearing");
    reg_check(slice_reg(3, 'h44), 32'h0, "ERR_STATUS of slice 3 after clearing");

    // every slice holds a whole batch of 64 lines while the engines stall
    for (int s = 0; s < 8; s++) post_queue(8 * s + 6, 1'b1, 16);
    ring_sync();
    begin
      int ids[8];
      longint start;
      bit all_back;
      set_engines(READY_NEVER, READY_NEVER);
      for (int s = 0; s < 8; s++) ids[s] = send_batch(8 * s + 6, (s % 2) ? PASID_A : PASID_C, 64, EXP_ACCEPT);
      wait_taken_all();
      start = cycle;
      do begin
        @(posedge core_clk);
        all_back = 1;
        foreach (ids[s])
          if (model.writes[ids[s]].batch.returned < 64) all_back = 0;
      end while (!all_back && cycle - start < 4000);
      if (!all_back) fail("staging case not reached: the lines of eight stalled batches did not all return");
      foreach (ids[s])
        if (model.writes[ids[s]].batch.dispatched != 0)
          fail($sformatf("slice %0d dispatched a line while both engines stalled", s));
      cycles(100);
      set_engines(READY_RANDOM, READY_RANDOM, 60);
      drain();
    end

    // Every slice asks for two bursts at once, the first eight lines up to a
    // 4 KB boundary and then 32 more, while the read address channel waits.
    // Round-robin grants each slice once in every eight bursts.
    begin
      logic [47:0] arrays[8];
      int first;
      bit granted[8];
      for (int s = 0; s < 8; s++) arrays[s] = place_array(40, 56);
      set_engines(READY_ALWAYS, READY_ALWAYS);
      u_rd.arready_percent = 0;
      cycles(2);
      first = u_rd.ar_order.size();
      for (int s = 0; s < 8; s++) void'(send_batch(8 * s + 6, PASID_B, 40, EXP_ACCEPT, arrays[s]));
      wait_taken_all();
      cycles(60);
      u_rd.arready_percent = 5;
      drain();
      u_rd.arready_percent = 100;
      if (u_rd.ar_order.size() - first != 16)
        fail($sformatf("eight batches of 40 lines across a 4 KB boundary took %0d read bursts, not 16", u_rd.ar_order.size() - first));
      for (int i = 0; i < 16 && first + i < u_rd.ar_order.size(); i++) begin
        if (i % 8 == 0) granted = '{default: 0};
        if (granted[u_rd.ar_order[first + i]])
          fail($sformatf("read burst %0d went to slice %0d a second time while other slices waited", i, u_rd.ar_order[first + i]));
        granted[u_rd.ar_order[first + i]] = 1;
      end
    end

    // arrays across a 4 KB boundary
    addr = place_array(40, 64 - 5);
    void'(send_batch(8 * 3 + 2, PASID_A, 40, EXP_ACCEPT, addr));
    addr = place_array(64, 1);
    void'(send_batch(8 * 3 + 3, PASID_C, 64, EXP_ACCEPT, addr));
    set_engines(READY_RANDOM, READY_RANDOM, 60);
    cycles(300);
    drain();

    // batches everywhere under random readiness
    set_engines(READY_RANDOM, READY_RANDOM, 70);
    for (int k = 0; k < 40; k++) begin
      void'(send_batch(8 * (k % 5) + 5 + (k / 5) % 3, (k % 2) ? PASID_A : PASID_C, 1 + $urandom_range(63)));
      repeat (3) void'(send_plain(8 * (k % 5) + 4, PASID_B));
    end
    wait_taken_all();
    drain();

    // order of a queue around a batch
    set_engines(READY_RANDOM, READY_RANDOM, 50);
    for (int k = 0; k < 6; k++) begin
      void'(send_plain(8 * 4 + 6, PASID_A, EXP_ACCEPT));
      void'(send_batch(8 * 4 + 6, PASID_A, 6, EXP_ACCEPT));
    end
    void'(send_plain(8 * 4 + 6, PASID_A, EXP_ACCEPT));
    drain();
  endtask

  // COMPLETION
  task automatic test_completion();
    int a;
    int b;
    int retry_count;
    batch_c first;
    batch_c second;
    watchdog_cycles = 40000;
    load_processes();
    enable_queues(0, 63, 16);

    // in-order release across slices: A accepted first, B finishes first
    u_rd.slice_latency[0] = 400;
    a = send_batch(8 * 0 + 1, PASID_A, 32, EXP_ACCEPT);
    b = send_batch(8 * 1 + 1, PASID_A, 4, EXP_ACCEPT);
    drain();
    first = model.writes[a].batch;
    second = model.writes[b].batch;
    if (!(second.last_dispatch < first.first_dispatch))
      fail("in-order release case not reached: batch B did not finish before batch A started");
    u_rd.slice_latency[0] = -1;

    // A to a full queue is retried, B to another slice accepted a cycle later
    post_queue(8 * 2 + 0, 1'b1, 64);
    post_queue(8 * 2 + 1, 1'b1, 1);
    ring_sync();
    set_engines(READY_NEVER, READY_NEVER);
    repeat (30) void'(send_plain(8 * 2 + 0, PASID_A, EXP_ACCEPT));
    void'(send_plain(8 * 2 + 1, PASID_A, EXP_ACCEPT));
    wait_taken_all();
    cycles(60);
    void'(send_batch(8 * 2 + 1, PASID_A, 8, EXP_RETRY));
    void'(send_batch(8 * 3 + 1, PASID_B, 8, EXP_ACCEPT));
    void'(send_batch(8 * 3 + 2, PASID_C, 4, EXP_ACCEPT));
    void'(send_batch(8 * 4 + 1, PASID_A, 4, EXP_ACCEPT));
    wait_taken_all();
    cycles(10);
    drain();

    // retry storm on a full queue with a long batch elsewhere
    post_queue(8 * 6 + 1, 1'b1, 0);
    ring_sync();
    u_rd.slice_latency[5] = 300;
    void'(send_batch(8 * 5 + 1, PASID_A, 64, EXP_ACCEPT));
    repeat (200) void'(send_batch(8 * 6 + 1, PASID_B, 4, EXP_RETRY));
    void'(send_batch(8 * 6 + 2, PASID_B, 4, EXP_ACCEPT));
    void'(send_batch(8 * 7 + 2, PASID_C, 4, EXP_ACCEPT));
    drain();
    u_rd.slice_latency[5] = -1;

    // a queue disabled while it holds a batch
    set_engines(READY_NEVER, READY_NEVER);
    post_queue(8 * 7 + 0, 1'b1, 64);
    ring_sync();
    repeat (30) void'(send_plain(8 * 7 + 0, PASID_A, EXP_ACCEPT));
    void'(send_batch(8 * 7 + 3, PASID_B, 8, EXP_ACCEPT));
    wait_taken_all();
    cycles(20);
    post_queue(8 * 7 + 3, 1'b0, 16);
    ring_sync();
    void'(send_batch(8 * 7 + 3, PASID_B, 8, EXP_RETRY));
    void'(send_batch(8 * 6 + 3, PASID_A, 4, EXP_ACCEPT));
    wait_taken_all();
    drain();

    // up to sixteen batches with an unloaded process ID while other slices finish
    // batches, all within the completion tags
    for (int s = 1; s < 4; s++) void'(send_batch(8 * s + 3, PASID_A, 16, EXP_ACCEPT));
    repeat ((NUM_BATCHES - 6 < 16) ? NUM_BATCHES - 6 : 16) void'(send_batch(8 * 0 + 3, PASID_UNKNOWN, 8, EXP_ACCEPT));
    for (int s = 1; s < 4; s++) void'(send_batch(8 * s + 4, PASID_C, 8, EXP_ACCEPT));
    drain();
    reg_check(slice_reg(0, 'h44), 32'h2, "ERR_STATUS of slice 0");

    // no completion tag free
    u_rd.slice_latency[1] = 1500;
    void'(send_batch(8 * 1 + 5, PASID_A, 8, EXP_ACCEPT));
    for (int k = 0; k < NUM_BATCHES - 1; k++)
      void'(send_batch(8 * 0 + 4 + k / 16, PASID_UNKNOWN, 4, EXP_ACCEPT));
    wait_taken_all();
    cycles(40);
    reg_check(16'h0008, 32'd0, "CMPL_FREE with every tag held");
    void'(send_batch(8 * 2 + 4, PASID_B, 4, EXP_RETRY));
    void'(send_plain(8 * 2 + 4, PASID_B, EXP_ACCEPT));
    wait_taken_all();
    drain(6000);
    reg_check(16'h0008, 32'(NUM_BATCHES), "CMPL_FREE when idle");
    u_rd.slice_latency[1] = -1;

    // write responses with errors
    u_wr.error_next = 2;
    void'(send_batch(8 * 5 + 5, PASID_A, 2, EXP_ACCEPT));
    void'(send_batch(8 * 6 + 5, PASID_B, 2, EXP_ACCEPT));
    drain();
    reg_check(16'h000C, 32'h2, "AXI_ERR after write errors");
    reg_write(16'h000C, 32'h2);
    reg_check(16'h000C, 32'h0, "AXI_ERR after clearing");
  endtask

  // DISPATCH
  task automatic test_dispatch();
    longint port1_before;
    longint port0_before;
    watchdog_cycles = 40000;
    load_processes();
    enable_queues(0, 63, 32);

    // engine ready toggling every cycle
    set_engines(READY_TOGGLE, READY_TOGGLE);
    cycles(1);
    u_eng1.mode = READY_ALWAYS;
    cycles(1);
    u_eng1.mode = READY_TOGGLE;
    for (int k = 0; k < 1200; k++) begin
      if (k % 20 == 19) void'(send_batch(8 * (k % 8) + 7, PASID_A, 8));
      else void'(send_plain(8 * (k % 8) + (k / 8) % 7, (k % 2) ? PASID_B : PASID_C));
    end
    wait_taken_all();
    cycles(200);
    drain();

    // one engine stalled for a long time
    set_engines(READY_ALWAYS, READY_NEVER);
    for (int k = 0; k < 1500; k++) void'(send_plain(8 * (k % 8) + (k / 8) % 8, PASID_A));
    cycles(100);
    port0_before = u_eng0.transfers;
    port1_before = u_eng1.transfers;
    wait_taken_all();
    cycles(300);
    if (u_eng1.transfers != port1_before) fail("a stalled engine port took descriptors");
    if (u_eng0.transfers - port0_before < 500) fail($sformatf("port 0 moved only %0d descriptors while port 1 stalled",
                                                              u_eng0.transfers - port0_before));
    drain();

    // one queue's order across both ports
    set_engines(READY_RANDOM, READY_RANDOM, 50);
    for (int k = 0; k < 1000; k++) void'(send_plain((k % 3 == 0) ? 5 : 8 * 5 + 2, (k % 2) ? PASID_A : PASID_C));
    wait_taken_all();
    drain();

    // One port stalls and lets its descriptors go one or two at a time while
    // the other is always ready. Each slice sends bursts of three to six to one
    // queue, and one more after every two that leave.
    for (int stalled = 0; stalled < 2; stalled++) begin
      set_engines(READY_ALWAYS, READY_ALWAYS);
      port_credits(stalled, 0);
      for (int s = 0; s < 8; s++)
        for (int burst = 3; burst <= 6; burst++) begin
          repeat (burst) void'(send_plain(8 * s + 3, PASID_C, EXP_ACCEPT));
          wait_taken_all();
          cycles(20);
          repeat (2) begin
            repeat (2) begin
              port_credits(stalled, 1);
              cycles(10);
            end
            void'(send_plain(8 * s + 3, PASID_C, EXP_ACCEPT));
            wait_taken_all();
            cycles(20);
          end
          port_credits(stalled, 16);
          cycles(40);
          port_credits(stalled, 0);
        end
      drain();
    end
  endtask

  // BATCH ORDER
  // A plain descriptor D waits in slice 4's output queue behind stalled
  // engines while the lines of the batch B accepted right after it return,
  // the first ones into the staging buffer. Once the engines take again, the
  // model's queue order check fails any line of B that leaves before D.
  task automatic test_batch_order();
    int plain;
    int batch;
    int waiting;
    batch_c b;
    longint start;
    watchdog_cycles = 8000;
    load_processes();
    enable_queues(0, 63, 128);

    // both engine paths full of other slices' descriptors
    set_engines(READY_NEVER, READY_NEVER);
    for (int k = 0; k < 24; k++) begin
      int s;
      s = (k % 7 < 4) ? k % 7 : k % 7 + 1;
      void'(send_plain(8 * s + k / 7, (k % 2) ? PASID_A : PASID_C, EXP_ACCEPT));
    end
    wait_taken_all();
    cycles(60);

    // D, then B in the next cycle, to queue 36
    u_rd.latency = 4;
    u_rd.gap_percent = 0;
    plain = send_plain(8 * 4 + 4, PASID_B, EXP_ACCEPT);
    batch = send_batch(8 * 4 + 4, PASID_B, 64, EXP_ACCEPT);
    wait_answer(batch);
    if (model.writes[batch].take_cycle != model.writes[plain].take_cycle + 1)
      fail($sformatf("order case not reached: the batch was taken %0d cycles after the plain write",
                     model.writes[batch].take_cycle - model.writes[plain].take_cycle));
    b = model.writes[batch].batch;

    // release once eight lines of B are back
    start = cycle;
    while (b.returned < 8 && cycle - start < 400) @(posedge core_clk);
    waiting = model.order[8 * 4 + 4].size();
    if (b.returned < 8 || b.dispatched != 0 || waiting != 2)
      fail($sformatf("order case not reached: %0d lines of the batch returned and %0d dispatched, queue 36 holds %0d elements",
                     b.returned, b.dispatched, waiting));
    set_engines(READY_ALWAYS, READY_ALWAYS);
    drain();
    u_rd.latency = 6;
  endtask

  // BEAT PATH
  // One slice keeps descriptors in its output queue for a stalled port, on
  // which its earlier descriptors wait, so it keeps that lane. Another slice
  // meanwhile expands a batch of 64 whose read port answers one beat a cycle,
  // and its lines must leave the open port as fast as the beats arrive. A beat
  // taken in cycle m is on the slice's pins in m + 3 (west cap register and two
  // broadcast stages), its grant in m + 4 loads the output register, the lane
  // writes the engine queue at the end of m + 5, and the port register offers
  // the line in m + 7. A line that went to the staging buffer instead drains
  // only after the burst.
  localparam int BEAT_TO_PORT = 7;
  localparam int BEAT_SLACK = 3;

  task automatic test_beat_path();
    watchdog_cycles = 8000;
    load_processes();
    for (int s = 0; s < 8; s++) begin
      post_queue(8 * s, 1'b1, 16);
      post_queue(8 * s + 1, 1'b1, 16);
    end
    ring_sync();
    u_rd.gap_percent = 0;

    // every slice held once, with the slice five above it streaming
    for (int held = 0; held < 8; held++) begin
      int stream;
      int blocked_port;
      int open_port;
      int checked;
      longint beats[$];
      longint start;
      stream = (held + 5) % 8;
      blocked_port = held % 2;
      open_port = 1 - blocked_port;

      // the held slice fills the lane of its stalled port
      if (blocked_port == 0) set_engines(READY_NEVER, READY_ALWAYS);
      else set_engines(READY_ALWAYS, READY_NEVER);
      repeat (10) void'(send_plain(8 * held, PASID_B, EXP_ACCEPT));
      wait_taken_all();
      cycles(40);
      if (!(blocked_port ? eng1_valid && eng1_wq == 6'(8 * held) : eng0_valid && eng0_wq == 6'(8 * held))
          || model.order[8 * held].size() != 10)
        fail($sformatf("beat path case not reached: slice %0d does not wait on stalled port %0d with all ten descriptors",
                       held, blocked_port));

      // batch on the open port, each line timed from its beat
      void'(send_batch(8 * stream + 1, PASID_A, 64, EXP_ACCEPT));
      checked = 0;
      start = cycle;
      while (checked < 64 && cycle - start < 1000) begin
        @(posedge core_clk);
        if (rd_axi_rvalid && rd_axi_rready && rd_axi_rid == 4'(stream)) beats.push_back(cycle);
        if (open_port ? eng1_valid && eng1_ready && eng1_wq == 6'(8 * stream + 1)
                      : eng0_valid && eng0_ready && eng0_wq == 6'(8 * stream + 1)) begin
          longint beat_cycle;
          if (beats.size() == 0) begin
            fail($sformatf("cycle %0d: line %0d of slice %0d's batch left port %0d before its read beat", cycle, checked,
                           stream, open_port));
            break;
          end
          beat_cycle = beats.pop_front();
          if (cycle - beat_cycle > BEAT_TO_PORT + BEAT_SLACK) begin
            fail($sformatf("cycle %0d: line %0d of slice %0d's batch left port %0d %0d cycles after its read beat, beyond the %0d of the straight path with %0d of slack, while slice %0d held descriptors for stalled port %0d",
                           cycle, checked, stream, open_port, cycle - beat_cycle, BEAT_TO_PORT, BEAT_SLACK, held,
                           blocked_port));
            break;
          end
          checked++;
        end
      end
      if (checked < 64 && errors == 0)
        fail($sformatf("beat path case not reached: %0d of the 64 lines of slice %0d left port %0d", checked, stream, open_port));
      drain();
    end
  endtask

  // RING
  task automatic test_ring();
    logic [31:0] data;
    longint holes_start;
    longint accesses_start;
    watchdog_cycles = 40000;
    holes_start = ready_holes;
    accesses_start = u_ring.table_accesses;
    load_processes();
    enable_queues(0, 63, 64);

    // process-ID table load with ring writes back to back while traffic flows
    set_engines(READY_RANDOM, READY_RANDOM, 80);
    for (int k = 0; k < 1500; k++) void'(send_plain(8 * (k % 8) + (k / 8) % 8, PASID_A));
    cycles(50);
    for (int i = 0; i < 64; i++)
      if (i != PASID_A[5:0])
        post_write(slice_reg(3, 'h400 + 4 * i), pid_value(i % 3 != 0, i % 2, 20'(i * 977 + 64 * i), 12'(i * 37)));
    ring_sync();
    for (int i = 0; i < 64; i++) reg_check(slice_reg(3, 'h400 + 4 * i), {4'd0, model.pid[3][i]}, $sformatf("PID[%0d] of slice 3", i));
    drain();

    // a ring in which every slot holds a request to the stop
    u_ring.length = 5;
    for (int k = 0; k < 40; k++) posted.push_back(u_ring.post(1'b0, (k % 2) ? 16'h0000 : 16'h0010, 32'd0));
    begin
      swq_ref_pkg::ring_request_c requests[$];
      requests = posted;
      ring_sync();
      foreach (requests[i]) begin
        logic [31:0] expected;
        expected = (requests[i].addr == 16'h0000) ? TOP_ID : 32'(NUM_BATCHES);
        if (requests[i].rdata !== expected)
          fail($sformatf("read %0d of %h in a full ring returned %h, expected %h", i, requests[i].addr, requests[i].rdata, expected));
      end
    end
    if (u_ring.full_cycles < 5) fail($sformatf("the ring was full of requests to the stop in only %0d cycles", u_ring.full_cycles));
    $display("ring full of requests to the stop for %0d ring cycles", u_ring.full_cycles);

    // packets for another node pass the stop unchanged
    for (int k = 0; k < 6; k++) begin
      posted.push_back(u_ring.post(1'b1, 16'h0120 + 16'(4 * k), 32'(k), 6'd50));
      posted.push_back(u_ring.post(1'b0, 16'h0000, 32'd0));
    end
    ring_sync();
    if (u_ring.passed_by != 6) fail($sformatf("%0d of 6 packets for another node came round", u_ring.passed_by));
    u_ring.length = 3;

    // addresses with no register
    reg_read(16'h0014, data, 2'd2);
    if (data !== 32'd0) fail($sformatf("DECERR read returned %h", data));
    reg_read(16'h0100, data, 2'd2);
    reg_read(slice_reg(0, 'h200), data, 2'd2);
    if (data !== 32'd0) fail($sformatf("DECERR read returned %h", data));
    reg_write(slice_reg(1, 'h300), 32'h1, 2'd2);
    reg_write(16'h0020, 32'h1, 2'd2);

    // plain descriptors whose process ID misses are discarded
    void'(send_plain(8 * 5 + 0, PASID_UNKNOWN, EXP_ACCEPT));
    void'(send_plain(8 * 5 + 0, PASID_A, EXP_ACCEPT));
    void'(send_plain(8 * 5 + 0, PASID_ALIAS, EXP_ACCEPT));
    void'(send_plain(8 * 5 + 0, PASID_C, EXP_ACCEPT));
    drain();
    reg_check(slice_reg(5, 'h44), 32'h1, "ERR_STATUS of slice 5");
    reg_check(slice_reg(5, 'h48), model.err_info[5], "ERR_INFO of slice 5");
    reg_write(slice_reg(5, 'h44), 32'h1);
    reg_check(slice_reg(5, 'h44), 32'h0, "ERR_STATUS of slice 5 after clearing");

    // read-back
    reg_check(16'h0000, TOP_ID, "ID");
    reg_check(16'h0008, 32'(NUM_BATCHES), "CMPL_FREE");
    reg_check(16'h0010, 32'(NUM_BATCHES), "NUM_BATCHES");
    reg_check(16'h000C, 32'h0, "AXI_ERR");
    reg_check(16'h0004, 32'h1, "STATUS");
    reg_write(16'h0000, 32'hffff_ffff);
    reg_check(16'h0000, TOP_ID, "ID after a write");
    reg_write(slice_reg(6, 4 * 3), 32'hffff_ffff);
    reg_check(slice_reg(6, 4 * 3), 32'h0000_ff01, "WQ_CFG[3] of slice 6 with every bit written");
    reg_write(slice_reg(6, 4 * 3), 32'h0000_c801);
    reg_check(slice_reg(6, 4 * 3), 32'h0000_c801, "WQ_CFG[3] of slice 6 with limit 200");
    reg_write(slice_reg(7, 'h400 + 4 * 20), 32'hffff_ffff);
    reg_check(slice_reg(7, 'h400 + 4 * 20), 32'h0fff_ffff, "PID[20] of slice 7 with every bit written");
    reg_check(slice_reg(2, 'h400 + 4 * PASID_A[5:0]), pid_value(1'b1, 1'b1, PASID_A, 12'habc), "PID[5] of slice 2");
    for (int q = 0; q < 8; q++) reg_check(slice_reg(6, 'h20 + 4 * q), 32'd0, "WQ_OCC of slice 6");
    reg_check(slice_reg(6, 'h40), 32'd0, "STORE_USED of slice 6");
    reg_check(slice_reg(6, 'h44), 32'd0, "ERR_STATUS of slice 6");

    if (ready_holes - holes_start != u_ring.table_accesses - accesses_start)
      fail($sformatf("ing_ready was low for %0d cycles around %0d process-ID table accesses",
                     ready_holes - holes_start, u_ring.table_accesses - accesses_start));

    // a limit above 128 acts as 128, where the slice's 128 slots bind as well
    set_engines(READY_NEVER, READY_NEVER);
    for (int k = 0; k < 160; k++) void'(send_plain(8 * 6 + 3, PASID_B));
    wait_taken_all();
    cycles(60);
    reg_check(slice_reg(6, 'h20 + 4 * 3), 32'd128, "WQ_OCC[3] of slice 6 with limit 200 and the slice full");
    reg_check(slice_reg(6, 'h40), 32'd128, "STORE_USED of slice 6 when full");
    drain();
  endtask

  // CORE RESET
  task automatic test_core_reset();
    longint start;
    int slverr_seen;
    logic [1:0] status;
    logic [31:0] data;
    swq_ref_pkg::ring_request_c during;
    swq_ref_pkg::ring_request_c write_during;
    swq_ref_pkg::ring_request_c after;
    watchdog_cycles = 30000;
    load_processes();
    enable_queues(0, 63, 32);

    // traffic with a read burst outstanding and a record between AW and W
    u_rd.latency = 60;
    u_wr.wready_percent = 0;
    set_engines(READY_RANDOM, READY_RANDOM, 70);
    for (int k = 0; k < 800; k++) begin
      if (k % 6 == 5) void'(send_batch(8 * (k % 8) + 7, PASID_A, 4));
      else void'(send_plain(8 * (k % 8) + (k / 8) % 7, PASID_B));
    end
    start = cycle;
    while (!(u_rd.bursts.size() != 0 && u_wr.addresses.size() > u_wr.data.size() && ing_valid && ing_ready)
           && cycle - start < 4000)
      @(posedge core_clk);
    if (cycle - start >= 4000) fail("core reset case not reached: no read burst outstanding with a record between AW and W");
    $display("core reset at cycle %0d with %0d read bursts outstanding and %0d AW without W", cycle,
             u_rd.bursts.size(), u_wr.addresses.size() - u_wr.data.size());

    @(negedge core_clk);
    core_rst_n = 1'b0;
    cycles(20);
    during = u_ring.post(1'b0, 16'h0000, 32'd0);
    write_during = u_ring.post(1'b1, slice_reg(1, 4), 32'h0000_0401);
    u_ring.wait_done(during);
    u_ring.wait_done(write_during);
    if (during.status !== 2'd1) fail($sformatf("ring read during a core reset answered status %0d, expected SLVERR", during.status));
    if (write_during.status !== 2'd1) fail($sformatf("ring write during a core reset answered status %0d, expected SLVERR", write_during.status));
    while (u_mesh.offer.size() > 16) void'(u_mesh.offer.pop_back());
    cycles(30);

    // release, with a ring access and a write in the first cycle after
    u_wr.wready_percent = 100;
    u_rd.latency = 8;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    after = u_ring.post(1'b0, 16'h0000, 32'd0);
    start = cycle;
    wait_ready(12);
    $display("ing_ready rose %0d cycles after the core reset ended", cycle - start);
    u_ring.wait_done(after);
    check_after_reset(after, "the first ring read after the reset");
    if (after.status == 2'd0 && after.rdata !== TOP_ID) fail($sformatf("first ring read after the reset returned %h", after.rdata));
    if (after.status > 2'd1) fail($sformatf("first ring read after the reset answered status %0d", after.status));
    ring_settle();
    wait_taken_all();
    reg_check(slice_reg(1, 4), 32'd0, "WQ_CFG[1] of slice 1 after a write during reset");
    reg_check(16'h0008, 32'(NUM_BATCHES), "CMPL_FREE after reset");
    reg_read(slice_reg(1, 'h400 + 4 * PASID_A[5:0]), data);
    if (data[27] !== 1'b0) fail($sformatf("PID[5] of slice 1 reads %h after a core reset, still valid", data));

    // the engine works again once programmed
    load_processes();
    enable_queues(0, 63, 32);
    set_engines(READY_RANDOM, READY_RANDOM, 70);
    for (int k = 0; k < 400; k++) begin
      if (k % 8 == 7) void'(send_batch(8 * (k % 8) + 7, PASID_C, 6));
      else void'(send_plain(8 * (k % 8) + (k / 8) % 7, PASID_A));
    end
    wait_taken_all();
    drain();
  endtask

  // RING RESET
  task automatic test_ring_reset();
    swq_ref_pkg::ring_request_c lost;
    swq_ref_pkg::ring_request_c first;
    longint transfers_before;
    watchdog_cycles = 30000;
    load_processes();
    enable_queues(0, 63, 32);
    set_engines(READY_RANDOM, READY_RANDOM, 80);
    for (int k = 0; k < 2000; k++) void'(send_plain(8 * (k % 8) + (k / 8) % 4, PASID_A));
    cycles(100);

    // reset the ring with a request taken by the stop
    lost = u_ring.post(1'b1, slice_reg(2, 4 * 5), 32'h0000_0901);
    while (!lost.sent) @(posedge ring_clk);
    ring_cycles(3);
    transfers_before = u_eng0.transfers + u_eng1.transfers;
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_cycles(12);
    first = u_ring.post(1'b0, slice_reg(2, 4 * 5), 32'd0);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    u_ring.wait_done(first);
    if (u_eng0.transfers + u_eng1.transfers == transfers_before) fail("dispatch stopped during a ring reset");
    if (first.status !== 2'd0) fail($sformatf("first ring access after a ring reset answered status %0d", first.status));
    if (lost.done && !lost.lost && lost.status == 2'd0) begin
      if (first.rdata !== 32'h0000_0901) fail($sformatf("WQ_CFG reads %h after an answered write of 901", first.rdata));
    end else if (first.rdata !== 32'h0000_0901 && first.rdata !== 32'd0) begin
      fail($sformatf("WQ_CFG reads %h after a write lost in a ring reset, expected 0 or 901", first.rdata));
    end
    model.cfg_resolve(slice_reg(2, 4 * 5), first.rdata);
    reg_check(16'h0000, TOP_ID, "ID after a ring reset");
    wait_taken_all();
    drain();
  endtask

  // TAP
  task automatic test_tap();
    logic [3:0] captured;
    logic [511:0] data;
    logic [511:0] pattern;
    logic [399:0] result;
    int slverr_seen;
    watchdog_cycles = 40000;

    // IDCODE after reset, and the captured instruction
    u_tap.dr_scan(32, '0, data);
    if (data[31:0] !== IDCODE) fail($sformatf("IDCODE after reset reads %h", data[31:0]));
    u_tap.ir_scan(4'b1111, captured);
    if (captured !== 4'b0001) fail($sformatf("instruction register captured %b", captured));

    // BYPASS, and an unused code
    for (int i = 0; i < 16; i++) pattern[32 * i +: 32] = $urandom();
    u_tap.dr_scan(40, pattern, data);
    if (data[0] !== 1'b0 || data[39:1] !== pattern[38:0]) fail($sformatf("BYPASS shifted %h for %h", data[39:0], pattern[39:0]));
    u_tap.ir_scan(4'b0101, captured);
    u_tap.dr_scan(20, pattern, data);
    if (data[0] !== 1'b0 || data[19:1] !== pattern[18:0]) fail($sformatf("code 0101 shifted %h for %h", data[19:0], pattern[19:0]));
    u_tap.ir_scan(4'b0001, captured);
    u_tap.dr_scan(32, pattern, data);
    if (data[31:0] !== IDCODE) fail($sformatf("IDCODE instruction reads %h", data[31:0]));
    u_tap.ir_scan(4'b1111, captured);
    u_tap.reset_by_tms();
    u_tap.dr_scan(32, '0, data);
    if (data[31:0] !== IDCODE) fail($sformatf("IDCODE after Test-Logic-Reset by TMS reads %h", data[31:0]));

    // scans that pause in Pause-IR and Pause-DR and resume through Exit2
    u_tap.ir_scan_paused(4'b1111, 2, captured);
    if (captured !== 4'b0001) fail($sformatf("instruction register captured %b in a scan through Pause-IR", captured));
    u_tap.dr_scan_paused(24, pattern, 9, data);
    if (data[0] !== 1'b0 || data[23:1] !== pattern[22:0])
      fail($sformatf("BYPASS loaded through Pause-IR shifted %h for %h", data[23:0], pattern[23:0]));
    u_tap.ir_scan_paused(4'b0001, 3, captured);
    u_tap.dr_scan_paused(32, pattern, 13, data);
    if (data[31:0] !== IDCODE) fail($sformatf("IDCODE loaded through Pause-IR reads %h through Pause-DR", data[31:0]));
    u_tap.ir_scan_paused(4'b0110, 4, captured);
    u_tap.dr_scan(20, pattern, data);
    if (data[0] !== 1'b0 || data[19:1] !== pattern[18:0])
      fail($sformatf("code 0110 loaded through Pause-IR shifted %h for %h", data[19:0], pattern[19:0]));
    u_tap.ir_scan(4'b0001, captured);

    // a TAP reset during a BIST run, and an access in the first cycle after it
    bist_start();
    u_tap.idle(20);
    @(negedge tap_tck);
    tap_trst_n = 1'b0;
    @(negedge tap_tck);
    @(negedge tap_tck);
    tap_trst_n = 1'b1;
    u_tap.clock(1'b0, 1'b0, captured[0]);
    u_tap.dr_scan(32, '0, data);
    if (data[31:0] !== IDCODE) fail($sformatf("IDCODE in the first access after a TAP reset reads %h", data[31:0]));
    bist_wait(slverr_seen);
    if (slverr_seen == 0) note("no slice register request fell inside the BIST run");
    bist_result(result);
    bist_check(result);
    reg_check(16'h0004, 32'h5, "STATUS after BIST");

    // A BIST run through the TAP alone, with the ring clock stopped while a
    // request is in its crossing and a core reset after that. Four ring
    // cycles after it is sent, the stop has handed the request to the core
    // and not yet seen the answer, so the request flag stays high through the
    // reset and the run. The run's result reads share the configuration bus
    // with ring accesses and must not wait for that flag. Once the clock runs
    // again, a ring reset frees the stop, and the request is answered or lost.
    begin
      ring_request_c frozen;
      longint start;
      frozen = u_ring.post(1'b0, slice_reg(1, 'h40), 32'd0);
      while (!frozen.sent) @(posedge ring_clk);
      ring_cycles(4);
      @(negedge ring_clk);
      ring_clock_on = 0;
      cycles(20);
      @(negedge core_clk);
      core_rst_n = 1'b0;
      cycles(12);
      @(negedge core_clk);
      core_rst_n = 1'b1;
      wait_ready(40);
      bist_start();
      start = cycle;
      while (ing_ready && cycle - start < 2000) @(posedge core_clk);
      while (!ing_ready && cycle - start < 8000) @(posedge core_clk);
      if (!ing_ready) fail("the BIST run did not end while the ring clock was stopped");
      bist_result(result);
      ring_clock_on = 1;
      ring_cycles(10);
      @(negedge ring_clk);
      ring_rst_n = 1'b0;
      ring_cycles(12);
      @(negedge ring_clk);
      ring_rst_n = 1'b1;
      ring_settle();
      if (!frozen.done) fail("the ring request caught in a stopped crossing was neither answered nor lost");
      bist_check(result);
    end
  endtask

  // MEMORY BIST
  task automatic test_mbist();
    logic [3:0] captured;
    logic [399:0] result;
    int expected[56];
    int slverr_seen;
    longint start;
    watchdog_cycles = 100000;
    load_processes();
    enable_queues(0, 63, 16);

    // MBIST_START under traffic
    set_engines(READY_RANDOM, READY_RANDOM, 70);
    u_rd.latency = 12;
    for (int k = 0; k < 3000; k++) begin
      if (k % 12 == 11) void'(send_batch(8 * (k % 8) + 7, PASID_A, 8));
      else void'(send_plain(8 * (k % 8) + (k / 8) % 7, PASID_B));
    end
    cycles(300);
    bist_start();
    start = cycle;
    while (ing_ready && cycle - start < 20000) @(posedge core_clk);
    $display("ing_ready fell %0d cycles after the TAP entered Run-Test/Idle with MBIST_START (%0d writes still to offer)",
             cycle - start, u_mesh.offer.size());
    if (cycle - start > 200) fail($sformatf("ingress still open %0d cycles after MBIST_START", cycle - start));
    bist_wait(slverr_seen);
    if (slverr_seen == 0) fail("no slice register request was answered SLVERR during the BIST run");
    if (bist_runs != 1) fail("ing_ready did not rise at the end of the BIST run");
    u_mesh.offer.delete();
    wait_taken_all();
    reg_check(slice_reg(0, 0), 32'd0, "WQ_CFG[0] of slice 0 after BIST");
    begin
      logic [31:0] data;
      reg_read(slice_reg(4, 'h400 + 4 * PASID_A[5:0]), data);
      if (data[27] !== 1'b0) fail($sformatf("PID[5] of slice 4 reads %h after BIST, still valid", data));
    end
    reg_check(16'h0004, 32'h5, "STATUS after BIST");
    bist_result(result);
    bist_check(result);

    // traffic again once programmed
    load_processes();
    enable_queues(0, 63, 16);
    for (int k = 0; k < 300; k++) begin
      if (k % 10 == 9) void'(send_batch(8 * (k % 8) + 7, PASID_C, 5));
      else void'(send_plain(8 * (k % 8) + (k / 8) % 7, PASID_A));
    end
    wait_taken_all();
    drain();

    // one stuck bit in the process-ID tables of slices 0 and 3
    foreach (expected[k]) expected[k] = -1;
    swq_fault_pkg::add_stuck_fault("u_slice_3.u_table.u_macro", 37, 11, 1'b1);
    swq_fault_pkg::add_stuck_fault("u_slice_0.u_table.u_macro", 20, 4, 1'b1);
    expected[7 * 3 + 6] = 37;
    expected[7 * 0 + 6] = 20;
    bist_start();
    bist_wait(slverr_seen);
    bist_result(result);
    bist_check_all(result, expected);
    swq_fault_pkg::clear_faults();

    // stuck bits in every macro of every slice
    plant_faults_everywhere(expected);
    bist_start();
    bist_wait(slverr_seen);
    bist_result(result);
    bist_check_all(result, expected);
    swq_fault_pkg::clear_faults();

    // MBIST_START while a completion record waits at the write port, its
    // write response comes late, and slice 5 holds more than 32 descriptors
    // behind stalled engines: the run waits for all of them
    load_processes(5, 5);
    enable_queues(8 * 5 + 2, 8 * 5 + 3, 64);
    u_wr.awready_percent = 0;
    u_wr.wready_percent = 0;
    u_wr.b_latency = 400;
    set_engines(READY_NEVER, READY_NEVER);
    void'(send_batch(8 * 5 + 2, PASID_A, 3, EXP_ACCEPT));
    start = cycle;
    while (!wr_axi_awvalid && cycle - start < 2000) @(posedge core_clk);
    if (!wr_axi_awvalid) fail("held record case not reached: no completion record offered");
    repeat (48) void'(send_plain(8 * 5 + 3, PASID_B, EXP_ACCEPT));
    wait_taken_all();
    cycles(20);
    begin
      logic [31:0] data;
      reg_read(slice_reg(5, 'h40), data);
      if (data < 32) fail($sformatf("held descriptor case not reached: slice 5 holds %0d", data));
    end
    bist_start();
    start = cycle;
    while (ing_ready && cycle - start < 200) @(posedge core_clk);
    start = cycle;
    while (cycle - start < 2500) begin
      @(posedge core_clk);
      if (ing_ready) begin
        fail($sformatf("cycle %0d: ing_ready rose after MBIST_START while a completion record was unwritten and descriptors were held", cycle));
        break;
      end
    end
    u_wr.awready_percent = 100;
    u_wr.wready_percent = 100;
    set_engines(READY_ALWAYS, READY_ALWAYS);
    bist_wait(slverr_seen);
    u_wr.b_latency = 3;
    bist_result(result);
    bist_check(result);

    // Each case below holds back one kind of transfer, with every slice
    // empty and both engines ready, so that the run has nothing else to wait
    // for. A run takes under 2,000 cycles once started.

    // a completion record held at the write port by AWREADY and WREADY
    load_processes(2, 2);
    enable_queues(8 * 2, 8 * 2 + 7, 64);
    u_wr.awready_percent = 0;
    u_wr.wready_percent = 0;
    void'(send_batch(8 * 2 + 4, PASID_C, 6, EXP_ACCEPT));
    start = cycle;
    while (!wr_axi_awvalid && cycle - start < 2000) @(posedge core_clk);
    if (!wr_axi_awvalid) fail("held record case not reached: no completion record offered");
    cycles(20);
    reg_check(slice_reg(2, 'h40), 32'd0, "STORE_USED of slice 2 with its batch's record at the write port");
    bist_start();
    bist_hold(2500, "a completion record waited at the write port");
    u_wr.awready_percent = 100;
    u_wr.wready_percent = 100;
    bist_wait(slverr_seen);

    // a record written, and its write response held back
    load_processes(6, 6);
    enable_queues(8 * 6, 8 * 6 + 7, 64);
    u_wr.b_latency = 3200;
    void'(send_batch(8 * 6 + 1, PASID_A, 4, EXP_ACCEPT));
    start = cycle;
    while (u_wr.b_due.size() == 0 && cycle - start < 2000) @(posedge core_clk);
    if (u_wr.b_due.size() == 0) fail("late response case not reached: no completion record written");
    bist_start();
    bist_hold(2500, "a completion record was unanswered");
    bist_wait(slverr_seen);
    u_wr.b_latency = 3;

    // a batch whose read burst is outstanding
    load_processes(1, 1);
    enable_queues(8 * 1, 8 * 1 + 7, 64);
    u_rd.latency = 3000;
    void'(send_batch(8 * 1 + 6, PASID_B, 24, EXP_ACCEPT));
    start = cycle;
    while (u_rd.bursts.size() == 0 && cycle - start < 2000) @(posedge core_clk);
    if (u_rd.bursts.size() == 0) fail("slow read case not reached: no read burst taken");
    bist_start();
    bist_hold(2500, "a read burst was outstanding");
    bist_wait(slverr_seen);
    u_rd.latency = 12;
    bist_result(result);
    if (result !== {392'd0, 8'hff}) fail($sformatf("MBIST_RESULT after the run that waited for a read burst: %h", result));
  endtask

  // BIST WITH THE RING CLOCK STOPPED
  // A ring read of WQ_CFG[0] of slice 2 is taken by the stop and made by the
  // core, and the ring clock stops before the stop has seen the core's
  // acknowledge, so the request stays up. With no core reset after that, a
  // BIST run through the TAP must still end, and the read must be answered
  // with the value from before the run once the clock runs again.
  task automatic test_bist_ring_stop();
    ring_request_c frozen;
    logic [3:0] captured;
    logic [511:0] data;
    longint start;
    bit ended;
    watchdog_cycles = 8000;
    reg_write(slice_reg(2, 0), 32'h0000_2d01);

    // The core raises its acknowledge about three and a half ring cycles
    // after the stop takes the request, and the stop acts on it at the third
    // ring edge after that. Four ring cycles after the send, the clock stops
    // about one ring cycle after the acknowledge and two edges before the
    // stop would act on it.
    frozen = u_ring.post(1'b0, slice_reg(2, 0), 32'd0);
    while (!frozen.sent) @(posedge ring_clk);
    ring_cycles(4);
    @(negedge ring_clk);
    ring_clock_on = 0;
    cycles(20);
    if (frozen.done) fail("ring stop case not reached: the read was answered before the ring clock stopped");

    // run and done bits through the TAP alone
    bist_start();
    start = cycle;
    while (ing_ready && cycle - start < 200) @(posedge core_clk);
    if (ing_ready) fail($sformatf("cycle %0d: ingress still open 200 cycles after MBIST_START", cycle));
    while (!ing_ready && cycle - start < 2000) @(posedge core_clk);
    ended = ing_ready;
    if (!ended)
      fail($sformatf("cycle %0d: the BIST run did not end within 2000 core cycles of MBIST_START with the ring clock stopped after an acknowledged ring read",
                     cycle));
    else
      $display("BIST run ended %0d core cycles after MBIST_START with the ring clock stopped", cycle - start);
    u_tap.ir_scan(4'b1001, captured);
    u_tap.dr_scan(8, '0, data);
    if (data[7:0] !== 8'hff)
      fail($sformatf("MBIST_RESULT done bits %b with the ring clock stopped, expected all slices done", data[7:0]));
    if (frozen.done) fail("the ring read was answered while the ring clock was stopped");

    // the read waited, and is answered once the clock runs
    ring_clock_on = 1;
    u_ring.wait_done(frozen);
    if (frozen.status !== 2'd0 || frozen.rdata !== 32'h0000_2d01)
      fail($sformatf("the ring read held through the BIST run answered status %0d, data %h, expected OKAY and 00002d01",
                     frozen.status, frozen.rdata));
    if (!ended) wait_ready(4000);
    reg_check(16'h0004, 32'h5, "STATUS after BIST");
    for (int s = 0; s < 8; s++) reg_check(slice_reg(s, 'h50), 32'h1, $sformatf("BIST_STATUS of slice %0d", s));
    reg_check(slice_reg(2, 0), 32'd0, "WQ_CFG[0] of slice 2 after BIST");
  endtask

  // ERRORS
  // Every error kind in every slice, each followed by a look at ERR_STATUS
  // and ERR_INFO, which keeps the last error after the status is cleared.
  task automatic test_errors();
    logic [47:0] addr;
    longint unsigned line;
    watchdog_cycles = 40000;
    load_processes();
    enable_queues(0, 63, 16);
    for (int s = 0; s < 8; s++) begin
      reg_check(slice_reg(s, 'h44), 32'h0, $sformatf("ERR_STATUS of slice %0d after reset", s));
      reg_check(slice_reg(s, 'h48), 32'h0, $sformatf("ERR_INFO of slice %0d after reset", s));
    end

    for (int s = 0; s < 8; s++) begin
      logic [19:0] unknown;
      unknown = PASID_UNKNOWN ^ 20'(s << 9);

      // plain descriptor, process-ID miss
      void'(send_plain(8 * s + s, unknown, EXP_ACCEPT));
      drain();
      reg_check(slice_reg(s, 'h44), 32'h1, $sformatf("ERR_STATUS of slice %0d after a plain miss", s));
      reg_check(slice_reg(s, 'h48), model.err_info[s], $sformatf("ERR_INFO of slice %0d after a plain miss", s));

      // batch, process-ID miss
      void'(send_batch(8 * s + (s + 1) % 8, unknown ^ 20'h40000, 4, EXP_ACCEPT));
      drain();
      reg_check(slice_reg(s, 'h44), 32'h3, $sformatf("ERR_STATUS of slice %0d after a batch miss", s));
      reg_check(slice_reg(s, 'h48), model.err_info[s], $sformatf("ERR_INFO of slice %0d after a batch miss", s));

      // read beat with an error
      addr = place_array(6);
      line = longint'(addr[47:6]);
      memory_resp[line + s % 6] = (s % 2) ? 2'b11 : 2'b10;
      void'(send_batch(8 * s + (s + 2) % 8, PASID_B, 6, EXP_ACCEPT, addr));
      drain();
      reg_check(slice_reg(s, 'h44), 32'h7, $sformatf("ERR_STATUS of slice %0d after a read error", s));
      reg_check(slice_reg(s, 'h48), model.err_info[s], $sformatf("ERR_INFO of slice %0d after a read error", s));
      reg_check(16'h000C, 32'h1, "AXI_ERR after a read error");

      // batch with an invalid count
      void'(send_batch(8 * s + (s + 3) % 8, PASID_C, (s % 2) ? 0 : 65 + s, EXP_ACCEPT));
      drain();
      reg_check(slice_reg(s, 'h44), 32'hf, $sformatf("ERR_STATUS of slice %0d after an invalid count", s));
      reg_check(slice_reg(s, 'h48), model.err_info[s], $sformatf("ERR_INFO of slice %0d after an invalid count", s));

      // clearing
      reg_write(slice_reg(s, 'h44), 32'h5);
      reg_check(slice_reg(s, 'h44), 32'ha, $sformatf("ERR_STATUS of slice %0d with bits 0 and 2 cleared", s));
      reg_write(slice_reg(s, 'h44), 32'ha);
      reg_check(slice_reg(s, 'h44), 32'h0, $sformatf("ERR_STATUS of slice %0d cleared", s));
      reg_check(slice_reg(s, 'h48), model.err_info[s], $sformatf("ERR_INFO of slice %0d after clearing", s));
      reg_write(16'h000C, 32'h1);
    end
    reg_check(16'h000C, 32'h0, "AXI_ERR after clearing");
  endtask

  // SCAN CAPTURE
  // With scan_mode high and scan_en low the design runs as usual, except that
  // every SRAM wrapper drives an image of its inputs onto its read data and
  // the core reset bypasses its synchroniser. No ring access is made in this
  // mode, since the stop then runs on core_clk.
  //
  // The process-ID table's write data is then the data of the last ring
  // request. Each round therefore ends its set-up with a ring write of a
  // chosen word (to ID, which ignores it), and every slice looks up one
  // valid entry with a process ID that the entry's image of that word hits.
  // The second round takes the complement of the word and of the entry
  // numbers, so that each bit of the image is seen at both values.
  task automatic test_scan();
    logic [27:0] table_word;
    logic [5:0] entry[8];
    logic [19:0] pasid[8];
    pid_entry_t image;
    watchdog_cycles = 30000;
    enable_queues(0, 63, 128);
    table_word = 28'($urandom());
    for (int s = 0; s < 8; s++) entry[s] = 6'(7 * s + 3);

    for (int round = 0; round < 2; round++) begin
      model.scan_table_wdata = table_word;
      for (int s = 0; s < 8; s++) begin
        image = model.table_image(entry[s]);
        pasid[s] = {image.tag, entry[s]};
        post_pid(s, pasid[s], 1'b0, 12'h000);
      end
      ring_sync();
      reg_write(16'h0000, {4'd0, table_word});

      set_engines(READY_NEVER, READY_NEVER);
      cycles(10);
      scan_capture_round(pasid);
      if (round == 1) scan_reset_bypass();
      @(negedge core_clk);
      scan_mode = 1'b0;
      model.scan_images = 0;
      cycles(10);

      table_word = ~table_word;
      foreach (entry[s]) entry[s] = ~entry[s];
    end

    // functional again, after the core reset made in scan mode
    ring_settle();
    reg_check(slice_reg(2, 0), 32'd0, "WQ_CFG[0] of slice 2 after a core reset in scan mode");
    load_processes();
    enable_queues(0, 63, 32);
    set_engines(READY_RANDOM, READY_RANDOM, 60);
    for (int k = 0; k < 200; k++) begin
      if (k % 25 == 24) void'(send_batch(8 * (k % 8) + 7, PASID_C, 12, EXP_ACCEPT));
      else void'(send_plain(8 * (k % 8) + (k / 8) % 7, (k % 2) ? PASID_A : PASID_B, EXP_ACCEPT));
    end
    wait_taken_all();
    drain();
  endtask

  // One batch and 80 plain writes in every slice, all read back as images.
  // The batches are taken and read from the store in functional mode, since
  // which slot a descriptor takes is not part of the interface. With the
  // engines stalled, a few lines of each batch go out as they arrive and the
  // rest wait in the staging buffer, which keeps the slice from reading its
  // store. Scan mode starts once every line has returned. The plain writes
  // then go to the slices in turn, so that each table lookup finds its port
  // idle in the next cycle, and each store holds all 80 (bank 0 and part of
  // bank 1) before it reads one. Every read is thus an image of the slice's
  // last write, or of its batch's last line.
  task automatic scan_capture_round(logic [19:0] pasid[8]);
    int ids[8];
    longint store_before[8];
    longint staging_before[8];
    longint start;
    bit all_back;
    for (int s = 0; s < 8; s++) begin
      store_before[s] = model.images_store[s];
      staging_before[s] = model.images_staging[s];
      ids[s] = send_batch(8 * s + 7, pasid[s], 64, EXP_ACCEPT);
    end
    wait_taken_all();
    start = cycle;
    do begin
      @(posedge core_clk);
      all_back = 1;
      foreach (ids[s])
        if (model.writes[ids[s]].batch == null || model.writes[ids[s]].batch.returned < 64) all_back = 0;
    end while (!all_back && cycle - start < 3000);
    if (!all_back) fail("capture case not reached: the lines of the eight batches did not all return");
    cycles(50);

    @(negedge core_clk);
    scan_mode = 1'b1;
    model.scan_images = 1;
    cycles(10);
    for (int k = 0; k < 80; k++)
      for (int s = 0; s < 8; s++) void'(send_plain(8 * s + k % 7, pasid[s], EXP_ACCEPT));
    wait_taken_all();
    cycles(20);
    drain();

    for (int s = 0; s < 8; s++) begin
      $display("capture run: slice %0d dispatched %0d store images and %0d staging images", s,
               model.images_store[s] - store_before[s], model.images_staging[s] - staging_before[s]);
      if (model.images_store[s] - store_before[s] != 80)
        fail($sformatf("slice %0d dispatched %0d store images for 80 plain writes", s, model.images_store[s] - store_before[s]));
      if (model.images_staging[s] == staging_before[s])
        fail($sformatf("capture case not reached: slice %0d dispatched no line from its staging buffer", s));
    end
  endtask

  // RESET BYPASS
  // In scan mode core_rst_n reaches the core without its synchroniser, so
  // ing_ready falls at the first edge that sees the port low, and rises at
  // the third edge that sees it high again, two edges sooner than in
  // functional mode.
  task automatic scan_reset_bypass();
    if (ing_ready !== 1'b1) fail("scan reset case not reached: ing_ready low before the reset");
    @(negedge core_clk);
    core_rst_n = 1'b0;
    @(negedge core_clk);
    if (ing_ready !== 1'b0) fail($sformatf("cycle %0d: in scan mode ing_ready is still high after an edge with core_rst_n low", cycle));
    cycles(10);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (2) @(negedge core_clk);
    if (ing_ready !== 1'b0) fail($sformatf("cycle %0d: in scan mode ing_ready rose two edges after core_rst_n", cycle));
    @(negedge core_clk);
    if (ing_ready !== 1'b1) fail($sformatf("cycle %0d: in scan mode ing_ready is still low three edges after core_rst_n rose", cycle));
    cycles(10);
  endtask

  // RUN
  // A run takes one test, or several separated by commas, in that order.
  string test_name;
  string run_tests[$];

  function automatic void split_tests(string list);
    int first;
    first = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        run_tests.push_back(list.substr(first, i - 1));
        first = i + 1;
      end
  endfunction

  // The design's assertions wait for the first core reset, since gate-level
  // runs start every register at random.
  initial begin
    $assertoff(0, dut);
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    split_tests(test_name);
    model = new();
    start_up();
    foreach (run_tests[i]) begin
      if (i > 0) drain();
      test_start = cycle;
      $display("test %s, core clock %0.3f ns", run_tests[i], core_period_ns);
      run_test(run_tests[i]);
    end
    finish();
  end

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "admission": test_admission();
      "batch": test_batch();
      "completion": test_completion();
      "dispatch": test_dispatch();
      "ring": test_ring();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "tap": test_tap();
      "mbist": test_mbist();
      "errors": test_errors();
      "scan": test_scan();
      "batch_order": test_batch_order();
      "beat_path": test_beat_path();
      "bist_ring_stop": test_bist_ring_stop();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

endmodule
