// ============================================================================
// mbist.f    Files of the memory test unit test
// ============================================================================

rtl/fkns_pkg.sv
rtl/lib/fkns_clock_gate.sv
tb/macros/ICGx1_ASAP7_75t_R.sv
rtl/lib/fkns_sram_256x256.sv
rtl/lib/fkns_sram_256x128.sv
tb/macros/fakeram7_256x256.sv
tb/macros/fakeram_256x128.sv
rtl/fkns_strip.sv
rtl/fkns_march.sv
rtl/part_mbist.sv
rtl/fkns_mbist.sv
rtl/fkns_profile.sv
tests/unit/top/mbist_tb.sv
