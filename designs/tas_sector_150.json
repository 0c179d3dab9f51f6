{
  "top": "tas_sector",
  "files": [
    "rtl/tas_pkg.sv",
    "rtl/tas_clock_gate.sv",
    "rtl/tas_reset_sync.sv",
    "rtl/tas_sram_2p_256x32.sv",
    "rtl/tas_skid.sv",
    "rtl/tas_merge_node.sv",
    "rtl/tas_merge_tree.sv",
    "rtl/tas_time_gate.sv",
    "rtl/tas_window_table.sv",
    "rtl/tas_matcher.sv",
    "rtl/tas_photon_store.sv",
    "rtl/tas_close.sv",
    "rtl/tas_sector.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.66,
      "target_ns": 6.66
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tas_tb",
    "files": [
      "rtl/tas_ahb_slave.sv",
      "rtl/tas_broadcast.sv",
      "rtl/tas_command_transfer.sv",
      "rtl/tas_config_transfer.sv",
      "rtl/tas_counter_bank.sv",
      "rtl/tas_event_counter.sv",
      "rtl/tas_list_assembly.sv",
      "rtl/tas_output_buffer.sv",
      "rtl/tas_registers.sv",
      "rtl/tas_snapshot_transfer.sv",
      "rtl/tas_sram_2p_256x64.sv",
      "rtl/tas_sync.sv",
      "rtl/tas_top.sv",
      "rtl/tas_track_buffer.sv",
      "rtl/tas_track_in.sv",
      "rtl/tas_window_control.sv",
      "tb/tas_tb_pkg.sv",
      "tb/tas_tb_hit_source.sv",
      "tb/tas_tb_track_source.sv",
      "tb/tas_tb_photon_sink.sv",
      "tb/tas_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_sector0",
    "plusargs": [
      "+test=workload",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=links",
      "+test=sectors",
      "+test=overflow",
      "+test=ties +seed=1",
      "+test=ties +seed=2",
      "+test=stall",
      "+test=wrap",
      "+test=latency",
      "+test=lagging"
    ],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40
  },
  "spec": "doc/specification.rst",
  "model": "model/tas_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tas_sector_func.sdc"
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
