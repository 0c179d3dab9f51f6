{
  "top": "tas_top",
  "files": [
    "build/release_1_4/src/rtl/tas_pkg.sv",
    "build/release_1_4/src/rtl/tas_ahb_slave.sv",
    "build/release_1_4/src/rtl/tas_broadcast.sv",
    "build/release_1_4/src/rtl/tas_clock_gate.sv",
    "build/release_1_4/src/rtl/tas_close.sv",
    "build/release_1_4/src/rtl/tas_command_transfer.sv",
    "build/release_1_4/src/rtl/tas_config_transfer.sv",
    "build/release_1_4/src/rtl/tas_counter_bank.sv",
    "build/release_1_4/src/rtl/tas_event_counter.sv",
    "build/release_1_4/src/rtl/tas_list_assembly.sv",
    "build/release_1_4/src/rtl/tas_matcher.sv",
    "build/release_1_4/src/rtl/tas_merge_node.sv",
    "build/release_1_4/src/rtl/tas_merge_tree.sv",
    "build/release_1_4/src/rtl/tas_output_buffer.sv",
    "build/release_1_4/src/rtl/tas_photon_store.sv",
    "build/release_1_4/src/rtl/tas_registers.sv",
    "build/release_1_4/src/rtl/tas_reset_sync.sv",
    "build/release_1_4/src/rtl/tas_sector.sv",
    "build/release_1_4/src/rtl/tas_skid.sv",
    "build/release_1_4/src/rtl/tas_snapshot_transfer.sv",
    "build/release_1_4/src/rtl/tas_sram_2p_256x32.sv",
    "build/release_1_4/src/rtl/tas_sram_2p_256x64.sv",
    "build/release_1_4/src/rtl/tas_sync.sv",
    "build/release_1_4/src/rtl/tas_time_gate.sv",
    "build/release_1_4/src/rtl/tas_top.sv",
    "build/release_1_4/src/rtl/tas_track_buffer.sv",
    "build/release_1_4/src/rtl/tas_track_in.sv",
    "build/release_1_4/src/rtl/tas_window_control.sv",
    "build/release_1_4/src/rtl/tas_window_table.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.52,
      "target_ns": 7.52
    },
    {
      "port": "ahb_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_resetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tas_tb",
    "files": [
      "build/release_1_4/src/tb/tas_tb_pkg.sv",
      "build/release_1_4/src/tb/tas_tb_hit_source.sv",
      "build/release_1_4/src/tb/tas_tb_track_source.sv",
      "build/release_1_4/src/tb/tas_tb_photon_sink.sv",
      "build/release_1_4/src/tb/tas_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/release_1_4/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=resets +seed=1 +verilator+seed+1 +verilator+rand+reset+2",
      "+test=resets +seed=2 +verilator+seed+2 +verilator+rand+reset+2",
      "+test=links",
      "+test=sectors",
      "+test=overflow",
      "+test=ties +seed=1",
      "+test=ties +seed=2",
      "+test=stall",
      "+test=wrap",
      "+test=latency",
      "+test=lagging"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/release_1_4/src/model/tas_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "tas_sector"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tas_top_func.sdc"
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
