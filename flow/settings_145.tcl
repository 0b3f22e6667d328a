# ------------------------------------------------------------------
# settings_145.tcl
# Layout settings of the 145 MHz grade, over settings.tcl
# ------------------------------------------------------------------
# Lengths in um, times in ns. Only what differs from release 1.0 stands here.

# ==================================================================
# Kit
# ==================================================================
# Release 2.0 is signed off with the platform's copy of the cell library (revision 0.1.3). The PDK's
# later revision gives about 200 input pins a capacitance range, which reads the slow corner about
# 0.2 ns slower (runs 027 and 035). The grade is laid out against the view that signs it off, so that
# no margin is spent on the difference.
foreach corner {slow typ fast} {
    set kit(cells,$corner) $kit(platform)/lib/[file tail $kit(cells,$corner)]
}

# ==================================================================
# Design
# ==================================================================
set design(sdc)         constraints/func_145.sdc
set design(mode_sdc)    {func constraints/func_145.sdc shift constraints/shift.sdc}

# ==================================================================
# Placement
# ==================================================================
# Placed timing at the slow corner must come within 5% of the period before routing.
set place(wns_target)   -0.345

# ==================================================================
# Capture registers
# ==================================================================
# After global placement each macro's read data register stands beside its pin, in the first two rows
# outside the halo, with the drive of the read pair budget (specification, section 11.2).
set capture(pins)           {A_DOUT*}
set capture(data_pin)       D
set capture(masters)        {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2}
set capture(master)         sg13g2_sdfrbp_2
set capture(rows)           2
set capture(max_distance)   40.0
set place(clone_input)      4_capture
# Repair would give the capture registers back the smaller drive, whose clock-to-output rises steeply
# with the wire on Q, so the single-drive scan flip-flop is kept from repair.
lappend kit(dont_use)       sg13g2_sdfrbp_1

# ==================================================================
# Clock tree
# ==================================================================
# Each macro clock leads the macro's own capture registers, not the mean of every register, and a
# buffer beside A_CLK gives the read a sharp clock edge (specification, section 11.2). In run 027 the
# macro clock came 0.03 ns after its capture registers on the derated views, with a 350 ps edge.
set cts(macro_reference)        capture
# The estimate at this stage overstates the two buffers and their wire: once routed, the macro clocks
# of run 031's layout came 0.15 to 0.20 ns earlier than estimated, against 0.08 ns for the registers'
# mean. The tree therefore aims at no lead, which routing turns into the lead of the read pair budget.
set cts(macro_lead)             0.0
set cts(macro_pin_buffer)       sg13g2_buf_4
# The delay of the two buffers follows the tap's distance, so candidates are measured one by one.
set cts(macro_trials)           64
# The kit's fanout limit of 8 binds the clock too. Run 030 hung two macros on full leaf nets, which
# then drove 9 and 10 loads, so a tap net takes the buffer only below 8.
set cts(max_fanout)             8
# Two buffers and the wire between them, as first guessed for the candidates
set cts(macro_buffer_delay)     0.30

# ==================================================================
# Spare groups
# ==================================================================
# The spare groups of release 1.2's rules are placed after detailed placement, and the tree starts
# from there. Their flip-flops keep their clock pins tied.
set cts(input)                  7_spares
set design(tied_clock_pins)     {spare_*/CLK}

# ==================================================================
# Repair on the routed database
# ==================================================================
# The net that release 1.0 routes again is gone from the grade's accumulator.
set eco(reroute_nets)           {}
# Sign-off read fast hold 0.099 ns worse than this stage on the first grade layout (run 029): its
# extraction gives the long clock nets of clk_core more resistance, so a register on a late branch
# that captures from clk_axi came out at -0.020 ns where this stage read +0.079 ns. The hold margin
# of the routed repair covers that difference.
set eco(hold_margin)            0.12

# ==================================================================
# Cloning
# ==================================================================
# Of the registers with 16 or more loads within 3 ns of failing on the grade's final layout, the worst
# lost 1.342 ns between the clone stage and the routed layout (u_accumulator.forward_select_q[4],
# +2.395 to +1.053 ns, clone record of run 032), which would make the margin 1.35 ns. With that
# margin the stage cloned 10 registers, and placement came out 12,147 um2 larger, 0.379 ns slower and
# with 527 gcell edges over the tracks against 117 (run 033). Every such register meets timing on
# the final layout by 0.729 ns or more, so the margin of release 1.0 stands.
set clone(slack_margin)         0.60
