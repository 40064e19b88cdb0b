rtl/tcu_pkg.sv
rtl/tcu_clock_gate.sv
rtl/tcu_sync.sv
rtl/tcu_reset_sync.sv
rtl/tcu_skid.sv
rtl/tcu_rf2p_128x64.sv
rtl/tcu_rf2p_32x46.sv
rtl/tcu_rf2p_64x64.sv
rtl/tcu_tags.sv
rtl/tcu_store_pipe.sv
rtl/tcu_load_pipe.sv
rtl/tcu_bank_arbiter.sv
rtl/tcu_drain.sv
rtl/tcu_snapshot.sv
rtl/tcu_abort_ctl.sv
rtl/tcu_apb_bridge.sv
rtl/tcu_regs.sv
rtl/tcu.sv
