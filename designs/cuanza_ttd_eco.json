{
  "top": "cuanza_ttd",
  "files": ["build/eco/src/rtl/ttd_pkg.sv", "build/eco/src/rtl/cuanza_pkg.sv", "build/eco/src/rtl/clock_gate.sv", "build/eco/src/rtl/sync_cell.sv",
            "build/eco/src/rtl/tile_control.sv", "build/eco/src/rtl/tile_feed.sv", "build/eco/src/rtl/tile_filter.sv", "build/eco/src/rtl/tile_interp.sv",
            "build/eco/src/rtl/tile_window.sv", "build/eco/src/rtl/tile_crossbar.sv", "build/eco/src/rtl/tile_cascade.sv", "build/eco/src/rtl/tile_matrix.sv",
            "build/eco/src/rtl/ttd_tile.sv", "build/eco/src/rtl/ram_256x64.sv", "build/eco/src/rtl/feeder.sv",
            "build/eco/src/rtl/top_lanes.sv", "build/eco/src/rtl/top_pins.sv", "build/eco/src/rtl/top_reset.sv", "build/eco/src/rtl/top_ring.sv",
            "build/eco/src/rtl/top_ring_segment.sv", "build/eco/src/rtl/top_switch.sv", "build/eco/src/rtl/top_transit.sv", "build/eco/src/rtl/cuanza_ttd.sv"],
  "inc": [],
  "clocks": [{"port": "clk_core", "period_ns": 1.0, "target_ns": 1.0},
             {"port": "ring_clk", "period_ns": 20.0, "target_ns": 20.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {"top": "cuanza_ttd_tb",
            "files": ["build/eco/src/model/reference_pkg.sv", "build/eco/src/model/tile_reference_pkg.sv", "build/eco/src/model/chip_reference_pkg.sv",
                      "build/eco/src/tb/cuanza_ttd_tb.sv"],
            "inc": [], "data": [], "seconds": 40, "timescale": "1ns/1ps",
            "plusargs": ["+test=workload", "+test=core_reset,lock_mid_traffic", "+test=ring_reset,phase_error_ring_reset",
                         "+test=switch_sweep", "+test=switch_reset", "+test=stale_history,lock_bsum_start",
                         "+test=ring_readback", "+test=delay_jumps", "+test=delay_limits,phase_error_held",
                         "+test=stream_phase,phase_error_stream", "+test=saturation",
                         "+test=first_switch,core_reset_alone,refused_switch,scan_reset,flag_fall_reset,flag_fall_load"]},
  "spec": "doc/spec.rst",
  "model": "build/eco/src/model/chip_reference_pkg.sv",
  "macros": ["fakeram_256x64", "ttd_tile"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/cuanza_ttd.sdc"]},
  "goal": {"figure": "bench_pairs_per_cycle", "claimed": 256},
  "lineage": {"kind": "own", "documents": []}
}
