// Revision field
module cpr_revision #(
  parameter logic [7:0] REVISION = 8'h01
) (
  output logic [7:0] revision
);

  // Each bit has a tie-high and a tie-low cell of its own, placed side by
  // side, and its net hangs on the one that gives REVISION's bit. Both
  // cells stay through synthesis and layout, so a later revision number is
  // set by moving a bit's connection to the other cell in metal alone.
  for (genvar b = 0; b < 8; b++) begin : g_bit
    logic high;
    logic low;

    (* keep *) TIEHIx1_ASAP7_75t_L u_high (.H(high));
    (* keep *) TIELOx1_ASAP7_75t_L u_low (.L(low));

    assign revision[b] = REVISION[b] ? high : low;
  end

endmodule
