# Metal-only functional ECO of any level on its final database, with gatesyn, laypnr and eqcheck, included by the Makefile after top.mk
#
# An ECO is a recipe eco/LEVEL.eco for each changed level, and the RTL and
# testbench change as eco/rtl.patch and eco/tb.patch. Without a recipe this
# include adds no stage. A recipe's lines "# endpoint PIN" name the pins
# whose slack eco-timing reports before and after.

ECO = build/eco
ECO_SRC = $(ECO)/src
ECO_LEVELS = $(patsubst eco/%.eco,%,$(wildcard eco/*.eco))
ECO_PARTITIONS = $(filter $(PARTITIONS),$(ECO_LEVELS))
ECO_PATCHES = $(wildcard eco/rtl.patch eco/tb.patch)
eco_tree = $(sort $(shell find rtl tb model tests -type f))
eco_sources = $(addprefix $(ECO_SRC)/,$(call synth_sources,$(1)))
eco_dir = $(if $(filter $(1),$(ECO_LEVELS)),$(ECO)/$(1),build/$(1))

# Patched copy of the sources
$(ECO_SRC)/inputs.sha: FORCE
	$(call stamp,$(eco_tree) $(ECO_PATCHES),)

$(ECO_SRC)/done: $(ECO_SRC)/inputs.sha
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $(ECO_SRC)/tests
	cp -r rtl tb model tests $(ECO_SRC)/
	for change in $(ECO_PATCHES); do (cd $(ECO_SRC) && patch -p1 --no-backup-if-mismatch -s < $(CURDIR)/$$change); done
	touch $@

eco-src: $(ECO_SRC)/done

# Synthesis of the patched copy at each changed level: the reference that
# the ECO's logic is taken from and proved against
define eco_synth_rules
$(ECO)/$(1)/synth/inputs.sha: FORCE $(ECO_SRC)/done $(LIB_DIR)/inputs.sha
	$$(call stamp,$$(call eco_sources,$(1)) constraints/$(1).func.sdc tools/synth.tcl $(LIB_DIR)/inputs.sha,$(1) $$(SYNTH_VT) $(blackboxes_$(1)))

$(ECO)/$(1)/synth/synth.v: $(ECO)/$(1)/synth/inputs.sha $(LIB_DIR)/done
	rm -rf $(ECO)/$(1)/synth/stages $$@
	SYNTH_LEVEL=$(1) SYNTH_TOP=$$(call top_of,$(1)) SYNTH_OUT=$(ECO)/$(1)/synth \
	SYNTH_SOURCES="$$(call eco_sources,$(1))" SYNTH_BLACKBOXES="$(blackboxes_$(1))" \
	SYNTH_SDC=constraints/$(1).func.sdc SYNTH_VT="$$(SYNTH_VT)" SYNTH_THREADS=$$(SYNTH_THREADS) LIB_DIR=$(LIB_DIR) \
	gatesyn tools/synth.tcl > $(ECO)/$(1)/synth/synth.log 2>&1 || { grep -E '^ERROR' $(ECO)/$(1)/synth/synth.log; exit 1; }
	grep -E '^SYNTH|FLOW-04[0-2]' $(ECO)/$(1)/synth/synth.log

# Equivalence of a netlist of $(1) with the patched RTL, with the hints of
# the patched synthesis, whose register names the ECO'd netlist keeps.
# $(ECO)/$(1)/eqcheck_release proves the release's final netlist against the
# patched RTL, and is expected to fail: its failing points are the change.
$(ECO)/$(1)/%/pass: $(ECO)/$(1)/final.v $(ECO)/$(1)/synth/synth.v
	rm -rf $(ECO)/$(1)/$$* && mkdir -p $(ECO)/$(1)/$$*/in
	cp -rl $(ECO)/$(1)/synth/stages $(ECO)/$(1)/$$*/in/stages
	gatesyn ref --top $$(call top_of,$(1)) $$(addprefix --lib ,$$(cell_libs) $$(macro_libs)) \
		$$(addprefix --blackbox ,$(blackboxes_$(1))) --findings $(ECO)/$(1)/$$*/findings.txt \
		--remove-port scan_out -o $(ECO)/$(1)/$$*/in/ref.v $$(call eco_sources,$(1)) > $(ECO)/$(1)/$$*/ref.log 2>&1
	perl -0pe 's{^(module \w+ \()(.*?)\);}{my ($$$$head, $$$$ports) = ($$$$1, $$$$2); $$$$ports =~ s/,?\s*\bscan_out\b//; $$$$ports =~ s/^\s*,//; "$$$$head$$$$ports);"}mse; s/^(\s*)output(.*) scan_out;/$$$$1wire$$$$2 scan_out;/m' \
		$$(if $$(filter eqcheck_release,$$*),build/$(1)/final.v,$(ECO)/$(1)/final.v) > $(ECO)/$(1)/$$*/in/netlist.v
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$$(call top_of,$(1))'"; \
	  echo "verilog_design2_top: '$$(call top_of,$(1))'"; \
	  echo "liberty_files: $$(call yaml_list,$$(realpath $$(cell_libs) $$(macro_libs)))"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: $$(call yaml_list,$$(call clocks_of,$(1)))"; \
	  echo "constants: {scan_en: 0}"; \
	  $$(if $$(word 2,$$(call clocks_of,$(1))),echo "control_rule: off";) \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $$(EQ_THREADS)"; \
	  echo "budget_wall_s: $$(EQ_BUDGET_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	} > $(ECO)/$(1)/$$*/job.yaml
	cd "$$$$(readlink -f $(ECO)/$(1)/$$*)" && if eqcheck --config job.yaml > run.log 2>&1; then echo 0 > exit; else echo $$$$? > exit; fi
	grep -h 'Verdict' $(ECO)/$(1)/$$*/run.log | tail -1
	touch $$@

# The ECO'd netlist must prove equal; the release's must not
eco-eqcheck-$(1): $(ECO)/$(1)/eqcheck/pass $(ECO)/$(1)/eqcheck_release/pass
	test "$$$$(cat $(ECO)/$(1)/eqcheck/exit)" = 0 || { tail -5 $(ECO)/$(1)/eqcheck/run.log; exit 1; }
	if [ "$$$$(cat $(ECO)/$(1)/eqcheck_release/exit)" = 0 ]; then \
		echo "the release's netlist of $(1) proved equal to the patched RTL"; exit 1; fi
	grep -h 'Verdict' $(ECO)/$(1)/eqcheck_release/run.log | tail -1

.PHONY: eco-eqcheck-$(1)
endef

$(foreach level,$(ECO_LEVELS),$(eval $(call eco_synth_rules,$(level))))

# ECO stage on the release's final database
# A level's ECO reads the partition views that it is timed with: an ECO'd
# partition's own, else the release's.
eco_views_slot_bank =
eco_views_issue_engine =
eco_views_lupine_iob = $(foreach partition,$(PARTITIONS),$(partition) $(call eco_dir,$(partition))/abstract)
eco_view_files_lupine_iob = $(foreach partition,$(PARTITIONS),$(call eco_dir,$(partition))/abstract/$(partition).lef)
eco_flow = flow/eco_spares.tcl flow/stage_reports.tcl flow/common/reports.tcl

define eco_layout_rules
$(ECO)/$(1)/final.sha: FORCE build/$(1)/final.odb $(eco_view_files_$(1))
	$$(call stamp,build/$(1)/final.odb eco/$(1).eco $(eco_flow) flow/$(1)/setup.tcl constraints/$(1).func.sdc \
		$(eco_view_files_$(1)) $$(wildcard $$(addsuffix /*.lib,$$(filter %abstract,$(eco_views_$(1))))),$(PNR_THREADS))

$(ECO)/$(1)/final.odb: $(ECO)/$(1)/final.sha
	mkdir -p $(ECO)/$(1)/logs
	DESIGN=$(1) RESULTS_DIR=$(ECO)/$(1) PLATFORM_DIR=$(PNR_PLATFORM) THREADS=$(PNR_THREADS) LIB_DIR=$(LIB_DIR) \
	START_DB=build/$(1)/final.odb SDC=constraints/$(1).func.sdc ECO_RECIPE=eco/$(1).eco \
	PARTITION_VIEWS="$(eco_views_$(1))" laypnr -exit flow/eco_spares.tcl > $(ECO)/$(1)/logs/eco.log 2>&1 || { tail -20 $(ECO)/$(1)/logs/eco.log; exit 1; }
	if grep -E '^(Error|\[ERROR)' $(ECO)/$(1)/logs/eco.log; then exit 1; fi
	grep -h '^eco: ' $(ECO)/$(1)/logs/eco.log
	test "$$$$(awk '/^router_markers/ {print $$$$2}' $(ECO)/$(1)/reports/eco_changes.rpt)" = 0
	tr '\n' ' ' < $(ECO)/$(1)/reports/final_summary.rpt; echo

$(ECO)/$(1)/final.def $(ECO)/$(1)/final.v $(ECO)/$(1)/final.spef: $(ECO)/$(1)/final.odb ;

# The stitched chains are those of the release
$(ECO)/$(1)/reports/scan_chains.rpt: build/$(1)/reports/scan_chains.rpt $(ECO)/$(1)/final.odb
	cp $$< $$@

# Netlist difference, spares taken and rerouted nets against the release
$(ECO)/$(1)/reports/eco_record.txt: $(ECO)/$(1)/final.def build/$(1)/final.def flow/eco_record.py
	python3 flow/eco_record.py --release build/$(1)/final.def --eco $(ECO)/$(1)/final.def > $$@
	cat $$@
endef

$(foreach level,$(ECO_LEVELS),$(eval $(call eco_layout_rules,$(level))))

# An ECO'd partition's GDS and views, each corner's Liberty in its own session
define eco_partition_rules
$(ECO)/$(1)/final.gds: $(ECO)/$(1)/final.def flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $$< --lyt $(PNR_PLATFORM)/KLayout/asap7.lyt \
		$$(addprefix --lef ,$$(route_lefs)) $$(addprefix --cells ,$$(route_cell_gds)) \
		--allow-empty 'fake.*' --out $$@ > $(ECO)/$(1)/logs/gds.log 2>&1 || { cat $(ECO)/$(1)/logs/gds.log; exit 1; }
	tail -1 $(ECO)/$(1)/logs/gds.log

$(ECO)/$(1)/abstract/$(1).lef: $(ECO)/$(1)/final.odb build/$(1)/abstract/$(1).sdc flow/views.tcl flow/corners.tcl
	for corner in SS TT FF; do \
		DESIGN=$(1) RESULTS_DIR=$(ECO)/$(1) BUILD_DIR=build PLATFORM_DIR=$(PNR_PLATFORM) \
		THREADS=$(PNR_THREADS) LIB_DIR=$(LIB_DIR) SDC=build/$(1)/abstract/$(1).sdc \
		PARTITIONS="" REPAIR_OPTIONS_HOOK=tools/repair_options.tcl START_DB=$(ECO)/$(1)/final.odb \
		CORNERS=$$$$corner laypnr -exit flow/views.tcl > $(ECO)/$(1)/logs/views_$$$$corner.log 2>&1 \
			|| { tail -20 $(ECO)/$(1)/logs/views_$$$$corner.log; exit 1; }; \
		if grep -E '^(Error|\[ERROR)' $(ECO)/$(1)/logs/views_$$$$corner.log; then exit 1; fi; \
	done

$(ECO)/$(1)/abstract/$(1)_%.lib: $(ECO)/$(1)/abstract/$(1).lef ;
endef

$(foreach partition,$(ECO_PARTITIONS),$(eval $(call eco_partition_rules,$(partition))))

# The top's GDS, and the assembled top with each partition's ECO'd or released GDS
eco_top_gds_lefs = $(filter-out $(foreach partition,$(PARTITIONS),%/$(partition).lef),$(top_gds_lefs)) \
	$(foreach partition,$(PARTITIONS),$(call eco_dir,$(partition))/abstract/$(partition).lef)
eco_partition_gds = $(foreach partition,$(PARTITIONS),$(call eco_dir,$(partition))/final.gds)

$(ECO)/lupine_iob/final.gds: $(ECO)/lupine_iob/final.def flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $< --lyt $(PNR_PLATFORM)/KLayout/asap7.lyt \
		$(addprefix --lef ,$(eco_top_gds_lefs)) $(addprefix --cells ,$(top_cell_gds)) \
		--allow-empty 'fake.*|slot_bank|issue_engine' --out $@ > $(ECO)/lupine_iob/logs/gds.log 2>&1 || { cat $(ECO)/lupine_iob/logs/gds.log; exit 1; }

$(ECO)/lupine_iob/assembled.gds: $(ECO)/lupine_iob/final.gds flow/lupine_iob/gds.py $(eco_partition_gds)
	$(PYTHON_EXE) flow/lupine_iob/gds.py --top $< \
		$(foreach partition,$(PARTITIONS),--partition $(partition)=$(call eco_dir,$(partition))/final.gds) \
		--out $@ > $(ECO)/lupine_iob/logs/merge.log 2>&1 || { cat $(ECO)/lupine_iob/logs/merge.log; exit 1; }
	cat $(ECO)/lupine_iob/logs/merge.log

eco_top = $(if $(filter lupine_iob,$(ECO_LEVELS)),$(ECO)/lupine_iob/assembled.gds)

eco-layout: $(foreach partition,$(ECO_PARTITIONS),$(ECO)/$(partition)/final.gds $(ECO)/$(partition)/abstract/$(partition).lef) $(eco_top) \
	$(foreach level,$(ECO_LEVELS),$(ECO)/$(level)/reports/eco_record.txt $(ECO)/$(level)/reports/scan_chains.rpt)

eco-equivalence: $(addprefix eco-eqcheck-,$(ECO_LEVELS))

# The project's own flat checks of the ECO'd build
# They run in a tree whose build folder holds the release's bank and the
# ECO'd engine and top, and the make that runs them takes the final
# databases as they are.
ECO_TREE = $(ECO)/tree
eco_tree_links = Makefile tools flow checks constraints signoff designs tests rtl tb model runs eco

$(ECO_TREE)/links: FORCE
	mkdir -p $(ECO_TREE)/build/signoff
	for name in $(eco_tree_links); do ln -sfn $(CURDIR)/$$name $(ECO_TREE)/$$name; done
	ln -sfn $(CURDIR)/$(LIB_DIR) $(ECO_TREE)/build/lib
	$(foreach level,$(LEVELS),ln -sfn $(CURDIR)/$(call eco_dir,$(level)) $(ECO_TREE)/build/$(level);)
	$(foreach level,$(LEVELS),ln -sfn $(CURDIR)/build/signoff/$(level)$(if $(filter $(level),$(ECO_LEVELS)),_eco) $(ECO_TREE)/build/signoff/$(level);)

eco_tree_make = $(MAKE) -C $(ECO_TREE) $(foreach level,$(LEVELS),-o build/$(level)/final.odb)

eco-top-checks: eco-layout $(ECO_TREE)/links
	$(eco_tree_make) top-checks

eco-flat-ir: eco-layout $(ECO_TREE)/links
	$(eco_tree_make) flat-ir

.PHONY: eco-src eco-layout eco-equivalence eco-top-checks eco-flat-ir

# Timing before and after at every corner, with the slack at the ECO's
# endpoints, each build read in its own session
eco_endpoints = $(shell sed -n 's/^\# endpoint //p' eco/$(1).eco)
eco_release_views_lupine_iob = $(foreach partition,$(PARTITIONS),$(partition) build/$(partition)/abstract)

define eco_timing_rules
$(ECO)/$(1)/reports/eco_timing_%.txt: $(ECO)/$(1)/final.odb flow/eco_timing.tcl
	DESIGN=$(1) PLATFORM_DIR=$(PNR_PLATFORM) THREADS=$(PNR_THREADS) LIB_DIR=$(LIB_DIR) SDC=constraints/$(1).func.sdc \
	TIMING_DB=$$(if $$(filter release,$$*),build/$(1),$(ECO)/$(1))/final.odb \
	TIMING_SPEF=$$(if $$(filter release,$$*),build/$(1),$(ECO)/$(1))/final.spef \
	PARTITION_VIEWS="$$(if $$(filter release,$$*),$(eco_release_views_$(1)),$(eco_views_$(1)))" \
	TIMING_ENDPOINTS='$$(call eco_endpoints,$(1))' TIMING_REPORT=$$@ \
	laypnr -exit flow/eco_timing.tcl > $(ECO)/$(1)/logs/timing_$$*.log 2>&1 || { tail -5 $(ECO)/$(1)/logs/timing_$$*.log; exit 1; }
	cat $$@
endef

$(foreach level,$(ECO_LEVELS),$(eval $(call eco_timing_rules,$(level))))

eco-timing: $(foreach level,$(ECO_LEVELS),$(ECO)/$(level)/reports/eco_timing_release.txt $(ECO)/$(level)/reports/eco_timing_eco.txt)

.PHONY: eco-timing

# Four-state reset check of the ECO'd build's final netlists, with the
# patched check, and the kit's cell models as the scan check takes them
ECO_XCHECK = $(ECO)/xcheck
eco_xcheck_netlists = $(foreach level,$(LEVELS),$(call eco_dir,$(level))/final.v)

$(ECO_XCHECK)/cells.v: $(scan_cell_models)
	mkdir -p $(ECO_XCHECK)
	for model in $^; do cat $$model; \
		sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $$model; \
		sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $$model; done > $@

$(ECO_XCHECK)/files.f: $(eco_xcheck_netlists) $(ECO_XCHECK)/cells.v
	printf '%s\n' $(CURDIR)/$(ECO_XCHECK)/cells.v $(realpath $(wildcard rtl/macros/*.v)) $(abspath $(eco_xcheck_netlists)) > $@

$(ECO_XCHECK)/pass: $(ECO_XCHECK)/files.f $(ECO_SRC)/done tests/xcheck/run
	tests/xcheck/run --files $(CURDIR)/$(ECO_XCHECK)/files.f $(CURDIR)/$(ECO_SRC)/tests/xcheck/xcheck_tb.sv
	touch $@

eco-xcheck: $(ECO_XCHECK)/pass

.PHONY: eco-xcheck
