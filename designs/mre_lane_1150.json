{
  "top": "mre_lane",
  "files": [
    "rtl/common/mre_secded_enc.sv",
    "rtl/common/mre_secded_check.sv",
    "rtl/common/mre_secded_correct.sv",
    "rtl/common/mre_secded_dec.sv",
    "rtl/common/mre_sram_sp_256x64.sv",
    "rtl/common/mre_sram_1r1w_128x64.sv",
    "rtl/common/mre_clock_gate.sv",
    "rtl/lane/mre_payload_buffer.sv",
    "rtl/lane/mre_lane_source.sv",
    "rtl/lane/mre_seg_table.sv",
    "rtl/lane/mre_copy_sched.sv",
    "rtl/lane/mre_header.sv",
    "rtl/lane/mre_rotator.sv",
    "rtl/lane/mre_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.869,
      "target_ns": 0.869
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mre_tb",
    "files": [
      "rtl/common/mre_sync2.sv",
      "rtl/common/mre_reset_sync.sv",
      "rtl/top/mre_resets.sv",
      "rtl/top/mre_apb.sv",
      "rtl/top/mre_regs.sv",
      "rtl/top/mre_ingress.sv",
      "rtl/top/mre_broadcast.sv",
      "rtl/top/mre_rep_table.sv",
      "rtl/top/mre_dispatch.sv",
      "rtl/top/mre_lane_port.sv",
      "rtl/top/mre.sv",
      "model/mre_model.sv",
      "tb/mre_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=latency",
      "+test=workload",
      "+test=tables",
      "+test=secded",
      "+test=backpressure +seed=1",
      "+test=ingress +seed=2",
      "+test=length",
      "+test=core_reset",
      "+test=core_reset_apb",
      "+test=apb_reset",
      "+test=source",
      "+test=meeting"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mre_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mre_lane/config.mk",
    "sdc": [
      "constraints/mre_lane_1150.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_packet_interval",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Chapter 3 AMBA System Implementation",
      "LEON-1 Processor - First Evaluation Results"
    ]
  }
}
