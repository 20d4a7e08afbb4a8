{
  "top": "ffm_top",
  "files": ["rtl/common/ffm_clock_gate.sv", "rtl/common/ffm_sram_256x32.sv",
            "rtl/common/ffm_sram_64x256.sv", "rtl/common/ffm_sync2.sv",
            "rtl/slice/ffm_schedule_pkg.sv", "rtl/slice/ffm_bank_array.sv",
            "rtl/slice/ffm_final_sum.sv", "rtl/slice/ffm_group_queue.sv", "rtl/slice/ffm_lane.sv",
            "rtl/slice/ffm_pair_scheduler.sv", "rtl/slice/ffm_result_queue.sv",
            "rtl/slice/ffm_slice.sv", "rtl/slice/ffm_slot_manager.sv", "rtl/top/ffm_ahb_regs.sv",
            "rtl/top/ffm_core_reset.sv", "rtl/top/ffm_dispatcher.sv", "rtl/top/ffm_framer.sv",
            "rtl/top/ffm_handshake_receive.sv", "rtl/top/ffm_handshake_send.sv",
            "rtl/top/ffm_ingress.sv", "rtl/top/ffm_landing_buffer.sv", "rtl/top/ffm_landing_half.sv",
            "rtl/top/ffm_merger.sv", "rtl/top/ffm_order_fifo.sv", "rtl/top/ffm_result_skid.sv",
            "rtl/top/ffm_status.sv", "rtl/top/ffm_top.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.943, "target_ns": 0.943},
             {"port": "hclk", "period_ns": 2.0, "target_ns": 2.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": true}],
  "bench": {"top": "ffm_top_tb", "files": ["tb/ffm_top_tb_pkg.sv", "tb/ffm_top_tb.sv"], "inc": [], "data": ["tests/cases"],
            "seconds": 40, "timescale": "1ps/1ps",
            "plusargs": ["+test=workload", "+test=stalls", "+test=malformed", "+test=ahb", "+test=reset_core",
                         "+test=reset_fabric", "+test=reset_both", "+test=requests"]},
  "spec": "doc/interface.rst",
  "model": "model/ffm_model.py",
  "macros": ["fakeram7_256x32", "fakeram7_64x256", "ffm_slice"],
  "platform": "asap7",
  "flow": {"config": "flow/ffm_top/config.mk", "sdc": ["constraints/ffm_top/func.sdc"]},
  "goal": {"figure": "bench_cycles_per_beat", "claimed": 1.0},
  "lineage": {"kind": "own", "documents": []}
}
