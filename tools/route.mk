# Clock tree, routing, fill, GDS and partition views of the partitions with laypnr, included by the Makefile after pnr.mk

route_common = tools/repair_options.tcl flow/macro_tracks.tcl flow/port_buffers.tcl flow/corners.tcl flow/clock_tree.tcl flow/stage_reports.tcl flow/common/reports.tcl flow/common/pins.tcl
route_settings = constraints/$(1).func.sdc flow/$(1)/setup.tcl flow/route_settings.tcl
route_lefs = $(PNR_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PNR_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,fakeregfile_128x64 fakeram7_128x64 fakeram_256x64,$(PNR_PLATFORM)/lef/$(macro).lef)
route_cell_gds = $(foreach vt,R L SL,$(PNR_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# A stage's summary on one line
route_summary = tr '\n' ' ' < build/$(1)/reports/$(2)_summary.rpt; echo

# Router markers fail the stage unless the pending list carries the level's routing miss
define route_markers
	markers=$$(awk '/^router_markers/ {print $$2}' build/$(1)/reports/$(2).rpt); \
	echo "$(1): $$markers router markers after $(2)"; \
	if [ "$$markers" != 0 ] && ! grep -qE '^($(1)|\*):routing' signoff/pending; then exit 1; fi
endef

# The partition whose tree sets the insertion that the other one matches
CLOCK_REFERENCE = issue_engine
clock_reference_report = $(if $(filter-out $(CLOCK_REFERENCE),$(1)),build/$(CLOCK_REFERENCE)/reports/cts_clock.rpt)

define route_rules

# Clock tree of $(1), and repair against it
build/$(1)/cts.sha: FORCE build/$(1)/place.odb $(if $(call clock_reference_report,$(1)),build/$(CLOCK_REFERENCE)/cts.odb)
	$$(call stamp,build/$(1)/place.odb flow/cts.tcl $(route_common) $(call route_settings,$(1)) $(call clock_reference_report,$(1)),$(PNR_THREADS))

build/$(1)/cts.odb: build/$(1)/cts.sha
	$$(call pnr_run,$(1),flow/cts.tcl,START_DB=build/$(1)/place.odb,cts)
	$$(call route_summary,$(1),cts)

# Global route and repair on its parasitics; overflow stops it
build/$(1)/grt.sha: FORCE build/$(1)/cts.odb
	$$(call stamp,build/$(1)/cts.odb flow/grt.tcl $(route_common) $(call route_settings,$(1)),$(PNR_THREADS))

build/$(1)/grt.odb: build/$(1)/grt.sha
	$$(call pnr_run,$(1),flow/grt.tcl,START_DB=build/$(1)/cts.odb,grt)
	$$(call route_summary,$(1),grt)

# Detailed route
build/$(1)/route.sha: FORCE build/$(1)/grt.odb
	$$(call stamp,build/$(1)/grt.odb flow/route.tcl $(route_common) $(call route_settings,$(1)),$(PNR_THREADS))

build/$(1)/route.odb: build/$(1)/route.sha
	$$(call pnr_run,$(1),flow/route.tcl,START_DB=build/$(1)/grt.odb,route)
	$$(call route_markers,$(1),route_summary)

# Timing ECO on the routed database
build/$(1)/eco.sha: FORCE build/$(1)/route.odb
	$$(call stamp,build/$(1)/route.odb flow/eco.tcl $(route_common) $(call route_settings,$(1)),$(PNR_THREADS))

build/$(1)/eco.odb: build/$(1)/eco.sha
	$$(call pnr_run,$(1),flow/eco.tcl,START_DB=build/$(1)/route.odb,eco)
	$$(call route_summary,$(1),eco)
	$$(call route_markers,$(1),eco_route)

# Fill, final database, DEF, netlist and parasitics, timed at every corner
build/$(1)/final.sha: FORCE build/$(1)/eco.odb
	$$(call stamp,build/$(1)/eco.odb flow/final.tcl $(route_common) $(call route_settings,$(1)),$(PNR_THREADS))

build/$(1)/final.odb: build/$(1)/final.sha
	$$(call pnr_run,$(1),flow/final.tcl,START_DB=build/$(1)/eco.odb CORNERS="SS TT FF",final)
	$$(call route_summary,$(1),final)

build/$(1)/final.def build/$(1)/final.v build/$(1)/final.spef: build/$(1)/final.odb ;

# GDS, streamed by KLayout with the platform's layer map
build/$(1)/final.gds: build/$(1)/final.def flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def build/$(1)/final.def --lyt $(PNR_PLATFORM)/KLayout/asap7.lyt \
		$(addprefix --lef ,$(route_lefs)) $(addprefix --cells ,$(route_cell_gds)) \
		--allow-empty 'fake.*' --out $$@ > build/$(1)/logs/gds.log 2>&1 || { cat build/$(1)/logs/gds.log; exit 1; }
	tail -1 build/$(1)/logs/gds.log

# Partition views from the routed layout, each corner in its own session.
# This recipe replaces the placed abstract of the router's include.
build/$(1)/abstract/$(1).lef: build/$(1)/final.odb build/$(1)/abstract/$(1).sdc flow/views.tcl flow/corners.tcl
	$$(call pnr_run,$(1),flow/views.tcl,START_DB=build/$(1)/final.odb CORNERS=SS SDC=build/$(1)/abstract/$(1).sdc,views_ss)
	$$(call pnr_run,$(1),flow/views.tcl,START_DB=build/$(1)/final.odb CORNERS=TT SDC=build/$(1)/abstract/$(1).sdc,views_tt)
	$$(call pnr_run,$(1),flow/views.tcl,START_DB=build/$(1)/final.odb CORNERS=FF SDC=build/$(1)/abstract/$(1).sdc,views_ff)

# Picture of the routed layout
build/$(1)/final.png: build/$(1)/final.def flow/picture.tcl
	$(pnr_env) PICTURE_DEF=$(CURDIR)/build/$(1)/final.def PICTURE_PNG=$(CURDIR)/$$@ \
	PICTURE_WIDTH=$(PICTURE_WIDTH) QT_QPA_PLATFORM=offscreen \
	openroad -no_init -no_splash -gui -exit flow/picture.tcl > build/$(1)/logs/final_picture.log 2>&1
	test -s $$@

route-$(1): build/$(1)/final.gds build/$(1)/abstract/$(1).lef build/$(1)/final.png

.PHONY: route-$(1)
endef

$(foreach partition,$(PARTITIONS),$(eval $(call route_rules,$(partition))))

route: $(addprefix route-,$(PARTITIONS))
.PHONY: route

# Final slack at every corner that the final stage times, against the pending
# list, and the check's runs on two copies of the summary: one with a hold miss
# at FF, and one without the setup figure at SS
define final_slack_rules
build/$(1)/checks/final_slack: build/$(1)/final.odb checks/final_slack.py $(wildcard signoff/pending)
	mkdir -p $$(dir $$@)
	python3 checks/final_slack.py --level $(1) --corners $(2) > $$@.txt || { cat $$@.txt; exit 1; }
	cat $$@.txt
	touch $$@

build/$(1)/checks/final_slack_selftest: build/$(1)/checks/final_slack
	awk '/^hold_wns_ps(_ff)? / {$$$$2 = "-1.0"} {print}' build/$(1)/reports/final_summary.rpt > build/$(1)/checks/hold_miss_summary.rpt
	if python3 checks/final_slack.py --level $(1) --corners $(2) --summary build/$(1)/checks/hold_miss_summary.rpt \
		--pending /dev/null > build/$(1)/checks/hold_miss.txt; then \
		echo "the slack check passed a hold miss at FF"; exit 1; fi
	grep -E '^MISS hold: -1.0 ps at FF$$$$' build/$(1)/checks/hold_miss.txt
	grep -v '^wns_ps_ss ' build/$(1)/reports/final_summary.rpt > build/$(1)/checks/no_ss_summary.rpt
	if python3 checks/final_slack.py --level $(1) --corners $(2) --summary build/$(1)/checks/no_ss_summary.rpt \
		--pending /dev/null > build/$(1)/checks/no_ss.txt; then \
		echo "the slack check passed a summary without its setup figure at SS"; exit 1; fi
	grep -E '^MISS report: no setup figure at SS ' build/$(1)/checks/no_ss.txt
	touch $$@
endef

$(foreach partition,$(PARTITIONS),$(eval $(call final_slack_rules,$(partition),$(PNR_CORNERS))))
$(foreach partition,$(PARTITIONS),$(eval route-$(partition): build/$(partition)/checks/final_slack_selftest))
