{
  "top": "etawah_ha",
  "files": [
    "rtl/ha_pkg.sv",
    "rtl/ha_first_one.sv",
    "rtl/ha_round_robin.sv",
    "rtl/ha_sync.sv",
    "rtl/ha_reset_sync.sv",
    "rtl/ha_clock_gate.sv",
    "rtl/ha_sram_256x64.sv",
    "rtl/ha_sram_64x28.sv",
    "rtl/ha_secded_enc.sv",
    "rtl/ha_secded_dec.sv",
    "rtl/ha_mem_port.sv",
    "rtl/ha_ahb_slave.sv",
    "rtl/ha_regs.sv",
    "rtl/ha_queue.sv",
    "rtl/ha_ingress.sv",
    "rtl/ha_resp_collect.sv",
    "rtl/ha_resolver.sv",
    "rtl/ha_tracker.sv",
    "rtl/ha_egress.sv",
    "rtl/ha_vb_tags.sv",
    "rtl/ha_vb_data.sv",
    "rtl/etawah_ha.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "hclk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low"}],
  "bench": {
    "top": "etawah_ha_tb",
    "files": [
      "tb/ha_tb_pkg.sv",
      "tb/ha_ref_model.sv",
      "tb/ha_socket.sv",
      "tb/ha_mesh_stop.sv",
      "tb/ha_mem_model.sv",
      "tb/ha_ahb_master.sv",
      "tb/ha_port_monitor.sv",
      "tb/etawah_ha_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=crossing",
      "+test=chain",
      "+test=partial_wb",
      "+test=ecc",
      "+test=core_reset",
      "+test=ahb_reset",
      "+test=regs",
      "+test=same_set",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/ha_ref_model.sv",
  "macros": ["fakeram_256x64", "fakeram7_64x28"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_req_rate_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": ["AMD Opteron Shared Memory MP Systems, cache coherence protocol"]}
}
