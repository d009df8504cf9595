{
  "top": "aare_aclr",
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
    "rtl/aclr_path.sv",
    "rtl/aare_regport.sv",
    "rtl/aare_resets.sv",
    "rtl/aare_hub.sv",
    "rtl/aare_seq.sv",
    "rtl/aare_coef.sv",
    "rtl/aare_ddc.sv",
    "rtl/aare_port.sv",
    "rtl/aare_mask.sv",
    "rtl/aare_log.sv",
    "rtl/aare_bist.sv",
    "rtl/aare_aclr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.678,
      "target_ns": 0.678
    },
    {
      "port": "ctrl_clk",
      "period_ns": 8.138,
      "target_ns": 8.138
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctrl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_aare_aclr",
    "files": [
      "tb/aclr_reg_port.sv",
      "tb/tb_aare_aclr.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=channels",
      "+test=alarm",
      "+test=reset_transfer",
      "+test=reset_traffic",
      "+test=reset_both +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=reset_both +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
      "+test=gaps",
      "+test=abort",
      "+test=readout",
      "+test=bist +watchdog_us=1500"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/datapath.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "aclr_path"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/aare_aclr/config.mk",
    "sdc": [
      "constraints/aare_aclr/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": 512
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/specification.rst",
      "doc/interface.rst"
    ]
  }
}
