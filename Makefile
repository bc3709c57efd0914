# Gloxinia-DSRC build

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
export QT_QPA_PLATFORM := offscreen
PYTHON_EXE ?= python3

OUT := build/flow
FROZEN_RTL := $(sort $(wildcard rtl/*.v))
RTL := $(FROZEN_RTL)
SDC := constraints/dsrc_func.sdc
SDC_SHIFT := constraints/dsrc_shift.sdc
SYNTH_SDC ?= $(SDC)
GRADE_SETTINGS ?=
SYNTH_GATING ?=
export SYNTH_GATING
SETUP := flow/setup.tcl flow/settings.tcl $(GRADE_SETTINGS)
ifneq ($(GRADE_SETTINGS),)
export FLOW_GRADE_SETTINGS := $(GRADE_SETTINGS)
endif
FLOORPLAN_SCRIPT := flow/floorplan.tcl
FLOORPLAN := $(FLOORPLAN_SCRIPT) flow/macros.tcl flow/regions.tcl flow/pins.tcl flow/scan_swap.tcl flow/pdn.tcl
PLACE_SCRIPT := flow/place.tcl
PLACE := $(PLACE_SCRIPT) flow/scan_stitch.tcl flow/report.tcl flow/checks.tcl flow/shift_report.tcl
CTS_SCRIPT := flow/cts.tcl
CTS := $(CTS_SCRIPT) flow/scene_report.tcl
GROUTE := flow/groute.tcl flow/scene_report.tcl
ROUTE_SCRIPT := flow/route.tcl
ROUTE := $(ROUTE_SCRIPT) flow/scene_report.tcl
SCENES := FLOW_SCENES=1 FLOW_SDC=$(SDC) FLOW_SDC_SHIFT=$(SDC_SHIFT) FLOW_OUT=$(OUT)
VIEWER := openroad -no_init -exit

.PHONY: test-spare-report-lp power-parts-compact power-parts-lp hold-margin-compact bench-lp equiv-lp-place equiv-lp early-lp scan-shift-lp clock-report-lp check-tm2-lp xcheck-lp spare-report-lp rtl-lp design-lp
.PHONY: compare-compact-lp test-compare-compact-lp check-floorplan-compact-lp test-check-floorplan-compact-lp
.PHONY: test-check-floorplan-inverter row-crossings-compact spare-report-compact test-spare-report-compact place-compact equiv-compact-place equiv-compact early-compact check-floorplan-compact test-check-floorplan-compact \
    scan-shift-compact clock-report-compact check-tm2-compact
.PHONY: design-160 place-160 equiv-160 early-160 compare-160 test-compare-160 scan-shift-160 clock-report-160 \
    check-floorplan-160 check-tm2-160
.PHONY: xcheck-revd1 bench-revd1 test-bench-revd1 model-revd1 revd1-rtl revd1-bench revd1-synth spare-report-revd test-spare-report revd revd1 equiv-revd equiv-revd1 scan-shift-revd scan-shift-revd1 \
    clock-report-revd clock-report-revd1 check-floorplan-revd check-floorplan-revd1 check-tm2-revd check-tm2-revd1 \
    compare-revd compare-revd1 mask-diff-revd1 mask-diff-cases revd1-rtl revd1-bench revd1-synth
.PHONY: revc-rtl revc-synth revc revc-bench bench-revc model-revc test-bench-revc equiv-revc test-equiv-revc scan-shift-revc clock-report-revc check-tm2-revc \
    xcheck-revc test-xcheck-revc
.PHONY: all synth floorplan place cts groute route gds path-classes doc-pictures antenna-strict test-antenna-strict revb equiv-revb test-equiv-revb feeds signoff own-checks model picture equiv early check-floorplan test-check-floorplan bench ci versions clean FORCE

all: place picture

versions:
	@$(tool_versions)

# Synthesis
$(OUT)/synth.stamp: FORCE
	@scripts/stamp.sh $@ $(RTL) $(SYNTH_SDC) tools/synth.tcl $(SYNTH_GATING)

$(OUT)/synth/dsrc.v: $(OUT)/synth.stamp
	@echo "synth: $(words $(RTL)) sources"
	rm -rf $(OUT)/synth
	mkdir -p $(OUT)/synth
	$(call synthesize,$(OUT)/synth,$(SYNTH_SDC),$(RTL)) > $(OUT)/synth/synth.log 2>&1 || { tail -20 $(OUT)/synth/synth.log; exit 1; }
	@$(call synth_summary,$(OUT)/synth/synth.log)
	@$(call unit_counts,$(OUT)/synth/cells_by_unit.txt) | grep -v -E "^(sram_|clock_gate|sync_2ff|reset_sync)" \
	    | tee $(OUT)/synth/units.txt

synth: $(OUT)/synth/dsrc.v

# Floorplan, scan flops and power grid
$(OUT)/floorplan.stamp: $(OUT)/synth/dsrc.v FORCE
	@scripts/stamp.sh $@ $(OUT)/synth/dsrc.v $(SETUP) $(FLOORPLAN)

$(OUT)/floorplan.odb: $(OUT)/floorplan.stamp
	@echo "floorplan: outline, memories, pins, scan flops and grid"
	FLOW_NETLIST=$(OUT)/synth/dsrc.v FLOW_OUT=$(OUT) \
	    $(call layout,$(FLOORPLAN_SCRIPT)) > $(OUT)/floorplan.log 2>&1 || { tail -30 $(OUT)/floorplan.log; exit 1; }
	@$(call check_log,$(OUT)/floorplan.log)
	@grep -E "^(Die|Cells|FIR|Resampler|East|Ring|Swapped)" $(OUT)/floorplan.log

floorplan: $(OUT)/floorplan.odb

# Global placement, scan stitching and placed timing
$(OUT)/place.stamp: $(OUT)/floorplan.odb FORCE
	@scripts/stamp.sh $@ $(OUT)/floorplan.def $(SDC) $(SDC_SHIFT) $(SETUP) $(PLACE) $(LAYOUT_HOOK_FILES)

$(OUT)/place.odb: $(OUT)/place.stamp
	@echo "place: timing-driven global placement, chains, repair, legalization"
	FLOW_INPUT_DB=$(OUT)/floorplan.odb FLOW_SDC=$(SDC) FLOW_OUT=$(OUT) \
	    $(call layout,$(PLACE_SCRIPT)) > $(OUT)/place.log 2>&1 || { tail -30 $(OUT)/place.log; exit 1; }
	@$(call check_log,$(OUT)/place.log)
	@grep -E "^Chain|^Spares|^Stage checks|Percentage drop" $(OUT)/place.log
	@cat $(OUT)/place.timing.rpt $(OUT)/place.units.rpt $(OUT)/place.regions.rpt
	@echo "place: timing in the shift mode"
	FLOW_INPUT_DB=$(OUT)/place.odb FLOW_SDC=$(SDC_SHIFT) FLOW_OUT=$(OUT) \
	    $(call layout,flow/shift_report.tcl) > $(OUT)/place_shift.log 2>&1 || { tail -30 $(OUT)/place_shift.log; exit 1; }
	@$(call check_log,$(OUT)/place_shift.log)
	@cat $(OUT)/place_shift.timing.rpt

place: $(OUT)/place.odb

# Clock trees and repair in both modes at both corners
$(OUT)/cts.stamp: $(OUT)/place.odb FORCE
	@scripts/stamp.sh $@ $(OUT)/place.def $(SDC) $(SDC_SHIFT) $(SETUP) $(CTS) $(LAYOUT_HOOK_FILES)

$(OUT)/cts.odb: $(OUT)/cts.stamp
	@echo "cts: clock trees, setup and hold repair"
	$(SCENES) FLOW_INPUT_DB=$(OUT)/place.odb $(call layout,$(CTS_SCRIPT)) > $(OUT)/cts.log 2>&1 || { tail -30 $(OUT)/cts.log; exit 1; }
	@$(call check_log,$(OUT)/cts.log)
	@grep -E "^(Gated|Memory clock steps)|$(TREE_LOG_CODES)" $(OUT)/cts.log
	@cat $(OUT)/cts.scenes.rpt

cts: $(OUT)/cts.odb

# Global routing, repair, antenna diodes and fill
$(OUT)/groute.stamp: $(OUT)/cts.odb FORCE
	@scripts/stamp.sh $@ $(OUT)/cts.def $(SDC) $(SDC_SHIFT) $(SETUP) $(GROUTE) $(LAYOUT_HOOK_FILES)

$(OUT)/groute.odb: $(OUT)/groute.stamp
	@echo "groute: global routes, repair, antennas and fill"
	$(SCENES) FLOW_INPUT_DB=$(OUT)/cts.odb $(call layout,flow/groute.tcl) > $(OUT)/groute.log 2>&1 \
	    || { tail -30 $(OUT)/groute.log; exit 1; }
	@$(call check_log,$(OUT)/groute.log)
	@grep -E "$(OVERFLOW_LOG_CODES)|GRT-0018|RSZ-0032|Inserted .* diodes" $(OUT)/groute.log | tail -6
	@cat $(OUT)/groute.scenes.rpt

groute: $(OUT)/groute.odb

# Detailed routing
$(OUT)/route.stamp: $(OUT)/groute.odb FORCE
	@scripts/stamp.sh $@ $(OUT)/groute.def $(SDC) $(SDC_SHIFT) $(SETUP) $(ROUTE) $(LAYOUT_HOOK_FILES)

$(OUT)/route.odb: $(OUT)/route.stamp
	@echo "route: detailed routing and extracted timing"
	$(SCENES) FLOW_INPUT_DB=$(OUT)/groute.odb $(call layout,$(ROUTE_SCRIPT)) > $(OUT)/route.log 2>&1 \
	    || { tail -30 $(OUT)/route.log; exit 1; }
	@$(call check_log,$(OUT)/route.log)
	@grep -E "DRT-0199|violations|antenna" $(OUT)/route.log | tail -6
	@cat $(OUT)/route.scenes.rpt

route: $(OUT)/route.odb

# GDS from the routed DEF
$(OUT)/dsrc.gds: $(OUT)/route.odb scripts/stream_gds.py
	@echo "gds: stream-out of the routed layout"
	$(PYTHON_EXE) scripts/stream_gds.py $(OUT)/route.def $@ > $(OUT)/gds.log 2>&1 || { tail -20 $(OUT)/gds.log; exit 1; }
	@cat $(OUT)/gds.log

gds: $(OUT)/dsrc.gds

# Revision B, a script on revision A's routed layout
REVB := $(OUT)/revb

$(OUT)/revb.stamp: $(OUT)/route.odb FORCE
	@scripts/stamp.sh $@ $(OUT)/route.def $(SDC) $(SDC_SHIFT) $(SETUP) flow/revb.tcl flow/scene_report.tcl \
	    $(LAYOUT_HOOK_FILES)

$(REVB)/route.odb: $(OUT)/revb.stamp
	@echo "revb: outline, north pins, grid and the north nets of revision B"
	mkdir -p $(REVB)
	$(SCENES) FLOW_OUT=$(REVB) FLOW_INPUT_DB=$(OUT)/route.odb $(call layout,flow/revb.tcl) > $(REVB)/revb.log 2>&1 \
	    || { tail -30 $(REVB)/revb.log; exit 1; }
	@$(call check_log,$(REVB)/revb.log)
	@grep -E "^(Revision B|Ceded|Removed|Moved|Supply|Nets to)|DRT-0199|ANT-000" $(REVB)/revb.log | tail -12
	@cat $(REVB)/route.scenes.rpt

$(REVB)/dsrc_revb.gds: $(REVB)/route.odb scripts/stream_gds.py
	@echo "gds: stream-out of revision B"
	$(PYTHON_EXE) scripts/stream_gds.py $(REVB)/route.def $@ > $(REVB)/gds.log 2>&1 || { tail -20 $(REVB)/gds.log; exit 1; }
	@cat $(REVB)/gds.log

revb: $(REVB)/dsrc_revb.gds

# Revision C, a functional change made as an ECO on revision B's routed layout
# The patches in eco/ are applied to copies, so that rtl/, model/ and tb/ keep building revisions A and B.
REVC := $(OUT)/revc
REVC_RTL := $(patsubst rtl/%,$(REVC)/rtl/%,$(FROZEN_RTL))

$(REVC)/rtl.stamp: FORCE
	@scripts/stamp.sh $@ $(FROZEN_RTL) eco/rtl.patch

$(REVC_RTL) &: $(REVC)/rtl.stamp
	@echo "revc: RTL with eco/rtl.patch"
	rm -rf $(REVC)/rtl
	mkdir -p $(REVC)/rtl
	cp $(FROZEN_RTL) $(REVC)/rtl/
	patch -s -p1 -d $(REVC) < eco/rtl.patch

$(REVC)/synth.stamp: $(REVC_RTL) FORCE
	@scripts/stamp.sh $@ $(REVC_RTL) $(SDC) tools/synth.tcl

$(REVC)/synth/dsrc.v: $(REVC)/synth.stamp
	@echo "revc: synthesis of the patched RTL"
	rm -rf $(REVC)/synth
	mkdir -p $(REVC)/synth
	$(call synthesize,$(REVC)/synth,$(SDC),$(REVC_RTL)) > $(REVC)/synth/synth.log 2>&1 \
	    || { tail -20 $(REVC)/synth/synth.log; exit 1; }
	@$(call synth_summary,$(REVC)/synth/synth.log)

revc-rtl: $(REVC_RTL)

revc-synth: $(REVC)/synth/dsrc.v

# Database edits that give revision B's netlist the patched function
KIT_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(foreach size,256x16 256x32 256x48 256x64,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_$(size)_c2_bm_bist_slow_1p08V_125C.lib)

$(REVC)/patch.stamp: $(REVB)/route.odb $(REVC)/synth/dsrc.v FORCE
	@scripts/stamp.sh $@ $(REVB)/route.v $(REVC)/synth/dsrc.v scripts/eco_cones.py

$(REVC)/patch.tcl: $(REVC)/patch.stamp
	@echo "revc: cones of the new and changed registers"
	python3 scripts/eco_cones.py --liberty $(KIT_LIBS) --old $(REVB)/route.v --new $(REVC)/synth/dsrc.v \
	    --inserted-ports scan_out --tcl $@ --json $(REVC)/patch.json | tee $(REVC)/patch.log

# ECO on revision B's routed layout
$(REVC)/revc.stamp: $(REVC)/patch.tcl FORCE
	@scripts/stamp.sh $@ $(REVB)/route.def $(REVC)/patch.tcl $(SDC) $(SDC_SHIFT) $(SETUP) flow/revc.tcl \
	    flow/scene_report.tcl $(LAYOUT_HOOK_FILES)

$(REVC)/route.odb: $(REVC)/revc.stamp
	@echo "revc: new cells, scan, clock, repair and routing of revision C"
	$(SCENES) FLOW_OUT=$(REVC) FLOW_INPUT_DB=$(REVB)/route.odb REVC_PATCH=$(REVC)/patch.tcl \
	    $(call layout,flow/revc.tcl) > $(REVC)/revc.log 2>&1 || { tail -30 $(REVC)/revc.log; exit 1; }
	@$(call check_log,$(REVC)/revc.log)
	@grep -E "^(Revision B|Patch|Chain|Legalized|Nets|Held|Repair added)|DRT-0199|RSZ-00(32|38|40|64)" $(REVC)/revc.log \
	    | tail -24
	@cat $(REVC)/route.scenes.rpt

$(REVC)/dsrc_revc.gds: $(REVC)/route.odb scripts/stream_gds.py
	@echo "gds: stream-out of revision C"
	$(PYTHON_EXE) scripts/stream_gds.py $(REVC)/route.def $@ > $(REVC)/gds.log 2>&1 || { tail -20 $(REVC)/gds.log; exit 1; }
	@cat $(REVC)/gds.log

revc: $(REVC)/dsrc_revc.gds

# Revision D, spare cells in the fill of revision C's routed layout
REVD := $(OUT)/revd
REVD1 := $(OUT)/revd1
REVD1_RTL := $(patsubst rtl/%,$(REVD1)/rtl/%,$(FROZEN_RTL))
REVD_PLAN_ARGS := --pitch-um 350 --radius-um 280

$(OUT)/revd/plan.stamp: $(OUT)/revc/route.odb FORCE
	@mkdir -p $(OUT)/revd
	@scripts/stamp.sh $@ $(OUT)/revc/route.def scripts/spare_plan.py

$(OUT)/revd/spare_plan.tcl: $(OUT)/revd/plan.stamp
	python3 scripts/spare_plan.py $(OUT)/revc/route.def $(REVD_PLAN_ARGS) --tcl $@ | grep -v "added a centre"

$(OUT)/revd.stamp: $(OUT)/revd/spare_plan.tcl FORCE
	@scripts/stamp.sh $@ $(OUT)/revc/route.def $(OUT)/revd/spare_plan.tcl $(SDC) $(SDC_SHIFT) $(SETUP) flow/revd.tcl \
	    flow/scene_report.tcl $(LAYOUT_HOOK_FILES)

$(OUT)/revd/route.odb: $(OUT)/revd.stamp
	@echo "revd: spare cells in the fill of revision C"
	$(SCENES) FLOW_OUT=$(OUT)/revd FLOW_INPUT_DB=$(OUT)/revc/route.odb REVD_PLAN=$(OUT)/revd/spare_plan.tcl \
	    $(call layout,flow/revd.tcl) > $(OUT)/revd/revd.log 2>&1 || { tail -30 $(OUT)/revd/revd.log; exit 1; }
	@$(call check_log,$(OUT)/revd/revd.log)
	@grep -E "^(Revision C|Spares|Legalized)|DRT-0199" $(OUT)/revd/revd.log | tail -8
	@cat $(OUT)/revd/route.scenes.rpt

$(OUT)/revd/dsrc_revd.gds: $(OUT)/revd/route.odb scripts/stream_gds.py
	@echo "gds: stream-out of revision D"
	$(PYTHON_EXE) scripts/stream_gds.py $(OUT)/revd/route.def $@ > $(OUT)/revd/gds.log 2>&1 || { tail -20 $(OUT)/revd/gds.log; exit 1; }
	@cat $(OUT)/revd/gds.log

revd: $(OUT)/revd/dsrc_revd.gds

# Spare cells of revision D: counts, use, and the distance from each unit to the nearest spare of each kind
# The limit is the cluster plan's radius of 280 um plus the spread of a cluster around its centre.
SPARE_DEF ?= $(REVD)/route.def
SPARE_LIMIT_UM ?= 300
SPARE_REPORT = python3 scripts/spare_report.py --limit-um $(SPARE_LIMIT_UM)
SPARE_CASES = $(CHECKS)/revd/spare_cases

spare-report-revd: $(REVD)/route.odb
	mkdir -p $(CHECKS)/revd
	$(SPARE_REPORT) --json $(CHECKS)/revd/spare_report.json --csv $(CHECKS)/revd/spare_distances.csv $(SPARE_DEF) \
	    | tee $(CHECKS)/revd/spare_report.log

# Spare report on copies with a cluster removed, an input unconnected, a crowded tie net and a cut NETS section
# The source must pass, and each case must fail on its own item alone.
test-spare-report: $(REVD)/route.odb
	mkdir -p $(SPARE_CASES)
	python3 tests/cases/spare_report/make_cases.py --limit-um $(SPARE_LIMIT_UM) $(SPARE_DEF) $(SPARE_CASES)
	$(SPARE_REPORT) $(SPARE_DEF) > $(SPARE_CASES)/source.log \
	    || { grep "^FAIL" $(SPARE_CASES)/source.log; echo "spare_report: FAIL, the source fails"; exit 1; }
	@for run in cluster_removed:distance input_unconnected:inputs tie_crowded:ties truncated:parse; do \
	    name=$${run%%:*}; item=$${run#*:}; log=$(SPARE_CASES)/$$name.log; \
	    if $(SPARE_REPORT) $(SPARE_CASES)/$$name.def > $$log; then \
	        echo "spare_report: FAIL, the $$name case passed"; exit 1; fi; \
	    found=$$(grep -oE "^FAIL [a-z]+" $$log | sort -u | tr '\n' ' '); \
	    [ "$$found" = "FAIL $$item " ] || { echo "spare_report: FAIL, the $$name case fails on $$found"; exit 1; }; \
	    grep "^FAIL $$item:" $$log; \
	done
	@echo "spare-report rejects the removed cluster, the open input, the crowded tie net and the cut DEF, as it must"

# Revision D1's testbench on its RTL, its broken copies and its model case
bench-revd1: $(REVD1)/design.json $(REVD1_RTL)
	ln -sfn $(CURDIR)/tests $(REVD1)/tests
	BENCH_BUILD=$(CURDIR)/build/bench_revd1 $(REVD1)/tb/run_bench.sh | tee build/bench_revd1.log
	grep -qE "[1-9][0-9]* starts were due in the cycle of a flag clear" build/bench_revd1/test_start_clears-seed_17.log

# It builds the testbench once for each copy, so it runs outside CI (about 40 minutes).
test-bench-revd1: $(REVD1)/design.json $(REVD1_RTL)
	tests/cases/revd1_bad/run_bad_copies.sh $(REVD1) build/revd1_bench

model-revd1: $(REVD1)/design.json
	python3 $(REVD1)/model/test_model.py
	rm -rf $(REVD1)/cases
	mkdir -p $(REVD1)/cases
	python3 $(REVD1)/model/make_revd1_cases.py $(REVD1)/cases
	diff -r tests/cases/revd1 $(REVD1)/cases -x README.rst
	@echo "model-revd1: the committed revision D1 case equals a fresh generation"

# Revision D1, the fix of eco/revd1_gates.csv on revision D's spares
# The changed nets' guides keep to REVD1_LAYERS. The router still takes four of them onto Metal4 and Metal5.
REVD1_LAYERS ?= Metal1-Metal3

$(REVD1)/synth.stamp: $(REVD1_RTL) FORCE
	@scripts/stamp.sh $@ $(REVD1_RTL) $(SDC) tools/synth.tcl

$(REVD1)/synth/dsrc.v: $(REVD1)/synth.stamp
	@echo "revd1: synthesis of the patched RTL"
	rm -rf $(REVD1)/synth
	mkdir -p $(REVD1)/synth
	$(call synthesize,$(REVD1)/synth,$(SDC),$(REVD1_RTL)) > $(REVD1)/synth/synth.log 2>&1 \
	    || { tail -20 $(REVD1)/synth/synth.log; exit 1; }
	@$(call synth_summary,$(REVD1)/synth/synth.log)

revd1-synth: $(REVD1)/synth/dsrc.v

$(OUT)/revd1.stamp: $(REVD)/route.odb $(REVD)/dsrc_revd.gds FORCE
	@mkdir -p $(REVD1)
	@echo "$(REVD1_LAYERS)" > $(REVD1)/layers.txt
	@scripts/stamp.sh $@ $(REVD)/route.def eco/revd1_gates.csv $(SETUP) flow/revd1.tcl flow/scene_report.tcl $(FIX_ROUTE_FILES) \
	    $(LAYOUT_HOOK_FILES) scripts/fix_blockages.py \
	    $(SDC) $(SDC_SHIFT) $(REVD1)/layers.txt

$(REVD1)/route.odb: $(OUT)/revd1.stamp
	@echo "revd1: metal-only fix on the spares of revision D, on $(REVD1_LAYERS)"
	$(SCENES) FLOW_OUT=$(REVD1) FLOW_INPUT_DB=$(REVD)/route.odb REVD1_GATES=eco/revd1_gates.csv $(fix_route_hook) \
	    PYTHON_EXE=$(PYTHON_EXE) REVD1_BASE_GDS=$(REVD)/dsrc_revd.gds \
	    REVD1_LAYERS=$(REVD1_LAYERS) $(call layout,flow/revd1.tcl) > $(REVD1)/revd1.log 2>&1 \
	    || { tail -30 $(REVD1)/revd1.log; exit 1; }
	@$(call check_log,$(REVD1)/revd1.log)
	@grep -E "^(Revision D|Table|Group|Gate|Nets to|Antenna|Fix paths)|DRT-0199" $(REVD1)/revd1.log | tail -30
	@cat $(REVD1)/route.scenes.rpt

$(REVD1)/dsrc_revd1.gds: $(REVD1)/route.odb scripts/stream_gds.py
	@echo "gds: stream-out of revision D1"
	$(PYTHON_EXE) scripts/stream_gds.py $(REVD1)/route.def $@ > $(REVD1)/gds.log 2>&1 || { tail -20 $(REVD1)/gds.log; exit 1; }
	@cat $(REVD1)/gds.log

revd1: $(REVD1)/dsrc_revd1.gds

# Own checks of revisions D and D1 on their routed layouts
# Revision C's ECO put its 11 new core flops into chains 1 and 2, so its core chains differ by up to 11 flops, and
# revisions D and D1 keep those chains.
ECO_CHAIN_SPREAD := 11
$(OUT)/equiv_revd/passed: $(REVD)/route.odb $(REVC)/synth/dsrc.v flow/equiv_netlist.tcl tools/equiv.sh
	@echo "equiv-revd: revision D's routed netlist against revision C's patched RTL"
	FLOW_INPUT_DB=$(REVD)/route.odb FLOW_OUT=$(REVD)/route_noscan.v $(call layout,flow/equiv_netlist.tcl) \
	    > $(REVD)/equiv_netlist.log 2>&1
	$(call prove_equal,$(REVD)/route_noscan.v,$(REVC)/synth/stages,$(OUT)/equiv_revd,$(REVC_RTL)) | tail -3
	touch $@

equiv-revd: $(OUT)/equiv_revd/passed

$(OUT)/equiv_revd1/passed: $(REVD1)/route.odb $(REVD1)/synth/dsrc.v flow/equiv_netlist.tcl tools/equiv.sh
	@echo "equiv-revd1: revision D1's routed netlist against its patched RTL"
	FLOW_INPUT_DB=$(REVD1)/route.odb FLOW_OUT=$(REVD1)/route_noscan.v $(call layout,flow/equiv_netlist.tcl) \
	    > $(REVD1)/equiv_netlist.log 2>&1
	$(call prove_equal,$(REVD1)/route_noscan.v,$(REVD1)/synth/stages,$(OUT)/equiv_revd1,$(REVD1_RTL)) | tail -3
	touch $@

equiv-revd1: $(OUT)/equiv_revd1/passed

scan-shift-revd: $(REVD)/route.odb
	$(MAKE) --no-print-directory scan-shift SCAN_DB=$(REVD)/route.odb CHECKS=build/checks/revd

scan-shift-revd1: $(REVD1)/route.odb
	$(MAKE) --no-print-directory scan-shift SCAN_DB=$(REVD1)/route.odb CHECKS=build/checks/revd1

clock-report-revd: $(REVD)/route.odb
	$(MAKE) --no-print-directory clock-report CLOCK_DB=$(REVD)/route.odb CHECKS=build/checks/revd

clock-report-revd1: $(REVD1)/route.odb
	$(MAKE) --no-print-directory clock-report CLOCK_DB=$(REVD1)/route.odb CHECKS=build/checks/revd1

check-floorplan-revd: $(REVD)/route.odb
	FLOW_REVISION=B FLOW_CHAIN_SPREAD=$(ECO_CHAIN_SPREAD) FLOW_FLOORPLAN=$(OUT)/floorplan.def FLOW_PLACED=$(REVD)/route.def \
	    $(VIEWER) scripts/check_floorplan.tcl

check-floorplan-revd1: $(REVD1)/route.odb
	FLOW_REVISION=B FLOW_CHAIN_SPREAD=$(ECO_CHAIN_SPREAD) FLOW_FLOORPLAN=$(OUT)/floorplan.def FLOW_PLACED=$(REVD1)/route.def \
	    $(VIEWER) scripts/check_floorplan.tcl

check-tm2-revd: $(REVD)/dsrc_revd.gds
	$(MAKE) --no-print-directory check-tm2 GDS=$(REVD)/dsrc_revd.gds

check-tm2-revd1: $(REVD1)/dsrc_revd1.gds
	$(MAKE) --no-print-directory check-tm2 GDS=$(REVD1)/dsrc_revd1.gds

# Pins, pin layers, outline and memories against the level each one is made from
compare-revd: $(REVC)/route.odb $(REVD)/route.odb
	mkdir -p build/compare
	python3 scripts/compare_grade.py $(REVC)/route.def $(REVD)/route.def | tee build/compare/compare_revd.log

compare-revd1: $(REVD)/route.odb $(REVD1)/route.odb
	mkdir -p build/compare
	python3 scripts/compare_grade.py $(REVD)/route.def $(REVD1)/route.def | tee build/compare/compare_revd1.log

# Changed masks of revision D1 against revision D, from an XOR of the two GDS files, with the fix's goal of
# Metal1 to Metal3 as the allowed list. The list is the mask order, so a mask outside the goal is reported, and
# only a comparison that cannot run fails.
MASK_DIFF := build/checks/mask_diff
MASK_GOAL := Metal1 Via1 Metal2 Via2 Metal3

mask-diff-revd1: $(REVD)/dsrc_revd.gds $(REVD1)/dsrc_revd1.gds
	mkdir -p $(MASK_DIFF)
	status=0; $(PYTHON_EXE) scripts/mask_diff.py $(REVD)/dsrc_revd.gds $(REVD1)/dsrc_revd1.gds --allowed $(MASK_GOAL) \
	    --json $(MASK_DIFF)/revd1.json > $(MASK_DIFF)/revd1.log 2>&1 || status=$$?; \
	    cat $(MASK_DIFF)/revd1.log; [ $$status -le 1 ]

# Mask comparison on generated copies: identical files, a moved Activ shape, a moved Metal2 wire, a moved and an
# added TopMetal2 shape, a cut file and a missing top cell
mask-diff-cases: $(OUT)/dsrc.gds
	rm -rf $(MASK_DIFF)/cases
	PYTHON_EXE=$(PYTHON_EXE) tests/cases/mask_diff/run_cases.sh $(OUT)/dsrc.gds $(MASK_DIFF)/cases

# Compact derivative, revision D1's function in a 1.25 to 1 outline at 65% starting utilization
# Revision A's flow builds it in its own folder from revision D1's patched RTL, with its own floorplan and
# placement scripts and its settings read after revision A's. make cmp-STAGE runs a stage, for example cmp-place.
CMP := build/compact
CMP_VARS := OUT=$(CMP) RTL="$(REVD1_RTL)" GRADE_SETTINGS=flow/settings_compact.tcl \
    FLOORPLAN_SCRIPT=flow/compact/floorplan.tcl \
    FLOORPLAN="flow/compact/floorplan.tcl flow/compact/macros.tcl flow/compact/regions.tcl flow/compact/pins.tcl flow/scan_swap.tcl flow/pdn.tcl" \
    PLACE_SCRIPT=flow/compact/place.tcl \
    PLACE="flow/compact/place.tcl flow/compact/capture.tcl flow/compact/spares.tcl flow/compact/regions_report.tcl flow/scan_stitch.tcl flow/report.tcl flow/checks.tcl flow/shift_report.tcl" \
    ROUTE_SCRIPT=flow/compact/route.tcl

cmp-%: $(REVD1_RTL) FORCE
	$(MAKE) --no-print-directory $* $(CMP_VARS)

# The derivative's layouts, for the targets below; the stamps inside decide what reruns
ifneq ($(OUT),$(CMP))
$(CMP)/route.odb $(CMP)/dsrc.gds &: $(REVD1_RTL) FORCE
	$(MAKE) --no-print-directory cmp-gds

$(CMP)/place.odb: $(REVD1_RTL) FORCE
	$(MAKE) --no-print-directory cmp-place
endif

place-compact: $(CMP)/place.odb

# Equivalence of the placed and the routed netlist with revision D1's patched RTL
equiv-compact-place: $(REVD1_RTL)
	$(MAKE) --no-print-directory cmp-equiv

$(OUT)/equiv_compact/passed: $(CMP)/route.odb flow/equiv_netlist.tcl tools/equiv.sh
	@echo "equiv-compact: the derivative's routed netlist against revision D1's patched RTL"
	FLOW_INPUT_DB=$(CMP)/route.odb FLOW_OUT=$(CMP)/route_noscan.v $(call layout,flow/equiv_netlist.tcl) \
	    > $(CMP)/equiv_netlist.log 2>&1
	$(call prove_equal,$(CMP)/route_noscan.v,$(CMP)/synth/stages,$(OUT)/equiv_compact,$(REVD1_RTL)) | tail -3
	touch $@

equiv-compact: $(OUT)/equiv_compact/passed

# Sign-off of the constraints and the grid on the placed layout
early-compact: $(CMP)/place.odb $(REVD1)/design.json
	signoff run signoff/dsrc_compact.toml --early $(CMP)/place.def -j 4 --out build/signoff/early_compact

# Floorplan and scan targets, on the placed layout in CI and on the routed one at sign-off
CMP_CHECK_STAGE ?= route
check-floorplan-compact: $(CMP)/$(CMP_CHECK_STAGE).odb
	FLOW_REVISION=compact FLOW_GRADE_SETTINGS=flow/settings_compact.tcl FLOW_FLOORPLAN=$(CMP)/floorplan.def \
	    FLOW_PLACED=$(CMP)/$(CMP_CHECK_STAGE).def $(VIEWER) scripts/check_floorplan.tcl

# Floorplan check on a floorplan whose cells were cut by 2%, so that the outline holds them at under 65%
test-check-floorplan-compact: $(CMP)/place.odb
	mkdir -p $(CMP)/cases
	python3 tests/cases/floorplan/cut_cells.py --share 0.02 $(CMP)/floorplan.def $(CMP)/cases/cells_cut.def
	! FLOW_REVISION=compact FLOW_GRADE_SETTINGS=flow/settings_compact.tcl FLOW_FLOORPLAN=$(CMP)/cases/cells_cut.def \
	    FLOW_PLACED=$(CMP)/place.def $(VIEWER) scripts/check_floorplan.tcl 2>&1 | tee $(CMP)/cases/cells_cut.log
	grep -q "FAIL utilization" $(CMP)/cases/cells_cut.log
	@echo "check-floorplan rejects the derivative below 65%, as it must"

# Floorplan check on the derivative's layout with one inverter at the head of chain 0
# Repair may put inverter pairs on a chain, which the check follows, so an odd number must fail it.
test-check-floorplan-inverter: $(CMP)/route.odb
	mkdir -p $(CMP)/cases
	FLOW_INPUT_DB=$(CMP)/route.odb CASE_OUT=$(CMP)/cases/chain_inverter.odb CASE_DEF=$(CMP)/cases/chain_inverter.def \
	    $(call layout,tests/cases/scan_inverter/inverter_def.tcl) > $(CMP)/cases/chain_inverter_case.log 2>&1
	! FLOW_REVISION=compact FLOW_GRADE_SETTINGS=flow/settings_compact.tcl FLOW_FLOORPLAN=$(CMP)/floorplan.def \
	    FLOW_PLACED=$(CMP)/cases/chain_inverter.def $(VIEWER) scripts/check_floorplan.tcl 2>&1 \
	    | tee $(CMP)/cases/chain_inverter.log
	grep -q "FAIL chains: .*chain 0 inverted" $(CMP)/cases/chain_inverter.log
	@echo "check-floorplan rejects the chain with one inverter, as it must"

scan-shift-compact: $(CMP)/route.odb
	$(MAKE) --no-print-directory scan-shift SCAN_DB=$(CMP)/route.odb CHECKS=build/checks/compact

clock-report-compact: $(CMP)/route.odb
	$(MAKE) --no-print-directory clock-report CLOCK_DB=$(CMP)/route.odb CHECKS=build/checks/compact

check-tm2-compact: $(CMP)/dsrc.gds
	$(MAKE) --no-print-directory check-tm2 GDS=$(CMP)/dsrc.gds

# Spare cells of the derivative, whose spare flops are clocked from an ungated leaf of their domain
spare-report-compact: $(CMP)/route.odb
	mkdir -p build/checks/compact
	python3 scripts/spare_report.py --limit-um 300 --flop-clock leaf --json build/checks/compact/spare_report.json \
	    --csv build/checks/compact/spare_distances.csv $(CMP)/route.def | tee build/checks/compact/spare_report.log

# Spare report on copies with one spare flop on a gate's output, on a gated leaf and on a tie net
# The source must pass, and each case must fail on the clock item alone.
SPARE_CLOCK_CASES := build/checks/compact/spare_cases

test-spare-report-compact: $(CMP)/route.odb
	mkdir -p $(SPARE_CLOCK_CASES)
	python3 tests/cases/spare_report/make_clock_cases.py $(CMP)/route.def $(SPARE_CLOCK_CASES)
	python3 scripts/spare_report.py --limit-um 300 --flop-clock leaf $(CMP)/route.def > $(SPARE_CLOCK_CASES)/source.log \
	    || { grep "^FAIL" $(SPARE_CLOCK_CASES)/source.log; echo "spare_report: FAIL, the source fails"; exit 1; }
	@for run in clock_gated:clocks clock_gated_leaf:clocks clock_tied:clocks; do \
	    name=$${run%%:*}; item=$${run#*:}; log=$(SPARE_CLOCK_CASES)/$$name.log; \
	    if python3 scripts/spare_report.py --limit-um 300 --flop-clock leaf $(SPARE_CLOCK_CASES)/$$name.def > $$log; then \
	        echo "spare_report: FAIL, the $$name case passed"; exit 1; fi; \
	    found=$$(grep -oE "^FAIL [a-z]+" $$log | sort -u | tr '\n' ' '); \
	    [ "$$found" = "FAIL $$item " ] || { echo "spare_report: FAIL, the $$name case fails on $$found"; exit 1; }; \
	    grep -A1 "^FAIL $$item:" $$log; \
	done
	@echo "spare-report rejects a spare flop on a gate's output, on a gated leaf and on a tie net, as it must"

# Nets crossing the derivative's memory rows on Metal2 and Metal4, by passage, after global routing
ROW_CROSSINGS := build/checks/compact

row-crossings-compact: $(CMP)/route.odb scripts/row_crossings.py scripts/congestion_map.tcl
	@mkdir -p $(ROW_CROSSINGS)
	FLOW_INPUT_DB=$(CMP)/groute.odb CONGESTION_CSV=$(ROW_CROSSINGS)/groute.gcells.csv \
	    $(call layout,scripts/congestion_map.tcl) > $(ROW_CROSSINGS)/row_crossings.map.log 2>&1 \
	    || { tail -30 $(ROW_CROSSINGS)/row_crossings.map.log; exit 1; }
	python3 scripts/row_crossings.py $(CMP)/groute.def $(CMP)/groute.guide \
	    --map $(ROW_CROSSINGS)/groute.gcells.csv --csv $(ROW_CROSSINGS)/row_crossings.csv \
	    | tee $(ROW_CROSSINGS)/row_crossings.log

# Gcell maps and heat maps of the derivative's layouts, for example build/checks/congestion/place.png
CONGESTION := build/checks/congestion

$(CONGESTION)/%.csv: $(CMP)/%.odb scripts/congestion_map.tcl
	@mkdir -p $(CONGESTION)
	FLOW_INPUT_DB=$< CONGESTION_CSV=$@ $(call layout,scripts/congestion_map.tcl) > $(CONGESTION)/$*.map.log 2>&1 \
	    || { tail -30 $(CONGESTION)/$*.map.log; exit 1; }
	@grep "^congestion:" $(CONGESTION)/$*.map.log

$(CONGESTION)/%.png: $(CONGESTION)/%.csv scripts/congestion_picture.py scripts/spare_picture.py
	python3 scripts/congestion_picture.py $< $(CMP)/$*.def --out $@ | tee $(CONGESTION)/$*.picture.log

doc/dsrc_compact_congestion_%.png: $(CONGESTION)/%.png
	convert $< -strip -resize 700x -colors 64 PNG8:$@

# The derivative's routed layout at revision B's scale, 700 pixels for revision A's and B's width
ifneq ($(OUT),$(CMP))
$(CMP)/route.png: $(CMP)/route.odb flow/picture.tcl
	FLOW_DEF=$(CMP)/route.def FLOW_IMAGE=$@ $(VIEWER) flow/picture.tcl > $(CMP)/route_picture.log 2>&1
endif

doc/dsrc_compact_route.png: $(CMP)/route.png $(OUT)/route.odb
	width=$$(awk '/^DIEAREA/ {print $$7; exit}' $(CMP)/route.def); full=$$(awk '/^DIEAREA/ {print $$7; exit}' $(OUT)/route.def); \
	    convert $< -strip -resize $$((700 * width / full))x -colors 64 $@

doc/dsrc_compact_revb.png: doc/dsrc_revb_route.png doc/dsrc_compact_route.png
	convert -background white -gravity south doc/dsrc_revb_route.png -size 40x10 xc:white doc/dsrc_compact_route.png \
	    +append -strip +dither -colors 64 PNG8:$@


# Low-power spin of the compact derivative, revision D1's function in the compact's die and pins at less power
# The compact derivative's flow builds it in its own folder, with clock gates inferred by synthesis, the compact's die
# and pin coordinates, its own floorplan and clock tree scripts, and its settings read after the compact's.
# make lp-STAGE runs a stage, for example lp-place.
LP := build/compact_lp
LP_RTL := $(patsubst rtl/%,$(LP)/rtl/%,$(FROZEN_RTL))
LP_VARS := OUT=$(LP) RTL="$(LP_RTL)" SYNTH_SDC=constraints/dsrc_lp_synth.sdc SYNTH_GATING=tools/synth_gating.tcl \
    GRADE_SETTINGS=flow/settings_compact_lp.tcl \
    FLOORPLAN_SCRIPT=flow/compact_lp/floorplan.tcl \
    FLOORPLAN="flow/compact_lp/floorplan.tcl flow/compact/macros.tcl flow/compact_lp/pins.tcl flow/scan_swap.tcl flow/compact_lp/regions.tcl flow/compact_lp/gates.tcl flow/pdn.tcl flow/settings_compact.tcl views/dsrc_compact.pins.csv" \
    PLACE_SCRIPT=flow/compact_lp/place.tcl \
    PLACE="flow/compact_lp/place.tcl flow/compact_lp/seed.tcl $(CMP)/place.def flow/compact/capture.tcl flow/compact/spares.tcl flow/compact/regions_report.tcl flow/scan_stitch.tcl flow/report.tcl flow/checks.tcl flow/shift_report.tcl" \
    CTS_SCRIPT=flow/compact_lp/cts.tcl \
    ROUTE_SCRIPT=flow/compact/route.tcl ROUTE="flow/compact/route.tcl flow/route_eco.tcl flow/scene_report.tcl"

# The spin's RTL is revision D1's with eco/lp_rtl.patch, and its design file points sign-off at that copy
$(LP)/rtl.stamp: $(REVD1_RTL) FORCE
	@scripts/stamp.sh $@ $(REVD1_RTL) eco/lp_rtl.patch

$(LP_RTL) &: $(LP)/rtl.stamp
	@echo "lp: revision D1's RTL with eco/lp_rtl.patch"
	rm -rf $(LP)/rtl
	mkdir -p $(LP)/rtl
	cp $(REVD1_RTL) $(LP)/rtl/
	patch -s -p1 -d $(LP) < eco/lp_rtl.patch

$(LP)/design.json: $(REVD1)/design.json $(LP_RTL) scripts/design_variant.py
	python3 scripts/design_variant.py --design $(REVD1)/design.json --rtl $(LP) --out $@

rtl-lp: $(LP_RTL)

design-lp: $(LP)/design.json

lp-%: $(LP_RTL) FORCE
	$(MAKE) --no-print-directory cmp-place
	$(MAKE) --no-print-directory $* $(LP_VARS)

# The spin's layouts, for the targets below; the stamps inside decide what reruns
ifneq ($(OUT),$(LP))
$(LP)/route.odb $(LP)/dsrc.gds &: $(LP_RTL) FORCE
	$(MAKE) --no-print-directory lp-gds

$(LP)/place.odb: $(LP_RTL) FORCE
	$(MAKE) --no-print-directory lp-place
endif

# The spin's routed layout beside the compact's, at one scale
ifneq ($(OUT),$(LP))
$(LP)/route.png: $(LP)/route.odb flow/picture.tcl
	FLOW_DEF=$(LP)/route.def FLOW_IMAGE=$@ $(VIEWER) flow/picture.tcl > $(LP)/route_picture.log 2>&1
endif

doc/dsrc_compact_lp.png: $(CMP)/route.png $(LP)/route.png
	convert -background white -gravity south $(CMP)/route.png -size 40x10 xc:white $(LP)/route.png +append \
	    -resize 1100x -strip +dither -colors 64 PNG8:$@

# Equivalence of the spin's placed and routed netlists with its patched RTL, with synthesis's gating hints
equiv-lp-place: $(LP_RTL)
	$(MAKE) --no-print-directory lp-equiv

$(OUT)/equiv_lp/passed: $(LP)/route.odb flow/equiv_netlist.tcl tools/equiv.sh
	@echo "equiv-lp: the spin's routed netlist against its patched RTL"
	FLOW_INPUT_DB=$(LP)/route.odb FLOW_OUT=$(LP)/route_noscan.v $(call layout,flow/equiv_netlist.tcl) \
	    > $(LP)/equiv_netlist.log 2>&1
	$(call prove_equal,$(LP)/route_noscan.v,$(LP)/synth/stages,$(OUT)/equiv_lp,$(LP_RTL)) | tail -3
	touch $@

equiv-lp: $(OUT)/equiv_lp/passed

# Sign-off of the constraints and the grid on the placed layout
early-lp: $(LP)/place.odb $(LP)/design.json
	signoff run signoff/dsrc_compact_lp.toml --early $(LP)/place.def -j 4 --out build/signoff/early_lp

scan-shift-lp: $(LP)/route.odb
	$(MAKE) --no-print-directory scan-shift SCAN_DB=$(LP)/route.odb CHECKS=build/checks/compact_lp

clock-report-lp: $(LP)/route.odb
	$(MAKE) --no-print-directory clock-report CLOCK_DB=$(LP)/route.odb CHECKS=build/checks/compact_lp

check-tm2-lp: $(LP)/dsrc.gds
	$(MAKE) --no-print-directory check-tm2 GDS=$(LP)/dsrc.gds

# Four-state simulation of the spin's patched RTL
xcheck-lp: $(REVC_XCHECK) $(LP_RTL)
	mkdir -p build/checks/compact_lp/xcheck
	set +e; $(call simulate,xcheck_tb,$(KIT_MODELS),$(REVC_XCHECK) $(LP_RTL)) 2>&1 \
	    | tee build/checks/compact_lp/xcheck/xcheck.log; \
	    scripts/sim_verdict.sh xcheck build/checks/compact_lp/xcheck/xcheck.log $${PIPESTATUS[0]}
	grep -q "^xcheck: register 0x06 reads" build/checks/compact_lp/xcheck/xcheck.log

# Spare cells of the spin, whose spare flops are clocked from an ungated leaf of their domain
spare-report-lp: $(LP)/route.odb
	mkdir -p build/checks/compact_lp
	python3 scripts/spare_report.py --limit-um 300 --flop-clock leaf --json build/checks/compact_lp/spare_report.json \
	    --csv build/checks/compact_lp/spare_distances.csv $(LP)/route.def | tee build/checks/compact_lp/spare_report.log

# Spare report on the spin with a spare flop on a gate's output, on a gated leaf and on a tie net
SPARE_CLOCK_CASES_LP := build/checks/compact_lp/spare_cases
test-spare-report-lp: $(LP)/route.odb
	mkdir -p $(SPARE_CLOCK_CASES_LP)
	python3 tests/cases/spare_report/make_clock_cases.py $(LP)/route.def $(SPARE_CLOCK_CASES_LP)
	python3 scripts/spare_report.py --limit-um 300 --flop-clock leaf $(LP)/route.def > $(SPARE_CLOCK_CASES_LP)/source.log \
	    || { grep "^FAIL" $(SPARE_CLOCK_CASES_LP)/source.log; echo "spare_report: FAIL, the source fails"; exit 1; }
	@for run in clock_gated:clocks clock_gated_leaf:clocks clock_tied:clocks; do \
	    name=$${run%%:*}; item=$${run#*:}; log=$(SPARE_CLOCK_CASES_LP)/$$name.log; \
	    if python3 scripts/spare_report.py --limit-um 300 --flop-clock leaf $(SPARE_CLOCK_CASES_LP)/$$name.def > $$log; then \
	        echo "spare_report: FAIL, the $$name case passed"; exit 1; fi; \
	    found=$$(grep -oE "^FAIL [a-z]+" $$log | sort -u | tr '\n' ' '); \
	    [ "$$found" = "FAIL $$item " ] || { echo "spare_report: FAIL, the $$name case fails on $$found"; exit 1; }; \
	    grep -A1 "^FAIL $$item:" $$log; \
	done
	@echo "spare-report rejects a spare flop on a gate's output, on a gated leaf and on a tie net, as it must"

# Power by part and unit, register banks and memory accesses, from a finished sign-off run of the compact
# derivative or the spin (POWER_RUN names its folder under build/signoff)
POWER_RUN ?= dsrc_compact
power-parts-compact: $(CMP)/route.odb
	mkdir -p build/checks/compact
	python3 scripts/power_parts.py build/signoff/$(POWER_RUN) $(CMP)/route.def --json build/checks/compact/power_parts.json \
	    --banks build/checks/compact/banks.csv | tee build/checks/compact/power_parts.log

POWER_RUN_LP ?= dsrc_compact_lp
power-parts-lp: $(LP)/route.odb
	mkdir -p build/checks/compact_lp
	python3 scripts/power_parts.py build/signoff/$(POWER_RUN_LP) $(LP)/route.def \
	    --json build/checks/compact_lp/power_parts.json --banks build/checks/compact_lp/banks.csv \
	    | tee build/checks/compact_lp/power_parts.log

# Hold slack of the flow's routing stage against sign-off's at the fast corner, endpoint by endpoint
hold-margin-compact: $(CMP)/route.odb
	mkdir -p build/checks/compact
	$(SCENES) FLOW_INPUT_DB=$(CMP)/route.odb FLOW_GRADE_SETTINGS=flow/settings_compact.tcl \
	    HOLD_ENDS=build/checks/compact/hold_ends.tsv $(call layout,scripts/hold_ends.tcl) > build/checks/compact/hold_ends.log 2>&1
	python3 scripts/hold_margin.py build/checks/compact/hold_ends.tsv \
	    build/signoff/$(POWER_RUN)/timing/func/fast_1p32V_m40C/sta.tsv | tee build/checks/compact/hold_margin.log


# Speed grade 160 MHz, revision A at a 6.25 ns core period
# Revision A's flow and scripts build it in its own folder, with the grade's constraints and with its settings read
# after revision A's. make g160-STAGE runs a stage of revision A's flow for the grade, for example g160-groute.
G160 := build/flow160
G160_VARS := OUT=$(G160) SDC=constraints/dsrc_160_func.sdc SDC_SHIFT=constraints/dsrc_160_shift.sdc \
    GRADE_SETTINGS=flow/settings_160.tcl ROUTE="flow/route.tcl flow/route_eco.tcl flow/scene_report.tcl"

g160-%: FORCE
	$(MAKE) --no-print-directory $* $(G160_VARS)

# The grade's routed layout, for the targets below; the stamps inside decide what reruns
ifneq ($(OUT),$(G160))
$(G160)/route.odb $(G160)/dsrc.gds &: FORCE
	$(MAKE) --no-print-directory g160-gds
endif

# Revision A's design file with the core clock at the grade's period, so that sign-off's bench and power runs go
# at 6.25 ns
$(G160)/design.json: design.json scripts/design_variant.py
	mkdir -p $(G160)
	python3 scripts/design_variant.py --clock clk_core=6.25 --sdc constraints/dsrc_160_func.sdc --out $@

design-160: $(G160)/design.json

# The grade's flow through global placement, for CI
place-160:
	$(MAKE) --no-print-directory g160-place

# The grade's placed netlist against the RTL it was built from
equiv-160:
	$(MAKE) --no-print-directory g160-equiv

# Sign-off of the grade's constraints on its placed layout
early-160: $(G160)/design.json
	$(MAKE) --no-print-directory g160-place
	signoff run signoff/dsrc_160.toml --early $(G160)/place.def -j 4

# The grade's routed layout against revision A's: outline, every pin, and the memories
compare-160: $(OUT)/route.odb $(G160)/route.odb
	mkdir -p $(COMPARE)
	python3 scripts/compare_grade.py $(OUT)/route.def $(G160)/route.def | tee $(COMPARE)/compare_160.log

# Comparison with a pin moved by one database unit, a pin on another layer, a narrower die and a moved memory
# Each case must fail on its own item and on no other item.
test-compare-160: $(OUT)/route.odb $(G160)/route.odb
	mkdir -p $(COMPARE)/cases_160
	python3 tests/cases/compare_grade/make_cases.py $(G160)/route.def $(COMPARE)/cases_160
	@for run in pin_moved:pin_shapes pin_layer:pin_shapes die_narrower:outline sram_moved:memories; do \
	    name=$${run%%:*}; item=$${run#*:}; log=$(COMPARE)/cases_160/$$name.log; \
	    if python3 scripts/compare_grade.py $(OUT)/route.def $(COMPARE)/cases_160/$$name.def > $$log; then \
	        echo "compare_grade: FAIL, the $$name case passed"; exit 1; fi; \
	    grep "^FAIL $$item:" $$log || { echo "compare_grade: FAIL, the $$name case does not fail on $$item"; exit 1; }; \
	    others=$$(grep -oE "^FAIL [a-z_]+" $$log | { grep -v "^FAIL $$item$$" || true; } | tr '\n' ' '); \
	    [ -z "$$others" ] || { echo "compare_grade: FAIL, the $$name case also fails on $$others"; exit 1; }; \
	done
	@echo "compare-160 rejects the moved pin, the pin on another layer, the narrower die and the moved memory, as it must"

# Own checks of the grade on its routed layout
scan-shift-160: $(G160)/route.odb
	$(MAKE) --no-print-directory scan-shift SCAN_DB=$(G160)/route.odb CHECKS=build/checks/160

clock-report-160: $(G160)/route.odb
	$(MAKE) --no-print-directory clock-report $(G160_VARS) CLOCK_DB=$(G160)/route.odb CHECKS=build/checks/160

check-floorplan-160: $(G160)/route.odb
	FLOW_GRADE_SETTINGS=flow/settings_160.tcl FLOW_FLOORPLAN=$(G160)/floorplan.def FLOW_PLACED=$(G160)/place.def \
	    $(VIEWER) scripts/check_floorplan.tcl

check-tm2-160: $(G160)/dsrc.gds
	$(MAKE) --no-print-directory check-tm2 GDS=$(G160)/dsrc.gds

# Patched testbench and model, and the design file that sign-off reads for revision C
REVC_TB_RUNS := "+test=overload_channels +seed=12"
REVC_TB_DATA := "tests/cases/revc/*.hex"

$(REVC)/bench.stamp: FORCE
	@scripts/stamp.sh $@ $(wildcard tb/*.* tb/models/*.v model/*.py) eco/tb.patch eco/model.patch design.json \
	    scripts/design_variant.py

$(REVC)/design.json: $(REVC)/bench.stamp
	@echo "revc: testbench and model with eco/tb.patch and eco/model.patch"
	rm -rf $(REVC)/tb $(REVC)/model
	mkdir -p $(REVC)
	cp -r tb model $(REVC)/
	patch -s -p1 -d $(REVC) < eco/tb.patch
	patch -s -p1 -d $(REVC) < eco/model.patch
	python3 scripts/design_variant.py --copy $(REVC) --data $(REVC_TB_DATA) --runs $(REVC_TB_RUNS) --out $@

revc-bench: $(REVC)/design.json $(REVC_RTL)

# Patched testbench on broken copies of the patched RTL, each of which a new check must reject
# It builds the testbench once for each copy, so it runs outside CI (about 15 minutes).
test-bench-revc: $(REVC)/design.json $(REVC_RTL)
	tests/cases/revc_bad/run_bad_copies.sh $(REVC) build/revc_bench

# Patched model's self-test, and the committed revision C case against a fresh generation
model-revc: $(REVC)/design.json
	python3 $(REVC)/model/test_model.py
	rm -rf $(REVC)/cases
	mkdir -p $(REVC)/cases
	python3 $(REVC)/model/make_revc_cases.py $(REVC)/cases
	diff -r tests/cases/revc $(REVC)/cases -x README.rst
	@echo "model-revc: the committed revision C case equals a fresh generation"

# Revision D1, the first metal stepping of revision D
# Its RTL, testbench and model are revision C's patched copies with the patches eco/revd1_*.patch on top.
# Sign-off takes twelve runs at most, so revision C's overload_channels run goes only in make bench-revd1, from the
# patched run list, and sign-off's bench runs start_clears, which opens with the same case.
REVD1_TB_RUNS := "+test=start_clears +seed=17"
REVD1_TB_DATA := $(REVC_TB_DATA) "tests/cases/revd1/*.hex"

$(REVD1)/rtl.stamp: $(REVC_RTL) FORCE
	@scripts/stamp.sh $@ $(REVC_RTL) eco/revd1_rtl.patch

$(REVD1_RTL) &: $(REVD1)/rtl.stamp
	@echo "revd1: revision C's RTL with eco/revd1_rtl.patch"
	rm -rf $(REVD1)/rtl
	mkdir -p $(REVD1)/rtl
	cp $(REVC_RTL) $(REVD1)/rtl/
	patch -s -p1 -d $(REVD1) < eco/revd1_rtl.patch

revd1-rtl: $(REVD1_RTL)

$(REVD1)/bench.stamp: $(REVC)/design.json FORCE
	@scripts/stamp.sh $@ $(REVC)/design.json $(wildcard $(REVC)/tb/*.* $(REVC)/model/*.py) eco/revd1_tb.patch \
	    eco/revd1_model.patch scripts/design_variant.py

$(REVD1)/design.json: $(REVD1)/bench.stamp
	@echo "revd1: revision C's testbench and model with eco/revd1_tb.patch and eco/revd1_model.patch"
	rm -rf $(REVD1)/tb $(REVD1)/model
	mkdir -p $(REVD1)
	cp -r $(REVC)/tb $(REVC)/model $(REVD1)/
	patch -s -p1 -d $(REVD1) < eco/revd1_tb.patch
	patch -s -p1 -d $(REVD1) < eco/revd1_model.patch
	python3 scripts/design_variant.py --copy $(REVD1) --data $(REVD1_TB_DATA) --runs $(REVD1_TB_RUNS) --out $@

revd1-bench: $(REVD1)/design.json $(REVD1_RTL)

# Revision C's routed netlist against the patched RTL, with scan held off
$(OUT)/equiv_revc/passed: $(REVC)/route.odb $(REVC)/synth/dsrc.v flow/equiv_netlist.tcl tools/equiv.sh
	@echo "equiv-revc: revision C's routed netlist against the patched RTL"
	FLOW_INPUT_DB=$(REVC)/route.odb FLOW_OUT=$(REVC)/route_noscan.v $(call layout,flow/equiv_netlist.tcl) \
	    > $(REVC)/equiv_netlist.log 2>&1
	$(call prove_equal,$(REVC)/route_noscan.v,$(REVC)/synth/stages,$(OUT)/equiv_revc,$(REVC_RTL)) | tail -3
	touch $@

equiv-revc: $(OUT)/equiv_revc/passed

# Equivalence with one gate of the ECO's cones changed
test-equiv-revc: $(OUT)/equiv_revc/passed
	mkdir -p $(CHECKS)/cases/equiv_revc
	tclsh tests/cases/equiv_revc/swap_eco_gate.tcl $(REVC)/route_noscan.v $(CHECKS)/cases/equiv_revc/route_noscan.v
	! $(call prove_equal,$(CHECKS)/cases/equiv_revc/route_noscan.v,$(REVC)/synth/stages,$(CHECKS)/cases/equiv_revc/job,$(REVC_RTL)) \
	    > $(CHECKS)/cases/equiv_revc/equiv.log 2>&1
	$(call proof_failed,$(CHECKS)/cases/equiv_revc/equiv.log)
	@echo "equiv-revc rejects the netlist with a changed ECO gate, as it must"

# Own checks of revision C
scan-shift-revc: $(REVC)/route.odb
	$(MAKE) --no-print-directory scan-shift SCAN_DB=$(REVC)/route.odb CHECKS=build/checks/revc

clock-report-revc: $(REVC)/route.odb
	$(MAKE) --no-print-directory clock-report CLOCK_DB=$(REVC)/route.odb CHECKS=build/checks/revc

check-tm2-revc: $(REVC)/dsrc_revc.gds
	$(MAKE) --no-print-directory check-tm2 GDS=$(REVC)/dsrc_revc.gds

# Four-state simulation of the patched RTL, with reads of the new registers after reset
REVC_XCHECK := $(REVC)/xcheck/tests/xcheck/xcheck_tb.sv

$(REVC_XCHECK): $(XCHECK_BENCH) eco/xcheck.patch
	rm -rf $(REVC)/xcheck
	mkdir -p $(REVC)/xcheck/tests
	cp -r tests/xcheck $(REVC)/xcheck/tests/
	patch -s -p1 -d $(REVC)/xcheck < eco/xcheck.patch

xcheck-revc: $(REVC_XCHECK) $(REVC_RTL)
	mkdir -p build/checks/revc/xcheck
	set +e; $(call simulate,xcheck_tb,$(KIT_MODELS),$(REVC_XCHECK) $(REVC_RTL)) 2>&1 \
	    | tee build/checks/revc/xcheck/xcheck.log; scripts/sim_verdict.sh xcheck build/checks/revc/xcheck/xcheck.log $${PIPESTATUS[0]}
	grep -q "^xcheck: register 0x06 reads" build/checks/revc/xcheck/xcheck.log

# Four-state check of revision D1's RTL with revision C's patched bench, which reads 0x06 and 0x07
xcheck-revd1: $(REVC_XCHECK) $(REVD1_RTL)
	mkdir -p build/checks/revd1/xcheck
	set +e; $(call simulate,xcheck_tb,$(KIT_MODELS),$(REVC_XCHECK) $(REVD1_RTL)) 2>&1 \
	    | tee build/checks/revd1/xcheck/xcheck.log; scripts/sim_verdict.sh xcheck build/checks/revd1/xcheck/xcheck.log $${PIPESTATUS[0]}
	grep -q "^xcheck: register 0x06 reads" build/checks/revd1/xcheck/xcheck.log

# Four-state simulation with channel flags that keep their value in reset
test-xcheck-revc: $(REVC_XCHECK) $(REVC_RTL)
	mkdir -p $(CHECKS)/cases/xcheck_flags_reset
	python3 tests/cases/xcheck_flags_reset/drop_flags_reset.py $(REVC)/rtl/dsrc_loader.v \
	    $(CHECKS)/cases/xcheck_flags_reset/dsrc_loader.v
	set +e; $(call simulate,xcheck_tb,$(KIT_MODELS),$(REVC_XCHECK) $(filter-out $(REVC)/rtl/dsrc_loader.v,$(REVC_RTL)) \
	    $(CHECKS)/cases/xcheck_flags_reset/dsrc_loader.v) > $(CHECKS)/cases/xcheck_flags_reset/xcheck.log 2>&1; \
	    ! scripts/sim_verdict.sh xcheck $(CHECKS)/cases/xcheck_flags_reset/xcheck.log $$?
	grep -E "^xcheck: (.* unknown|FAIL)" $(CHECKS)/cases/xcheck_flags_reset/xcheck.log
	@echo "xcheck rejects the channel flags without reset, as it must"

# Revision B's logic netlist against revision A's
$(OUT)/equiv_revb/passed: $(OUT)/route.odb $(REVB)/route.odb flow/logic_netlist.tcl tools/equiv_netlists.sh
	@echo "equiv-revb: revision B's netlist against revision A's"
	mkdir -p $(OUT)/netlists
	FLOW_INPUT_DB=$(OUT)/route.odb FLOW_OUT=$(OUT)/netlists/dsrc.v $(call layout,flow/logic_netlist.tcl) > $(OUT)/netlists/dsrc.log 2>&1
	FLOW_INPUT_DB=$(REVB)/route.odb FLOW_OUT=$(OUT)/netlists/dsrc_revb.v $(call layout,flow/logic_netlist.tcl) > $(OUT)/netlists/dsrc_revb.log 2>&1
	$(call prove_netlists,$(OUT)/netlists/dsrc.v,$(OUT)/netlists/dsrc_revb.v,$(OUT)/equiv_revb) | tail -3
	touch $@

equiv-revb: $(OUT)/equiv_revb/passed

# Equivalence with one gate of revision B's netlist changed
test-equiv-revb: $(OUT)/equiv_revb/passed
	mkdir -p $(CHECKS)/cases/equiv_revb
	tclsh tests/cases/equiv_revb/swap_gate.tcl $(OUT)/netlists/dsrc_revb.v $(CHECKS)/cases/equiv_revb/dsrc_revb.v
	! $(call prove_netlists,$(OUT)/netlists/dsrc.v,$(CHECKS)/cases/equiv_revb/dsrc_revb.v,$(CHECKS)/cases/equiv_revb/job) \
	    > $(CHECKS)/cases/equiv_revb/equiv.log 2>&1
	$(call proof_failed,$(CHECKS)/cases/equiv_revb/equiv.log)
	@echo "equiv-revb rejects the netlist with a changed gate, as it must"

# The kit's antenna deck made stricter, on the four GDS files
# It runs outside sign-off and the own checks, because it takes about ten minutes a revision.
antenna-strict: $(OUT)/dsrc.gds $(REVB)/dsrc_revb.gds $(REVC)/dsrc_revc.gds $(G160)/dsrc.gds $(REVD)/dsrc_revd.gds \
        $(REVD1)/dsrc_revd1.gds $(CMP)/dsrc.gds $(LP)/dsrc.gds
	@status=0; \
	scripts/antenna_strict.sh $(OUT)/dsrc.gds dsrc build/antenna/dsrc || status=1; \
	scripts/antenna_strict.sh $(REVB)/dsrc_revb.gds dsrc build/antenna/dsrc_revb || status=1; \
	scripts/antenna_strict.sh $(REVC)/dsrc_revc.gds dsrc build/antenna/dsrc_revc || status=1; \
	scripts/antenna_strict.sh $(G160)/dsrc.gds dsrc build/antenna/dsrc_160 || status=1; \
	scripts/antenna_strict.sh $(REVD)/dsrc_revd.gds dsrc build/antenna/dsrc_revd || status=1; \
	scripts/antenna_strict.sh $(REVD1)/dsrc_revd1.gds dsrc build/antenna/dsrc_revd1 || status=1; \
	scripts/antenna_strict.sh $(CMP)/dsrc.gds dsrc build/antenna/dsrc_compact || status=1; \
	scripts/antenna_strict.sh $(LP)/dsrc.gds dsrc build/antenna/dsrc_compact_lp || status=1; \
	exit $$status

# Stricter antenna check on a gate with a long Metal1 wire and no diode
test-antenna-strict:
	mkdir -p build/antenna/case
	python3 tests/cases/antenna_strict/long_wire.py build/antenna/case/long_wire.gds
	! scripts/antenna_strict.sh build/antenna/case/long_wire.gds dsrc build/antenna/case/run \
	    | tee build/antenna/case/long_wire.log
	grep -q "^antenna_strict: Ant.b_Metal1: 1 markers" build/antenna/case/long_wire.log
	@echo "antenna-strict rejects the gate with the long wire, as it must"

# Chip feed points for the drop analysis, from each routed DEF
FEEDS := build/feeds

$(FEEDS)/dsrc_feeds.toml: $(OUT)/route.odb scripts/chip_feeds.py
	mkdir -p $(FEEDS)
	python3 scripts/chip_feeds.py $(OUT)/route.def $@ "revision A"

$(FEEDS)/dsrc_revb_feeds.toml: $(REVB)/route.odb scripts/chip_feeds.py
	mkdir -p $(FEEDS)
	python3 scripts/chip_feeds.py $(REVB)/route.def $@ "revision B"

$(FEEDS)/dsrc_revc_feeds.toml: $(REVC)/route.odb scripts/chip_feeds.py
	mkdir -p $(FEEDS)
	python3 scripts/chip_feeds.py $(REVC)/route.def $@ "revision C"

$(FEEDS)/dsrc_160_feeds.toml: $(G160)/route.odb scripts/chip_feeds.py
	mkdir -p $(FEEDS)
	python3 scripts/chip_feeds.py $(G160)/route.def $@ "the 160 MHz speed grade"

$(FEEDS)/dsrc_revd_feeds.toml: $(REVD)/route.odb scripts/chip_feeds.py
	mkdir -p $(FEEDS)
	python3 scripts/chip_feeds.py $(REVD)/route.def $@ "revision D"

$(FEEDS)/dsrc_revd1_feeds.toml: $(REVD1)/route.odb scripts/chip_feeds.py
	mkdir -p $(FEEDS)
	python3 scripts/chip_feeds.py $(REVD1)/route.def $@ "revision D1"

$(FEEDS)/dsrc_compact_feeds.toml: $(CMP)/route.odb scripts/chip_feeds.py
	mkdir -p $(FEEDS)
	python3 scripts/chip_feeds.py $(CMP)/route.def $@ "the compact derivative"

feeds: $(FEEDS)/dsrc_feeds.toml $(FEEDS)/dsrc_revb_feeds.toml $(FEEDS)/dsrc_revc_feeds.toml $(FEEDS)/dsrc_160_feeds.toml \
    $(FEEDS)/dsrc_revd_feeds.toml $(FEEDS)/dsrc_revd1_feeds.toml $(FEEDS)/dsrc_compact_feeds.toml \
    $(FEEDS)/dsrc_compact_lp_feeds.toml

$(FEEDS)/dsrc_compact_lp_feeds.toml: $(LP)/route.odb scripts/chip_feeds.py
	mkdir -p $(FEEDS)
	python3 scripts/chip_feeds.py $(LP)/route.def $@ "the low-power spin"

# The spin's routed layout against the compact derivative's: outline, signal pins and chip feed points
# The memories may sit elsewhere in the spin, and the supply pins, which are the grid's straps, move with them, so
# the supply is compared by its feed points.
compare-compact-lp: $(CMP)/route.odb $(LP)/route.odb $(FEEDS)/dsrc_compact_feeds.toml \
    $(FEEDS)/dsrc_compact_lp_feeds.toml
	mkdir -p $(COMPARE)
	python3 scripts/compare_grade.py --no-memories --signal-pins \
	    --feeds $(FEEDS)/dsrc_compact_feeds.toml $(FEEDS)/dsrc_compact_lp_feeds.toml \
	    $(CMP)/route.def $(LP)/route.def | tee $(COMPARE)/compare_compact_lp.log

# Spin comparison with a pin moved by one database unit, a pin on another layer, a die 0.48 um narrower and a feed
# point moved 1 um east
# The cases are cut from the spin's routed layout and feed points, which must first match the compact derivative's,
# and each case must fail on its own item and on no other item.
test-compare-compact-lp: $(CMP)/route.odb $(LP)/route.odb $(FEEDS)/dsrc_compact_feeds.toml \
    $(FEEDS)/dsrc_compact_lp_feeds.toml
	mkdir -p $(COMPARE)/cases_compact_lp
	python3 tests/cases/compare_compact_lp/make_cases.py $(LP)/route.def $(FEEDS)/dsrc_compact_lp_feeds.toml \
	    $(COMPARE)/cases_compact_lp
	@python3 scripts/compare_grade.py --no-memories --signal-pins \
	    --feeds $(FEEDS)/dsrc_compact_feeds.toml $(FEEDS)/dsrc_compact_lp_feeds.toml \
	    $(CMP)/route.def $(LP)/route.def > $(COMPARE)/cases_compact_lp/base.log \
	    || { cat $(COMPARE)/cases_compact_lp/base.log; echo "compare_grade: FAIL, the spin itself differs"; exit 1; }
	@for run in pin_moved:pin_shapes pin_layer:pin_shapes die_narrower:outline feed_moved:feeds; do \
	    name=$${run%%:*}; item=$${run#*:}; log=$(COMPARE)/cases_compact_lp/$$name.log; \
	    layout=$(LP)/route.def; feeds=$(FEEDS)/dsrc_compact_lp_feeds.toml; \
	    if [ $$name = feed_moved ]; then feeds=$(COMPARE)/cases_compact_lp/feed_moved.toml; \
	    else layout=$(COMPARE)/cases_compact_lp/$$name.def; fi; \
	    if python3 scripts/compare_grade.py --no-memories --signal-pins --feeds $(FEEDS)/dsrc_compact_feeds.toml $$feeds \
	        $(CMP)/route.def $$layout > $$log; then \
	        echo "compare_grade: FAIL, the $$name case passed"; exit 1; fi; \
	    grep "^FAIL $$item:" $$log || { echo "compare_grade: FAIL, the $$name case does not fail on $$item"; exit 1; }; \
	    others=$$(grep -oE "^FAIL [a-z_]+" $$log | { grep -v "^FAIL $$item$$" || true; } | tr '\n' ' '); \
	    [ -z "$$others" ] || { echo "compare_grade: FAIL, the $$name case also fails on $$others"; exit 1; }; \
	done
	@echo "compare-compact-lp rejects the moved pin, the pin on another layer, the narrower die and the moved feed" \
	    "point, as it must"

# Floorplan and scan targets of the spin, with its die, core and signal pins held to the compact derivative's
# routed layout
LP_CHECK_STAGE ?= route
check-floorplan-compact-lp: $(LP)/$(LP_CHECK_STAGE).odb $(CMP)/route.odb
	FLOW_REVISION=compact_lp FLOW_GRADE_SETTINGS=flow/settings_compact_lp.tcl FLOW_FLOORPLAN=$(LP)/floorplan.def \
	    FLOW_PLACED=$(LP)/$(LP_CHECK_STAGE).def FLOW_REFERENCE=$(CMP)/route.def $(VIEWER) scripts/check_floorplan.tcl

# Floorplan check on the spin's placed layout with in_data[5] moved 0.84 um up the west edge
test-check-floorplan-compact-lp: $(LP)/place.odb $(CMP)/route.odb
	mkdir -p $(LP)/cases
	python3 tests/cases/floorplan/move_pin.py --pin "in_data[5]" --shift 0.84 $(LP)/place.def $(LP)/cases/pin_moved.def
	! FLOW_REVISION=compact_lp FLOW_GRADE_SETTINGS=flow/settings_compact_lp.tcl FLOW_FLOORPLAN=$(LP)/floorplan.def \
	    FLOW_PLACED=$(LP)/cases/pin_moved.def FLOW_REFERENCE=$(CMP)/route.def $(VIEWER) scripts/check_floorplan.tcl 2>&1 \
	    | tee $(LP)/cases/pin_moved.log
	grep -q "^FAIL pin_shapes: .*in_data\[5\]" $(LP)/cases/pin_moved.log
	[ "$$(grep -c '^FAIL' $(LP)/cases/pin_moved.log)" = 1 ]
	@echo "check-floorplan rejects the spin's moved pin, as it must"

# Whole sign-off of the five revisions, the speed grade and the compact derivative, both modes at every corner, and
# the project's own checks
# The hand-off views come first, because sign-off holds the committed pin orders equal to fresh ones. The layouts
# are make's prerequisites, so no flow run overlaps a sign-off run, and the own checks run once every sign-off run
# has ended. Sign-off runs go side by side, as many as SIGNOFF_JOBS, each with its own output folder and log and
# SIGNOFF_CORES cores. The largest measured peak is 15.84 GiB (runs.rst, section Sign-off resources), so the
# default takes that with 10% added, 17.5 GiB a run, and keeps 4 GiB for the rest of the machine: two runs side by
# side on 48 GiB and 15 cores.
SIGNOFF_CONFIGS := dsrc dsrc_revc dsrc_revd dsrc_revd1 dsrc_compact dsrc_compact_lp dsrc_revb dsrc_160
SIGNOFF_PEAK_GIB ?= 17.5
SIGNOFF_RESERVE_GIB ?= 4
SIGNOFF_CORES ?= 7
SIGNOFF_JOBS ?= $(shell scripts/signoff_jobs.sh $(SIGNOFF_PEAK_GIB) $(SIGNOFF_RESERVE_GIB) $(SIGNOFF_CORES))

signoff: $(OUT)/dsrc.gds $(REVB)/dsrc_revb.gds $(REVC)/dsrc_revc.gds $(REVC)/design.json $(REVC_RTL) $(G160)/dsrc.gds \
        $(G160)/design.json $(REVD)/dsrc_revd.gds $(REVD1)/dsrc_revd1.gds $(REVD1)/design.json $(REVD1)/synth/dsrc.v \
        $(REVD1_RTL) $(CMP)/dsrc.gds $(LP)/dsrc.gds $(LP)/design.json $(LP_RTL) feeds
	@status=0; \
	$(MAKE) --no-print-directory handoff || status=1; \
	mkdir -p build/signoff build/measure; \
	echo "signoff: $(words $(SIGNOFF_CONFIGS)) configurations, $(SIGNOFF_JOBS) side by side with $(SIGNOFF_CORES) cores each"; \
	for config in $(SIGNOFF_CONFIGS); do \
	    while [ "$$(jobs -rp | wc -l)" -ge $(SIGNOFF_JOBS) ]; do sleep 10; done; \
	    echo "signoff: start signoff/$$config.toml at $$(date +%T)"; \
	    rm -f build/measure/$$config.json; \
	    python3 scripts/measure_run.py --name $$config --out build/measure/$$config.json -- \
	        signoff run signoff/$$config.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) > build/signoff/$$config.log 2>&1 & \
	done; \
	wait; \
	for config in $(SIGNOFF_CONFIGS); do \
	    echo "signoff: signoff/$$config.toml"; tail -n 2 build/signoff/$$config.log; \
	    grep -q '"status": 0,' build/measure/$$config.json 2>/dev/null || status=1; \
	done; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# Checks that the sign-off command does not make, on the same builds
# Revisions A and B and the speed grade have one RTL, so the four-state check runs once for them.
OWN_CHECKS := scan-shift scan-shift-revb scan-shift-revc xcheck xcheck-revc clock-report clock-report-revb \
    clock-report-revc check-floorplan check-floorplan-revb compare-revb compare-revc check-tm2 check-tm2-revb \
    check-tm2-revc equiv-revb equiv-revc scan-shift-160 clock-report-160 check-floorplan-160 check-tm2-160 compare-160 \
    equiv-160 scan-shift-revd scan-shift-revd1 clock-report-revd clock-report-revd1 check-floorplan-revd \
    check-floorplan-revd1 check-tm2-revd check-tm2-revd1 compare-revd compare-revd1 equiv-revd equiv-revd1 \
    spare-report-revd mask-diff-revd1 xcheck-revd1 scan-shift-compact clock-report-compact check-floorplan-compact \
    check-tm2-compact equiv-compact spare-report-compact scan-shift-lp clock-report-lp check-floorplan-compact-lp \
    check-tm2-lp equiv-lp spare-report-lp compare-compact-lp xcheck-lp test-spare-report-lp

own-checks: $(OUT)/dsrc.gds $(REVB)/dsrc_revb.gds $(REVC)/dsrc_revc.gds $(G160)/dsrc.gds $(REVD)/dsrc_revd.gds \
        $(REVD1)/dsrc_revd1.gds $(CMP)/dsrc.gds $(LP)/dsrc.gds
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	    echo "own-checks: $$check"; \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: FAIL in$$failed"; exit 1; fi; \
	echo "own-checks: PASS, $(words $(OWN_CHECKS)) checks"

scan-shift-revb: $(REVB)/route.odb
	$(MAKE) --no-print-directory scan-shift SCAN_DB=$(REVB)/route.odb CHECKS=build/checks/revb

clock-report-revb: $(REVB)/route.odb
	$(MAKE) --no-print-directory clock-report CLOCK_DB=$(REVB)/route.odb CHECKS=build/checks/revb

check-floorplan-revb: $(REVB)/route.odb
	FLOW_REVISION=B FLOW_FLOORPLAN=$(OUT)/floorplan.def FLOW_PLACED=$(REVB)/route.def \
	    $(VIEWER) scripts/check_floorplan.tcl

check-tm2-revb: $(REVB)/dsrc_revb.gds
	$(MAKE) --no-print-directory check-tm2 GDS=$(REVB)/dsrc_revb.gds

# Pictures of the placed and routed layouts
$(OUT)/%.png: $(OUT)/%.odb flow/picture.tcl
	FLOW_DEF=$(OUT)/$*.def FLOW_IMAGE=$@ $(VIEWER) flow/picture.tcl > $(OUT)/$*_picture.log 2>&1

picture: $(OUT)/place.png

# Small pictures of both routed layouts for the documents, at one scale, side by side
doc/%_route.png: $(OUT)/route.png $(REVB)/route.png
	convert $(if $(filter dsrc_revb,$*),$(REVB),$(OUT))/route.png -strip -resize 700x -colors 64 $@

doc/dsrc_revisions.png: doc/dsrc_route.png doc/dsrc_revb_route.png
	convert -background white -gravity south doc/dsrc_route.png -size 40x10 xc:white doc/dsrc_revb_route.png \
	    +append -strip +dither -colors 64 PNG8:$@

# Revision A beside the speed grade, at one scale
ifneq ($(OUT),$(G160))
$(G160)/route.png: $(G160)/route.odb flow/picture.tcl
	FLOW_DEF=$(G160)/route.def FLOW_IMAGE=$@ $(VIEWER) flow/picture.tcl > $(G160)/route_picture.log 2>&1
endif

doc/dsrc_160_route.png: $(G160)/route.png
	convert $< -strip -resize 700x -colors 64 $@

doc/dsrc_160_grade.png: doc/dsrc_route.png doc/dsrc_160_route.png
	convert -background white -gravity south doc/dsrc_route.png -size 40x10 xc:white doc/dsrc_160_route.png \
	    +append -strip +dither -colors 64 PNG8:$@

doc-pictures: doc/dsrc_revisions.png doc/dsrc_revc_eco.png doc/dsrc_160_grade.png doc/dsrc_revd_spares.png \
    doc/dsrc_revd1_fix.png doc/dsrc_revd1_fix_zoom.png doc/dsrc_compact_revb.png doc/dsrc_compact_congestion_groute.png \
    doc/dsrc_levels.png doc/dsrc_compact_lp.png

# Revision A, revision B and the compact derivative at one scale, for the README
doc/dsrc_levels.png: doc/dsrc_route.png doc/dsrc_revb_route.png doc/dsrc_compact_route.png
	convert -background white -gravity south doc/dsrc_route.png -size 40x10 xc:white doc/dsrc_revb_route.png \
	    -size 40x10 xc:white doc/dsrc_compact_route.png +append -resize 1200x -strip +dither -colors 64 PNG8:$@

# Setup slack by path class and by unit at placement, behind the tree and on global routes
path-classes: $(OUT)/groute.odb scripts/path_classes.tcl $(LAYOUT_HOOK_FILES)
	@for run in place:0:0 cts:1:0 groute:1:1; do \
	    stage=$${run%%:*}; flags=$${run#*:}; \
	    echo "path-classes: $(OUT)/$$stage.odb"; \
	    CLASS_TREE=$${flags%%:*} CLASS_ROUTE=$${flags#*:} CLASS_REPORT=$(OUT)/$$stage.classes.rpt \
	        FLOW_INPUT_DB=$(OUT)/$$stage.odb FLOW_SDC=$(SDC) $(call layout,scripts/path_classes.tcl) \
	        > $(OUT)/$$stage.classes.log 2>&1 || { tail -20 $(OUT)/$$stage.classes.log; exit 1; }; \
	    cat $(OUT)/$$stage.classes.rpt; \
	done

# Equivalence of the placed netlist with the RTL
$(OUT)/equiv.stamp: $(OUT)/place.odb FORCE
	@scripts/stamp.sh $@ $(OUT)/place.v $(RTL) tools/equiv.sh flow/equiv_netlist.tcl

$(OUT)/equiv/passed: $(OUT)/equiv.stamp
	@echo "equiv: placed netlist against the RTL"
	FLOW_INPUT_DB=$(OUT)/place.odb FLOW_SDC=$(SDC) FLOW_OUT=$(OUT)/place_noscan.v \
	    $(call layout,flow/equiv_netlist.tcl) > $(OUT)/equiv_netlist.log 2>&1
	$(call prove_equal,$(OUT)/place_noscan.v,$(OUT)/synth/stages,$(OUT)/equiv,$(RTL))
	touch $@

equiv: $(OUT)/equiv/passed

# Sign-off of the constraints on the placed layout
early: $(OUT)/place.odb
	signoff run signoff/dsrc.toml --early $(OUT)/place.def -j 4

# Floorplan and scan targets
check-floorplan: $(OUT)/place.odb
	FLOW_FLOORPLAN=$(OUT)/floorplan.def FLOW_PLACED=$(OUT)/place.def \
	    $(VIEWER) scripts/check_floorplan.tcl

# Floorplan check on a placed layout with a west pin moved above the side limit
test-check-floorplan: $(OUT)/place.odb
	mkdir -p $(OUT)/cases
	tclsh tests/cases/floorplan/pin_above_limit.tcl $(OUT)/place.def $(OUT)/cases/pin_above_limit.def
	! FLOW_FLOORPLAN=$(OUT)/floorplan.def FLOW_PLACED=$(OUT)/cases/pin_above_limit.def \
	    $(VIEWER) scripts/check_floorplan.tcl 2>&1 | tee $(OUT)/cases/pin_above_limit.log
	grep -q "FAIL side_pin_height" $(OUT)/cases/pin_above_limit.log
	@echo "check-floorplan rejects the high side pin, as it must"

# Model self-test, and the committed vectors against a fresh generation
model:
	python3 model/test_model.py
	python3 model/make_vectors.py
	python3 model/make_directed.py
	git diff --exit-code --stat -- tests/cases

# Testbench through the sign-off command
bench:
	signoff run signoff/dsrc.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/bench

# Testbench on the low-power spin's patched RTL, through the sign-off command
bench-lp: $(LP)/design.json $(LP_RTL)
	signoff run signoff/dsrc_compact_lp.toml --only lock,design,bench -j 4 --out build/signoff/bench_lp

# Patched testbench on the patched RTL of revision C, through the sign-off command and then with the internal
# checks, whose check of a clamp in a clear's cycle needs the RTL's hierarchy
bench-revc: $(REVC)/design.json $(REVC_RTL)
	signoff run signoff/dsrc_revc.toml --only lock,design,bench -j 4 --out build/signoff/bench_revc
	ln -sfn $(CURDIR)/tests $(REVC)/tests
	BENCH_BUILD=$(CURDIR)/build/bench_revc $(REVC)/tb/run_bench.sh | tee build/bench_revc.log
	grep -q "clear met a clamp event" build/bench_revc/test_overload_channels-seed_12.log

# Picture of revision C's added and removed cells over its layout
doc/dsrc_revc_eco.png: $(REVC)/route.odb $(REVB)/route.odb scripts/eco_picture.py
	python3 scripts/eco_picture.py $(REVB)/route.def $(REVC)/route.def --patch $(REVC)/patch.json --out $(REVC)/eco.png
	convert $(REVC)/eco.png -strip -resize 700x -colors 64 PNG8:$@

# Pictures of revision D's spare cells by kind and of revision D1's fix on them
doc/dsrc_revd_spares.png: $(REVD)/route.odb scripts/spare_picture.py
	python3 scripts/spare_picture.py spares $(REVD)/route.def --out $(REVD)/spares.png
	convert $(REVD)/spares.png -strip -resize 900x -colors 64 PNG8:$@

doc/dsrc_revd1_fix.png: $(REVD1)/route.odb scripts/spare_picture.py
	python3 scripts/spare_picture.py fix $(REVD1)/route.def --gates $(REVD1)/fix_gates.txt --out $(REVD1)/fix.png
	convert $(REVD1)/fix.png -strip -resize 900x -colors 64 PNG8:$@

doc/dsrc_revd1_fix_zoom.png: $(REVD1)/route.odb scripts/spare_picture.py
	python3 scripts/spare_picture.py fix $(REVD1)/route.def --gates $(REVD1)/fix_gates.txt --window auto \
	    --out $(REVD1)/fix_zoom.png
	convert $(REVD1)/fix_zoom.png -strip -resize 900x -colors 64 PNG8:$@

ci:
	scripts/ci.sh

clean:
	rm -rf $(OUT)

# Scan shift, unknown-state and clock checks
CHECKS ?= build/checks
KIT_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $(foreach size,256x16 256x32 256x48 256x64,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_$(size)_c2_bm_bist.v) \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SCAN_BENCH := tests/scan/scan_shift_tb.sv
XCHECK_BENCH := tests/xcheck/xcheck_tb.sv

.PHONY: scan-shift test-scan-shift test-scan-inverter xcheck test-xcheck clock-report test-clock-report own-checks scan-shift-revb \
    clock-report-revb check-floorplan-revb check-tm2-revb

# Placed netlist and the chain lengths of the layout
SCAN_DB ?= $(OUT)/place.odb

$(CHECKS)/scan/chains.f: $(SCAN_DB) scripts/scan_netlist.tcl
	@echo "scan-shift: netlist and chains of $(SCAN_DB)"
	mkdir -p $(CHECKS)/scan
	FLOW_INPUT_DB=$(SCAN_DB) CHECK_OUT=$(CHECKS)/scan $(call layout,scripts/scan_netlist.tcl) \
	    > $(CHECKS)/scan/netlist.log 2>&1 || { tail -20 $(CHECKS)/scan/netlist.log; echo "scan_shift: FAIL, no netlist"; exit 1; }
	@grep "^scan_netlist:" $(CHECKS)/scan/netlist.log

# Scan shift through every chain of the placed netlist
scan-shift: $(CHECKS)/scan/chains.f
	set +e; $(call simulate,scan_shift_tb,$(KIT_MODELS),-f $< $(SCAN_BENCH) $(CHECKS)/scan/dsrc_placed.v) 2>&1 \
	    | tee $(CHECKS)/scan/shift.log; scripts/sim_verdict.sh scan_shift $(CHECKS)/scan/shift.log $${PIPESTATUS[0]}

# Scan shift on a netlist whose clock gates ignore scan_en
test-scan-shift: $(CHECKS)/scan/chains.f
	mkdir -p $(CHECKS)/cases/scan_gates_off
	tclsh tests/cases/scan_gates_off/tie_test_enables.tcl $(CHECKS)/scan/dsrc_placed.v \
	    $(CHECKS)/cases/scan_gates_off/dsrc_placed.v
	set +e; $(call simulate,scan_shift_tb,$(KIT_MODELS),-f $< $(SCAN_BENCH) $(CHECKS)/cases/scan_gates_off/dsrc_placed.v) \
	    > $(CHECKS)/cases/scan_gates_off/shift.log 2>&1; \
	    ! scripts/sim_verdict.sh scan_shift $(CHECKS)/cases/scan_gates_off/shift.log $$?
	grep -E "^scan_shift: (chain [0-9]+:|FAIL)" $(CHECKS)/cases/scan_gates_off/shift.log
	@echo "scan-shift rejects the netlist whose clock gates ignore scan_en, as it must"

# Scan chain trace on a layout with one inverter in chain 0
test-scan-inverter: $(SCAN_DB)
	mkdir -p $(CHECKS)/cases/scan_inverter
	FLOW_INPUT_DB=$(SCAN_DB) CASE_OUT=$(CHECKS)/cases/scan_inverter/layout.odb \
	    $(call layout,tests/cases/scan_inverter/insert_inverter.tcl) > $(CHECKS)/cases/scan_inverter/case.log 2>&1
	! FLOW_INPUT_DB=$(CHECKS)/cases/scan_inverter/layout.odb CHECK_OUT=$(CHECKS)/cases/scan_inverter \
	    $(call layout,scripts/scan_netlist.tcl) > $(CHECKS)/cases/scan_inverter/netlist.log 2>&1
	grep -E "odd number of inverters" $(CHECKS)/cases/scan_inverter/netlist.log
	@echo "scan-shift's chain trace rejects the chain with one inverter, as it must"

# Four-state simulation of the RTL through both resets
xcheck:
	mkdir -p $(CHECKS)/xcheck
	set +e; $(call simulate,xcheck_tb,$(KIT_MODELS),$(XCHECK_BENCH) $(RTL)) 2>&1 \
	    | tee $(CHECKS)/xcheck/xcheck.log; scripts/sim_verdict.sh xcheck $(CHECKS)/xcheck/xcheck.log $${PIPESTATUS[0]}

# Four-state simulation with an output valid flag that keeps its value in reset
test-xcheck:
	mkdir -p $(CHECKS)/cases/xcheck_valid_reset
	tclsh tests/cases/xcheck_valid_reset/drop_valid_reset.tcl rtl/dsrc_output.v \
	    $(CHECKS)/cases/xcheck_valid_reset/dsrc_output.v
	set +e; $(call simulate,xcheck_tb,$(KIT_MODELS),$(XCHECK_BENCH) $(filter-out rtl/dsrc_output.v,$(RTL)) \
	    $(CHECKS)/cases/xcheck_valid_reset/dsrc_output.v) > $(CHECKS)/cases/xcheck_valid_reset/xcheck.log 2>&1; \
	    ! scripts/sim_verdict.sh xcheck $(CHECKS)/cases/xcheck_valid_reset/xcheck.log $$?
	grep -E "^xcheck: (.* unknown|FAIL)" $(CHECKS)/cases/xcheck_valid_reset/xcheck.log
	@echo "xcheck rejects the output valid flag without reset, as it must"

# Clock trees of the latest layout, in both modes at both corners
CLOCK_DB = $(firstword $(wildcard $(OUT)/route.odb $(OUT)/cts.odb) $(OUT)/place.odb)

clock-report:
	@echo "clock-report: $(CLOCK_DB)"
	mkdir -p $(CHECKS)/clock
	@failed=0; \
	for run in func:$(SDC) shift:$(SDC_SHIFT); do \
	    mode=$${run%%:*}; \
	    for corner in slow fast; do \
	        name=$(CHECKS)/clock/$${mode}_$$corner; \
	        CLOCK_MODE=$$mode CLOCK_CORNER=$$corner CLOCK_SDC=$${run#*:} CLOCK_DB=$(CLOCK_DB) CLOCK_REPORT=$$name.rpt \
	            $(call layout,scripts/clock_report.tcl) > $$name.log 2>&1 || failed=$$((failed + 1)); \
	        grep "^clock_report: $$mode $$corner:" $$name.log || true; \
	        [ -f $$name.rpt ] && cat $$name.rpt; \
	        grep -E "^clock_report: (PASS|FAIL)" $$name.log || echo "clock_report: FAIL, $$mode $$corner did not finish (log $$name.log)"; \
	    done; \
	done; \
	if [ $$failed -eq 0 ]; then echo "clock_report: PASS in both modes at both corners"; \
	else echo "clock_report: FAIL, $$failed of 4 mode and corner runs failed"; exit 1; fi

# Clock report on the tree stage's layout with one west link register clocked late
# The case adds unrouted buffers, which extraction refuses on a routed layout, so it runs before routing.
CLOCK_CASE_DB ?= $(OUT)/cts.odb

test-clock-report: $(CLOCK_CASE_DB)
	mkdir -p $(CHECKS)/cases/clock_port_skew
	FLOW_INPUT_DB=$(CLOCK_CASE_DB) FLOW_SDC=$(SDC) CASE_OUT=$(CHECKS)/cases/clock_port_skew/layout.odb \
	    $(call layout,tests/cases/clock_port_skew/delay_port_register.tcl) > $(CHECKS)/cases/clock_port_skew/case.log 2>&1
	! CLOCK_MODE=func CLOCK_CORNER=slow CLOCK_SDC=$(SDC) CLOCK_DB=$(CHECKS)/cases/clock_port_skew/layout.odb \
	    CLOCK_REPORT=$(CHECKS)/cases/clock_port_skew/func_slow.rpt $(call layout,scripts/clock_report.tcl) \
	    > $(CHECKS)/cases/clock_port_skew/func_slow.log 2>&1
	grep -E "^clock_report: (func slow: fault|FAIL)" $(CHECKS)/cases/clock_port_skew/func_slow.log
	grep -q "west link registers .* off the mean" $(CHECKS)/cases/clock_port_skew/func_slow.log
	@echo "clock-report rejects the late west link register, as it must"

# Revision B comparison and TopMetal2
COMPARE := build/compare
REVA_DEF ?= $(OUT)/route.def
REVB_DEF ?= $(OUT)/revb/route.def
GDS ?= $(OUT)/dsrc.gds
REVB_CASE_SOURCE = $(if $(wildcard $(REVB_DEF)),$(REVB_DEF),--cut $(REVA_DEF))

.PHONY: compare-revb test-compare-revb compare-revc test-compare-revc check-tm2 test-check-tm2

# Revision B against revision A: pins, outline, memories and cells
compare-revb:
	mkdir -p $(COMPARE)
	python3 scripts/compare_revb.py --report $(COMPARE)/revb_instances.rpt $(REVA_DEF) $(REVB_DEF) \
	    | tee $(COMPARE)/compare_revb.log

# Comparison with one memory moved and with one west pin shifted
# Each case must fail on its own item and on no other item than the base case fails on.
test-compare-revb:
	mkdir -p $(COMPARE)/cases
	python3 tests/cases/compare_revb/make_cases.py $(REVB_CASE_SOURCE) $(COMPARE)/cases
	python3 scripts/compare_revb.py $(REVA_DEF) $(COMPARE)/cases/base.def > $(COMPARE)/cases/base.log || true
	grep -E "^(FAIL|compare_revb: (PASS|FAIL))" $(COMPARE)/cases/base.log
	@for run in sram_moved:memories west_pin_shifted:side_pins; do \
	    name=$${run%%:*}; item=$${run#*:}; log=$(COMPARE)/cases/$$name.log; \
	    if python3 scripts/compare_revb.py $(REVA_DEF) $(COMPARE)/cases/$$name.def > $$log; then \
	        echo "compare_revb: FAIL, the $$name case passed"; exit 1; fi; \
	    grep "^FAIL $$item:" $$log || { echo "compare_revb: FAIL, the $$name case does not fail on $$item"; exit 1; }; \
	    new=$$(comm -13 <(grep -oE "^FAIL [a-z_]+" $(COMPARE)/cases/base.log | sort) \
	        <(grep -oE "^FAIL [a-z_]+" $$log | sort) | tr '\n' ' '); \
	    [ "$$new" = "FAIL $$item " ] || { echo "compare_revb: FAIL, the $$name case fails on $$new"; exit 1; }; \
	done
	@echo "compare-revb rejects the moved memory and the shifted west pin, as it must"

# Revision C against revision B: pins, outline, memories, and the cells that the ECO moved, removed and added
compare-revc:
	mkdir -p $(COMPARE)
	python3 scripts/compare_revc.py --patch $(OUT)/revc/patch.json --report $(COMPARE)/revc_instances.rpt \
	    $(REVB_DEF) $(OUT)/revc/route.def | tee $(COMPARE)/compare_revc.log

# Comparison with one memory moved, one pin moved and a stray cell of each kind
# Each case must fail on its own item and on no other item than the real run fails on.
test-compare-revc:
	mkdir -p $(COMPARE)/revc_cases
	python3 tests/cases/compare_revc/make_cases.py $(OUT)/revc/route.def $(COMPARE)/revc_cases
	python3 scripts/compare_revc.py --patch $(OUT)/revc/patch.json $(REVB_DEF) $(OUT)/revc/route.def \
	    > $(COMPARE)/revc_cases/real.log || true
	grep -E "^(FAIL|compare_revc: (PASS|FAIL))" $(COMPARE)/revc_cases/real.log
	@for run in sram_moved:memories pin_moved:pins stray_nand:cells_added stray_buffer:cells_added; do \
	    name=$${run%%:*}; item=$${run#*:}; log=$(COMPARE)/revc_cases/$$name.log; \
	    if python3 scripts/compare_revc.py --patch $(OUT)/revc/patch.json $(REVB_DEF) \
	        $(COMPARE)/revc_cases/$$name.def > $$log; then \
	        echo "compare_revc: FAIL, the $$name case passed"; exit 1; fi; \
	    grep "^FAIL $$item:" $$log \
	        || { echo "compare_revc: FAIL, the $$name case does not fail on $$item"; exit 1; }; \
	    new=$$(comm -13 <(grep -oE "^FAIL [a-z_]+" $(COMPARE)/revc_cases/real.log | sort) \
	        <(grep -oE "^FAIL [a-z_]+" $$log | sort) | tr '\n' ' '); \
	    [ "$$new" = "FAIL $$item " ] || { echo "compare_revc: FAIL, the $$name case fails on $$new"; exit 1; }; \
	done
	@echo "compare-revc rejects the moved memory, the moved pin and both stray cells, as it must"

# TopMetal2 shapes anywhere in a GDS
check-tm2:
	$(PYTHON_EXE) scripts/check_tm2.py $(GDS)

# TopMetal2 check on a copy of the GDS with one rectangle in a child cell
test-check-tm2:
	mkdir -p $(COMPARE)/cases
	$(PYTHON_EXE) tests/cases/tm2_shape/add_tm2_shape.py $(GDS) $(COMPARE)/cases/tm2_shape.gds
	! $(PYTHON_EXE) scripts/check_tm2.py $(COMPARE)/cases/tm2_shape.gds 2>&1 | tee $(COMPARE)/cases/tm2_shape.log
	grep -q "^check_tm2: 134/0 .*: 1 shapes$$" $(COMPARE)/cases/tm2_shape.log
	grep -q "^check_tm2: FAIL, 1 TopMetal2 shapes" $(COMPARE)/cases/tm2_shape.log
	@echo "check-tm2 rejects the TopMetal2 rectangle, as it must"

# Hand-off views
# The variables name one revision's final files, revision A's by default. make handoff-revb passes revision B's.
HANDOFF_NAME ?= dsrc
HANDOFF_DB ?= $(OUT)/route.odb
HANDOFF_DEF ?= $(OUT)/route.def
HANDOFF_GDS ?= $(OUT)/dsrc.gds
HANDOFF_OUT ?= build/handoff/$(HANDOFF_NAME)
HANDOFF_WORK ?= build/handoff/work/$(HANDOFF_NAME)
HANDOFF_CASES ?= build/handoff_cases
HANDOFF_LIMIT := timeout 600

# Extraction corners as sign-off takes them, each with its factor on the nominal capacitance
HANDOFF_RC := slow_1p08V_125C:1.12 typ_1p20V_25C:1 fast_1p32V_m40C:0.88
HANDOFF_RC_slow := slow_1p08V_125C
HANDOFF_RC_fast := fast_1p32V_m40C
HANDOFF_CORNERS := slow fast
HANDOFF_MODES := func shift
HANDOFF_SDC_func := $(SDC)
HANDOFF_SDC_shift := $(SDC_SHIFT)

handoff_prefix = $(HANDOFF_OUT)/$(HANDOFF_NAME)
handoff_rc_names = $(foreach rc,$(HANDOFF_RC),$(firstword $(subst :, ,$(rc))))
handoff_views_of = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(1)$(mode)_$(corner)$(2)))
HANDOFF_SPEFS = $(foreach rc,$(handoff_rc_names),$(handoff_prefix).$(rc).spef)
HANDOFF_LIBS = $(call handoff_views_of,$(handoff_prefix).,.lib)
HANDOFF_FIGURES = $(call handoff_views_of,$(HANDOFF_WORK)/,.tsv)
HANDOFF_LAYOUT_VIEWS = $(addprefix $(handoff_prefix).,lef v physical.v pins.csv)
HANDOFF_VIEWS = $(handoff_prefix).gds $(HANDOFF_LAYOUT_VIEWS) \
    $(foreach mode,$(HANDOFF_MODES),$(handoff_prefix).$(mode).sdc) $(HANDOFF_LIBS) $(HANDOFF_SPEFS)
handoff_mode_of = $(word 1,$(subst _, ,$(1)))
handoff_corner_of = $(word 2,$(subst _, ,$(1)))
HANDOFF_CORNER_RUN = HANDOFF_DB=$(HANDOFF_DB) HANDOFF_MODE=$(call handoff_mode_of,$*) \
    HANDOFF_CORNER=$(call handoff_corner_of,$*) HANDOFF_SDC=$(HANDOFF_WORK)/$(call handoff_mode_of,$*).sdc \
    HANDOFF_SPEF=$(handoff_prefix).$(HANDOFF_RC_$(call handoff_corner_of,$*)).spef

.PHONY: handoff-lp handoff handoff-views handoff-revb handoff-revc handoff-160 handoff-revd handoff-revd1 handoff-compact check-views test-check-views

# GDS that sign-off reads
$(handoff_prefix).gds: $(HANDOFF_GDS)
	mkdir -p $(@D)
	cp $< $@

# DEF written with the database
$(HANDOFF_DEF): $(HANDOFF_DB)

# Wires of the final layout at every extraction corner
$(HANDOFF_SPEFS) &: $(HANDOFF_DEF) flow/handoff_extract.tcl
	@echo "handoff: extraction of $(HANDOFF_DEF)"
	mkdir -p $(HANDOFF_OUT) $(HANDOFF_WORK)
	HANDOFF_DEF=$(HANDOFF_DEF) HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_PREFIX=$(handoff_prefix) HANDOFF_RC="$(HANDOFF_RC)" \
	    $(HANDOFF_LIMIT) $(VIEWER) flow/handoff_extract.tcl > $(HANDOFF_WORK)/extract.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/extract.log; exit 1; }
	@grep "^handoff:" $(HANDOFF_WORK)/extract.log

# Abstract, netlists and pin order
$(HANDOFF_LAYOUT_VIEWS) &: $(HANDOFF_DB) flow/handoff_views.tcl
	@echo "handoff: abstract, netlists and pin order of $(HANDOFF_DB)"
	mkdir -p $(HANDOFF_OUT) $(HANDOFF_WORK)
	HANDOFF_DB=$(HANDOFF_DB) HANDOFF_NAME=$(HANDOFF_NAME) HANDOFF_PREFIX=$(handoff_prefix) \
	    $(HANDOFF_LIMIT) $(call layout,flow/handoff_views.tcl) > $(HANDOFF_WORK)/views.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/views.log; exit 1; }
	@grep "^handoff:" $(HANDOFF_WORK)/views.log

# Constraints of each mode as the timer holds them, and the copy without port drivers that the timing views are
# written from
define handoff_mode_rules
$(handoff_prefix).$(1).sdc: $(2) $(HANDOFF_DB) $(HANDOFF_SPEFS) flow/handoff_setup.tcl flow/handoff_sdc.tcl
	mkdir -p $$(@D) $(HANDOFF_WORK)
	HANDOFF_DB=$(HANDOFF_DB) HANDOFF_CORNER=slow HANDOFF_SDC=$(2) HANDOFF_SDC_OUT=$$@ \
	    HANDOFF_SPEF=$(handoff_prefix).$(HANDOFF_RC_slow).spef \
	    $(HANDOFF_LIMIT) $$(call layout,flow/handoff_sdc.tcl) > $(HANDOFF_WORK)/$(1).sdc.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/$(1).sdc.log; exit 1; }
	@$(call check_log,$(HANDOFF_WORK)/$(1).sdc.log)
	! grep -n "^source" $$@

$(HANDOFF_WORK)/$(1).sdc: $(2)
	mkdir -p $$(@D)
	sed '/^\s*set_driving_cell/d' $$< > $$@
	! grep -n set_driving_cell $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_mode_rules,$(mode),$(HANDOFF_SDC_$(mode)))))

# Timing view of each mode and corner, in a session of its own with that corner alone
$(handoff_prefix).%.lib: $(HANDOFF_DB) $(HANDOFF_SPEFS) $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/$(mode).sdc) \
        flow/handoff_setup.tcl flow/handoff_model.tcl
	$(HANDOFF_CORNER_RUN) HANDOFF_LIBRARY=$(HANDOFF_NAME)_$* HANDOFF_LIB=$@ \
	    $(HANDOFF_LIMIT) $(call layout,flow/handoff_model.tcl) > $(HANDOFF_WORK)/$*.lib.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/$*.lib.log; exit 1; }
	@$(call check_log,$(HANDOFF_WORK)/$*.lib.log)
	@grep "^handoff:" $(HANDOFF_WORK)/$*.lib.log

# Flat port timing of each mode and corner, for the view check
$(HANDOFF_WORK)/%.tsv: $(HANDOFF_DB) $(HANDOFF_SPEFS) $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/$(mode).sdc) \
        flow/handoff_setup.tcl scripts/check_views.tcl
	$(HANDOFF_CORNER_RUN) HANDOFF_FIGURES=$@ \
	    $(HANDOFF_LIMIT) $(call layout,scripts/check_views.tcl) > $(HANDOFF_WORK)/$*.tsv.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/$*.tsv.log; exit 1; }
	@$(call check_log,$(HANDOFF_WORK)/$*.tsv.log)
	@grep "^check_views:" $(HANDOFF_WORK)/$*.tsv.log

# Views held to each other and to the flat timing
HANDOFF_CHECK = python3 scripts/check_views.py --name $(HANDOFF_NAME) --def $(HANDOFF_DEF) --gds $(HANDOFF_GDS) \
    --figures $(HANDOFF_WORK) --modes $(HANDOFF_MODES) --corners $(HANDOFF_CORNERS) --rc $(handoff_rc_names)

check-views: $(HANDOFF_VIEWS) $(HANDOFF_FIGURES) scripts/check_views.py
	$(HANDOFF_CHECK) --views $(HANDOFF_OUT)

# Views of one revision, revision A's unless the variables name another
handoff-views: $(HANDOFF_VIEWS) check-views
	@echo "handoff: views of $(HANDOFF_NAME) in $(HANDOFF_OUT)"
	@ls -l $(HANDOFF_VIEWS) | awk '{printf "%12d  %s\n", $$5, $$NF}'

handoff-revb: $(REVB)/dsrc_revb.gds
	$(MAKE) --no-print-directory handoff-views HANDOFF_NAME=dsrc_revb HANDOFF_DB=$(REVB)/route.odb \
	    HANDOFF_DEF=$(REVB)/route.def HANDOFF_GDS=$(REVB)/dsrc_revb.gds

handoff-revc: $(REVC)/dsrc_revc.gds
	$(MAKE) --no-print-directory handoff-views HANDOFF_NAME=dsrc_revc HANDOFF_DB=$(REVC)/route.odb \
	    HANDOFF_DEF=$(REVC)/route.def HANDOFF_GDS=$(REVC)/dsrc_revc.gds

# The grade's views are written from its own constraints.
handoff-160: $(G160)/dsrc.gds
	$(MAKE) --no-print-directory handoff-views HANDOFF_NAME=dsrc_160 HANDOFF_DB=$(G160)/route.odb \
	    HANDOFF_DEF=$(G160)/route.def HANDOFF_GDS=$(G160)/dsrc.gds SDC=constraints/dsrc_160_func.sdc \
	    SDC_SHIFT=constraints/dsrc_160_shift.sdc

handoff-revd: $(REVD)/dsrc_revd.gds
	$(MAKE) --no-print-directory handoff-views HANDOFF_NAME=dsrc_revd HANDOFF_DB=$(REVD)/route.odb \
	    HANDOFF_DEF=$(REVD)/route.def HANDOFF_GDS=$(REVD)/dsrc_revd.gds

handoff-revd1: $(REVD1)/dsrc_revd1.gds
	$(MAKE) --no-print-directory handoff-views HANDOFF_NAME=dsrc_revd1 HANDOFF_DB=$(REVD1)/route.odb \
	    HANDOFF_DEF=$(REVD1)/route.def HANDOFF_GDS=$(REVD1)/dsrc_revd1.gds

# Views of the five revisions and the speed grade
handoff-compact: $(CMP)/dsrc.gds
	$(MAKE) --no-print-directory handoff-views HANDOFF_NAME=dsrc_compact HANDOFF_DB=$(CMP)/route.odb \
	    HANDOFF_DEF=$(CMP)/route.def HANDOFF_GDS=$(CMP)/dsrc.gds

handoff-lp: $(LP)/dsrc.gds
	$(MAKE) --no-print-directory handoff-views HANDOFF_NAME=dsrc_compact_lp HANDOFF_DB=$(LP)/route.odb \
	    HANDOFF_DEF=$(LP)/route.def HANDOFF_GDS=$(LP)/dsrc.gds

handoff: $(OUT)/dsrc.gds $(REVB)/dsrc_revb.gds $(REVC)/dsrc_revc.gds $(G160)/dsrc.gds $(REVD)/dsrc_revd.gds \
        $(REVD1)/dsrc_revd1.gds $(CMP)/dsrc.gds $(LP)/dsrc.gds
	$(MAKE) --no-print-directory handoff-views
	$(MAKE) --no-print-directory handoff-revb
	$(MAKE) --no-print-directory handoff-revc
	$(MAKE) --no-print-directory handoff-160
	$(MAKE) --no-print-directory handoff-revd
	$(MAKE) --no-print-directory handoff-revd1
	$(MAKE) --no-print-directory handoff-compact
	$(MAKE) --no-print-directory handoff-lp

# View check on copies of the views with two pins swapped in the pin order, one pin moved in the abstract and the
# slow functional Liberty in place of the fast one
test-check-views: $(HANDOFF_VIEWS) $(HANDOFF_FIGURES)
	@for run in swapped_pins:pins moved_pin:lef slow_as_fast:liberty; do \
	    case=$${run%%:*}; item=$${run#*:}; folder=$(HANDOFF_CASES)/$$case; \
	    rm -rf $$folder; mkdir -p $$folder; cp -as $(abspath $(HANDOFF_OUT))/. $$folder/; \
	    python3 tests/cases/handoff_views/make_case.py $$case $$folder $(HANDOFF_NAME); \
	    if $(HANDOFF_CHECK) --views $$folder > $$folder.log 2>&1; then \
	        cat $$folder.log; echo "check_views: FAIL, the $$case case passed"; exit 1; fi; \
	    grep -A2 "^FAIL $$item" $$folder.log \
	        || { cat $$folder.log; echo "check_views: FAIL, the $$case case does not fail on $$item"; exit 1; }; \
	done
	@echo "check-views rejects the swapped pins, the moved pin and the slow Liberty at the fast corner, as it must"
