{
  "top": "seedeater",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/cg_cell.sv",
    "rtl/sram_1024x64.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_1024x32.sv",
    "rtl/factor_word_map.sv",
    "rtl/recip_seed_table.sv",
    "rtl/cmac_lane.sv",
    "rtl/lane_array.sv",
    "rtl/gram_expander.sv",
    "rtl/recip_unit.sv",
    "rtl/sym_fifo.sv",
    "rtl/slice_unit.sv",
    "rtl/factor_bank_queue.sv",
    "rtl/back_order_table.sv",
    "rtl/sequencer.sv",
    "rtl/detector_core.sv",
    "rtl/gram_input.sv",
    "rtl/mf_input.sv",
    "rtl/slot_pairing.sv",
    "rtl/stream_banks.sv",
    "rtl/id_straps.sv",
    "rtl/reg_port.sv",
    "rtl/cdc.sv",
    "rtl/seedeater.sv"
  ],
  "inc": [],
  "defines": {
    "SEEDEATER_ID": "32'h5EED1103"
  },
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.68,
      "target_ns": 8.68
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
      "tb/seedeater_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1 +cases=zf_qpsk_all,mmse_qam16_all,zf_active9",
      "+test=stalls +seed=2 +cases=mmse_mixed,mmse_active1,zf_nonpos,zf_ill_sat,inactive_all",
      "+test=commit,commit_replace,commit_stop +seed=3",
      "+test=tags +seed=4",
      "+test=core_reset +seed=5",
      "+test=ctl_reset +seed=6",
      "+test=resets +seed=7 +start=core +verilator+rand+reset+2 +verilator+seed+7",
      "+test=resets +seed=8 +start=ctl +verilator+rand+reset+2 +verilator+seed+8",
      "+test=resets +seed=10 +test_mode +start=both +verilator+rand+reset+2 +verilator+seed+10",
      "+test=resets +seed=11 +start=both +verilator+rand+reset+2 +verilator+seed+11",
      "+test=registers,status_reset +seed=9"
    ],
    "defines": {
      "EXPECTED_ID": "32'h5EED1103"
    }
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
    "config": "flow/config_spare.mk",
    "sdc": [
      "flow/seedeater_func_period.sdc",
      "flow/seedeater_shift_period.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
