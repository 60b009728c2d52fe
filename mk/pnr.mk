# Place and route, seeds, bitstream and out-of-context runs
PNR_SEED        := $(shell cat fpga/pnr_seed)
PNR_OTHER_SEEDS := 1 12 13
PNR_FLAGS        = $(DEVICE_FLAGS) --placer static --router router2
PNR_BUILD       := $(BUILD)/top

# Timing-driven rip-up in router2 for the full design: routing made 75 to 85 % of every failing
# path of the ECN release run, most of it on nets between cells of one unit spread by congestion.
PNR_ROUTE_FLAGS := --tmg-ripup

# With timing-driven rip-up a seed that cannot meet timing may never finish routing, so every run
# has a limit. A run stopped by it leaves a log that the judge refuses.
PNR_TIMEOUT     := 90m

$(PNR_BUILD)/seed-%/pnr.stamp: $(PNR_BUILD)/rdma_top.json FORCE
	$(call content_stamp,nextpnr-ecp5 --version; echo $(PNR_FLAGS) $(PNR_ROUTE_FLAGS) --seed $*,$(PNR_BUILD)/rdma_top.json $(LPF_FILES) fpga/floorplan.py fpga/io_clock_delays.py fpga/crossing_check.py)

# nextpnr's own exit status is kept but not obeyed here: the judge below reads the log and fails
# the run, so a failed run still leaves its figures behind.
$(PNR_BUILD)/seed-%/nextpnr.log: $(PNR_BUILD)/seed-%/pnr.stamp
	rm -f $(@D)/report.json $(@D)/rdma_top.config $(@D)/io_clock_delays.json $(@D)/placed.svg \
		$(@D)/crossings.json $(@D)/crossings.txt
	IO_CLOCK_DELAYS=$(@D)/io_clock_delays.json CROSSING_REPORT=$(@D)/crossings.json \
	timeout $(PNR_TIMEOUT) nextpnr-ecp5 $(PNR_FLAGS) $(PNR_ROUTE_FLAGS) --seed $* \
		--json $(PNR_BUILD)/rdma_top.json $(addprefix --lpf ,$(LPF_FILES)) --pre-place fpga/floorplan.py \
		--report $(@D)/report.json --textcfg $(@D)/rdma_top.config --placed-svg $(@D)/placed.svg \
		--post-route fpga/io_clock_delays.py --post-route fpga/crossing_check.py -q -l $@; \
		echo $$? > $(@D)/nextpnr.status

$(PNR_BUILD)/seed-%/summary.json: $(PNR_BUILD)/seed-%/nextpnr.log FORCE
	python3 fpga/check_timing.py --seed $* --log $< --status $(@D)/nextpnr.status --report $(@D)/report.json \
		--crossings $(@D)/crossings.json --io-delays $(@D)/io_clock_delays.json --summary $@ \
		|| { mv $@ $@.failed 2>/dev/null; exit 1; }

$(PNR_BUILD)/seed-%/placed.png: $(PNR_BUILD)/seed-%/nextpnr.log
	python3 fpga/placement_png.py $(@D)/placed.svg $@

.PHONY: pnr pnr-seeds bitstream
pnr: $(PNR_BUILD)/seed-$(PNR_SEED)/placed.png $(PNR_BUILD)/seed-$(PNR_SEED)/summary.json

# All four runs go in parallel, and every one is reported before the verdict.
pnr-seeds:
	$(MAKE) --no-print-directory -j4 -k $(foreach seed,$(PNR_SEED) $(PNR_OTHER_SEEDS),$(PNR_BUILD)/seed-$(seed)/nextpnr.log)
	-$(MAKE) --no-print-directory -k $(foreach seed,$(PNR_SEED) $(PNR_OTHER_SEEDS),$(PNR_BUILD)/seed-$(seed)/summary.json)
	python3 fpga/seed_table.py --committed $(PNR_SEED) $(foreach seed,$(PNR_SEED) $(PNR_OTHER_SEEDS),$(PNR_BUILD)/seed-$(seed))

# Build identity. This is the only stage that reads git: ecpbram puts the commit's identity in
# place of the ROM's placeholder words in the routed configuration, so netlist and placement never
# depend on the commit. ecpbram passes a placeholder that matches no block without a word, so the
# patched configuration is read back before it is packed.
$(PNR_BUILD)/identity.hex: FORCE
	python3 fpga/build_identity.py --repo . --out $@

$(PNR_BUILD)/seed-%/identity.stamp: $(PNR_BUILD)/seed-%/nextpnr.log $(PNR_BUILD)/identity.hex \
		$(PNR_BUILD)/identity_placeholder.hex FORCE
	$(call content_stamp,echo ecpbram,$(@D)/rdma_top.config $(PNR_BUILD)/identity_placeholder.hex $(PNR_BUILD)/identity.hex fpga/identity_check.py)

$(PNR_BUILD)/seed-%/rdma_top_identity.config: $(PNR_BUILD)/seed-%/identity.stamp
	rm -f $@
	ecpbram -i $(@D)/rdma_top.config -o $@.new -f $(PNR_BUILD)/identity_placeholder.hex \
		-t $(PNR_BUILD)/identity.hex
	python3 fpga/identity_check.py --placeholder $(PNR_BUILD)/identity_placeholder.hex \
		--routed $(@D)/rdma_top.config --patched $@.new $(PNR_BUILD)/identity.hex
	mv $@.new $@

$(PNR_BUILD)/rdma_top.bit: $(PNR_BUILD)/seed-$(PNR_SEED)/summary.json \
		$(PNR_BUILD)/seed-$(PNR_SEED)/rdma_top_identity.config
	ecppack --compress $(PNR_BUILD)/seed-$(PNR_SEED)/rdma_top_identity.config $@

bitstream: $(PNR_BUILD)/rdma_top.bit

# Out-of-context closure of one unit, make ooc-<module> OOC_MHZ=<target>, with the unit's own
# clock target: 67 MHz for core units, 167 MHz for clk125 and rxc units, 80 MHz for usb_clk.
OOC_BUILD := $(BUILD)/ooc
OOC_MHZ   ?= 67

$(OOC_BUILD)/%/stamp: FORCE
	$(call content_stamp,yosys -V; nextpnr-ecp5 --version; echo $(OOC_MHZ),$(SYNTH_SOURCES))

$(OOC_BUILD)/%/nextpnr.log: $(OOC_BUILD)/%/stamp
	printf '%s\n' $(SYNTH_SOURCES) > $(@D)/rtl.f
	yosys -q -l $(@D)/synth.log -p "read_slang -f $(@D)/rtl.f --top $* \
		$(BLACKBOXES); \
		synth_ecp5 -top $* -nowidelut -json $(@D)/$*.json; tee -q -o $(@D)/synth_stat.json stat -json"
	rm -f $(@D)/report.json
	nextpnr-ecp5 $(PNR_FLAGS) --seed $(PNR_SEED) --out-of-context --freq $(OOC_MHZ) --json $(@D)/$*.json \
		--report $(@D)/report.json -q -l $@; echo $$? > $(@D)/nextpnr.status

ooc-%: $(OOC_BUILD)/%/nextpnr.log
	python3 fpga/report_synth.py --synth $(OOC_BUILD)/$*/synth_stat.json
	python3 fpga/check_timing.py --ooc-mhz $(OOC_MHZ) --log $< --status $(OOC_BUILD)/$*/nextpnr.status --report $(OOC_BUILD)/$*/report.json \
		--summary $(OOC_BUILD)/$*/summary.json

.PHONY: ooc-engine
ooc-engine:
	$(MAKE) --no-print-directory ooc-resp_engine OOC_MHZ=67

.PRECIOUS: $(PNR_BUILD)/seed-%/pnr.stamp $(PNR_BUILD)/seed-%/nextpnr.log $(OOC_BUILD)/%/stamp $(OOC_BUILD)/%/nextpnr.log \
	$(PNR_BUILD)/seed-%/identity.stamp $(PNR_BUILD)/seed-%/rdma_top_identity.config

# The timing judge on edited copies of a short routed log and of a crossing report and on a
# missing crossing report, which it must refuse, and on the unedited pair, which it must pass.
.PHONY: timing-judge-test
timing-judge-test: crossing-check-test
	mkdir -p $(PNR_BUILD)/timing-cases
	python3 fpga/check_timing.py --log tests/cases/timing/routed.log --crossings tests/cases/timing/crossings.json \
		--io-delays tests/cases/timing/io_delays.json --summary $(PNR_BUILD)/timing-cases/routed.json
	python3 fpga/test_broken_copies.py --cases tests/cases/timing/broken.txt --work $(PNR_BUILD)/timing-cases \
		tests/cases/timing/routed.log -- python3 fpga/check_timing.py \
		--summary $(PNR_BUILD)/timing-cases/summary.json --crossings tests/cases/timing/crossings.json \
		--io-delays tests/cases/timing/io_delays.json --log FILES
	python3 fpga/test_broken_copies.py --cases tests/cases/timing/broken_crossings.txt \
		--work $(PNR_BUILD)/timing-cases tests/cases/timing/crossings.json -- python3 fpga/check_timing.py \
		--summary $(PNR_BUILD)/timing-cases/summary.json --log tests/cases/timing/routed.log \
		--io-delays tests/cases/timing/io_delays.json --crossings FILES
	python3 fpga/test_broken_copies.py --cases tests/cases/timing/broken_io_delays.txt \
		--work $(PNR_BUILD)/timing-cases tests/cases/timing/io_delays.json -- python3 fpga/check_timing.py \
		--summary $(PNR_BUILD)/timing-cases/summary.json --log tests/cases/timing/routed.log \
		--crossings tests/cases/timing/crossings.json --io-delays FILES
	python3 fpga/check_timing.py --log tests/cases/timing/routed.log --summary $(PNR_BUILD)/timing-cases/summary.json \
		--io-delays tests/cases/timing/io_delays.json --crossings $(PNR_BUILD)/timing-cases/absent.json > $(PNR_BUILD)/timing-cases/absent.out; \
		test $$? -eq 1 && grep -q "FAIL crossing report .* missing" $(PNR_BUILD)/timing-cases/absent.out

# The crossing check on a small two-clock top with one of each crossing primitive. The plain top
# must pass. A copy with planted faults (a flip-flop straight across the clocks, two registers
# merged ahead of a synchronizer), the plain top's report judged at a hundredth of its bounds and
# judged with no load allowed on a launching register must fail, each with its own message.
CROSSING_BUILD   := $(BUILD)/crossing
CROSSING_SOURCES := rtl/pkg/rdma_pkg.sv rtl/prim/prim_sync.sv rtl/prim/prim_pulse_sync.sv \
	rtl/prim/prim_reset_sync.sv rtl/prim/prim_ram_dc.sv rtl/prim/prim_gray_pkg.sv rtl/prim/prim_fifo_async.sv \
	rtl/top/frame_fifo_async.sv tests/unit/prim/crossing_top.sv

$(CROSSING_BUILD)/%/crossings.json: $(CROSSING_SOURCES) tests/cases/crossing/crossing_top.lpf fpga/crossing_check.py
	mkdir -p $(@D)
	rm -f $@
	yosys -q -l $(@D)/synth.log -p "read_slang $(if $(filter faults,$*),-D CROSSING_FAULTS) \
		$(CROSSING_SOURCES) --top crossing_top; synth_ecp5 -top crossing_top -nowidelut -json $(@D)/crossing_top.json"
	CROSSING_REPORT=$@ nextpnr-ecp5 $(PNR_FLAGS) --seed $(PNR_SEED) --json $(@D)/crossing_top.json \
		--lpf tests/cases/crossing/crossing_top.lpf --post-route fpga/crossing_check.py -q -l $(@D)/nextpnr.log \
		> $(@D)/nextpnr.out 2>&1 || { tail -5 $(@D)/nextpnr.log; rm -f $@; exit 1; }

.PHONY: crossing-check-test
crossing-check-test: $(CROSSING_BUILD)/plain/crossings.json $(CROSSING_BUILD)/faults/crossings.json
	python3 fpga/crossing_check.py --report $(CROSSING_BUILD)/plain/crossings.json
	python3 fpga/crossing_check.py --report $(CROSSING_BUILD)/faults/crossings.json > $(CROSSING_BUILD)/faults.out; \
		test $$? -eq 1 && grep -q "FAIL unlisted crossing core_count.* -> unlisted" $(CROSSING_BUILD)/faults.out \
		&& grep -q "FAIL in-band link status .*: logic ahead of the synchronizer merges" $(CROSSING_BUILD)/faults.out \
		|| { cat $(CROSSING_BUILD)/faults.out; echo "crossing-check-test: planted faults not refused"; exit 1; }
	python3 fpga/crossing_check.py --report $(CROSSING_BUILD)/plain/crossings.json --scale 0.01 \
		> $(CROSSING_BUILD)/tight.out; \
		test $$? -eq 1 && grep -q "FAIL FIFO Gray pointer .* is over its bound" $(CROSSING_BUILD)/tight.out \
		&& grep -q "FAIL .*_gray_sync: skew .* is over its bound" $(CROSSING_BUILD)/tight.out \
		|| { cat $(CROSSING_BUILD)/tight.out; echo "crossing-check-test: crossing over its bound not refused"; exit 1; }
	python3 fpga/crossing_check.py --report $(CROSSING_BUILD)/plain/crossings.json --launch-loads 0 \
		> $(CROSSING_BUILD)/loads.out; \
		test $$? -eq 1 && grep -q "FAIL in-band link status .*: launching register drives 1 loads, over 0" \
		$(CROSSING_BUILD)/loads.out \
		|| { cat $(CROSSING_BUILD)/loads.out; echo "crossing-check-test: launching register loads not refused"; exit 1; }
	@echo "crossing-check-test: plain top passes, planted faults, tightened bounds and launch loads refused"
