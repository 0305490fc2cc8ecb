{
  "top": "sst_lane",
  "files": [
    "rtl/sst_sram_2p.sv",
    "rtl/sst_bank_mem.sv",
    "rtl/sst_multiplier.sv",
    "rtl/sst_correlator.sv",
    "rtl/sst_accumulator.sv",
    "rtl/sst_clock_gate.sv",
    "rtl/sst_readout_fifo.sv",
    "rtl/sst_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.091,
      "target_ns": 9.091
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tb_ullapool_sst",
    "files": [
      "rtl/sst_sync.sv",
      "rtl/sst_reset_sync.sv",
      "rtl/sst_async_fifo.sv",
      "rtl/sst_tx_stream.sv",
      "rtl/sst_rx_stream.sv",
      "rtl/sst_config.sv",
      "rtl/sst_clock_mux.sv",
      "rtl/sst_clock_ctrl.sv",
      "rtl/sst_passthru.sv",
      "rtl/sst_interval.sv",
      "rtl/sst_header.sv",
      "rtl/sst_readout_merge.sv",
      "rtl/sst_offload.sv",
      "rtl/sst_packetizer.sv",
      "rtl/ullapool_sst.sv",
      "tb/sst_model_pkg.sv",
      "tb/tb_ullapool_sst.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_lane0",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=config",
      "+test=lanes",
      "+test=bypass",
      "+test=overrun",
      "+test=stalls",
      "+test=phases",
      "+test=rx_traffic",
      "+test=core_reset",
      "+test=net_reset",
      "+test=resets_random +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/sst_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "tools/flow.mk",
    "sdc": [
      "sdc/sst_lane.func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
