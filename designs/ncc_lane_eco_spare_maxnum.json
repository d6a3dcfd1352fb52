{
  "top": "ncc_lane",
  "files": [
    "build/maxnum/rtl/ncc_pkg.sv",
    "build/maxnum/rtl/ncc_clock_gate.sv",
    "build/maxnum/rtl/ncc_buffer_ram.sv",
    "build/maxnum/rtl/ncc_fp_add.sv",
    "build/maxnum/rtl/ncc_fp_lane.sv",
    "build/maxnum/rtl/lane_fold.sv",
    "build/maxnum/rtl/lane_fp_unit.sv",
    "build/maxnum/rtl/lane_int_alu.sv",
    "build/maxnum/rtl/lane_int_combine.sv",
    "build/maxnum/rtl/lane_int_reduce.sv",
    "build/maxnum/rtl/ncc_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    }
  ],
  "reset": {
    "port": "lane_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "saimaa_ncc_tb",
    "files": [
      "build/maxnum/rtl/ncc_pkg.sv",
      "build/maxnum/rtl/ncc_arbiter.sv",
      "build/maxnum/rtl/ncc_cmd_ram.sv",
      "build/maxnum/rtl/ncc_cmd_read.sv",
      "build/maxnum/rtl/ncc_cmd_write.sv",
      "build/maxnum/rtl/ncc_da_port.sv",
      "build/maxnum/rtl/ncc_front_end.sv",
      "build/maxnum/rtl/ncc_hub.sv",
      "build/maxnum/rtl/ncc_lane_port.sv",
      "build/maxnum/rtl/ncc_reset_ctrl.sv",
      "build/maxnum/rtl/ncc_reset_sync.sv",
      "build/maxnum/rtl/ncc_rsp_read.sv",
      "build/maxnum/rtl/ncc_rsp_write.sv",
      "build/maxnum/rtl/ncc_seq_decode.sv",
      "build/maxnum/rtl/ncc_seq_gen.sv",
      "build/maxnum/rtl/ncc_seq_issue.sv",
      "build/maxnum/rtl/ncc_seq_stream.sv",
      "build/maxnum/rtl/ncc_seq_write.sv",
      "build/maxnum/rtl/ncc_slots.sv",
      "build/maxnum/rtl/ncc_sync.sv",
      "build/maxnum/rtl/ncc_tlb.sv",
      "build/maxnum/rtl/ncc_tlb_ram.sv",
      "build/maxnum/rtl/ncc_top_reduce.sv",
      "build/maxnum/rtl/saimaa_ncc.sv",
      "build/maxnum/model/ncc_model_pkg.sv",
      "build/maxnum/tb/ncc_bench_pkg.sv",
      "build/maxnum/tb/ncc_tb_array.sv",
      "build/maxnum/tb/ncc_tb_llc.sv",
      "build/maxnum/tb/ncc_tb_mesh_agent.sv",
      "build/maxnum/tb/ncc_tb_scoreboard.sv",
      "build/maxnum/tb/saimaa_ncc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=tlb +seed=3",
      "+test=directed +seed=4",
      "+test=core_reset +seed=5",
      "+test=mesh_reset +seed=6",
      "+test=reset_sweep +seed=7",
      "+test=mesh_reset_edge +seed=8",
      "+test=reduce_bound +seed=9"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_lane0"
  },
  "spec": "doc/specification.rst",
  "model": "build/maxnum/model/ncc_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ncc_lane_eco.func.sdc"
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
