# Synthesis and packing of rdma_top
TOP_BUILD    := $(BUILD)/top
ECP5_MODELS  := sim/ecp5/BB.sv sim/ecp5/DELAYG.sv sim/ecp5/EHXPLLL.sv sim/ecp5/IDDRX1F.sv sim/ecp5/ODDRX1F.sv
BLACKBOXES   := $(addprefix --blackboxed-module ,$(basename $(notdir $(ECP5_MODELS))))
DEVICE_FLAGS := --85k --package CABGA554 --speed 8
LPF_FILES    := fpga/pins.lpf fpga/clocks.lpf

# sources added for a trial build only, empty in normal use
EXTRA_SOURCES ?=
SYNTH_SOURCES = $(ECP5_MODELS) $(RTL_FILES) $(EXTRA_SOURCES)

.PHONY: FORCE
FORCE:

# A stamp is rewritten only when the hash of its inputs changes, so a stage is redone when the
# content of its inputs changes and not when only their dates do. $(1) adds command output
# (tool versions, settings) to the hash, $(2) lists the input files.
define content_stamp
	@mkdir -p $(@D)
	@{ $(1); echo $(2); cat $(2); } 2>&1 | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

# Placeholder content of the build identity ROM: random words from a fixed seed, so that
# ecpbram finds the ROM's block, and only that block, in the routed configuration. The commit's
# identity replaces them after routing (mk/pnr.mk).
IDENTITY_SEED        := 1
IDENTITY_GENERATE     = ecpbram -s $(IDENTITY_SEED) -w 32 -d 512 -g
IDENTITY_PLACEHOLDER := $(TOP_BUILD)/identity_placeholder.hex

$(IDENTITY_PLACEHOLDER): FORCE
	@mkdir -p $(@D)
	$(IDENTITY_GENERATE) $@

$(TOP_BUILD)/synth.stamp: $(IDENTITY_PLACEHOLDER) FORCE
	$(call content_stamp,yosys -V,fpga/synth.ys $(SYNTH_SOURCES) $(IDENTITY_PLACEHOLDER))

$(TOP_BUILD)/rdma_top.json: $(TOP_BUILD)/synth.stamp
	printf '%s\n' $(SYNTH_SOURCES) > $(TOP_BUILD)/rtl.f
	sed 's#build/top/#$(TOP_BUILD)/#g' fpga/synth.ys > $(TOP_BUILD)/synth.ys
	yosys -q -l $(TOP_BUILD)/synth.log -s $(TOP_BUILD)/synth.ys

.PHONY: synth
synth: $(TOP_BUILD)/rdma_top.json
	python3 fpga/report_synth.py --synth $(TOP_BUILD)/synth_stat.json
	python3 fpga/identity_check.py --netlist $(TOP_BUILD)/rdma_top.json --placeholder $(IDENTITY_PLACEHOLDER)

$(TOP_BUILD)/pack.stamp: $(TOP_BUILD)/rdma_top.json FORCE
	$(call content_stamp,nextpnr-ecp5 --version,$(TOP_BUILD)/rdma_top.json $(LPF_FILES))

$(TOP_BUILD)/pack_report.json: $(TOP_BUILD)/pack.stamp
	nextpnr-ecp5 $(DEVICE_FLAGS) --json $(TOP_BUILD)/rdma_top.json $(addprefix --lpf ,$(LPF_FILES)) \
		--pack-only --report $@ -q -l $(TOP_BUILD)/pack.log

.PHONY: pack
pack: $(TOP_BUILD)/pack_report.json
	python3 fpga/report_synth.py --pack $<
