# Host port, register bus, global registers and trace capture: unit tests and out-of-context timing
HOSTPORT_FILES := $(shell grep -v '^\s*\#' rtl/hostport/files.f)
TRACE_FILES    := $(shell grep -v '^\s*\#' rtl/trace/files.f)
HOSTPORT_BASE   = rtl/pkg/rdma_pkg.sv $(PRIM_FILES)
HOSTPORT_BUILD := $(BUILD)/hostport
HOSTPORT_LINT  := verilator --lint-only -Wall tests/unit/hostport/lint.vlt
HOSTPORT_SIM   := verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
                  -Wno-TIMESCALEMOD -Wno-ZERODLY

# out of context: a unit alone on the ECP5, a third above its clock, with the static placer
# unless a placer is named
# The I/O register attribute is removed first, since there are no pads to put the registers in.
OOC_PNR := nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context

define ooc_unit
	yosys -q -l $(HOSTPORT_BUILD)/ooc/$(1).synth.log -p "read_slang $(HOSTPORT_BASE) $(2) \
	  --top $(1); synth_ecp5 -nowidelut -top $(1); setattr -unset syn_useioff t:TRELLIS_FF; \
	  write_json $(HOSTPORT_BUILD)/ooc/$(1).json"
	$(OOC_PNR) $(or $(4),--placer static) --json $(HOSTPORT_BUILD)/ooc/$(1).json --freq $(3) \
	  -l $(HOSTPORT_BUILD)/ooc/$(1).pnr.log > /dev/null 2>&1 \
	  || { tail -20 $(HOSTPORT_BUILD)/ooc/$(1).pnr.log; exit 1; }
	python3 tests/unit/hostport/ooc_check.py $(HOSTPORT_BUILD)/ooc/$(1).pnr.log clk=$(3) \
	  | tee $(HOSTPORT_BUILD)/ooc/$(1).result
endef

.PHONY: lint-hostport unit-hostport hostport-ioff unit-trace ooc-hostport ooc-trace
lint-hostport:
	@mkdir -p $(HOSTPORT_BUILD)
	@set -e; for top in usb_fifo_if reg_bus global_regs host_port; do \
	  $(HOSTPORT_LINT) --top-module $$top $(HOSTPORT_BASE) $(HOSTPORT_FILES); \
	done
	$(HOSTPORT_LINT) --top-module trace_capture $(HOSTPORT_BASE) $(TRACE_FILES)
	iverilog -g2012 -o $(HOSTPORT_BUILD)/lint.vvp $(HOSTPORT_BASE) $(HOSTPORT_FILES) $(TRACE_FILES)
	yosys -q -p "read_slang $(HOSTPORT_BASE) $(HOSTPORT_FILES) --top host_port" \
	  > $(HOSTPORT_BUILD)/slang.log 2>&1 || { cat $(HOSTPORT_BUILD)/slang.log; exit 1; }
	@echo "lint-hostport: clean"

# ROM content of the second build, which must read back through BUILD_ID0 to BUILD_TIME
HOSTPORT_IDENTITY := tests/cases/identity/build_identity.hex

unit-hostport: lint-hostport
	$(HOSTPORT_SIM) -Itests/unit/hostport --top-module tb_hostport $(HOSTPORT_BASE) \
	  $(HOSTPORT_FILES) $(TRACE_FILES) tests/unit/hostport/usb_chip_model.sv \
	  tests/unit/hostport/tb_hostport.sv --Mdir $(HOSTPORT_BUILD)/tb_hostport -o tb \
	  > $(HOSTPORT_BUILD)/tb_hostport.build.log 2>&1
	@set -e; for seed in 1 2 3; do \
	  log=$(HOSTPORT_BUILD)/tb_hostport.$$seed.log; \
	  $(HOSTPORT_BUILD)/tb_hostport/tb +verilator+seed+$$seed > $$log 2>&1 || true; \
	  grep -q '^PASS' $$log || { grep -m8 -E 'ERROR|Error|Fatal' $$log; echo "FAIL $$log"; exit 1; }; \
	  echo "tb_hostport seed $$seed: PASS"; \
	done
	$(HOSTPORT_SIM) -Itests/unit/hostport --top-module tb_hostport $(HOSTPORT_BASE) \
	  $(HOSTPORT_FILES) $(TRACE_FILES) tests/unit/hostport/usb_chip_model.sv \
	  tests/unit/hostport/tb_hostport.sv -GIDENTITY_FILE='"$(HOSTPORT_IDENTITY)"' \
	  --Mdir $(HOSTPORT_BUILD)/tb_hostport_identity -o tb \
	  > $(HOSTPORT_BUILD)/tb_hostport_identity.build.log 2>&1
	@log=$(HOSTPORT_BUILD)/tb_hostport_identity.log; \
	  $(HOSTPORT_BUILD)/tb_hostport_identity/tb +verilator+seed+1 > $$log 2>&1 || true; \
	  grep -q '^PASS' $$log || { grep -m8 -E 'ERROR|Error|Fatal' $$log; echo "FAIL $$log"; exit 1; }; \
	  echo "tb_hostport with identity ROM content: PASS"
	$(MAKE) --no-print-directory hostport-ioff

unit-trace:
	@mkdir -p $(HOSTPORT_BUILD)
	$(HOSTPORT_LINT) --top-module trace_capture $(HOSTPORT_BASE) $(TRACE_FILES)
	$(HOSTPORT_SIM) --top-module tb_trace_capture $(HOSTPORT_BASE) $(TRACE_FILES) \
	  tests/unit/trace/tb_trace_capture.sv --Mdir $(HOSTPORT_BUILD)/tb_trace -o tb \
	  > $(HOSTPORT_BUILD)/tb_trace.build.log 2>&1
	@set -e; for seed in 1 2 3; do \
	  log=$(HOSTPORT_BUILD)/tb_trace.$$seed.log; \
	  $(HOSTPORT_BUILD)/tb_trace/tb +verilator+seed+$$seed > $$log 2>&1 || true; \
	  grep -q '^PASS' $$log || { grep -m8 -E 'ERROR|Error|Fatal' $$log; echo "FAIL $$log"; exit 1; }; \
	  echo "tb_trace_capture seed $$seed: PASS"; \
	done

# I/O registers of the USB FIFO pins: a small design on the real pins, packed and checked cell by
# cell. Three faults must each fail: the register attribute removed, a pin register that also
# feeds the fabric, and a clock enable on the output byte's pin registers.
HOSTPORT_IOFF         := $(HOSTPORT_BUILD)/ioff
HOSTPORT_IOFF_SOURCES := rtl/pkg/rdma_pkg.sv rtl/prim/prim_reset_sync.sv rtl/prim/prim_ram_sdp.sv \
                         rtl/prim/prim_fifo_sync.sv sim/ecp5/BB.sv tests/unit/hostport/ioff_top.sv
HOSTPORT_IOFF_CHECK   := python3 tests/unit/hostport/check_ioff.py
HOSTPORT_PACK          = nextpnr-ecp5 --85k --package CABGA554 --speed 8 --lpf $(HOSTPORT_IOFF)/ioff.lpf \
                         --pack-only -q

# hostport_ioff_synth name, usb_fifo_if source
define hostport_ioff_synth
	yosys -q -l $(HOSTPORT_IOFF)/$(1).synth.log -p "read_slang $(HOSTPORT_IOFF_SOURCES) $(2) \
	  --top ioff_top --blackboxed-module BB; synth_ecp5 -top ioff_top -nowidelut \
	  -json $(HOSTPORT_IOFF)/$(1).json"
endef

# A fault is caught when nextpnr refuses to pack a register into its I/O cell or the checker
# reports a failure. Any other outcome, a crash included, fails the target.
define hostport_ioff_fault
	@work=$(HOSTPORT_IOFF)/$(1); \
	if $(HOSTPORT_PACK) --json $$work.json --write $$work.packed.json -l $$work.pack.log \
	    > /dev/null 2>&1; then \
	  $(HOSTPORT_IOFF_CHECK) $$work.packed.json > $$work.check.txt; status=$$?; \
	  if [ $$status -eq 1 ] && grep -q '^ioff: FAIL ' $$work.check.txt; then \
	    echo "fault $(1) caught: $$(head -1 $$work.check.txt)"; \
	  else echo "FAIL fault $(1) was not caught"; cat $$work.check.txt; exit 1; fi; \
	elif grep -q "Failed to pack flipflop .* with 'syn_useioff' set" $$work.pack.log; then \
	  echo "fault $(1) caught: $$(grep -m1 'Failed to pack flipflop' $$work.pack.log)"; \
	else echo "FAIL fault $(1): nextpnr stopped for another reason"; tail -5 $$work.pack.log; exit 1; fi
endef

hostport-ioff:
	@mkdir -p $(HOSTPORT_IOFF)
	grep -E '"(usb_[a-z_]+(\[[0-9]+\])?|reset_button_n)"' fpga/pins.lpf > $(HOSTPORT_IOFF)/ioff.lpf
	@test "$$(grep -c '^LOCATE' $(HOSTPORT_IOFF)/ioff.lpf)" -eq 16 \
	  || { echo "FAIL expected 16 USB and reset pins in fpga/pins.lpf"; exit 1; }
	echo 'FREQUENCY PORT "usb_clkout" 60 MHz;' >> $(HOSTPORT_IOFF)/ioff.lpf
	$(call hostport_ioff_synth,ioff_top,rtl/hostport/usb_fifo_if.sv)
	$(HOSTPORT_PACK) --json $(HOSTPORT_IOFF)/ioff_top.json --write $(HOSTPORT_IOFF)/packed.json \
	  -l $(HOSTPORT_IOFF)/pack.log
	$(HOSTPORT_IOFF_CHECK) $(HOSTPORT_IOFF)/packed.json
	yosys -q -p "read_json $(HOSTPORT_IOFF)/ioff_top.json; setattr -unset syn_useioff t:TRELLIS_FF; \
	  write_json $(HOSTPORT_IOFF)/fault_attribute.json"
	$(call hostport_ioff_fault,fault_attribute)
	sed 's/(state == BUS_READ) && !rd_n/(state == BUS_READ) \&\& !usb_rd_n/' \
	  rtl/hostport/usb_fifo_if.sv > $(HOSTPORT_IOFF)/fault_shared.sv
	sed 's/io_data_out <= data_out_next;/if (tx_take) io_data_out <= tx_data;/' \
	  rtl/hostport/usb_fifo_if.sv > $(HOSTPORT_IOFF)/fault_enable.sv
	@for fault in fault_shared fault_enable; do \
	  cmp -s rtl/hostport/usb_fifo_if.sv $(HOSTPORT_IOFF)/$$fault.sv \
	    && { echo "FAIL $$fault not planted"; exit 1; } || true; \
	done
	$(call hostport_ioff_synth,fault_shared,$(HOSTPORT_IOFF)/fault_shared.sv)
	$(call hostport_ioff_fault,fault_shared)
	$(call hostport_ioff_synth,fault_enable,$(HOSTPORT_IOFF)/fault_enable.sv)
	$(call hostport_ioff_fault,fault_enable)

ooc-hostport:
	@mkdir -p $(HOSTPORT_BUILD)/ooc
	$(call ooc_unit,usb_fifo_if,$(HOSTPORT_FILES),80)
	$(call ooc_unit,host_port,$(HOSTPORT_FILES),67)
	$(call ooc_unit,reg_bus,$(HOSTPORT_FILES),67)
	$(IDENTITY_GENERATE) $(HOSTPORT_BUILD)/ooc/identity_placeholder.hex
	$(call ooc_unit,global_regs,$(HOSTPORT_FILES) -G IDENTITY_FILE=\"$(HOSTPORT_BUILD)/ooc/identity_placeholder.hex\",67)

# The static placer does not converge on trace_capture alone. Half of its sixteen block RAMs
# stay on top of each other, so the overlap sticks at 50% and the density penalty grows by one
# every iteration. We place this unit with the heap placer instead. In rdma_top the static
# placer spreads the same RAMs.
ooc-trace:
	@mkdir -p $(HOSTPORT_BUILD)/ooc
	$(call ooc_unit,trace_capture,$(TRACE_FILES),67,--placer heap)
