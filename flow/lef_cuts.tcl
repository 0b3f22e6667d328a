# ------------------------------------------------------------------
# lef_cuts.tcl
# Cut resistance of the technology LEF
# ------------------------------------------------------------------
# Resistance of one cut in kohm, as the technology LEF gives it and sign-off reads it. The platform's
# RC script sets a tenth of this on Via1 to Via4 (run 036). Every stage and measurement that needs
# the LEF's cuts takes them from here.
set kit(lef_cuts)               {Via1 0.020 Via2 0.020 Via3 0.020 Via4 0.020 TopVia1 0.004 TopVia2 0.0022}
