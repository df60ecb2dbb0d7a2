{
  "top": "rans_decoder",
  "files": [
    "rtl/models/fakeram7_64x256.sv",
    "rtl/models/fakeram_256x128.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/cdf_ram.sv",
    "rtl/stream_ram.sv",
    "rtl/stall_control.sv",
    "rtl/lane.sv",
    "rtl/stream_in.sv",
    "rtl/stream_buffer.sv",
    "rtl/refill_window.sv",
    "rtl/param_queue.sv",
    "rtl/frame_control.sv",
    "rtl/latent_packer.sv",
    "rtl/ring_node.sv",
    "rtl/config_regs.sv",
    "rtl/rans_decoder.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.68965,
      "target_ns": 0.68965
    },
    {
      "port": "ring_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rans_decoder_tb",
    "files": [
      "build/eco/tb/rans_model_pkg.sv",
      "build/eco/tb/rans_decoder_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=throttle +seed=1",
      "+test=throttle +seed=2",
      "+test=stalls",
      "+test=tables",
      "+test=frame_symbols",
      "+test=ring_reset",
      "+test=resets",
      "+test=errors",
      "+test=ring",
      "+test=model_case",
      "+test=random_start +seed=1 +verilator+rand+reset+2 +verilator+seed+1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rans_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latents_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
