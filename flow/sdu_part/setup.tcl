# ============================================================================
# setup.tcl : sdu_part design and stage settings
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set design_name           sdu_part
set sdc_file              constraints/sdu_part.sdc
set block_lefs            {}
array set block_libs      {SS {} FF {} TT {}}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
set synth_period          909
set synth_black_boxes     {}
set synth_black_box_libs  {}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Cells, taps and SRAMs over the core, and core width over height.
set core_utilization      0.50
set core_aspect           2.2
set core_margin           1.08
# Two stacked 128x64 SRAMs and one row more, so that 0.8 um of M2 and M4
# stay between them. With 0.53 um, the global route overflowed on M6 over
# the stack, where the unpackers' wires cross it (run part-21).
set min_core_height       67.77
set macro_halo            1.08
set min_row_length        14.0
set signal_layers         {M1 M6}
set clock_layers          {M5 M6}
set pin_layer_horizontal  M4
set pin_layer_vertical    M5
set corridor_width        23.0
set corridor_open_band    {0.38 0.62}
# The top's spine and M7 mesh straps, whose power stacks the lanes avoid,
# and the M5 pad of a one-cut stack
set top_spine_width       12.0
set top_strap_step        5.4
set top_stack_pad_width   0.046

# ----------------------------------------------------------------------------
# Placement and repair
# ----------------------------------------------------------------------------
set place_density         0.60
set place_routability     1
set padding_min_pins      5
set padding_sites         1
set setup_margin          0
set max_repair_util       80
set route_incremental     0
set port_buffer_cell      BUFx4_ASAP7_75t_L

# Layer assignment by via count alone put the long lane wires on M2 and M3,
# 123 um of wire for a 61 um lane at -104.9 ps (run part-25). The router
# then takes the worst tenth of the nets by slack up to M4-M6 by their
# resistance, which gave -16.4 ps for -128.7 ps at the same placement.
set route_critical_nets   10

# The global router leaves a small overflow at the lane_in pins below the
# queue SRAMs, and while any is left its layer assignment keeps the clock
# trunks on M6 rows that have no free track: 233 overflows after 50
# iterations and ten rounds of dropped clock rules (55 minutes, run
# part-26), 248 after five (run part-27). It stops after five, and the
# detailed router takes the rest, as at the top.
set route_congestion_iterations 5
set route_allow_congestion      1

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Chains start in the link domain and end in the core domain.
set scan_chains           8
set scan_balance          0.05
set scan_domain_order     {clk_link clk_core}
set scan_port_domains     {link_* clk_link rst_link_n clk_link * clk_core}
set scan_strip_width      10.0

# ----------------------------------------------------------------------------
# Repair on the routed database
# ----------------------------------------------------------------------------
# The route stage leaves a few scan-path pins over the slew limit in
# sign-off's extraction (three in run part-08). Repair on the extracted
# wires fixed them in a trial on that database, with the slew judged 20%
# tighter because repair_design's own wire estimate read them under the
# limit.
#
# The first round reroutes the block in full (route_incremental 0), and that
# route left new misses in run part-10: setup -12.1 ps on a scan input's
# long wire, hold at FF in shift mode and six slew pins. A second round
# repaired them on the full route's extracted wires and routed only the
# changed nets again, but in run part-14 that route stopped at 386 spacing
# and short violations, 228 of them on the 99 rerouted nets and 76 on kept
# clock root wires, and a full detailed route on its guides stopped at the
# same 386. The block therefore takes one round. It repairs shift-mode hold
# in a session of its own first (route_eco_shift), as the second round did,
# and its margins cover what the full route after the repair moved in run
# part-14: hold at FF from +7.2 to -3.6 ps and setup at SS from +4.6 to
# -14.0 ps in the flow's extraction (+8.9 ps in sign-off's).
set route_eco                1
set route_eco_rounds         1
set route_eco_shift          1
set route_eco_setup_margin   8
set route_eco_hold_margin    12
set route_eco_slew_margin    20
# What the full route leaves is mended by Vt swaps alone (5_swap.odb):
# faster flavours on setup paths and slower ones on hold paths.
set route_eco_swap           1
set route_eco_drc_iterations 10
