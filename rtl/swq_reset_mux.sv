// Static reset select that hands a reset to its port in scan mode.
module swq_reset_mux (
  input  logic rst0_n,
  input  logic rst1_n,
  input  logic sel,
  output logic rst_n
);

  logic sel_n;

  // Kit cells, so that synthesis cannot add a consensus term that carries the
  // raw port past the synchroniser in functional mode.
  INVx2_ASAP7_75t_R u_select_inverter (
    .A (sel),
    .Y (sel_n)
  );

  AO22x2_ASAP7_75t_R u_cell (
    .A1 (rst1_n),
    .A2 (sel),
    .B1 (rst0_n),
    .B2 (sel_n),
    .Y  (rst_n)
  );

endmodule
