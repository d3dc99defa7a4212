{
  "top": "frangipani_drx",
  "files": [
    "rtl/cg_icg.sv",
    "rtl/drx_bist.sv",
    "rtl/drx_chmem.sv",
    "rtl/drx_fdmem.sv",
    "rtl/drx_fft.sv",
    "rtl/drx_fft_butterfly.sv",
    "rtl/drx_fft_coarse.sv",
    "rtl/drx_fft_lane.sv",
    "rtl/drx_fft_null.sv",
    "rtl/drx_fft_table.sv",
    "rtl/drx_ici.sv",
    "rtl/drx_out.sv",
    "rtl/drx_pbuf.sv",
    "rtl/drx_pilot.sv",
    "rtl/drx_pt.sv",
    "rtl/drx_regs.sv",
    "rtl/drx_resamp.sv",
    "rtl/drx_resamp_adder.sv",
    "rtl/drx_resamp_lane.sv",
    "rtl/drx_resamp_loop.sv",
    "rtl/drx_resamp_select.sv",
    "rtl/drx_resamp_setup.sv",
    "rtl/drx_seq.sv",
    "rtl/drx_sync.sv",
    "rtl/drx_sync_corr.sv",
    "rtl/drx_sync_fit.sv",
    "rtl/drx_sync_scale.sv",
    "rtl/frangipani_drx.sv",
    "rtl/rst_sync.sv",
    "rtl/sram_dp_512x32.sv",
    "rtl/sram_sp_256x64.sv",
    "rtl/sram_sp_512x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.8125,
      "target_ns": 7.8125
    },
    {
      "port": "clk_fabric",
      "period_ns": 15.625,
      "target_ns": 15.625
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "frangipani_drx_tb",
    "files": [
      "tests/bench/pt_source.sv",
      "tests/bench/pt_sink.sv",
      "tests/bench/frangipani_drx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=3",
      "+test=registers",
      "+test=resets",
      "+test=reset_cycles +verilator+rand+reset+2 +verilator+seed+5",
      "+test=passthrough +seed=7",
      "+test=bist +seed=11",
      "+test=levels",
      "+test=arming",
      "+test=doppler",
      "+test=test_mode",
      "+test=wide"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/drx/receiver.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_turnaround_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Redundant Adders Consume Less Energy"
    ]
  }
}
