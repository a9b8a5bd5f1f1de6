// ============================================================================
// batzen_bank_age_order.sv: pairwise stamp compares of the eviction pick
// ============================================================================
// The compares are library cells, because ABC maps a written tree of the
// pick synthesized alone as a carry chain of MAJ and AO21 cells, 42 ps
// slower from the stamps. Each bit pair forms its greater and at-least
// terms in a MAJ cell, and AO21 cells join them in two levels.
(* keep_hierarchy *)
module batzen_bank_age_order (
  input  logic [3:0][7:0] stamp_high,
  output logic [5:0]      above
);

  // Pairs in the order (0,1) (0,2) (0,3) (1,2) (1,3) (2,3)
  localparam int LEFT  [6] = '{0, 0, 0, 1, 1, 2};
  localparam int RIGHT [6] = '{1, 2, 3, 2, 3, 3};

  // Inverted stamps of the ways that stand on the right of a pair
  logic [3:1][7:0] stamp_low;

  for (genvar w = 1; w < 4; w++) begin : g_invert
    for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_bit
      INVx2_ASAP7_75t_SL u_invert (.A(stamp_high[w][bit_index]), .Y(stamp_low[w][bit_index]));
    end
  end

  for (genvar p = 0; p < 6; p++) begin : g_pair
    logic [7:0] left;
    logic [7:0] right_low;
    logic [3:0] bit_greater;
    logic [3:1] bit_at_least;
    logic [3:0] greater_2;
    logic [3:1] at_least_2;
    logic       greater_high;
    logic       at_least_high;
    logic       greater_low;

    assign left      = stamp_high[LEFT[p]];
    assign right_low = stamp_low[RIGHT[p]];

    // Bits 2k+1 and 2k
    for (genvar k = 0; k < 4; k++) begin : g_two
      AND2x2_ASAP7_75t_SL u_greater (.A(left[2*k]), .B(right_low[2*k]), .Y(bit_greater[k]));
      MAJx2_ASAP7_75t_SL u_greater_2 (.A(left[2*k+1]), .B(right_low[2*k+1]), .C(bit_greater[k]), .Y(greater_2[k]));
      if (k > 0) begin : g_at_least
        OR2x2_ASAP7_75t_SL u_at_least (.A(left[2*k]), .B(right_low[2*k]), .Y(bit_at_least[k]));
        MAJx2_ASAP7_75t_SL u_at_least_2 (.A(left[2*k+1]), .B(right_low[2*k+1]), .C(bit_at_least[k]), .Y(at_least_2[k]));
      end
    end

    // Bits 7:4 and 3:0, then all 8
    AO21x1_ASAP7_75t_SL u_greater_high (.A1(at_least_2[3]), .A2(greater_2[2]), .B(greater_2[3]), .Y(greater_high));
    AO21x1_ASAP7_75t_SL u_at_least_high (.A1(at_least_2[3]), .A2(at_least_2[2]), .B(greater_2[3]), .Y(at_least_high));
    AO21x1_ASAP7_75t_SL u_greater_low (.A1(at_least_2[1]), .A2(greater_2[0]), .B(greater_2[1]), .Y(greater_low));
    AO21x2_ASAP7_75t_SL u_above (.A1(at_least_high), .A2(greater_low), .B(greater_high), .Y(above[p]));
  end

endmodule
