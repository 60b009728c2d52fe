Release 1.3, release run four
=============================

``make -k -j4 full`` in a clean clone of 4a093b0. Against release run three (f64940a) the RTL of
rdma_top changed in one place: each bridge launches the core reset and the settings toggle into
its clk125 control synchronizer from two flops of its own, where the core reset net itself and
the toggle register shared by both bridges launched them before. prim_pulse_sync changed too,
back to a toggle, but is not in rdma_top, and the crossing check gained its launch-load rule.
This is a full place and route, not an ECO, and the
tree holds no ECO scripts or patches.

The first invocation ran 1 h 35 min 30 s and ended with status 2, because pnr-seeds failed
(below) and because the clone had no cocotb, so it built no testbench. Coverage, the rate runs,
the netlist smoke test and the planted refused beat failed at the link step with an empty cocotb
library path (``-Wl,-rpath,`` with no directory). The Python packages of requirements-test.txt
were installed into the clone's ``build/venv``, and those steps, with the four-state runs, ran
again in a second invocation with the venv on PATH while place and route went on. It ended with
status 0 in 22 min 35 s. A testbench build now stops with a message when cocotb-config is not on
PATH (f4c87d9), and Running in the README gives the venv that ``make full`` needs.

Cause and fix of the crossing miss
----------------------------------

In release run three, seed 12 met every clock but missed one crossing bound::

    crossings: FAIL bridge core reset and settings toggle blink_divider.rst_TRELLIS_FF_Q ->
      gen_channel[1].bridge.control_sync.chain_TRELLIS_FF_Q: 8.509 ns is over its bound of 8.000 ns

The launching register was the core domain's reset flop, whose net reaches 6,614 loads across the
die (count from a synthesis of df17aae in this session). Its route to any one synchronizer
depends on where the placer puts the flop among its loads, so the level crossing's bound of one
clk125 period was met or missed by placement alone. The same synchronizer's other bit sampled
the settings toggle, one register feeding both bridges. Each bridge now copies both into flops of
its own on core_clk, and these feed only the synchronizer. The reset copy is set by the core
reset and releases one core cycle after it. Yosys merged a first version of the reset copy with a
look-alike flop in the crossbar, so the copy's input repeats the reset. A synthesis of 2e767f3
shows both synchronizers' inputs with one load each.

The crossing check now also refuses a level or pointer crossing whose launching register drives
more than 32 loads. On seeds 11, 12 and 13 the largest such count is 17, a FIFO flush request.
With 6,614 loads, the core reset of df17aae breaks this rule whatever the placement.

Place and route
---------------

The design took 57,273 TRELLIS_COMB cells (68%), 28,518 flip-flops and 169 block RAMs.

====  ==========  ======================================================================
Seed  Final wire  Result
====  ==========  ======================================================================
11    442,676     routed in 136 iterations, every clock met: clk125 128.30 MHz, core_clk
                  58.31, rgmii_rxc 145.45, 153.75, 156.40 and 136.74, usb_clkout 142.37;
                  crossings pass
1     434,226     fail: stopped by the 90-minute limit in routing iteration 176, with 7,405
                  overused wires and 4,063 failing paths, rising since iteration 60 (86
                  and 4)
12    446,562     routed in 1,500 iterations, clk125 119.77 MHz (fail), core_clk 59.58;
                  crossings pass
13    446,384     routed in 162 iterations, clk125 124.77 MHz (fail by 15 ps of slack),
                  core_clk 53.04; crossings pass
====  ==========  ======================================================================

The crossing check listed 863 paths in 23 rows on each routed seed, none unlisted and none over
its bound. The bridge row's worst path was 1.333 ns on seed 11, 1.596 on seed 12 and 1.104 on
seed 13, against 8.509 ns in release run three. The least margin of any row was the bridge
settings (held, one clk125 period) at 4.370, 4.807 and 4.068 ns. Those settings still come from
the shared registers of global_regs.

The clk125 misses of seeds 12 and 13 are routing across the die inside one bridge. Seed 13's path
runs from ``gen_channel[0].bridge.candidate[2]`` at (114,77) to logic at (112,41), 5.61 ns of its
8.02 ns in that one net. Seed 12's path from ``allocation_entry[2]`` crosses between rows 45, 84,
55 and 85 four times, 7.05 ns of routing in 8.35 ns. So the committed seed meets timing, and none
of the other three seeds does, which leaves the release criterion of one more seed unmet.

The judge passed the committed seed with no hold violation and failed the other three::

    seed        clk125      core_clk  rgmii_rxc[0]  rgmii_rxc[1]  rgmii_rxc[2]  rgmii_rxc[3]    usb_clkout  hold  result
    11          128.30         58.31        145.45        153.75        156.40        136.74        142.37     0  pass
    1     no judged run
    12          119.77         59.58        150.78        129.80        137.49        151.19        147.43     0  fail
    13          124.77         53.04        144.97        129.38        162.28        137.82        138.08     0  fail
    seeds: committed seed 11 passes, 0 of 3 others pass

Because pnr-seeds failed, make did not go on to the bitstream and the full-size identity check,
which need only the committed seed. They were run by hand in the same clone on the same routed
result (``make bitstream``, ``make identity-check IDENTITY_DESIGN=full``), with no further place
and route. The bitstream packed to 1,620,453 bytes. The identity check found the ROM in block 43,
patched two identities into the routed image and read them back, 256 ROM lines and no other line
differing from the routed configuration, and refused its three planted bad inputs.

The placement picture of the committed seed is ``41-release-1.3-release-run-four-placement.png``.

Other steps
-----------

=====================  ===============================================================
Step                   Result
=====================  ===============================================================
models                 pass, the same state counts as release run three, seven planted
                       faults caught
pin check              195 ports, 195 located, 9 clocks
rate runs              979.75 Mb/s per port aligned, 979.97 unaligned and in LFSR
                       order, the same in the standard mode; marked 972.27; loss runs
                       123 responses lost in each mode, 3,699.07 and 3,699.02 Mb/s
                       accepted, every READ complete
coverage               97.3% of 1,558 line points, 159 of 159 tests; hm_bridge 100%,
                       host_port 92.2%, usb_fifo_if 95.8%, sdram_ctrl 98.0%
netlist smoke          3 of 3
four-state             pass, 333 probes; the planted parser fault stops the run
refused beat planted   the smoke tests stop on the refused-beat assertion
out of context         every unit a third faster than its clock: resp_engine 75.99
                       MHz, trace_capture 97.56 against 67; sdram_ctrl 261.3,
                       hm_bridge 195.2 against 167; usb_fifo_if 143.84 against 80
=====================  ===============================================================

Not checked
-----------

Nothing was loaded into a device. Seed 1 has no timing figures, because it never finished
routing. CI passed 13 of 13 steps in 608 s on a fresh clone of 4a093b0
with an empty HOME, beside this run's place and route.
