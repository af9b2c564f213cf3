# ----------------------------------------------------------------------
# power.mk
# Sign-off power by group, and SRAM clock gating
# ----------------------------------------------------------------------

POWER_RUN    ?= build/signoff/needlefish_bf_r3
POWER_DEF    ?= build/r3/flow/needlefish_bf.final.def
POWER_DIR     = build/power/$(notdir $(POWER_RUN))
POWER_BAD     = $(POWER_DIR)/no_macro_row
POWER_DROP    = u_image_mem.g_macro[3].u_sram.u_macro
POWER_GROUPS  = python3 scripts/power_groups.py --def $(POWER_DEF)

.PHONY: power-groups power-groups-negative

power-groups: scripts/power_groups.py
	@mkdir -p $(POWER_DIR)
	@$(POWER_GROUPS) $(POWER_RUN) --tsv $(POWER_DIR)/groups.tsv > $(POWER_DIR)/groups.txt \
	  || { cat $(POWER_DIR)/groups.txt; exit 1; }
	@cat $(POWER_DIR)/groups.txt

# The same run with one macro's row taken out of the instance table must
# fail, because its power is then in no group.
power-groups-negative: scripts/power_groups.py
	@rm -rf $(POWER_BAD)
	@mkdir -p $(POWER_BAD)/power $(POWER_BAD)/activity
	@ln -s $(abspath $(POWER_RUN))/report.json $(POWER_BAD)/report.json
	@ln -s $(abspath $(POWER_RUN))/power/power.tcl $(POWER_BAD)/power/power.tcl
	@ln -s $(abspath $(POWER_RUN))/activity/activity.tcl $(POWER_BAD)/activity/activity.tcl
	awk -F'\t' '$$1 != "$(POWER_DROP)"' $(POWER_RUN)/power/instances.tsv > $(POWER_BAD)/power/instances.tsv
	@test $$(wc -l < $(POWER_BAD)/power/instances.tsv) -eq $$(($$(wc -l < $(POWER_RUN)/power/instances.tsv) - 1))
	@if $(POWER_GROUPS) $(POWER_BAD) > $(POWER_BAD)/groups.txt; then \
	  echo "the power groups passed an instance table without $(POWER_DROP)"; exit 1; fi
	@grep -m1 '^FAIL  groups add to' $(POWER_BAD)/groups.txt | sed 's/^/bad input, macro row removed: /'
