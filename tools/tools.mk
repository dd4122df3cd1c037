# synthesis
SYNTH_TOOL ?= gatesyn
SYNTH_RUN = $(SYNTH_TOOL) tools/synth.tcl

# placement and routing
# The layout scripts source PNR_HOOKS for the options of the tool's own.
PNR_TOOL ?= laypnr
PNR_HOOKS = tools/pnr_hooks.tcl
PNR_RUN = PNR_HOOKS=$(PNR_HOOKS) $(PNR_TOOL) -threads $(THREADS) -no_splash -exit

# equivalence
# The checker refuses paths through symbolic links and inputs in its own
# folder, so it runs in the resolved build folder on copies one level down.
EQUIV_TOOL ?= eqcheck
EQUIV_REF = $(SYNTH_TOOL) ref
EQUIV_JOB = tools/equiv.yaml
EQUIV_RUN = $(EQUIV_TOOL) --config
EQUIV_STRIP = python3 tools/strip_ports.py

# pictures
VIEWER ?= openroad
VIEWER_RUN = QT_QPA_PLATFORM=offscreen $(VIEWER) -no_splash -exit

# GDS merge
GDS_TOOL ?= klayout
GDS_RUN = $(GDS_TOOL) -zz -r

# simulation
# A check runs $(SIM_RUN) $(SIM_TOP) with its testbench's name, then the
# sources, and adds $(SIM_NETLIST) for a gate netlist on the kit's cell models.
SIM_TOOL ?= poppy
SIM_RUN = $(SIM_TOOL) sim --seed 1
SIM_TOP = --top
SIM_NETLIST = -nospecify

# the simulator's words for a failed assertion with no action block, and the
# start of its error lines, which $error and $fatal print too
SIM_ASSERT_FAIL = \[ProcAssertFail\]
SIM_ERROR = ^(ERROR|FATAL):|: error:
