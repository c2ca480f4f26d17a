{
  "top": "kauri_qm",
  "files": [
    "rtl/kauri_qm_pkg.sv",
    "rtl/kauri_qm.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.111, "target_ns": 1.111}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "kauri_qm_tb",
    "files": ["tb/kauri_qm_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=basic"]
  },
  "spec": "doc/spec.rst",
  "model": "model/kauri_qm_model.sv",
  "macros": ["fakeram_256x64", "fakeram_256x128", "fakeregfile_128x64", "fakeram_32x46"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/kauri_qm_func.sdc"]},
  "goal": {"figure": "bench_mix_commands_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Multi-queue management papers, item 1 (free buffer preallocation and free list bypassing)"]}
}
