# ============================================================================
# compact.mk : compact derivative on a smaller outline
# ============================================================================

.PHONY: compact-floorplan compact-place compact-cts compact-grt compact-route compact-gds

# The derivative's stages run in a make of their own (VARIANT=compact), at
# a thread count of their own, so that their results repeat exactly. The
# ECO's synthesis is made first at the release thread count, which the
# release 1.1 ECO also reads.
COMPACT_THREADS ?= 7
compact_dir     := build/compact
compact_out     := $(compact_dir)/eepp
compact_make     = $(MAKE) --no-print-directory VARIANT=compact THREADS=$(COMPACT_THREADS)

compact-floorplan: eco-synth
	$(compact_make) floorplan

compact-place: eco-synth
	$(compact_make) place

compact-cts: eco-synth
	$(compact_make) cts

compact-grt: eco-synth
	$(compact_make) grt

compact-route: eco-synth
	$(compact_make) route

compact-gds: eco-synth
	$(compact_make) gds final
