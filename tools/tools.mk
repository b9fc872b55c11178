# Tool commands of the block flow

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

SYNTH_THREADS ?= 4
PNR_THREADS ?= 8

# synthesis (gatesyn)
SYNTHESIZE = gatesyn tools/synth.tcl
REFERENCE = gatesyn ref --threads $(SYNTH_THREADS)

# floorplan, grid, scan and placement (laypnr runs the OpenROAD scripts in flow/)
PLACE = laypnr -threads $(PNR_THREADS) -no_splash -no_init -exit

# layout pictures (OpenROAD)
PICTURE = QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp/runtime-$$(id -u) openroad -no_splash -no_init -exit

# hand-off parasitics (OpenROAD)
# laypnr's extractor gave 8% more capacitance than sign-off's on the final
# layout, with the same rules and cut resistances, so the hand-off SPEF comes
# from OpenROAD's, which reproduces sign-off's.
EXTRACT = openroad -threads $(HANDOFF_THREADS) -no_splash -no_init -exit

# equivalence (eqcheck)
EQUIVALENCE = eqcheck
EQUIVALENCE_SCRIPT = tools/eqcheck.sh
EQUIVALENCE_BUDGET_S ?= 1200

# sign-off
SIGNOFF = signoff

# gate-level simulation of netlists (poppy), for the scan shift and reset checks
SIMULATE_NETLIST = poppy sim -nospecify --threads 4
