rtl/mre_pkg.sv
rtl/mre_sync.sv
rtl/mre_reset_sync.sv
rtl/mre_clock_gate.sv
rtl/mre_sram_1p_512x64.sv
rtl/mre_sram_2p_256x32.sv
rtl/mre_sram_2p_256x16.sv
rtl/mre_desc_queue.sv
rtl/mre_group_lookup.sv
rtl/mre_prune.sv
rtl/mre_dispatch.sv
rtl/mre_walker.sv
rtl/mre_bank_alloc.sv
rtl/mre_list_bank.sv
rtl/mre_return_xbar.sv
rtl/mre_enq_lane.sv
rtl/mre_reg_port.sv
rtl/mre_reg_core.sv
rtl/mre.sv
