{
  "top": "ffm_slice",
  "files": ["rtl/slice/ffm_schedule_pkg.sv", "rtl/common/ffm_sram_256x32.sv", "rtl/common/ffm_clock_gate.sv",
            "rtl/common/ffm_sync2.sv", "rtl/slice/ffm_slice.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.943, "target_ns": 0.943}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {"top": "ffm_slice_tb", "files": ["tb/ffm_slice_tb.sv"], "inc": [], "data": ["tests/cases"], "seconds": 40,
            "plusargs": ["+test=workload"]},
  "spec": "doc/interface.rst",
  "model": "model/ffm_model.py",
  "macros": ["fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/ffm_slice/config.mk", "sdc": ["constraints/ffm_slice/func.sdc"]},
  "goal": {"figure": "bench_cycles_per_candidate", "claimed": 31.0},
  "lineage": {"kind": "own", "documents": []}
}
