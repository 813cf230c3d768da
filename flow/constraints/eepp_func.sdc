# ============================================================================
# eepp_func.sdc : functional mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk     -period 889  [get_ports clk]
create_clock -name apb_clk -period 4000 [get_ports apb_clk]

# The implementation flow sets ::scan_free, so that the shift paths through
# SI are timed, and repaired for hold, along with the functional ones.
if {[info exists ::scan_free]} {
  # The setup budget of scan_en belongs to the shift mode, against the
  # 100 MHz test clock, so its setup is cut here. Its hold is timed below
  # with the shift mode's minimum input delay, so that hold repair covers
  # the enable tree, which the shift mode alone would leave unrepaired.
  set_false_path -setup -from [get_ports scan_en]
} else {
  # Scan shift is off in functional mode, so only the D inputs of the scan
  # flops are timed.
  set_case_analysis 0 [get_ports scan_en]
}

source [file join [file dirname [info script]] eepp_common.sdc]

if {[info exists ::scan_free]} {
  set_input_delay {*}[at_mean_arrival clk]     -min 0            [get_ports scan_en]
  set_input_delay {*}[at_mean_arrival apb_clk] -min 0 -add_delay [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Feed, clk
# ----------------------------------------------------------------------------

set core [at_mean_arrival clk]

set_input_delay  {*}$core -min 0   [get_ports feed_in*]
set_input_delay  {*}$core -max 578 [get_ports feed_in*]
set_output_delay {*}$core -min 0   [get_ports feed_out*]
set_output_delay {*}$core -max 578 [get_ports feed_out*]

# ----------------------------------------------------------------------------
# Corrected output, clk
# ----------------------------------------------------------------------------

set_output_delay {*}$core -min 0   [get_ports corr_*]
set_output_delay {*}$core -max 400 [get_ports corr_*]

# ----------------------------------------------------------------------------
# APB, apb_clk
# ----------------------------------------------------------------------------

set bus [at_mean_arrival apb_clk]

set_input_delay  {*}$bus -min 0    [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay  {*}$bus -max 1800 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_output_delay {*}$bus -min 0    [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$bus -max 1800 [get_ports {apb_prdata* apb_pready apb_pslverr}]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# The chains carry no data while scan_en is low, but the ports are still
# wired to flops. All nine get the budget of the feed, against the clock of
# their chain, so that no path through them is left untimed.
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

set_input_delay  {*}$core -min 0   $core_scan_inputs
set_input_delay  {*}$core -max 578 $core_scan_inputs
set_output_delay {*}$core -min 0   $core_scan_outputs
set_output_delay {*}$core -max 578 $core_scan_outputs
set_input_delay  {*}$bus  -min 0   [get_ports {scan_in[8]}]
set_input_delay  {*}$bus  -max 578 [get_ports {scan_in[8]}]
set_output_delay {*}$bus  -min 0   [get_ports {scan_out[8]}]
set_output_delay {*}$bus  -max 578 [get_ports {scan_out[8]}]

# ----------------------------------------------------------------------------
# Correlator coefficients, clk
# ----------------------------------------------------------------------------

# The correlator bank's coefficients (the target copy tap0 to tap2 and the
# autocorrelation terms) follow the target, which changes only while the
# core is disabled and idle. The edge 10 products that read them capture
# valid data only at an edge whose previous edge changed no coefficient:
# the assertion coefficients_settled in the correlator bank checks this in
# every bench run. Their paths into the products are therefore two-cycle
# paths, with hold kept at the launch edge.
set coefficient_registers [get_cells {correlator_bank/tap0* correlator_bank/tap1* correlator_bank/tap2* correlator_bank/autocorrelation*}]
set coefficient_products  [get_cells {correlator_bank/tap_product* correlator_bank/partial_r* correlator_bank/high_r*}]
set_multicycle_path -setup 2 -from $coefficient_registers -to $coefficient_products
# Hold of the two-cycle paths above, at the launch edge
set_multicycle_path -hold  1 -from $coefficient_registers -to $coefficient_products
