# ============================================================================
# setup.tcl : sdu_top design and stage settings
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# The partition enters as its placed abstract. Its views are estimates until
# the partition is routed.
set design_name           sdu_top
set sdc_file              constraints/sdu_top.sdc
set partition_dir         $::env(FLOW_BUILD)/../sdu_part/abstract
set block_lefs            [list $partition_dir/sdu_part.lef]
array set block_libs      [list \
  SS [list $partition_dir/sdu_part_SS.lib] \
  FF [list $partition_dir/sdu_part_FF.lib] \
  TT [list $partition_dir/sdu_part_TT.lib]]

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
set synth_period          909
set synth_black_boxes     {sdu_part}
set synth_black_box_libs  [list $partition_dir/sdu_part_SS.lib]
set synth_keep_modules    {}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Bands and channels around the two columns of partitions
set link_strip            6.0
set spine_width           12.0
set partition_channel     0.0
set north_band            18.09
set south_band            10.8
# The select band widens the channel between the second and third rows
# of partitions to 9.99 um for the merges' select. The bands are as narrow
# as their cells allow, so that the die stays within 6% of square. At
# 7.83 um and the placement density, the select region held 466 of the
# 511 detailed-route violations left by run top-09, so it is placed at a
# lower density in a taller band.
set select_band           8.64
set select_density        0.40
set macro_halo            0.0
set tap_distance          25.0
set signal_layers         {M1 M7}
set clock_layers          {M6 M7}
set pin_layer_horizontal  M4
set pin_layer_vertical    M5

# M7 reserve and power mesh
set reserve_share         0.20
set reserve_stripes       10
set reserve_spine_clear   28.0
set mesh_m7_width         0.544
set mesh_m7_pitch         10.8
set mesh_edge_clear       1.0
set mesh_upper_width      1.5
set mesh_upper_pitch      5.0
set mesh_m8_offset        1.0
set mesh_m9_offset        2.35

# ----------------------------------------------------------------------------
# Placement and repair
# ----------------------------------------------------------------------------
# Routability-driven placement inflated the spine's cells by 170% and
# diverged (GPL-0305), so the top is placed for timing alone.
set place_density         0.55
set place_routability     0
set padding_min_pins      5
set padding_sites         1
set setup_margin          0
set max_repair_util       85
# The incremental global router took the first repair on routed wires past
# 55 minutes without a move (run top-07), so the top is routed again in
# full after each round of repairs, which takes about two minutes.
set route_incremental     0

# Vt swaps after the route (5_swap.odb), on the route stage's extracted
# wires: drivers of pins over the slew limit and cells of setup misses go
# faster, and launching cells of hold paths under 3 ps at FF slower, with
# no wire changed. A route ECO (route_eco) that repaired the 36 pins over
# Liberty's 0.32 ns transition of run top-36 on the extracted wires and
# routed the top again in full was tried (top-37): its route left one scan
# input 17.1 ps short of hold at FF, an M6 short to u_part_2's VDD strap
# and a clock pin at 65.3 ps of slew at TT, so the top keeps its route.
set route_eco_swap        1
# M7 holds no pins at the top, only the long wires of the spine, so the
# router keeps a smaller share of its tracks in reserve.
set top_layer_adjust      0.05
set port_buffer_cell      BUFx4_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# The top's segment of chain k runs ahead of chain k of the partitions, so
# it ends on the first partition's scan input rather than on scan_out.
set scan_chains           8
set scan_balance          0.05
set scan_domain_order     {clk_reg clk_link clk_core}
set scan_port_domains     {rst_* async reg_* clk_reg link_* clk_link * clk_core}
set scan_strip_width      10.0
# The top's scan cells lie in the south, select and north bands and in the
# spine. Through vertical strips, chain 0 went from the spine's south end
# to the select band's west end, 279 um, and repair buffered that hop
# straight across the west column, where the top has only M7: 247 of the
# 286 overflows of run top-30's global route. Horizontal strips keep every
# hop along a band or the spine (longest diagonal hop 117 um along the
# select band into the spine, in a model of the same placement).
set scan_strip_direction  horizontal
set scan_exit_pin         {u_part_0 scan_in[%d]}
set scan_block_clock      clk_core

# ----------------------------------------------------------------------------
# Clock tree, routing and final
# ----------------------------------------------------------------------------
# From the clock tree on, the partition is timed by its routed views, whose
# clock tree path arcs carry its real insertion delay. The make targets of
# these stages name the folder.
if {[info exists ::env(FLOW_PARTITION_VIEWS)]} {
  set partition_dir       $::env(FLOW_PARTITION_VIEWS)
  set block_lefs          [list $partition_dir/sdu_part.lef]
  array set block_libs    [list \
    SS [list $partition_dir/sdu_part_SS.lib] \
    FF [list $partition_dir/sdu_part_FF.lib] \
    TT [list $partition_dir/sdu_part_TT.lib]]
}
