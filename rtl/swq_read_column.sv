// Column register of the configuration read lane.
module swq_read_column (
  input  logic             core_clk,
  input  logic             rst_n,
  input  logic [1:0]       slice_rvalid,          // [0] north slice k, [1] south slice k+4
  input  logic [1:0][31:0] slice_rdata,
  output logic             rvalid,
  output logic [31:0]      rdata
);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      rvalid <= 1'b0;
    end else begin
      rvalid <= slice_rvalid[0] | slice_rvalid[1];
    end
  end

  // A slice drives zero while it does not answer.
  always_ff @(posedge core_clk) begin
    rdata <= slice_rdata[0] | slice_rdata[1];
  end

endmodule
