# ============================================================================
# clock.tcl : sdu_part clock wiring estimate and tree settings
# ============================================================================

# The trunks route on M5 and M6, whose resistance is far below the
# platform's clock estimate, so the clock nets are estimated on M5.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
set ::clock_buffers          {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set ::clock_root_buffer      BUFx12f_ASAP7_75t_L
set ::clock_cluster_size     20
set ::clock_cluster_um       20.0

# The tree builder's delay chains, which hold the ungated branches level
# with the gated ones, are made of its root buffer. They drew 1.7 mW of the
# chip's 11.6 mW idle standard-cell power in a development power run on
# run part-10, so their inner links are made small and then trimmed, and
# their last links sized, to the chains' old arrivals.
set ::clock_delay_link       BUFx2_ASAP7_75t_L
set ::clock_delay_trim_links {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set ::clock_delay_end_links  {BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# The ungated register branches, mostly synchronizers, sit on BUFx12f
# trees that drew 1.5 mW of the chip's 11.2 mW idle power (final netlists
# of runs part-12 and top-11). Their buffers are made as small as a slew
# of 40 ps at SS on estimated wires allows, and the chains above them are
# trimmed to keep the branches' arrival.
set ::clock_branch_downsize  {clk_core_regs clk_link_regs}
set ::clock_branch_sizes     {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set ::clock_branch_slew      40.0

# Gates clocked straight from these ports are root gates and stand beside
# the clock pin. The other gates (the unpackers' extraction gates) stay
# where placement put them, among their registers.
set ::clock_root_gate_ports {clk_core}
set ::clock_gate_offset_um  4.0

# SRAM clock pins join the register tree after it is built. This file is
# sourced inside a procedure, so the settings are global by name.
set ::clock_macro_pins      {wclk rclk}

# ----------------------------------------------------------------------------
# Budgets
# ----------------------------------------------------------------------------
set ::clock_insertion_budget {clk_core 265}
set ::clock_skew_budget      {clk_core 50}

# ----------------------------------------------------------------------------
# Repair after the tree
# ----------------------------------------------------------------------------
# The top reads hold 4 to 6 ps worse than the partition alone, and the
# flow's extraction read the head outputs up to 11 ps better than
# sign-off's.
set ::cts_setup_margin      15
set ::cts_hold_margin       10
set ::shift_hold_margin     15
