# ============================================================================
# eepp_views.sdc : functional constraints for the timing views
# ============================================================================

# write_timing_model counts a clock port's driving cell into every arc of
# the view, and the SoC's own tree drives that pin. The functional SDC is
# therefore read with set_driving_cell kept off the clock ports.
rename set_driving_cell set_driving_cell_on_ports

proc set_driving_cell {args} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set kept {}
  foreach port [lindex $args end] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend kept $port
    }
  }
  set_driving_cell_on_ports {*}[lrange $args 0 end-1] $kept
}

source [file join [file dirname [info script]] eepp_func.sdc]

rename set_driving_cell {}
rename set_driving_cell_on_ports set_driving_cell

# write_timing_model takes the output loads off after the parasitics are
# read, and OpenSTA goes on timing the outputs with the old load (15 ps
# late at SS). The outputs are left unloaded, and the parasitics are read
# after this file.
set_load 0 [all_outputs]
