# FUNCTIONAL ECO
# Release 1.3 is release 1.2's final layout with the cones that the RTL patch
# changes copied in. Release 1.2 is rebuilt from its commit by its own flow,
# and its final layout of each revision is the start of the patch. The rules
# use REVISIONS, stamp, PYTHON, SYNTH, ECO_RTL and route_again from the
# Makefile and flow/backend.mk, and scripts/checks.mk uses START_DIR.
START_COMMIT := a44a81e
START_DIR := build/release_1.2

.PHONY: start eco-patch
start: $(START_DIR)/final.done
eco-patch: $(foreach revision,$(REVISIONS),build/$(revision)/5_5_patch.odb)

$(START_DIR)/Makefile:
	@rm -rf $(START_DIR)
	@mkdir -p $(START_DIR)
	git archive $(START_COMMIT) | tar -x -C $(START_DIR)
$(START_DIR)/final.done: $(START_DIR)/Makefile
	@echo "release 1.2: synthesis to final layout"
	@$(MAKE) -C $(START_DIR) -j2 THREADS=$(THREADS) final > $(START_DIR)/make.log 2>&1 \
		|| { tail -30 $(START_DIR)/make.log; exit 1; }
	@touch $@
$(START_DIR)/build/%/6_final.odb $(START_DIR)/build/%/3_place.odb $(START_DIR)/build/%/cts_scan_chains.rpt: \
	$(START_DIR)/final.done ;

# CHANGED LOGIC
# The registers whose next state differs between release 1.2's RTL and the
# patched RTL, then their fan-in cones in the netlist synthesized from the
# patched RTL, which is files.synth of release 1.3.
build/eco/diff.sha: flow/eco_diff.tcl build/eco/rtl.list $(START_DIR)/Makefile FORCE
	$(stamp)
build/eco/diff_status.rpt: build/eco/diff.sha
	@echo "eco: changed registers"
	@env TMPDIR=/tmp ECO_DIR=build/eco START_RTL=$(START_DIR)/rtl ECO_RTL=$(ECO_RTL) yosys -c flow/eco_diff.tcl \
		> build/eco/diff.log 2>&1 || { tail -30 build/eco/diff.log; exit 1; }

build/eco/cone.sha: flow/eco_cone.py build/eco/diff_status.rpt $(SYNTH)/tx_scheduler.v FORCE
	$(stamp)
build/eco/cone.txt build/eco/cone.rpt &: build/eco/cone.sha
	@echo "eco: cones"
	@$(PYTHON) flow/eco_cone.py build/eco/diff_status.rpt $(SYNTH)/tx_scheduler.v \
		--cone build/eco/cone.txt --report build/eco/cone.rpt

# PATCH
# The scan chains are those of the start layout, since the patch adds no
# register, and so is the placement that the outline check reads.
define patch_rules
build/$(1)/5_5_patch.sha: flow/eco_patch.tcl flow/eco_route.tcl flow/corners.tcl flow/settings/place.tcl \
		constraints/func.sdc build/eco/cone.txt $(START_DIR)/build/$(1)/6_final.odb FORCE
	$$(stamp)
build/$(1)/5_5_patch.odb: build/$(1)/5_5_patch.sha
	$$(call route_again,$(1),patch,patch,flow/eco_patch.tcl,START_DB=$(START_DIR)/build/$(1)/6_final.odb CONE=build/eco/cone.txt)
	@cat build/$(1)/patch.rpt

build/$(1)/start_scan_chains.rpt: $(START_DIR)/build/$(1)/cts_scan_chains.rpt
	cp $$< $$@
build/$(1)/start_3_place.odb: $(START_DIR)/build/$(1)/3_place.odb
	cp $$< $$@
endef
$(foreach revision,$(REVISIONS),$(eval $(call patch_rules,$(revision))))
