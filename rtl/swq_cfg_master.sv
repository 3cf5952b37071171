// Core side of the ring crossing, top registers and configuration bus master.
module swq_cfg_master #(
  parameter int NUM_BATCHES = 32
) (
  input  logic        core_clk,
  input  logic        rst_n,

  // ring crossing
  input  logic        cross_req,          // ring domain
  input  logic        cross_write,        // ring domain, held while cross_req is high
  input  logic [15:2] cross_addr,
  input  logic [31:0] cross_wdata,
  output logic        core_ack,
  output logic [1:0]  core_status,        // held while core_ack is high
  output logic [31:0] core_rdata,
  output logic        core_up,

  // BIST result reads
  input  logic        bist_read,          // level until bist_read_done
  input  logic [2:0]  bist_read_slice,
  input  logic [11:0] bist_read_offset,
  output logic        bist_read_done,
  output logic [31:0] bist_read_data,
  output logic        bus_idle,
  input  logic        bist_running,
  input  logic        bist_result_valid,

  // configuration bus
  output logic [7:0]  cfg_valid,
  output logic        cfg_write,
  output logic [11:0] cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic        cfg_rvalid,
  input  logic [31:0] cfg_rdata,
  output logic        pid_slot_req,
  input  logic        pid_slot_go,

  // top register sources
  input  logic        ing_open,
  input  logic [6:0]  cmpl_free,
  input  logic [1:0]  axi_err,
  output logic [1:0]  axi_err_clear
);

  localparam logic [1:0] STATUS_OKAY   = 2'd0;
  localparam logic [1:0] STATUS_SLVERR = 2'd1;

  typedef enum logic [2:0] {
    BUS_IDLE,
    BUS_TOP,
    BUS_SLOT,
    BUS_ISSUE,
    BUS_WAIT,
    BUS_DONE
  } bus_state_t;

  bus_state_t state;
  logic       req_sync;
  logic       req_prev;
  logic       armed;
  logic       abandoned;
  logic [2:0] wake;

  logic       access_ring;
  logic       access_error;
  logic [2:0] access_slice;
  logic [31:0] access_data;

  logic        answer_valid;
  logic [31:0] answer_data;

  // CROSSING IN
  swq_sync #(.STAGES(2)) u_req_sync (
    .clk (core_clk),
    .d   (cross_req),
    .q   (req_sync)
  );

  // A request is taken only on a rising edge of the synchronised req. The
  // previous value resets to 1, so a request pending across a core reset is
  // never taken. The ring side answers it after seeing core_up low. No ring
  // request is taken while the acknowledge of the last one is still up.
  logic rise;
  logic take_ring;
  logic take_bist;

  assign rise      = req_sync & ~req_prev;
  assign take_ring = (state == BUS_IDLE) & core_up & ~core_ack & (armed | rise);
  assign take_bist = (state == BUS_IDLE) & core_up & ~take_ring & bist_read & ~bist_read_done;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      req_prev  <= 1'b1;
      armed     <= 1'b0;
      abandoned <= 1'b0;
    end else begin
      req_prev  <= req_sync;
      armed     <= (armed | rise) & req_sync & ~take_ring;
      abandoned <= ~take_ring & (abandoned | ~req_sync);
    end
  end

  // WAKE-UP
  // core_up rises eight cycles after reset, which is longer than a ring clock
  // period, so the ring side sees every core reset. No access starts before it.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      wake    <= 3'd0;
      core_up <= 1'b0;
    end else begin
      if (wake != 3'd7) begin
        wake <= wake + 3'd1;
      end
      core_up <= (wake == 3'd7);
    end
  end

  // ACCESS DECODE
  logic next_top;
  logic next_pid;

  assign next_top = ~cross_addr[15];
  assign next_pid = (cross_addr[11:8] == 4'h4);

  // BUS STATE
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      state          <= BUS_IDLE;
      cfg_valid      <= 8'd0;
      pid_slot_req   <= 1'b0;
      core_ack       <= 1'b0;
      bist_read_done <= 1'b0;
      axi_err_clear  <= 2'b00;
    end else begin
      cfg_valid      <= 8'd0;
      bist_read_done <= 1'b0;
      axi_err_clear  <= 2'b00;

      case (state)
        BUS_IDLE: begin
          if (take_ring) begin
            if (next_top) begin
              state <= BUS_TOP;
            end else if (bist_running) begin
              state <= BUS_DONE;
            end else if (next_pid) begin
              state        <= BUS_SLOT;
              pid_slot_req <= 1'b1;
            end else begin
              state <= BUS_ISSUE;
            end
          end else if (take_bist) begin
            state <= BUS_ISSUE;
          end
        end

        BUS_TOP: begin
          if (cfg_write && cfg_addr[4:2] == 3'd3) begin
            axi_err_clear <= cfg_wdata[1:0];
          end
          state <= BUS_DONE;
        end

        BUS_SLOT: begin
          if (pid_slot_go) begin
            cfg_valid[access_slice] <= 1'b1;
            pid_slot_req            <= 1'b0;
            state                   <= BUS_WAIT;
          end
        end

        BUS_ISSUE: begin
          cfg_valid[access_slice] <= 1'b1;
          state                   <= BUS_WAIT;
        end

        // Every slice answers reads and writes alike.
        BUS_WAIT: begin
          if (answer_valid) begin
            state <= BUS_DONE;
          end
        end

        // The bus is free again at once. The acknowledge stays up on its own
        // until the synchronised req falls, which needs ring_clk, and BIST
        // reads go ahead meanwhile.
        BUS_DONE: begin
          if (!access_ring) begin
            bist_read_done <= 1'b1;
          end else if (!abandoned) begin
            core_ack <= 1'b1;
          end
          state <= BUS_IDLE;
        end

        default: begin
          state <= BUS_IDLE;
        end
      endcase

      if (core_ack && !req_sync) begin
        core_ack <= 1'b0;
      end
    end
  end

  assign bus_idle = (state == BUS_IDLE);

  // ACCESS REGISTERS
  // cfg_write, cfg_addr and cfg_wdata hold the access from take to answer.
  always_ff @(posedge core_clk) begin
    if (take_ring) begin
      access_ring  <= 1'b1;
      access_error <= bist_running & ~next_top;
      access_slice <= cross_addr[14:12];
      cfg_write    <= cross_write;
      cfg_addr     <= {cross_addr[11:2], 2'b00};
      cfg_wdata    <= cross_wdata;
    end else if (take_bist) begin
      access_ring  <= 1'b0;
      access_error <= 1'b0;
      access_slice <= bist_read_slice;
      cfg_write    <= 1'b0;
      cfg_addr     <= bist_read_offset;
    end
  end

  // ANSWER CAPTURE
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      answer_valid <= 1'b0;
    end else begin
      answer_valid <= cfg_rvalid;
    end
  end

  always_ff @(posedge core_clk) begin
    answer_data <= cfg_rdata;
  end

  // TOP REGISTERS
  logic [31:0] top_rdata;

  always_comb begin
    case (cfg_addr[4:2])
      3'd0:    top_rdata = 32'h5357_0001;
      3'd1:    top_rdata = {29'd0, bist_result_valid, bist_running, ing_open};
      3'd2:    top_rdata = {25'd0, cmpl_free};
      3'd3:    top_rdata = {30'd0, axi_err};
      default: top_rdata = {25'd0, 7'(NUM_BATCHES)};   // only 0x10 reaches here
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (take_ring || take_bist) begin
      access_data <= 32'd0;
    end else if (state == BUS_TOP) begin
      access_data <= top_rdata;
    end else if (state == BUS_WAIT && answer_valid) begin
      access_data <= answer_data;
    end
  end

  assign bist_read_data = access_data;

  // CROSSING OUT
  // Only a ring access loads the answer, so a BIST read leaves it as the ring
  // side sees it while core_ack is up.
  always_ff @(posedge core_clk) begin
    if (state == BUS_DONE && access_ring) begin
      core_status <= access_error ? STATUS_SLVERR : STATUS_OKAY;
      core_rdata  <= cfg_write ? 32'd0 : access_data;
    end
  end

endmodule
