# Top-level testbench: rdma_top in Verilator under cocotb
TB_BUILD    := $(BUILD)/tb
TB_MODELS   := tests/tb/tb_rgmii_phy.sv tests/tb/tb_sdram.sv tests/tb/tb_usb_fifo.sv tests/tb/tb_assertions.sv tests/tb/tb_top.sv \
               sim/trace_file_monitor.sv tests/tb/tb_public.vlt
TB_SOURCES   = $(wildcard sim/ecp5/*.sv) $(filter-out $(RTL_FILES),fpga/ecp5_pll.sv) \
               $(RTL_FILES) $(EXTRA_SOURCES) $(TB_MODELS)
TB_PYTHON   := $(CURDIR)/tests/tb:$(CURDIR):$(CURDIR)/lab

# Board round trip of the SDRAM read data: output delay 3.0 ns and 1.0 ns of trace, the middle of
# the I/O timing budget (3.0 to 5.0 ns), an assumed figure.
TB_SDRAM_ROUND_TRIP_PS ?= 4000

# cocotb comes from requirements-test.txt, which .ci/run installs into build/venv
COCOTB_CHECK = command -v cocotb-config > /dev/null \
               || { echo "cocotb-config is not on PATH: install requirements-test.txt (README, Running)"; exit 1; }
COCOTB_LIB  = $(shell cocotb-config --lib-dir)
COCOTB_CPP  = $(shell cocotb-config --share)/lib/verilator/verilator.cpp
TB_VERILATOR_FLAGS := --cc --exe --build -j 0 --vpi --timing -Wno-ZERODLY -Wno-fatal \
                      --timescale 1ns/1ps --top-module tb_top --prefix Vtop -o Vtop \
                      -MAKEFLAGS "OPT_FAST=-O2 OPT_GLOBAL=-O2"

# one simulator build per flavour: plain, or with line coverage
$(TB_BUILD)/%/Vtop.stamp: FORCE
	$(call content_stamp,verilator --version; echo $(TB_VERILATOR_FLAGS) $*,$(TB_SOURCES))

$(TB_BUILD)/plain/obj/Vtop: $(TB_BUILD)/plain/Vtop.stamp
	@$(COCOTB_CHECK)
	@echo "verilator: building $@"
	@verilator $(TB_VERILATOR_FLAGS) -Mdir $(@D) \
		-LDFLAGS "-Wl,-rpath,$(COCOTB_LIB) -L$(COCOTB_LIB) -lcocotbvpi_verilator" \
		$(TB_SOURCES) $(COCOTB_CPP) > $(TB_BUILD)/plain/build.log 2>&1 \
		|| { tail -40 $(TB_BUILD)/plain/build.log; exit 1; }

$(TB_BUILD)/coverage/obj/Vtop: $(TB_BUILD)/coverage/Vtop.stamp
	@$(COCOTB_CHECK)
	@echo "verilator: building $@"
	@verilator $(TB_VERILATOR_FLAGS) --coverage-line -Mdir $(@D) \
		-LDFLAGS "-Wl,-rpath,$(COCOTB_LIB) -L$(COCOTB_LIB) -lcocotbvpi_verilator" \
		$(TB_SOURCES) $(COCOTB_CPP) > $(TB_BUILD)/coverage/build.log 2>&1 \
		|| { tail -40 $(TB_BUILD)/coverage/build.log; exit 1; }

# waveforms for debugging, make tb-trace-build, then run the binary with --trace
$(TB_BUILD)/trace/obj/Vtop: $(TB_BUILD)/trace/Vtop.stamp
	@$(COCOTB_CHECK)
	@echo "verilator: building $@"
	@verilator $(TB_VERILATOR_FLAGS) --trace-fst --trace-structs -Mdir $(@D) \
		-LDFLAGS "-Wl,-rpath,$(COCOTB_LIB) -L$(COCOTB_LIB) -lcocotbvpi_verilator" \
		$(TB_SOURCES) $(COCOTB_CPP) > $(TB_BUILD)/trace/build.log 2>&1 \
		|| { tail -40 $(TB_BUILD)/trace/build.log; exit 1; }

.PHONY: tb-trace-build
tb-trace-build: $(TB_BUILD)/trace/obj/Vtop

# $(1) build flavour, $(2) run name, $(3) test modules, $(4) extra environment, $(5) plusargs
# Every run has the trace file monitor on, so each capture also leaves trace-<n>.trace in the run
# directory.
define tb_run
	rm -rf $(TB_BUILD)/$(2) && mkdir -p $(TB_BUILD)/$(2)
	cd $(TB_BUILD)/$(2) && env PYTHONPATH=$(TB_PYTHON) TB_MEM_DIR=$(abspath $(TB_BUILD)/$(2)) \
		COCOTB_TEST_MODULES=$(3) COCOTB_TOPLEVEL=tb_top TOPLEVEL_LANG=verilog \
		COCOTB_RESULTS_FILE=results.xml COCOTB_TRUST_INERTIAL_WRITES=1 \
		LIBPYTHON_LOC=$$(cocotb-config --libpython) PYGPI_PYTHON_BIN=$$(command -v python3) $(4) \
		timeout $(TB_TIMEOUT) $(abspath $(TB_BUILD)/$(1)/obj/Vtop) +tb_mem_dir=. \
		+sdram_round_trip_ps=$(TB_SDRAM_ROUND_TRIP_PS) +trace_monitor=trace $(5) > sim.log 2>&1; \
		echo $$? > exit_status
endef

TB_TIMEOUT ?= 1800
TB_SHORT_MODULES := test_top,test_cases,test_trace_compare,test_management,test_reset_generation,test_load_order,test_gaps,test_ecn,test_standard,test_host_commands,test_lab,test_lab_guide

.PHONY: tb-build tb-short rate-runs coverage
tb-build: $(TB_BUILD)/plain/obj/Vtop

# Each module of the short run has a simulator of its own on the one plain build, so that make -j
# runs them side by side. A test therefore never follows a test of another module.
comma := ,
TB_SHORT_LIST = $(subst $(comma), ,$(TB_SHORT_MODULES))

tb-short-%: $(TB_BUILD)/plain/obj/Vtop
	$(call tb_run,plain,short/$*,$*,)

tb-short: $(addprefix tb-short-,$(TB_SHORT_LIST))
	status=0; for module in $(TB_SHORT_LIST); do \
		python3 tests/tb/check_results.py --dir $(TB_BUILD)/short/$$module || status=1; \
	done; exit $$status

# One simulator run per case file, each judged alone and then summed up in one table. The cases
# run side by side under make -j, and the two loss cases, which take longest, go first.
RATE_CASES := $(sort $(wildcard tests/cases/rate/rate_*loss.json)) \
              $(sort $(filter-out %loss.json,$(wildcard tests/cases/rate/rate_*.json)))
RATE_NAMES = $(basename $(notdir $(RATE_CASES)))

rate-case-%: $(TB_BUILD)/plain/obj/Vtop
	$(call tb_run,plain,rate/$*,test_rate,TB_RATE_CASE=$(abspath $(filter $*.json %/$*.json,$(RATE_CASES))) TB_RATE_RESULT=result.json)

rate-runs: $(addprefix rate-case-,$(RATE_NAMES))
	status=0; \
	for case in $(RATE_NAMES); do \
		python3 tests/tb/check_results.py --dir $(TB_BUILD)/rate/$$case || status=1; \
	done; \
	PYTHONPATH=$(TB_PYTHON) python3 tests/tb/rates.py --output $(TB_BUILD)/rate/rate.rst \
		$(foreach case,$(RATE_NAMES),$(TB_BUILD)/rate/$(case)/result.json) \
		|| status=1; \
	exit $$status

# Line coverage of rtl/ from the short run, at least 90%, reported even when a test fails. Each
# module runs in a simulator of its own, as in the short run, and the counts are merged, because
# the modules one after the other outgrew the simulator's time limit.
coverage-run-%: $(TB_BUILD)/coverage/obj/Vtop
	$(call tb_run,coverage,coverage-run/$*,$*,)

coverage: $(addprefix coverage-run-,$(TB_SHORT_LIST))
	status=0; for module in $(TB_SHORT_LIST); do \
		python3 tests/tb/check_results.py --dir $(TB_BUILD)/coverage-run/$$module || status=1; \
	done; \
	verilator_coverage --write $(TB_BUILD)/coverage-run/coverage.dat \
		$(foreach module,$(TB_SHORT_LIST),$(TB_BUILD)/coverage-run/$(module)/coverage.dat) \
		|| status=1; \
	python3 tests/tb/line_coverage.py --data $(TB_BUILD)/coverage-run/coverage.dat \
		--annotate $(TB_BUILD)/coverage-run/annotated --under rtl/ --minimum 90; lines=$$?; \
	exit $$((status || lines))

# The smoke tests must stop on the assertion against refused completion beats when the hooks
# refuse one beat outside a flush.
.PHONY: refused-beat-planted
refused-beat-planted: $(TB_BUILD)/plain/obj/Vtop
	$(call tb_run,plain,refused-beat-planted,test_smoke,,+plant_refused_beat)
	! python3 tests/tb/check_results.py --dir $(TB_BUILD)/refused-beat-planted
	grep -q 'completion beat refused while the completion FIFO runs' \
		$(TB_BUILD)/refused-beat-planted/sim.log
