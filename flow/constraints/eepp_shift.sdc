# ============================================================================
# eepp_shift.sdc : scan shift mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk     -period 10000 [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]

source [file join [file dirname [info script]] eepp_common.sdc]

# ----------------------------------------------------------------------------
# Ports, clk
# ----------------------------------------------------------------------------

# The tester takes 4 ns of each period at every port.
set core [at_mean_arrival clk]

set core_inputs  [get_ports {feed_in* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {feed_out* corr_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

set_input_delay  {*}$core -min 0    $core_inputs
set_input_delay  {*}$core -max 4000 $core_inputs
set_output_delay {*}$core -min 0    $core_outputs
set_output_delay {*}$core -max 4000 $core_outputs

# ----------------------------------------------------------------------------
# Ports, apb_clk
# ----------------------------------------------------------------------------

set bus [at_mean_arrival apb_clk]

set bus_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_in[8]}]
set bus_outputs [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[8]}]

set_input_delay  {*}$bus -min 0    $bus_inputs
set_input_delay  {*}$bus -max 4000 $bus_inputs
set_output_delay {*}$bus -min 0    $bus_outputs
set_output_delay {*}$bus -max 4000 $bus_outputs

# ----------------------------------------------------------------------------
# Scan enable, clk and apb_clk
# ----------------------------------------------------------------------------

# scan_en is not held at 1 here, because a constant has no timing arc and
# the enable tree to the SE pins of the scan flops and clock gates would go
# unchecked. With scan_en free, the mode times shift and capture together.
set_input_delay  {*}$core -min 0    [get_ports scan_en]
set_input_delay  {*}$core -max 4000 [get_ports scan_en]
set_input_delay  {*}$bus  -min 0    -add_delay [get_ports scan_en]
set_input_delay  {*}$bus  -max 4000 -add_delay [get_ports scan_en]

# The tester drives scan_en once for both domains, so its launch on each
# clock also reaches the other domain, where the 889 ps bound between the
# clocks would apply. Its setup is bounded to one test period instead, and
# its hold is checked against each domain's own clock.
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en]
