# Build identity check: two identities patched into one routed configuration, read back from the
# packed bitstreams, and refused inputs. CI runs it on a reduced design, make full on rdma_top.
IDENTITY_DESIGN ?= reduced
IDENTITY_WORK   := $(BUILD)/identity/$(IDENTITY_DESIGN)
IDENTITY_CHECK  := $(IDENTITY_WORK)/check

ifeq ($(IDENTITY_DESIGN),full)
IDENTITY_NETLIST = $(TOP_BUILD)/rdma_top.json
IDENTITY_FROM    = $(TOP_BUILD)/identity_placeholder.hex
IDENTITY_ROUTED  = $(PNR_BUILD)/seed-$(PNR_SEED)/rdma_top.config
else
IDENTITY_NETLIST = $(IDENTITY_WORK)/identity_top.json
IDENTITY_FROM    = $(IDENTITY_WORK)/identity_placeholder.hex
IDENTITY_ROUTED  = $(IDENTITY_WORK)/identity_top.config
endif

# The reduced design is global_regs behind the PLL of rdma_top, on the oscillator and LED pins,
# with the placeholder of rdma_top and its place and route settings. Its routed crossing report
# must hold the PLL lock status synchronizer of CLOCK_STATUS.
IDENTITY_SOURCES = sim/ecp5/EHXPLLL.sv rtl/pkg/rdma_pkg.sv $(PRIM_FILES) fpga/ecp5_pll.sv \
	rtl/hostport/mdio_master.sv rtl/hostport/global_regs.sv tests/unit/hostport/identity_top.sv

.PHONY: identity-reduced identity-check
identity-reduced:
	rm -rf $(IDENTITY_WORK) && mkdir -p $(IDENTITY_WORK)
	$(IDENTITY_GENERATE) $(IDENTITY_FROM)
	grep -E '"(osc_25m|led\[[0-9]\])"' fpga/pins.lpf > $(IDENTITY_WORK)/identity_top.lpf
	grep -h '"osc_25m"' fpga/clocks.lpf >> $(IDENTITY_WORK)/identity_top.lpf
	yosys -q -l $(IDENTITY_WORK)/synth.log -p "read_slang $(IDENTITY_SOURCES) --top identity_top \
		-G IDENTITY_FILE=\"$(IDENTITY_FROM)\" --blackboxed-module EHXPLLL; \
		synth_ecp5 -top identity_top -nowidelut -json $(IDENTITY_NETLIST)"
	CROSSING_REPORT=$(IDENTITY_WORK)/crossings.json nextpnr-ecp5 $(PNR_FLAGS) --seed $(PNR_SEED) \
		--json $(IDENTITY_NETLIST) --lpf $(IDENTITY_WORK)/identity_top.lpf --textcfg $(IDENTITY_ROUTED) \
		--post-route fpga/crossing_check.py -q -l $(IDENTITY_WORK)/nextpnr.log > $(IDENTITY_WORK)/nextpnr.out 2>&1 \
		|| { tail -5 $(IDENTITY_WORK)/nextpnr.log; exit 1; }
	python3 fpga/crossing_check.py --report $(IDENTITY_WORK)/crossings.json | tee $(IDENTITY_WORK)/crossings.out; \
		test $${PIPESTATUS[0]} -eq 0
	grep -qE '^crossings: PLL lock status +1 instances +1 paths' $(IDENTITY_WORK)/crossings.out \
		|| { echo "identity-check: FAIL no PLL lock status crossing in the reduced design"; exit 1; }

# A second identity comes from a scratch repository with a fixed commit time and an uncommitted
# change.
IDENTITY_SCRATCH_TIME := 946684800
IDENTITY_SCRATCH_GIT  := env GIT_AUTHOR_NAME=identity-check GIT_AUTHOR_EMAIL=identity-check@localhost \
	GIT_COMMITTER_NAME=identity-check GIT_COMMITTER_EMAIL=identity-check@localhost \
	GIT_AUTHOR_DATE="@$(IDENTITY_SCRATCH_TIME) +0000" GIT_COMMITTER_DATE="@$(IDENTITY_SCRATCH_TIME) +0000" \
	git -c init.defaultBranch=main -c commit.gpgsign=false -C $(IDENTITY_CHECK)/scratch

# $(1) case, $(2) command that must exit with status 1, $(3) the message that it must print
define identity_refused
	@$(2) > $(IDENTITY_CHECK)/$(1).out 2>&1; status=$$?; \
	if [ $$status -eq 1 ] && grep -q "$(3)" $(IDENTITY_CHECK)/$(1).out; then \
	  echo "identity-check: $(1) refused: $$(grep -m1 "$(3)" $(IDENTITY_CHECK)/$(1).out)"; \
	else cat $(IDENTITY_CHECK)/$(1).out; echo "identity-check: FAIL $(1) not refused (status $$status)"; exit 1; fi
endef

identity-check: $(if $(filter full,$(IDENTITY_DESIGN)),,identity-reduced)
	@test -f $(IDENTITY_NETLIST) && test -f $(IDENTITY_ROUTED) \
	  || { echo "identity-check: FAIL $(IDENTITY_NETLIST) or $(IDENTITY_ROUTED) missing"; exit 1; }
	rm -rf $(IDENTITY_CHECK) && mkdir -p $(IDENTITY_CHECK)/scratch
	$(IDENTITY_GENERATE) $(IDENTITY_CHECK)/placeholder.hex
	cmp $(IDENTITY_FROM) $(IDENTITY_CHECK)/placeholder.hex
	sha256sum $(IDENTITY_NETLIST) $(IDENTITY_ROUTED) > $(IDENTITY_CHECK)/design.sha256

# identities of this checkout and of the scratch repository
	python3 fpga/build_identity.py --repo . --out $(IDENTITY_CHECK)/a.hex
	echo first > $(IDENTITY_CHECK)/scratch/file
	$(IDENTITY_SCRATCH_GIT) init -q .
	$(IDENTITY_SCRATCH_GIT) add file
	$(IDENTITY_SCRATCH_GIT) commit -q -m scratch
	echo second >> $(IDENTITY_CHECK)/scratch/file
	python3 fpga/build_identity.py --repo $(IDENTITY_CHECK)/scratch --out $(IDENTITY_CHECK)/b.hex

# patch, pack and unpack
	for name in a b; do \
	  ecpbram -i $(IDENTITY_ROUTED) -o $(IDENTITY_CHECK)/$$name.config -f $(IDENTITY_FROM) \
	    -t $(IDENTITY_CHECK)/$$name.hex || exit 1; \
	  ecppack --compress $(IDENTITY_CHECK)/$$name.config $(IDENTITY_CHECK)/$$name.bit || exit 1; \
	  ecpunpack $(IDENTITY_CHECK)/$$name.bit $(IDENTITY_CHECK)/$$name.unpacked.config \
	    > $(IDENTITY_CHECK)/$$name.unpack.log 2>&1 || { tail -5 $(IDENTITY_CHECK)/$$name.unpack.log; exit 1; }; \
	done
	python3 fpga/identity_check.py --netlist $(IDENTITY_NETLIST) --placeholder $(IDENTITY_FROM) \
	  --routed $(IDENTITY_ROUTED) --patched $(IDENTITY_CHECK)/a.config $(IDENTITY_CHECK)/a.hex \
	  --patched $(IDENTITY_CHECK)/b.config $(IDENTITY_CHECK)/b.hex \
	  --unpacked $(IDENTITY_CHECK)/a.unpacked.config $(IDENTITY_CHECK)/a.hex \
	  --unpacked $(IDENTITY_CHECK)/b.unpacked.config $(IDENTITY_CHECK)/b.hex | tee $(IDENTITY_CHECK)/check.txt; \
	  test $${PIPESTATUS[0]} -eq 0

# the words read back against git itself
	@flags=$$(test -z "$$(git status --porcelain)" && echo 1 || echo 3); \
	a="commit $$(git rev-parse HEAD) flags 0x$$flags time $$(git show -s --format=%ct HEAD)"; \
	b="commit $$($(IDENTITY_SCRATCH_GIT) rev-parse HEAD) flags 0x3 time $(IDENTITY_SCRATCH_TIME)"; \
	grep -qx "identity-check: $(IDENTITY_CHECK)/a.unpacked.config: ROM reads $$a" $(IDENTITY_CHECK)/check.txt \
	  && grep -qx "identity-check: $(IDENTITY_CHECK)/b.unpacked.config: ROM reads $$b" $(IDENTITY_CHECK)/check.txt \
	  || { echo "identity-check: FAIL the unpacked ROMs do not read $$a and $$b"; exit 1; }; \
	echo "identity-check: unpacked bitstreams read $$a and $$b, as git reports"
	@sha256sum --quiet -c $(IDENTITY_CHECK)/design.sha256 \
	  || { echo "identity-check: FAIL netlist or routed configuration changed"; exit 1; }
	@echo "identity-check: both identities patched into one netlist and one routed configuration, unchanged:"
	@sed 's/^/identity-check:   /' $(IDENTITY_CHECK)/design.sha256

# refused inputs: a from-file of another seed, the same as a placeholder, and identities of a
# checkout without history and of a repository without a commit
	ecpbram -s $$(($(IDENTITY_SEED) + 1)) -w 32 -d 512 -g $(IDENTITY_CHECK)/other_placeholder.hex
	ecpbram -i $(IDENTITY_ROUTED) -o $(IDENTITY_CHECK)/wrong_from.config -f $(IDENTITY_CHECK)/other_placeholder.hex \
	  -t $(IDENTITY_CHECK)/a.hex
	$(call identity_refused,wrong_from_file,python3 fpga/identity_check.py --placeholder $(IDENTITY_FROM) \
	  --routed $(IDENTITY_ROUTED) --patched $(IDENTITY_CHECK)/wrong_from.config $(IDENTITY_CHECK)/a.hex,FAIL .*wrong_from.config: the ROM reads)
	$(call identity_refused,placeholder_of_no_block,python3 fpga/identity_check.py \
	  --placeholder $(IDENTITY_CHECK)/other_placeholder.hex --routed $(IDENTITY_ROUTED),FAIL the placeholder .* matches no block)
	mkdir -p $(IDENTITY_CHECK)/export
	git archive HEAD README.md | tar -x -C $(IDENTITY_CHECK)/export
	$(call identity_refused,checkout_without_history,env GIT_CEILING_DIRECTORIES=$(abspath $(IDENTITY_CHECK)) \
	  python3 fpga/build_identity.py --repo $(IDENTITY_CHECK)/export --out $(IDENTITY_CHECK)/export.hex,FAIL .*not a git repository)
	git -c init.defaultBranch=main init -q $(IDENTITY_CHECK)/empty
	$(call identity_refused,repository_without_commit,python3 fpga/build_identity.py --repo $(IDENTITY_CHECK)/empty \
	  --out $(IDENTITY_CHECK)/empty.hex,FAIL .*HEAD)
	@test ! -e $(IDENTITY_CHECK)/export.hex && test ! -e $(IDENTITY_CHECK)/empty.hex \
	  || { echo "identity-check: FAIL a refused identity was written"; exit 1; }
	@echo "identity-check: $(IDENTITY_DESIGN) design passed"
