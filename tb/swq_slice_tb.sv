module swq_slice_tb;
  import swq_ref_pkg::*;

  // CLOCK
  real period_ns = 1.176;
  logic core_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.176;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // PORTS
  logic         core_rst_n = 1'b0;
  logic         sub_valid = 1'b0;
  logic [511:0] sub_desc = '0;
  logic [19:0]  sub_pasid = '0;
  logic [2:0]   sub_wq = '0;
  logic [5:0]   sub_tag = '0;
  logic         resp_valid;
  logic         resp_accept;
  logic         fetch_valid;
  logic [47:0]  fetch_addr;
  logic [5:0]   fetch_len;
  logic         fetch_grant = 1'b0;
  logic         fetch_rvalid = 1'b0;
  logic [511:0] fetch_rdata = '0;
  logic         fetch_rerr = 1'b0;
  logic         done_valid;
  logic [5:0]   done_tag;
  logic [7:0]   done_status;
  logic [6:0]   done_count;
  logic         done_grant = 1'b0;
  logic         disp_push;
  logic         disp_grant = 1'b0;
  logic         disp_grant_beat = 1'b0;
  logic         disp_valid;
  logic [511:0] disp_desc;
  logic [19:0]  disp_pasid;
  logic         disp_priv;
  logic [11:0]  disp_ctx;
  logic [2:0]   disp_wq;
  logic         cfg_valid = 1'b0;
  logic         cfg_write = 1'b0;
  logic [11:0]  cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_rvalid;
  logic [31:0]  cfg_rdata;
  logic         bist_start = 1'b0;
  logic         bist_busy;
  logic         bist_done;
  logic         bist_idle;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [3:0]   scan_in = '0;
  logic [3:0]   scan_out;

  swq_slice dut (.*);

  // CYCLES
  // Inputs change at the falling edge, and the monitor samples at the rising
  // edge that ends a cycle, so it sees the values of the cycle it counts.
  longint cycle = 0;

  always @(posedge core_clk) cycle <= cycle + 1;

  task automatic step(int count = 1);
    repeat (count) @(negedge core_clk);
  endtask

  // WATCHDOG
  longint watchdog_cycles = 20000;

  always @(posedge core_clk)
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: the run did not end within %0d cycles", watchdog_cycles));
      $finish;
    end

  // INPUT HISTORY
  localparam int DEPTH = 8;
  logic history_reset_n [DEPTH];
  logic history_cfg_valid [DEPTH];
  logic history_cfg_write [DEPTH];
  logic history_sub_valid [DEPTH];

  initial
    for (int i = 0; i < DEPTH; i++) begin
      history_reset_n[i] = 1'b0;
      history_cfg_valid[i] = 1'b0;
      history_cfg_write[i] = 1'b0;
      history_sub_valid[i] = 1'b0;
    end

  function automatic int slot(longint at);
    return int'(at % DEPTH);
  endfunction

  // HELD DESCRIPTORS
  // A write is held from the cycle of its accepted answer to the cycle in
  // which it leaves on disp_valid, a write that misses the process-ID table
  // in the cycle of its answer alone, and a batch until the cycle of its
  // done_grant. held counts them after each cycle, held_in during it.
  int held = 0;
  int held_in = 0;
  int held_in_before = 0;
  longint last_busy = 0;
  int push_count = 0;
  int dispatched = 0;
  int miss_answers_due = 0;
  int answers_due = 0;
  logic [511:0] dispatched_desc[$];
  logic [2:0] dispatched_wq[$];

  // MONITOR
  // Every rule below is one of the slice's port rules in the interface
  // specification. Cycle c is the cycle whose values this edge samples.
  logic outputs_low;

  assign outputs_low = !resp_valid && !resp_accept && !fetch_valid && !done_valid && !disp_push && !disp_valid
                       && !cfg_rvalid && cfg_rdata == 32'd0 && !bist_busy && !bist_done && !bist_idle;

  always @(posedge core_clk) begin
    longint c;
    c = cycle;
    history_reset_n[slot(c)] = core_rst_n;
    history_cfg_valid[slot(c)] = cfg_valid;
    history_cfg_write[slot(c)] = cfg_write;
    history_sub_valid[slot(c)] = sub_valid;

    if (c >= 6) begin
      // outputs in and just after a reset
      if (!history_reset_n[slot(c - 3)] && outputs_low !== 1'b1)
        fail($sformatf("cycle %0d: an output is not at its reset value three cycles after core_rst_n was low (resp %b%b fetch %b done %b push %b disp %b cfg %b %h bist %b%b%b)",
                       c, resp_valid, resp_accept, fetch_valid, done_valid, disp_push, disp_valid, cfg_rvalid, cfg_rdata,
                       bist_busy, bist_done, bist_idle));
      if (!history_reset_n[slot(c - 4)] && history_reset_n[slot(c - 3)] && bist_idle !== 1'b1)
        fail($sformatf("cycle %0d: bist_idle is not high in the third cycle after core_rst_n rose", c));

      // configuration answers
      if (history_reset_n[slot(c - 5)] && history_reset_n[slot(c - 4)] && history_reset_n[slot(c - 3)]
          && cfg_rvalid !== history_cfg_valid[slot(c - 3)])
        fail($sformatf("cycle %0d: cfg_rvalid is %b, but cfg_valid three cycles before was %b", c, cfg_rvalid,
                       history_cfg_valid[slot(c - 3)]));
      if (cfg_rvalid !== 1'b1 && cfg_rdata !== 32'd0)
        fail($sformatf("cycle %0d: cfg_rdata is %h while cfg_rvalid is low", c, cfg_rdata));
      if (cfg_rvalid === 1'b1 && history_cfg_write[slot(c - 3)] && cfg_rdata !== 32'd0)
        fail($sformatf("cycle %0d: a write is answered with data %h", c, cfg_rdata));

      // held means not idle, and nothing held for three cycles means idle
      if (held_in_before > 0 && bist_idle !== 1'b0)
        fail($sformatf("cycle %0d: bist_idle is high while the slice held %0d descriptors in the cycle before", c,
                       held_in_before));
      if (history_reset_n[slot(c - 3)] && c - last_busy >= 3 && bist_idle !== 1'b1)
        fail($sformatf("cycle %0d: bist_idle is low, and the slice has held nothing since cycle %0d", c, last_busy));
    end

    // bookkeeping of this cycle
    held = held - miss_answers_due;
    miss_answers_due = 0;
    if (resp_valid === 1'b1 && resp_accept === 1'b1) held++;
    held_in = held;
    if (disp_push === 1'b1) push_count++;
    if (disp_valid === 1'b1) begin
      dispatched_desc.push_back(disp_desc);
      dispatched_wq.push_back(disp_wq);
      dispatched++;
      if (disp_desc[511:504] == 8'hd5) held--;
      if (disp_pasid !== disp_desc[35:16] || disp_priv !== disp_desc[36] || disp_ctx !== disp_desc[48:37])
        fail($sformatf("cycle %0d: disp_pasid, disp_priv or disp_ctx differs from the header %h", c, disp_desc[63:0]));
      if (disp_desc[55:49] !== 7'd0) fail($sformatf("cycle %0d: header bits 55:49 of a dispatch are %b", c, disp_desc[55:49]));
    end
    if (done_grant) held--;
    if (held_in > 0 || sub_valid) last_busy = c;
    held_in_before = held_in;
  end

  // CONFIGURATION ACCESS
  // One access at a time; the answer is due three cycles after cfg_valid.
  task automatic cfg_access(bit write, logic [11:0] addr, logic [31:0] wdata, output logic [31:0] rdata);
    step();
    cfg_valid = 1'b1;
    cfg_write = write;
    cfg_addr = addr;
    cfg_wdata = wdata;
    step();
    cfg_valid = 1'b0;
    cfg_write = 1'b0;
    step(2);
    if (cfg_rvalid !== 1'b1) fail($sformatf("cycle %0d: no answer to the access of %h", cycle, addr));
    rdata = cfg_rdata;
    if (write && rdata !== 32'd0) fail($sformatf("write of %h to %h answered with data %h", wdata, addr, rdata));
  endtask

  task automatic cfg_write_word(logic [11:0] addr, logic [31:0] wdata);
    logic [31:0] rdata;
    cfg_access(1'b1, addr, wdata, rdata);
  endtask

  task automatic cfg_check(logic [11:0] addr, logic [31:0] expected, string what);
    logic [31:0] rdata;
    cfg_access(1'b0, addr, 32'd0, rdata);
    if (rdata !== expected) fail($sformatf("%s (%h) reads %h, expected %h", what, addr, rdata, expected));
  endtask

  function automatic logic [31:0] pid_word(bit valid, bit priv, logic [19:0] pasid, logic [11:0] ctx);
    return {4'd0, valid, priv, pasid[19:6], ctx};
  endfunction

  // RESET
  // The top keeps every input low in reset and for three cycles after it.
  task automatic reset(int length = 8);
    step();
    quiet = 1'b1;
    core_rst_n = 1'b0;
    sub_valid = 1'b0;
    cfg_valid = 1'b0;
    fetch_grant = 1'b0;
    fetch_rvalid = 1'b0;
    done_grant = 1'b0;
    disp_grant = 1'b0;
    disp_grant_beat = 1'b0;
    bist_start = 1'b0;
    step(length);
    core_rst_n = 1'b1;
    step(2);
    held = 0;
    held_in = 0;
    held_in_before = 0;
    push_count = 0;
    miss_answers_due = 0;
    answers_due = 0;
    beat_queue.delete();
    quiet = 1'b0;
  endtask

  // SUBMISSION
  localparam logic [19:0] PASID_HIT = 20'h2468a;     // entry 10
  localparam logic [19:0] PASID_MISS = 20'h1358d;    // entry 13, never valid

  function automatic logic [511:0] plain_desc(int number);
    logic [511:0] desc;
    desc = make_plain(number);
    desc[511:504] = 8'hd5;
    desc[503:472] = 32'(number);
    return desc;
  endfunction

  function automatic logic [511:0] batch_desc(logic [47:0] array_addr, int count);
    logic [511:0] desc;
    desc = make_batch(array_addr, count, 48'h0);
    desc[511:504] = 8'hba;
    return desc;
  endfunction

  function automatic logic [511:0] line_data(logic [47:0] address);
    logic [511:0] line;
    line = random_line(int'(address[31:6]));
    line[511:504] = 8'h1e;
    return line;
  endfunction

  // One write in this cycle; the answer is checked two cycles later.
  task automatic submit(logic [511:0] desc, logic [19:0] pasid, int wq, int tag, bit expect_accept, bit misses = 1'b0);
    step();
    sub_valid = 1'b1;
    sub_desc = desc;
    sub_pasid = pasid;
    sub_wq = 3'(wq);
    sub_tag = 6'(tag);
    answers_due++;
    fork
      begin
        step(2);
        answers_due--;
        if (resp_valid !== 1'b1 || resp_accept !== expect_accept)
          fail($sformatf("cycle %0d: write to queue %0d answered valid %b accept %b, expected accept %b", cycle, wq,
                         resp_valid, resp_accept, expect_accept));
        if (misses && expect_accept) begin
          step();
          miss_answers_due++;
        end
      end
    join_none
    step();
    sub_valid = 1'b0;
  endtask

  // DISPATCH AND FETCH AGENT
  // Grants follow the slice's pushes, a read beat is granted a lane in the
  // cycle after it, and never both in one cycle. Fetch requests are granted
  // and answered from line_data; the beats can be held back.
  bit grant_enable = 1'b1;
  bit beats_enable = 1'b1;
  bit quiet = 1'b0;
  int fetches_granted = 0;
  logic [47:0] beat_queue[$];

  initial begin
    bit beat_last;
    bit fetch_granted_last;
    bit done_granted_last;
    beat_last = 1'b0;
    fetch_granted_last = 1'b0;
    done_granted_last = 1'b0;
    forever begin
      step();
      disp_grant = 1'b0;
      disp_grant_beat = 1'b0;
      fetch_grant = 1'b0;
      done_grant = 1'b0;
      if (quiet) begin
        fetch_rvalid = 1'b0;
        beat_last = 1'b0;
        continue;
      end
      if (beat_last) disp_grant_beat = 1'b1;
      else if (grant_enable && push_count > 0) begin
        disp_grant = 1'b1;
        push_count--;
      end
      beat_last = 1'b0;
      fetch_rvalid = 1'b0;
      if (beats_enable && beat_queue.size() > 0) begin
        logic [47:0] address;
        address = beat_queue.pop_front();
        fetch_rvalid = 1'b1;
        fetch_rdata = line_data(address);
        fetch_rerr = 1'b0;
        beat_last = 1'b1;
      end
      if (fetch_valid && !fetch_granted_last) begin
        fetch_grant = 1'b1;
        fetches_granted++;
        for (int i = 0; i <= int'(fetch_len); i++) beat_queue.push_back(fetch_addr + 48'(64 * i));
      end
      if (done_valid && !done_granted_last) done_grant = 1'b1;
      fetch_granted_last = fetch_grant;
      done_granted_last = done_grant;
    end
  end

  // DRAIN
  task automatic wait_drained(int limit = 2000);
    longint start;
    start = cycle;
    while ((answers_due > 0 || held > 0 || push_count > 0 || beat_queue.size() > 0 || done_valid) && cycle - start < limit) step();
    if (held > 0) fail($sformatf("cycle %0d: %0d descriptors still held after %0d cycles", cycle, held, limit));
    step(4);
    if (bist_idle !== 1'b1) fail($sformatf("cycle %0d: bist_idle is low four cycles after the slice emptied", cycle));
  endtask

  task automatic set_up_slice();
    cfg_write_word(12'h400 + 12'(4 * PASID_HIT[5:0]), pid_word(1'b1, 1'b1, PASID_HIT, 12'h5a3));
    for (int q = 0; q < 8; q++) cfg_write_word(12'(4 * q), {16'd0, 8'd128, 7'd0, 1'b1});
  endtask

  // ======================================================================
  // TESTS
  // ======================================================================

  // CONFIGURATION ANSWERS
  // Every access is answered three cycles later; writes with zero data,
  // also those that find a register with a value, and reads with it.
  task automatic test_config();
    logic [31:0] value[8];
    logic [31:0] rdata;
    for (int round = 0; round < 3; round++) begin
      for (int q = 0; q < 8; q++) begin
        value[q] = {16'd0, 8'($urandom_range(1, 255)), 7'd0, 1'($urandom())};
        if (round == 2) value[q] = '0;
        cfg_write_word(12'(4 * q), {16'($urandom()), value[q][15:8], 7'($urandom()), value[q][0]});
      end
      for (int q = 0; q < 8; q++) cfg_check(12'(4 * q), value[q], $sformatf("WQ_CFG[%0d]", q));
    end

    for (int i = 0; i < 64; i += 9) begin
      logic [31:0] word;
      word = {4'd0, 28'($urandom())};
      cfg_write_word(12'h400 + 12'(4 * i), word);
      cfg_check(12'h400 + 12'(4 * i), word, $sformatf("PID[%0d]", i));
      cfg_write_word(12'h400 + 12'(4 * i), ~word);
      cfg_check(12'h400 + 12'(4 * i), {4'd0, ~word[27:0]}, $sformatf("PID[%0d]", i));
    end

    // registers that hold a value when written, and read-only ones
    set_up_slice();
    submit(plain_desc(1), PASID_MISS, 3, 0, 1'b1, 1'b1);
    step(6);
    cfg_check(12'h044, 32'h1, "ERR_STATUS after a plain miss");
    cfg_write_word(12'h044, 32'h0);
    cfg_write_word(12'h048, 32'hffff_ffff);
    cfg_check(12'h048, {1'b0, 3'd1, 1'b0, 3'd3, 4'd0, PASID_MISS}, "ERR_INFO after a plain miss");
    cfg_write_word(12'h040, 32'hffff_ffff);
    cfg_write_word(12'h050, 32'hffff_ffff);
    cfg_write_word(12'h044, 32'h1);
    cfg_check(12'h044, 32'h0, "ERR_STATUS after clearing");
    cfg_access(1'b1, 12'hffc, 32'hffff_ffff, rdata);
    cfg_check(12'hffc, 32'h0, "an address with no register");
    wait_drained();
  endtask

  // RESET
  // A reset in the middle of traffic, and an access in the first cycle that
  // the top may use after it.
  task automatic test_reset();
    logic [31:0] rdata;
    set_up_slice();
    grant_enable = 1'b0;
    for (int k = 0; k < 12; k++) submit(plain_desc(100 + k), PASID_HIT, k % 4, 0, 1'b1);
    grant_enable = 1'b1;
    submit(plain_desc(120), PASID_HIT, 5, 0, 1'b1);
    submit(plain_desc(121), PASID_HIT, 6, 0, 1'b1);
    cfg_write_word(12'h010, {16'd0, 8'd9, 7'd0, 1'b1});
    reset(8);

    // first cycle after the three that the top keeps quiet
    fork
      submit(plain_desc(130), PASID_HIT, 0, 0, 1'b0);
      begin
        step();
        cfg_valid = 1'b1;
        cfg_write = 1'b0;
        cfg_addr = 12'h010;
        step();
        cfg_valid = 1'b0;
        step(2);
        if (cfg_rvalid !== 1'b1 || cfg_rdata !== 32'd0)
          fail($sformatf("cycle %0d: WQ_CFG[4] read at once after a reset answers %b %h", cycle, cfg_rvalid, cfg_rdata));
      end
    join
    cfg_check(12'h040, 32'd0, "STORE_USED after a reset");
    for (int q = 0; q < 8; q++) cfg_check(12'h020 + 12'(4 * q), 32'd0, $sformatf("WQ_OCC[%0d] after a reset", q));

    // a short reset while a batch waits for its lines
    set_up_slice();
    beats_enable = 1'b0;
    submit(batch_desc(48'h1000_0000, 5), PASID_HIT, 2, 17, 1'b1);
    for (int k = 0; k < 40 && fetches_granted == 0; k++) step();
    if (fetches_granted == 0) fail("reset case not reached: the batch issued no fetch");
    beat_queue.delete();
    beats_enable = 1'b1;
    reset(8);
    set_up_slice();
    for (int k = 0; k < 6; k++) submit(plain_desc(140 + k), PASID_HIT, k, 0, 1'b1);
    wait_drained();
    for (int k = 0; k < 6; k++)
      if (dispatched_desc[dispatched_desc.size() - 6 + k][503:472] != 32'(140 + k))
        fail($sformatf("after the reset, dispatch %0d carries write %0d", k,
                       dispatched_desc[dispatched_desc.size() - 6 + k][503:472]));
  endtask

  // MEMORY BIST
  // A run takes the same number of cycles with or without faults, and its
  // results are read over the configuration bus.
  task automatic bist_run(output longint start, output longint busy_first, output longint busy_last,
                          output longint done_first);
    step();
    bist_start = 1'b1;
    start = cycle;
    step();
    bist_start = 1'b0;
    busy_first = -1;
    busy_last = -1;
    done_first = -1;
    while (done_first < 0 && cycle - start < 2000) begin
      if (bist_busy === 1'b1 && busy_first < 0) busy_first = cycle;
      if (bist_busy === 1'b1) busy_last = cycle;
      if (bist_done === 1'b1 && busy_first >= 0) done_first = cycle;
      else step();
    end
  endtask

  task automatic bist_check_run(int macro, int address, string what);
    longint start, busy_first, busy_last, done_first;
    bist_run(start, busy_first, busy_last, done_first);
    $display("%s: start %0d, busy %0d to %0d, done %0d", what, start, busy_first, busy_last, done_first);
    if (busy_first - start != BIST_BUSY_DELAY || done_first - start != BIST_RUN_CYCLES || busy_last != done_first - 1)
      fail($sformatf("%s: bist_busy from cycle %0d to %0d and bist_done from %0d after bist_start, expected %0d to %0d and %0d",
                     what, busy_first - start, busy_last - start, done_first - start, BIST_BUSY_DELAY,
                     BIST_RUN_CYCLES - 1, BIST_RUN_CYCLES));
    cfg_check(12'h050, {17'd0, (macro < 0) ? 7'd0 : 7'(1 << macro), 6'd0, 1'b0, 1'b1}, {what, ": BIST_STATUS"});
    for (int m = 0; m < 7; m++)
      cfg_check(12'h060 + 12'(4 * m), (m == macro) ? {1'b1, 25'd0, 6'(address)} : 32'd0,
                $sformatf("%s: BIST_ADDR[%0d]", what, m));
  endtask

  task automatic test_bist();
    string paths[7] = '{"u_store0_low", "u_store0_high", "u_store1_low", "u_store1_high", "u_staging_low",
                        "u_staging_high", "u_table"};
    set_up_slice();
    bist_check_run(-1, 0, "clean run");
    cfg_check(12'h000, 32'd0, "WQ_CFG[0] after a BIST run");
    for (int m = 0; m < 7; m++) begin
      int address;
      int bit_index;
      address = $urandom_range(0, 63);
      bit_index = $urandom_range(0, (m == 6) ? 27 : 255);
      swq_fault_pkg::clear_faults();
      swq_fault_pkg::add_stuck_fault({paths[m], ".u_macro"}, address, bit_index, 1'($urandom()));
      bist_check_run(m, address, $sformatf("run with a fault in m%0d at %0d", m, address));
    end
    swq_fault_pkg::clear_faults();
    bist_check_run(-1, 0, "clean run after faults");
    set_up_slice();
    submit(plain_desc(200), PASID_HIT, 1, 0, 1'b1);
    wait_drained();
  endtask

  // IDLE STATUS
  // A batch whose lines are held back keeps the batch unit busy while a
  // second batch heads queue 1 with 31 writes behind it, so the slice holds
  // exactly 32 descriptors and nothing else when the first batch ends.
  task automatic test_idle();
    logic [31:0] rdata;
    int first;
    set_up_slice();
    beats_enable = 1'b0;
    submit(batch_desc(48'h2000_0040, 4), PASID_HIT, 0, 21, 1'b1);
    for (int k = 0; k < 40 && fetches_granted == 0; k++) step();
    if (fetches_granted != 1) fail("idle case not reached: the first batch issued no fetch");
    submit(batch_desc(48'h3000_0000, 3), PASID_HIT, 1, 22, 1'b1);
    for (int k = 0; k < 31; k++) submit(plain_desc(300 + k), PASID_HIT, 1, 0, 1'b1);
    step(4);
    cfg_check(12'h040, 32'd32, "STORE_USED with a batch and 31 writes held");
    cfg_check(12'h024, 32'd32, "WQ_OCC[1] with a batch and 31 writes held");
    first = dispatched;
    beats_enable = 1'b1;
    wait_drained();
    if (dispatched - first != 4 + 3 + 31) fail($sformatf("%0d dispatches for 38 descriptors and lines", dispatched - first));
    begin
      int k;
      k = 0;
      for (int i = dispatched_desc.size() - 38; i < dispatched_desc.size(); i++)
        if (dispatched_desc[i][511:504] == 8'hd5) begin
          if (dispatched_desc[i][503:472] != 32'(300 + k) || dispatched_wq[i] != 3'd1)
            fail($sformatf("queue 1 dispatch %0d carries write %0d of queue %0d", k, dispatched_desc[i][503:472], dispatched_wq[i]));
          k++;
        end
      if (k != 31) fail($sformatf("%0d of the 31 writes behind the second batch were dispatched", k));
    end
  endtask

  // RUN
  string test_name;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "config";
    step(10);
    core_rst_n = 1'b1;
    step(3);
    $display("slice test %s, core clock %0.3f ns", test_name, period_ns);
    case (test_name)
      "config": test_config();
      "reset": test_reset();
      "bist": test_bist();
      "idle": test_idle();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    step(10);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
