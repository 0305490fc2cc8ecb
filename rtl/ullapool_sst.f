rtl/sst_sync.sv
rtl/sst_reset_sync.sv
rtl/sst_async_fifo.sv
rtl/sst_tx_stream.sv
rtl/sst_rx_stream.sv
rtl/sst_config.sv
rtl/sst_clock_mux.sv
rtl/sst_clock_gate.sv
rtl/sst_clock_ctrl.sv
rtl/sst_passthru.sv
rtl/sst_interval.sv
rtl/sst_header.sv
rtl/sst_readout_merge.sv
rtl/sst_offload.sv
rtl/sst_packetizer.sv
rtl/ullapool_sst.sv
