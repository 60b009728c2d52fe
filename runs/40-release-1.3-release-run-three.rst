Release 1.3, release run three
==============================

``make -k -j4 full`` in a clean clone of f64940a, the first place and route of the mended RTL:
the host port's write condition (usb_fifo_if), the SDRAM controllers halted rather than reset by a
button press (sdram_ctrl, reset_control), the NAK syndrome compare (resp_engine) and the
TRACE_TRIGGER fields (trace_capture). prim_pulse_sync changed too but is not in rdma_top. This is
a full place and route, not an ECO; the tree holds no ECO scripts or patches. The invocation ran
1 h 38 min 44 s and ended with status 2, because place and route failed; every other step passed.

Place and route
---------------

The design took 57,088 TRELLIS_COMB cells, 28,514 flip-flops and 169 block RAMs.

====  ======================================================================================
Seed  Result
====  ======================================================================================
11    fail: stopped by the 90-minute limit in routing iteration 72, with 7,609 overused wires
      and 1,302 failing paths, rising since iteration 46 (686 and 55)
1     fail: stopped by the limit in iteration 46, 4,805 overused wires, 643 failing paths
12    routed in 172 iterations, every clock met: clk125 127.73 MHz, core_clk 55.01,
      rgmii_rxc 165.54, 147.93, 147.93 and 148.24, usb_clkout 140.59, hold clean; judged a
      fail by the crossing check (below)
13    fail: stopped by the limit in iteration 49, 4,932 overused wires, 386 failing paths
====  ======================================================================================

Seed 12's crossing report listed 863 paths in 21 rows, none unlisted, and one over its bound::

    crossings: FAIL bridge core reset and settings toggle blink_divider.rst_TRELLIS_FF_Q ->
      gen_channel[1].bridge.control_sync.chain_TRELLIS_FF_Q: 8.509 ns is over its bound of 8.000 ns
    seeds: committed seed 11 fails, 0 of 3 others pass

The source is the core reset register (Yosys named it after one of its loads) and the sink the
first stage of channel B's bridge control synchronizer, a core_clk to clk125 level crossing held to
one clk125 period. In release run two the same seed passed with this row's worst path inside its
bound. The committed seed diverged in routing as it did in release run two, so the placement
problem of known issue 1 stands, and the bitstream and the full-size identity check, which wait
for the committed seed, were not made. The placement picture of seed 11 is
``40-release-1.3-release-run-three-placement.png``.

Other steps
-----------

=====================  ===============================================================
Step                   Result
=====================  ===============================================================
models                 pass, the same state counts as release run two, seven planted
                       faults caught
pin check              195 ports, 195 located, 9 clocks
rate runs              979.75 Mb/s per port aligned, 979.97 unaligned and in LFSR
                       order, the same in the standard mode; marked 972.27; loss runs
                       123 responses lost in each mode, 3,699.07 and 3,699.02 Mb/s
                       accepted, every READ complete
coverage               97.3% of 1,557 line points, 159 of 159 tests; usb_fifo_if
                       95.8%, sdram_ctrl 98.0%, host_port 92.2%
netlist smoke          3 of 3
four-state             pass, 333 probes; the planted parser fault stops the run
refused beat planted   the smoke tests stop on the refused-beat assertion
out of context         every unit a third faster than its clock: resp_engine 75.99
                       MHz, trace_capture 97.56 against 67; sdram_ctrl 261.3,
                       hm_bridge 193.8 against 167; usb_fifo_if 143.84 against 80
=====================  ===============================================================

Not checked
-----------

No bitstream was packed and nothing was loaded into a device. The figure of 979.9 Mb/s per port at
a bridge latency of 7,425 cycles that the Latency bounds section could have cited was not measured
here, so the document gives that example as derived.
