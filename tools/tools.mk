# synthesis: the script reads its inputs from the environment (flow/config.mk)
SYNTHESIS = gatesyn tools/synth.tcl

# place and route: one Tcl stage of flow/ a call
PLACE_ROUTE = laypnr -threads $(FLOW_THREADS) -exit

# router hooks, sourced by the stages of flow/ where set
export RC_HOOK ?= tools/hooks/wire_rc.tcl

# simulation: file list, top module, then plusargs
SIMULATE = $(CURDIR)/tools/simulate.sh

# equivalence: WORK NETLIST STAGES RTL_FILES...
EQUIVALENCE = tools/equiv.sh

tool-versions:
	@gatesyn --version
	@laypnr --version
	@poppy --version
	@eqcheck --version

.PHONY: tool-versions

# register inputs that a change of the rtl touches: WORK OLD_NETLIST NEW_NETLIST
ECO_DIFF = tools/eco_diff.sh

# router checks that OpenROAD lacks, sourced by layout stages that need them
export ROUTER_CHECKS ?= tools/hooks/router_checks.tcl
