# ---------------------------------------------------------------------------
# picture.mk  Floorplan picture of the routed top
# ---------------------------------------------------------------------------

# The README's picture of the routed top with its partitions. The renderer
# needs the Python that has klayout and NumPy (PYTHON_EXE).
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))

.PHONY: floorplan-picture
floorplan-picture: build/adm_quad/6_final.odb build/calpe_adm/6_final.odb scripts/floorplan_shapes.py \
                   scripts/render_floorplan.py
	$(ODB_PYTHON) scripts/floorplan_shapes.py --partition build/adm_quad/6_final.odb \
	    --top build/calpe_adm/6_final.odb --out build/calpe_adm/floorplan.json
	$(PICTURE_PYTHON) scripts/render_floorplan.py build/calpe_adm/floorplan.json doc/images/calpe_adm_layout.png
