// ============================================================================
// cfe_iso_clamp.sv : AND-type isolation clamp, output 0 when isolated
// ============================================================================
module cfe_iso_clamp (
  input  logic data_in,
  input  logic isolate,
  output logic data_out
);

  logic pass;

  assign pass = ~isolate;

  // Kit cell instance so that synthesis keeps one clamp gate per signal
  AND2x2_ASAP7_75t_R u_and (
    .A (data_in),
    .B (pass),
    .Y (data_out)
  );

endmodule
