// ============================================================================
// netlist_latency_no_figure.sv : testbench source without the planned latency
// ============================================================================

// scripts/netlist_latency.py --source tests/cases/netlist_latency_no_figure.sv
// must stop with an error, because the file names no planned latency.

module kauri_qm_tb;

  localparam int SWEEP_CYCLES = 256;

endmodule
