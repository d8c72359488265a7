# ---------------------------------------------------------------------------
# scan_sim.mk  Scan shift simulation of the routed netlists
# ---------------------------------------------------------------------------

SCAN_SIM_DIR      ?= build/scan_sim
SCAN_SIM_THREADS  ?= 3
SCAN_QUAD_NETLIST ?= build/adm_quad/6_final.v
SCAN_QUAD_SCANDEF ?= build/adm_quad/adm_quad.scandef
SCAN_TOP_SCANDEF  ?= build/calpe_adm/calpe_adm.scandef
SCAN_SIM          := $(PYTHON) scripts/scan_shift_sim.py --threads $(SCAN_SIM_THREADS) \
                     --partition-netlist $(SCAN_QUAD_NETLIST) --partition-scandef $(SCAN_QUAD_SCANDEF)
SCAN_SIM_QUAD     := $(SCAN_SIM) --level quad --netlist $(SCAN_QUAD_NETLIST) --scandef $(SCAN_QUAD_SCANDEF)
SCAN_SIM_TOP      := $(SCAN_SIM) --level top --scandef $(SCAN_TOP_SCANDEF)

.PHONY: scan-sim-quad scan-sim-top scan-sim-plant

# ===========================================================================
# Shift through every chain
# ===========================================================================

# The partition alone, on its own clock
scan-sim-quad:
	@mkdir -p $(SCAN_SIM_DIR)
	$(SCAN_SIM_QUAD) --out $(SCAN_SIM_DIR)/quad 2>&1 | tee $(SCAN_SIM_DIR)/quad.log

# The top with its eight partitions and the four phased shift clocks
scan-sim-top:
	@mkdir -p $(SCAN_SIM_DIR)
	$(SCAN_SIM_TOP) --out $(SCAN_SIM_DIR)/top 2>&1 | tee $(SCAN_SIM_DIR)/top.log

# ===========================================================================
# Planted faults
# ===========================================================================

# Each run passes only when the check fails on its planted copy: one
# flop's SI bypassed in the partition, one lockup latch removed at the top.
scan-sim-plant:
	@mkdir -p $(SCAN_SIM_DIR)
	$(SCAN_SIM_QUAD) --plant --out $(SCAN_SIM_DIR)/quad_plant 2>&1 | tee $(SCAN_SIM_DIR)/quad_plant.log
	$(SCAN_SIM_TOP) --plant --out $(SCAN_SIM_DIR)/top_plant 2>&1 | tee $(SCAN_SIM_DIR)/top_plant.log
