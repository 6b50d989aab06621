{
  "top": "seedeater",
  "files": [
    "build/rel14/src/rtl/sync_2ff.sv",
    "build/rel14/src/rtl/reset_sync.sv",
    "build/rel14/src/rtl/cg_cell.sv",
    "build/rel14/src/rtl/sram_1024x64.sv",
    "build/rel14/src/rtl/sram_512x32.sv",
    "build/rel14/src/rtl/sram_1024x32.sv",
    "build/rel14/src/rtl/factor_word_map.sv",
    "build/rel14/src/rtl/recip_seed_table.sv",
    "build/rel14/src/rtl/cmac_lane.sv",
    "build/rel14/src/rtl/lane_array.sv",
    "build/rel14/src/rtl/gram_expander.sv",
    "build/rel14/src/rtl/recip_unit.sv",
    "build/rel14/src/rtl/sym_fifo.sv",
    "build/rel14/src/rtl/slice_unit.sv",
    "build/rel14/src/rtl/factor_bank_queue.sv",
    "build/rel14/src/rtl/back_order_table.sv",
    "build/rel14/src/rtl/sequencer.sv",
    "build/rel14/src/rtl/detector_core.sv",
    "build/rel14/src/rtl/gram_input.sv",
    "build/rel14/src/rtl/mf_input.sv",
    "build/rel14/src/rtl/slot_pairing.sv",
    "build/rel14/src/rtl/stream_banks.sv",
    "build/rel14/src/rtl/reg_port.sv",
    "build/rel14/src/rtl/cdc.sv",
    "build/rel14/src/rtl/seedeater.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 9.259,
      "target_ns": 9.259
    },
    {
      "port": "ctl_clk",
      "period_ns": 26.042,
      "target_ns": 26.042
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "seedeater_tb",
    "files": [
      "build/rel14/src/tb/seedeater_tb.sv"
    ],
    "inc": [
      "build/rel14/src/tb"
    ],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1 +cases=zf_qpsk_all,mmse_qam16_all,zf_active9",
      "+test=stalls +seed=2 +cases=mmse_mixed,mmse_active1,zf_nonpos,zf_ill_sat,inactive_all",
      "+test=commit +seed=3",
      "+test=tags +seed=4",
      "+test=core_reset +seed=5",
      "+test=ctl_reset +seed=6",
      "+test=resets +seed=7 +start=core +verilator+rand+reset+2 +verilator+seed+7",
      "+test=resets +seed=8 +start=ctl +verilator+rand+reset+2 +verilator+seed+8",
      "+test=resets +seed=10 +test_mode +start=both +verilator+rand+reset+2 +verilator+seed+10",
      "+test=resets +seed=11 +start=both +verilator+rand+reset+2 +verilator+seed+11",
      "+test=registers,status_reset +seed=9"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/detector.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_1024x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/seedeater_func.sdc",
      "flow/seedeater_shift.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
