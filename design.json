{
  "top": "cni_rx",
  "files": [
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/lane_front_end.sv",
    "rtl/deskew.sv",
    "rtl/lane_map.sv",
    "rtl/descrambler.sv",
    "rtl/flit_check.sv",
    "rtl/link_control.sv",
    "rtl/register_port.sv",
    "rtl/config_registers.sv",
    "rtl/class_steering.sv",
    "rtl/regfile_128x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/header_queue.sv",
    "rtl/tracker.sv",
    "rtl/data_buffer.sv",
    "rtl/credit_control.sv",
    "rtl/mesh_port.sv",
    "rtl/cni_rx.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "rx_clk0", "period_ns": 0.9997, "target_ns": 0.9997},
    {"port": "rx_clk1", "period_ns": 0.9997, "target_ns": 0.9997},
    {"port": "rx_clk2", "period_ns": 0.9997, "target_ns": 0.9997},
    {"port": "rx_clk3", "period_ns": 0.9997, "target_ns": 0.9997}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rx_rst_n0", "active": "low", "sync": false},
    {"port": "rx_rst_n1", "active": "low", "sync": false},
    {"port": "rx_rst_n2", "active": "low", "sync": false},
    {"port": "rx_rst_n3", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "cni_rx_tb",
    "files": ["tb/cni_rx_model.sv", "tb/cni_rx_tb.sv"],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=skew",
      "+test=crc",
      "+test=backpressure",
      "+test=resets",
      "+test=registers",
      "+test=disable",
      "+test=window",
      "+test=paused_clock",
      "+test=interleave",
      "+test=disable_last_flit,reset_answered,lane_reset_stopped"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/cni_rx_model.sv",
  "macros": ["fakeregfile_128x64", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_flit_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
