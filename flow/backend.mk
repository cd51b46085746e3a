# BACKEND
# Clock tree, routing, final layout and views for each revision. The rules
# use REVISIONS, stamp, run, OPENROAD and PYTHON from the Makefile, so this
# file is included after them.
.PHONY: cts global-route route eco final views backend

backend: final views
cts: $(foreach revision,$(REVISIONS),build/$(revision)/4_cts.odb)
global-route: $(foreach revision,$(REVISIONS),build/$(revision)/5_1_grt.odb)
route: $(foreach revision,$(REVISIONS),build/$(revision)/5_2_route.odb)
eco: $(foreach revision,$(REVISIONS),build/$(revision)/5_3_eco.odb)
final: $(foreach revision,$(REVISIONS),build/$(revision)/6_final.odb build/$(revision)/6_final.gds)
views: $(foreach revision,$(REVISIONS),build/$(revision)/tx_scheduler_ss.lib build/$(revision)/tx_scheduler_ff.lib \
	build/$(revision)/tx_scheduler.lef build/$(revision)/6_final.png)

# $(call corner_view,CORNER,REVISION) writes one corner's timing model in a
# session of its own.
define corner_view
	@echo "$(2): views $(1)"
	@/usr/bin/time -f "$(2) views $(1) %e s" -o build/$(2)/views_$(1).time \
		env REV=$(2) REV_DIR=build/$(2) CORNER=$(1) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/views.tcl \
		> build/$(2)/views_$(1).log 2>&1 || { tail -30 build/$(2)/views_$(1).log; exit 1; }
endef

define backend_rules
build/$(1)/4_cts.sha: flow/cts.tcl flow/corners.tcl $(SETTINGS_PLACE) constraints/func.sdc build/$(1)/3_place.odb FORCE
	$$(stamp)
build/$(1)/4_cts.odb: build/$(1)/4_cts.sha
	$$(call run,cts,$(1))
	@head -4 build/$(1)/cts_clocks.rpt
	@grep -h worst build/$(1)/cts_timing.rpt

build/$(1)/5_1_grt.sha: flow/global_route.tcl flow/corners.tcl flow/settings/place.tcl constraints/func.sdc build/$(1)/4_cts.odb FORCE
	$$(stamp)
build/$(1)/5_1_grt.odb: build/$(1)/5_1_grt.sha
	$$(call run,global_route,$(1))
	@grep -h worst build/$(1)/grt_timing.rpt

build/$(1)/5_2_route.sha: flow/detail_route.tcl flow/settings/place.tcl build/$(1)/5_1_grt.odb FORCE
	$$(stamp)
build/$(1)/5_2_route.odb: build/$(1)/5_2_route.sha
	$$(call run,detail_route,$(1))
	@cat build/$(1)/route.rpt

build/$(1)/5_3_eco.sha: flow/eco.tcl flow/eco_apply.tcl flow/corners.tcl constraints/func.sdc \
		build/$(1)/5_2_route.odb FORCE
	$$(stamp)
build/$(1)/5_3_eco.odb: build/$(1)/5_3_eco.sha
	$$(call run,eco,$(1))
	$$(call run,eco_apply,$(1))
	@cat build/$(1)/eco.rpt

build/$(1)/6_final.sha: flow/final.tcl flow/corners.tcl constraints/func.sdc build/$(1)/5_3_eco.odb FORCE
	$$(stamp)
build/$(1)/6_final.odb: build/$(1)/6_final.sha
	$$(call run,final,$(1))
	@grep -h worst build/$(1)/final_timing.rpt

build/$(1)/6_final.gds: flow/gds.py build/$(1)/6_final.odb
	@echo "$(1): gds"
	@/usr/bin/time -f "$(1) gds %e s" -o build/$(1)/gds.time \
		$(PYTHON) flow/gds.py build/$(1)/6_final.def $$@ > build/$(1)/gds.log 2>&1 \
		|| { tail -30 build/$(1)/gds.log; exit 1; }

build/$(1)/6_final_png.sha: flow/final_image.tcl build/$(1)/6_final.odb FORCE
	$$(stamp)
build/$(1)/6_final.png: build/$(1)/6_final_png.sha
	$$(call run,final_image,$(1))

build/$(1)/views.sha: flow/views.tcl constraints/func.sdc build/$(1)/6_final.odb FORCE
	$$(stamp)
build/$(1)/tx_scheduler_ss.lib: build/$(1)/views.sha
	$$(call corner_view,ss,$(1))
build/$(1)/tx_scheduler_ff.lib: build/$(1)/views.sha
	$$(call corner_view,ff,$(1))
build/$(1)/tx_scheduler.lef: build/$(1)/tx_scheduler_ss.lib
endef
$(foreach revision,$(REVISIONS),$(eval $(call backend_rules,$(revision))))
