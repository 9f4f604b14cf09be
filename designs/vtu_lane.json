{
  "top": "vtu_lane",
  "files": [
    "rtl/vtu_pkg.sv",
    "rtl/vtu_clock_gate.sv",
    "rtl/vtu_check_start.sv",
    "rtl/vtu_density_bank.sv",
    "rtl/vtu_occupancy_ram.sv",
    "rtl/vtu_bank_xbar.sv",
    "rtl/vtu_step_pipe.sv",
    "rtl/vtu_accumulator.sv",
    "rtl/vtu_brick_store.sv",
    "rtl/vtu_brick_entry.sv",
    "rtl/vtu_ray_table.sv",
    "rtl/vtu_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "vtu_tb",
    "files": [
      "rtl/vtu_skid_buffer.sv",
      "rtl/vtu_reset_stage.sv",
      "rtl/vtu_round_robin.sv",
      "rtl/vtu_lane_queue.sv",
      "rtl/vtu_ray_setup.sv",
      "rtl/vtu_dispatch.sv",
      "rtl/vtu_brick_fetch.sv",
      "rtl/vtu_result_collector.sv",
      "rtl/vtu.sv",
      "tb/vtu_l1_model.sv",
      "tb/vtu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=random +seed=1",
      "+case=random +seed=2",
      "+case=config,carries +seed=3",
      "+case=dr2,dr9,pending +seed=4 +fill_latency=100",
      "+case=dr3,slots +seed=5 +fill_latency=200 +stray=20",
      "+case=dr4,dr7,limits,ties +seed=6",
      "+case=dr5,sizes,lanes,dr6 +stall=0 +probe=336,368,212,370,lanes:1x4,lanes:2x4,lanes:3x4,lanes:4x4,lanes:3x8",
      "+case=dr6 +seed=7 +reset_beats=18 +reset_entry=2",
      "+case=dr6 +seed=8 +reset_at=3000",
      "+case=dr8 +seed=9 +fill_gap=1 +reset_at=3000 +reset_entry=2",
      "+case=dr10,leaks +seed=10 +fill_latency=40",
      "+case=evict,workload +stall=0"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_lane_0"
  },
  "spec": "doc/interface.rst",
  "model": "model/vtu_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lane/config.mk",
    "sdc": [
      "constraints/vtu_lane.sdc"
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
