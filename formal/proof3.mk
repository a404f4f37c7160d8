# Revision 1.3 tile against revision 1.2, part by part

ECO3_PROOF         := $(BUILD)/eco3/proof
ECO3_PROOF_TIMEOUT := 1200

.PHONY: eco3-proof

eco3-proof: $(ECO2_DONE) $(ECO3_DONE)
	formal/eco3_proof.sh $(abspath $(ECO3_PROOF)) $(abspath $(ECO2_SRC))/rtl $(abspath $(ECO3_SRC))/rtl \
	    $(ROOT)/$(BENCH_CELLS) $(ECO3_PROOF_TIMEOUT)

# The whole tile in one proof, with the shared channels and calibration registers cut. It has stayed undecided
# within its time-out, so it is kept out of make test.
ECO3_PROOF_TILE := $(BUILD)/eco3/proof-tile

.PHONY: eco3-proof-tile

eco3-proof-tile: $(ECO2_DONE) $(ECO3_DONE)
	formal/eco3_proof.sh $(abspath $(ECO3_PROOF_TILE)) $(abspath $(ECO2_SRC))/rtl $(abspath $(ECO3_SRC))/rtl \
	    $(ROOT)/$(BENCH_CELLS) $(ECO3_PROOF_TIMEOUT) tile
