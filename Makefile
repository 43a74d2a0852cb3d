# Lupine-IOB build: libraries, synthesis, equivalence, layout and checks, per level

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -ec
.DELETE_ON_ERROR:
.SUFFIXES:

LEVELS = slot_bank issue_engine lupine_iob
PARTITIONS = slot_bank issue_engine
LIB_DIR = build/lib
PLATFORM_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM

comma = ,
empty =
space = $(empty) $(empty)

# Every result, in order: the layout reads the netlists, and the early checks and the equivalence proof read the layout
all:
	$(MAKE) synth
	$(MAKE) layout
	$(MAKE) early equivalence $(top_checks)
	$(if $(eco_stages),$(MAKE) $(eco_stages))

.PHONY: all lib layout bench mutants early model ci signoff picture power-breakdown xcheck xcheck-netlist FORCE
FORCE:

# Content stamps
# A stage's stamp holds the sha256 of its inputs and settings, and is rewritten only when that changes,
# so a stage is redone on a change of content and never on a change of date alone.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1) ; echo '$(2)' ; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Liberty copies: the slow, typical and fast corners of every Vt, and the macros' views
lib_sources = $(foreach vt,RVT LVT SLVT,$(foreach corner,SS TT FF,$(foreach group,AO INVBUF OA SIMPLE SEQ, \
	$(firstword $(wildcard $(PLATFORM_LIB)/asap7sc7p5t_$(group)_$(vt)_$(corner)_nldm_2[0-9][0-9][0-9][0-9][0-9].lib*))))) \
	$(foreach macro,fakeregfile_128x64 fakeram7_128x64 fakeram_256x64,$(PLATFORM_LIB)/$(macro).lib)

$(LIB_DIR)/inputs.sha: FORCE
	$(call stamp,$(lib_sources),)

$(LIB_DIR)/done: $(LIB_DIR)/inputs.sha
	@echo "Liberty copies into $(LIB_DIR)"
	@rm -f $(LIB_DIR)/*.lib
	@for source in $(lib_sources); do \
		case $$source in \
		*.gz) gunzip -c $$source > $(LIB_DIR)/$$(basename $$source .gz) ;; \
		*) cp $$source $(LIB_DIR)/ ;; \
		esac; \
	done
	@touch $@

lib: $(LIB_DIR)/done

include tools/synth.mk
-include tools/pnr.mk
-include tools/route.mk
-include tools/top.mk
-include tools/eco.mk

# The layout flow comes from the router's includes; without them this step does nothing.
# The partitions are routed and the top is laid out to its assembled GDS as far as those includes go.
layout: $(if $(wildcard tools/pnr.mk),$(addprefix layout-,$(LEVELS))) \
	$(if $(wildcard tools/route.mk),route) $(if $(wildcard tools/top.mk),build/lupine_iob/assembled.gds)

# CI takes the top through detailed routing to its assembled GDS.
CI_TOP_STAGE ?= build/lupine_iob/assembled.gds
ci_layout = $(if $(wildcard tools/pnr.mk),$(addprefix layout-,$(LEVELS))) \
	$(if $(wildcard tools/route.mk),route) $(if $(wildcard tools/top.mk),$(CI_TOP_STAGE))

# The project's own flat checks of the assembled top, outside CI
top_checks = $(if $(wildcard tools/top.mk),top-checks)

# Sign-off checks, each run in its own folder and on a pinned number of cores.
# SIGNOFF_OPTIONS=--record writes a whole run's figures to runs/signoff.csv,
# which a later run's record check compares against.
SIGNOFF_THREADS ?= 4
SIGNOFF_OPTIONS ?=

# The early check takes the placed DEF where the layout has one, else the synthesized netlist.
placed_or_synth = $(firstword $(wildcard build/$(1)/place.def) build/$(1)/synth/synth.v)

define check_rules
bench-$(1):
	signoff run -j $$(SIGNOFF_THREADS) signoff/$(1).toml --only $$(BENCH_CHECKS) --out build/signoff/$(1).bench

mutants-$(1):
	signoff run -j $$(SIGNOFF_THREADS) signoff/$(1).toml --only mutants --out build/signoff/$(1).mutants

early-$(1): build/$(1)/synth/synth.v
	signoff run -j $$(SIGNOFF_THREADS) signoff/$(1).toml --early $$(call placed_or_synth,$(1)) --out build/signoff/$(1).early

signoff-$(1):
	signoff run -j $$(SIGNOFF_THREADS) $$(SIGNOFF_OPTIONS) signoff/$(1).toml
endef
$(foreach level,$(LEVELS),$(eval $(call check_rules,$(level))))

# An ECO's own configurations, one for each level that has a recipe in eco/
ECO_CONFIGS = $(addsuffix _eco,$(ECO_LEVELS))
$(foreach config,$(ECO_CONFIGS),$(eval $(call check_rules,$(config))))

BENCH_CHECKS = lock,design,bench,coverage
bench: $(addprefix bench-,$(LEVELS))
mutants: $(addprefix mutants-,$(LEVELS))
early: $(addprefix early-,$(LEVELS))

# The README's layout picture, drawn from the assembled top's GDS (committed as doc/layout.png, generated)
picture: build/lupine_iob/assembled.gds flow/layout_picture.py
	$(PYTHON_EXE) flow/layout_picture.py --gds $< --lyp $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp --out doc/layout.png \
		$(foreach macro,fakeregfile_128x64 fakeram7_128x64 fakeram_256x64,--macro-lef $(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)

# ECO stages, from the ECO's include, where eco/ holds a recipe: the ECO'd
# layouts, their equivalence proofs, timing before and after, and the flat checks
eco_stages = $(if $(ECO_LEVELS),eco-layout eco-equivalence eco-timing eco-top-checks)

# Power by group and by unit, from each level's whole run and its netlist
POWER = build/power
power_run_args_slot_bank = build/signoff/slot_bank build/slot_bank/final.v signoff/slot_bank.limits.toml
power_run_args_issue_engine = build/signoff/issue_engine build/issue_engine/final.v signoff/issue_engine.limits.toml
power_run_args_lupine_iob = build/signoff/lupine_iob build/lupine_iob/final.v signoff/lupine_iob.limits.toml \
	$(foreach partition,$(PARTITIONS),--partition $(partition)=build/signoff/$(partition))

power-breakdown:
	mkdir -p $(POWER)
	$(foreach level,$(LEVELS),python3 checks/power_breakdown.py $(power_run_args_$(level)) --out $(POWER)/$(level).rst;)

# Four-state reset check, on the RTL and on the final netlists with the
# kit's cell models as the scan check takes them
XCHECK_NETLIST = build/xcheck_netlist
xcheck_netlists = $(foreach level,$(LEVELS),build/$(level)/final.v)

xcheck:
	tests/xcheck/run

$(XCHECK_NETLIST)/cells.v: $(scan_cell_models)
	mkdir -p $(XCHECK_NETLIST)
	for model in $^; do cat $$model; \
		sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $$model; \
		sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $$model; done > $@

$(XCHECK_NETLIST)/files.f: $(xcheck_netlists) $(XCHECK_NETLIST)/cells.v
	printf '%s\n' $(CURDIR)/$(XCHECK_NETLIST)/cells.v $(realpath $(wildcard rtl/macros/*.v)) $(abspath $(xcheck_netlists)) > $@

$(XCHECK_NETLIST)/pass: $(XCHECK_NETLIST)/files.f tests/xcheck/run tests/xcheck/xcheck_tb.sv
	tests/xcheck/run --files $(CURDIR)/$(XCHECK_NETLIST)/files.f $(CURDIR)/tests/xcheck/xcheck_tb.sv
	touch $@

xcheck-netlist: $(XCHECK_NETLIST)/pass

# Protocol models, outside CI
model:
	model/murphi/run

# Continuous integration
# The bench and the mutant checks run beside the flow, whose levels run side by side.
# Each step is its own make call, so that it sees the files that the step before it made.
# The engine's and the top's mutant checks hold two proofs of about 13 and 15 GB each, so they run
# one after the other; the bank's takes 2 GB and runs beside them.
CI_JOBS = 3
ci_step = echo "ci: $(1) starts at $$(date +%T)"; /usr/bin/time -f "ci: $(1) took %e s, largest process %M kB" $(2)

ci:
	$(MAKE) -j3 ci-checks ci-bank-mutants ci-flow

ci-checks:
	$(call ci_step,bench,$(MAKE) -j$(CI_JOBS) bench)
	$(call ci_step,mutants issue_engine,$(MAKE) mutants-issue_engine)
	$(call ci_step,mutants lupine_iob,$(MAKE) mutants-lupine_iob)

ci-bank-mutants:
	$(call ci_step,mutants slot_bank,$(MAKE) mutants-slot_bank)

ci-flow:
	$(call ci_step,synthesis,$(MAKE) -j$(CI_JOBS) SYNTH_THREADS=4 synth)
	$(call ci_step,layout,$(MAKE) -j$(CI_JOBS) $(ci_layout))
	$(call ci_step,early checks and equivalence,$(MAKE) -j$(CI_JOBS) early equivalence)
	$(if $(eco_stages),$(call ci_step,ECO stages and equivalence,$(MAKE) -j$(CI_JOBS) eco-layout eco-equivalence))

.PHONY: ci-checks ci-bank-mutants ci-flow

# Whole sign-off, outside CI: partitions first, then the top, one run at a
# time. The flat drop check reads every cell's power from the levels' runs
# and stands in for the top's own drop check (the pending list). Then the
# four-state reset check on the RTL and the final netlists, and the power
# breakdown of every level.
flat_ir = $(if $(wildcard tools/top.mk),flat-ir)

signoff: all
	$(MAKE) signoff-slot_bank
	$(MAKE) signoff-issue_engine
	$(MAKE) signoff-lupine_iob
	$(if $(flat_ir),$(MAKE) $(flat_ir))
	$(MAKE) xcheck xcheck-netlist power-breakdown
	$(if $(eco_stages),$(MAKE) signoff-eco)

# An ECO's whole runs: partitions first, since the top's levels check reads
# their runs, then the flat drop check of the ECO'd build
signoff-eco: $(eco_stages)
	$(foreach level,$(filter $(ECO_LEVELS),$(LEVELS)),$(MAKE) signoff-$(level)_eco;)
	$(MAKE) eco-flat-ir

# Hand-off views of the release, with their manifest, in build/handoff
HANDOFF = build/handoff
RELEASE = 1.2
level_files = $(if $(filter $(1),$(PARTITIONS)),$(2)/final.gds $(2)/abstract/$(1).lef \
	$(foreach corner,ss tt ff,$(2)/abstract/$(1)_$(corner).lib)) $(2)/final.v $(2)/final.def $(2)/final.spef \
	constraints/$(1).func.sdc constraints/$(1).shift.sdc
handoff_inputs = $(foreach level,$(LEVELS),$(call level_files,$(level),build/$(level))) \
	build/lupine_iob/final.gds build/lupine_iob/assembled.gds

# Collected afresh on every call, since the manifest records the commit and the state of the tree
handoff: $(handoff_inputs) flow/handoff.py
	python3 flow/handoff.py --build build --out $(HANDOFF) --layout-threads $(PNR_THREADS) --release $(RELEASE)

# Tables of the integration notes, committed in doc/generated/
# The generator also reads every level's whole sign-off run, which this rule
# doesn't start, and fails while one is missing, so it runs on every call.
integration_sources = $(foreach level,$(LEVELS),build/$(level)/final.def \
	build/$(level)/reports/scan_chains.rpt build/$(level)/reports/spares.rpt) \
	$(addprefix build/lupine_iob/,tune_swaps.txt flat/verdict.txt checks/shares.txt)

integration-tables: $(integration_sources) flow/integration_tables.py
	python3 flow/integration_tables.py --build build --out doc/generated

.PHONY: handoff integration-tables signoff-eco
