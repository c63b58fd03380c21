`verilator_config
// ============================================================================
// lint.vlt    Lint waivers for files outside the top's RTL
// ============================================================================

lint_off -rule UNUSEDPARAM -file "*fkns_pkg.sv"
lint_off -file "*tests/unit/top/*"
