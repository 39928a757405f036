{
  "top": "scrx",
  "files": [
    "rtl/scrx_clock_gate.sv",
    "rtl/scrx_tap_ram.sv",
    "rtl/scrx_burst_ram.sv",
    "rtl/scrx_sine_rom.sv",
    "rtl/scrx_nco.sv",
    "rtl/scrx_mixer.sv",
    "rtl/scrx_halfband.sv",
    "rtl/scrx_lane.sv",
    "rtl/scrx_eq_group.sv",
    "rtl/scrx_eq.sv",
    "rtl/scrx_cfg_rx.sv",
    "rtl/scrx_hop_ctrl.sv",
    "rtl/scrx_phase_copy.sv",
    "rtl/scrx_burst_writer.sv",
    "rtl/scrx_output.sv",
    "rtl/scrx.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "scrx_tb",
    "files": ["tb/scrx_tb.sv", "rtl/models/fakeregfile_64x64.v", "rtl/models/fakeregfile_128x64.v"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=hop_midtraffic",
      "+test=hop_handover",
      "+test=idle_active",
      "+test=reset_idle",
      "+test=reset_packet",
      "+test=malformed",
      "+test=capture_gaps",
      "+test=saturation",
      "+test=hop_timing"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/scrx_model.py",
  "macros": ["fakeregfile_64x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_burst_interval_cycles", "claimed": 512},
  "lineage": {"kind": "own", "documents": []}
}
