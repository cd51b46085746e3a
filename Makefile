FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 7
PYTHON ?= python3
REVISIONS := base reduced

export FLOW_HOME

OPENROAD := openroad -no_init -threads $(THREADS) -exit
RTL := $(sort $(wildcard rtl/*.sv))
SYNTH := build/synth
SETTINGS_FLOORPLAN := flow/settings/floorplan.tcl
SETTINGS_POWER := $(SETTINGS_FLOORPLAN) flow/settings/power.tcl
SETTINGS_PLACE := $(SETTINGS_POWER) flow/settings/place.tcl

.DELETE_ON_ERROR:
.PHONY: flow synth scan floorplan pdn place images constraints check-floorplan test-check-floorplan \
	early clean-flow $(REVISIONS) FORCE

# FLOW
flow: place images constraints check-floorplan

synth: $(SYNTH)/tx_scheduler.v
scan: $(foreach revision,$(REVISIONS),build/$(revision)/1_scan.odb)
floorplan: $(foreach revision,$(REVISIONS),build/$(revision)/2_1_floorplan.odb)
pdn: $(foreach revision,$(REVISIONS),build/$(revision)/2_2_pdn.odb)
place: $(foreach revision,$(REVISIONS),build/$(revision)/3_place.odb)
images: $(foreach revision,$(REVISIONS),build/$(revision)/3_place.png)
constraints: $(foreach revision,$(REVISIONS),build/$(revision)/modes_func.rpt build/$(revision)/modes_shift.rpt)

$(REVISIONS): %: build/%/3_place.odb build/%/3_place.png build/%/modes_func.rpt build/%/modes_shift.rpt
	$(PYTHON) scripts/check_floorplan.py build/$*/3_place.json

# A stage reruns when the content of its inputs changes. Its stamp holds their
# hashes and is rewritten only when they differ, so make sees dates that
# follow content.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(call run,SCRIPT,REVISION[,MODE]) runs one OpenROAD script with its log and time.
define run
	@echo "$(2): $(1) $(3)"
	@/usr/bin/time -f "$(2) $(1) $(3) %e s" -o build/$(2)/$(1)$(3:%=_%).time \
		env REV=$(2) REV_DIR=build/$(2) SYNTH_DIR=$(SYNTH) MODE=$(3) QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) flow/$(1).tcl > build/$(2)/$(1)$(3:%=_%).log 2>&1 \
		|| { tail -30 build/$(2)/$(1)$(3:%=_%).log; exit 1; }
endef

# SYNTHESIS
$(SYNTH)/synth.sha: flow/synth.tcl flow/settings/synth.tcl $(RTL) FORCE
	$(stamp)

$(SYNTH)/tx_scheduler.v: $(SYNTH)/synth.sha
	@echo "synth"
	@/usr/bin/time -f "synth %e s" -o $(SYNTH)/synth.time \
		env TMPDIR=/tmp SYNTH_DIR=$(SYNTH) RTL_DIR=rtl yosys -c flow/synth.tcl \
		> $(SYNTH)/synth.log 2>&1 || { tail -30 $(SYNTH)/synth.log; exit 1; }
	@cat $(SYNTH)/summary.rpt

# REVISIONS
# Both revisions run the same scripts. The reduced one derives its outline
# from the base computation inside flow/floorplan.tcl.
define revision_rules
build/$(1)/1_scan.sha: flow/scan.tcl flow/libraries.tcl $(SYNTH)/tx_scheduler.v FORCE
	$$(stamp)
build/$(1)/1_scan.odb: build/$(1)/1_scan.sha
	$$(call run,scan,$(1))

build/$(1)/2_1_floorplan.sha: flow/floorplan.tcl flow/libraries.tcl $(SETTINGS_FLOORPLAN) build/$(1)/1_scan.odb FORCE
	$$(stamp)
build/$(1)/2_1_floorplan.odb: build/$(1)/2_1_floorplan.sha
	$$(call run,floorplan,$(1))
	@cat build/$(1)/floorplan.rpt

build/$(1)/2_2_pdn.sha: flow/pdn.tcl flow/libraries.tcl $(SETTINGS_POWER) build/$(1)/2_1_floorplan.odb FORCE
	$$(stamp)
build/$(1)/2_2_pdn.odb: build/$(1)/2_2_pdn.sha
	$$(call run,pdn,$(1))

build/$(1)/3_place.sha: flow/place.tcl flow/scan_order.tcl flow/layer_rc.tcl flow/libraries.tcl $(SETTINGS_PLACE) constraints/func.sdc build/$(1)/2_2_pdn.odb FORCE
	$$(stamp)
build/$(1)/3_place.odb: build/$(1)/3_place.sha
	$$(call run,place,$(1))
	$$(call run,floorplan_report,$(1))
	@cat build/$(1)/place_timing.rpt | head -3

build/$(1)/3_place_png.sha: flow/image.tcl build/$(1)/3_place.odb FORCE
	$$(stamp)
build/$(1)/3_place.png: build/$(1)/3_place_png.sha
	$$(call run,image,$(1))

build/$(1)/modes_func.sha: flow/modes.tcl flow/libraries.tcl constraints/func.sdc build/$(1)/3_place.odb FORCE
	$$(stamp)
build/$(1)/modes_func.rpt: build/$(1)/modes_func.sha
	$$(call run,modes,$(1),func)

build/$(1)/modes_shift.sha: flow/modes.tcl flow/libraries.tcl constraints/shift.sdc build/$(1)/3_place.odb FORCE
	$$(stamp)
build/$(1)/modes_shift.rpt: build/$(1)/modes_shift.sha
	$$(call run,modes,$(1),shift)
endef
$(foreach revision,$(REVISIONS),$(eval $(call revision_rules,$(revision))))

# Placement pictures with registers coloured by unit; doc/images holds a
# copy of each, made by this rule.
PYTHON_KLAYOUT ?= $(or $(PYTHON_EXE),python3)
.PHONY: unit-images
unit-images: $(foreach revision,$(REVISIONS),build/$(revision)/3_place_units.png)
build/%/3_place_units.png: flow/unit_image.py build/checks/%/3_place.def
	$(PYTHON_KLAYOUT) flow/unit_image.py build/checks/$*/3_place.def $@

# CHECKS
check-floorplan: place
	@status=0; for revision in $(REVISIONS); do \
		$(PYTHON) scripts/check_floorplan.py build/$$revision/3_place.json || status=1; \
	done; exit $$status

# Each floorplan case under tests/cases, and a report that does not exist,
# must make the check fail.
test-check-floorplan:
	@ls tests/cases/floorplan_*.json > /dev/null
	@status=0; for case in tests/cases/floorplan_*.json build/no_such_report.json; do \
		if $(PYTHON) scripts/check_floorplan.py $$case; then \
			echo "$$case passed, but should fail"; status=1; \
		fi; \
	done; exit $$status

early: place
	signoff run signoff/tx_scheduler.toml --early build/base/3_place.odb
	signoff run signoff/tx_scheduler_reduced.toml --early build/reduced/3_place.odb

clean-flow:
	rm -rf $(SYNTH) $(foreach revision,$(REVISIONS),build/$(revision))

# VERIFICATION
.PHONY: model bench coverage ci ci-bench ci-flow ci-early
SIGNOFF := signoff run -j $(THREADS)

model:
	$(PYTHON) -m pytest -q model

bench:
	$(SIGNOFF) signoff/tx_scheduler.toml --only lock,design,bench,coverage,mutants --out build/signoff/function

coverage:
	$(SIGNOFF) signoff/tx_scheduler.toml --only coverage --out build/signoff/coverage

# SIGN-OFF
# Release 1.2 of both revisions to GDS and views, release 1.3 by the ECO on
# those final layouts, the own checks on release 1.3, then the command on
# the four configurations. The outline check reads the placed layout, since
# utilization is defined on the placed cells, and release 1.3 keeps its
# start's placement. Every part runs even when an earlier one fails, and the
# target fails if any did. An OPEN verdict exits 0.
SIGNOFF_CONFIGURATIONS := tx_scheduler tx_scheduler_reduced tx_scheduler_eco tx_scheduler_reduced_eco
RELEASE_CHECKS := CHECKS_VARIANT=_eco CHECKS_DESIGN_FILE=build/eco/design.json CHECKS_SYNTH=build/eco/synth

.PHONY: signoff
signoff:
	@status=0; \
	$(MAKE) -j2 backend eco-backend || status=1; \
	$(MAKE) -k scan-shift reset-xcheck compare-pins compare-release check-vt-mix check-clocks $(RELEASE_CHECKS) \
		CHECKS_STAGE=6_final CHECKS_CTS=6_final CHECKS_SPEF=6_final_ss.spef CHECKS_CHAINS=start_scan_chains.rpt || status=1; \
	$(MAKE) check-outline $(RELEASE_CHECKS) CHECKS_STAGE=start_3_place || status=1; \
	for configuration in $(SIGNOFF_CONFIGURATIONS); do \
		$(SIGNOFF) signoff/$$configuration.toml --out build/signoff/$$configuration || status=1; \
	done; \
	exit $$status

# CI
# The function of release 1.2 on the bench, and of release 1.3 on the bench
# with coverage and mutants. Both revisions of release 1.2 are placed and
# judged early on their placed databases.
ci: model eco-model ci-bench eco-bench ci-flow test-check-floorplan test-checks ci-early

ci-bench:
	$(SIGNOFF) signoff/tx_scheduler.toml --only lock,design,bench --out build/signoff/bench
	$(SIGNOFF) signoff/tx_scheduler_reduced.toml --only lock,design,bench --out build/signoff/bench_reduced

ci-flow: $(foreach revision,$(REVISIONS),build/$(revision)/3_place.odb \
		build/$(revision)/modes_func.rpt build/$(revision)/modes_shift.rpt)
	@status=0; for revision in $(REVISIONS); do \
		$(PYTHON) scripts/check_floorplan.py build/$$revision/3_place.json || status=1; \
	done; exit $$status

ci-early: ci-flow
	$(SIGNOFF) signoff/tx_scheduler.toml --early build/base/3_place.odb --out build/signoff/early_base
	$(SIGNOFF) signoff/tx_scheduler_reduced.toml --early build/reduced/3_place.odb --out build/signoff/early_reduced

include flow/backend.mk
include flow/eco.mk
include scripts/checks.mk
include flow/grid_screen.mk

FORCE:
