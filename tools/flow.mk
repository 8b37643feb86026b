# The four tools of the flow and how the Makefile calls them.
SYNTH = gatesyn
PNR = laypnr
EQUIV = eqcheck
SIM = poppy
PNR_EXE = /usr/local/bin/laypnr

# synthesis: script, netlist, lanes, constraints, sources
SYNTH_RUN = $(SYNTH) tools/synth.tcl
# a layout script on its own, as the router takes it
PNR_RUN = $(PNR) -no_init -no_splash -threads 4 -exit
# the stock flow, with the router in place of OpenROAD
ORFS_TOOLS = OPENROAD_EXE=$(PNR_EXE)
# equivalence of a netlist with the RTL
EQUIV_RUN = $(EQUIV) --config
EQUIV_REF = $(SYNTH) ref
# a log line that shows a constraint matching nothing
PNR_UNMATCHED = \[WARNING STA-03[0-9]+\] .* not found
# four-state simulation of a file list, cell models without timing: top, list
SIM_RUN = $(SIM) sim --threads 4 --seed 1 -nospecify -DFUNCTIONAL --top $(1) -f $(2)
# power of one window from a dump: the router reads part of a VCD and gives net activity to pins
POWER_SCRIPT = tools/power_window.tcl
