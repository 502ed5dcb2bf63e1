# ============================================================================
# rebuild.mk : a second build of the same commit against this one
# ============================================================================

# make rebuild-compare OTHER_BUILD=folder compares the results of another
# build folder, made from a clean checkout, with this one: every file by its
# sum, the GDS files record by record with their header dates aside.
OTHER_BUILD ?=
REBUILD_FILES := det_panel/synth.v det_panel/final.v det_panel/final.def det_panel/final.spef \
                 det_panel/6_final.odb det_panel/det_panel.lef det_panel/det_panel_slow.lib \
                 det_panel/det_panel_typical.lib det_panel/det_panel_fast.lib \
                 maradi_det/synth.v maradi_det/final.v maradi_det/final.def maradi_det/final.spef \
                 maradi_det/6_final.odb
REBUILD_GDS   := det_panel/final.gds maradi_det/final.gds

.PHONY: rebuild-compare gds-same-bad
rebuild-compare:
	@test -n "$(OTHER_BUILD)" || { echo "FAIL: name the other build folder as OTHER_BUILD"; exit 1; }
	@status=0; for file in $(REBUILD_FILES); do \
	  if cmp -s $(BUILD)/$$file $(OTHER_BUILD)/$$file; then echo "PASS same $$file"; \
	  else echo "FAIL differs or missing: $$file"; status=1; fi; \
	done; \
	for file in $(REBUILD_GDS); do python3 scripts/gds_same.py $(BUILD)/$$file $(OTHER_BUILD)/$$file || status=1; done; \
	exit $$status

# A GDS with one coordinate moved and its date changed must fail on the move.
gds-same-bad: $(PANEL)/final.gds
	@mkdir -p $(BUILD)/checks/gds_bad
	python3 tests/cases/gds_bad/move_xy.py $< $(BUILD)/checks/gds_bad/final.gds
	@if python3 scripts/gds_same.py $< $(BUILD)/checks/gds_bad/final.gds > $(BUILD)/checks/gds_bad/check.txt; \
	  then echo "FAIL: the GDS comparison passed a moved shape"; exit 1; fi
	@grep '^FAIL record' $(BUILD)/checks/gds_bad/check.txt
	@echo "PASS moved shape rejected"
