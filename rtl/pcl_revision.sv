// =============================================================================
// pcl_revision.sv
// Revision byte from tie cell pairs
// =============================================================================

module pcl_revision #(
  parameter logic [7:0] REVISION = 8'h00
) (
  output logic [7:0] revision
);

  // Every bit has both tie cells, and only the one of its value is read, so
  // that a metal change can move the bit to the other cell.
  for (genvar i = 0; i < 8; i++) begin : g_bit
    logic high;
    logic low;

    TIEHIx1_ASAP7_75t_R u_tie_hi (
      .H (high)
    );

    TIELOx1_ASAP7_75t_R u_tie_lo (
      .L (low)
    );

    if (REVISION[i]) begin : g_high
      assign revision[i] = high;
    end else begin : g_low
      assign revision[i] = low;
    end
  end

endmodule
