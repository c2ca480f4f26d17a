// ============================================================================
// unit_cells_unknown_cell.v : netlist with a cell of no library
// ============================================================================
// Failing case of scripts/unit_cells.py. From the project's root:
//
//   python3 scripts/unit_cells.py --netlist tests/cases/unit_cells_unknown_cell.v \
//       --liberty $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
//
// It must print "unit cells: no Liberty cell for NAND9x1_ASAP7_75t_L" and
// stop with exit status 1.

module kauri_qm (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire n;

  NAND9x1_ASAP7_75t_L _000001_ (
    .A(a),
    .B(b),
    .Y(n)
  );
  DFFHQNx1_ASAP7_75t_L \u_arbiter/grant$_DFF_P_  (
    .CLK(clk),
    .D(n),
    .QN(y)
  );
endmodule
