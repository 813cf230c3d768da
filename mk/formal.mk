# ============================================================================
# formal.mk : proofs of the two-cycle paths and their faults
# ============================================================================

# The functional constraints time two groups of paths over two cycles, each
# resting on an RTL assertion: coefficients_settled (the correlator
# coefficients, release 1.0 and the ECO's copy) and access_settled (the
# access registers into the counters, the ECO's copy only). The proofs show
# both for every input sequence of the functional mode, not only for the
# bench runs (scripts/prove.py, tb/formal/eepp_formal.sv). Each proof has a
# fault beside it, on which it must fail.

.PHONY: prove prove-release prove-eco1 prove-fault

PROVE_DIR ?= build/prove

prove: prove-release prove-eco1 prove-fault

prove-release:
	$(PYTHON) scripts/prove.py --design design.json --out $(PROVE_DIR)/release \
	  --assertions coefficients_settled

prove-eco1: eco-source
	$(PYTHON) scripts/prove.py --design build/eco1/src/design.json --out $(PROVE_DIR)/eco1 \
	  --assertions coefficients_settled,access_settled

# Each fault must make the proof fail on the assertion named. The first two
# are the bench faults of the two assertions; the third accepts a
# configuration write while a sector is still in flight, a bug in the
# control that the coefficient proof leans on.
prove-fault: eco-source
	$(PYTHON) scripts/prove.py --design design.json --out $(PROVE_DIR)/fault-coefficient \
	  --assertions coefficients_settled \
	  --fault tests/faults/coefficient_change.patch --expect-fail coefficients_settled
	$(PYTHON) scripts/prove.py --design design.json --out $(PROVE_DIR)/fault-busy \
	  --assertions coefficients_settled \
	  --fault tests/faults/config_write_while_busy.patch --expect-fail coefficients_settled
	$(PYTHON) scripts/prove.py --design build/eco1/src/design.json --out $(PROVE_DIR)/fault-counter \
	  --assertions coefficients_settled,access_settled \
	  --fault tests/faults/counter_write_decode.patch --expect-fail access_settled
