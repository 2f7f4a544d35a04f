SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

DESIGN_JSON ?= design.json
REGION_ENTRIES ?= 48
BUILD ?= build/flow
B0_BUILD ?= $(BUILD)_b0
SDC_DIR ?= flow
NUM_THREADS := 4
# Detailed route runs alone, so it takes most of the machine.
ROUTE_THREADS := 14
# Placement, the clock tree, hold repair and the global-route stage also run alone in the flow, and their
# databases are the same at 14 threads as at 4 (DEF and global-route guides compared, runs/threads-a.rst).
STAGE_THREADS := 14
# Bound or leave out detailed route for trials on a database that is not clean; empty in the flow.
ROUTE_END_ITER ?=
SKIP_DETAILED_ROUTE ?=

export FLOW_HOME ?= /opt/orfs/flow
export BUILD SDC_DIR NUM_THREADS DESIGN_JSON REGION_ENTRIES ROUTE_END_ITER SKIP_DETAILED_ROUTE
export TMPDIR := /tmp

OPENROAD := openroad -no_init -no_splash -exit
# Wall time and peak resident memory of each step, appended to its build folder's logs/stage_times.txt.
timed = /usr/bin/time -a -o $(1)/logs/stage_times.txt -f '$(2) %e s %M kB'
RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
SDC_FILES := $(wildcard flow/*.sdc)

.PHONY: all synth floorplan pdn scan place report_place check_floorplan early cts stitch hold grt route postroute close report_final gds signoff views clean_flow FORCE
all: report_place check_floorplan

# ==== PHYSICAL FLOW ====

# A stage reruns when the content of its inputs changes. Its stamp holds their hash and is rewritten only
# when that hash moves, so the stage's own target follows the stamp's date.
# The new hash goes to a file named for the shell's process, so that two makes that check the same stamp at
# once (as in rebuild-c) do not remove each other's file.
define stamp
	@mkdir -p $(BUILD)/reports $(BUILD)/logs; new=$@.new.$$$$; \
	{ sha256sum $(1); echo '$(2)'; } | sha256sum | cut -d' ' -f1 > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

$(BUILD)/synth.inputs: FORCE
	$(call stamp,flow/synth.tcl flow/platform.tcl $(DESIGN_JSON) $(RTL_FILES),REGION_ENTRIES=$(REGION_ENTRIES))
$(BUILD)/synth.v: $(BUILD)/synth.inputs
	$(call timed,$(BUILD),synth) yosys -c flow/synth.tcl -l $(BUILD)/logs/synth.log > /dev/null
	@grep -A3 '^cells:' $(BUILD)/reports/synth_cells.txt
synth: $(BUILD)/synth.v

$(BUILD)/floorplan.inputs: $(BUILD)/synth.v FORCE
	$(call stamp,$< flow/floorplan.tcl flow/common.tcl flow/platform.tcl flow/settings.tcl $(SDC_FILES))
$(BUILD)/floorplan.odb: $(BUILD)/floorplan.inputs
	$(call timed,$(BUILD),floorplan) $(OPENROAD) flow/floorplan.tcl -log $(BUILD)/logs/floorplan.log
floorplan: $(BUILD)/floorplan.odb

$(BUILD)/pdn.inputs: $(BUILD)/floorplan.odb FORCE
	$(call stamp,$< flow/pdn.tcl flow/common.tcl flow/settings.tcl flow/platform.tcl)
$(BUILD)/pdn.odb: $(BUILD)/pdn.inputs
	$(call timed,$(BUILD),pdn) $(OPENROAD) flow/pdn.tcl -log $(BUILD)/logs/pdn.log
pdn: $(BUILD)/pdn.odb

$(BUILD)/scan.inputs: $(BUILD)/pdn.odb FORCE
	$(call stamp,$< flow/scan.tcl flow/common.tcl flow/settings.tcl flow/platform.tcl)
$(BUILD)/scan.odb: $(BUILD)/scan.inputs
	$(call timed,$(BUILD),scan) $(OPENROAD) flow/scan.tcl -log $(BUILD)/logs/scan.log
scan: $(BUILD)/scan.odb

$(BUILD)/place.inputs: $(BUILD)/scan.odb FORCE
	$(call stamp,$< flow/place.tcl flow/common.tcl flow/settings.tcl flow/platform.tcl $(SDC_FILES))
$(BUILD)/place.odb: $(BUILD)/place.inputs
	NUM_THREADS=$(STAGE_THREADS) $(call timed,$(BUILD),place) $(OPENROAD) flow/place.tcl -log $(BUILD)/logs/place.log
place: $(BUILD)/place.odb

$(BUILD)/report_place.inputs: $(BUILD)/place.odb FORCE
	$(call stamp,$< flow/report_place.tcl flow/common.tcl flow/settings.tcl flow/platform.tcl flow/picture.tcl flow/picture.py $(SDC_FILES))
$(BUILD)/reports/place_timing.rpt: $(BUILD)/report_place.inputs
	$(call timed,$(BUILD),report_place) $(OPENROAD) flow/report_place.tcl -log $(BUILD)/logs/report_place.log
	$(OPENROAD) flow/picture.tcl -log $(BUILD)/logs/picture.log > /dev/null
	$${PYTHON_EXE:-python3} flow/picture.py
report_place: $(BUILD)/reports/place_timing.rpt

$(BUILD)/cts.inputs: $(BUILD)/place.odb FORCE
	$(call stamp,$< flow/cts.tcl flow/common.tcl flow/settings.tcl flow/platform.tcl $(SDC_FILES))
$(BUILD)/cts.odb: $(BUILD)/cts.inputs
	NUM_THREADS=$(STAGE_THREADS) $(call timed,$(BUILD),cts) $(OPENROAD) flow/cts.tcl -log $(BUILD)/logs/cts.log
cts: $(BUILD)/cts.odb

$(BUILD)/stitch.inputs: $(BUILD)/cts.odb FORCE
	$(call stamp,$< flow/scan_stitch.tcl)
$(BUILD)/stitch.odb: $(BUILD)/stitch.inputs
	$(call timed,$(BUILD),stitch) $(OPENROAD) flow/scan_stitch.tcl -log $(BUILD)/logs/stitch.log
stitch: $(BUILD)/stitch.odb

$(BUILD)/hold.inputs: $(BUILD)/stitch.odb FORCE
	$(call stamp,$< flow/hold.tcl flow/shift_hold.tcl flow/common.tcl flow/settings.tcl flow/platform.tcl $(SDC_FILES))
$(BUILD)/hold.odb: $(BUILD)/hold.inputs
	NUM_THREADS=$(STAGE_THREADS) $(call timed,$(BUILD),hold) $(OPENROAD) flow/hold.tcl -log $(BUILD)/logs/hold.log
	NUM_THREADS=$(STAGE_THREADS) $(call timed,$(BUILD),shift_hold) $(OPENROAD) flow/shift_hold.tcl -log $(BUILD)/logs/shift_hold.log
hold: $(BUILD)/hold.odb

$(BUILD)/grt.inputs: $(BUILD)/hold.odb FORCE
	$(call stamp,$< flow/grt.tcl flow/common.tcl flow/settings.tcl flow/platform.tcl $(SDC_FILES))
$(BUILD)/grt.odb: $(BUILD)/grt.inputs
	NUM_THREADS=$(STAGE_THREADS) $(call timed,$(BUILD),grt) $(OPENROAD) flow/grt.tcl -log $(BUILD)/logs/grt.log
grt: $(BUILD)/grt.odb

# Detailed routing starts only on a global route without a crowded band.
$(BUILD)/route.inputs: $(BUILD)/grt.odb FORCE
	$(call stamp,$< flow/route.tcl flow/common.tcl flow/settings.tcl flow/platform.tcl scripts/congestion_bands.tcl)
$(BUILD)/route.odb: $(BUILD)/route.inputs
	CHECK_DB=$(BUILD)/grt.odb $(call timed,$(BUILD),congestion_bands) $(OPENROAD) scripts/congestion_bands.tcl -log $(BUILD)/logs/congestion_bands.log
	NUM_THREADS=$(ROUTE_THREADS) $(call timed,$(BUILD),route) $(OPENROAD) flow/route.tcl -log $(BUILD)/logs/route.log
route: $(BUILD)/route.odb

# Repair on the extracted parasitics of the routed database and a route from the guides; no fill yet.
# A route cut short by DRT-1231 ends the stage's process with status 3, after writing STAGE_retry.odb (PIN
# ACCESS STOPS in flow/reroute.tcl); flow/route_retry.tcl then routes it in a process of its own, at most four
# times. Arguments: the build folder, the stage, and the environment of its process.
define route_retries
	rc=0; $(3) NUM_THREADS=$(ROUTE_THREADS) $(call timed,$(1),$(2)) $(OPENROAD) flow/$(2).tcl -log $(1)/logs/$(2).log || rc=$$?; \
	round=0; while [ $$rc = 3 ] && [ $$round -lt 4 ]; do round=$$((round + 1)); rc=0; \
	    $(3) RETRY_STAGE=$(2) NUM_THREADS=$(ROUTE_THREADS) $(call timed,$(1),$(2)_retry) \
	    $(OPENROAD) flow/route_retry.tcl -log $(1)/logs/$(2)_retry$$round.log || rc=$$?; done; \
	if [ $$rc = 3 ]; then echo "$(2): still cut short by DRT-1231 after $$round routes in processes of their own"; fi; \
	exit $$rc
endef

$(BUILD)/postroute.inputs: $(BUILD)/route.odb FORCE
	$(call stamp,$< $(BUILD)/route.spef flow/postroute.tcl flow/reroute.tcl flow/route_retry.tcl flow/common.tcl flow/settings.tcl flow/platform.tcl $(SDC_FILES),ROUTE_END_ITER=$(ROUTE_END_ITER) SKIP_DETAILED_ROUTE=$(SKIP_DETAILED_ROUTE))
$(BUILD)/postroute.odb: $(BUILD)/postroute.inputs
	$(call route_retries,$(BUILD),postroute,)
postroute: $(BUILD)/postroute.odb

# Threshold swaps on the routed database's own extraction for the last misses, then fill and the final views.
$(BUILD)/close.inputs: $(BUILD)/postroute.odb FORCE
	$(call stamp,$< flow/close.tcl flow/extract.tcl flow/vt_swap.tcl flow/reroute.tcl flow/common.tcl flow/settings.tcl flow/platform.tcl $(SDC_FILES))
$(BUILD)/final.odb: $(BUILD)/close.inputs
	CLOSE_DB=postroute $(call timed,$(BUILD),extract_postroute) $(OPENROAD) flow/extract.tcl -log $(BUILD)/logs/extract_postroute.log
	CLOSE_DB=postroute CLOSE_CLOCK_SWAPS=1 $(call timed,$(BUILD),close) $(OPENROAD) flow/close.tcl -log $(BUILD)/logs/close.log
close: $(BUILD)/final.odb

$(BUILD)/report_final.inputs: $(BUILD)/final.odb FORCE
	$(call stamp,$< flow/report_final.tcl flow/common.tcl flow/settings.tcl flow/platform.tcl $(SDC_FILES))
$(BUILD)/reports/final_summary.txt: $(BUILD)/report_final.inputs
	$(call timed,$(BUILD),report_final) $(OPENROAD) flow/report_final.tcl -log $(BUILD)/logs/report_final.log
report_final: $(BUILD)/reports/final_summary.txt

$(BUILD)/gds.inputs: $(BUILD)/final.odb FORCE
	$(call stamp,$< flow/gds.tcl flow/gds.py flow/layout_picture.py flow/platform.tcl)
$(BUILD)/final.gds: $(BUILD)/gds.inputs
	$(call timed,$(BUILD),gds) tclsh flow/gds.tcl 2>&1 | tee $(BUILD)/logs/gds.log
	$${PYTHON_EXE:-python3} flow/layout_picture.py
gds: $(BUILD)/final.gds

# Whole sign-off runs on the A0 and B0 databases and GDS that this checkout builds, each with its own checks.
# Once B0's ECO has routed, two branches go side by side: A0's sign-off run (about 9 GB) and then A0's own
# scripts; B0's close and GDS (under 4 GB) and then B0's sign-off run (about 12 GB) beside B0's report (about
# 3 GB), which the run does not read. Only branch B runs make on the flow's targets: in rebuild-c a make of A0's
# GDS in branch A checked the same stamps at the same time as branch B's and broke it, so A0's GDS is built
# before the branches. B0's own scripts read both runs' extractions, so they come last. Nothing here runs
# beside the ECO's route (37 GB). Every run and check goes ahead, and the target fails at the end if any of
# them failed.
signoff: $(BUILD)/final.gds $(BUILD)/reports/final_summary.txt $(B0_BUILD)/eco_b0.odb
	failed=""; rm -f $(B0_BUILD)/logs/report_make.log build/signoff/veery_pf/report.json build/signoff/veery_pf_b0/report.json; \
	{ { $(call timed,$(BUILD),signoff) signoff run signoff/veery_pf.toml -D flow=$(notdir $(BUILD)) \
	    --out build/signoff/veery_pf > $(BUILD)/logs/signoff.log 2>&1 || true; }; \
	  $(call timed,$(BUILD),own_checks) $(MAKE) --no-print-directory own_checks > $(BUILD)/logs/own_checks.log 2>&1; } & a0=$$!; \
	{ $(MAKE) --no-print-directory eco_b0_gds > $(B0_BUILD)/logs/tail.log 2>&1 || exit 1; \
	  { $(MAKE) --no-print-directory $(B0_BUILD)/reports/final_summary.txt > $(B0_BUILD)/logs/report_make.log 2>&1; } & report=$$!; \
	  { $(call timed,$(B0_BUILD),signoff) signoff run signoff/veery_pf_b0.toml -D flow=$(notdir $(BUILD)) -D b0=$(notdir $(B0_BUILD)) \
	    --out build/signoff/veery_pf_b0 > $(B0_BUILD)/logs/signoff.log 2>&1 || true; }; \
	  wait $$report; } & b0=$$!; \
	wait $$a0 || failed="$$failed own_checks"; \
	wait $$b0 || failed="$$failed b0_close_or_report"; \
	cat $(B0_BUILD)/logs/tail.log; \
	[ ! -f $(B0_BUILD)/logs/report_make.log ] || cat $(B0_BUILD)/logs/report_make.log; \
	tail -n 3 $(BUILD)/logs/signoff.log $(B0_BUILD)/logs/signoff.log; \
	cat $(BUILD)/logs/own_checks.log; \
	$(call timed,$(B0_BUILD),own_checks) $(MAKE) --no-print-directory own_checks_b0 || failed="$$failed own_checks_b0"; \
	for level in veery_pf veery_pf_b0; do \
	    python3 -c 'import json, sys; v = json.load(open(sys.argv[1]))["verdict"]; print(sys.argv[2], "signoff verdict:", v); sys.exit(v != "PASS")' \
	        build/signoff/$$level/report.json $$level || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL:$$failed"; exit 1; fi

# The kit's technology LEF, for the default wire widths that scripts/clock_neighbours.py reads.
TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

# The project's own checks on the built database, after a whole sign-off run has extracted the parasitics.
# Every check runs, and the target fails at the end if any of them failed.
# A job that reads a sign-off run's extraction fails at once when the run wrote none.
need_spef = $(if $(1),,echo "no extracted SPEF under build/signoff/$(2)/parasitics"; exit 1;)
SIGNOFF_SPEF = $(firstword $(wildcard build/signoff/veery_pf/parasitics/*.spef))
.PHONY: own_checks
own_checks:
	@printf '%s\n' \
	    'xstate_rtl python3 scripts/xstate_sim.py --out build/checks/xstate_rtl' \
	    'xstate_netlist python3 scripts/xstate_sim.py $(BUILD)/final.v --out build/checks/xstate_a0' \
	    'scan_shift python3 scripts/scan_shift_sim.py $(BUILD)/final.v --chains $(BUILD)/scan_chains.json --out build/checks/scan_shift_a0' \
	    'vt_share python3 scripts/vt_share.py $(BUILD)/final.odb' \
	    'hold_buffer_share python3 scripts/hold_buffer_share.py $(BUILD)/final.def' \
	    'clock_neighbours python3 scripts/clock_neighbours.py $(BUILD)/final.def --lef $(TECH_LEF)' \
	    'clock_slew $(call need_spef,$(SIGNOFF_SPEF),veery_pf) CHECK_DB=$(BUILD)/final.odb CHECK_SPEF=$(SIGNOFF_SPEF) $(OPENROAD) scripts/clock_slew.tcl' \
	    'clock_figures $(call need_spef,$(SIGNOFF_SPEF),veery_pf) CHECK_DB=$(BUILD)/final.odb CHECK_SPEF=$(SIGNOFF_SPEF) $(OPENROAD) scripts/clock_figures.tcl' \
	    | scripts/run_jobs.sh $(BUILD)/logs/own own_checks

# ==== B0 ECO ====
# The ECO runs on A0's routed database and its extracted parasitics, with A0's SDC files patched for B0's
# rules, and writes B0's database, DEF, netlist and GDS into a folder of its own.
B0_SDC = $(B0_BUILD)/sdc
.PHONY: eco_b0 eco_b0_gds own_checks_b0

$(B0_SDC)/veery_pf_func.sdc: eco/b0_sdc.patch $(SDC_FILES)
	rm -rf $(B0_SDC)
	mkdir -p $(B0_SDC)
	cp $(SDC_FILES) $(B0_SDC)/
	patch -p2 -d $(B0_SDC) --no-backup-if-mismatch --quiet < eco/b0_sdc.patch

# A0's SPEF follows from its final database and flow/report_final.tcl, and carries the date of its writing, so
# the stamp hashes those two and not the SPEF: a rerun of A0's report alone does not route B0 again.
$(B0_BUILD)/eco_b0.inputs: $(BUILD)/final.odb $(BUILD)/reports/final_summary.txt $(B0_SDC)/veery_pf_func.sdc FORCE
	@mkdir -p $(B0_BUILD)/reports $(B0_BUILD)/logs
	$(call stamp,$< flow/report_final.tcl flow/eco_b0.tcl flow/reroute.tcl flow/route_retry.tcl flow/common.tcl flow/settings.tcl flow/platform.tcl $(B0_SDC)/*.sdc,ROUTE_END_ITER=$(ROUTE_END_ITER) SKIP_DETAILED_ROUTE=$(SKIP_DETAILED_ROUTE))
$(B0_BUILD)/eco_b0.odb: $(B0_BUILD)/eco_b0.inputs
	$(call route_retries,$(B0_BUILD),eco_b0,BUILD=$(B0_BUILD) A0_BUILD=$(BUILD) SDC_DIR=$(B0_SDC))

# B0's last misses are closed as A0's are, with its clock tree and registers kept.
$(B0_BUILD)/close.inputs: $(B0_BUILD)/eco_b0.odb FORCE
	$(call stamp,$< flow/close.tcl flow/extract.tcl flow/vt_swap.tcl flow/b0_touched.py flow/reroute.tcl flow/common.tcl flow/settings.tcl flow/platform.tcl $(B0_SDC)/*.sdc)
$(B0_BUILD)/final.odb: $(B0_BUILD)/close.inputs
	BUILD=$(B0_BUILD) CLOSE_DB=eco_b0 $(call timed,$(B0_BUILD),extract_eco_b0) $(OPENROAD) flow/extract.tcl -log $(B0_BUILD)/logs/extract_eco_b0.log
	BUILD=$(B0_BUILD) SDC_DIR=$(B0_SDC) CLOSE_DB=eco_b0 CLOSE_CLOCK_SWAPS=0 \
	    $(call timed,$(B0_BUILD),close) $(OPENROAD) flow/close.tcl -log $(B0_BUILD)/logs/close.log
	python3 flow/b0_touched.py $(B0_BUILD)/reports
eco_b0: $(B0_BUILD)/final.odb

$(B0_BUILD)/reports/final_summary.txt: $(B0_BUILD)/final.odb
	BUILD=$(B0_BUILD) SDC_DIR=$(B0_SDC) $(call timed,$(B0_BUILD),report_final) $(OPENROAD) flow/report_final.tcl -log $(B0_BUILD)/logs/report_final.log

$(B0_BUILD)/final.gds: $(B0_BUILD)/final.odb flow/gds.tcl flow/gds.py flow/layout_picture.py flow/platform.tcl
	BUILD=$(B0_BUILD) $(call timed,$(B0_BUILD),gds) tclsh flow/gds.tcl 2>&1 | tee $(B0_BUILD)/logs/gds.log
	BUILD=$(B0_BUILD) $${PYTHON_EXE:-python3} flow/layout_picture.py
eco_b0_gds: $(B0_BUILD)/final.gds

# The project's own checks on B0, after its whole sign-off run has extracted the parasitics. The scan chains
# are A0's, since the ECO adds no flop.
B0_SIGNOFF_SPEF = $(firstword $(wildcard build/signoff/veery_pf_b0/parasitics/*.spef))
own_checks_b0:
	@printf '%s\n' \
	    'eco_touched python3 scripts/eco_touched.py $(BUILD)/final.def $(B0_BUILD)/final.def --report $(B0_BUILD)/reports/touched.txt' \
	    'hold_buffer_share python3 scripts/hold_buffer_share.py $(B0_BUILD)/final.def --a0 $(BUILD)/final.def' \
	    'xstate_netlist python3 scripts/xstate_sim.py $(B0_BUILD)/final.v --out build/checks/xstate_b0' \
	    'scan_shift python3 scripts/scan_shift_sim.py $(B0_BUILD)/final.v --chains $(BUILD)/scan_chains.json --out build/checks/scan_shift_b0' \
	    'vt_share python3 scripts/vt_share.py $(B0_BUILD)/final.odb' \
	    'clock_neighbours python3 scripts/clock_neighbours.py $(B0_BUILD)/final.def --lef $(TECH_LEF)' \
	    'compare_wires { CHECK_DB=$(BUILD)/final.odb CHECK_SPEF=build/signoff/veery_pf/parasitics/SS.spef OUT=$(B0_BUILD)/reports/clock_latency_a0.txt $(OPENROAD) scripts/clock_latency_diff.tcl || { echo "clock_latency_a0 failed"; exit 1; }; } & { CHECK_DB=$(B0_BUILD)/final.odb CHECK_SPEF=build/signoff/veery_pf_b0/parasitics/SS.spef OUT=$(B0_BUILD)/reports/clock_latency_b0.txt $(OPENROAD) scripts/clock_latency_diff.tcl || { echo "clock_latency_b0 failed"; exit 1; }; } & wait -n || exit 1; wait -n || exit 1; python3 scripts/compare_wires.py $(BUILD)/final.def $(B0_BUILD)/final.def --report $(B0_BUILD)/reports/compare_wires.txt --latency $(B0_BUILD)/reports/clock_latency_a0.txt $(B0_BUILD)/reports/clock_latency_b0.txt' \
	    'clock_slew $(call need_spef,$(B0_SIGNOFF_SPEF),veery_pf_b0) CHECK_DB=$(B0_BUILD)/final.odb CHECK_SPEF=$(B0_SIGNOFF_SPEF) $(OPENROAD) scripts/clock_slew.tcl' \
	    'clock_figures $(call need_spef,$(B0_SIGNOFF_SPEF),veery_pf_b0) CHECK_DB=$(B0_BUILD)/final.odb CHECK_SPEF=$(B0_SIGNOFF_SPEF) $(OPENROAD) scripts/clock_figures.tcl' \
	    | scripts/run_jobs.sh $(B0_BUILD)/logs/own own_checks_b0

# ==== HAND-OFF VIEWS ====
# For A0 and B0: GDS, abstract LEF, a Liberty timing model at each corner (each written in a session of its
# own and read back against the ports), the netlist, SPEF for each corner and the SDC of each mode. The kit has
# one RC set, so the three SPEF files are the one extraction of report_final.
.PHONY: views views_a0 views_b0
views: views_a0 views_b0

# $(1) build folder, $(2) SDC folder
define build_views
	@set -e; rm -rf $(1)/views; mkdir -p $(1)/views/sdc; \
	for view in lef SS TT FF; do \
	    BUILD=$(1) SDC_DIR=$(2) VIEW=$$view $(OPENROAD) flow/views.tcl -log $(1)/logs/views_$$view.log > /dev/null; \
	done; \
	for corner in SS TT FF; do \
	    VIEW_LIB=$(1)/views/veery_pf_$$corner.lib VIEW_PORTS=$(1)/views/ports.txt \
	        sta -no_init -no_splash -exit scripts/check_view_lib.tcl | grep check_view_lib; \
	    ln -f $(1)/final.spef $(1)/views/veery_pf_$$corner.spef; \
	done; \
	cp $(1)/final.gds $(1)/views/veery_pf.gds; \
	cp $(1)/final.v $(1)/views/veery_pf.v; \
	cp $(2)/veery_pf_*.sdc $(1)/views/sdc/; \
	echo "views: $(1)/views"; ls $(1)/views
endef

views_a0: $(BUILD)/final.gds $(BUILD)/reports/final_summary.txt
	$(call build_views,$(BUILD),flow)

views_b0: $(B0_BUILD)/final.gds $(B0_BUILD)/reports/final_summary.txt
	$(call build_views,$(B0_BUILD),$(B0_SDC))

check_floorplan: $(BUILD)/place.odb
	$(OPENROAD) scripts/check_floorplan.tcl -log $(BUILD)/logs/check_floorplan.log

early: $(BUILD)/place.odb
	signoff run signoff/veery_pf.toml --early $(BUILD)/place.odb --out $(BUILD)/early

clean_flow:
	rm -rf $(BUILD)/*.odb $(BUILD)/*.v $(BUILD)/*.def $(BUILD)/*.gds $(BUILD)/*.spef $(BUILD)/*.inputs \
		$(BUILD)/scan_chains.json $(BUILD)/reports $(BUILD)/logs

# ==== MODEL, TEST AND BENCH ====
include model/model.mk

SIGNOFF_OUT ?= build/signoff
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

# The committed cases must be exactly what their generator gives.
.PHONY: model-check
model-check:
	mkdir -p build/model/cases
	PYTHONDONTWRITEBYTECODE=1 python3 model/gen_cases.py build/model/cases --summary build/model/cases_check.txt
	diff -r -x README.rst tests/cases build/model/cases
	cd model && PYTHONDONTWRITEBYTECODE=1 python3 -m unittest

.PHONY: docs
docs:
	python3 scripts/check_docs.py

.PHONY: function ci run-jobs-check route-passes-check
# The runner of the own scripts must fail a list with a failing job, and name that job.
run-jobs-check:
	mkdir -p build
	if printf '%s\n' 'good true' 'bad false' | scripts/run_jobs.sh build/run_jobs_check run_jobs_check > build/run_jobs_check.log 2>&1; then \
	    echo "run-jobs-check: a list with a failing job passed"; exit 1; fi
	grep -qx 'run_jobs_check: FAIL: bad' build/run_jobs_check.log
	printf '%s\n' 'good true' | scripts/run_jobs.sh build/run_jobs_check run_jobs_check
# The incremental route's pass schedule against a stand-in router (DRT-1231 cuts, counts, the stall rule).
route-passes-check:
	tclsh scripts/route_passes_check.tcl
function:
	signoff run signoff/veery_pf.toml --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/function

# The landing test: specification checks, the bench and its mutants, the flow through placement with its own
# failure checks, early sign-off on the placed database and the floorplan check. The function checks and the
# flow share nothing, so `make -j3 ci` runs them side by side.
# In CI the flow shares the machine with the function checks.
ci: STAGE_THREADS = 8
ci: model-check docs function place check_floorplan early run-jobs-check route-passes-check
