// Dispatch arbiter: up to two slices a cycle onto the two engine lanes, read beats first.
module swq_disp_arb #(
  parameter int DEPTH = 5
) (
  input  logic                      core_clk,
  input  logic                      rst_n,
  input  logic [7:0]                disp_push,
  input  logic                      beat_valid,
  input  logic [2:0]                beat_slice,
  input  logic [1:0]                pop,           // an entry moves to the port register at this edge
  input  logic [1:0]                leave,         // a descriptor left the port at the last edge
  input  logic [1:0][2:0]           leave_slice,
  output logic [7:0]                grant,         // arbiter register, to the column registers
  output logic [7:0]                grant_beat,
  output logic [7:0]                grant_lane,
  output logic [1:0]                write_valid,   // a granted descriptor reaches the queue at this edge
  output logic [1:0][2:0]           write_slice,
  output logic                      busy
);

  // A slice's descriptors between grant and departure fit in its lane's queue,
  // the port register and the departure register.
  localparam int OPEN_BITS = $clog2(DEPTH + 3);

  logic [7:0]           push_seen;
  logic                 beat_seen;
  logic [7:0]           beat_onehot;       // the slice of the beat, decoded on arrival
  logic [7:0][1:0]      held;              // pushed and not yet granted, 0 to 2
  logic [7:0][OPEN_BITS-1:0] outstanding;  // granted and not yet seen leaving a port
  logic [7:0][OPEN_BITS-1:0] open_up;
  logic [7:0][OPEN_BITS-1:0] open_down;
  logic [7:0][1:0]      held_up;
  logic [7:0][1:0]      held_down;
  logic [7:0]           lane_next;         // lane of the slice's next grant
  logic [7:0]           waiting;           // held or pushed: the slice may be granted
  logic [1:0][3:0]      reserved;          // queue entries held or granted
  logic [1:0][3:0]      reserved_kept;
  logic [1:0][3:0]      reserved_after_pop;
  logic [1:0]           room;
  logic                 beat_lane;
  logic                 beat_go;
  logic [1:0]           lane_open;
  logic [1:0]           lane_busy_beat;
  logic [1:0]           lane_taken;        // the lane carries a grant decided now
  logic [1:0][7:0]      request;
  logic [1:0][7:0]      pick;
  logic [7:0]           take;
  logic [7:0]           beat_take;
  logic [7:0]           granted_now;
  logic [7:0]           leaving;
  logic [7:0]           balance_lane;
  logic [7:0]           move_lane;
  logic [1:0]           room_last;
  logic [1:0]           blocked;           // no room in this cycle or the last
  logic [1:0]           flight_1;          // decided last cycle (arbiter register)
  logic [1:0]           flight_2;          // column grant register
  logic [1:0]           flight_3;          // slice output register, on the lane
  logic [1:0][2:0]      slice_code;
  logic [1:0][2:0]      slice_2;
  logic [1:0][2:0]      slice_3;
  logic [1:0][7:0]      lane_grants;

  // INPUT REGISTERS
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      push_seen <= '0;
      beat_seen <= 1'b0;
      beat_onehot <= '0;
    end else begin
      push_seen <= disp_push;
      beat_seen <= beat_valid;
      beat_onehot <= beat_valid ? 8'd1 << beat_slice : 8'd0;
    end
  end

  // LANE ROOM
  // A lane takes a grant only if its queue will have a free entry when the
  // descriptor arrives. The count takes each grant at once and gives the entry
  // back at the edge at which it moves on to the port register, so the decision
  // logic reads a register and never the engine's ready.
  for (genvar l = 0; l < 2; l++) begin : g_room
    assign reserved_kept[l] = lane_taken[l] ? reserved[l] + 1'b1 : reserved[l];
    assign reserved_after_pop[l] = lane_taken[l] ? reserved[l] : reserved[l] - 1'b1;

    // room (reserved below DEPTH) is kept as a register of its own
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        reserved[l] <= '0;
        room[l] <= 1'b1;
      end else begin
        reserved[l] <= pop[l] ? reserved_after_pop[l] : reserved_kept[l];
        room[l] <= pop[l] ? reserved_after_pop[l] < 4'(DEPTH) : reserved_kept[l] < 4'(DEPTH);
      end
    end
  end

  // BEAT GRANT
  // A beat goes straight to the slice's output register only while the slice
  // holds no descriptor in its output queue: that queue can hold descriptors
  // of the batch's own queue, read before the batch, which the line must not
  // pass. Otherwise the line goes to the staging buffer and drains behind them.
  assign beat_lane = |(beat_onehot & lane_next);
  assign beat_go = beat_seen & room[beat_lane] & ~|(beat_onehot & waiting);
  assign lane_busy_beat[0] = beat_go & ~beat_lane;
  assign lane_busy_beat[1] = beat_go & beat_lane;
  assign lane_open = room & ~lane_busy_beat;
  assign beat_take = beat_onehot & {8{beat_go}};

  // QUEUE GRANTS
  // Each slice asks on one lane only, so the two lane arbiters never pick the
  // same slice. A slice whose beat is granted holds nothing (above), so it
  // never asks in the same cycle.
  assign request[0] = waiting & ~lane_next;
  assign request[1] = waiting & lane_next;

  for (genvar l = 0; l < 2; l++) begin : g_lane
    swq_rr_arb #(
      .N(8)
    ) u_rr (
      .core_clk (core_clk),
      .rst_n    (rst_n),
      .request  (request[l]),
      .advance  (lane_open[l]),
      .pick     (pick[l])
    );
  end

  assign take = (pick[0] & {8{lane_open[0]}}) | (pick[1] & {8{lane_open[1]}});
  assign lane_taken = lane_busy_beat | (lane_open & {|request[1], |request[0]});
  assign granted_now = take | beat_take;

  // HELD DESCRIPTORS PER SLICE
  for (genvar s = 0; s < 8; s++) begin : g_held
    assign held_up[s] = push_seen[s] ? held[s] + 2'd1 : held[s];
    assign held_down[s] = push_seen[s] ? held[s] : held[s] - 2'd1;

    // waiting stands for held above zero or a push seen, and is kept as a
    // register of its own to take three gates out of the grant loop.
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        held[s] <= '0;
        waiting[s] <= 1'b0;
      end else begin
        held[s] <= take[s] ? held_down[s] : held_up[s];
        waiting[s] <= (take[s] ? |held_down[s] : |held_up[s]) | disp_push[s];
      end
    end
  end

  // LANE OF EACH SLICE
  // A slice keeps its lane while any of its descriptors is granted and has not
  // left the port, so its descriptors leave in grant order. An idle slice takes
  // the lane with fewer entries reserved, and its own parity lane on a tie.
  // A waiting slice keeps its lane too, and moves only when that lane has had
  // no room for two cycles running and the other lane has not. With both
  // engines toggling their ready, room alternates between the lanes, and a
  // slice that followed it would always land on the full one.
  always_ff @(posedge core_clk) begin
    if (!rst_n)
      room_last <= '1;
    else
      room_last <= room;
  end

  assign blocked = ~room & ~room_last;

  for (genvar s = 0; s < 8; s++) begin : g_pin
    assign move_lane[s] = lane_next[s] ? blocked[1] & ~blocked[0] : blocked[0] & ~blocked[1];

    assign leaving[s] = (leave[0] & (leave_slice[0] == 3'(s))) | (leave[1] & (leave_slice[1] == 3'(s)));

    assign open_up[s] = leaving[s] ? outstanding[s] : outstanding[s] + 1'b1;
    assign open_down[s] = leaving[s] ? outstanding[s] - 1'b1 : outstanding[s];

    if (s % 2 == 0) begin : g_even
      assign balance_lane[s] = reserved[1] < reserved[0];
    end else begin : g_odd
      assign balance_lane[s] = reserved[1] <= reserved[0];
    end

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        outstanding[s] <= '0;
        lane_next[s] <= 1'(s % 2);
      end else begin
        outstanding[s] <= granted_now[s] ? open_up[s] : open_down[s];
        if (!granted_now[s] && (outstanding[s] == OPEN_BITS'(leaving[s])))
          lane_next[s] <= waiting[s] ? lane_next[s] ^ move_lane[s] : balance_lane[s];
      end
    end
  end

  // ARBITER REGISTER
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      grant <= '0;
      grant_beat <= '0;
    end else begin
      grant <= take;
      grant_beat <= beat_take;
    end
  end

  always_ff @(posedge core_clk) begin
    grant_lane <= lane_next;
  end

  // LANE PIPELINE IN THE EAST CAP
  assign lane_grants[0] = (grant | grant_beat) & ~grant_lane;
  assign lane_grants[1] = (grant | grant_beat) & grant_lane;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      flight_1 <= '0;
      flight_2 <= '0;
      flight_3 <= '0;
    end else begin
      flight_1 <= lane_taken;
      flight_2 <= flight_1;
      flight_3 <= flight_2;
    end
  end

  always_comb begin
    slice_code = '0;
    for (int l = 0; l < 2; l++) begin
      for (int s = 0; s < 8; s++) begin
        slice_code[l] = slice_code[l] | (3'(s) & {3{lane_grants[l][s]}});
      end
    end
  end

  always_ff @(posedge core_clk) begin
    slice_2 <= slice_code;
    slice_3 <= slice_2;
  end

  assign write_valid = flight_3;
  assign write_slice = slice_3;

  assign busy = beat_seen | (|flight_1) | (|flight_2) | (|flight_3);

  // The slice's output queue has two entries, and its descriptors in flight
  // stay within the bound of OPEN_BITS.
  for (genvar s = 0; s < 8; s++) begin : g_check
    assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1) held[s] <= 2'd2);
    assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1) outstanding[s] <= OPEN_BITS'(DEPTH + 2));
  end

endmodule
