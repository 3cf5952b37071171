package swq_ref_pkg;

  // DESIGN CONSTANTS
  localparam int SLICES = 8;
  localparam int QUEUES = 64;
  localparam int SLOTS = 128;
  localparam int NUM_BATCHES = 32;          // default of the top
  localparam logic [5:0] RING_NODE = 6'd1;
  localparam logic [31:0] IDCODE = 32'h1573_0001;
  localparam logic [31:0] TOP_ID = 32'h5357_0001;
  localparam logic [7:0] OP_BATCH = 8'h01;

  // Slice BIST run, counted from the cycle of bist_start at the slice's pins
  localparam int BIST_BUSY_DELAY = 3;
  localparam int BIST_RUN_CYCLES = 646;

  localparam logic [7:0] ST_SUCCESS = 8'h01;
  localparam logic [7:0] ST_MISS = 8'h02;
  localparam logic [7:0] ST_READ_ERROR = 8'h03;
  localparam logic [7:0] ST_BAD_COUNT = 8'h04;

  // Upper bound on descriptors of one slice between its store and the
  // engine port registers. Only used to bound occupancy from below.
  localparam int PIPE_BOUND = 24;

  // The core reset port is asynchronous and synchronised inside, so the
  // design may act normally for a few cycles after the port falls.
  localparam int RESET_SLACK = 4;

  // A completion tag is counted as held for this many cycles after its
  // write response, because the specification leaves the release cycle open.
  localparam int TAG_GRACE = 8;

  // Bits of a dispatched descriptor that come from an SRAM's read data: a
  // store read has header bits 55:49 cleared, and a staged line also takes
  // bits 48:16 from its batch.
  localparam logic [511:0] STORE_IMAGE_BITS = ~(512'h7f << 49);
  localparam logic [511:0] STAGING_IMAGE_BITS = ~(512'hff_ffff_ffff << 16);

  typedef enum int {EXP_MODEL, EXP_ACCEPT, EXP_RETRY} expect_t;

  typedef enum int {READY_ALWAYS, READY_NEVER, READY_TOGGLE, READY_RANDOM, READY_COUNT} ready_mode_t;

  typedef struct packed {
    logic        valid;
    logic        priv;
    logic [13:0] tag;
    logic [11:0] ctx;
  } pid_entry_t;

  // FAILURE REPORTING
  int errors;
  int notes;

  function automatic void fail(string msg);
    errors++;
    $display("ERROR: %s", msg);
    $display("BENCH FAIL");
    $error("%s", msg);
  endfunction

  function automatic void note(string msg);
    notes++;
    $display("NOTE: %s", msg);
  endfunction

  // DESCRIPTOR HELPERS
  function automatic logic [511:0] rewrite_header(logic [511:0] desc, logic [19:0] pasid, logic priv, logic [11:0] ctx);
    logic [511:0] result;
    result = desc;
    result[35:16] = pasid;
    result[36] = priv;
    result[48:37] = ctx;
    result[55:49] = '0;
    return result;
  endfunction

  function automatic logic [511:0] random_line(int salt);
    logic [511:0] line;
    for (int i = 0; i < 16; i++) line[32*i +: 32] = $urandom();
    line[7:0] = 8'h20 + 8'(salt & 8'h3f);
    line[63:32] = 32'(salt);
    return line;
  endfunction

  function automatic logic [511:0] make_plain(int salt);
    logic [511:0] desc;
    desc = random_line(salt);
    if (desc[7:0] == OP_BATCH) desc[7:0] = 8'h02;
    return desc;
  endfunction

  function automatic logic [511:0] make_batch(logic [47:0] array_addr, int count, logic [47:0] cmpl_addr);
    logic [511:0] desc;
    for (int i = 0; i < 16; i++) desc[32*i +: 32] = $urandom();
    desc[7:0] = OP_BATCH;
    desc[111:64] = array_addr;
    desc[134:128] = 7'(count);
    desc[239:192] = cmpl_addr;
    return desc;
  endfunction

  // HOST MEMORY
  // Lines are 64 bytes, keyed by address[47:6]. Unwritten lines read a
  // pattern of their own address.
  logic [511:0] memory[longint unsigned];
  logic [1:0]   memory_resp[longint unsigned];

  function automatic logic [511:0] line_at(longint unsigned line);
    logic [511:0] data;
    if (memory.exists(line)) return memory[line];
    for (int i = 0; i < 16; i++) data[32*i +: 32] = 32'(line) ^ (32'h9e37_79b9 * (i + 1));
    return data;
  endfunction

  function automatic logic [1:0] resp_at(longint unsigned line);
    if (memory_resp.exists(line)) return memory_resp[line];
    return 2'b00;
  endfunction

  // BATCH
  class batch_c;
    int id;
    int slice;
    int wq;
    logic [19:0] pasid;
    logic priv;
    logic [11:0] ctx;
    longint unsigned base_line;
    int count;
    logic [47:0] cmpl_addr;
    logic [7:0] status;
    bit status_either;             // process-ID miss and invalid count together
    bit fetches;                   // lines are to be read
    logic [511:0] lines[$];        // expected dispatched descriptors
    bit line_taken[$];
    int expect_dispatched;
    int dispatched;
    int requested[longint unsigned];
    int returned;
    int requests;
    longint take_cycle;
    longint aw_cycle;
    longint b_cycle;
    bit gone;                      // known to have left the store
    bit recorded;
    bit retried;
    bit accepted;
    longint first_dispatch;
    longint last_dispatch;
    bit order_reported;            // a line passed an earlier element of its queue

    function new();
      aw_cycle = -1;
      b_cycle = -1;
      first_dispatch = -1;
      last_dispatch = -1;
    endfunction

    function logic [255:0] record();
      logic [255:0] rec;
      rec = '0;
      rec[7:0] = status;
      rec[22:16] = 7'(expect_dispatched);
      rec[51:32] = pasid;
      rec[57:52] = 6'(wq);
      return rec;
    endfunction
  endclass

  // RING REQUEST
  class ring_request_c;
    bit write;
    logic [15:0] addr;
    logic [31:0] wdata;
    logic [5:0] dst;
    logic [5:0] src;
    bit sent;
    bit done;
    bit lost;
    logic [1:0] status;
    logic [31:0] rdata;
    longint sent_cycle;
    longint done_cycle;
    realtime sent_time;
  endclass

  // DISPATCH ORDER ELEMENT
  // A plain descriptor (one or two header variants while its process-ID
  // entry was being rewritten), a discarded one that may still hold a slot,
  // or a batch whose lines leave in any order.
  class elem_c;
    int write_id;
    bit is_batch;
    batch_c batch;
    logic [511:0] variant[$];
    bit optional;
    bit discarded;
  endclass

  // WRITE
  class write_c;
    int id;
    logic [511:0] desc;
    logic [19:0] pasid;
    logic [5:0] wq;
    logic [7:0] tag;
    expect_t expectation;
    bit is_batch;
    longint take_cycle;
    int removed_snap;              // removals of the queue seen at take
    int slice_removed_snap;
    int outcome;                   // 0 pending, 1 accept, 2 retry
    batch_c batch;
  endclass

  // TRANSFER AT AN ENGINE PORT
  typedef struct {
    int port;
    longint cycle;
    logic [511:0] desc;
    logic [19:0] pasid;
    logic priv;
    logic [11:0] ctx;
    logic [5:0] wq;
  } transfer_t;

  // REFERENCE MODEL AND SCOREBOARD
  class swq_model;

    // configuration as programmed
    logic [31:0] wq_cfg[QUEUES];
    int wq_cfg_unsure[QUEUES];
    pid_entry_t pid[SLICES][64];
    pid_entry_t pid_old[SLICES][64];
    int pid_unsure[SLICES][64];

    // admission state since the last reset
    int accepted_entries[QUEUES];
    int removed[QUEUES];
    int slice_accepted[SLICES];
    int slice_removed[SLICES];
    int unresolved[QUEUES];
    elem_c order[QUEUES][$];

    // writes, batches, records
    write_c writes[int];
    int next_write_id;
    batch_c batches[$];
    batch_c record_order[$];
    int next_batch_id;

    // errors the design must log
    logic [3:0] err_status[SLICES];
    logic [31:0] err_info[SLICES];
    logic [1:0] axi_err;

    // reset and BIST windows
    bit in_reset;
    longint reset_cycle;
    bit bist_window;

    // statistics
    longint answers;
    longint accepts;
    longint retries;
    int latency_max;
    longint dispatched_total;
    longint dispatched_port[2];
    longint records_total;
    longint order_checks;
    transfer_t pending_transfers[$];
    longint dispatch_cycle_last;

    // scan capture: the SRAMs drive an image of their inputs
    bit scan_images;
    logic [27:0] scan_table_wdata;     // process-ID table write data, the last ring write
    logic [511:0] store_wdata[SLICES]; // last store write of each slice
    int image_kind;                    // the last match: 0 exact, 1 store image, 2 staging image
    longint images_store[SLICES];
    longint images_staging[SLICES];

    function new();
      reset_state();
      for (int q = 0; q < QUEUES; q++) wq_cfg_unsure[q] = 0;
      for (int s = 0; s < SLICES; s++)
        for (int i = 0; i < 64; i++) pid_unsure[s][i] = 0;
      axi_err = '0;
      next_write_id = 1;
      next_batch_id = 1;
    endfunction

    // RESET STATE
    // Everything that a core reset or the end of a BIST run clears.
    function void clear_slices();
      for (int q = 0; q < QUEUES; q++) begin
        wq_cfg[q] = '0;
        accepted_entries[q] = 0;
        removed[q] = 0;
        unresolved[q] = 0;
        order[q].delete();
      end
      for (int s = 0; s < SLICES; s++) begin
        slice_accepted[s] = 0;
        slice_removed[s] = 0;
        err_status[s] = '0;
        err_info[s] = '0;
        for (int i = 0; i < 64; i++) begin
          pid[s][i] = '0;
          pid_old[s][i] = '0;
        end
      end
    endfunction

    function void reset_state();
      clear_slices();
      batches.delete();
      record_order.delete();
      axi_err = '0;
    endfunction

    // RESETS
    function void core_reset_begin(longint cycle);
      in_reset = 1;
      reset_cycle = cycle;
    endfunction

    function void core_reset_end(longint cycle);
      flush_transfers(cycle + 1);
      in_reset = 0;
      reset_state();
    endfunction

    function bit reset_due(longint cycle);
      return in_reset && cycle >= reset_cycle + RESET_SLACK;
    endfunction

    // BIST
    // Drain must be complete when the run starts, and the slices come
    // back in their reset state.
    function void bist_started(longint cycle);
      flush_transfers(cycle + 1);
      bist_window = 1;
      for (int q = 0; q < QUEUES; q++)
        foreach (order[q][i])
          if (!order[q][i].optional)
            fail($sformatf("BIST started with a descriptor of queue %0d still held (write %0d)", q, order[q][i].write_id));
      if (record_order.size() != 0)
        fail($sformatf("BIST started with %0d completion records unwritten", record_order.size()));
    endfunction

    function void bist_ended();
      bist_window = 0;
      clear_slices();
      batches.delete();
    endfunction

    // CONFIGURATION ACCESSES
    function bit is_slice_addr(logic [15:0] addr);
      return addr[15];
    endfunction

    function void cfg_begin(bit write, logic [15:0] addr, logic [31:0] data);
      int s;
      int offset;
      if (!write || !addr[15]) return;
      s = addr[14:12];
      offset = {addr[11:2], 2'b00};
      if (offset < 'h20) wq_cfg_unsure[s * 8 + offset / 4]++;
      else if (offset >= 'h400 && offset < 'h500) begin
        pid_unsure[s][(offset - 'h400) / 4]++;
        pid_old[s][(offset - 'h400) / 4] = pid[s][(offset - 'h400) / 4];
      end
    endfunction

    // status: 0 OKAY, 1 SLVERR, 2 DECERR, 3 lost (ring reset)
    function void cfg_end(bit write, logic [15:0] addr, logic [31:0] data, logic [1:0] status);
      int s;
      int offset;
      if (!write) return;
      if (!addr[15]) begin
        if ({addr[15:2], 2'b00} == 16'h000C && status == 2'd0) axi_err &= ~data[1:0];
        return;
      end
      s = addr[14:12];
      offset = {addr[11:2], 2'b00};
      if (offset < 'h20) begin
        if (status == 2'd0) wq_cfg[s * 8 + offset / 4] = data & 32'h0000_ff01;
        if (status != 2'd3) wq_cfg_unsure[s * 8 + offset / 4]--;
      end else if (offset == 'h44) begin
        if (status == 2'd0) err_status[s] &= ~data[3:0];
      end else if (offset >= 'h400 && offset < 'h500) begin
        if (status == 2'd0) pid[s][(offset - 'h400) / 4] = data[27:0];
        if (status != 2'd3) pid_unsure[s][(offset - 'h400) / 4]--;
      end
    endfunction

    // A test read settles a value that a lost access left open.
    function void cfg_resolve(logic [15:0] addr, logic [31:0] value);
      int s;
      int offset;
      s = addr[14:12];
      offset = {addr[11:2], 2'b00};
      if (offset < 'h20) begin
        wq_cfg[s * 8 + offset / 4] = value & 32'h0000_ff01;
        wq_cfg_unsure[s * 8 + offset / 4] = 0;
      end else if (offset >= 'h400 && offset < 'h500) begin
        pid[s][(offset - 'h400) / 4] = value[27:0];
        pid_unsure[s][(offset - 'h400) / 4] = 0;
      end
    endfunction

    function int effective_limit(int q);
      int limit;
      limit = wq_cfg[q][15:8];
      return (limit > 128) ? 128 : limit;
    endfunction

    // SUBMISSION
    function int new_write(logic [511:0] desc, logic [19:0] pasid, logic [5:0] wq, expect_t expectation);
      write_c w;
      w = new();
      w.id = next_write_id++;
      w.desc = desc;
      w.pasid = pasid;
      w.wq = wq;
      w.expectation = expectation;
      w.is_batch = desc[7:0] == OP_BATCH;
      writes[w.id] = w;
      return w.id;
    endfunction

    function void on_take(int id, logic [7:0] tag, longint cycle);
      write_c w;
      w = writes[id];
      w.tag = tag;
      w.take_cycle = cycle;
      w.removed_snap = removed[w.wq];
      w.slice_removed_snap = slice_removed[w.wq[5:3]];
      if (w.is_batch) begin
        w.batch = new();
        w.batch.id = next_batch_id++;
        w.batch.take_cycle = cycle;
        batches.push_back(w.batch);
      end
    endfunction

    // Tags that may be held when a batch write is steered at cycle t.
    function void tags_held(longint t, output int held_min, output int held_max);
      held_min = 0;
      held_max = 0;
      foreach (batches[i]) begin
        batch_c b;
        b = batches[i];
        if (b.take_cycle >= t) continue;
        if (b.accepted) begin
          if (b.aw_cycle < 0 || b.aw_cycle > t) held_min++;
          if (b.b_cycle < 0 || b.b_cycle + TAG_GRACE >= t) held_max++;
        end else if (b.retried) begin
          if (b.take_cycle + 4 >= t) held_max++;
        end else begin
          held_max++;
        end
      end
    endfunction

    function void on_answer(int id, bit retry, longint cycle);
      write_c w;
      int q;
      int s;
      int occupancy_max;
      int occupancy_min;
      int held_max;
      int held_min;
      int tags_min;
      int tags_max;
      bit enable_sure;
      bit disable_sure;
      bit must_accept;
      bit must_retry;
      string why;

      w = writes[id];
      q = w.wq;
      s = w.wq[5:3];
      answers++;
      if (cycle - w.take_cycle > latency_max) latency_max = int'(cycle - w.take_cycle);

      occupancy_max = accepted_entries[q] - w.removed_snap;
      occupancy_min = accepted_entries[q] - removed[q] - PIPE_BOUND - unresolved[q];
      held_max = slice_accepted[s] - w.slice_removed_snap;
      held_min = slice_accepted[s] - slice_removed[s] - PIPE_BOUND;
      for (int k = 0; k < 8; k++) held_min -= unresolved[s * 8 + k];
      tags_min = 0;
      tags_max = 0;
      if (w.is_batch) tags_held(w.take_cycle, tags_min, tags_max);

      enable_sure = wq_cfg_unsure[q] == 0 && wq_cfg[q][0];
      disable_sure = wq_cfg_unsure[q] == 0 && !wq_cfg[q][0];

      must_retry = 0;
      why = "";
      if (reset_due(cycle)) begin
        must_retry = 1;
        why = "core reset";
      end else if (disable_sure) begin
        must_retry = 1;
        why = "queue disabled";
      end else if (wq_cfg_unsure[q] == 0 && occupancy_min >= effective_limit(q)) begin
        must_retry = 1;
        why = $sformatf("occupancy at least %0d, limit %0d", occupancy_min, effective_limit(q));
      end else if (held_min >= SLOTS) begin
        must_retry = 1;
        why = "128 slots held";
      end else if (w.is_batch && tags_min >= NUM_BATCHES) begin
        must_retry = 1;
        why = "no completion tag free";
      end

      must_accept = !in_reset && !bist_window && enable_sure
                    && occupancy_max < effective_limit(q)
                    && held_max < SLOTS
                    && (!w.is_batch || tags_max < NUM_BATCHES);

      if (retry && must_accept)
        fail($sformatf("write %0d to queue %0d (tag %0h) retried: enabled, occupancy at most %0d below limit %0d, slice holds at most %0d%s",
                       id, q, w.tag, occupancy_max, effective_limit(q), held_max,
                       w.is_batch ? $sformatf(", tags held at most %0d", tags_max) : ""));
      if (!retry && must_retry)
        fail($sformatf("write %0d to queue %0d (tag %0h) accepted, must be retried: %s", id, q, w.tag, why));
      if (w.expectation == EXP_ACCEPT && retry)
        fail($sformatf("write %0d to queue %0d retried where the test expects accept", id, q));
      if (w.expectation == EXP_RETRY && !retry)
        fail($sformatf("write %0d to queue %0d accepted where the test expects retry", id, q));

      w.outcome = retry ? 2 : 1;
      if (retry) begin
        retries++;
        if (w.is_batch) w.batch.retried = 1;
        return;
      end
      accepts++;
      if (in_reset) return;
      accept(w);
    endfunction

    // ACCEPTANCE
    function void accept(write_c w);
      int q;
      int s;
      int index;
      pid_entry_t entry;
      pid_entry_t choices[$];
      bit hit[$];
      bit any_hit;
      bit any_miss;
      elem_c e;

      q = w.wq;
      s = w.wq[5:3];
      index = w.pasid[5:0];
      accepted_entries[q]++;
      slice_accepted[s]++;

      if (scan_images) begin
        entry = table_image(index);
        entry.valid = pid[s][index].valid;
        choices.push_back(entry);
      end else begin
        choices.push_back(pid[s][index]);
        if (pid_unsure[s][index] != 0) choices.push_back(pid_old[s][index]);
      end
      store_wdata[s] = rewrite_header(w.desc, w.pasid, choices[0].priv, choices[0].ctx);
      any_hit = 0;
      any_miss = 0;
      foreach (choices[i]) begin
        bit h;
        h = choices[i].valid && choices[i].tag == w.pasid[19:6];
        hit.push_back(h);
        if (h) any_hit = 1;
        else any_miss = 1;
      end

      if (!w.is_batch) begin
        e = new();
        e.write_id = w.id;
        e.is_batch = 0;
        foreach (choices[i])
          if (hit[i]) e.variant.push_back(rewrite_header(w.desc, w.pasid, choices[i].priv, choices[i].ctx));
        e.optional = any_miss;
        e.discarded = !any_hit;
        if (any_miss) unresolved[q]++;
        if (any_miss && !any_hit) begin
          err_status[s][0] = 1'b1;
          err_info[s] = {4'd1, 1'b0, 3'(q), 4'd0, w.pasid};
        end
        order[q].push_back(e);
        return;
      end

      // batch
      begin
        batch_c b;
        b = w.batch;
        b.accepted = 1;
        b.slice = s;
        b.wq = q;
        b.pasid = w.pasid;
        b.priv = choices[0].priv;
        b.ctx = choices[0].ctx;
        b.base_line = longint'(w.desc[111:70]);
        b.count = w.desc[134:128];
        b.cmpl_addr = {w.desc[239:197], 5'b0};
        if (choices.size() > 1) note($sformatf("batch write %0d met a process-ID entry being rewritten", w.id));
        unresolved[q]++;
        if (!hit[0]) begin
          b.status = ST_MISS;
          b.status_either = b.count == 0 || b.count > 64;
          b.fetches = 0;
          err_status[s][1] = 1'b1;
          err_info[s] = {4'd2, 1'b0, 3'(q), 4'd0, w.pasid};
        end else if (b.count == 0 || b.count > 64) begin
          b.status = ST_BAD_COUNT;
          b.fetches = 0;
          err_status[s][3] = 1'b1;
          err_info[s] = {4'd4, 1'b0, 3'(q), 4'd0, w.pasid};
        end else begin
          bit read_error;
          b.fetches = 1;
          read_error = 0;
          for (int i = 0; i < b.count; i++) begin
            longint unsigned line;
            line = b.base_line + i;
            if (resp_at(line) != 2'b00) read_error = 1;
            else begin
              b.lines.push_back(rewrite_header(line_at(line), b.pasid, b.priv, b.ctx));
              b.line_taken.push_back(0);
            end
          end
          b.status = read_error ? ST_READ_ERROR : ST_SUCCESS;
          if (read_error) begin
            err_status[s][2] = 1'b1;
            err_info[s] = {4'd3, 1'b0, 3'(q), 4'd0, w.pasid};
            axi_err[0] = 1'b1;
          end
        end
        b.expect_dispatched = b.lines.size();
        record_order.push_back(b);
        if (b.lines.size() != 0) begin
          e = new();
          e.write_id = w.id;
          e.is_batch = 1;
          e.batch = b;
          order[q].push_back(e);
        end
      end
    endfunction

    // REMOVAL FROM THE STORE
    function void count_removed(int q);
      removed[q]++;
      slice_removed[q / 8]++;
    endfunction

    function void batch_gone(batch_c b);
      if (b.gone) return;
      b.gone = 1;
      count_removed(b.wq);
      unresolved[b.wq]--;
    endfunction

    // Drop leading elements that will never be dispatched.
    function void drop_discarded(int q);
      while (order[q].size() != 0 && order[q][0].discarded) begin
        count_removed(q);
        unresolved[q]--;
        void'(order[q].pop_front());
      end
    endfunction

    // DISPATCH
    function void on_transfer(transfer_t t);
      if (pending_transfers.size() != 0 && pending_transfers[0].cycle != t.cycle) flush_transfers(t.cycle);
      pending_transfers.push_back(t);
    endfunction

    // Element that a transfer may take, without changing anything. Plain
    // descriptors keep their order, and are not ordered against the lines of
    // a batch accepted before them. A batch line is found wherever its batch
    // stands, so that match_head can name what it passed.
    function int find_match(transfer_t t, output int line_index);
      int q;
      q = t.wq;
      line_index = -1;
      image_kind = 0;
      foreach (order[q][i])
        if (order[q][i].is_batch)
          foreach (order[q][i].batch.lines[k])
            if (!order[q][i].batch.line_taken[k] && order[q][i].batch.lines[k] == t.desc) begin
              line_index = k;
              return i;
            end
      if (scan_images) return find_image(t, line_index);
      foreach (order[q][i]) begin
        elem_c e;
        e = order[q][i];
        if (e.is_batch || e.discarded) continue;
        foreach (e.variant[k])
          if (e.variant[k] == t.desc) return i;
        if (!e.optional) break;
      end
      return -1;
    endfunction

    // SCAN IMAGES
    // In scan mode every SRAM wrapper drives onto read data bit i its write
    // data bit i XORed with bit i % 8 of the byte {we, ce, addr[5:0]}, so
    // every byte of a read is the same byte off the write data. The table's
    // port is idle when its read data is compared, so its byte is the
    // looked-up address alone. A bank's byte depends on its next access,
    // which the ports do not show, so it is taken from the opcode byte and
    // every other byte must agree with it.
    function pid_entry_t table_image(logic [5:0] entry);
      logic [27:0] image;
      for (int i = 0; i < 28; i++)
        image[i] = scan_table_wdata[i] ^ ((i % 8 < 6) ? entry[i % 8] : 1'b0);
      return image;
    endfunction

    function bit is_image(logic [511:0] data, logic [511:0] base, logic [511:0] bits);
      logic [511:0] difference;
      difference = data ^ base;
      return ((difference ^ {64{difference[7:0]}}) & bits) == '0;
    endfunction

    // A line drained from the staging buffer is an image of the last beat
    // that the slice took, the batch's last line, with header bits 48:16 from
    // the batch. Lines granted as they arrive take no SRAM and come first,
    // so an image takes the last line not yet dispatched. A descriptor read
    // from the store is an image of the slice's last store write, and takes
    // the queue's next descriptor, whatever that held.
    function int find_image(transfer_t t, output int line_index);
      int q;
      int s;
      q = t.wq;
      s = t.wq[5:3];
      line_index = -1;
      foreach (order[q][i])
        if (order[q][i].is_batch) begin
          batch_c b;
          b = order[q][i].batch;
          if (t.desc[48:16] != {b.ctx, b.priv, b.pasid}) continue;
          if (!is_image(t.desc, line_at(b.base_line + b.count - 1), STAGING_IMAGE_BITS)) continue;
          for (int k = b.lines.size() - 1; k >= 0 && line_index < 0; k--)
            if (!b.line_taken[k]) line_index = k;
          if (line_index < 0) continue;
          image_kind = 2;
          return i;
        end
      foreach (order[q][i]) begin
        if (order[q][i].is_batch || order[q][i].discarded) continue;
        if (!is_image(t.desc, store_wdata[s], STORE_IMAGE_BITS)) return -1;
        image_kind = 1;
        return i;
      end
      return -1;
    endfunction

    function void remove_element(int q, int index);
      elem_c e;
      e = order[q][index];
      if (!e.is_batch) count_removed(q);
      if (e.optional) unresolved[q]--;
      order[q].delete(index);
    endfunction

    // A batch's lines take the batch's place in its queue. Every element still
    // ahead of the batch was accepted before it, so the line fails the check
    // if it finds a plain descriptor there (unless that one may have been
    // discarded) or an earlier batch with lines still to leave. Transfers of
    // one cycle are matched in queue order, so one that leaves beside the line
    // has gone already. Each batch is reported once.
    function void check_line_order(transfer_t t, int index, int line_index);
      int q;
      elem_c e;
      q = t.wq;
      e = order[q][index];
      if (e.batch.order_reported) return;
      for (int i = 0; i < index; i++) begin
        elem_c ahead;
        ahead = order[q][i];
        if (ahead.discarded || ahead.optional) continue;
        e.batch.order_reported = 1;
        if (ahead.is_batch)
          fail($sformatf("port %0d cycle %0d: queue %0d order broken, line %0d of batch write %0d left before line %0d of batch write %0d, accepted earlier",
                         t.port, t.cycle, q, line_index, e.write_id, first_open_line(ahead.batch), ahead.write_id));
        else
          fail($sformatf("port %0d cycle %0d: queue %0d order broken, line %0d of batch write %0d left before write %0d, accepted earlier",
                         t.port, t.cycle, q, line_index, e.write_id, ahead.write_id));
        return;
      end
    endfunction

    function int first_open_line(batch_c b);
      foreach (b.line_taken[k])
        if (!b.line_taken[k]) return k;
      return -1;
    endfunction

    function bit match_head(transfer_t t, bit report);
      int q;
      int index;
      int line_index;
      elem_c e;
      q = t.wq;
      drop_discarded(q);
      index = find_match(t, line_index);
      if (index < 0) begin
        if (report) report_mismatch(t);
        return 0;
      end
      if (image_kind == 1) images_store[q / 8]++;
      if (image_kind == 2) images_staging[q / 8]++;
      e = order[q][index];
      if (e.is_batch) begin
        check_line_order(t, index, line_index);
        e.batch.line_taken[line_index] = 1;
        e.batch.dispatched++;
        if (e.batch.first_dispatch < 0) e.batch.first_dispatch = t.cycle;
        e.batch.last_dispatch = t.cycle;
        if (e.batch.dispatched == e.batch.lines.size()) order[q].delete(index);
        return 1;
      end

      // plain: optional ones passed over were discarded
      for (int i = index - 1; i >= 0; i--)
        if (!order[q][i].is_batch) begin
          remove_element(q, i);
          index--;
        end
      remove_element(q, index);
      return 1;
    endfunction

    function string describe(transfer_t t);
      return $sformatf("header %h", t.desc[63:0]);
    endfunction

    function void report_mismatch(transfer_t t);
      int q;
      int pending;
      q = t.wq;
      if (scan_images) begin
        fail($sformatf("port %0d cycle %0d: descriptor of queue %0d is no image of the slice's last store write or staged beat, header %h, differs from the store write by %h",
                       t.port, t.cycle, q, t.desc[63:0], t.desc ^ store_wdata[q / 8]));
        return;
      end
      pending = -1;
      foreach (order[q][i])
        if (pending < 0 && !order[q][i].is_batch && !order[q][i].discarded && !order[q][i].optional) pending = i;
      foreach (order[q][k]) begin
        elem_c e;
        e = order[q][k];
        if (!e.is_batch)
          foreach (e.variant[i])
            if (e.variant[i] == t.desc) begin
              fail($sformatf("port %0d cycle %0d: queue %0d order broken, write %0d left before write %0d, accepted earlier",
                             t.port, t.cycle, q, e.write_id, (pending >= 0) ? order[q][pending].write_id : -1));
              return;
            end
      end
      for (int p = 0; p < QUEUES; p++)
        foreach (order[p][k]) begin
          elem_c e;
          e = order[p][k];
          if (!e.is_batch) begin
            foreach (e.variant[i])
              if (e.variant[i][511:56] == t.desc[511:56] && e.variant[i][15:0] == t.desc[15:0]) begin
                fail($sformatf("port %0d cycle %0d: write %0d of queue %0d left with queue %0d or a wrong header (%h, expected %h)",
                               t.port, t.cycle, e.write_id, p, q, t.desc[63:0], e.variant[i][63:0]));
                return;
              end
          end else begin
            foreach (e.batch.lines[i])
              if (e.batch.lines[i][511:56] == t.desc[511:56] && e.batch.lines[i][15:0] == t.desc[15:0]) begin
                fail($sformatf("port %0d cycle %0d: line %0d of batch write %0d (queue %0d) left as queue %0d, header %h, expected %h%s",
                               t.port, t.cycle, i, e.write_id, p, q, t.desc[63:0], e.batch.lines[i][63:0],
                               e.batch.line_taken[i] ? " (already dispatched once)" : ""));
                return;
              end
          end
        end
      fail($sformatf("port %0d cycle %0d: unknown or duplicated descriptor for queue %0d, %s", t.port, t.cycle, q, describe(t)));
    endfunction

    function void check_port_fields(transfer_t t);
      if (t.pasid !== t.desc[35:16] || t.priv !== t.desc[36] || t.ctx !== t.desc[48:37])
        fail($sformatf("port %0d cycle %0d: pasid/priv/ctx ports %h/%b/%h differ from the header %h/%b/%h",
                       t.port, t.cycle, t.pasid, t.priv, t.ctx, t.desc[35:16], t.desc[36], t.desc[48:37]));
      if (t.desc[55:49] !== '0)
        fail($sformatf("port %0d cycle %0d: header bits 55:49 are %h, not 0", t.port, t.cycle, t.desc[55:49]));
    endfunction

    // Transfers of one cycle are matched together, since two descriptors
    // of one queue may leave in the same cycle in either order. The one whose
    // element was accepted first is matched first.
    function void flush_transfers(longint until_cycle);
      transfer_t now[$];
      while (pending_transfers.size() != 0 && pending_transfers[0].cycle < until_cycle) begin
        now.delete();
        now.push_back(pending_transfers.pop_front());
        while (pending_transfers.size() != 0 && pending_transfers[0].cycle == now[0].cycle)
          now.push_back(pending_transfers.pop_front());
        if (now.size() == 2 && now[0].wq == now[1].wq) begin
          int unused;
          int first;
          int second;
          first = find_match(now[0], unused);
          second = find_match(now[1], unused);
          if (second >= 0 && (first < 0 || second < first)) begin
            transfer_t earlier;
            earlier = now[0];
            now[0] = now[1];
            now[1] = earlier;
          end
        end
        foreach (now[i]) begin
          check_port_fields(now[i]);
          dispatched_total++;
          dispatched_port[now[i].port]++;
          dispatch_cycle_last = now[i].cycle;
          void'(match_head(now[i], 1));
          order_checks++;
        end
      end
    endfunction

    // FETCH
    function batch_c batch_for_line(int slice, longint unsigned line);
      foreach (batches[i]) begin
        batch_c b;
        b = batches[i];
        if (b.accepted && b.slice == slice && b.fetches && !b.recorded
            && line >= b.base_line && line < b.base_line + b.count)
          return b;
      end
      return null;
    endfunction

    function void on_ar(logic [3:0] id, logic [47:0] addr, int beats, longint cycle);
      batch_c b;
      longint unsigned line;
      line = longint'(addr[47:6]);
      if (id[3]) begin
        fail($sformatf("cycle %0d: ARID %h has bit 3 set", cycle, id));
        return;
      end
      b = batch_for_line(id[2:0], line);
      if (b == null) begin
        fail($sformatf("cycle %0d: read burst from slice %0d at %h for %0d beats belongs to no batch of that slice", cycle, id, addr, beats));
        return;
      end
      if (line + beats > b.base_line + b.count)
        fail($sformatf("cycle %0d: read burst at %h for %0d beats runs past the array of batch write %0d (%0d lines)",
                       cycle, addr, beats, b.id, b.count));
      foreach (batches[i])
        if (batches[i] != b && batches[i].accepted && batches[i].slice == b.slice && batches[i].fetches
            && batches[i].requests != 0 && batches[i].returned < batches[i].count && !batches[i].recorded)
          fail($sformatf("cycle %0d: slice %0d fetches for a second batch while lines of another are outstanding", cycle, b.slice));
      for (int i = 0; i < beats; i++) begin
        if (b.requested.exists(line + i))
          fail($sformatf("cycle %0d: line %h of a batch of slice %0d is read twice", cycle, (line + i) << 6, b.slice));
        b.requested[line + i] = 1;
        b.requests++;
      end
      batch_gone(b);
    endfunction

    function void on_beat(logic [3:0] id, longint unsigned line);
      batch_c b;
      b = batch_for_line(id[2:0], line);
      if (b != null) b.returned++;
    endfunction

    // COMPLETION RECORDS
    function void on_aw_taken(logic [47:0] addr, longint cycle);
      foreach (record_order[i])
        if (record_order[i].aw_cycle < 0) begin
          record_order[i].aw_cycle = cycle;
          return;
        end
    endfunction

    function void on_record(logic [47:0] addr, logic [255:0] data, longint cycle);
      batch_c b;
      logic [255:0] expected;
      if (record_order.size() == 0) begin
        if (!in_reset) fail($sformatf("cycle %0d: completion record to %h with no batch outstanding (data %h)", cycle, addr, data));
        return;
      end
      b = record_order[0];
      expected = b.record();
      records_total++;
      if (addr !== b.cmpl_addr) begin
        foreach (record_order[i])
          if (record_order[i].cmpl_addr == addr) begin
            fail($sformatf("cycle %0d: completion record of batch %0d (queue %0d) written before that of batch %0d (queue %0d), which was accepted first",
                           cycle, record_order[i].id, record_order[i].wq, b.id, b.wq));
            return;
          end
        fail($sformatf("cycle %0d: completion record at %h, expected %h for batch %0d of queue %0d", cycle, addr, b.cmpl_addr, b.id, b.wq));
        void'(record_order.pop_front());
        return;
      end
      if (b.status_either && (data[7:0] == ST_MISS || data[7:0] == ST_BAD_COUNT)) expected[7:0] = data[7:0];
      if (data !== expected)
        fail($sformatf("cycle %0d: completion record of batch %0d (queue %0d) is %h, expected %h (status %h count %0d)",
                       cycle, b.id, b.wq, data[63:0], expected[63:0], b.status, b.expect_dispatched));
      if (b.fetches && b.returned != b.count && !in_reset)
        fail($sformatf("cycle %0d: completion record of batch %0d written after %0d of %0d lines returned",
                       cycle, b.id, b.returned, b.count));
      if (b.fetches && b.requests != b.count)
        fail($sformatf("cycle %0d: batch %0d completed after reading %0d of %0d lines", cycle, b.id, b.requests, b.count));
      if (!b.fetches && b.requests != 0)
        fail($sformatf("cycle %0d: batch %0d with status %h read %0d lines", cycle, b.id, b.status, b.requests));
      b.recorded = 1;
      batch_gone(b);
      void'(record_order.pop_front());
    endfunction

    function void on_bresp(logic [1:0] resp, longint cycle);
      foreach (batches[i])
        if (batches[i].recorded && batches[i].b_cycle < 0) begin
          batches[i].b_cycle = cycle;
          break;
        end
      if (resp != 2'b00) axi_err[1] = 1'b1;
      // forget batches that are fully done
      while (batches.size() != 0 && ((batches[0].recorded && batches[0].b_cycle >= 0) || batches[0].retried)
             && batches[0].take_cycle + 64 < cycle)
        void'(batches.pop_front());
    endfunction

    // QUIESCENCE
    // Once the design is idle, every discarded descriptor has left the store.
    function void quiesce(longint cycle);
      flush_transfers(cycle + 1);
      for (int q = 0; q < QUEUES; q++) begin
        int keep;
        keep = 0;
        while (order[q].size() > keep) begin
          if (order[q][keep].optional) begin
            count_removed(q);
            unresolved[q]--;
            order[q].delete(keep);
          end else keep++;
        end
      end
    endfunction

    function int outstanding();
      int count;
      count = record_order.size();
      for (int q = 0; q < QUEUES; q++)
        foreach (order[q][i])
          if (!order[q][i].optional) count++;
      return count;
    endfunction

    function void report_outstanding();
      for (int q = 0; q < QUEUES; q++)
        foreach (order[q][i])
          if (!order[q][i].optional) begin
            if (order[q][i].is_batch)
              fail($sformatf("queue %0d: batch write %0d dispatched %0d of %0d lines", q, order[q][i].write_id,
                             order[q][i].batch.dispatched, order[q][i].batch.lines.size()));
            else
              fail($sformatf("queue %0d: accepted write %0d was never dispatched", q, order[q][i].write_id));
          end
      foreach (record_order[i])
        fail($sformatf("completion record of batch %0d (queue %0d, status %h) was never written", record_order[i].id,
                       record_order[i].wq, record_order[i].status));
    endfunction

    // held descriptors of a queue, as far as the bench can tell
    function int held(int q);
      return accepted_entries[q] - removed[q];
    endfunction

  endclass

  swq_model model;

endpackage
