{
  "top": "mtp_top",
  "files": [
    "rtl/mtp_pkg.sv",
    "rtl/mtp_icg.sv",
    "rtl/mtp_bist_collar.sv",
    "rtl/mtp_ram_queue.sv",
    "rtl/mtp_ram_ring.sv",
    "rtl/mtp_ram_link.sv",
    "rtl/mtp_ram_desc.sv",
    "rtl/mtp_ram_table.sv",
    "rtl/mtp_ingress.sv",
    "rtl/mtp_queue.sv",
    "rtl/mtp_scheduler.sv",
    "rtl/mtp_framer.sv",
    "rtl/mtp_ackfree.sv",
    "rtl/mtp_replay.sv",
    "rtl/mtp_egress.sv",
    "rtl/mtp_port_regs.sv",
    "rtl/mtp_port.sv",
    "rtl/mtp_reset_sync.sv",
    "rtl/mtp_test_ctrl.sv",
    "rtl/mtp_mgmt.sv",
    "rtl/mtp_ack_fanout.sv",
    "rtl/mtp_mbist_ctrl.sv",
    "rtl/mtp_side_relay.sv",
    "rtl/mtp_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "mtp_tb",
    "files": [
      "tb/mtp_ref_model.sv",
      "tb/mtp_tb_if.sv",
      "tb/mtp_tb_pkg.sv",
      "tb/mtp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=reset +seed=2",
      "+test=reset +seed=3",
      "+test=mbist +seed=4 +stuck_port=0 +stuck_ram=u_qram5 +stuck_bit=17 +stuck_value=1",
      "+test=mbist +seed=5 +stuck_port=7 +stuck_ram=u_dtab1 +stuck_bit=27 +stuck_value=0",
      "+test=mbist +seed=11 +stuck_all +stuck_bit=40 +stuck_value=1",
      "+test=config +seed=6",
      "+test=config +seed=12",
      "+test=acks +seed=7",
      "+test=queueing +seed=8",
      "+test=lost +seed=9",
      "+test=malformed +seed=10"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/mtp_ref_model.sv",
  "macros": [
    "mtp_port",
    "fakeregfile_128x64",
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram_32x46",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mtp_top/config.mk",
    "sdc": [
      "constraints/mtp_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_msg_words_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
