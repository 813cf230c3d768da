# ============================================================================
# formal.mk : proofs of the two-cycle paths and their faults
# ============================================================================

# The functional constraints time two groups of paths over two cycles, each
# resting on an RTL assertion: coefficients_settled (the correlator
# coefficients, release 1.0 and the patched copies) and access_settled (the
# access registers into the counters, the patched copies only). The proofs show
# both for every input sequence of the functional mode, not only for the
# bench runs (scripts/prove.py, tb/formal/eepp_formal.sv). Each proof has a
# fault beside it, on which it must fail.

.PHONY: prove prove-release prove-eco1 prove-repair prove-fault

PROVE_DIR ?= build/prove

# The release 1.1 copy's proof (prove-eco1) is not part of this list, since
# its layout is no longer built here.
prove: prove-release prove-repair prove-fault

prove-release:
	$(PYTHON) scripts/prove.py --design design.json --out $(PROVE_DIR)/release \
	  --assertions coefficients_settled

prove-eco1: eco-source
	$(PYTHON) scripts/prove.py --design build/eco1/src/design.json --out $(PROVE_DIR)/eco1 \
	  --assertions coefficients_settled,access_settled

prove-repair: repair-source
	$(PYTHON) scripts/prove.py --design build/repair/src/design.json --out $(PROVE_DIR)/repair \
	  --assertions coefficients_settled,access_settled

# Each fault must make the proof fail on the assertion named. The first two
# are the bench faults of the two assertions; the third accepts a
# configuration write while a sector is still in flight, a bug in the
# control that the coefficient proof leans on.
prove-fault: repair-source
	$(PYTHON) scripts/prove.py --design design.json --out $(PROVE_DIR)/fault-coefficient \
	  --assertions coefficients_settled \
	  --fault tests/faults/coefficient_change.patch --expect-fail coefficients_settled
	$(PYTHON) scripts/prove.py --design design.json --out $(PROVE_DIR)/fault-busy \
	  --assertions coefficients_settled \
	  --fault tests/faults/config_write_while_busy.patch --expect-fail coefficients_settled
	$(PYTHON) scripts/prove.py --design build/repair/src/design.json --out $(PROVE_DIR)/fault-counter \
	  --assertions coefficients_settled,access_settled \
	  --fault tests/faults/repair_counter_write_decode.patch --expect-fail access_settled
