// ------------------------------------------------------------------
// coverage_unit_exact.f
// Sources of the exact coverage unit testbench
// ------------------------------------------------------------------
build/exact/src/rtl/clock_gate.sv
build/exact/src/rtl/coverage_unit.sv
tests/unit/coverage_unit_exact_tb.sv
