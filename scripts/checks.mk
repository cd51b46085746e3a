PYTHON ?= python3
REVISIONS ?= base reduced
CHECKS_STAGE ?= 3_place
CHECKS_CTS ?= 4_cts
CHECKS_SPEF ?=
CHECKS_CHAINS ?= scan_chains.rpt
CHECKS_SYNTH ?= build/synth
CHECKS_DESIGN_FILE ?= design.json
CHECKS_VARIANT ?=
CHECKS_SOURCES := $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
	$(CHECKS_DESIGN_FILE) 2>/dev/null)
CHECKS_RTL := $(CHECKS_SOURCES) $(sort $(wildcard macros/*.sv))
CHECKS_DESIGN := $(CHECKS_DESIGN_FILE) $(sort $(wildcard macros/*.sv))

# A check of a revision reads and writes build/REV, or the ECO's folder
# build/REV_eco when CHECKS_VARIANT is _eco, and works in build/checks.
checks_dir = build/$(1)$(CHECKS_VARIANT)
checks_work = build/checks/$(1)$(CHECKS_VARIANT)

.DELETE_ON_ERROR:
.PHONY: checks scan-shift reset-xcheck compare-pins compare-release check-vt-mix check-outline check-clocks test-checks FORCE

checks: scan-shift reset-xcheck compare-pins check-vt-mix check-outline check-clocks

scan-shift: $(foreach revision,$(REVISIONS),$(call checks_dir,$(revision))/checks/scan_shift.rpt)
reset-xcheck: $(call checks_dir,rtl)/checks/reset_xcheck.rpt
compare-pins: $(call checks_dir,reduced)/checks/compare_pins.rpt \
	$(if $(filter 6_final,$(CHECKS_STAGE)),$(call checks_dir,reduced)/checks/compare_pins_lef.rpt)
compare-release: $(foreach revision,$(REVISIONS),build/$(revision)_eco/checks/compare_release.rpt)
check-vt-mix: $(CHECKS_SYNTH)/checks/vt_mix.rpt $(foreach revision,$(REVISIONS),$(call checks_dir,$(revision))/checks/vt_mix.rpt)
check-outline: $(foreach revision,$(REVISIONS),$(call checks_dir,$(revision))/checks/outline.rpt)
check-clocks: $(foreach revision,$(REVISIONS),$(call checks_dir,$(revision))/checks/clocks.rpt)

# A report is rebuilt when the content of its inputs changes: its stamp holds
# their hashes and is rewritten only when they differ.
define checks_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(call checks_run,COMMAND) writes the report only when the check passes. A
# failed check leaves NAME.failed.rpt beside it.
define checks_run
	@mkdir -p $(@D)
	@rm -f $@ $(@:.rpt=.failed.rpt)
	@$(1) --report $(@:.rpt=.failed.rpt) && mv $(@:.rpt=.failed.rpt) $@
endef

# VIEWS
# The netlist and DEF of a stage are written from its database under
# build/checks, since the flow keeps only the database.
define checks_views
$(call checks_work,$(1))/$(CHECKS_STAGE).sha: $(call checks_dir,$(1))/$(CHECKS_STAGE).odb FORCE
	$$(checks_stamp)
$(call checks_work,$(1))/$(CHECKS_STAGE).v $(call checks_work,$(1))/$(CHECKS_STAGE).def &: $(call checks_work,$(1))/$(CHECKS_STAGE).sha
	@printf 'read_db %s\nwrite_verilog %s\nwrite_def %s\n' $(call checks_dir,$(1))/$(CHECKS_STAGE).odb \
		$(call checks_work,$(1))/$(CHECKS_STAGE).v $(call checks_work,$(1))/$(CHECKS_STAGE).def > $(call checks_work,$(1))/export.tcl
	@openroad -no_init -threads 1 -exit $(call checks_work,$(1))/export.tcl > $(call checks_work,$(1))/export.log 2>&1 \
		|| { tail -5 $(call checks_work,$(1))/export.log; exit 1; }
endef
$(foreach revision,$(REVISIONS),$(eval $(call checks_views,$(revision))))

# CHECKS
define checks_revision
$(call checks_dir,$(1))/checks/scan_shift.sha: scripts/scan_shift.py $(CHECKS_DESIGN) $(call checks_work,$(1))/$(CHECKS_STAGE).v \
		$(call checks_dir,$(1))/$(CHECKS_CHAINS) FORCE
	$$(checks_stamp)
$(call checks_dir,$(1))/checks/scan_shift.rpt: $(call checks_dir,$(1))/checks/scan_shift.sha
	$$(call checks_run,$(PYTHON) scripts/scan_shift.py $(call checks_work,$(1))/$(CHECKS_STAGE).v \
		--chains $(call checks_dir,$(1))/$(CHECKS_CHAINS) --design $(CHECKS_DESIGN_FILE) --work $(call checks_work,$(1))/scan_shift)

$(call checks_dir,$(1))/checks/vt_mix.sha: scripts/check_vt_mix.py scripts/scan_shift.py $(CHECKS_DESIGN_FILE) $(call checks_work,$(1))/$(CHECKS_STAGE).v FORCE
	$$(checks_stamp)
$(call checks_dir,$(1))/checks/vt_mix.rpt: $(call checks_dir,$(1))/checks/vt_mix.sha
	$$(call checks_run,$(PYTHON) scripts/check_vt_mix.py $(call checks_work,$(1))/$(CHECKS_STAGE).v --design $(CHECKS_DESIGN_FILE))

$(call checks_dir,$(1))/checks/outline.sha: scripts/check_outline.py $(call checks_work,$(1))/$(CHECKS_STAGE).def FORCE
	$$(checks_stamp)
$(call checks_dir,$(1))/checks/outline.rpt: $(call checks_dir,$(1))/checks/outline.sha
	$$(call checks_run,$(PYTHON) scripts/check_outline.py $(call checks_work,$(1))/$(CHECKS_STAGE).def --revision $(1))

$(call checks_dir,$(1))/checks/clocks.sha: scripts/check_clocks.py scripts/check_clocks.tcl constraints/func.sdc constraints/shift.sdc \
		$(call checks_dir,$(1))/$(CHECKS_CTS).odb $(if $(CHECKS_SPEF),$(call checks_dir,$(1))/$(CHECKS_SPEF)) FORCE
	$$(checks_stamp)
$(call checks_dir,$(1))/checks/clocks.rpt: $(call checks_dir,$(1))/checks/clocks.sha
	$$(call checks_run,$(PYTHON) scripts/check_clocks.py $(call checks_dir,$(1))/$(CHECKS_CTS).odb \
		$(if $(CHECKS_SPEF),--spef $(call checks_dir,$(1))/$(CHECKS_SPEF)) --work $(call checks_work,$(1))/clocks)
endef
$(foreach revision,$(REVISIONS),$(eval $(call checks_revision,$(revision))))

$(call checks_dir,reduced)/checks/compare_pins.sha: scripts/compare_pins.py $(call checks_work,base)/$(CHECKS_STAGE).def \
		$(call checks_work,reduced)/$(CHECKS_STAGE).def FORCE
	$(checks_stamp)
$(call checks_dir,reduced)/checks/compare_pins.rpt: $(call checks_dir,reduced)/checks/compare_pins.sha
	$(call checks_run,$(PYTHON) scripts/compare_pins.py $(call checks_work,base)/$(CHECKS_STAGE).def \
		$(call checks_work,reduced)/$(CHECKS_STAGE).def)

# The LEF abstracts are views of the final layouts only.
$(call checks_dir,reduced)/checks/compare_pins_lef.sha: scripts/compare_pins.py $(call checks_dir,base)/tx_scheduler_base.lef \
		$(call checks_dir,reduced)/tx_scheduler_reduced.lef FORCE
	$(checks_stamp)
$(call checks_dir,reduced)/checks/compare_pins_lef.rpt: $(call checks_dir,reduced)/checks/compare_pins_lef.sha
	$(call checks_run,$(PYTHON) scripts/compare_pins.py $(call checks_dir,base)/tx_scheduler_base.lef \
		$(call checks_dir,reduced)/tx_scheduler_reduced.lef)

$(call checks_dir,rtl)/checks/reset_xcheck.sha: scripts/reset_xcheck.py tests/reset_xcheck_tb.sv $(CHECKS_DESIGN_FILE) $(CHECKS_RTL) FORCE
	$(checks_stamp)
$(call checks_dir,rtl)/checks/reset_xcheck.rpt: $(call checks_dir,rtl)/checks/reset_xcheck.sha
	$(call checks_run,$(PYTHON) scripts/reset_xcheck.py --design $(CHECKS_DESIGN_FILE) --work $(call checks_work,rtl)/reset_xcheck)

$(CHECKS_SYNTH)/checks/vt_mix.sha: scripts/check_vt_mix.py scripts/scan_shift.py $(CHECKS_DESIGN_FILE) $(CHECKS_SYNTH)/tx_scheduler.v FORCE
	$(checks_stamp)
$(CHECKS_SYNTH)/checks/vt_mix.rpt: $(CHECKS_SYNTH)/checks/vt_mix.sha
	$(call checks_run,$(PYTHON) scripts/check_vt_mix.py $(CHECKS_SYNTH)/tx_scheduler.v --design $(CHECKS_DESIGN_FILE))

# RELEASE 1.1 GRID
# Release 1.1 is rebuilt from its commit as far as its power grid, which the
# grid screen (flow/grid_screen.mk) compares with this commit's.
RELEASE_BASELINE := 9f0b0ae
RELEASE_DIR := build/release_1.1

$(RELEASE_DIR)/Makefile:
	@rm -rf $(RELEASE_DIR)
	@mkdir -p $(RELEASE_DIR)
	git archive $(RELEASE_BASELINE) | tar -x -C $(RELEASE_DIR)
$(RELEASE_DIR)/pdn.done: $(RELEASE_DIR)/Makefile
	@echo "release 1.1: synthesis to power grid"
	@$(MAKE) -C $(RELEASE_DIR) -j2 THREADS=$(THREADS) pdn > $(RELEASE_DIR)/make.log 2>&1 \
		|| { tail -30 $(RELEASE_DIR)/make.log; exit 1; }
	@touch $@

# RELEASE 1.2 PINS
# Each revision's LEF abstract of release 1.3 must keep release 1.2's
# outline and pins. Both are built in the same tree.
define release_rules
build/$(1)_eco/checks/compare_release.sha: scripts/compare_pins.py build/$(1)/tx_scheduler_$(1).lef \
		build/$(1)_eco/tx_scheduler_$(1).lef FORCE
	$$(checks_stamp)
build/$(1)_eco/checks/compare_release.rpt: build/$(1)_eco/checks/compare_release.sha
	$$(call checks_run,$(PYTHON) scripts/compare_pins.py --same-outline build/$(1)/tx_scheduler_$(1).lef \
		build/$(1)_eco/tx_scheduler_$(1).lef)
endef
$(foreach revision,$(REVISIONS),$(eval $(call release_rules,$(revision))))

# NEGATIVE TESTS
# $(call checks_must_fail,TEXT,COMMAND) passes when COMMAND exits non-zero
# with a FAIL verdict that contains TEXT. The clock case needs a database:
# without a tree it fails for that, with one on its impossible slew limit.
CHECKS_CASE_DB = $(firstword $(wildcard build/base/$(CHECKS_CTS).odb) build/base/3_place.odb)

define checks_must_fail
	@mkdir -p build/checks/cases
	@if $(2) > build/checks/cases/last.log 2>&1; then \
		cat build/checks/cases/last.log; echo "test-checks: a bad input passed: $(2)"; exit 1; \
	fi
	@tail -1 build/checks/cases/last.log
	@tail -1 build/checks/cases/last.log | grep -Eq '^FAIL .*($(1))' \
		|| { echo "test-checks: the verdict does not say '$(1)'"; exit 1; }
endef

test-checks:
	$(call checks_must_fail,chain 0 pattern never arrives,\
		$(PYTHON) scripts/scan_shift.py tests/cases/scan_shift_tied_enable.v --work build/checks/cases/scan_shift)
	$(call checks_must_fail,unknown control outputs,\
		$(PYTHON) scripts/reset_xcheck.py --rtl tests/cases/reset_xcheck_unreset.sv --work build/checks/cases/reset_xcheck)
	$(call checks_must_fail,west pin clk is,\
		$(PYTHON) scripts/compare_pins.py tests/cases/compare_pins_base.def tests/cases/compare_pins_reduced.def)
	$(call checks_must_fail,south pin return_ready is M4,\
		$(PYTHON) scripts/compare_pins.py tests/cases/compare_pins_base.lef tests/cases/compare_pins_reduced.lef)
	$(call checks_must_fail,north pin doorbell_valid is,\
		$(PYTHON) scripts/compare_pins.py --same-outline tests/cases/compare_pins_base.lef tests/cases/compare_pins_moved.lef)
	$(call checks_must_fail,SLVT 3 of 4 cells,\
		$(PYTHON) scripts/check_vt_mix.py tests/cases/vt_mix_slvt_heavy.v)
	$(call checks_must_fail,width:height is 1.000:1,\
		$(PYTHON) scripts/check_outline.py tests/cases/outline_square.def --revision base)
	$(call checks_must_fail,transition limit|no clock tree,\
		$(PYTHON) scripts/check_clocks.py $(CHECKS_CASE_DB) --mode shift=tests/cases/clocks_tight_slew.sdc \
		--corner FF --work build/checks/cases/clocks)
	$(call checks_must_fail,narrow breaks V8.W.1,\
		$(PYTHON) scripts/grid_screen.py --reference tests/cases/grid_screen/reference --seeds 0 \
		tests/cases/grid_screen/narrow)
	@echo "test-checks: 9 bad inputs, 9 failures"

FORCE:
