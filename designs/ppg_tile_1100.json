{
  "top": "ppg_tile",
  "files": [
    "rtl/ppg_sync.v",
    "rtl/ppg_clock_gate.v",
    "rtl/ppg_clock_mux.v",
    "rtl/ppg_lockup.v",
    "rtl/ppg_cdc_hold.v",
    "rtl/ppg_cdc_snapshot.v",
    "rtl/ppg_ring_port.v",
    "rtl/ppg_ring_node.v",
    "rtl/ppg_prbs_step.v",
    "rtl/ppg_prbs.v",
    "rtl/ppg_jitter_sine.v",
    "rtl/ppg_jitter_random.v",
    "rtl/ppg_jitter_bounded.v",
    "rtl/ppg_jitter_spread.v",
    "rtl/ppg_jitter.v",
    "rtl/ppg_timing_delay.v",
    "rtl/ppg_timing.v",
    "rtl/ppg_window.v",
    "rtl/ppg_farrow.v",
    "rtl/ppg_dac_out.v",
    "rtl/ppg_tile.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.908,
      "target_ns": 0.908
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk0",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk1",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk2",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk3",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "spec": "doc/plan.rst",
  "model": "model/ppg_model_pkg.sv",
  "platform": "asap7",
  "goal": {
    "figure": "bench_dac_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "bench": {
    "top": "ppg_tb",
    "files": [
      "rtl/ppg_sequencer.v",
      "rtl/ppg_sram.v",
      "rtl/ppg_column.v",
      "rtl/ppg_ring_master.v",
      "rtl/ppg_top_regs.v",
      "rtl/ppg_top.v",
      "model/ppg_model_pkg.sv",
      "tb/ppg_tb_pkg.sv",
      "tb/fakeram_256x64.v",
      "tb/ppg_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=shift",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=window",
      "+test=slips",
      "+test=loops",
      "+test=prbs",
      "+test=jitter",
      "+test=requests",
      "+test=enables"
    ],
    "instance": "dut.u_lane0"
  },
  "macros": [
    "fakeram_256x64"
  ],
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ppg_tile.sdc"
    ]
  }
}
