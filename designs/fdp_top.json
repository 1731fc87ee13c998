{
  "top": "fdp_top",
  "files": [
    "rtl/fdp_sram_256x64.sv",
    "rtl/fdp_clk_gate.sv",
    "rtl/fdp_sync.sv",
    "rtl/fdp_crc32_d64.sv",
    "rtl/fdp_rotate.sv",
    "rtl/fdp_merge.sv",
    "rtl/fdp_fbuf.sv",
    "rtl/fdp_link_rx.sv",
    "rtl/fdp_link_tx.sv",
    "rtl/fdp_desc_queue.sv",
    "rtl/fdp_host_if.sv",
    "rtl/fdp_rx_dma.sv",
    "rtl/fdp_tx_dma.sv",
    "rtl/fdp_port_regs.sv",
    "rtl/fdp_port.sv",
    "rtl/fdp_rst_sync.sv",
    "rtl/fdp_host_arb.sv",
    "rtl/fdp_rd_tags.sv",
    "rtl/fdp_rsp_bus.sv",
    "rtl/fdp_wr_gather.sv",
    "rtl/fdp_axi_mgr.sv",
    "rtl/fdp_csr_if.sv",
    "rtl/fdp_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low"
    }
  ],
  "bench": {
    "top": "fdp_top_tb",
    "files": [
      "tb/fdp_tb_pkg.sv",
      "tb/fdp_mac_model.sv",
      "tb/fdp_axi_mem.sv",
      "tb/fdp_csr_master.sv",
      "tb/fdp_host_model.sv",
      "tb/fdp_top_tb.sv"
    ],
    "inc": [],
    "data": null,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +desc_bytes=512",
      "+test=workload +desc_bytes=512 +rx_min=2136 +rx_buffer=2200 +rd_order=port_runs +link_gbps=3.3 +link_burst=257",
      "+test=rx_errors",
      "+test=tx_checks",
      "+test=tx_credit",
      "+test=rsp_hold +rd_order=whole",
      "+test=host_errors",
      "+test=link +ready_pause_max=16",
      "+test=writes",
      "+test=reset_core +seed=3 +verilator+rand+reset+2 +verilator+seed+3 +ready_pause_max=16",
      "+test=reset_reg +seed=5 +verilator+rand+reset+2 +verilator+seed+5 +ready_pause_max=16",
      "+test=reset_sweep +seed=7 +verilator+rand+reset+2 +verilator+seed+7"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/fdp_model.py",
  "macros": [
    "fakeram_256x64",
    "fdp_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fdp_top/config.mk",
    "sdc": [
      "constraints/fdp_top.func.sdc",
      "constraints/fdp_top.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_min_port_gbps",
    "claimed": 2.981
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}