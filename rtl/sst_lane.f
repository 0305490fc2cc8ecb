rtl/sst_sram_2p.sv
rtl/sst_bank_mem.sv
rtl/sst_multiplier.sv
rtl/sst_correlator.sv
rtl/sst_accumulator.sv
rtl/sst_clock_gate.sv
rtl/sst_readout_fifo.sv
rtl/sst_lane.sv
