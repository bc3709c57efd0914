{
  "top": "dsrc",
  "files": [
    "rtl/clock_gate.v",
    "rtl/dsrc.v",
    "rtl/dsrc_burst.v",
    "rtl/dsrc_cic.v",
    "rtl/dsrc_csa_tree.v",
    "rtl/dsrc_fir.v",
    "rtl/dsrc_input.v",
    "rtl/dsrc_loader.v",
    "rtl/dsrc_output.v",
    "rtl/dsrc_resampler.v",
    "rtl/dsrc_ring.v",
    "rtl/dsrc_scale.v",
    "rtl/dsrc_shaper.v",
    "rtl/reset_sync.v",
    "rtl/sram_256x16.v",
    "rtl/sram_256x32.v",
    "rtl/sram_256x48.v",
    "rtl/sram_256x64.v",
    "rtl/sync_2ff.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.272,
      "target_ns": 7.272
    },
    {
      "port": "clk_ring",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_dsrc",
    "files": [
      "tb/tb_dsrc.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/*.hex",
      "tests/cases/directed/*.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=paced +seed=2",
      "+test=mode0 +seed=3",
      "+test=mode1 +seed=4",
      "+test=mode2 +seed=5",
      "+test=align +seed=6",
      "+test=resets +seed=7",
      "+test=handshake +seed=8",
      "+test=ring +seed=9",
      "+test=overload +seed=10",
      "+test=faults +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dsrc_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/dsrc_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
