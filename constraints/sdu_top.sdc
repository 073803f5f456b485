# ============================================================================
# sdu_top.sdc : top constraints, functional and scan shift modes
# ============================================================================
# Times in ps, capacitances in fF.

if {[info exists ::SIGNOFF_MODE]} {
  set sdc_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
} else {
  set sdc_mode func
}
if {$sdc_mode ni {func shift}} {
  error "sdu_top.sdc: SIGNOFF_MODE must be func or shift, not $sdc_mode"
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
if {$sdc_mode eq "func"} {
  set core_period      909
  set link_period      3125
  set reg_period       10000
  set core_setup_unc   27.3
  set link_setup_unc   94
  set reg_setup_unc    300
} else {
  set core_period      10000
  set link_period      10000
  set reg_period       10000
  set core_setup_unc   300
  set link_setup_unc   300
  set reg_setup_unc    300
}
set hold_unc           8

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_link -period $link_period [get_ports clk_link]
create_clock -name clk_reg  -period $reg_period  [get_ports clk_reg]

set_clock_uncertainty -setup $core_setup_unc [get_clocks clk_core]
set_clock_uncertainty -setup $link_setup_unc [get_clocks clk_link]
set_clock_uncertainty -setup $reg_setup_unc  [get_clocks clk_reg]
set_clock_uncertainty -hold  $hold_unc       [get_clocks {clk_core clk_link clk_reg}]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan enable selects the mode: the shift path in shift, the function in func.
# The implementation flow leaves it free in func (flow_free_scan_en), so
# that repair builds its buffer tree and sees the shift paths for hold.
if {$sdc_mode eq "shift" && [info exists ::flow_free_scan_en] && $::flow_free_scan_en} {
  # The flow leaves it free in shift mode too: OpenSTA passes no rising
  # edge through a clock gate whose SE is held at 1, so with the case
  # analysis the flow's shift-mode hold repair left every gated register
  # untimed, where sign-off times them (run part-10). Free, it also times
  # the D pins, which only adds paths to that repair.
} elseif {$sdc_mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
} elseif {![info exists ::flow_free_scan_en] || !$::flow_free_scan_en} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  # Free in the flow only. scan_en is constant while the function runs and
  # changes only in shift mode, so its tree is built to half the shift
  # period rather than to the core clock.
  set_max_delay 5000 -ignore_clock_latency -from [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# clk_link interface
# ----------------------------------------------------------------------------
set link_input         1250

set link_clock [at_mean_arrival clk_link]
set_input_delay {*}$link_clock -max $link_input [get_ports {link_valid[*] link_data[*]}]
set_input_delay {*}$link_clock -min 0           [get_ports {link_valid[*] link_data[*]}]

# ----------------------------------------------------------------------------
# clk_core interface: route outputs, credits, fast control
# ----------------------------------------------------------------------------
set route_output       450
set credit_input       410
set control_input      500

set core_clock [at_mean_arrival clk_core]
set_output_delay {*}$core_clock -max $route_output  [get_ports {route_valid[*] route_eoc[*] route_data[*]}]
set_output_delay {*}$core_clock -min 0              [get_ports {route_valid[*] route_eoc[*] route_data[*]}]
set_input_delay  {*}$core_clock -max $credit_input  [get_ports {credit_return[*]}]
set_input_delay  {*}$core_clock -min 0              [get_ports {credit_return[*]}]
set_input_delay  {*}$core_clock -max $control_input [get_ports {fc_xing_strobe fc_orbit_reset}]
set_input_delay  {*}$core_clock -min 0              [get_ports {fc_xing_strobe fc_orbit_reset}]

# ----------------------------------------------------------------------------
# clk_reg interface
# ----------------------------------------------------------------------------
set reg_port           5000

set reg_clock [at_mean_arrival clk_reg]
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay  {*}$reg_clock -max $reg_port $reg_inputs
set_input_delay  {*}$reg_clock -min 0         $reg_inputs
set_output_delay {*}$reg_clock -max $reg_port [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg_clock -min 0         [get_ports {reg_ack reg_rdata[*]}]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# The tester's chains take half of the clock period on each side.
set scan_port          [expr {$core_period / 2.0}]

# Every top chain starts on a register-clock flip-flop. In func mode the
# scan inputs reach only those SI pins, so they are referred to clk_reg.
# Referred to clk_core they formed a crossing whose bound counted the core
# tree's 520 ps of latency in the input arrival (-108.7 ps in run top-10).
set scan_in_clock [expr {$sdc_mode eq "func" ? $reg_clock : $core_clock}]

set_input_delay  {*}$scan_in_clock -max $scan_port [get_ports {scan_in[*]}]
set_input_delay  {*}$scan_in_clock -min 0          [get_ports {scan_in[*]}]
set_input_delay  {*}$core_clock    -max $scan_port [get_ports {scan_en}]
set_input_delay  {*}$core_clock    -min 0          [get_ports {scan_en}]
set_output_delay {*}$core_clock    -max $scan_port [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock    -min 0          [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# Each reset pin is asynchronous to every clock and enters only the first
# stage of its own synchronizer. It is referred to that synchronizer's clock
# with no outside delay, its delay is bounded by one period of the clock,
# and its hold check has no meaning.
set_input_delay {*}$core_clock 0 [get_ports rst_core_n]
set_input_delay {*}$link_clock 0 [get_ports rst_link_n]
set_input_delay {*}$reg_clock  0 [get_ports rst_reg_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
set_max_delay $link_period -ignore_clock_latency -from [get_ports rst_link_n]
set_max_delay $reg_period  -ignore_clock_latency -from [get_ports rst_reg_n]
set_false_path -hold -from [get_ports {rst_core_n rst_link_n rst_reg_n}]

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------
if {$sdc_mode eq "func"} {
  # The register bridge passes request and acknowledge as levels through
  # synchronizers, with address and data held. Their delay is bounded by the
  # core period, so the held words settle before the level that qualifies
  # them, and their hold check has no meaning between asynchronous clocks.
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_reg]  -to [get_clocks clk_core]
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
  set_false_path -hold -from [get_clocks clk_reg]  -to [get_clocks clk_core]
  set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

  # Each partition takes both synchronized resets into the synchronizers of
  # its other domain, and the scan hand-over into a partition meets its
  # link-domain flip-flops. These levels cross between the core and link
  # clocks with the same bound as inside the partition, and no hold check.
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_link] -to [get_clocks clk_core]
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_link]
  set_false_path -hold -from [get_clocks clk_link] -to [get_clocks clk_core]
  set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_link]

  # The top's scan chains pass from register-clock flip-flops into the
  # link-clock synchronizers through lockup latches, and no functional data
  # crosses between these two clocks. Those chain links get the same bound
  # and no hold check, because the clocks are asynchronous in this mode.
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_link]
  set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_link]
}

if {$sdc_mode eq "shift"} {
  # The register clock's tree is about 330 ps shorter than the core clock's.
  # The bridge's paths from clk_reg into the core domain end on D pins,
  # which capture nothing while scan_en is 1, so their hold check is removed
  # in this mode. A chain that passes from clk_reg to clk_core does so from
  # a lockup latch into an SI pin, which keeps its check.
  set core_data [get_pins -of_objects [all_registers -clock clk_core -cells] -filter "lib_pin_name == D"]
  set_false_path -hold -from [get_clocks clk_reg] -to $core_data
}
