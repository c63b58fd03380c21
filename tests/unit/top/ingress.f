// ============================================================================
// ingress.f    Files of the ingress unit test
// ============================================================================

rtl/fkns_pkg.sv
rtl/lib/fkns_clock_gate.sv
tb/macros/ICGx1_ASAP7_75t_R.sv
rtl/fkns_ingress.sv
tests/unit/top/ingress_tb.sv
