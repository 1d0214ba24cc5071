{
  "top": "sorter_slice",
  "files": [
    "rtl/sram_64x256.v",
    "rtl/clock_gate.v",
    "rtl/slice_input_fifo.v",
    "rtl/bucket_directory.v",
    "rtl/bank_arbiter.v",
    "rtl/bank_array.v",
    "rtl/drain_control.v",
    "rtl/sorter_slice.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "wave_merger_tb",
    "files": [
      "rtl/drain_scheduler.v",
      "rtl/merge_buffer.v",
      "rtl/skid_buffer.v",
      "rtl/east_output.v",
      "rtl/wave_assembler.v",
      "rtl/synchronizer.v",
      "rtl/reset_synchronizer.v",
      "rtl/input_skid.v",
      "rtl/quad_distributor.v",
      "rtl/flush_control.v",
      "rtl/config_crossing.v",
      "rtl/ahb_registers.v",
      "rtl/wave_merger.v",
      "tb/fakeram7_64x256.v",
      "model/wave_merger_model.sv",
      "tb/wave_merger_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_slice_0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=collisions",
      "+test=partials",
      "+test=credits",
      "+test=flush",
      "+test=directory",
      "+test=registers",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=reset_sweep",
      "+test=random +seed=7"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/wave_merger_model.sv",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sorter_slice/setup.tcl",
    "sdc": [
      "constraints/sorter_slice.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}