// ============================================================================
// mxu_constant.sv : constant bit from a strapped tie-cell pair
// ============================================================================

module mxu_constant #(
  parameter bit VALUE = 1'b0
) (
  output logic q
);

  // Both tie cells stay in every release, so that the bit can be changed by
  // moving its strap in V1 and M2 alone. The strap is the only difference
  // between the two values.
  (* dont_touch = "true" *) logic high;
  (* dont_touch = "true" *) logic low;
  (* dont_touch = "true" *) logic strap;

  (* dont_touch = "true" *)
  TIEHIx1_ASAP7_75t_L u_high (
    .H (high)
  );

  (* dont_touch = "true" *)
  TIELOx1_ASAP7_75t_L u_low (
    .L (low)
  );

  assign strap = VALUE ? high : low;
  assign q     = strap;

endmodule
