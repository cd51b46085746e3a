# FUNCTIONAL ECO
# Release 1.3 is release 1.2's final layout with the cones that the RTL
# patch changes copied in. The rest of the tree builds release 1.2 in
# build/REV and is not changed by the ECO. The ECO reads those final
# layouts and writes its own folders, build/REV_eco. The rules use
# REVISIONS, RTL, stamp, OPENROAD, PYTHON, PYTHON_KLAYOUT, SIGNOFF and
# view_files from the Makefile and flow/backend.mk.
ECO_DIR := build/eco
ECO_SYNTH := $(ECO_DIR)/synth
ECO_PATCHES := eco/charged_length.patch eco/charged_length_tests.patch eco/timing_rounds.patch
ECO_SCRIPTS := eco.tcl eco_apply.tcl final.tcl
ECO_RTL := $(patsubst rtl/%,$(ECO_DIR)/rtl/%,$(RTL))
eco_dir = build/$(1)_eco

.PHONY: eco-copy eco-synth eco-patch eco-backend eco-model eco-bench eco-unit-images clean-eco
eco-copy: $(ECO_DIR)/copy.list
eco-synth: $(ECO_SYNTH)/tx_scheduler.v
eco-patch: $(foreach revision,$(REVISIONS),$(call eco_dir,$(revision))/5_5_patch.odb)
eco-backend: $(foreach revision,$(REVISIONS),$(addprefix $(call eco_dir,$(revision))/,6_final.odb 6_final.gds \
	$(call view_files,$(revision)) views_compare_ss.rpt views_compare_ff.rpt 6_final.png stage_slack.rpt leakage_tt.rpt))
eco-unit-images: $(foreach revision,$(REVISIONS),$(call eco_dir,$(revision))/6_final_units.png)
clean-eco:
	rm -rf $(ECO_DIR) $(foreach revision,$(REVISIONS),$(call eco_dir,$(revision)))

# PATCHED COPIES
# The patches in eco/ change copies of the RTL, the bench, the model, the
# design description and three of the timing-round scripts. The ECO's
# synthesis, bench, model tests, equivalence and rounds read the copies.
$(ECO_DIR)/copy.sha: $(RTL) $(sort $(wildcard tb/*)) $(sort $(wildcard model/*.py)) design.json \
		$(addprefix flow/,$(ECO_SCRIPTS)) $(ECO_PATCHES) FORCE
	$(stamp)
$(ECO_DIR)/copy.list: $(ECO_DIR)/copy.sha
	@rm -rf $(addprefix $(ECO_DIR)/,rtl tb model flow design.json)
	@mkdir -p $(addprefix $(ECO_DIR)/,rtl tb model flow)
	@cp $(RTL) $(ECO_DIR)/rtl/
	@cp tb/* $(ECO_DIR)/tb/
	@cp model/*.py $(ECO_DIR)/model/
	@cp design.json $(ECO_DIR)/
	@cp $(addprefix flow/,$(ECO_SCRIPTS)) $(ECO_DIR)/flow/
	@for patch in $(ECO_PATCHES); do \
		patch -s --no-backup-if-mismatch -d $(ECO_DIR) -p1 < $$patch || exit 1; \
	done
	@cd $(ECO_DIR) && sha256sum rtl/* tb/* model/* flow/* design.json > copy.list
$(ECO_RTL) $(ECO_DIR)/design.json $(addprefix $(ECO_DIR)/flow/,$(ECO_SCRIPTS)): $(ECO_DIR)/copy.list ;

# SYNTHESIS
# The frozen synthesis script on the patched RTL. Its netlist is files.synth
# of release 1.3, and the cones are taken from it.
$(ECO_SYNTH)/synth.sha: flow/synth.tcl flow/settings/synth.tcl $(ECO_RTL) FORCE
	$(stamp)
$(ECO_SYNTH)/tx_scheduler.v: $(ECO_SYNTH)/synth.sha
	@echo "eco: synth"
	@/usr/bin/time -f "eco synth %e s" -o $(ECO_SYNTH)/synth.time \
		env TMPDIR=/tmp SYNTH_DIR=$(ECO_SYNTH) RTL_DIR=$(ECO_DIR)/rtl yosys -c flow/synth.tcl \
		> $(ECO_SYNTH)/synth.log 2>&1 || { tail -30 $(ECO_SYNTH)/synth.log; exit 1; }
	@cat $(ECO_SYNTH)/summary.rpt

# CHANGED LOGIC
# The registers whose next state differs between the frozen RTL and the
# patched copy, then their fan-in cones in the patched netlist.
$(ECO_DIR)/diff.sha: flow/eco_diff.tcl $(RTL) $(ECO_RTL) FORCE
	$(stamp)
$(ECO_DIR)/diff_status.rpt: $(ECO_DIR)/diff.sha
	@echo "eco: changed registers"
	@env TMPDIR=/tmp ECO_DIR=$(ECO_DIR) START_RTL=rtl ECO_RTL=$(ECO_DIR)/rtl yosys -c flow/eco_diff.tcl \
		> $(ECO_DIR)/diff.log 2>&1 || { tail -30 $(ECO_DIR)/diff.log; exit 1; }

$(ECO_DIR)/cone.sha: flow/eco_cone.py $(ECO_DIR)/diff_status.rpt $(ECO_SYNTH)/tx_scheduler.v FORCE
	$(stamp)
$(ECO_DIR)/cone.txt $(ECO_DIR)/cone.rpt &: $(ECO_DIR)/cone.sha
	@echo "eco: cones"
	@$(PYTHON) flow/eco_cone.py $(ECO_DIR)/diff_status.rpt $(ECO_SYNTH)/tx_scheduler.v \
		--cone $(ECO_DIR)/cone.txt --report $(ECO_DIR)/cone.rpt

# $(call eco_run,REVISION,NAME,SCRIPT[,ENVIRONMENT]) runs one OpenROAD
# script on the revision's ECO folder, with its log and time.
define eco_run
	@echo "$(1) eco: $(2)"
	@mkdir -p $(call eco_dir,$(1))
	@/usr/bin/time -f "$(1) eco $(2) %e s" -o $(call eco_dir,$(1))/$(2).time \
		env REV=$(1) REV_DIR=$(call eco_dir,$(1)) $(4) QT_QPA_PLATFORM=offscreen $(OPENROAD) $(3) \
		> $(call eco_dir,$(1))/$(2).log 2>&1 || { tail -30 $(call eco_dir,$(1))/$(2).log; exit 1; }
endef

# $(call eco_route_again,REVISION,TAG,SCRIPT,ENVIRONMENT) runs a stage that
# routes changed nets incrementally (flow/eco_route.tcl). A DRT-1231 stop
# lists the pin's net, and the stage is started again in a new session.
define eco_route_again
	@rm -f $(call eco_dir,$(1))/$(2)_unroute.txt
	@mkdir -p $(call eco_dir,$(1))
	@for attempt in 1 2 3 4 5; do \
		echo "$(1) eco: $(2) route $$attempt"; \
		env REV=$(1) REV_DIR=$(call eco_dir,$(1)) $(4) QT_QPA_PLATFORM=offscreen $(OPENROAD) $(3) \
			> $(call eco_dir,$(1))/$(2)_apply.log 2>&1 && break; \
		if [ $$attempt = 5 ] || ! grep -q "routed again in a new session" $(call eco_dir,$(1))/$(2)_apply.log; then \
			tail -30 $(call eco_dir,$(1))/$(2)_apply.log; exit 1; \
		fi; \
	done
endef

# $(call eco_round,REVISION,INPUT,OUTPUT,TAG) runs one timing round on the
# patched layout with the ECO's copies of the frozen round scripts.
define eco_round
$(call eco_dir,$(1))/$(3).sha: $(addprefix $(ECO_DIR)/flow/,eco.tcl eco_apply.tcl) flow/eco_route.tcl flow/corners.tcl \
		flow/settings/place.tcl flow/settings/eco.tcl constraints/func.sdc $(call eco_dir,$(1))/$(2).odb FORCE
	$$(stamp)
$(call eco_dir,$(1))/$(3).odb: $(call eco_dir,$(1))/$(3).sha
	$$(call eco_run,$(1),$(4),$(ECO_DIR)/flow/eco.tcl,ECO_INPUT=$(2) ECO_TAG=$(4))
	$$(call eco_route_again,$(1),$(4),$(ECO_DIR)/flow/eco_apply.tcl,ECO_INPUT=$(2) ECO_OUTPUT=$(3) ECO_TAG=$(4))
	@cat $(call eco_dir,$(1))/$(4).rpt
endef

# $(call eco_view,REVISION,CORNER,MODE) writes one corner's timing model of
# one mode in a session of its own.
eco_view = $(call eco_run,$(1),views_$(2)_$(3),flow/views.tcl,CORNER=$(2) MODE=$(3))

define eco_rules
# PATCH
$(call eco_dir,$(1))/5_5_patch.sha: flow/eco_patch.tcl flow/eco_route.tcl flow/corners.tcl flow/settings/place.tcl \
		constraints/func.sdc $(ECO_DIR)/cone.txt build/$(1)/6_final.odb FORCE
	$$(stamp)
$(call eco_dir,$(1))/5_5_patch.odb: $(call eco_dir,$(1))/5_5_patch.sha
	$$(call eco_route_again,$(1),patch,flow/eco_patch.tcl,START_DB=build/$(1)/6_final.odb CONE=$(ECO_DIR)/cone.txt)
	@cat $(call eco_dir,$(1))/patch.rpt

# TIMING ROUNDS
$(call eco_round,$(1),5_5_patch,5_6_eco,patch_eco)
$(call eco_round,$(1),5_6_eco,5_7_eco,patch_eco2)

# FINAL LAYOUT
$(call eco_dir,$(1))/6_final.sha: $(ECO_DIR)/flow/final.tcl flow/corners.tcl constraints/func.sdc \
		$(call eco_dir,$(1))/5_7_eco.odb FORCE
	$$(stamp)
$(call eco_dir,$(1))/6_final.odb: $(call eco_dir,$(1))/6_final.sha
	$$(call eco_run,$(1),final,$(ECO_DIR)/flow/final.tcl)
	@grep -h worst $(call eco_dir,$(1))/final_timing.rpt

$(call eco_dir,$(1))/6_final.gds: flow/gds.py $(call eco_dir,$(1))/6_final.odb
	@echo "$(1) eco: gds"
	@$(PYTHON) flow/gds.py $(call eco_dir,$(1))/6_final.def $$@ > $(call eco_dir,$(1))/gds.log 2>&1 \
		|| { tail -30 $(call eco_dir,$(1))/gds.log; exit 1; }

# REPORTS
$(call eco_dir,$(1))/stage_slack.sha: flow/stage_slack.tcl flow/corners.tcl constraints/func.sdc \
		$(call eco_dir,$(1))/6_final.odb FORCE
	$$(stamp)
$(call eco_dir,$(1))/stage_slack.rpt: $(call eco_dir,$(1))/stage_slack.sha
	$$(call eco_run,$(1),stage_slack,flow/stage_slack.tcl)
$(call eco_dir,$(1))/leakage_tt.sha: flow/leakage.tcl constraints/func.sdc $(call eco_dir,$(1))/6_final.odb FORCE
	$$(stamp)
$(call eco_dir,$(1))/leakage_tt.rpt: $(call eco_dir,$(1))/leakage_tt.sha
	$$(call eco_run,$(1),leakage,flow/leakage.tcl)
$(call eco_dir,$(1))/6_final_png.sha: flow/final_image.tcl $(call eco_dir,$(1))/6_final.odb FORCE
	$$(stamp)
$(call eco_dir,$(1))/6_final.png: $(call eco_dir,$(1))/6_final_png.sha
	$$(call eco_run,$(1),final_image,flow/final_image.tcl)
$(call eco_dir,$(1))/6_final_units.png: flow/unit_image.py $(call eco_dir,$(1))/6_final.odb
	$(PYTHON_KLAYOUT) flow/unit_image.py $(call eco_dir,$(1))/6_final.def $$@

# VIEWS
$(call eco_dir,$(1))/views.sha: flow/views.tcl flow/views_lef.tcl constraints/func.sdc constraints/shift.sdc \
		$(call eco_dir,$(1))/6_final.odb FORCE
	$$(stamp)
$(call eco_dir,$(1))/tx_scheduler_$(1)_ss.lib $(call eco_dir,$(1))/tx_scheduler_$(1).lef \
		$(call eco_dir,$(1))/tx_scheduler_$(1)_func.sdc $(call eco_dir,$(1))/views_ports_ss.txt &: $(call eco_dir,$(1))/views.sha
	$$(call eco_view,$(1),ss,func)
$(call eco_dir,$(1))/tx_scheduler_$(1)_ff.lib $(call eco_dir,$(1))/views_ports_ff.txt &: $(call eco_dir,$(1))/views.sha
	$$(call eco_view,$(1),ff,func)
$(call eco_dir,$(1))/tx_scheduler_$(1)_ss_shift.lib $(call eco_dir,$(1))/tx_scheduler_$(1)_shift.sdc &: \
		$(call eco_dir,$(1))/views.sha
	$$(call eco_view,$(1),ss,shift)
$(call eco_dir,$(1))/tx_scheduler_$(1)_ff_shift.lib: $(call eco_dir,$(1))/views.sha
	$$(call eco_view,$(1),ff,shift)
$(call eco_dir,$(1))/views_compare_%.rpt: flow/views_model.tcl $(call eco_dir,$(1))/tx_scheduler_$(1)_%.lib \
		$(call eco_dir,$(1))/views_ports_%.txt $(call eco_dir,$(1))/6_final.odb
	@echo "$(1) eco: views compare $$*"
	@env REV=$(1) REV_DIR=$(call eco_dir,$(1)) CORNER=$$* sta -no_init -exit flow/views_model.tcl \
		> $(call eco_dir,$(1))/views_compare_$$*.log 2>&1 || { tail -30 $(call eco_dir,$(1))/views_compare_$$*.log; exit 1; }
	@tail -8 $$@
$(call eco_dir,$(1))/tx_scheduler_$(1).gds: $(call eco_dir,$(1))/6_final.gds
	cp $$< $$@
$(call eco_dir,$(1))/tx_scheduler_$(1).v: $(call eco_dir,$(1))/6_final.odb
	cp $(call eco_dir,$(1))/6_final.v $$@
$(call eco_dir,$(1))/tx_scheduler_$(1)_ss.spef $(call eco_dir,$(1))/tx_scheduler_$(1)_tt.spef: $(call eco_dir,$(1))/6_final.odb
	cp $(call eco_dir,$(1))/6_final_ss.spef $$@
$(call eco_dir,$(1))/tx_scheduler_$(1)_ff.spef: $(call eco_dir,$(1))/6_final.odb
	cp $(call eco_dir,$(1))/6_final_ff.spef $$@

# START FILES FOR THE CHECKS
# The patch adds no register, so the scan chains are the start's, and so
# is the placement that the outline check reads.
$(call eco_dir,$(1))/start_scan_chains.rpt: build/$(1)/cts_scan_chains.rpt
	cp $$< $$@
$(call eco_dir,$(1))/start_3_place.odb: build/$(1)/3_place.odb
	cp $$< $$@
endef
$(foreach revision,$(REVISIONS),$(eval $(call eco_rules,$(revision))))

# FUNCTION
# The patched model's tests, and the command's function checks on the ECO's
# configurations.
eco-model: $(ECO_DIR)/copy.list
	$(PYTHON) -m pytest -q -p no:cacheprovider $(ECO_DIR)/model
eco-bench: $(ECO_DIR)/copy.list
	$(SIGNOFF) signoff/tx_scheduler_eco.toml --only lock,design,bench,coverage,mutants --out build/signoff/function_eco
	$(SIGNOFF) signoff/tx_scheduler_reduced_eco.toml --only lock,design,bench,coverage,mutants \
		--out build/signoff/function_reduced_eco
