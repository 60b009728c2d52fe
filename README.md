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
line `ci: N passed, N failed`. From a fresh clone with an empty HOME it passed 11 of 11 steps
in 686 s on commit c4bc6ea on the 15-core machine (592 s on d4057e0 at release 1.1).

Full-size results, outside continuous integration, come from one target:

    make full

It runs the protocol models, the pin check, place and route on four seeds (with the crossing
check after routing), the full-length rate runs, line coverage, the netlist smoke test, the
four-state run and its planted fault, the bitstream and every unit out of context. The release
figures below come from one `make -j4 full` in a clean clone, which took 43 min 51 s. The
bitstream comes from the committed seed's run and is built only if that run passes. It carries
the identity of the checkout's commit, which is patched into a block RAM after routing, so the
bitstream step fails in a tree without git history. To find the
source lines behind a failing path, run `fpga/path_sources.py` on a seed's log and the netlist.

Tools: Yosys with `read_slang`, nextpnr-ecp5, ecppack, ecpbram, ecpunpack, git, Verilator 5, Icarus Verilog 13 and
Python 3.11 come with the machine. `.ci/run` installs the Python packages of
`requirements-test.txt` (cocotb, pytest, docutils) and `rumur` is installed from Debian for
`make model`.

## Status

This is release 1.2, commit 4d8e99f. It adds the standard RC requester mode to every engine, makes
a CNP no longer wait for a NAK that is not due, and fixes the findings on release 1.1. The commits
after it add run records and documents, merge two copies of a test helper in `test_ecn` and add
the `refused-beat-planted` target. Every figure below marked "release run" comes from one
`make -j4 full` in a clean clone of 4d8e99f (run record Release 1.2, release run three), which
took 43 min 51 s. The two release runs before it stopped in the flow, not on a result (run records
Release 1.2, release runs one and two). Release 1.1 was commit 5cc385e, with the RTL of 29e484e;
release 1.0 was e0fcaf5, with the RTL of fdf4fd1. The repository holds no tags, so releases are
named by commit.

| Target | Status | Evidence |
|---|---|---|
| Specification, interface description, review tables, coding rule, hand-off documents | written; the standard requester mode is specified in the engine rules, the specification (requester behaviour relied on, the requester's shortest local ACK timeout) and the interface description; review table S1 to S3 with covering tests | `doc/` |
| Replay and ordering rules model-checked, standard requester mode included | met (release run): message model 3,261,609 states in 158.5 s, early-NAK run 2,719,614 in 120.2 s, pipeline 491,631 in 53.8 s, progress at two READs in 156.9 s, standard-mode message model 1,639,388 in 81.2 s, standard-mode pipeline with progress 243,857 in 122.3 s; seven planted faults caught, four of them in the standard mode; no counterexample to the rules | `make model`, run records Release 1.2 release run three and `runs/model.md` |
| Standard RC requester mode in every engine | built to the engine rules (QP_CTRL[1], QP_RESTART); 13 top-level tests (among them the 256-packet READ at window 32 that stalls in the acknowledging mode, S1 across the PSN wrap and S2 as the review gives it), 18 unit tests and four model counterexample cases pass, each top-level test failing on the release 1.1 RTL | Responder engine, Standard requester mode; `make tb-short`, `make unit` |
| ECN notification point in every engine | built to the specification; a CNP no longer waits for a NAK that is not due (S3: 65.6 us from the marked READ to its CNP against a derived worst case of 140 us, with the NAK 8.3 ms later); 20 top-level ECN tests, among them 16 CNPs between two responses, the 2^32 wrap and the counter limits | Specification, ECN notification point; `make tb-short` |
| Bit-exact reference model (requester and host) | met: 196 tests, among them the standard requester, which fails on any opcode, length or order fault; trace entries compared field by field with the RTL in `test_trace_compare` | `make refmodel-test`, `make tb-short` |
| Line rate, 979.4 Mb/s per port and 3.918 Gb/s for four | met (release run): 979.75 Mb/s per port aligned and 979.97 unaligned with four QPs per port and in LFSR completion order, 3,919.00 to 3,919.89 Mb/s in all, refresh on; the same with standard requesters, 979.75 and 979.97 per port. With loss, in runs lengthened after the release to 1,024 responses per port: 2% at random and the first, a middle and the last response of one READ of every QP, 123 responses lost over the four ports, every READ completes and 93.5 to 94.8% of the lossless rate is accepted (3,699 Mb/s in all against 3,919.89), in both modes, against an expected 700 Mb/s per port at the least | run records Release 1.2 release run three and Loss rate runs at full length, `make rate-runs` |
| Payload rate under marking, line rate less the CNPs' link time | met (release run): every READ and ACK marked at the default 50 us, 972.27 Mb/s per port and 3,889.09 Mb/s in all, against 964.0 and 3,856.3 | run record Release 1.2 release run three |
| SDRAM channel 2.8 Gb/s with refresh | met in the unit test: 3.79 Gb/s (512-byte reads), 3.70 Gb/s (455-byte reads) (fdf4fd1; the unit test passes on every later commit in CI) | `make unit-host` |
| Self-checking top-level testbench | met: 130 of 130 tests in the short run (release run, coverage build), among them 13 standard-mode, 20 ECN, 13 gap and 21 case-file tests, the load-order READ in the cycle after the reply and each domain reset alone in mid-traffic and in its first cycle | `make tb-short` |
| Unit tests from the rules | met: engine 75 of 75 (18 standard mode, 15 ECN), eight planted faults of the standard mode caught, among them a fetch that uses the counter word read at grant | `make unit`, `make unit-engine-planted` |
| Line coverage of the RTL by the testbench, 90% | met (release run): 96.8% of 1,524 line points, 130 of 130 tests | run record Release 1.2 release run three |
| Smoke test on the synthesized netlist | met (release run): 3 of 3 | run record Release 1.2 release run three |
| Four-state run, no unknown control output after reset | met (release run): 329 valids, readies, enables, FIFO levels and handshake data between units known from the first cycle after the power-on release and after a core, clk125, USB and receive domain reset alone, the pins too, with READs compared byte for byte; the run on a parser whose event valid lost its reset stops there | `make four-state`, `make four-state-planted` |
| Planted bugs caught by CI | met: 3 of 3 (engine, parser, pin constraint); a time-out no longer counts as a catch | `make mutants` |
| Pins and I/O standards of all 195 ports, checked against the Trellis database | met (release run): 195 ports, 195 located, 9 clocks | `make pincheck`, Pin and bank plan |
| I/O timing budgets positive on both sides | met with the assumed figures marked: RGMII receive with 8 DELAYG taps +0.5 / +0.1 ns setup and hold with the assumed figures, at least +0.12 ns under both readings of the Trellis figures; USB outputs 0.7 / 5.0 ns, inputs 2.4 / 5.7 ns | I/O timing budgets |
| Every clock crossing bounded in routed delays | met on every seed (release run): 860 paths, none unlisted, least margin 1.96 ns (seed 1) and 3.06 ns on the committed seed; release 1.2 adds no crossing | run record Release 1.2 release run three |
| Every unit out of context a third faster than its clock | met (release run): resp_engine 76.62 MHz (72.99 before the standard mode), roce_parser 76.85, roce_packetizer 117.55, host_xbar 93.1, host_port 128.16, reg_bus 186.39, global_regs 231.11, trace_capture 101.87 (heap placer) against 67; hm_bridge 190.5, sdram_ctrl 266.9, mac_rx 208.72, mac_tx 187.62 against 167; usb_fifo_if 158.63 against 80 | `make ooc-all`, run record Standard requester mode: engine and bridge out of context |
| Parser and packetizer grow by at most a tenth for ECN | met: roce_parser 1,046 logic cells against 1,025 (+2.0%), roce_packetizer 1,540 against 1,508 (+2.1%), unchanged in release 1.2 | run records ECN baseline, Release 1.2 release run three |
| Every clock closed at full size, hold too, on the committed seed and one of three others | met (release run): committed seed 11 and seeds 1, 12 and 13 meet every clock with hold clean, clk125 at 129.60, 139.51, 127.29 and 126.49 MHz, core_clk 63.46, 61.03, 64.00 and 56.17, receive clocks 133.87 MHz and up, usb_clkout 135.85 and up. Seed 11, the committed seed, was fixed before the first run of release 1.2 and not changed. Pre-run one missed seed 12 on a bridge path that the release RTL pipelines | run records Release 1.2, pre-runs one and two, release run three |
| Bitstream packs | met (release run): seed 11's run packed to 1,598,556 bytes; not loaded into a device | run record Release 1.2 release run three |
| About 48,400 LUTs | not met as an estimate: 56,313 TRELLIS_COMB cells (67% of 83,640), 28,318 flip-flops and 168 block RAMs (release run) | run record Release 1.2 release run three |
| Continuous integration under 20 minutes | met: 11 of 11 steps in 686 s from a fresh clone with an empty HOME (c4bc6ea), the short top-level run 597 s and synthesis 649 s of it side by side | `.ci/run` |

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

1. Release 1.2 met timing on all four seeds in release run three. The two release runs before it
   stopped in the flow, not on a result: a parallel make judged a seed's log before it was written,
   and the coverage run outgrew the simulator's time limit (run records Release 1.2, release runs
   one and two). Pre-run one had missed clk125 on seed 12 by 0.06 ns on a second bridge path into
   the entry flags, which the release RTL pipelines. Placement moves a lot with small changes: seed
   11's clk125 fell from 139.31 to 129.60 MHz between the two pre-runs, and the least clk125
   margin is now 1.49 MHz (seed 13). Timing-driven rip-up in router2 can keep a seed that cannot
   meet timing routing indefinitely (seed 1 of release 1.1's run two), so every run has a
   90-minute limit. The bitstream was packed but never loaded.
2. The design is larger than the estimate: 56,313 TRELLIS_COMB cells (67% of 83,640), 28,318
   flip-flops and 168 block RAMs (release run three), against 48,400 LUTs and about 140 block
   RAMs. The engine takes 7,849 logic cells and 31 block RAMs out of context, against 6,500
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
   mode the requester's local ACK timeout plays that part, and it must be at least 1,319 us plus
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
10. A clk125 reset alone must end well inside tRAS max (100 us, an assumed figure), because CKE is
    low during the reset and a row cut off in mid-access stays open. A loss of PLL lock precharges
    at once after relock; only the first power-up after FPGA configuration waits 200 us.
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
