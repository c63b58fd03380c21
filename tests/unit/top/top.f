// ============================================================================
// top.f    Files of the top-level smoke test
// ============================================================================

rtl/fkns_pkg.sv
rtl/lib/fkns_sync.sv
rtl/lib/fkns_clock_gate.sv
tb/macros/ICGx1_ASAP7_75t_R.sv
rtl/lib/fkns_sram_256x256.sv
tb/macros/fakeram7_256x256.sv
rtl/fkns_strip.sv
rtl/fkns_march.sv
rtl/fkns_mbist.sv
rtl/fkns_profile.sv
rtl/fkns_apb.sv
rtl/fkns_regs.sv
rtl/fkns_ingress.sv
rtl/fkns_egress.sv
rtl/fkns.sv
tests/unit/top/part_model.sv
tests/unit/top/top_tb.sv
