# ---------------------------------------------------------------------------
# scan_proof.mk  Scan selects proved low in functional mode
# ---------------------------------------------------------------------------

PROOF_DIR          ?= build/scan_proof
PROOF_QUAD_NETLIST ?= build/adm_quad/6_final.v
PROOF_TOP_NETLIST  ?= build/calpe_adm/6_final.v
PROOF_TIMEOUT      ?= 240
PROOF              := $(PYTHON) scripts/scan_select_proof.py --timeout $(PROOF_TIMEOUT)
PROOF_QUAD         := $(PROOF) --level quad --netlist $(PROOF_QUAD_NETLIST)
PROOF_TOP          := $(PROOF) --level top --netlist $(PROOF_TOP_NETLIST)

.PHONY: scan-select-proof scan-select-proof-quad scan-select-proof-top scan-select-proof-plant

# ===========================================================================
# Proof on the routed netlists
# ===========================================================================

scan-select-proof: scan-select-proof-quad scan-select-proof-top

scan-select-proof-quad:
	@mkdir -p $(PROOF_DIR)
	$(PROOF_QUAD) --out $(PROOF_DIR)/quad 2>&1 | tee $(PROOF_DIR)/quad.log

scan-select-proof-top:
	@mkdir -p $(PROOF_DIR)
	$(PROOF_TOP) --out $(PROOF_DIR)/top 2>&1 | tee $(PROOF_DIR)/top.log

# ===========================================================================
# Planted faults
# ===========================================================================

# Each run passes only when the proof fails on its planted copy at the
# planted pin: one scan flop's SE moved to another flop's output in the
# partition, and one partition's scan_en fed from the scan_en port at the
# top, past the retiming flop and the test_mode gate.
scan-select-proof-plant:
	@mkdir -p $(PROOF_DIR)
	$(PROOF_QUAD) --plant --out $(PROOF_DIR)/quad_plant 2>&1 | tee $(PROOF_DIR)/quad_plant.log
	$(PROOF_TOP) --plant --out $(PROOF_DIR)/top_plant 2>&1 | tee $(PROOF_DIR)/top_plant.log
