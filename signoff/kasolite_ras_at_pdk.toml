# ------------------------------------------------------------------
# kasolite_ras_at_pdk.toml
# A released layout timed at the PDK's cell library
# ------------------------------------------------------------------
# This configuration signs nothing off. `make pdk-timing` runs its timing group once for each released
# layout, with -D config naming that release's own configuration, whose files, modes and limits it
# takes unchanged. Only the cell library of the three corners changes, to the PDK's own Liberty
# (revision 0.1.4) in place of the platform's copy (0.1.3) (specification, section 12.1).

include = ["signoff/$config.toml"]
name    = "$config-at-pdk"

[vars]
config = "kasolite_ras_145"

# ==================================================================
# Corners
# ==================================================================
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
lib  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
lib  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
lib  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"
