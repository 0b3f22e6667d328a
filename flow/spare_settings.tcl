# ------------------------------------------------------------------
# spare_settings.tcl
# Settings of the release 1.2 spare-cell ECO
# ------------------------------------------------------------------
# Lengths in um, times in ns. The settings of releases 1.0 and 1.1 stay as they are, because their
# stages read them.

# ==================================================================
# Start
# ==================================================================
# The ECO starts from the routed database of release 1.1. Its chains are unchanged, so the chain
# report of release 1.1 is carried over for the scan-shift check.
set spare(start)            [expr {[info exists env(ECO_START)] ? $env(ECO_START) : "build/eco/flow/11_eco.odb"}]
set spare(start_chains)     [expr {[info exists env(ECO_CHAINS)] ? $env(ECO_CHAINS) : "build/eco/flow/reports/scan_stitch.rpt"}]

# ==================================================================
# Groups
# ==================================================================
# One group, in the order in which its cells are named and placed. Each entry is label, master.
# The 32 inputs are tied low in this order, eight to a tie cell.
set spare(group) {
    inv0  sg13g2_inv_1
    inv1  sg13g2_inv_1
    nand0 sg13g2_nand2_1
    nand1 sg13g2_nand2_1
    nor0  sg13g2_nor2_1
    nor1  sg13g2_nor2_1
    aoi   sg13g2_a21oi_1
    oai   sg13g2_o21ai_1
    mux   sg13g2_mux2_1
    xor   sg13g2_xor2_1
    buf   sg13g2_buf_2
    flop0 sg13g2_sdfrbp_1
    flop1 sg13g2_sdfrbp_1
}
set spare(tie_cell)         sg13g2_tielo
set spare(tie_pin)          L_LO
set spare(tie_count)        4
set spare(tie_fanout)       8

# 18 groups of 266.7 um2 take the routed utilization from 53.32% to about 53.48%, under the ceiling
# of 53.5% that the floorplan check holds. Fewer than 16 groups is a failure.
set spare(groups)           18
set spare(min_groups)       16
set spare(max_utilization)  53.5

# ==================================================================
# Grid
# ==================================================================
# Group places follow the placed cell area in bins of this size. The registers of the units that
# change most often count this many times their area on top.
set spare(bin)              10.0
set spare(favoured)         {u_axi_regs.* u_pass_sequencer.* g_lane*}
set spare(favoured_weight)  4.0

# Every cell of a group lies within this distance of its grid point. A grid point keeps the whole
# circle clear of keep-outs, macro channels and placement blockages, and the square of this half
# width round it must hold this many times the group's area in free sites.
set spare(radius)           40.0
set spare(free_window)      30.0
set spare(free_factor)      3.0

# ==================================================================
# Clocks and repair
# ==================================================================
set spare(max_insertion)    2.7
set spare(max_skew)         0.6
set spare(setup_margin)     0.02
set spare(hold_margin)      0.02
