{
  "top": "cuanza_ttd",
  "files": ["rtl/ttd_pkg.sv", "rtl/cuanza_pkg.sv", "rtl/clock_gate.sv", "rtl/sync_cell.sv",
            "rtl/tile_control.sv", "rtl/tile_feed.sv", "rtl/tile_filter.sv", "rtl/tile_interp.sv",
            "rtl/tile_window.sv", "rtl/tile_crossbar.sv", "rtl/tile_cascade.sv", "rtl/tile_matrix.sv",
            "rtl/ttd_tile.sv", "rtl/ram_256x64.sv", "rtl/feeder.sv",
            "rtl/top_lanes.sv", "rtl/top_pins.sv", "rtl/top_reset.sv", "rtl/top_ring.sv",
            "rtl/top_ring_segment.sv", "rtl/top_switch.sv", "rtl/top_transit.sv", "rtl/cuanza_ttd.sv"],
  "inc": [],
  "clocks": [{"port": "clk_core", "period_ns": 1.0, "target_ns": 1.0},
             {"port": "ring_clk", "period_ns": 20.0, "target_ns": 20.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {"top": "cuanza_ttd_tb",
            "files": ["model/reference_pkg.sv", "model/tile_reference_pkg.sv", "model/chip_reference_pkg.sv",
                      "tb/cuanza_ttd_tb.sv"],
            "inc": [], "data": [], "seconds": 40, "timescale": "1ns/1ps",
            "plusargs": ["+test=workload", "+test=core_reset", "+test=ring_reset", "+test=switch_sweep",
                         "+test=switch_reset", "+test=stale_history", "+test=ring_readback", "+test=delay_jumps",
                         "+test=delay_limits", "+test=stream_phase", "+test=saturation",
                         "+test=first_switch,core_reset_alone,refused_switch,scan_reset,flag_fall_reset,flag_fall_load"]},
  "spec": "doc/spec.rst",
  "model": "model/chip_reference_pkg.sv",
  "macros": ["fakeram_256x64", "ttd_tile"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/cuanza_ttd.sdc"]},
  "goal": {"figure": "bench_pairs_per_cycle", "claimed": 256},
  "lineage": {"kind": "own", "documents": []}
}
