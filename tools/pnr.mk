# Layout through placement with laypnr, and layout pictures with openroad, included by the Makefile

PNR_THREADS ?= 4
PNR_PLATFORM = $(FLOW_HOME)/platforms/asap7
PNR_CORNERS = SS TT FF
PICTURE_WIDTH ?= 1600
picture_width_lupine_iob = 3200

partitions_of_lupine_iob = $(PARTITIONS)
pnr_common = $(sort $(wildcard flow/common/*.tcl))
pnr_level = $(sort $(wildcard flow/$(1)/*.tcl))
pnr_abstract_lefs = $(foreach partition,$(partitions_of_$(1)),build/$(partition)/abstract/$(partition).lef)
lower = $(subst F,f,$(subst T,t,$(subst S,s,$(1))))
pnr_abstract_libs = $(foreach partition,$(partitions_of_$(1)),$(foreach corner,$(PNR_CORNERS),build/$(partition)/abstract/$(partition)_$(call lower,$(corner)).lib))

# Settings for one laypnr session of a level
pnr_env = DESIGN=$(1) RESULTS_DIR=build/$(1) BUILD_DIR=build PLATFORM_DIR=$(PNR_PLATFORM) \
	THREADS=$(PNR_THREADS) LIB_DIR=$(LIB_DIR) NETLIST=build/$(1)/synth/synth.v \
	SDC=constraints/$(1).func.sdc PARTITIONS="$(partitions_of_$(1))" REPAIR_OPTIONS_HOOK=tools/repair_options.tcl

# A stage fails on laypnr's exit code, and also on an error line in its log.
define pnr_run
	mkdir -p build/$(1)/logs
	$(pnr_env) $(3) laypnr -exit $(2) > build/$(1)/logs/$(4).log 2>&1 || { tail -20 build/$(1)/logs/$(4).log; exit 1; }
	if grep -E '^(Error|\[ERROR)' build/$(1)/logs/$(4).log; then exit 1; fi
endef

# The broken copy for each level's check: this pin goes to the wrong edge,
# and the check must fail on it
moved_pin_slot_bank = mesh_req_valid south
moved_pin_issue_engine = fab_req_valid north
moved_pin_lupine_iob = reg_req east

define pnr_rules

# Floorplan of $(1): outline, macros, taps, pins, grid, scan flops
build/$(1)/floorplan.sha: FORCE build/$(1)/synth/synth.v $(call pnr_abstract_lefs,$(1))
	$$(call stamp,build/$(1)/synth/synth.v constraints/$(1).func.sdc flow/floorplan.tcl $(pnr_common) $(call pnr_level,$(1)) $(call pnr_abstract_lefs,$(1)) $(call pnr_abstract_libs,$(1)),$(PNR_THREADS))

build/$(1)/floorplan.odb: build/$(1)/floorplan.sha
	$$(call pnr_run,$(1),flow/floorplan.tcl,,floorplan)

# Placement of $(1): stitching, timing-driven placement, placed timing
build/$(1)/place.sha: FORCE build/$(1)/floorplan.odb
	$$(call stamp,build/$(1)/floorplan.odb flow/place.tcl constraints/$(1).func.sdc $(pnr_common) flow/$(1)/setup.tcl,$(PNR_THREADS))

build/$(1)/place.odb: build/$(1)/place.sha
	$$(call pnr_run,$(1),flow/place.tcl,START_DB=build/$(1)/floorplan.odb,place)
	grep -h . build/$(1)/reports/place_summary.rpt build/$(1)/reports/place_utilization.rpt | tr '\n' ' '; echo

build/$(1)/place.def: build/$(1)/place.odb

# Picture of the placed layout
build/$(1)/place.png: build/$(1)/place.odb
	$(pnr_env) PICTURE_DEF=$(CURDIR)/build/$(1)/place.def PICTURE_PNG=$(CURDIR)/build/$(1)/place.png \
	PICTURE_WIDTH=$(or $(picture_width_$(1)),$(PICTURE_WIDTH)) QT_QPA_PLATFORM=offscreen \
	openroad -no_init -no_splash -gui -exit flow/picture.tcl > build/$(1)/logs/picture.log 2>&1
	test -s $$@

# Abstract of a partition: the LEF with the slow corner, then each corner alone.
# The views come from an SDC without set_driving_cell, which would count the
# input driver into every arc of the view.
build/$(1)/abstract/$(1).sdc: constraints/$(1).func.sdc
	mkdir -p $$(dir $$@)
	grep -v '^set_driving_cell' $$< > $$@

build/$(1)/abstract/$(1).lef: build/$(1)/place.odb build/$(1)/abstract/$(1).sdc flow/abstract.tcl
	$$(call pnr_run,$(1),flow/abstract.tcl,START_DB=build/$(1)/place.odb CORNER=SS SDC=build/$(1)/abstract/$(1).sdc,abstract_ss)
	$$(call pnr_run,$(1),flow/abstract.tcl,START_DB=build/$(1)/place.odb CORNER=TT SDC=build/$(1)/abstract/$(1).sdc,abstract_tt)
	$$(call pnr_run,$(1),flow/abstract.tcl,START_DB=build/$(1)/place.odb CORNER=FF SDC=build/$(1)/abstract/$(1).sdc,abstract_ff)

build/$(1)/abstract/$(1)_%.lib: build/$(1)/abstract/$(1).lef ;

# Floorplan and scan check, and its run on a copy with one pin moved
build/$(1)/checks/pass: build/$(1)/place.odb checks/floorplan_scan.py flow/$(1)/setup.tcl $(wildcard signoff/pending)
	mkdir -p $$(dir $$@)
	python3 checks/floorplan_scan.py --level $(1) > build/$(1)/checks/report.txt 2>&1 || { cat build/$(1)/checks/report.txt; exit 1; }
	tail -1 build/$(1)/checks/report.txt
	touch $$@

build/$(1)/checks/selftest: build/$(1)/checks/pass checks/move_pin.py
	python3 checks/move_pin.py build/$(1)/place.def build/$(1)/checks/moved_pin.def $(moved_pin_$(1))
	if python3 checks/floorplan_scan.py --level $(1) --placed build/$(1)/checks/moved_pin.def > build/$(1)/checks/selftest.txt 2>&1; then \
		echo "the floorplan check passed a DEF with $(word 1,$(moved_pin_$(1))) moved"; exit 1; fi
	grep -E '^MISS pins: $(word 1,$(moved_pin_$(1))) ' build/$(1)/checks/selftest.txt
	touch $$@

layout-$(1): build/$(1)/place.png build/$(1)/checks/selftest $(if $(filter $(1),$(PARTITIONS)),build/$(1)/abstract/$(1).lef)

.PHONY: layout-$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call pnr_rules,$(level))))
