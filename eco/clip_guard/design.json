{
  "top": "helvite_dpd",
  "files": [
    "build/eco/clip_guard/rtl/dpd_sync.sv",
    "build/eco/clip_guard/rtl/dpd_reset_sync.sv",
    "build/eco/clip_guard/rtl/dpd_reset_copy.sv",
    "build/eco/clip_guard/rtl/dpd_clock_gate.sv",
    "build/eco/clip_guard/rtl/dpd_clock_mux.sv",
    "build/eco/clip_guard/rtl/dpd_clock_buffer.sv",
    "build/eco/clip_guard/rtl/dpd_pattern_ram.sv",
    "build/eco/clip_guard/rtl/dpd_record_ram.sv",
    "build/eco/clip_guard/rtl/dpd_clkgen.sv",
    "build/eco/clip_guard/rtl/dpd_ingress.sv",
    "build/eco/clip_guard/rtl/dpd_load.sv",
    "build/eco/clip_guard/rtl/dpd_overlap_add.sv",
    "build/eco/clip_guard/rtl/dpd_inverse_sine.sv",
    "build/eco/clip_guard/rtl/dpd_correction.sv",
    "build/eco/clip_guard/rtl/dpd_replica.sv",
    "build/eco/clip_guard/rtl/dpd_gearbox.sv",
    "build/eco/clip_guard/rtl/dpd_window.sv",
    "build/eco/clip_guard/rtl/dpd_slice.sv",
    "build/eco/clip_guard/rtl/dpd_handshake_rx.sv",
    "build/eco/clip_guard/rtl/dpd_master_tables.sv",
    "build/eco/clip_guard/rtl/dpd_engine.sv",
    "build/eco/clip_guard/rtl/dpd_ahb.sv",
    "build/eco/clip_guard/rtl/helvite_dpd.sv"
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
      "build/eco/clip_guard/tb/tb_helvite_dpd.sv"
    ],
    "inc": [
      "build/eco/clip_guard/tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=dr1_adapt_off",
      "+test=dr2_reset",
      "+test=reset_dsp",
      "+test=reset_ahb",
      "+test=reset_both",
      "+test=reset_random",
      "+test=reset_handshake",
      "+test=dr4_delay",
      "+test=dr6_slots",
      "+test=load_errors",
      "+test=reset_first +then=clip_guard"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/clip_guard/model/dpd_model.py",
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
