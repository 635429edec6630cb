# synthesis
SYNTH = gatesyn
SYNTH_THREADS = 4
SYNTH_SCRIPT = tools/synth.tcl

# layout
PNR = laypnr
PNR_THREADS = 4
PNR_FLAGS = -no_init -no_splash -exit -threads $(PNR_THREADS)

# simulation
SIM = poppy

# $(call unit_sim,TOP,PARAMETERS,FILES): RTL run of a unit's own testbench
unit_sim = $(SIM) sim --top $(1) $(addprefix -G ,$(2)) $(3)

# equivalence
EQUIV = eqcheck
EQUIV_HOOK = tools/equivalence.sh
EQUIV_THREADS = 4

# a layout step fails when its log shows a constraint that matches nothing
LOG_CHECK = tools/check_log.sh

# the programs that the flow needs, for CI to check before it starts
TOOL_PROGRAMS = $(SYNTH) $(PNR) $(EQUIV) $(SIM) signoff
.PHONY: tools-check
tools-check:
	@for program in $(TOOL_PROGRAMS); do command -v $$program > /dev/null || { echo "$$program is not installed" >&2; exit 1; }; done
