{
  "top": "etawah_ha",
  "files": [
    "build/fwd/src/rtl/ha_pkg.sv",
    "build/fwd/src/rtl/ha_first_one.sv",
    "build/fwd/src/rtl/ha_round_robin.sv",
    "build/fwd/src/rtl/ha_sync.sv",
    "build/fwd/src/rtl/ha_reset_sync.sv",
    "build/fwd/src/rtl/ha_clock_gate.sv",
    "build/fwd/src/rtl/ha_sram_256x64.sv",
    "build/fwd/src/rtl/ha_sram_64x28.sv",
    "build/fwd/src/rtl/ha_secded_enc.sv",
    "build/fwd/src/rtl/ha_secded_dec.sv",
    "build/fwd/src/rtl/ha_mem_port.sv",
    "build/fwd/src/rtl/ha_ahb_slave.sv",
    "build/fwd/src/rtl/ha_regs.sv",
    "build/fwd/src/rtl/ha_queue.sv",
    "build/fwd/src/rtl/ha_ingress.sv",
    "build/fwd/src/rtl/ha_resp_collect.sv",
    "build/fwd/src/rtl/ha_resolver.sv",
    "build/fwd/src/rtl/ha_tracker.sv",
    "build/fwd/src/rtl/ha_egress.sv",
    "build/fwd/src/rtl/ha_vb_tags.sv",
    "build/fwd/src/rtl/ha_vb_data.sv",
    "build/fwd/src/rtl/etawah_ha.sv"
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
      "build/fwd/src/tb/ha_tb_pkg.sv",
      "build/fwd/src/tb/ha_ref_model.sv",
      "build/fwd/src/tb/ha_socket.sv",
      "build/fwd/src/tb/ha_mesh_stop.sv",
      "build/fwd/src/tb/ha_mem_model.sv",
      "build/fwd/src/tb/ha_ahb_master.sv",
      "build/fwd/src/tb/ha_port_monitor.sv",
      "build/fwd/src/tb/etawah_ha_tb.sv"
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
  "model": "build/fwd/src/tb/ha_ref_model.sv",
  "macros": ["fakeram_256x64", "fakeram7_64x28"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_req_rate_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": ["AMD Opteron Shared Memory MP Systems, cache coherence protocol"]}
}
