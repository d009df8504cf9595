{
  "top": "aclr_path",
  "files": [
    "rtl/aclr_pkg.sv",
    "rtl/cell_clock_gate.sv",
    "rtl/cell_sync.sv",
    "rtl/cell_reset_sync.sv",
    "rtl/mem_sp_256x128.sv",
    "rtl/mem_sp_256x64.sv",
    "rtl/mem_rf_128x64.sv",
    "rtl/mem_rf_64x64.sv",
    "rtl/path_input.sv",
    "rtl/path_pfb*.sv",
    "rtl/path_fft*.sv",
    "rtl/path_power.sv",
    "rtl/path_chacc*.sv",
    "rtl/path_binstat*.sv",
    "rtl/path_regs*.sv",
    "rtl/path_bist*.sv",
    "rtl/aclr_path.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.678, "target_ns": 0.678}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": null,
  "spec": "doc/specification.rst",
  "model": null,
  "macros": ["fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/aclr_path/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": ["doc/specification.rst", "doc/interface.rst"]}
}
