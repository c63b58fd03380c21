// ============================================================================
// apb_regs.f    Files of the APB and register unit test
// ============================================================================

rtl/fkns_pkg.sv
rtl/lib/fkns_sync.sv
rtl/lib/fkns_sram_256x256.sv
tb/macros/fakeram7_256x256.sv
rtl/fkns_apb.sv
rtl/fkns_regs.sv
rtl/fkns_profile.sv
tests/unit/top/apb_regs_tb.sv
