{
  "top": "ncc_lane",
  "files": [
    "rtl/ncc_pkg.sv",
    "rtl/ncc_clock_gate.sv",
    "rtl/ncc_buffer_ram.sv",
    "rtl/ncc_fp_add.sv",
    "rtl/ncc_fp_lane.sv",
    "rtl/lane_fold.sv",
    "rtl/lane_fp_unit.sv",
    "rtl/lane_int_alu.sv",
    "rtl/lane_int_combine.sv",
    "rtl/lane_int_reduce.sv",
    "rtl/ncc_lane.sv"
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
      "rtl/ncc_pkg.sv",
      "rtl/ncc_arbiter.sv",
      "rtl/ncc_cmd_ram.sv",
      "rtl/ncc_cmd_read.sv",
      "rtl/ncc_cmd_write.sv",
      "rtl/ncc_da_port.sv",
      "rtl/ncc_front_end.sv",
      "rtl/ncc_hub.sv",
      "rtl/ncc_lane_port.sv",
      "rtl/ncc_reset_ctrl.sv",
      "rtl/ncc_reset_sync.sv",
      "rtl/ncc_rsp_read.sv",
      "rtl/ncc_rsp_write.sv",
      "rtl/ncc_seq_decode.sv",
      "rtl/ncc_seq_gen.sv",
      "rtl/ncc_seq_issue.sv",
      "rtl/ncc_seq_stream.sv",
      "rtl/ncc_seq_write.sv",
      "rtl/ncc_slots.sv",
      "rtl/ncc_sync.sv",
      "rtl/ncc_tlb.sv",
      "rtl/ncc_tlb_ram.sv",
      "rtl/ncc_top_reduce.sv",
      "rtl/saimaa_ncc.sv",
      "model/ncc_model_pkg.sv",
      "tb/ncc_bench_pkg.sv",
      "tb/ncc_tb_array.sv",
      "tb/ncc_tb_llc.sv",
      "tb/ncc_tb_mesh_agent.sv",
      "tb/ncc_tb_scoreboard.sv",
      "tb/saimaa_ncc_tb.sv"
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
  "model": "model/ncc_model_pkg.sv",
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
