# BACKEND
# Clock tree, routing, final layout and views for each revision. The rules
# use REVISIONS, stamp, run, OPENROAD and PYTHON from the Makefile, so this
# file is included after them.
.PHONY: cts global-route route eco final views stage-slack congestion leakage backend

backend: final views stage-slack congestion leakage
cts: $(foreach revision,$(REVISIONS),build/$(revision)/4_cts.odb)
global-route: $(foreach revision,$(REVISIONS),build/$(revision)/5_1_grt.odb)
route: $(foreach revision,$(REVISIONS),build/$(revision)/5_2_route.odb)
eco: $(foreach revision,$(REVISIONS),build/$(revision)/5_4_eco.odb)
final: $(foreach revision,$(REVISIONS),build/$(revision)/6_final.odb build/$(revision)/6_final.gds)
stage-slack: $(foreach revision,$(REVISIONS),build/$(revision)/stage_slack.rpt)
leakage: $(foreach revision,$(REVISIONS),build/$(revision)/leakage_tt.rpt)
congestion: $(foreach revision,$(REVISIONS),build/$(revision)/grt_channels.rpt build/$(revision)/5_1_grt_congestion.png)

# $(call view_files,REVISION) names the views handed to chip integration.
view_files = $(addprefix tx_scheduler_$(1),.gds .lef .v _ss.spef _ff.spef _tt.spef _func.sdc _shift.sdc \
	_ss.lib _ff.lib _ss_shift.lib _ff_shift.lib)
views: $(foreach revision,$(REVISIONS),$(addprefix build/$(revision)/,$(call view_files,$(revision)) \
	views_compare_ss.rpt views_compare_ff.rpt 6_final.png))

# $(call corner_view,CORNER,REVISION,MODE) writes one corner's timing model
# of one mode in a session of its own.
define corner_view
	@echo "$(2): views $(1) $(3)"
	@/usr/bin/time -f "$(2) views $(1) $(3) %e s" -o build/$(2)/views_$(1)_$(3).time \
		env REV=$(2) REV_DIR=build/$(2) CORNER=$(1) MODE=$(3) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/views.tcl \
		> build/$(2)/views_$(1)_$(3).log 2>&1 || { tail -30 build/$(2)/views_$(1)_$(3).log; exit 1; }
endef

# $(call eco_rules,REVISION,ROUND,INPUT,OUTPUT,TAG) runs one round of the
# routed ECO. A DRT-1231 stop lists the pin's net, and the round is started
# again in a new session (flow/eco_apply.tcl).
define eco_rules
build/$(1)/$(4).sha: flow/eco.tcl flow/eco_apply.tcl flow/corners.tcl constraints/func.sdc \
		build/$(1)/$(3).odb FORCE
	$$(stamp)
build/$(1)/$(4).odb: build/$(1)/$(4).sha
	@echo "$(1): eco round $(2)"
	@/usr/bin/time -f "$(1) eco round $(2) %e s" -o build/$(1)/$(5).time \
		env REV=$(1) REV_DIR=build/$(1) ECO_ROUND=$(2) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/eco.tcl \
		> build/$(1)/$(5).log 2>&1 || { tail -30 build/$(1)/$(5).log; exit 1; }
	@rm -f build/$(1)/$(5)_unroute.txt
	@for attempt in 1 2 3 4 5; do \
		echo "$(1): eco round $(2) apply $$$$attempt"; \
		env REV=$(1) REV_DIR=build/$(1) ECO_ROUND=$(2) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/eco_apply.tcl \
			> build/$(1)/$(5)_apply.log 2>&1 && break; \
		if [ $$$$attempt = 5 ] || ! grep -q "routed again in a new session" build/$(1)/$(5)_apply.log; then \
			tail -30 build/$(1)/$(5)_apply.log; exit 1; \
		fi; \
	done
	@cat build/$(1)/$(5).rpt
endef

define backend_rules
build/$(1)/4_cts.sha: flow/cts.tcl flow/cts_scan.tcl flow/scan_order.tcl flow/layer_rc.tcl flow/corners.tcl $(SETTINGS_PLACE) constraints/func.sdc build/$(1)/3_place.odb FORCE
	$$(stamp)
build/$(1)/4_cts.odb: build/$(1)/4_cts.sha
	$$(call run,cts,$(1))
	@head -4 build/$(1)/cts_clocks.rpt
	@grep -h worst build/$(1)/cts_timing.rpt

build/$(1)/5_1_grt.sha: flow/global_route.tcl flow/layer_rc.tcl flow/corners.tcl flow/settings/place.tcl constraints/func.sdc build/$(1)/4_cts.odb FORCE
	$$(stamp)
build/$(1)/5_1_grt.odb: build/$(1)/5_1_grt.sha
	$$(call run,global_route,$(1))
	@grep -h worst build/$(1)/grt_timing.rpt

# The global route's track usage by gcell, in the pin channels and as a map.
build/$(1)/grt_congestion.sha: flow/congestion.tcl build/$(1)/5_1_grt.odb FORCE
	$$(stamp)
build/$(1)/grt_channels.rpt build/$(1)/grt_gcells.txt &: build/$(1)/grt_congestion.sha
	$$(call run,congestion,$(1))
build/$(1)/5_1_grt_congestion.png: flow/congestion_image.py build/$(1)/grt_gcells.txt
	@echo "$(1): congestion map"
	@$(PYTHON_KLAYOUT) flow/congestion_image.py build/$(1)/grt_gcells.txt $$@ > build/$(1)/congestion_image.log 2>&1 \
		|| { tail -30 build/$(1)/congestion_image.log; exit 1; }

build/$(1)/5_2_route.sha: flow/detail_route.tcl flow/settings/place.tcl build/$(1)/5_1_grt.odb FORCE
	$$(stamp)
build/$(1)/5_2_route.odb: build/$(1)/5_2_route.sha
	$$(call run,detail_route,$(1))
	@cat build/$(1)/route.rpt

build/$(1)/6_final.sha: flow/final.tcl flow/corners.tcl constraints/func.sdc build/$(1)/5_4_eco.odb FORCE
	$$(stamp)
build/$(1)/6_final.odb: build/$(1)/6_final.sha
	$$(call run,final,$(1))
	@grep -h worst build/$(1)/final_timing.rpt

build/$(1)/6_final.gds: flow/gds.py build/$(1)/6_final.odb
	@echo "$(1): gds"
	@/usr/bin/time -f "$(1) gds %e s" -o build/$(1)/gds.time \
		$(PYTHON) flow/gds.py build/$(1)/6_final.def $$@ > build/$(1)/gds.log 2>&1 \
		|| { tail -30 build/$(1)/gds.log; exit 1; }

build/$(1)/stage_slack.sha: flow/stage_slack.tcl flow/corners.tcl constraints/func.sdc build/$(1)/6_final.odb FORCE
	$$(stamp)
build/$(1)/stage_slack.rpt: build/$(1)/stage_slack.sha
	$$(call run,stage_slack,$(1))

build/$(1)/leakage_tt.sha: flow/leakage.tcl constraints/func.sdc build/$(1)/6_final.odb FORCE
	$$(stamp)
build/$(1)/leakage_tt.rpt: build/$(1)/leakage_tt.sha
	$$(call run,leakage,$(1))

build/$(1)/6_final_png.sha: flow/final_image.tcl build/$(1)/6_final.odb FORCE
	$$(stamp)
build/$(1)/6_final.png: build/$(1)/6_final_png.sha
	$$(call run,final_image,$(1))

build/$(1)/views.sha: flow/views.tcl flow/views_lef.tcl constraints/func.sdc constraints/shift.sdc build/$(1)/6_final.odb FORCE
	$$(stamp)
build/$(1)/tx_scheduler_$(1)_ss.lib build/$(1)/tx_scheduler_$(1).lef build/$(1)/tx_scheduler_$(1)_func.sdc \
		build/$(1)/views_ports_ss.txt &: build/$(1)/views.sha
	$$(call corner_view,ss,$(1),func)
build/$(1)/tx_scheduler_$(1)_ff.lib build/$(1)/views_ports_ff.txt &: build/$(1)/views.sha
	$$(call corner_view,ff,$(1),func)
build/$(1)/tx_scheduler_$(1)_ss_shift.lib build/$(1)/tx_scheduler_$(1)_shift.sdc &: build/$(1)/views.sha
	$$(call corner_view,ss,$(1),shift)
build/$(1)/tx_scheduler_$(1)_ff_shift.lib: build/$(1)/views.sha
	$$(call corner_view,ff,$(1),shift)

build/$(1)/views_compare_%.rpt: flow/views_model.tcl build/$(1)/tx_scheduler_$(1)_%.lib build/$(1)/views_ports_%.txt \
		build/$(1)/6_final.odb
	@echo "$(1): views compare $$*"
	@env REV=$(1) REV_DIR=build/$(1) CORNER=$$* sta -no_init -exit flow/views_model.tcl \
		> build/$(1)/views_compare_$$*.log 2>&1 || { tail -30 build/$(1)/views_compare_$$*.log; exit 1; }
	@tail -8 $$@

# The final stage writes the layout, netlist and parasitics under stage
# names. ASAP7 has one set of extraction rules, so every corner's SPEF holds
# the same extraction, the typical one included.
build/$(1)/tx_scheduler_$(1).gds: build/$(1)/6_final.gds
	cp $$< $$@
build/$(1)/tx_scheduler_$(1).v: build/$(1)/6_final.odb
	cp build/$(1)/6_final.v $$@
build/$(1)/tx_scheduler_$(1)_ss.spef build/$(1)/tx_scheduler_$(1)_tt.spef: build/$(1)/6_final.odb
	cp build/$(1)/6_final_ss.spef $$@
build/$(1)/tx_scheduler_$(1)_ff.spef: build/$(1)/6_final.odb
	cp build/$(1)/6_final_ff.spef $$@
endef
$(foreach revision,$(REVISIONS),$(eval $(call backend_rules,$(revision))))

# Two rounds of the ECO, the second on the first one's routed result.
$(foreach revision,$(REVISIONS),$(eval $(call eco_rules,$(revision),1,5_2_route,5_3_eco,eco)))
$(foreach revision,$(REVISIONS),$(eval $(call eco_rules,$(revision),2,5_3_eco,5_4_eco,eco2)))
