# ============================================================================
# load.tcl : platform paths and timing libraries for every stage
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7

# ----------------------------------------------------------------------------
# Layout and its settings
# ----------------------------------------------------------------------------

# The released macro builds in build/eepp from its own constraints. A
# derivative names its build folder, constraints and settings file.
set out         [expr {[info exists ::env(EEPP_OUT)] ? $::env(EEPP_OUT) : "build/eepp"}]
set constraints [expr {[info exists ::env(EEPP_CONSTRAINTS)] ? $::env(EEPP_CONSTRAINTS) : "flow/constraints"}]
set settings    [expr {[info exists ::env(EEPP_SETTINGS)] ? $::env(EEPP_SETTINGS) : "flow/settings/eepp.tcl"}]
source $settings

source $platform/liberty_suppressions.tcl

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# Setup is closed at SS and hold at FF. RVT is loaded beside the flavours
# that synthesis uses because the port drivers are RVT cells.
define_corners ss ff

foreach {corner process} {ss SS ff FF} {
  foreach flavour {RVT LVT SLVT} {
    foreach {group release} {AO 211120.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz INVBUF 220122.lib.gz SEQ 220123.lib} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${process}_nldm_$release
    }
  }

  # The register files have one typical view, which serves both corners.
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_32x46.lib
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_64x64.lib
}

# ----------------------------------------------------------------------------
# Cells kept out of repair
# ----------------------------------------------------------------------------

# The platform keeps the smallest drives out to ease routing, and DFFHQx4
# has no scan twin. RVT is loaded only to model the port drivers. Each
# stage applies the list once its design is linked.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* *_ASAP7_75t_R}
