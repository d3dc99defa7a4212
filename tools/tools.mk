SIM ?= poppy sim
SIM_VERILATE ?= poppy verilate
SYNTH ?= gatesyn
PNR ?= laypnr
EQUIV ?= eqcheck
TOOLS_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
