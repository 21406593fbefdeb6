{
  "top": "anqing_stt",
  "files": [
    "build/eco/rtl/stt_pkg.sv",
    "build/eco/rtl/anqing_stt.sv",
    "build/eco/rtl/stt_ahb_slave.sv",
    "build/eco/rtl/stt_axi_master.sv",
    "build/eco/rtl/stt_bridge_core.sv",
    "build/eco/rtl/stt_bridge_fab.sv",
    "build/eco/rtl/stt_clock_gate.sv",
    "build/eco/rtl/stt_column_arb.sv",
    "build/eco/rtl/stt_desc_table.sv",
    "build/eco/rtl/stt_done_port.sv",
    "build/eco/rtl/stt_fill_buffer.sv",
    "build/eco/rtl/stt_grouper.sv",
    "build/eco/rtl/stt_grp_port.sv",
    "build/eco/rtl/stt_key_form.sv",
    "build/eco/rtl/stt_key_match.sv",
    "build/eco/rtl/stt_lookup.sv",
    "build/eco/rtl/stt_part.sv",
    "build/eco/rtl/stt_part_ctl.sv",
    "build/eco/rtl/stt_pwt.sv",
    "build/eco/rtl/stt_regs.sv",
    "build/eco/rtl/stt_replay_queue.sv",
    "build/eco/rtl/stt_req_port.sv",
    "build/eco/rtl/stt_reset_dist.sv",
    "build/eco/rtl/stt_reset_sync.sv",
    "build/eco/rtl/stt_spine_stage.sv",
    "build/eco/rtl/stt_sram_128x64.sv",
    "build/eco/rtl/stt_sram_256x64.sv",
    "build/eco/rtl/stt_sync.sv",
    "build/eco/rtl/stt_walk_arb.sv",
    "build/eco/rtl/stt_walker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fab_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "stt_tb",
    "files": [
      "build/eco/tb/stt_tb_pkg.sv",
      "build/eco/tb/stt_tb_sm.sv",
      "build/eco/tb/stt_tb_l2.sv",
      "build/eco/tb/stt_tb_ahb.sv",
      "build/eco/tb/stt_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/model_requests.memh",
      "tests/cases/eco_groups.memh",
      "tests/cases/eco_cases_requests.memh",
      "tests/cases/eco_cases_groups.memh"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=traffic +seed=1",
      "+test=workload +seed=2",
      "+test=reset_core +seed=3",
      "+test=reset_fab +seed=4",
      "+test=axi_error +seed=5",
      "+test=desc_update +seed=6",
      "+test=replay_full +seed=7",
      "+test=pwt_full +seed=8",
      "+test=tile_edge +seed=9",
      "+test=overflow +seed=10",
      "+test=model +seed=11",
      "+test=protocol +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/stt_model.py",
  "macros": [
    {
      "name": "fakeram_256x64",
      "model": "macros/fakeram_256x64.v"
    },
    {
      "name": "fakeram7_128x64",
      "model": "macros/fakeram7_128x64.v"
    },
    {
      "name": "stt_part",
      "model": "build/eco/rtl/stt_part.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/anqing_stt/setup.tcl",
    "sdc": [
      "sdc/anqing_stt_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_group_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
