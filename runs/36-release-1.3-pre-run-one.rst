Release 1.3, pre-run one
========================

Place and route on four seeds (``make -j4 pnr-seeds``) of commit 2c6de93 with an earlier version
of the build identity change that 44ab541 committed (the same ROM and registers), so with the host port's sync step and memory read, the 9-bit host tag,
the two-block read buffer of the host port and the identity ROM. This is a pre-run and its
figures are not release figures. Routing did not converge on any seed, and the runs were stopped
by hand after about 75 minutes of place and route, before the 90-minute limit.

====  ==============  ========  ===========================
Seed  Router2 iter    Overused  Timing failures at the time
====  ==============  ========  ===========================
11    40              3,878     83
1     51              3,445     475
12    41              2,770     44
13    50              2,050     139
====  ==============  ========  ===========================

In release run three of release 1.2 every seed was down to 42 to 64 overused wires by iteration
30 and routed completely. Here the overuse fell to about 2,000 by iteration 20 and then rose
again on every seed. The netlist had grown by little: 56,483 TRELLIS_COMB cells against 56,313,
28,389 flip-flops against 28,318, 171 block RAMs against 168. The placement had not. Seed 11's
placement ended at a wirelength of 474,584 against 430,490 for release 1.2, 10% more.

Cause
-----

Two placement-only runs of seed 11 (``nextpnr-ecp5 --no-route`` with the flow's settings and
floorplan) split the change in two. The identity ROM alone, on the RTL of 8fccba1, placed like
release 1.2. The host port change alone, without the ROM, gave most of the extra wire.

============================================  ====================  ===============
Netlist                                       HPWL after legalise   Final wirelength
============================================  ====================  ===============
release 1.2 (4d8e99f)                         435,452               430,490
identity ROM only                             446,360               431,496
host port change only                         470,024               464,350
both (this pre-run)                           490,900               474,584
============================================  ====================  ===============

A pre-route script summed the half-perimeter of every net by the unit that drives it. Engine 3
gained the most (76,886 to 98,239), followed by the two completion FIFOs of the bridges (5,262
to 20,722 together) and engine 1 (51,359 to 56,480). The host port itself added little
(13,265 to 14,515, and 1,786 for its read buffer). The first legalisation, which places the block
RAMs and I/O cells, moved the large cells twice as far as in release 1.2 (a delta of 116,115
against 59,312). The host port's two new block RAMs had to go into one of the four RAM rows,
which the engines fill, and the row of engine 3 carries the densest wiring of the device
(Floorplan). We take the pull of those two blocks on the host port and its crossbar paths to be
what spread engine 3. That was not proven cell by cell.

Fix
---

The host port's read buffer (64 x 64 bits) moved to LUT RAM (``prim_ram_sdp`` with the new
``DISTRIBUTED`` parameter): 64 TRELLIS_DPR16X4 cells and 64 more flip-flops, and the design is
back to 169 block RAMs, the identity ROM being the one added block. The memory read's unit tests
and top-level tests pass on it. Release run one (ec7c0e5) carried the change, and it did not
suffice (run record Release 1.3, release run one).
