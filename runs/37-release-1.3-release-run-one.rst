Release 1.3, release run one
============================

``make -j4 full`` in a clean clone of ec7c0e5, which carries the fix of pre-run one: the host
port's read buffer in LUT RAM instead of two block RAMs. The run was stopped by hand 54 minutes
in, during routing, once every seed was seen to be far from a result, and no release figure comes
from it.

The fix did not bring the placement back. The design took 57,152 TRELLIS_COMB cells, 28,453
flip-flops, 532 LUT RAM write cells and 169 block RAMs, and the four seeds ended their placement
at a wirelength of 447,214 to 465,016, against 430,490 for release 1.2's seed 11.

====  =================  =====================================================
Seed  Final wirelength   Routing when stopped
====  =================  =====================================================
11    465,016            iteration 119, 179 overused wires, 10 failing paths
1     456,657            iteration 355, 46 overused wires, 18 failing paths
12    462,398            iteration 90, 573 overused wires, 151 failing paths
13    447,214            iteration 800, no overuse, 17 failing paths
====  =================  =====================================================

Seed 13 had routed every net and then spent more than 600 iterations of timing-driven rip-up on
17 failing paths, the pattern that ends at the 90-minute limit. The other three were still
resolving overuse with failing paths left.

Cause
-----

With the block RAMs gone, the host port still took every 64-bit completion beat of its memory
read from the crossbar's completion registers, the registers that also feed the four engines'
intakes. A placement-only run of seed 11 on this RTL with the host port's completion input tied
off (the buffer and its wiring then disappear in synthesis) ended at 431,717, the wirelength of
release 1.2. The beats wired to the host port, whose logic sits by the USB pins on the right
edge, therefore pulled the completion registers and with them the engines' intake logic away
from the engines, and engine 3, whose RAM row carries the densest wiring, spread the most (run
record Release 1.3, pre-run one).

Fix
---

The buffer moved into the crossbar (9760051). The crossbar writes each host-port beat at its
offset beside its completion registers and passes the host port only the beat's ``last`` flag
and whether it failed. The host port reads the reply bytes back one a cycle over a 9-bit address
and an 8-bit byte, so about 20 wires join the two instead of about 75. A memory read now sends 8
bytes in 18 core cycles instead of 10, which the USB latency on the board hides (Lab bring-up
guide, Read). The unit bench of the crossbar reads every lane of every host beat back through the
byte port, and a planted lane swap failed it. Release run two is on 9760051.
