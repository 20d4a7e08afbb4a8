{
  "top": "ffm_slice",
  "files": [
    "rtl/slice/ffm_schedule_pkg.sv",
    "rtl/common/ffm_clock_gate.sv",
    "rtl/common/ffm_sram_256x32.sv",
    "rtl/slice/ffm_bank_array.sv",
    "rtl/slice/ffm_final_sum.sv",
    "rtl/slice/ffm_group_queue.sv",
    "rtl/slice/ffm_lane.sv",
    "rtl/slice/ffm_pair_scheduler.sv",
    "rtl/slice/ffm_result_queue.sv",
    "rtl/slice/ffm_slot_manager.sv",
    "rtl/slice/ffm_slice.sv"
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
    "top": "ffm_slice_tb",
    "files": [
      "tb/ffm_slice_score_pkg.sv",
      "tb/ffm_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ps/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=requests",
      "+test=reset"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ffm_model.py",
  "macros": [
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ffm_slice/config.mk",
    "sdc": [
      "constraints/ffm_slice/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_candidate",
    "claimed": 28.878
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
