{
  "top": "helvite_dpd",
  "files": [
    "rtl/dpd_sync.sv",
    "rtl/dpd_reset_sync.sv",
    "rtl/dpd_reset_copy.sv",
    "rtl/dpd_clock_gate.sv",
    "rtl/dpd_clock_mux.sv",
    "rtl/dpd_clock_buffer.sv",
    "rtl/dpd_pattern_ram.sv",
    "rtl/dpd_record_ram.sv",
    "rtl/dpd_clkgen.sv",
    "rtl/dpd_ingress.sv",
    "rtl/dpd_load.sv",
    "rtl/dpd_overlap_add.sv",
    "rtl/dpd_inverse_sine.sv",
    "rtl/dpd_correction.sv",
    "rtl/dpd_replica.sv",
    "rtl/dpd_gearbox.sv",
    "rtl/dpd_window.sv",
    "rtl/dpd_slice.sv",
    "rtl/dpd_handshake_rx.sv",
    "rtl/dpd_master_tables.sv",
    "rtl/dpd_engine.sv",
    "rtl/dpd_ahb.sv",
    "rtl/helvite_dpd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dsp",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tb_helvite_dpd",
    "files": [
      "tb/tb_helvite_dpd.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=dr1_adapt_off",
      "+test=dr2_reset",
      "+test=reset_dsp +then=reset_read",
      "+test=reset_ahb",
      "+test=reset_both",
      "+test=reset_random",
      "+test=reset_handshake +then=reset_response",
      "+test=dr4_delay",
      "+test=dr6_slots",
      "+test=load_errors",
      "+test=reset_first +then=clip_guard"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/dpd_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
