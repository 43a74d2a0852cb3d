# Top clock tree, routing, final views and GDS with laypnr, and the project's own flat measurements, included by the Makefile

TOP = build/lupine_iob
top_flow = tools/repair_options.tcl constraints/lupine_iob.func.sdc $(sort $(wildcard flow/lupine_iob/*.tcl)) flow/common/reports.tcl flow/common/pins.tcl
top_partition_views = $(call pnr_abstract_lefs,lupine_iob) $(call pnr_abstract_libs,lupine_iob)
top_cell_lefs = $(foreach vt,R L SL,$(PNR_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
top_cell_gds = $(foreach vt,R L SL,$(PNR_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
top_gds_lefs = $(PNR_PLATFORM)/lef/asap7_tech_1x_201209.lef $(top_cell_lefs) \
	$(foreach macro,fakeregfile_128x64 fakeram7_128x64 fakeram_256x64,$(PNR_PLATFORM)/lef/$(macro).lef) \
	$(call pnr_abstract_lefs,lupine_iob)

# Clock tree: H-tree, local trees under its sub-taps, repair at SS and FF
$(TOP)/cts.sha: FORCE $(TOP)/place.odb
	$(call stamp,$(TOP)/place.odb $(top_flow) flow/port_buffers.tcl flow/lupine_iob/htree.tcl flow/lupine_iob/cts.tcl tools/htree_routing.tcl $(top_partition_views),$(PNR_THREADS))

$(TOP)/cts.odb: $(TOP)/cts.sha
	$(call pnr_run,lupine_iob,flow/lupine_iob/cts.tcl,START_DB=$(TOP)/place.odb HTREE_ROUTING_HOOK=tools/htree_routing.tcl,cts)
	grep -h '^cts: \(last\|tap spread\|zone\)' $(TOP)/logs/cts.log
	tr '\n' ' ' < $(TOP)/reports/cts_summary.rpt; echo

# Global route and repair at both corners, then detailed route
$(TOP)/route.sha: FORCE $(TOP)/cts.odb
	$(call stamp,$(TOP)/cts.odb $(top_flow) flow/lupine_iob/route.tcl tools/htree_routing.tcl $(top_partition_views),$(PNR_THREADS))

$(TOP)/route.odb: $(TOP)/route.sha
	$(call pnr_run,lupine_iob,flow/lupine_iob/route.tcl,START_DB=$(TOP)/cts.odb HTREE_ROUTING_HOOK=tools/htree_routing.tcl,route)
	tr '\n' ' ' < $(TOP)/reports/global_repaired_summary.rpt; echo
	$(call route_markers,lupine_iob,route_summary)

# Tap tuning on extracted wires: faster Vt for the latest branches
$(TOP)/tune.sha: FORCE $(TOP)/route.odb
	$(call stamp,$(TOP)/route.odb $(top_flow) flow/lupine_iob/tune.tcl $(top_partition_views),$(PNR_THREADS))

$(TOP)/tune_swaps.txt: $(TOP)/tune.sha
	$(call pnr_run,lupine_iob,flow/lupine_iob/tune.tcl,START_DB=$(TOP)/route.odb,tune)
	grep -h '^tune: ' $(TOP)/logs/tune.log

# Hold ECO on extracted wires, with the tuned taps
$(TOP)/eco.sha: FORCE $(TOP)/route.odb $(TOP)/tune_swaps.txt
	$(call stamp,$(TOP)/route.odb $(TOP)/tune_swaps.txt $(top_flow) flow/lupine_iob/eco.tcl $(top_partition_views),$(PNR_THREADS))

$(TOP)/eco.odb: $(TOP)/eco.sha
	$(call pnr_run,lupine_iob,flow/lupine_iob/eco.tcl,START_DB=$(TOP)/route.odb TUNE_SWAPS=$(TOP)/tune_swaps.txt,eco)
	grep -h '^eco: ' $(TOP)/logs/eco.log
	$(call route_markers,lupine_iob,eco_summary)

# Second M9 strap of each supply, on the routed database
$(TOP)/grid.sha: FORCE $(TOP)/eco.odb
	$(call stamp,$(TOP)/eco.odb flow/top_grid_straps.tcl,$(PNR_THREADS))

$(TOP)/grid.odb: $(TOP)/grid.sha
	$(call pnr_run,lupine_iob,flow/top_grid_straps.tcl,START_DB=$(TOP)/eco.odb,grid)
	grep -h '^grid: ' $(TOP)/logs/grid.log

# Fillers, final views and parasitics, timing on extracted wires
$(TOP)/final.sha: FORCE $(TOP)/grid.odb $(TOP)/tune_swaps.txt
	$(call stamp,$(TOP)/grid.odb $(TOP)/tune_swaps.txt $(top_flow) flow/lupine_iob/final.tcl $(top_partition_views),$(PNR_THREADS))

$(TOP)/final.odb: $(TOP)/final.sha
	$(call pnr_run,lupine_iob,flow/lupine_iob/final.tcl,START_DB=$(TOP)/grid.odb TUNE_SWAPS=$(TOP)/tune_swaps.txt,final)
	grep -h '^final: tap spread' $(TOP)/logs/final.log
	tr '\n' ' ' < $(TOP)/reports/final_summary.rpt; echo

$(TOP)/final.def $(TOP)/final.v $(TOP)/final.spef: $(TOP)/final.odb ;

# GDS of the top with its partitions as empty cells, for sign-off, which
# takes the partitions' own GDS beside it, and the assembled top with the
# partitions' GDS merged in
$(TOP)/final.gds: $(TOP)/final.def flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $(TOP)/final.def --lyt $(PNR_PLATFORM)/KLayout/asap7.lyt \
		$(addprefix --lef ,$(top_gds_lefs)) $(addprefix --cells ,$(top_cell_gds)) \
		--allow-empty 'fake.*|slot_bank|issue_engine' --out $@ > $(TOP)/logs/gds.log 2>&1 || { cat $(TOP)/logs/gds.log; exit 1; }

$(TOP)/assembled.gds: $(TOP)/final.gds flow/lupine_iob/gds.py build/slot_bank/final.gds build/issue_engine/final.gds
	$(PYTHON_EXE) flow/lupine_iob/gds.py --top $< --partition slot_bank=build/slot_bank/final.gds \
		--partition issue_engine=build/issue_engine/final.gds --out $@ > $(TOP)/logs/merge.log 2>&1 || { cat $(TOP)/logs/merge.log; exit 1; }
	cat $(TOP)/logs/merge.log

# Flat timing: every level's final netlist and parasitics, a session for each corner and mode
FLAT = $(TOP)/flat
flat_inputs = $(foreach level,$(LEVELS),build/$(level)/final.v build/$(level)/final.spef)
flat_reports = $(foreach corner,SS FF,$(foreach mode,func shift,$(FLAT)/$(corner)_$(mode).rpt))

$(FLAT)/%.rpt: $(flat_inputs) checks/flat_timing.tcl constraints/lupine_iob.func.sdc constraints/lupine_iob.shift.sdc
	mkdir -p $(FLAT)
	FLAT_CORNER=$(word 1,$(subst _, ,$*)) FLAT_MODE=$(word 2,$(subst _, ,$*)) FLAT_REPORT=$@.new \
	BUILD_DIR=build LIB_DIR=$(LIB_DIR) THREADS=$(PNR_THREADS) \
	laypnr -exit checks/flat_timing.tcl > $(FLAT)/$*.log 2>&1 || { tail -5 $(FLAT)/$*.log; exit 1; }
	mv $@.new $@

# The verdicts are kept whether they pass or not, so that the runs on bad
# inputs below can start from them, and each check's target then judges.
$(FLAT)/verdict.txt: $(flat_reports) checks/flat_checks.py
	python3 checks/flat_checks.py $(flat_reports) > $@.new || true
	mv $@.new $@

flat-timing: $(FLAT)/verdict.txt
	grep -E 'PASS|FAIL' $<
	grep -q '^flat: PASS$$' $<

# Hold-buffer and SLVT shares, flat
share_args = --top $(TOP)/final.v --partition slot_bank=build/slot_bank/final.v \
	--partition issue_engine=build/issue_engine/final.v $(addprefix --lef ,$(top_cell_lefs))

$(TOP)/checks/shares.txt: $(foreach level,$(LEVELS),build/$(level)/final.v) checks/cell_shares.py
	mkdir -p $(dir $@)
	python3 checks/cell_shares.py $(share_args) > $@.new || true
	mv $@.new $@

cell-shares: $(TOP)/checks/shares.txt
	cat $<
	grep -q '^shares: PASS$$' $<

# Scan shift through every chain of the final netlists, in the simulator
SCAN = $(TOP)/scan
scan_netlists = build/slot_bank/final.v build/issue_engine/final.v $(TOP)/final.v
scan_reports = $(foreach level,$(LEVELS),build/$(level)/reports/scan_chains.rpt)
scan_cell_models = $(wildcard $(PNR_PLATFORM)/verilog/stdcell/asap7sc7p5t_*.v)

# The kit models RVT cells only, so the LVT and SLVT cells get renamed copies.
$(SCAN)/cells.v: $(scan_cell_models)
	mkdir -p $(SCAN)
	for model in $^; do cat $$model; \
		sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $$model; \
		sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $$model; done > $@

# Testbench and file list for the simulator, with the chain lengths of the stitch reports
define scan_bench
	python3 checks/scan_shift.py --netlist $(lastword $(1)) $(foreach level,$(LEVELS),--chains $(level)=build/$(level)/reports/scan_chains.rpt) \
		$(addprefix --physical-from ,$(1)) --out $(2)/scan_shift_tb.v
	printf '%s\n' $(CURDIR)/$(SCAN)/cells.v $(realpath $(wildcard rtl/macros/*.v)) $(abspath $(1)) $(CURDIR)/$(2)/scan_shift_tb.v > $(2)/files.f
	cd $(2) && poppy sim -f files.f --top scan_shift_tb -nospecify --threads $(PNR_THREADS) > sim.log 2>&1
endef

$(SCAN)/sim.log: $(scan_netlists) $(scan_reports) $(SCAN)/cells.v checks/scan_shift.py
	$(call scan_bench,$(scan_netlists),$(SCAN)) || true
	test -s $@

scan-shift: $(SCAN)/sim.log
	grep -E 'FAIL|^scan: ' $<
	grep -qE '^scan: 34 passed, 0 failed$$' $<

# The bank's netlist with its 500th scan input tied low, which cuts a chain
$(SCAN)/bad/slot_bank.v: build/slot_bank/final.v
	mkdir -p $(dir $@)
	perl -pe 'if (/\.SI\(/ && ++$$n == 500) { s/\.SI\([^)]*\)/.SI(1'"'"'b0)/ }' $< > $@
	grep -c "SI(1'b0)" $@

$(SCAN)/bad/sim.log: $(SCAN)/bad/slot_bank.v build/issue_engine/final.v $(TOP)/final.v $(SCAN)/cells.v checks/scan_shift.py
	$(call scan_bench,$(SCAN)/bad/slot_bank.v build/issue_engine/final.v $(TOP)/final.v,$(SCAN)/bad) || true
	test -s $@

# Each check on a bad input: a tap moved 30 ps later, a report cut short,
# a netlist of hold buffers and SLVT cells, a scan chain cut in the bank
$(TOP)/checks/own_selftest: $(FLAT)/verdict.txt $(TOP)/checks/shares.txt $(SCAN)/bad/sim.log tests/cases/shares_bad_top.v
	mkdir -p $(TOP)/checks/bad $(SCAN)/bad
	awk '/^tap u_bank3 / {$$3 = $$3 + 30} {print}' $(FLAT)/SS_func.rpt > $(TOP)/checks/bad/SS_func.rpt
	if python3 checks/flat_checks.py $(TOP)/checks/bad/SS_func.rpt $(filter-out %/SS_func.rpt,$(flat_reports)) > $(TOP)/checks/bad/flat_tap.txt; then \
		echo "flat check passed a tap 30 ps late"; exit 1; fi
	grep -E '^tap_spread_ps .* at SS .*FAIL$$' $(TOP)/checks/bad/flat_tap.txt
	grep -v '^end$$' $(FLAT)/FF_func.rpt > $(TOP)/checks/bad/FF_func.rpt
	if python3 checks/flat_checks.py $(TOP)/checks/bad/FF_func.rpt $(filter-out %/FF_func.rpt,$(flat_reports)) > $(TOP)/checks/bad/flat_cut.txt; then \
		echo "flat check passed a report without its end"; exit 1; fi
	grep -E 'no complete line' $(TOP)/checks/bad/flat_cut.txt
	if python3 checks/cell_shares.py --top tests/cases/shares_bad_top.v $(addprefix --lef ,$(top_cell_lefs)) > $(TOP)/checks/bad/shares.txt; then \
		echo "share check passed a netlist of hold buffers"; exit 1; fi
	grep -E '^hold_buffer_share_pct .*FAIL$$' $(TOP)/checks/bad/shares.txt
	grep -E '^slvt_share_pct .*FAIL$$' $(TOP)/checks/bad/shares.txt
	grep -E '^scan: [0-9]+ passed, [1-9][0-9]* failed' $(SCAN)/bad/sim.log
	touch $@


# Static drop of the assembled layout, every cell drawing its own workload power
# as the levels' sign-off runs report it, and each partition alone, fed over
# its supply pins as its own sign-off run feeds it. It stands in for the top's
# own drop check, which draws each partition's whole current at one row of
# its straps.
FLAT_IR = $(TOP)/flat_ir
IR_VOLTS = 0.7
flat_ir_ohms = python3 checks/flat_ir.py ohms --tech $(PNR_PLATFORM)/lef/asap7_tech_1x_201209.lef --rc $(PNR_PLATFORM)/setRC.tcl
flat_ir_levels = $(foreach level,$(LEVELS),--level $(level)=build/signoff/$(level)/power/instances.tsv=signoff/$(level).limits.toml)
flat_ir_judge = python3 checks/flat_ir.py judge --def $(FLAT_IR)/flat.def --power-json $(FLAT_IR)/power.json \
	$(foreach level,$(PARTITIONS),--own $(level)=$(FLAT_IR)/own_$(level)) --volts $(IR_VOLTS)

define flat_ir_run
	rm -f $(1)/VDD.voltage.csv $(1)/VSS.voltage.csv
	PLATFORM_DIR=$(PNR_PLATFORM) FLAT_IR_DIR=$(1) FLAT_IR_VOLTS=$(IR_VOLTS) FLAT_IR_OHMS="$$($(flat_ir_ohms))" \
	laypnr -exit checks/flat_ir.tcl > $(1)/run.log 2>&1 || { tail -5 $(1)/run.log; exit 1; }
	grep -q '^flat_ir: done' $(1)/run.log
	test -s $(1)/VDD.voltage.csv && test -s $(1)/VSS.voltage.csv
endef

$(FLAT_IR)/flat.def: $(foreach level,$(LEVELS),build/$(level)/final.def) checks/flat_power_def.py signoff/lupine_iob.toml
	mkdir -p $(FLAT_IR)
	python3 checks/flat_power_def.py --top $(TOP)/final.def --partition slot_bank=build/slot_bank/final.def \
		--partition issue_engine=build/issue_engine/final.def $(addprefix --lef ,$(top_gds_lefs)) \
		--config signoff/lupine_iob.toml --out $@

$(FLAT_IR)/power.tsv: $(FLAT_IR)/flat.def $(flat_ir_power) checks/flat_ir.py $(foreach level,$(LEVELS),signoff/$(level).limits.toml)
	python3 checks/flat_ir.py power --def $< --top lupine_iob $(flat_ir_levels) --out $@ > $(FLAT_IR)/power.json
	cat $(FLAT_IR)/power.json

$(FLAT_IR)/VSS.voltage.csv: $(FLAT_IR)/power.tsv checks/flat_ir.tcl
	$(call flat_ir_run,$(FLAT_IR))

# A partition alone: its final DEF, whose supply pins are the sources
$(FLAT_IR)/own_%/VSS.voltage.csv: build/%/final.def build/signoff/%/power/instances.tsv checks/flat_ir.py checks/flat_ir.tcl signoff/%.limits.toml
	mkdir -p $(dir $@)
	ln -sf $(CURDIR)/build/$*/final.def $(dir $@)flat.def
	python3 checks/flat_ir.py power --def $< --top $* --level $*=build/signoff/$*/power/instances.tsv=signoff/$*.limits.toml \
		--out $(dir $@)power.tsv > $(dir $@)power.json
	$(call flat_ir_run,$(patsubst %/,%,$(dir $@)))

flat_ir_voltages = $(FLAT_IR)/VSS.voltage.csv $(foreach level,$(PARTITIONS),$(FLAT_IR)/own_$(level)/VSS.voltage.csv)

$(FLAT_IR)/verdict.txt: $(flat_ir_voltages) checks/flat_ir.py
	$(flat_ir_judge) --dir $(FLAT_IR) > $@.new || true
	mv $@.new $@

# The verdict on bad inputs: a bank cell 25 mV lower, and half the voltages lost
$(FLAT_IR)/selftest: $(FLAT_IR)/verdict.txt
	mkdir -p $(FLAT_IR)/bad_low $(FLAT_IR)/bad_short
	awk -F, 'BEGIN {OFS = ","} /^u_bank2\/.*,VDD,/ && !done {$$6 = $$6 - 0.025; done = 1} {print}' \
		$(FLAT_IR)/VDD.voltage.csv > $(FLAT_IR)/bad_low/VDD.voltage.csv
	cp $(FLAT_IR)/VSS.voltage.csv $(FLAT_IR)/bad_low/
	if $(flat_ir_judge) --dir $(FLAT_IR)/bad_low > $(FLAT_IR)/bad_low/verdict.txt; then \
		echo "flat drop check passed a cell 25 mV low"; exit 1; fi
	grep -E '^VDD cells of u_bank2: .* FAIL$$' $(FLAT_IR)/bad_low/verdict.txt
	grep -E "^VDD top's part at u_bank2: .* FAIL$$" $(FLAT_IR)/bad_low/verdict.txt
	cp $(FLAT_IR)/VDD.voltage.csv $(FLAT_IR)/bad_short/
	awk 'NR % 2' $(FLAT_IR)/VSS.voltage.csv > $(FLAT_IR)/bad_short/VSS.voltage.csv
	if $(flat_ir_judge) --dir $(FLAT_IR)/bad_short > $(FLAT_IR)/bad_short/verdict.txt; then \
		echo "flat drop check passed half a voltage file"; exit 1; fi
	grep -E '^MISS VSS: ' $(FLAT_IR)/bad_short/verdict.txt
	touch $@

flat-ir: $(FLAT_IR)/selftest
	cat $(FLAT_IR)/verdict.txt
	grep -q '^flat_ir: PASS$$' $(FLAT_IR)/verdict.txt

.PHONY: flat-ir

# The drop case of a hardened block: the same current drawn by one block or
# by ten slices of it, under OpenROAD, which the sign-off command's drop
# analysis runs, and under laypnr, which the flat drop check runs
IR_CASE = build/ir_case

ir-case: runs/ir_case/case.py runs/ir_case/case.tcl
	mkdir -p $(IR_CASE)
	python3 runs/ir_case/case.py $(IR_CASE)
	for tool in "openroad -no_init -no_splash" laypnr; do for case in whole slices; do \
		CASE=$$case CASE_DIR=$(CURDIR)/$(IR_CASE) PLATFORM_DIR=$(PNR_PLATFORM) $$tool -exit runs/ir_case/case.tcl \
			> $(IR_CASE)/$$case.$${tool%% *}.log 2>&1 || exit 1; \
		echo "$${tool%% *} $$case: $$(grep -a 'Worstcase IR drop' $(IR_CASE)/$$case.$${tool%% *}.log)"; done; done

.PHONY: ir-case

top-checks: $(TOP)/checks/own_selftest flat-timing cell-shares scan-shift

top-lupine_iob: $(TOP)/assembled.gds top-checks

.PHONY: flat-timing cell-shares scan-shift top-checks top-lupine_iob

# Final slack of the top at both corners that its final stage times, ahead of the merge
$(eval $(call final_slack_rules,lupine_iob,SS FF))
$(TOP)/assembled.gds: | $(TOP)/checks/final_slack_selftest
