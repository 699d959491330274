{
  "top": "snohomish_brd",
  "files": [
    "rtl/brd_sync.sv",
    "rtl/brd_clock_gate.sv",
    "rtl/brd_memory_clock_gate.sv",
    "rtl/brd_sample_bank.sv",
    "rtl/brd_state_ram.sv",
    "rtl/brd_codeword_ram.sv",
    "rtl/brd_clocks.sv",
    "rtl/brd_sincos.sv",
    "rtl/brd_nco.sv",
    "rtl/brd_farrow.sv",
    "rtl/brd_pilot.sv",
    "rtl/brd_rotator.sv",
    "rtl/brd_demapper.sv",
    "rtl/brd_lane.sv",
    "rtl/brd_ingress.sv",
    "rtl/brd_descriptor_queue.sv",
    "rtl/brd_scheduler.sv",
    "rtl/brd_state_arbiter.sv",
    "rtl/brd_combiner.sv",
    "rtl/brd_egress.sv",
    "rtl/brd_registers.sv",
    "rtl/brd_status.sv",
    "rtl/snohomish_brd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axil_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "snohomish_brd_tb",
    "files": [
      "tb/snohomish_brd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_main",
      "+test=reset_axil",
      "+test=backpressure",
      "+test=errors",
      "+test=ordering",
      "+test=bypass",
      "+test=host",
      "+test=edges",
      "+test=random",
      "+test=saturation",
      "+test=idle_gaps"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/brd_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
