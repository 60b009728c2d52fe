# esino-rdma read-response reassembler prototype

This repository holds the RDMA read-response subsystem of our network adapter and its
pre-silicon prototype on one Lattice LFE5U-85F-8BG554. Four responder engines each serve one
gigabit RGMII port. A remote requester sends RoCEv2 RDMA READ requests, and each engine reads
the bytes from host memory, reassembles the completions that return split and out of order, and
sends READ responses of up to 4,096 bytes in strict PSN order, replaying go-back-N after a
sequence error NAK or a timeout. Each QP runs in one of two modes: with a peer that acknowledges
the responses, or with a standard RC requester (a RoCEv2 adapter or the Linux software RoCE
driver), which never acknowledges and re-issues a READ to recover a lost response. On silicon the host side is PCIe; here two host-memory bridges
serve the same request and completion interface from two 32-bit SDR SDRAMs. A USB FIFO host port
carries the register bus, memory loads and trace readout.

The RTL is SystemVerilog and is also the ASIC's RTL. Everything that goes into the ASIC runs on
one 50 MHz core clock, and SRAMs, clock gates and dividers reach the fabric only through the
primitive wrappers in `rtl/prim`.

## Documents

The design is described in `doc/`, starting with the documentation index. The specification,
the responder engine rules and the interface description are the documents the RTL and the
tests are written from. Run records are in `runs/`.

## Running

The test command, which continuous integration runs through `.ci/run`:

    make ci

It lints, runs the reference model's tests and the lab package's tests (its register table
against the interface description and an install into a fresh environment included), checks
the documents, the pin plan, the timing judge and the build identity step, runs every unit testbench, the short
top-level testbench and the planted-bug check, and synthesizes and packs the whole design for
the LFE5U-85F beside the tests. The steps run as chains side by side, and the run closes with a
line `ci: N passed, N failed`. From a fresh clone with an empty HOME it passed 13 of 13 steps
in 407 s on commit d1c420a on the 15-core machine (608 s on 4a093b0 beside a place and route of
four seeds, 686 s on c4bc6ea at release 1.2).

Full-size results, outside continuous integration, come from one target. Its testbench steps need
the Python packages of `requirements-test.txt` on PATH, which `.ci/run` installs into
`build/venv`:

    python3 -m venv build/venv
    build/venv/bin/pip install -r requirements-test.txt
    PATH=$PWD/build/venv/bin:$PATH make full

It runs the protocol models, the pin check, place and route on four seeds (with the crossing
check after routing), the full-length rate runs, line coverage, the netlist smoke test, the
four-state run and its planted fault, every unit out of context, the bitstream and the build
identity check on the routed image. At release 1.2 one `make -j4 full` in a clean clone took
43 min 51 s. The bitstream comes from the committed seed's run and is built only if that run
passes. It carries the identity of the checkout's commit, which is patched into a block RAM after
routing, so the bitstream step fails in a tree without git history. To find the source lines
behind a failing path, run `fpga/path_sources.py` on a seed's log and the netlist.

Tools: Yosys with `read_slang`, nextpnr-ecp5, ecppack, ecpbram, ecpunpack, git, Verilator 5, Icarus Verilog 13 and
Python 3.11 come with the machine. `.ci/run` installs the Python packages of
`requirements-test.txt` (cocotb, pytest, docutils) and `rumur` is installed from Debian for
`make model`.

## Lab bring-up package

The `esino_lab` package in `lab/` brings up a board with this image from a PC over the USB host
port (FT232H in synchronous FIFO mode): identify the image and its build identity, check the
clocks, set up the PHYs over MDIO, the ports and the QPs in either mode, load and compare host
memory, read counters and QP state, capture a trace to a file and compare it with a simulation's,
and write the connection parameters that the requester's QP needs. Install it with

    python3 -m pip install './lab[ft232h]'

which brings pyftdi from PyPI for the FT232H, and run `esino-lab --help`. Without the extra the
package serves simulations and the trace compare only. The Lab bring-up guide in `doc/` walks
from configuration to a READ served to a standard RC requester, and `lab/README.rst` describes
the package and its file formats. In the repository nothing needs installing: the make file
puts `lab` on `PYTHONPATH`, and the testbench and the reference model take the host port codec
and the register table from the package.

## Status

Release 1.3 is not closed. Its candidate is now commit 4a093b0, which adds to 907acb2 the mends of
five RTL faults (a host port deadlock with more commands queued than the port buffers, SDRAM rows
left open and unrefreshed through a button press, a sequence error NAK with the reserved syndrome
bit set, unlisted TRACE_TRIGGER bits, and prim_pulse_sync's pulse after a reset of one side),
prim_pulse_sync as a toggle again, the bridge's own launch flops for its core reset and settings
toggle, their tests, and corrections of the documents. Later commits change documents, the
flow's check for cocotb, and `prim_pulse_sync`'s joint reset with its test and crossing rule; the
primitive is not used in `rdma_top`, so the netlist of 4a093b0 stands. The full-size figures marked "1.3, 4a093b0" come from release run four,
one `make -k -j4 full` in a clean clone of 4a093b0, with the testbench steps run again once cocotb
was installed and the bitstream and identity check run by hand on the same routed result. The
committed seed met every clock and every crossing bound, and the bitstream packed, but none of
the other three seeds met timing (run record Release 1.3, release run four, and known issue 1).
Release 1.2 (commit 4d8e99f, run record Release 1.2, release run three) is the last closed
release, and figures marked "1.2" come from it. Release 1.1 was commit 5cc385e, with the RTL of
29e484e; release 1.0 was e0fcaf5, with the RTL of fdf4fd1. The repository holds no tags, so
releases are named by commit.

| Target | Status | Evidence |
|---|---|---|
| Specification, interface description, review tables, coding rule, hand-off documents | written; release 1.3 adds the sync step, the memory read, the build identity and CLOCK_STATUS to the interface description with the rows where they meet other requests, the Trace file document, the Lab bring-up guide and review table B1 to B4 with covering tests | `doc/` |
| Replay and ordering rules model-checked, standard requester mode included | met (1.3): message model 3,261,609 states in 156.3 s, early-NAK run 2,719,614 in 122.6 s, pipeline 491,631 in 48.9 s, progress at two READs 264,658 in 150.2 s, standard-mode message model 1,639,388 in 85.8 s, standard-mode pipeline with progress 243,857 in 159.3 s; seven planted faults caught; no counterexample to the rules | `make model`, `runs/model.md` |
| Lab bring-up package | built: `esino_lab` with the FT232H and simulation transports, the host port codec that the testbench and the reference model now use, one register table checked against the interface description (90 registers, no mismatch), the operations of the guide and the `esino-lab` command; 144 package tests, among them the compare of a swapped event, a changed field and a one-cycle shift; 13 top-level tests through the package with only the transport swapped, and the guide's commands run against the simulated top level. The FT232H device calls have never run (known issue 18) | `make lab-test`, `test_lab`, `test_lab_guide` |
| Host port sync step, memory read, build identity | built to the interface description; 10 top-level tests (`test_host_commands`), among them a memory read that meets a clk125 reset and a command in the first cycle after a core and a usb_clk reset, and unit tests of the host port and crossbar; two identities patched into one routed image of a reduced design (global_regs behind the PLL) differ only in the ROM's block RAM lines; the full-size image waits for the committed seed, and a wrong placeholder, a wrong from-file and a checkout without history are refused | `make unit`, `make tb-short`, `make identity-check` |
| Memory load rate over the host port | derived 29.51 MB/s of payload on the FPGA side for 64 KB, 29.46 MB/s measured in simulation (2,224.5 us for 65,536 bytes); both 64 MB channels in 4.5 s on the FPGA side and 5.7 to 6.4 s with the package's framing, the USB figures assumed | Lab bring-up guide, Load and read rates |
| Bit-exact reference model (requester and host) | met: 196 tests, among them the standard requester, which fails on any opcode, length or order fault; trace entries compared field by field with the RTL in `test_trace_compare`, whose monitor file equals the readout in exact compare | `make refmodel-test`, `make tb-short` |
| Line rate, 979.4 Mb/s per port and 3.918 Gb/s for four | met (1.3, 4a093b0): 979.75 Mb/s per port aligned and 979.97 unaligned with four QPs per port and in LFSR completion order, 3,919.00 to 3,919.89 Mb/s in all, refresh on, and the same with standard requesters. With loss, over 1,024 responses per port, 2% at random and the first, a middle and the last response of one READ of every QP: 123 responses lost over the four ports in each mode, every READ complete, 93.5 to 94.8% of the lossless rate accepted (3,699.07 Mb/s in all against 3,919.89), in both modes, against an expected 700 Mb/s per port at the least | run record Release 1.3, release run four; `make rate-runs` |
| Payload rate under marking, line rate less the CNPs' link time | met (1.3, 4a093b0): every READ and ACK marked at the default 50 us, 972.27 Mb/s per port and 3,889.09 Mb/s in all, against 964.0 and 3,856.3 | run record Release 1.3, release run four |
| SDRAM channel 2.8 Gb/s with refresh | met in the unit test: 3.79 Gb/s (512-byte reads), 3.70 Gb/s (455-byte reads), measured again on 21649e4 with the halting controller | `make unit-host` |
| Self-checking top-level testbench | met: 159 of 159 tests in the short run (CI on d1c420a), among them 13 standard-mode, 20 ECN, 14 gap, 21 case-file, 11 host-command and 13 lab package tests, each domain reset alone in mid-traffic and in its first cycle, four button presses of 150 us in traffic and 600 host port commands queued at once | `make tb-short` |
| Unit tests from the rules | met: engine 75 of 75 (18 standard mode, 15 ECN), eight planted faults of the standard mode caught; host port and crossbar unit benches with the sync step, the memory read and the crossbar's read buffer, every lane of which is read back | `make unit`, `make unit-engine-planted` |
| Line coverage of the RTL by the testbench, 90% | met (1.3, 4a093b0): 97.3% of 1,558 line points, 159 of 159 tests; host_port 92.2%, usb_fifo_if 95.8%, sdram_ctrl 98.0%, host_xbar 97.0%, hm_bridge and global_regs 100% | run record Release 1.3, release run four |
| Smoke test on the synthesized netlist | met (1.3, 4a093b0): 3 of 3, on a netlist synthesized without the identity ROM's content (168 block RAMs) | run record Release 1.3, release run four |
| Four-state run, no unknown control output after reset | met (1.3, 4a093b0): 333 valids, readies, enables, FIFO levels and handshake data between units known from the first cycle after the power-on release and after a core, clk125, USB and receive domain reset alone, the pins too, with READs compared byte for byte, and a sync after each core and usb_clk reset; the run on a parser whose event valid lost its reset stops there | `make four-state`, `make four-state-planted` |
| Planted bugs caught by CI | met: 3 of 3 (engine, parser, pin constraint) | `make mutants` |
| Pins and I/O standards of all 195 ports, checked against the Trellis database | met (1.3): 195 ports, 195 located, 9 clocks | `make pincheck`, Pin and bank plan |
| I/O timing budgets positive on both sides | met with the assumed figures marked: RGMII receive with 8 DELAYG taps +0.5 / +0.1 ns setup and hold with the assumed figures, at least +0.12 ns under both readings of the Trellis figures; USB outputs 0.7 / 5.0 ns, inputs 2.4 / 5.7 ns | I/O timing budgets |
| Every clock crossing bounded in routed delays | met (1.3, 4a093b0): on seeds 11, 12 and 13, every seed that routed, 863 paths in 23 rows of the crossing list, none unlisted and none over its bound; the bridge's core reset and settings toggle at 1.104 to 1.596 ns against 8.000 ns, where release run three had 8.509 ns; least margin 4.068 ns (bridge settings, seed 13). No level or pointer crossing starts from a register of more than 32 loads | run record Release 1.3, release run four; `make crossing-check-test` |
| Every unit out of context a third faster than its clock | met (1.3, 4a093b0): resp_engine 75.99 MHz, roce_parser 76.85, roce_packetizer 117.55, host_xbar 91.3, host_port 120.98, reg_bus 186.39, global_regs 168.32, trace_capture 97.56 (heap placer) against 67; hm_bridge 195.2, sdram_ctrl 261.3, mac_rx 208.72, mac_tx 187.62 against 167; usb_fifo_if 143.84 against 80 | `make ooc-all`, run record Release 1.3, release run four |
| Parser and packetizer grow by at most a tenth for ECN | met: roce_parser 1,046 logic cells against 1,025 (+2.0%), roce_packetizer 1,540 against 1,508 (+2.1%), unchanged since | run records ECN baseline, Release 1.2 release run three |
| Every clock closed at full size, hold too, on the committed seed and one of three others | not met (1.3, 4a093b0): the committed seed 11 met every clock (clk125 128.30 MHz, core_clk 58.31, receive clocks 136.74 and up, usb_clkout 142.37, hold clean), but no other seed did: seed 12 reached clk125 119.77 MHz, seed 13 124.77 MHz, and seed 1 was stopped by the 90-minute limit with routing diverging (known issue 1) | run record Release 1.3, release run four |
| Bitstream packs | met (1.3, 4a093b0): seed 11 packed to 1,620,453 bytes with the build identity patched in, and the full-size identity check passed; make stopped before these steps because pnr-seeds failed, so they were run by hand on the same routed result. Not loaded into a device | run record Release 1.3, release run four |
| About 48,400 LUTs | not met as an estimate: 57,273 TRELLIS_COMB cells (68% of 83,640), 28,518 flip-flops and 169 block RAMs (1.3, 4a093b0) | run record Release 1.3, release run four |
| Continuous integration under 20 minutes | met: 13 of 13 steps in 407 s from a fresh clone with an empty HOME (d1c420a) | `.ci/run` |

### Findings on the release 1.3 candidate

| Finding | Outcome | Covered by |
|---|---|---|
| The host port deadlocked once the PC had queued more command bytes than the port buffers (600 register reads at once) | fixed: usb_fifo_if also writes while its receive side is full; all 600 replies come in order, and the load rate stays 29.46 MB/s (measured) | `test_commands_queued_beyond_buffers`, unit-hostport `test_queued_commands`, `test_lab_guide` |
| A button press left an SDRAM row open with CKE low and no refresh for as long as it was held | fixed: the controllers have a reset of their own from the PLL lock and only halt on their bridge's reset, closing the row and refreshing on | `test_reset_button_mid_traffic`, `test_reset_button_hold`, unit-host `tb_sdram_ctrl` |
| A sequence error NAK with the reserved syndrome bit 7 set was dropped, in the RTL and in the reference model | fixed: the syndrome is compared in bits [6:0] | `test_nak_syndrome_reserved_bit` |
| TRACE_TRIGGER kept bits [11:10], which name no field | fixed; a test of every RW register found no other | `test_register_fields` |
| prim_pulse_sync made a destination pulse after a reset of one side alone, and its four-phase mend then lost pulses at three destination cycles (47 of 60 arrived from 200 MHz into 12.5 MHz, run record Pulse synchronizer spacing) | fixed: a toggle again, cleared only while both resets are asserted; a reset of one side alone leaves it, and the destination drops changes for two cycles after its reset; pulses three destination cycles apart | unit-prim `tb_prim_pulse_sync`, `tb_prim_pulse_sync_spacing` |
| The toggle then lost a pulse sent in the destination's first cycle after a reset of both sides, because a third cycle was dropped to hide the toggle's clear (37 of 37 such pulses lost from 200 MHz into 12.5 MHz, run record Pulse synchronizer joint reset) | fixed: a reset of both sides clears the toggle and its destination copies together, so the clear never shows as a change and no cycle after it is dropped; every first-cycle pulse arrives | unit-prim `tb_prim_pulse_sync_joint` |
| The core reset reached channel B's bridge control synchronizer in 8.509 ns against 8.000 ns on the only seed that routed | fixed: each bridge launches the core reset and the settings toggle from flops of its own; every seed that routed met every crossing bound, and the crossing check refuses a level or pointer crossing launched by a register of more than 32 loads | run record Release 1.3, release run four; `make crossing-check-test` |
| The bridge latency counts from the request FIFO, not from a buffer entry; the SDRAM refresh sentence and eleven rules were missing or wrong in the documents | corrected: latency bound 59.5 us unaligned and 66.9 aligned, shortest local ACK timeout 1,349 us, also in the lab package | `make docs-check`, `make lab-test` |

### Findings on release 1.2

| Finding | Outcome | Covered by |
|---|---|---|
| The rate run with 2% response loss lost only 8 responses | fixed: both loss runs now lose at least 100 responses across the ports, the first, a middle and the last response of a READ on every QP among them, in both modes, and fail otherwise | `make rate-runs`, run record Loss rate runs at full length |
| The least clk125 margin was 1.49 MHz | open: the host port change moved the placement, and the committed seed does not meet timing on the new RTL (known issue 1) | run records Release 1.3 |
| A bridge register duplicated another one | folded: the data_ready flag takes its entry from the buffer write address | `make unit-host` |

### Findings on release 1.1

| Finding | Outcome | Covered by |
|---|---|---|
| Unknown trace data after reset | fixed: the trace queue's event holds are reset; the four-state run now checks the signals between units after every domain reset | `make four-state`, `make four-state-planted` |
| A per-QP register access right after a core reset completed with an error | fixed: the register bus limit is 512 cycles, which covers the engine's 262-cycle reset walk | `test_register_access_first_cycle_after_core_reset` |
| A CNP held behind its NAK | fixed: a CNP waits only for NAKs due at its frame boundary; worst case 140 us derived | `test_ecn_cnp_not_held_behind_nak` |
| The operation word of the fail, link, fetch and CNP kinds | shown unused: an assertion fails if they use it, and fired on a planted fault | `make unit-engine-planted` |
| ECN counts at their limits, pacing across a link loss, counting in the error state, E4 event half, E1 with 16 CNPs | tested at the top level | `test_ecn` |
| Counter clears meeting increments, MDIO_STATUS at a frame end, a core reset during an MDIO frame | tested at the top level | `test_gaps` |
| Refused-beat assertion never seen to fail | seen to fail, in CI | `make refused-beat-planted` |
| Load-order READ not in the cycle after the reply | fixed in the test | `test_load_order` |
| A planted bug whose smoke run timed out counted as caught; BUILD outside build/ | fixed | `make mutants` |
| Repeated code in engine_ecn, hm_bridge and the engine's register decode | folded | `make unit`, `make tb-short` |
| A host read that fails on every attempt replays without end | open, known issue 8 | |

## Known issues

Each entry is open. Figures name the run that produced them.

1. Release 1.3 meets timing at full size on the committed seed but on none of the other three
   seeds, and a release needs one of them as well. Place and route ran five times on release
   1.3's RTL (run records Release 1.3, pre-run one and release runs one to four). The host port's
   memory read moved the static placer's solution: seed 11's placement ended at 474,584 of wire
   against 430,490 at release 1.2, and moving the read buffer to LUT RAM and then into the
   crossbar did not bring it back (447,214 to 473,235). In release run four (4a093b0) the four
   placements ended at 434,226 to 446,562. Seed 11 met every clock, hold and crossing bound, seed
   12 reached clk125 119.77 MHz and seed 13 124.77 MHz, and seed 1 was stopped by the 90-minute
   limit with routing diverging. The failing paths of seeds 12 and 13 lie inside bridge A, and
   most of their delay is routing across the die, between rows 41 and 85. A region holding
   bridge A's logic in columns 100 to 124, rows 42 to 72, was tried on seed 13 and the static
   placer could not legalize it (run record Bridge A region attempt), as with the earlier region
   attempts. Not tried: a few bridge registers held at fixed sites, or a pipeline stage in the
   bridge's allocation path. Timing-driven rip-up in router2 can keep a seed that cannot meet timing routing
   indefinitely, so every run has a 90-minute limit. No bitstream of this project has been
   loaded into a device.
2. The design is larger than the estimate: 57,273 TRELLIS_COMB cells (68% of 83,640), 28,518
   flip-flops and 169 block RAMs (release 1.3, release run four), against 48,400 LUTs and about
   140 block RAMs. Release 1.3 added 979 cells, most of them in the host port and the crossbar's
   read buffer, and one block RAM for the identity ROM. The engine takes 7,849 logic cells and 31 block RAMs out of context, against 6,500
   and 20: the QP context and tag tables moved to block RAM to relieve routing in release 1.0, the
   ECN logic added 773 cells per engine, about twice the 400 the plan expected, and the standard
   requester mode 322 more. Nothing was padded or cut to match the estimate.
3. nextpnr gives the global clock network zero delay and does not time DELAYG, so the clock
   insertion delays and the 25 ps DELAYG tap in the I/O budgets are assumed figures. With 8 taps
   the receive margins are positive under the assumed figures and under both readings of the
   Project Trellis figures, the least being 0.1 ns of hold and 0.12 ns of setup; the data sheet
   must confirm them before a board is built.
4. nextpnr times the USB input registers in their I/O cells from the rising edge, although they
   sample on the falling edge. The judge therefore holds the whole usb_clkout domain to 120 MHz,
   which is stricter than its full-cycle paths need. The FT232H's bus release time and CLKOUT
   duty cycle in the USB budget are assumed, not taken from a data sheet.
5. On a QP in the acknowledging mode, TIMEOUT_US must be at least 300 us plus the peer's
   acknowledgment delay, because the reads of stale slots are not cancelled. The engine refuses
   writes of 1 to 299; the peer's delay is the user's to add. On a QP in the standard requester
   mode the requester's local ACK timeout plays that part, and it must be at least 1,349 us plus
   the requester's round trip (exponent 9 or more) for a loss-free READ never to be re-issued
   under full load (Specification, Local ACK timeout of the requester). A shorter one costs
   refetches and rate, and can use up the requester's own retry count.
6. A QP in the acknowledging mode still needs the peer's ACKs: against a standard RC requester a
   READ longer than the window fails after the retry limit (`test_standard_requester_stall`). Such
   peers are served by the standard requester mode, set per QP in QP_CTRL[1].
7. The standard requester mode relies on a requester that, right after a re-issue at PSN p, drops
   a response at p that is neither first nor only. Such a frame was already being read by the
   packetizer when the restart made its slot stale, and a frame in progress is always sent. The
   reference model, the message model and the tests take this from the rule that a re-issued READ
   starts a new message; it was not found stated in the InfiniBand text, and a requester that ends
   the connection on such a frame would fail in that case. The sections of the InfiniBand
   specification on opcode sequence checks and re-issue are cited by chapter only, because their
   numbers could not be confirmed from two sources.
8. A host read that fails on every attempt (CPL_FAILED each time, as a host side held in reset
   would give) makes its QP replay from t without end and raises no error event, in both modes.
   A failed completion only comes from a clk125 reset, which ends, and counting such replays
   toward the retry limit would change the acknowledging mode, which release 1.2 keeps as it was.
9. The protocol models leave out several QPs and engines, byte alignment and, in the pipeline
   model, link loss; they model one core reset, and the standard-mode message run has none; the
   standard runs scale the eight records and the requester's eight outstanding READs down to two;
   progress is proved at two READs in the acknowledging mode and three in the standard mode; the
   pipeline model keeps a stale head until it drains where the engine drops it at once, to fit the
   five-minute limit (Protocol models).
10. A loss of PLL lock must end well inside tRAS max (100 us, an assumed figure), because the
    SDRAM controllers' own reset holds CKE low and a row cut off in mid-access stays open, without
    refresh, until the PRECHARGE ALL eight cycles after the reset ends (eight core cycles after
    lock returns). Only the first power-up after FPGA configuration waits 200 us. A press of the
    button or a clk125 reset alone halts the controllers without resetting them, so refresh and
    tRAS max are kept for a press of any length.
11. On silicon nothing discards completions at a core reset, so there the one-bit generation covers
    a completion that outlives one core reset, not two (Host side, Why the generation bit cannot
    alias). A PCIe host side needs the reset handshake of the architecture or a wider count, and
    the `completion_refused` input of `rdma_core` is tied to zero.
12. The CNP is sent with IPv4 ECN 10 (ECT(0)), as the ConnectX-4 Lx CNP used by the frame tests
    is. The RoCEv2 annex text was not at hand, so this value must be checked against the annex's
    CNP format before silicon (RoCEv2 framing). The worst-case CNP delay of 140 us is derived from
    frame build times read from the RTL, not measured one by one; the tests measured 65.6 us and
    83.2 us.
13. Verification gaps. XBAR_GEN_DROPPED never counts in `rdma_top`, because a core reset discards
    every read the bridges hold, so its clear is tested on beats that a bench hook forces stale.
    A clear of QP_MARKED_READS cannot meet an increment in flight, because the engine serializes
    them, so that outcome is stated and not exercised. The four-state run carries traffic on port 0
    only, resets one receive domain alone, does not run a lost receive clock or a PLL unlock, and
    probes the signals between units, not the state inside them. The top-level standard-mode tests check data, order, opcodes and registers at the
    requester but do not compare each frame with the engine model, because which responses leave
    before a re-issue arrives depends on timing the model does not reproduce. The engine unit
    bench lifts the TIMEOUT_US bound to 1 because its timers are short. Two of the eight planted
    faults of the standard-mode unit tests are caught by the RTL's own assertion before the
    checker sees them.
14. The SDRAM controller takes two register values from the FPGA configuration (its pin reset and
    its flag of a part initialized since configuration), an exception to the coding rule that
    fits a unit that exists on the prototype only.
15. The engine RTL of release 1.0 was begun while the two protocol models were still running, and
    was checked against their findings once they had run. Its commit follows theirs, but the order
    the requirements ask for was not kept in the work itself. The same holds for release 1.2: the
    standard mode's RTL was written beside its models from the same written rules and committed
    (a81e0c0) before the model runs were (452128b). The models found no counterexample to the
    rules, and their four cases from planted faults pass on the RTL.
16. The static placer does not converge on trace_capture out of context (half of its 16 block
    RAMs stay overlapping), so `make ooc-trace` uses the heap placer for that unit alone. The
    cause was not proven.
17. Repeated code left as it is: the standard requester is written twice, once in each Murphi
    model, since the two models share no source; the four-state bench lists its probes as similar
    macro lines; the duplicate finder's other findings in the tests were not examined one by one.
    Release 1.3 adds a third copy of the write and read blocks in `prim_ram_sdp` (the LUT RAM
    branch differs from the block RAM branch only in its synthesis attribute, which cannot be a
    parameter), two similar frame-injection tasks in the host port's unit bench, and
    same-shape request sequences in `test_host_commands`.
18. The lab package's FT232H transport has never run: no board is at hand, so its device calls
    (pyftdi in synchronous FIFO mode) are untested, and the FT232H figures of the Lab bring-up
    guide (40 MB/s, the 1 KB transmit buffer that sizes the package's reply window, the 1 ms
    latency timer) are assumed. The PHY settings are assumed too: an RTL8211F-class PHY at MDIO
    address 1, whose RGMII delay bits (page 0xD08, register 0x11 bit 8 and register 0x15 bit 3)
    were taken from the Linux driver of that PHY, not from its data sheet.
19. A pipelined load reaches 29.5 MB/s of payload on the FPGA side (29.46 MB/s measured in
    `test_lab_guide`), half the USB FIFO's byte rate. `usb_fifo_if` ends each read burst after
    three bytes, because its skid check counts the output register. Counting it out would roughly
    double the rate, but it changes the USB interface's flow control and was left for a change
    with its own overflow analysis and I/O timing run. A memory read compare on the board is far
    slower than a load (about 1.5 ms per 512 bytes, derived), since each reply's tail waits for
    the FT232H's latency timer while SIWU# is held high.
20. A load at or above 0x0800_0000 is answered with status 0x00 and dropped by its bridge, as the
    interface description states. Only the lab package refuses it.
21. CLOCK_STATUS[0] reads 1 whenever the core runs, because on the prototype a loss of PLL lock
    resets the core. `test_clock_status` sees it fall only through a testbench hook on the core's
    lock input. The netlist smoke test runs on a netlist synthesized without the identity ROM's
    content, because its block RAM model ignores initialization, so a BUILD read of real content is
    tested in the host port's unit bench (with a content file) and in the bitstream by
    `make identity-check`, not at the top level.
22. Verification gaps of the lab bring-up change. The top-level first-cycle tests put the command
    in the first cycle in which the host port takes bytes (11 to 15 core cycles after the reset
    ends, behind the receive FIFO); the literal first cycle is tested in the unit bench. A read
    buffer that kept beats in arrival order is caught only by the unit bench, because the bridge
    never reorders the beats of one tag. The simulation trace monitor takes the trigger decision
    from the trace unit, so a fault in the trigger logic would appear in both files alike. An exact
    trace compare needs TRACE_TRIGGER and TRACE_PRETRIGGER unwritten between the end of a capture
    and its readout. The stream compare does not report a whole stream shifted against the others.
    The package's reply time-out path was exercised against the reference model's host port, not
    the RTL, because the top-level reset tests always meet queued commands. With the read buffer in the
    crossbar, no assertion checks a beat's offset against the read's count any more, because the
    crossbar does not keep the count.
23. Limits and gaps of the mends of release 1.3's candidate. `prim_pulse_sync` clears its toggle
    and the toggle's destination copies only while both resets are asserted, so a design must
    assert them together at power-on, or they stay unknown in a four-state run. A pulse in flight
    when one side is reset can be lost. A reset of one side that begins within a gate delay of
    the other side's release makes a runt joint reset, which may clear some of those registers
    and not the others and so add or lose one pulse; no test covers it. Nothing reports source
    pulses closer than three destination cycles, which can merge. The primitive is not used in `rdma_top`. The bridge settings still cross from the
    shared registers of `global_regs`, whose loads lie in both bridges; they are held values, so
    the launch-load rule does not cover them, and only their routed bound does. The top-level
    button test holds the button for 150 us, not for the tens of milliseconds of a hand press;
    the unit bench holds a bridge reset for 1 ms. The refresh limit of the SDRAM models (at most
    eight refreshes postponed) follows JEDEC's DDR rule, since the SDR rule bounds only the
    64 ms period. Test inputs run from the receive side of the USB chip model, whose receive FIFO
    is 4 KB, so the queued-command test leaves 274 bytes in the chip where a real FT232H holds
    fewer. The rates that Latency bounds gives for bridge latencies of 7,425 and 14,875 cycles
    are not measured by a run of this repository.
