{
  "top": "sde_slice",
  "files": [
    "rtl/sde_pkg.sv",
    "rtl/sde_accum.sv",
    "rtl/sde_accum_ram.sv",
    "rtl/sde_bank.sv",
    "rtl/sde_clock_gate.sv",
    "rtl/sde_fft64.sv",
    "rtl/sde_fft_stage.sv",
    "rtl/sde_loader.sv",
    "rtl/sde_pipe.sv",
    "rtl/sde_power.sv",
    "rtl/sde_reset_sync.sv",
    "rtl/sde_sequencer.sv",
    "rtl/sde_slice.sv",
    "rtl/sde_spectrum_link.sv",
    "rtl/sde_twiddle_mult.sv",
    "rtl/sde_window.sv",
    "rtl/sde_xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.666,
      "target_ns": 0.666
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "sde_tb",
    "files": [
      "rtl/sde_apb_regs.sv",
      "rtl/sde_core_bridge.sv",
      "rtl/sde_egress.sv",
      "rtl/sde_fbus_station.sv",
      "rtl/sde_gather.sv",
      "rtl/sde_greater.sv",
      "rtl/sde_handshake_source.sv",
      "rtl/sde_ingest.sv",
      "rtl/sde_maxfreq.sv",
      "rtl/sde_record_station.sv",
      "rtl/sde_settings.sv",
      "rtl/sde_solver.sv",
      "rtl/sde_solver_round.sv",
      "rtl/sde_spine.sv",
      "rtl/sde_sync.sv",
      "rtl/sde_top.sv",
      "rtl/sde_tracker.sv",
      "rtl/sde_tracker_ram.sv",
      "rtl/sde_velocity_path.sv",
      "tb/sde_tb_pkg.sv",
      "tb/sde_tb_fbus.sv",
      "tb/sde_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=backpressure",
      "+test=settings",
      "+test=tracker",
      "+test=saturation",
      "+test=malformed",
      "+test=same_region",
      "+test=flags",
      "+test=weak_flow",
      "+test=shift_clamp"
    ],
    "instance": "dut.u_slice_nw",
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/sde_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/sde_slice.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
