{
  "top": "cgt_cluster",
  "files": [
    "rtl/cgt_tile_pkg.sv",
    "rtl/cgt_clock_gate.sv",
    "rtl/cgt_cluster.sv",
    "rtl/cgt_collector.sv",
    "rtl/cgt_dot.sv",
    "rtl/cgt_fma.sv",
    "rtl/cgt_fp_add.sv",
    "rtl/cgt_fp_lzc.sv",
    "rtl/cgt_fp_round.sv",
    "rtl/cgt_halo.sv",
    "rtl/cgt_halo_fetch.sv",
    "rtl/cgt_halo_link.sv",
    "rtl/cgt_halo_port.sv",
    "rtl/cgt_halo_ram.sv",
    "rtl/cgt_line_buffer.sv",
    "rtl/cgt_noc_lane.sv",
    "rtl/cgt_noc_port.sv",
    "rtl/cgt_plane_ram.sv",
    "rtl/cgt_recip_seed.sv",
    "rtl/cgt_reg_port.sv",
    "rtl/cgt_reset_sync.sv",
    "rtl/cgt_scalar_unit.sv",
    "rtl/cgt_send_buffer.sv",
    "rtl/cgt_sequencer.sv",
    "rtl/cgt_spine_stage.sv",
    "rtl/cgt_stencil.sv",
    "rtl/cgt_sweep_ctrl.sv",
    "rtl/cgt_sync.sv",
    "rtl/cgt_tile.sv",
    "rtl/cgt_tile_if.sv",
    "rtl/cgt_update.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cgt_tb",
    "files": [
      "tb/cgt_tb_pkg.sv",
      "tb/cgt_tb_monitor.sv",
      "tb/cgt_tb_neighbour.sv",
      "tb/cgt_tb_noc_sink.sv",
      "tb/cgt_tb_noc_source.sv",
      "tb/cgt_tb_reduction.sv",
      "tb/cgt_tb_reg_host.sv",
      "tb/cgt_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=general_x0",
      "+test=converge",
      "+test=breakdown",
      "+test=special_values",
      "+test=neighbours",
      "+test=link_reset",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=noc",
      "+test=regs",
      "+test=neighbours +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/cluster.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64",
    "cgt_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cgt_cluster/setup.tcl",
    "sdc": [
      "constraints/cgt_cluster.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
