SIM ?= poppy sim
SIM_VERILATE ?= poppy verilate
SYNTH ?= gatesyn
PNR ?= laypnr
EQUIV ?= eqcheck
TOOLS_DIR := $(dir $(lastword $(MAKEFILE_LIST)))

# synthesis: $(SYNTH_RUN) TOP OUT_DIR SDC FILE...
SYNTH_RUN = EDA_NO_STAMP=1 $(SYNTH) $(TOOLS_DIR)synth.tcl

# the layout flow runs on the place-and-route tool through OpenROAD-flow-scripts
PNR_EXE := $(shell command -v $(PNR))
PNR_RUN = $(PNR) -exit

# routability of a placed database, without changing it
PNR_CONGESTION = $(PNR) -exit $(TOOLS_DIR)congestion.tcl

# a compiled simulation that writes the toggle counts of every net, memories
# included, into the SAIF file its $dumpfile names
SIM_SAIF_BUILD = $(SIM_VERILATE) --binary --timing -Wno-fatal -Wno-lint -Wno-style --threads 1 \
	--trace-saif --trace-underscore --trace-max-array 1024

# first line of a copied model file whose own nets the compiled simulation
# leaves out of the SAIF, so that a netlist run traces its nets and not the
# insides of every cell
SIM_TRACE_OFF := // verilator tracing_off
