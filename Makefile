# Tambov-BLU build
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
ROOT := $(CURDIR)
BUILD := build
NUM_CORES ?= 6
export ROOT BUILD NUM_CORES

.DEFAULT_GOAL := help

include $(sort $(wildcard mk/*.mk))

.PHONY: help
help:
	@echo "make check      the CI checks (function, early constraints, placed slice)"
	@echo "make sim        every testbench run on the RTL"
	@echo "make model      the protocol models (rumur)"
	@echo "make signoff    every level from a clean checkout to GDS, then signoff"
