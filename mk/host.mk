# Host side: crossbar, host-memory bridges and SDRAM controllers
HOST_BUILD    := $(BUILD)/host
HOST_PRIM     := rtl/pkg/rdma_pkg.sv $(shell grep -v '^\s*\#' rtl/prim/files.f)
HOST_RTL      := $(HOST_PRIM) $(shell grep -v '^\s*\#' rtl/host/files.f)
HOST_TOPS     := sdram_ctrl hm_bridge host_xbar
HOST_MODEL    := tests/unit/host/sdram_model.sv
HOST_TB_FLAGS := --binary --timing -j 4 -O2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
                 -Itests/unit/host
HOST_SEEDS    := 1 2 3
HOST_DEVICE   := --85k --package CABGA554 --speed 8

.PHONY: lint-host unit-host ooc-host

lint-host:
	@mkdir -p $(HOST_BUILD)
	@set -e; for top in $(HOST_TOPS); do \
	  verilator --lint-only -Wall fpga/lint.vlt --top-module $$top $(HOST_RTL); \
	  yosys -q -p "read_slang $(HOST_RTL) --top $$top" > $(HOST_BUILD)/slang_$$top.log 2>&1 \
	    || { cat $(HOST_BUILD)/slang_$$top.log; exit 1; }; \
	done
	@iverilog -g2012 -o $(HOST_BUILD)/lint.vvp $(HOST_RTL) > $(HOST_BUILD)/icarus.log 2>&1; \
	  status=$$?; grep -v 'sorry: constant selects' $(HOST_BUILD)/icarus.log; exit $$status
	@echo "lint-host: $(words $(HOST_TOPS)) modules clean"

# host_tb name, top, extra verilator flags, sources
define host_tb
	verilator $(HOST_TB_FLAGS) $(3) --top-module $(2) $(4) --Mdir $(HOST_BUILD)/$(1) -o tb \
	  > $(HOST_BUILD)/$(1).build.log 2>&1 || { tail -20 $(HOST_BUILD)/$(1).build.log; exit 1; }
endef

# Runs a testbench on every seed; each run must print PASS and no error.
define host_run
	@set -e; for seed in $(HOST_SEEDS); do \
	  log=$(HOST_BUILD)/$(1).$$seed.log; \
	  $(HOST_BUILD)/$(1)/tb +seed=$$seed > $$log 2>&1 || true; \
	  grep -q '^PASS' $$log && ! grep -q -E '%Error|%Fatal' $$log \
	    || { grep -m10 -E 'FAIL|Error|Fatal|expected|timeout' $$log; echo "FAIL $$log"; exit 1; }; \
	  grep '^RESULT' $$log | sed "s/^/$(1) seed $$seed: /"; \
	done
endef

# A planted fault must make the testbench fail, which shows that its checks work.
define host_fault
	@log=$(HOST_BUILD)/$(1).log; \
	  $(HOST_BUILD)/$(1)/tb +seed=1 > $$log 2>&1 || true; \
	  if grep -q '^PASS' $$log; then echo "FAIL fault $(1) was not caught"; exit 1; fi; \
	  echo "fault $(1) caught: $$(grep -m1 -E 'sdram_model|FAIL|expected|byte enables|Error' $$log)"
endef

HOST_TB_SDRAM  := rtl/prim/prim_sync.sv rtl/host/sdram_ctrl.sv $(HOST_MODEL) tests/unit/host/tb_sdram_ctrl.sv

unit-host: lint-host
	$(call host_tb,sdram,tb_sdram_ctrl,,$(HOST_TB_SDRAM))
	$(call host_run,sdram)
	$(call host_tb,bridge,tb_hm_bridge,,$(HOST_PRIM) rtl/host/sdram_ctrl.sv rtl/host/hm_bridge.sv \
	  $(HOST_MODEL) tests/unit/host/tb_hm_bridge.sv)
	$(call host_run,bridge)
	$(call host_tb,xbar,tb_host_xbar,,$(HOST_RTL) $(HOST_MODEL) tests/unit/host/tb_host_xbar.sv)
	$(call host_run,xbar)
	$(MAKE) --no-print-directory host-faults host-ioff

# planted faults: SDRAM timing, capture and restart, bridge byte enables, crossbar generation stamp
.PHONY: host-faults
host-faults:
	@mkdir -p $(HOST_BUILD)/fault_source
	sed 's/(8'"'"'hFF << stream_first_byte)/8'"'"'hFF/' rtl/host/hm_bridge.sv \
	  > $(HOST_BUILD)/fault_source/hm_bridge.sv
	sed 's/channel_request\[c\].gen <= gen_current\[c\];/channel_request[c].gen <= granted.gen;/' \
	  rtl/host/host_xbar.sv > $(HOST_BUILD)/fault_source/host_xbar.sv
	@cmp -s rtl/host/hm_bridge.sv $(HOST_BUILD)/fault_source/hm_bridge.sv \
	  && { echo "FAIL bridge fault not planted"; exit 1; } || true
	@cmp -s rtl/host/host_xbar.sv $(HOST_BUILD)/fault_source/host_xbar.sv \
	  && { echo "FAIL crossbar fault not planted"; exit 1; } || true
	$(call host_tb,fault_trcd,tb_sdram_ctrl,-GT_RCD=2,$(HOST_TB_SDRAM))
	$(call host_fault,fault_trcd)
	$(call host_tb,fault_capture,tb_sdram_ctrl,-GREAD_DELAY=5,$(HOST_TB_SDRAM))
	$(call host_fault,fault_capture)
	sed 's/long_wait ? INIT_W'"'"'(INIT_CYCLES) : INIT_W'"'"'(RECOVERY_CYCLES)/INIT_W'"'"'(INIT_CYCLES)/' \
	  rtl/host/sdram_ctrl.sv > $(HOST_BUILD)/fault_source/sdram_restart.sv
	sed 's/long_wait ? INIT_W'"'"'(INIT_CYCLES) : INIT_W'"'"'(RECOVERY_CYCLES)/INIT_W'"'"'(RECOVERY_CYCLES)/' \
	  rtl/host/sdram_ctrl.sv > $(HOST_BUILD)/fault_source/sdram_powerup.sv
	@for fault in sdram_restart sdram_powerup; do \
	  cmp -s rtl/host/sdram_ctrl.sv $(HOST_BUILD)/fault_source/$$fault.sv \
	    && { echo "FAIL $$fault fault not planted"; exit 1; } || true; \
	done
	$(call host_tb,fault_restart,tb_sdram_ctrl,,rtl/prim/prim_sync.sv $(HOST_BUILD)/fault_source/sdram_restart.sv \
	  $(HOST_MODEL) tests/unit/host/tb_sdram_ctrl.sv)
	$(call host_fault,fault_restart)
	$(call host_tb,fault_powerup,tb_sdram_ctrl,,rtl/prim/prim_sync.sv $(HOST_BUILD)/fault_source/sdram_powerup.sv \
	  $(HOST_MODEL) tests/unit/host/tb_sdram_ctrl.sv)
	$(call host_fault,fault_powerup)
	$(call host_tb,fault_bridge,tb_hm_bridge,,$(HOST_PRIM) rtl/host/sdram_ctrl.sv \
	  $(HOST_BUILD)/fault_source/hm_bridge.sv $(HOST_MODEL) tests/unit/host/tb_hm_bridge.sv)
	$(call host_fault,fault_bridge)
	$(call host_tb,fault_xbar,tb_host_xbar,,$(HOST_PRIM) rtl/host/sdram_ctrl.sv rtl/host/hm_bridge.sv \
	  $(HOST_BUILD)/fault_source/host_xbar.sv $(HOST_MODEL) tests/unit/host/tb_host_xbar.sv)
	$(call host_fault,fault_xbar)

# I/O registers of the SDRAM pins: a small placed design on the channel A pins, checked once as
# built, and once with the register attribute removed and once with a planted clock enable, which
# must both fail.
HOST_IOFF := $(HOST_BUILD)/ioff
HOST_IOFF_SOURCES := rtl/prim/prim_sync.sv rtl/prim/prim_reset_sync.sv rtl/host/sdram_ctrl.sv sim/ecp5/BB.sv \
                     tests/unit/host/ioff_top.sv

.PHONY: host-ioff
host-ioff:
	@mkdir -p $(HOST_IOFF)
	grep -E '"(sdram_a_[a-z_]+(\[[0-9]+\])?|osc_25m|reset_button_n|led\[[0-9]\])"' fpga/pins.lpf \
	  | grep -v sdram_a_clk > $(HOST_IOFF)/ioff.lpf
	echo 'FREQUENCY PORT "osc_25m" 125 MHz;' >> $(HOST_IOFF)/ioff.lpf
	yosys -q -l $(HOST_IOFF)/synth.log -p "read_slang $(HOST_IOFF_SOURCES) --top ioff_top \
	  --blackboxed-module BB; synth_ecp5 -top ioff_top -nowidelut -json $(HOST_IOFF)/ioff_top.json; \
	  setattr -unset syn_useioff t:TRELLIS_FF; write_json $(HOST_IOFF)/ioff_fabric.json"
	nextpnr-ecp5 $(HOST_DEVICE) --json $(HOST_IOFF)/ioff_top.json --lpf $(HOST_IOFF)/ioff.lpf \
	  --pack-only --write $(HOST_IOFF)/packed.json -q -l $(HOST_IOFF)/pack.log
	python3 tests/unit/host/check_ioff.py $(HOST_IOFF)/packed.json
	nextpnr-ecp5 $(HOST_DEVICE) --json $(HOST_IOFF)/ioff_fabric.json --lpf $(HOST_IOFF)/ioff.lpf \
	  --pack-only --write $(HOST_IOFF)/packed_fabric.json -q -l $(HOST_IOFF)/pack_fabric.log
	@if python3 tests/unit/host/check_ioff.py $(HOST_IOFF)/packed_fabric.json > $(HOST_IOFF)/fabric.txt; then \
	  echo "FAIL the I/O register check passed a design without I/O registers"; exit 1; \
	else echo "fault ioff caught: $$(head -1 $(HOST_IOFF)/fabric.txt)"; fi
	sed -f tests/cases/ioff/sdram_enable.sed rtl/host/sdram_ctrl.sv > $(HOST_IOFF)/sdram_enable.sv
	@cmp -s rtl/host/sdram_ctrl.sv $(HOST_IOFF)/sdram_enable.sv && { echo "FAIL enable not planted"; exit 1; } || true
	yosys -q -l $(HOST_IOFF)/synth_enable.log -p "read_slang $(subst rtl/host/sdram_ctrl.sv,$(HOST_IOFF)/sdram_enable.sv,$(HOST_IOFF_SOURCES)) \
	  --top ioff_top --blackboxed-module BB; synth_ecp5 -top ioff_top -nowidelut -json $(HOST_IOFF)/ioff_enable.json"
	nextpnr-ecp5 $(HOST_DEVICE) --json $(HOST_IOFF)/ioff_enable.json --lpf $(HOST_IOFF)/ioff.lpf \
	  --pack-only --write $(HOST_IOFF)/packed_enable.json -q -l $(HOST_IOFF)/pack_enable.log
	@if python3 tests/unit/host/check_ioff.py $(HOST_IOFF)/packed_enable.json > $(HOST_IOFF)/enable.txt; then \
	  echo "FAIL the I/O register check passed a pin register with a clock enable"; exit 1; \
	elif grep -q "clock enable connected" $(HOST_IOFF)/enable.txt; then \
	  echo "fault enable caught: $$(grep -m1 'clock enable' $(HOST_IOFF)/enable.txt)"; \
	else cat $(HOST_IOFF)/enable.txt; echo "FAIL the planted enable was refused for another reason"; exit 1; fi

# Out-of-context closure, a third above each clock: 67 MHz for core_clk, 167 MHz for clk125.
# The I/O register attribute is removed first, since there are no pads to put the registers in.
HOST_OOC := $(HOST_BUILD)/ooc

# host_ooc unit, clock targets as name=MHz
define host_ooc
	@mkdir -p $(HOST_OOC)/$(1)
	yosys -q -l $(HOST_OOC)/$(1)/synth.log -p "read_slang $(HOST_RTL) --top $(1); \
	  synth_ecp5 -top $(1) -nowidelut; setattr -unset syn_useioff t:TRELLIS_FF; \
	  write_json $(HOST_OOC)/$(1)/$(1).json; tee -q -o $(HOST_OOC)/$(1)/stat.txt stat"
	printf '%s\n' $(foreach target,$(2),'ctx.addClock("$(firstword $(subst =, ,$(target)))", $(lastword $(subst =, ,$(target))))') \
	  > $(HOST_OOC)/$(1)/clocks.py
	nextpnr-ecp5 $(HOST_DEVICE) --placer static --seed 1 --out-of-context \
	  --pre-pack $(HOST_OOC)/$(1)/clocks.py --json $(HOST_OOC)/$(1)/$(1).json \
	  --report $(HOST_OOC)/$(1)/report.json -q -l $(HOST_OOC)/$(1)/nextpnr.log; \
	  echo $$? > $(HOST_OOC)/$(1)/nextpnr.status
	python3 tests/unit/host/check_ooc.py --unit $(1) --log $(HOST_OOC)/$(1)/nextpnr.log \
	  --report $(HOST_OOC)/$(1)/report.json --status $(HOST_OOC)/$(1)/nextpnr.status $(2)
endef

.PHONY: ooc-host-sdram_ctrl ooc-host-hm_bridge ooc-host-host_xbar
ooc-host-sdram_ctrl:
	$(call host_ooc,sdram_ctrl,clk=167)
ooc-host-hm_bridge:
	$(call host_ooc,hm_bridge,clk=167 core_clk=67)
ooc-host-host_xbar:
	$(call host_ooc,host_xbar,clk=67)

# Every unit is run and reported before the verdict.
ooc-host:
	@status=0; for unit in sdram_ctrl hm_bridge host_xbar; do \
	  $(MAKE) --no-print-directory ooc-host-$$unit || status=1; \
	done; exit $$status
