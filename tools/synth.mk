# Synthesis (gatesyn) and equivalence (eqcheck), included by the Makefile

SYNTH_THREADS ?= 8
EQ_THREADS ?= 4
SYNTH_VT ?= RVT LVT
EQ_BUDGET_S ?= 3600

blackboxes_lupine_iob = slot_bank issue_engine
top_of = $(shell jq -r .top designs/$(1).json)
clocks_of = $(shell jq -r '.clocks[].port' designs/$(1).json)
synth_sources = $(filter-out rtl/macros/%,$(shell jq -r '.files[]' designs/$(1).json))

# Netlists of a level, oldest first
netlists = build/$(1)/synth/synth.v $(foreach stage,place cts route final,build/$(1)/$(stage).v)
last_netlist = $(lastword $(wildcard $(call netlists,$(1))))

cell_libs = $(foreach vt,RVT LVT SLVT,$(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_*.lib))
macro_libs = $(foreach macro,fakeregfile_128x64 fakeram7_128x64 fakeram_256x64,$(LIB_DIR)/$(macro).lib)
yaml_list = [$(subst $(space),$(comma) ,$(foreach item,$(1),'$(item)'))]

define synth_rules

# Synthesis of $(1)
build/$(1)/synth/inputs.sha: FORCE $(LIB_DIR)/inputs.sha
	$$(call stamp,$$(call synth_sources,$(1)) constraints/$(1).func.sdc tools/synth.tcl $(LIB_DIR)/inputs.sha,$(1) $$(SYNTH_VT) $(blackboxes_$(1)))

build/$(1)/synth/synth.v: build/$(1)/synth/inputs.sha $(LIB_DIR)/done
	rm -rf build/$(1)/synth/stages build/$(1)/synth/synth.v
	SYNTH_LEVEL=$(1) SYNTH_TOP=$$(call top_of,$(1)) SYNTH_OUT=build/$(1)/synth \
	SYNTH_SOURCES="$$(call synth_sources,$(1))" SYNTH_BLACKBOXES="$(blackboxes_$(1))" \
	SYNTH_SDC=constraints/$(1).func.sdc SYNTH_VT="$$(SYNTH_VT)" SYNTH_THREADS=$$(SYNTH_THREADS) LIB_DIR=$(LIB_DIR) \
	gatesyn tools/synth.tcl > build/$(1)/synth/synth.log 2>&1 || { grep -E '^ERROR' build/$(1)/synth/synth.log; exit 1; }
	grep -E '^SYNTH|FLOW-04[0-2]' build/$(1)/synth/synth.log

synth-$(1): build/$(1)/synth/synth.v

# Equivalence of the last netlist of $(1) with its RTL
build/$(1)/eqcheck/inputs.sha: FORCE build/$(1)/synth/synth.v
	$$(call stamp,$$(call last_netlist,$(1)) $$(call synth_sources,$(1)) tools/synth.mk,$(1) $$(EQ_BUDGET_S))

build/$(1)/eqcheck/pass: build/$(1)/eqcheck/inputs.sha
	rm -rf build/$(1)/eqcheck/in build/$(1)/eqcheck/pass
	mkdir -p build/$(1)/eqcheck/in
	cp -rl build/$(1)/synth/stages build/$(1)/eqcheck/in/stages
	$$(if $$(filter build/$(1)/synth/synth.v,$$(call last_netlist,$(1))),$$(eq_synth_inputs),$$(eq_layout_inputs))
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
	} > build/$(1)/eqcheck/job.yaml
	cd $$(realpath build/$(1)/eqcheck) && eqcheck --config job.yaml > run.log 2>&1 || { tail -3 run.log; exit 1; }
	grep -h 'Verdict' build/$(1)/eqcheck/run.log | tail -1
	echo $$(call last_netlist,$(1)) > build/$(1)/eqcheck/pass

eqcheck-$(1): build/$(1)/eqcheck/pass
endef

# Reference and netlist for the proof
# Reads $@ to know the level. A layout netlist has stitched chains, so scan_out leaves both sides, and scan_en is held at 0 in the job.
eq_level = $(word 2,$(subst /, ,$@))
eq_ref = gatesyn ref --top $(call top_of,$(eq_level)) $(addprefix --lib ,$(cell_libs) $(macro_libs)) \
	$(addprefix --blackbox ,$(blackboxes_$(eq_level))) --findings build/$(eq_level)/eqcheck/findings.txt \
	-o build/$(eq_level)/eqcheck/in/ref.v $(1) $(call synth_sources,$(eq_level)) > build/$(eq_level)/eqcheck/ref.log 2>&1
eq_synth_inputs = $(call eq_ref,) && cp build/$(eq_level)/synth/synth.v build/$(eq_level)/eqcheck/in/netlist.v
eq_layout_inputs = $(call eq_ref,--remove-port scan_out) && \
	perl -0pe 's{^(module \w+ \()(.*?)\);}{my ($$head, $$ports) = ($$1, $$2); $$ports =~ s/,?\s*\bscan_out\b//; $$ports =~ s/^\s*,//; "$$head$$ports);"}mse; s/^(\s*)output(.*) scan_out;/$$1wire$$2 scan_out;/m' \
	$(call last_netlist,$(eq_level)) > build/$(eq_level)/eqcheck/in/netlist.v

$(foreach level,$(LEVELS),$(eval $(call synth_rules,$(level))))

.PHONY: synth equivalence eqcheck $(addprefix synth-,$(LEVELS)) $(addprefix eqcheck-,$(LEVELS))
synth: $(addprefix synth-,$(LEVELS))
eqcheck: $(addprefix eqcheck-,$(LEVELS))
equivalence: eqcheck
