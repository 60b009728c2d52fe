# Top-level make file. Each area adds its targets from mk/.
SHELL := /bin/bash
.DEFAULT_GOAL := ci
BUILD := build
export TMPDIR ?= /tmp

# The lab package is imported by the testbench, the reference model and their tests.
export PYTHONPATH := $(CURDIR)/lab$(if $(PYTHONPATH),:$(PYTHONPATH))

RTL_AREAS := rtl/pkg rtl/prim fpga rtl/mac rtl/engine rtl/host rtl/hostport rtl/trace rtl/top
RTL_FILES = $(foreach area,$(RTL_AREAS),$(if $(wildcard $(area)/files.f),$(shell grep -v '^\s*\#' $(area)/files.f)))

include $(sort $(wildcard mk/*.mk))

# Checks run by continuous integration. Steps joined by commas run in that order, and the chains
# run side by side. Synthesis and the top-level testbench take longest, so the chains after --nice
# yield the cores to them.
.PHONY: ci
CI_STEPS := synth,pack tb-short,refused-beat-planted --nice unit mutants \
	lint,refmodel-test,lab-test,docs-check,pincheck,timing-judge-test,identity-check

# unit tests of every area
.PHONY: unit
unit: unit-prim unit-frame unit-top unit-mac unit-host unit-hostport unit-trace unit-engine
ci:
	tools/run_steps.sh $(CI_STEPS)

# out-of-context timing of every unit, each a third faster than its clock
.PHONY: ooc-all
ooc-all: ooc-engine ooc-mac ooc-host ooc-hostport ooc-trace

# full-size results, outside continuous integration. The bitstream waits for pnr-seeds, whose
# seed runs are made by a make of their own, so that a parallel make never judges a half-written log.
.PHONY: full
full: model pincheck pnr-seeds rate-runs coverage netlist-smoke four-state four-state-planted ooc-all \
      refused-beat-planted
	$(MAKE) --no-print-directory bitstream
	$(MAKE) --no-print-directory identity-check IDENTITY_DESIGN=full
