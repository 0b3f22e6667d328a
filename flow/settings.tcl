# ------------------------------------------------------------------
# settings.tcl
# Layout settings of kasolite_ras, by stage
# ------------------------------------------------------------------
# Lengths in um, times in ns.

# ==================================================================
# Kit
# ==================================================================
set kit(root)           $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set kit(platform)       $env(FLOW_HOME)/platforms/ihp-sg13g2

# Sign-off reads the platform's technology and cell LEF, so the layout is made with the same two.
set kit(tech_lef)       $kit(platform)/lef/sg13g2_tech.lef
set kit(cell_lef)       $kit(platform)/lef/sg13g2_stdcell.lef
set kit(sram_lef)       $kit(root)/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
set kit(rc)             $kit(platform)/setRC.tcl

# The SRAM has no fast view at -40 C, so the fast corner takes its -55 C view.
set kit(cells,slow)     $kit(root)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set kit(cells,typ)      $kit(root)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set kit(cells,fast)     $kit(root)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set kit(sram,slow)      $kit(root)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
set kit(sram,typ)       $kit(root)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
set kit(sram,fast)      $kit(root)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib

set kit(tie_low)        sg13g2_tielo/L_LO
set kit(tie_high)       sg13g2_tiehi/L_HI
set kit(site)           CoreSite
set kit(site_width)     0.48
set kit(row_height)     3.78
set kit(grid)           0.005

# Repair may not use the clock gate without a test enable, the bus holder or latches.
set kit(dont_use)       {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1
                         sg13g2_dllrq_1}

# ==================================================================
# Design
# ==================================================================
set design(top)         kasolite_ras
set design(sdc)         constraints/func.sdc
# Clock pins that may stand unclocked after the tree, the spare flip-flops' where they are placed
set design(tied_clock_pins) {}
# The constraints of each mode, as sign-off reads them
set design(mode_sdc)    {func constraints/func.sdc shift constraints/shift.sdc}
# Runs repeat exactly at a fixed thread count. FLOW_THREADS may lower it for a trial beside others.
set design(threads)     [expr {[info exists env(FLOW_THREADS)] ? $env(FLOW_THREADS) : 8}]
set design(corners)     {slow}
set design(build)       [expr {[info exists env(FLOW_BUILD)] ? $env(FLOW_BUILD) : "build/flow"}]
set design(netlist)     [expr {[info exists env(FLOW_NETLIST)] ? $env(FLOW_NETLIST) : "$design(build)/synth/kasolite_ras.v"}]

set design(macro)       RM_IHPSG13_1P_256x64_c2_bm_bist
set design(macro_count) 7
set design(power)       VDD
set design(ground)      VSS

# ==================================================================
# Floorplan
# ==================================================================
set floorplan(core_width)       2152.80
set floorplan(core_height)      1436.40
# Die margins on the site grid (x) and on whole rows (y)
set floorplan(margin_x)         10.08
set floorplan(margin_y)         11.34
set floorplan(utilization)      53.0

# Tracks on the cells' own grid, in place of the platform's.
set floorplan(track_layers)     {Metal1 Metal2 Metal3 Metal4 Metal5}
set floorplan(track_x_pitch)    0.48
set floorplan(track_y_pitch)    0.42

# Macro column, from the south edge upwards. Origins are rounded to whole rows, and the last word of
# each slot names the space above the macro. Each even macro is mirrored so that its pins face up
# into its channel.
set floorplan(column_x)         849.12
set floorplan(column_bottom)    63.56
set floorplan(channel)          110.0
set floorplan(pair_gap)         12.0
set floorplan(column) {
    {u_seg0*u_even*   MX  channel}
    {u_seg0*u_odd*    R0  gap}
    {u_seg1*u_even*   MX  channel}
    {u_seg1*u_odd*    R0  gap}
    {u_seg2*u_even*   MX  channel}
    {u_seg2*u_odd*    R0  gap}
    {u_gain*          MX  channel}
}

# Keep-outs round the macros
set floorplan(halo)             4.8
set floorplan(blocked_layers)   {Metal1 Metal2 Metal3 Metal4}
set floorplan(pin_clearance)    2.0
set floorplan(mouth_width)      20.0

# ==================================================================
# Pins
# ==================================================================
# Each entry: name, edge, layer, first pin position along the edge from the core's south-west corner,
# pitch and the ports in order (bits of a bus in ascending order). West and east run south to north,
# north runs west to east.
set pins(groups) {
    {test      west  Metal3  127.68  4.20  {dft_se dft_tm dft_si[*] dft_so[*]}}
    {trap_low  west  Metal3  422.94  4.20  {trap_data[0:63]}}
    {clocks    west  Metal3  705.18  8.40  {rst_axi_n clk_axi clk_core rst_core_n}}
    {trap_high west  Metal3  747.60  4.20  {trap_data[64:127] trap_valid trap_ready}}
    {strobe    west  Metal3 1037.82  4.20  {scan_start}}
    {config    north Metal2   60.00  5.76  {axi_awaddr[*] axi_awvalid axi_awready axi_wdata[*] axi_wstrb[*] axi_wvalid
                                          axi_wready axi_bresp[*] axi_bvalid axi_bready axi_araddr[*] axi_arvalid
                                          axi_arready axi_rdata[*] axi_rresp[*] axi_rvalid axi_rready irq}}
    {beam      east  Metal3  476.28  10.08 {beam_data[*] beam_valid}}
}

# ==================================================================
# Power grid
# ==================================================================
set pdn(rail_width)             0.44
set pdn(strap_layer)            TopMetal1
set pdn(strap_width)            2.20
set pdn(strap_pitch)            75.60
set pdn(strap_offset)           13.60
set pdn(macro_strap_layer)      Metal5
set pdn(macro_strap_width)      2.00
set pdn(macro_strap_pitch)      20.00
set pdn(macro_strap_offset)     5.00
set pdn(macro_power_pins)       {VDD! VDDARRAY!}
set pdn(macro_ground_pins)      {VSS!}

# ==================================================================
# Scan
# ==================================================================
# Flop masters and their scan twins
set scan(twins) {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set scan(enable)                dft_se
set scan(chains_core)           7
set scan(chains_axi)            1
set scan(clock_core)            clk_core
set scan(clock_axi)             clk_axi
set scan(input)                 dft_si
set scan(output)                dft_so
set scan(port_buffer)           sg13g2_buf_2
set scan(band)                  50.0
set scan(clock_gate)            sg13g2_slgcp_1
set scan(synchronizers)         {u_reset_core u_reset_axi}

# ==================================================================
# Placement
# ==================================================================
set place(density)              0.60
set place(min_layer)            Metal2
set place(max_layer)            Metal5
set place(layer_adjustment)     {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15}
set place(setup_margin)         0.0
set place(wns_target)           -0.38
# The clone stage starts from this stage's database.
set place(clone_input)          4_global_place

# ==================================================================
# Cloning
# ==================================================================
# A register is cloned when its paths come within this margin of failing at global placement. Of the
# broadcast registers within 3 ns of failing on the final layout, the worst lost 0.583 ns between
# global placement and sign-off's extraction (u_gain.lane_gain_q[20], run 013), so the margin is
# 0.60 ns. The derivation is in the floorplan document, section 11.
set clone(slack_margin)         0.60
set clone(min_fanout)           16
set clone(loads_per_copy)       24
set clone(max_copies)           8

# Broadcast registers by group: the pass offset and dither phase that the pass reader hands to the
# eight mapper lanes, the gain bytes of the lanes, and the edge parameters of the stack, which
# every coverage unit's lane picks from. The clone record lists them all.
set clone(broadcast_groups) {
    "pass offset"     {u_pass_reader.offset_5_q*}
    "dither phase"    {u_pass_reader.phase_x_5_q* u_pass_reader.phase_y_5_q*}
    "gain word"       {u_gain.lane_gain_q*}
    "edge parameters" {u_edge_walker.g_bank*}
}

# ==================================================================
# Clock tree
# ==================================================================
# From the tree on, timing and repair see the slow and the fast corner.
set cts(corners)                {slow fast}
# The tree starts from this stage's database.
set cts(input)                  7_detail_place
set cts(leaf_sinks)             8
set cts(max_skew)               0.30
# Leaves aim at this slew at the slow corner. At the libraries' own 92 ps the tree came out three
# levels deeper and came within 0.05 ns of the insertion limit after routing (run 005).
set cts(max_slew)               0.15
# The macro clock pins are hung on the register tree where it arrives this far ahead of the
# registers' mean, at the early side of the skew window, which eases the 1.0 to 1.2 ns of hold on
# A_DIN and A_BM. Routing spreads the registers by about 0.3 ns, and a lead of 0.25 ns or more then
# broke the 0.6 ns of skew (run 005). The net is sought among tree nets with a pin within the reach.
set cts(macro_clock_pin)        A_CLK
set cts(macro_lead)             0.15
# The lead counts from the mean of every register (registers) or of the macro's capture registers
# (capture). A buffer beside the pin may follow the one on the tree.
set cts(macro_reference)        registers
set cts(macro_pin_buffer)       {}
set cts(capture_pins)           {A_DOUT*}
set cts(capture_clock_pin)      CLK
set cts(macro_reach)            400.0
set cts(macro_buffer)           sg13g2_buf_8
set cts(macro_buffer_delay)     0.12
set cts(macro_passes)           4
# Candidate nets hung and measured one by one before the passes, none in release 1.0
set cts(macro_trials)           0
# A tap net may take the macro's buffer only below this many loads, none checked in release 1.0
set cts(max_fanout)             0
set cts(macro_net_prefix)       clknet_macro_
set cts(macro_buffer_prefix)    clkbuf_macro_
# clk_axi has few sinks and a short tree, so delay cells at its root bring its mean arrival to that
# of clk_core, coarse ones first and fine ones for the rest.
set cts(core_clock)             clk_core
set cts(axi_clock)              clk_axi
set cts(balance_cells)          {sg13g2_dlygate4sd1_1 sg13g2_buf_1}
set cts(setup_margin)           0.0
set cts(hold_margin)            0.10

# ==================================================================
# Routing
# ==================================================================
# Global routes run on Metal2 to Metal5, with capacity held back where the cells' pins crowd the
# lower layers. Detailed routes may also use Metal1. TopMetal1 carries the grid alone.
# Cut resistances (kohm) of the routed stages' estimates and extraction, over those of the kit
set route(via_resistance)       {}
set route(min_layer)            Metal2
set route(max_layer)            Metal5
set route(detail_min_layer)     Metal1
set route(layer_adjustment)     {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15}
set route(setup_margin)         0.0
# Sign-off times the slow corner with 1.12 times the extracted capacitance, and long nets come out
# longer than their global routes, so the repair keeps this share of each capacitance and slew limit
# in hand, in percent. With 15 on capacitance alone, three pins broke the slew limit (run 005).
set route(cap_margin)           25
set route(slew_margin)          25
set route(antenna_cell)         sg13g2_antennanp
set route(antenna_margin)       10
# Decap cells break rule M1.b of the kit, so the rows get plain fill cells alone.
set route(fill_cells)           {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
# A detailed route that has not closed within this time stops with its violations left.
set route(time_limit)           5400
set route(rc_rules)             $kit(platform)/rcx_patterns.rules
# The extraction rules are nominal. The kit's other rule sets lie about 12% above and below them, so
# the slow corner takes 1.12 times the extracted capacitance and the fast corner 0.88.
set route(rc_scale,slow)        1.12
set route(rc_scale,typ)         1.00
set route(rc_scale,fast)        0.88

# ==================================================================
# Repair on the routed database
# ==================================================================
# This stage reads the extraction scaled as sign-off reads it, so small margins are kept only
# against the wires of the repair's own cells.
set eco(setup_margin)           0.02
set eco(hold_margin)            0.02
set eco(slew_margin)            10
set eco(cap_margin)             10

# Nets whose wires are made again here. The router left a Metal1 notch between its own patches at the
# Q pin of this flop (sign-off's routing check, run 013), which its own check does not report.
set eco(reroute_nets)           {u_accumulator.g_macro[0].port_din_q[5]}

# ==================================================================
# Grade
# ==================================================================
# The 145 MHz grade (release 2.0) runs the same stages with the settings of its own file on top of
# these, where FLOW_GRADE_SETTINGS names it. Releases 1.0 to 1.3 leave it unset.
if {[info exists env(FLOW_GRADE_SETTINGS)] && $env(FLOW_GRADE_SETTINGS) ne ""} {
    source $env(FLOW_GRADE_SETTINGS)
}
