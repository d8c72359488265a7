# ---------------------------------------------------------------------------
# power_vcd.mk  Workload activity of the partition netlist
# ---------------------------------------------------------------------------

POWER_VCD_NETLIST ?= build/adm_quad/1_synth.v
POWER_VCD_FILE    ?= build/adm_quad/workload.vcd
POWER_VCD_DIR     ?= build/adm_quad/power_vcd
POWER_VCD_LOG     ?= build/adm_quad/logs/power_vcd.log
POWER_VCD_THREADS ?= 4

.PHONY: power-vcd

# ===========================================================================
# Gate-level u_quad0 in the top bench
# ===========================================================================

# The other partitions and the top stay RTL. The VCD covers the workload
# test's power window and holds the ports and cell pins of u_quad0 alone.
# The netlist is not a prerequisite, because its rule would synthesize the
# partition again whenever the sources differ from the database's own.
power-vcd:
	@mkdir -p $(dir $(POWER_VCD_LOG))
	$(PYTHON) scripts/power_vcd.py --netlist $(POWER_VCD_NETLIST) --vcd $(POWER_VCD_FILE) --out $(POWER_VCD_DIR) \
	    --threads $(POWER_VCD_THREADS) 2>&1 | tee $(POWER_VCD_LOG)
