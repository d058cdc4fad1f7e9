{
  "top": "ttd_tile",
  "files": ["rtl/ttd_pkg.sv", "rtl/clock_gate.sv", "rtl/sync_cell.sv",
            "rtl/tile_control.sv", "rtl/tile_feed.sv", "rtl/tile_filter.sv", "rtl/tile_interp.sv",
            "rtl/tile_window.sv", "rtl/tile_crossbar.sv", "rtl/tile_cascade.sv", "rtl/tile_matrix.sv",
            "rtl/ttd_tile.sv"],
  "inc": [],
  "clocks": [{"port": "clk_core", "period_ns": 1.0, "target_ns": 1.0},
             {"port": "ring_clk", "period_ns": 20.0, "target_ns": 20.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": true}],
  "bench": {"top": "ttd_tile_tb",
            "files": ["model/reference_pkg.sv", "model/tile_reference_pkg.sv", "tb/ttd_tile_tb.sv"],
            "inc": [], "data": [], "seconds": 20, "timescale": "1ns/1ps",
            "plusargs": ["+test=workload", "+test=swap_busy", "+test=resets",
                         "+test=ring_readback", "+test=limits", "+test=first_load",
                         "+test=reset_status", "+test=scan"]},
  "spec": "doc/interface.rst",
  "model": "model/tile_reference_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/ttd_tile.sdc"]},
  "goal": {"figure": "bench_bsum_latency_cycles", "claimed": 2},
  "lineage": {"kind": "own", "documents": []}
}
