# Smoke subset, netlist and four-state runs, planted bugs
VERIF_BUILD := $(BUILD)/verif

# smoke subset, always from a clean simulator build in its own folder
SMOKE_TIMEOUT ?= 150

.PHONY: tb-smoke tb-smoke-build tb-smoke-run
tb-smoke-build:
	rm -rf $(VERIF_BUILD)/smoke && mkdir -p $(VERIF_BUILD)/smoke
	@$(COCOTB_CHECK)
	@echo "verilator: building $(VERIF_BUILD)/smoke/obj/Vtop"
	@verilator $(TB_VERILATOR_FLAGS) -Mdir $(VERIF_BUILD)/smoke/obj \
		-LDFLAGS "-Wl,-rpath,$(COCOTB_LIB) -L$(COCOTB_LIB) -lcocotbvpi_verilator" \
		$(TB_SOURCES) $(COCOTB_CPP) > $(VERIF_BUILD)/smoke/build.log 2>&1 \
		|| { tail -40 $(VERIF_BUILD)/smoke/build.log; exit 1; }

tb-smoke-run: TB_BUILD := $(VERIF_BUILD)
tb-smoke-run: TB_TIMEOUT := $(SMOKE_TIMEOUT)
tb-smoke-run:
	test -x $(VERIF_BUILD)/smoke/obj/Vtop
	$(call tb_run,smoke,smoke-run,test_smoke,)
	python3 tests/tb/check_results.py --dir $(VERIF_BUILD)/smoke-run

tb-smoke: tb-smoke-build
	$(MAKE) --no-print-directory tb-smoke-run

# planted bugs, each caught by the check its table row names
MUTANT_JOBS ?= 4

.PHONY: mutants
mutants:
	python3 -m pytest -q -p no:cacheprovider tests/mutants
	python3 tools/mutants.py run --jobs $(MUTANT_JOBS)

# four-state run in Icarus, outside continuous integration
FOURSTATE_BUILD         := $(VERIF_BUILD)/fourstate
FOURSTATE_PLANTED_BUILD := $(VERIF_BUILD)/fourstate-planted
# Icarus has no bind, so this run goes without the trace file monitor.
FOURSTATE_SOURCES        = $(filter-out %.vlt sim/trace_file_monitor.sv,$(TB_SOURCES)) \
                           tests/fourstate/tb_fourstate.sv

# Icarus can report an internal error and still exit with status 0.
# $(1) run folder, $(2) sources, $(3) plusargs
define fourstate_run
	python3 tests/fourstate/stimulus.py --out $(1)
	iverilog -g2012 -o $(1)/tb_fourstate.vvp -s tb_fourstate $(2) > $(1)/build.log 2>&1 \
		|| { grep -v 'sorry: constant selects' $(1)/build.log | tail -40; exit 1; }
	! grep -i 'internal error' $(1)/build.log
	cd $(1) && timeout 3600 vvp -n tb_fourstate.vvp +tb_mem_dir=. +fourstate_dir=. \
		+sdram_round_trip_ps=$(TB_SDRAM_ROUND_TRIP_PS) $(3) > run.log 2>&1; echo $$? > exit_status
	! grep -i 'internal error' $(1)/run.log
endef

.PHONY: four-state four-state-planted
four-state:
	rm -rf $(FOURSTATE_BUILD) && mkdir -p $(FOURSTATE_BUILD)
	$(call fourstate_run,$(FOURSTATE_BUILD),$(FOURSTATE_SOURCES),)
	grep '^fourstate:' $(FOURSTATE_BUILD)/run.log | tail -60
	test "$$(cat $(FOURSTATE_BUILD)/exit_status)" = 0 && grep -qx PASS $(FOURSTATE_BUILD)/run.log

# The run on a parser whose event valid has lost its reset must stop at that probe.
four-state-planted:
	rm -rf $(FOURSTATE_PLANTED_BUILD) && mkdir -p $(FOURSTATE_PLANTED_BUILD)
	sed "s/^\(    if (rst) *\)event_valid <= 1'b0;/\1;/" rtl/mac/roce_parser.sv \
		> $(FOURSTATE_PLANTED_BUILD)/roce_parser.sv
	! cmp -s rtl/mac/roce_parser.sv $(FOURSTATE_PLANTED_BUILD)/roce_parser.sv
	$(call fourstate_run,$(FOURSTATE_PLANTED_BUILD),$(filter-out rtl/mac/roce_parser.sv,$(FOURSTATE_SOURCES)) \
		$(FOURSTATE_PLANTED_BUILD)/roce_parser.sv,+fourstate_stop_on_error)
	grep '^fourstate:' $(FOURSTATE_PLANTED_BUILD)/run.log | tail -20
	! grep -qx PASS $(FOURSTATE_PLANTED_BUILD)/run.log
	grep -q 'ERROR.*gen_port\[0\]\.event_valid is x in core cycle 1 ' $(FOURSTATE_PLANTED_BUILD)/run.log

# smoke subset on the synthesized netlist, outside continuous integration
NETLIST_BUILD   := $(VERIF_BUILD)/netlist
YOSYS_DATDIR     = $(shell yosys-config --datdir)
ECP5_LIBRARY     = $(YOSYS_DATDIR)/ecp5
NETLIST_MODELS  := tests/netlist/DP16KD.sv tests/netlist/TRELLIS_IO.sv sim/ecp5/DELAYG.sv sim/ecp5/EHXPLLL.sv sim/ecp5/IDDRX1F.sv sim/ecp5/ODDRX1F.sv
NETLIST_TIMEOUT ?= 1800

# At -O2 one C++ unit of the flat netlist compiles for half an hour. Split functions at -O1
# build in seven minutes and run the smoke subset only 6% slower.
NETLIST_VERILATOR_FLAGS := --cc --exe --build -j 0 --vpi --timing --timescale 1ns/1ps \
                           --top-module tb_top --prefix Vtop -o Vtop --output-split-cfuncs 5000 \
                           -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
                           -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-MODDUP

.PHONY: netlist-synth netlist-smoke netlist-smoke-run
# The netlist is synthesized without the identity ROM's content, as the ASIC build is: the ROM
# then reads zero and disappears, because the DP16KD model ignores INITVAL and the check below
# refuses any block RAM with one.
netlist-synth:
	rm -rf $(NETLIST_BUILD) && mkdir -p $(NETLIST_BUILD)
	printf '%s\n' $(SYNTH_SOURCES) > $(NETLIST_BUILD)/rtl.f
	sed -e 's#build/top/#$(NETLIST_BUILD)/#g' -e 's# -G IDENTITY_FILE="[^"]*"##' fpga/synth.ys \
		> $(NETLIST_BUILD)/synth.ys
	! grep -q IDENTITY_FILE $(NETLIST_BUILD)/synth.ys
	echo "write_verilog -noattr $(NETLIST_BUILD)/rdma_top_netlist.v" >> $(NETLIST_BUILD)/synth.ys
	yosys -q -l $(NETLIST_BUILD)/synth.log -s $(NETLIST_BUILD)/synth.ys
	python3 tests/netlist/netlist_tb.py --netlist-json $(NETLIST_BUILD)/rdma_top.json \
		--tb tests/tb/tb_top.sv --out $(NETLIST_BUILD)/tb_top_netlist.sv

# The installed library has DP16KD only as a black box, and its TRELLIS_IO is rejected by
# Verilator, so our models are read first and Verilator drops the library's versions as
# duplicates. The generic cell library supplies the tristate buffers on usb_data.
netlist-smoke: netlist-model-test netlist-synth
	@$(COCOTB_CHECK)
	@echo "verilator: building $(NETLIST_BUILD)/obj/Vtop"
	verilator $(NETLIST_VERILATOR_FLAGS) -I$(ECP5_LIBRARY) \
		-Mdir $(NETLIST_BUILD)/obj \
		-LDFLAGS "-Wl,-rpath,$(COCOTB_LIB) -L$(COCOTB_LIB) -lcocotbvpi_verilator" \
		$(NETLIST_MODELS) $(ECP5_LIBRARY)/cells_sim.v $(YOSYS_DATDIR)/simcells.v \
		$(NETLIST_BUILD)/rdma_top_netlist.v \
		tests/tb/tb_rgmii_phy.sv tests/tb/tb_sdram.sv tests/tb/tb_usb_fifo.sv \
		$(NETLIST_BUILD)/tb_top_netlist.sv $(COCOTB_CPP) > $(NETLIST_BUILD)/build.log 2>&1 \
		|| { tail -40 $(NETLIST_BUILD)/build.log; exit 1; }
	$(MAKE) --no-print-directory netlist-smoke-run

netlist-smoke-run: TB_BUILD := $(VERIF_BUILD)
netlist-smoke-run: TB_TIMEOUT := $(NETLIST_TIMEOUT)
netlist-smoke-run:
	$(call tb_run,netlist,netlist-run,test_smoke,TB_NETLIST=1)
	python3 tests/tb/check_results.py --dir $(VERIF_BUILD)/netlist-run

# the block RAM model against a reference memory
.PHONY: netlist-model-test
netlist-model-test:
	mkdir -p $(VERIF_BUILD)/dp16kd
	iverilog -g2012 -o $(VERIF_BUILD)/dp16kd/tb_dp16kd.vvp -s tb_dp16kd tests/netlist/DP16KD.sv \
		tests/netlist/tb_dp16kd.sv
	vvp -n $(VERIF_BUILD)/dp16kd/tb_dp16kd.vvp | tee $(VERIF_BUILD)/dp16kd/run.log
	grep -qx PASS $(VERIF_BUILD)/dp16kd/run.log
