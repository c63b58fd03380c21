// ============================================================================
// egress.f    Files of the egress unit test
// ============================================================================

rtl/fkns_pkg.sv
rtl/lib/fkns_clock_gate.sv
tb/macros/ICGx1_ASAP7_75t_R.sv
rtl/fkns_egress.sv
tests/unit/top/egress_tb.sv
