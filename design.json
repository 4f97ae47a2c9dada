{
  "top": "tongs_cse",
  "files": [
    "rtl/tongs_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_tree.sv",
    "rtl/skid_buffer.sv",
    "rtl/stage_ram.sv",
    "rtl/ctx_ram.sv",
    "rtl/sem_ram.sv",
    "rtl/cdc_fifo.sv",
    "rtl/mgmt_link.sv",
    "rtl/cfg_decoder.sv",
    "rtl/drain_sequencer.sv",
    "rtl/context_table.sv",
    "rtl/sem_shadow.sv",
    "rtl/snapshot_unit.sv",
    "rtl/crc32_unit.sv",
    "rtl/byte_aligner.sv",
    "rtl/stream_engine.sv",
    "rtl/stream_scheduler.sv",
    "rtl/axi_manager.sv",
    "rtl/snapshot_port.sv",
    "rtl/tongs_cse.sv",
    "rtl/models/fakeram7_64x256.v",
    "rtl/models/fakeram_256x128.v",
    "rtl/models/fakeram7_256x32.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_mgmt",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_mgmt_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tongs_cse_tb",
    "files": [
      "model/tongs_model.sv",
      "tb/tongs_bench_pkg.sv",
      "tb/tongs_runs_pkg.sv",
      "tb/tongs_axi_memory.sv",
      "tb/tongs_axi_checker.sv",
      "tb/tongs_snapshot_units.sv",
      "tb/tongs_snapshot_checker.sv",
      "tb/tongs_drain_units.sv",
      "tb/tongs_link_partner.sv",
      "tb/tongs_port_monitor.sv",
      "tb/tongs_cse_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=ordering",
      "+test=ready_random",
      "+test=reorder",
      "+test=unit_latency",
      "+test=latency100",
      "+test=core_reset",
      "+test=link_reset",
      "+test=control",
      "+test=back_to_back",
      "+test=axi_error"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/tongs_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/tongs_cse_func.sdc",
      "constraints/tongs_cse_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_swap_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Addressing the Challenges of Reset Verification in SoC Designs"
    ]
  }
}
