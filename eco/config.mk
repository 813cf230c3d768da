# ============================================================================
# config.mk : synthesis settings of the counter ECO
# ============================================================================

# The release settings, with the sources of the patched copy
include $(dir $(lastword $(MAKEFILE_LIST)))../flow/config.mk

eco_source := $(project)/build/eco1/src

export VERILOG_FILES = $(eco_source)/rtl/eepp_pkg.sv \
                       $(filter-out %/eepp_pkg.sv,$(sort $(wildcard $(eco_source)/rtl/*.sv)))
