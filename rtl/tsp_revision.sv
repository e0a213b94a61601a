// Revision field of the ID register, drawn in tie cells
//
// Each bit has a tie-high and a tie-low cell side by side, and the bit is
// wired to one of them. The layout keeps both cells, so that a new revision
// is a change of metal alone: each changed bit's net moves to the other cell.

module tsp_revision #(
  parameter int WIDTH = 8,
  parameter logic [WIDTH-1:0] VALUE = '0
) (
  output logic [WIDTH-1:0] revision
);

  for (genvar b = 0; b < WIDTH; b++) begin : g_bit
    logic high;
    logic low;

    (* keep *) sg13g2_tiehi u_high (.L_HI(high));
    (* keep *) sg13g2_tielo u_low (.L_LO(low));

    assign revision[b] = VALUE[b] ? high : low;
  end

endmodule
