Release 1.3, release run two
============================

``make -j4 full`` in a clean clone of 9760051, in which the host port's read buffer sits in the
crossbar and the host port reads a memory read's bytes back one at a time (run record Release
1.3, release run one). The protocol models and the pin check passed. The netlist smoke step then
failed at its own check, ``netlist: core.globals.identity_rom.memory.0.0: INITVAL is not zero``,
because its block RAM model covers no initialization and the netlist was synthesized with the
identity ROM's placeholder. make started no further step after that, so the rate runs, coverage,
the four-state run and the out-of-context runs did not run here, and place and route of the four
seeds, already running, went on. The netlist is now synthesized without the ROM's content
(907acb2), and the remaining steps ran on 907acb2 (run record Release 1.3, remaining full-size
steps).

Models
------

All protocol model runs passed with the same state counts as release 1.2, and all seven planted
faults were caught: messages 3,261,609 states in 156.3 s, messages_early_nak 2,719,614 in
122.6 s, pipeline 491,631 in 48.9 s, pipeline_progress 264,658 in 150.2 s, messages_standard
1,639,388 in 85.8 s and pipeline_standard 243,857 in 159.3 s.

Place and route
---------------

The design took 57,107 TRELLIS_COMB cells, 28,515 flip-flops, 532 LUT RAM write cells and 169
block RAMs. The placement stayed as long as in release run one.

====  ===================  ================  ==================================================
Seed  HPWL after legalise  Final wirelength  Result
====  ===================  ================  ==================================================
11    478,907              461,666           fail: stopped at routing iteration 131 with 2,201
                                             overused wires and 242 failing paths, both rising
                                             since iteration 57 (187 and 1)
1     453,052              455,148           fail: routed by iteration 308, then more than 900
                                             iterations of rip-up on the same 8 failing paths
12    473,148              457,734           pass: routed in 99 iterations, clk125 132.17 MHz,
                                             core_clk 56.75, receive clocks 154.51 and up,
                                             usb_clkout 154.44, hold clean
13    491,806              473,235           fail: stopped at routing iteration 47 with 1,373
                                             overused wires and 128 failing paths
====  ===================  ================  ==================================================

The three failing seeds were stopped by hand 61 minutes into place and route, before the
90-minute limit, once each had been seen diverging or stuck. Seed 12's crossing check listed 863
paths, none unlisted, among them the new PLL lock status synchronizer, with the least margin
1.77 ns (core_clk to rgmii_rxc[0]). The committed seed 11 fails, so the release criterion (the
committed seed and two of the three others) is not met, and the bitstream and the full-size
identity check, which wait for the committed seed, were not made.

Moving the read buffer into the crossbar did not bring the placement back: the placements ended
at 455,148 to 473,235 of wire against 431,717 for the same RTL with the host port's completion
input tied off. So the cause is not the wiring between the crossbar and the host port alone. The
difference that is left between those two netlists is the buffer's write from the completion
registers (64 data bits of both channels through a 2:1 multiplexer into 64 LUT RAM cells) and
the host port's memory read logic. Which of them moves the static placer's solution was not
found. The next attempt is a placement one, a region that holds the crossbar's completion
registers and the read buffer together, or a buffer fed from the completion FIFO heads.

The placement picture of the committed seed is ``38-release-1.3-release-run-two-placement.png``.
