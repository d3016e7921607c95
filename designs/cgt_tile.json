{
  "top": "cgt_tile",
  "files": [
    "rtl/cgt_tile_pkg.sv",
    "rtl/cgt_clock_gate.sv",
    "rtl/cgt_fp_lzc.sv",
    "rtl/cgt_fp_round.sv",
    "rtl/cgt_fp_add.sv",
    "rtl/cgt_fma.sv",
    "rtl/cgt_plane_ram.sv",
    "rtl/cgt_halo_ram.sv",
    "rtl/cgt_halo_port.sv",
    "rtl/cgt_halo.sv",
    "rtl/cgt_halo_fetch.sv",
    "rtl/cgt_line_buffer.sv",
    "rtl/cgt_stencil.sv",
    "rtl/cgt_update.sv",
    "rtl/cgt_dot.sv",
    "rtl/cgt_send_buffer.sv",
    "rtl/cgt_sweep_ctrl.sv",
    "rtl/cgt_tile_if.sv",
    "rtl/cgt_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cgt_tile_tb",
    "files": [
      "tb/tile/cgt_tile_tb_pkg.sv",
      "tb/tile/cgt_tile_tb_neighbour.sv",
      "tb/tile/cgt_tile_tb_monitor.sv",
      "tb/tile/cgt_tile_tb.sv"
    ],
    "inc": [
      "tb/tile"
    ],
    "data": [
      "tests/tile"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=neighbours",
      "+test=random",
      "+test=boundaries",
      "+test=stalls",
      "+test=saturation",
      "+test=stop",
      "+test=link_down",
      "+test=resets",
      "+test=planes",
      "+test=special_values"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tile.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cgt_tile/setup.tcl",
    "sdc": [
      "constraints/cgt_tile.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
