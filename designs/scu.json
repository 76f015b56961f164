{
  "top": "scu",
  "files": [
    "rtl/scu_pkg.sv",
    "rtl/scu.sv",
    "rtl/scu_axi_read.sv",
    "rtl/scu_axi_write.sv",
    "rtl/scu_clock_gate.sv",
    "rtl/scu_crc8.sv",
    "rtl/scu_dma_count.sv",
    "rtl/scu_dma_desc.sv",
    "rtl/scu_dma_fetch.sv",
    "rtl/scu_dma_lane.sv",
    "rtl/scu_dma_recv.sv",
    "rtl/scu_dma_send.sv",
    "rtl/scu_dma_walk.sv",
    "rtl/scu_fp64_add.sv",
    "rtl/scu_fp64_adder.sv",
    "rtl/scu_fp64_lzc.sv",
    "rtl/scu_link.sv",
    "rtl/scu_link_arbiter.sv",
    "rtl/scu_link_checker.sv",
    "rtl/scu_link_drain.sv",
    "rtl/scu_link_framer.sv",
    "rtl/scu_link_lane.sv",
    "rtl/scu_link_mover.sv",
    "rtl/scu_link_port.sv",
    "rtl/scu_link_regs.sv",
    "rtl/scu_pulse_sync.sv",
    "rtl/scu_regs.sv",
    "rtl/scu_reset_sync.sv",
    "rtl/scu_reset_either.sv",
    "rtl/scu_ring_node.sv",
    "rtl/scu_sf.sv",
    "rtl/scu_sram_1p_256x64.sv",
    "rtl/scu_sram_2p_256x64.sv",
    "rtl/scu_stage_fifo.sv",
    "rtl/scu_sync.sv",
    "rtl/scu_top_arbiter.sv",
    "rtl/scu_top_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "clk_link",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "clk_ring",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_link_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "scu_tb",
    "files": [
      "tb/scu_tb_pkg.sv",
      "tb/scu_ref_model.sv",
      "tb/scu_far_end.sv",
      "tb/scu_axi_memory.sv",
      "tb/scu_ring_master.sv",
      "tb/scu_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=errors +seed=2 +split_write",
      "+test=reset_link +seed=3",
      "+test=reset_core +seed=4",
      "+test=reset_ring +seed=5",
      "+test=sum +seed=6",
      "+test=blocks +seed=7 +split_write",
      "+test=idle_rx +seed=8",
      "+test=slow_memory +seed=9",
      "+test=ordering +seed=10",
      "+test=restart +seed=11",
      "+test=recovery +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/scu_ref_model.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "scu_link"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/scu/config.mk",
    "sdc": [
      "flow/scu/constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
