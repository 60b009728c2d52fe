# Primitive wrappers: lint, unit tests and the RAM inference check
PRIM_FILES := $(shell grep -v '^\s*\#' rtl/prim/files.f)
PRIM_TOPS  := $(basename $(notdir $(filter-out %_pkg.sv,$(PRIM_FILES))))
PRIM_BUILD := $(BUILD)/hostport/prim
PRIM_TB_FLAGS := --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY -Itests/unit/prim

# async FIFO configurations: name depth lutram seeds cycles, synchronizer jitter in all but one
PRIM_FIFO_CONFIGS := plain:8:1:4:100000: small:8:1:12:100000:+define+PRIM_SYNC_JITTER \
  lutram:16:1:6:100000:+define+PRIM_SYNC_JITTER block:512:0:3:300000:+define+PRIM_SYNC_JITTER

# pulse stimulus spacing in destination plus source cycles, from the prim_pulse_sync row of
# Unit interfaces, Primitive wrappers
PULSE_SPACING := DESTINATION_SPACING=3 SOURCE_SPACING=0

# one pulse bench built plain, with synchronizer jitter and for Icarus: run name, top, parameters
define pulse_bench
verilator $(PRIM_TB_FLAGS) $(3:%=-G%) --top-module $(2) $(PRIM_FILES) tests/unit/prim/$(2).sv \
  --Mdir $(PRIM_BUILD)/$(1) -o tb > $(PRIM_BUILD)/$(1).build.log 2>&1
verilator $(PRIM_TB_FLAGS) $(3:%=-G%) +define+PRIM_SYNC_JITTER --top-module $(2) $(PRIM_FILES) \
  tests/unit/prim/$(2).sv --Mdir $(PRIM_BUILD)/$(1)_jitter -o tb > $(PRIM_BUILD)/$(1)_jitter.build.log 2>&1
iverilog -g2012 -Itests/unit/prim $(3:%=-P$(2).%) -o $(PRIM_BUILD)/$(1)_icarus.vvp $(PRIM_FILES) \
  tests/unit/prim/$(2).sv
endef

.PHONY: lint-prim unit-prim
lint-prim:
	@mkdir -p $(PRIM_BUILD)
	@set -e; for top in $(PRIM_TOPS); do \
	  verilator --lint-only -Wall --top-module $$top $(PRIM_FILES); \
	done
	verilator --lint-only -Wall -GNO_COLLISION=1 --top-module prim_ram_sdp $(PRIM_FILES)
	iverilog -g2012 -o $(PRIM_BUILD)/lint.vvp $(PRIM_FILES)
	@set -e; for top in $(PRIM_TOPS); do \
	  yosys -q -p "read_slang $(PRIM_FILES) --top $$top" > $(PRIM_BUILD)/slang_$$top.log 2>&1 \
	    || { cat $(PRIM_BUILD)/slang_$$top.log; exit 1; }; \
	done
	@echo "lint-prim: $(words $(PRIM_TOPS)) modules clean"

unit-prim: lint-prim
	verilator $(PRIM_TB_FLAGS) $(PULSE_SPACING:%=-G%) --top-module tb_prim_basic $(PRIM_FILES) \
	  tests/unit/prim/tb_prim_basic.sv --Mdir $(PRIM_BUILD)/basic -o tb > $(PRIM_BUILD)/basic.build.log 2>&1
	$(PRIM_BUILD)/basic/tb > $(PRIM_BUILD)/basic.log 2>&1; grep -q '^PASS' $(PRIM_BUILD)/basic.log
	iverilog -g2012 $(PULSE_SPACING:%=-Ptb_prim_basic.%) -o $(PRIM_BUILD)/basic_icarus.vvp $(PRIM_FILES) \
	  tests/unit/prim/tb_prim_basic.sv
	vvp -n $(PRIM_BUILD)/basic_icarus.vvp > $(PRIM_BUILD)/basic_icarus.log 2>&1; \
	  grep -q '^PASS' $(PRIM_BUILD)/basic_icarus.log
	$(call pulse_bench,pulse,tb_prim_pulse_sync,$(PULSE_SPACING))
	$(call pulse_bench,spacing,tb_prim_pulse_sync_spacing)
	$(call pulse_bench,joint,tb_prim_pulse_sync_joint)
	@status=0; for run in pulse:1 pulse:2 pulse:3 pulse_jitter:1 pulse_jitter:2 pulse_icarus:1 \
	    spacing:1 spacing:2 spacing:3 spacing_jitter:1 spacing_jitter:2 spacing_jitter:3 \
	    spacing_icarus:1 spacing_icarus:2 joint:1 joint:2 joint:3 joint_jitter:1 joint_jitter:2 \
	    joint_jitter:3 joint_icarus:1 joint_icarus:2; do \
	  IFS=: read name seed <<< "$$run"; log=$(PRIM_BUILD)/$$name.$$seed.log; \
	  if [ $${name%_icarus} != $$name ]; then vvp -n $(PRIM_BUILD)/$$name.vvp +seed=$$seed > $$log 2>&1; \
	  else $(PRIM_BUILD)/$$name/tb +seed=$$seed > $$log 2>&1; fi; \
	  if grep -q '^PASS' $$log && ! grep -q -E '^ERROR|%Error' $$log; then echo "$$name seed $$seed: PASS"; \
	  else grep -m10 -E 'ERROR|Error|FAIL' $$log; echo "FAIL $$log"; status=1; fi; \
	done; exit $$status
	iverilog -g2012 -o $(PRIM_BUILD)/four_state.vvp $(PRIM_FILES) tests/unit/prim/tb_prim_four_state.sv
	vvp -n $(PRIM_BUILD)/four_state.vvp > $(PRIM_BUILD)/four_state.log 2>&1; \
	  grep -q '^PASS' $(PRIM_BUILD)/four_state.log
	@set -e; for config in $(PRIM_FIFO_CONFIGS); do \
	  IFS=: read name depth lutram seeds cycles defines <<< "$$config"; \
	  verilator $(PRIM_TB_FLAGS) $$defines --top-module tb_prim_fifo_async -GDEPTH=$$depth -GLUTRAM=$$lutram \
	    $(PRIM_FILES) tests/unit/prim/tb_prim_fifo_async.sv --Mdir $(PRIM_BUILD)/fifo_$$name -o tb \
	    > $(PRIM_BUILD)/fifo_$$name.build.log 2>&1; \
	  for seed in $$(seq 1 $$seeds); do \
	    log=$(PRIM_BUILD)/fifo_$$name.$$seed.log; \
	    $(PRIM_BUILD)/fifo_$$name/tb +seed=$$seed +cycles=$$cycles > $$log 2>&1 || true; \
	    grep -q '^PASS' $$log && ! grep -q -E 'ERROR|%Error' $$log \
	      || { grep -m5 -E 'ERROR|Error|Fatal' $$log; echo "FAIL $$log"; exit 1; }; \
	    echo "fifo $$name seed $$seed: $$(grep '^accepted' $$log)"; \
	  done; \
	done
	python3 tests/unit/prim/check_inference.py $(PRIM_BUILD)/infer
