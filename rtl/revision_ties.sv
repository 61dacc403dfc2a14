// Revision field built from one tie-high and one tie-low cell per bit, so that metal alone can change it.
module revision_ties #(
  parameter logic [15:0] VALUE = 16'h0002
) (
  output logic [15:0] revision
);

  for (genvar index = 0; index < 16; index++) begin : g_bit
    /* verilator lint_off UNUSEDSIGNAL */
    (* dont_touch = "true" *) logic high;
    (* dont_touch = "true" *) logic low;
    /* verilator lint_on UNUSEDSIGNAL */

    // Both cells of a pair stay, and their nets too, so that the read logic never folds the constant
    // and the open cell is there for a revision to connect
    (* dont_touch = "true" *) TIEHIx1_ASAP7_75t_R u_high (
      .H (high)
    );

    (* dont_touch = "true" *) TIELOx1_ASAP7_75t_R u_low (
      .L (low)
    );

    if (VALUE[index]) begin : g_high
      assign revision[index] = high;
    end else begin : g_low
      assign revision[index] = low;
    end
  end

endmodule
