# Gloxinia-DSRC build

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
export QT_QPA_PLATFORM := offscreen

OUT := build/flow
RTL := $(sort $(wildcard rtl/*.v))
SDC := constraints/dsrc_func.sdc
SDC_SHIFT := constraints/dsrc_shift.sdc
SETUP := flow/setup.tcl flow/settings.tcl
FLOORPLAN := flow/floorplan.tcl flow/macros.tcl flow/regions.tcl flow/pins.tcl flow/scan_swap.tcl flow/pdn.tcl
PLACE := flow/place.tcl flow/scan_stitch.tcl flow/report.tcl flow/checks.tcl flow/shift_report.tcl
VIEWER := openroad -no_init -exit

.PHONY: all synth floorplan place picture equiv early check-floorplan test-check-floorplan bench ci versions clean FORCE

all: place picture

versions:
	@$(tool_versions)

# Synthesis
$(OUT)/synth.stamp: FORCE
	@scripts/stamp.sh $@ $(RTL) $(SDC) tools/synth.tcl

$(OUT)/synth/dsrc.v: $(OUT)/synth.stamp
	@echo "synth: $(words $(RTL)) sources"
	rm -rf $(OUT)/synth
	mkdir -p $(OUT)/synth
	$(call synthesize,$(OUT)/synth,$(SDC),$(RTL)) > $(OUT)/synth/synth.log 2>&1 || { tail -20 $(OUT)/synth/synth.log; exit 1; }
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
	    $(call layout,flow/floorplan.tcl) > $(OUT)/floorplan.log 2>&1 || { tail -30 $(OUT)/floorplan.log; exit 1; }
	@scripts/log_check.sh $(OUT)/floorplan.log
	@grep -E "^(Die|Cells|FIR|Resampler|East|Ring|Swapped)" $(OUT)/floorplan.log

floorplan: $(OUT)/floorplan.odb

# Global placement, scan stitching and placed timing
$(OUT)/place.stamp: $(OUT)/floorplan.odb FORCE
	@scripts/stamp.sh $@ $(OUT)/floorplan.def $(SDC) $(SDC_SHIFT) $(SETUP) $(PLACE)

$(OUT)/place.odb: $(OUT)/place.stamp
	@echo "place: timing-driven global placement, chains, repair, legalization"
	FLOW_INPUT_DB=$(OUT)/floorplan.odb FLOW_SDC=$(SDC) FLOW_OUT=$(OUT) \
	    $(call layout,flow/place.tcl) > $(OUT)/place.log 2>&1 || { tail -30 $(OUT)/place.log; exit 1; }
	@scripts/log_check.sh $(OUT)/place.log
	@grep -E "^Chain|^Stage checks|Percentage drop" $(OUT)/place.log
	@cat $(OUT)/place.timing.rpt $(OUT)/place.units.rpt $(OUT)/place.regions.rpt
	@echo "place: timing in the shift mode"
	FLOW_INPUT_DB=$(OUT)/place.odb FLOW_SDC=$(SDC_SHIFT) FLOW_OUT=$(OUT) \
	    $(call layout,flow/shift_report.tcl) > $(OUT)/place_shift.log 2>&1 || { tail -30 $(OUT)/place_shift.log; exit 1; }
	@scripts/log_check.sh $(OUT)/place_shift.log
	@cat $(OUT)/place_shift.timing.rpt

place: $(OUT)/place.odb

# Picture of the placed layout
$(OUT)/place.png: $(OUT)/place.odb flow/picture.tcl
	FLOW_DEF=$(OUT)/place.def FLOW_IMAGE=$@ $(VIEWER) flow/picture.tcl > $(OUT)/picture.log 2>&1

picture: $(OUT)/place.png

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
	signoff run signoff/dsrc.toml --early $(OUT)/place.def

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

# Testbench through the sign-off command
bench:
	signoff run signoff/dsrc.toml --only lock,design,bench

ci:
	scripts/ci.sh

clean:
	rm -rf $(OUT)
