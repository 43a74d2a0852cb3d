# Top clock tree, routing, final views and GDS with laypnr, and the project's own flat measurements, included by the Makefile

TOP = build/lupine_iob
top_flow = tools/repair_options.tcl $(sort $(wildcard flow/lupine_iob/*.tcl)) flow/common/reports.tcl flow/common/pins.tcl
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

# Fillers, final views and parasitics, timing on extracted wires
$(TOP)/final.sha: FORCE $(TOP)/eco.odb $(TOP)/tune_swaps.txt
	$(call stamp,$(TOP)/eco.odb $(TOP)/tune_swaps.txt $(top_flow) flow/lupine_iob/final.tcl $(top_partition_views),$(PNR_THREADS))

$(TOP)/final.odb: $(TOP)/final.sha
	$(call pnr_run,lupine_iob,flow/lupine_iob/final.tcl,START_DB=$(TOP)/eco.odb TUNE_SWAPS=$(TOP)/tune_swaps.txt,final)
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

top-checks: $(TOP)/checks/own_selftest flat-timing cell-shares scan-shift

top-lupine_iob: $(TOP)/assembled.gds top-checks

.PHONY: flat-timing cell-shares scan-shift top-checks top-lupine_iob

# Final slack of the top at both corners that its final stage times, ahead of the merge
$(eval $(call final_slack_rules,lupine_iob,SS FF))
$(TOP)/assembled.gds: | $(TOP)/checks/final_slack_selftest
