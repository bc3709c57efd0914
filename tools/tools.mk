# Tool commands

SYNTH := gatesyn
PNR := laypnr
EQUIV := eqcheck
SIM := poppy

# Synthesize the RTL: $(call synthesize,FOLDER,SDC,SOURCES)
synthesize = $(SYNTH) tools/synth.tcl $(1) $(2) $(3)

# Print the synthesis result line of a log
synth_summary = grep -h "FLOW-040" $(1) || true

# Fail a layout log that names constraint objects missing from the design: $(call check_log,LOG)
check_log = tools/log_check.sh $(1)

# Codes of the router's clock tree and global-route overflow lines, for the stage summaries
TREE_LOG_CODES := CTS-0901
OVERFLOW_LOG_CODES := GRT-9038

# Tabulate cells and area by module from the synthesis report: $(call unit_counts,REPORT)
unit_counts = awk '/^=== /{unit=$$2} /[0-9]+ +[0-9.]+ cells$$/{printf "%-16s %7d cells %10.0f um2\n", unit, $$1, $$2}' $(1)

# Run a layout script
layout = $(PNR) -exit $(1)

# Router hooks of the layout scripts, which hold the router's own options behind short procs
LAYOUT_HOOK_FILES := tools/layout_hooks.tcl
export FLOW_LAYOUT_HOOKS := $(LAYOUT_HOOK_FILES)

# Router hook of a metal fix, which keeps the fix's nets to their guides' layers
FIX_ROUTE_FILES := tools/route_fix.tcl
fix_route_hook := FLOW_ROUTE_HOOK=tools/route_fix.tcl

# Prove a netlist equal to the RTL: $(call prove_equal,NETLIST,STAGES,FOLDER,SOURCES)
prove_equal = tools/equiv.sh $(1) $(2) $(3) $(4)

# Prove one layout netlist equal to another: $(call prove_netlists,GOLDEN,CANDIDATE,FOLDER)
prove_netlists = tools/equiv_netlists.sh $(1) $(2) $(3)

# Print the verdict line of a proof that found a difference: $(call proof_failed,LOG)
proof_failed = grep -E "NOT-EQUIVALENT" $(1) | tail -1

# Print the tool versions
tool_versions = $(SYNTH) --version; $(PNR) -version 2>&1 | tail -1; $(EQUIV) --version; $(SIM) --version

# Simulate in four states from unknown registers: $(call simulate,TOP,MODELS,ARGUMENTS)
# The kit's models run with their timing blocks off, so cells switch in zero time, and the memories take their
# functional model.
simulate = $(SIM) sim --top $(1) --threads 4 -nospecify -DFUNCTIONAL $(addprefix -v ,$(2)) $(3)
