Floorplan
=========

The floorplan follows the pins. The four RGMII ports enter on the left edge, so their MACs, the
receive and transmit FIFOs and the four responder engines belong in the left half of the
device. The SDRAM channels enter on the right edge (channel A) and on the top edge (channel B),
and each bridge and SDRAM controller belongs beside its own bank. The crossbar, trace capture,
the host port and the register bus connect to every engine and to both bridges, so they belong
in the middle. The USB FIFO interface sits at bank 2 on the right.

=====================  ===============================  =========================
Block                  Intended place                   Pins it serves
=====================  ===============================  =========================
RGMII MACs, FIFOs      left edge, rows of their port    banks 6 and 7
Responder engines      left half, beside their port     none
Crossbar, trace,       centre                           none
register bus
Bridge A, SDRAM A      right edge, lower half           banks 2 and 3
Bridge B, SDRAM B      top edge, right of centre        banks 0 and 1
USB FIFO interface     right edge, upper half           bank 2
=====================  ===============================  =========================

Only the engines' block RAMs are held in place. Each engine's 31 block RAMs go into one of the
four RAM rows, the one nearest its port's pins, through the ``--pre-place`` script
``fpga/floorplan.py``; the logic cells are free and follow their RAMs. Everything else is left to
nextpnr's placer, and the placement picture of each recorded run in ``runs/`` shows how close it
comes to the arrangement above. Three attempts at regions for logic failed in the placers, as
described below.

=======  ========  ===============================================================
Engine   RAM row   Reason
=======  ========  ===============================================================
3        22        port 3 pins at rows 17 (TX) and 41 (RX)
2        46        port 2 pins at rows 35 and 41
0        70        port 0 pins at rows 50 and 56, row 46 taken by engine 2
1        82        port 1 pins at rows 50 and 77
=======  ========  ===============================================================

Router2's congestion map of the seventh run's netlist (seed 12, ninth iteration) put most
overused wires in the band around RAM row 22, across columns 32 to 104. The unconstrained placer
may put the RAMs of several engines into one row, and a row's wiring is the densest part of the
device, so we hold one engine to each row: 31 engine RAMs and about 11 of the other 44 in each
row of 52 sites.

Device resources
----------------

The LFE5U-85F has 83,640 LUTs in logic tiles from column 2 to 124 and row 2 to 93, eight LUTs to
a tile, and its 208 block RAMs lie in four rows (rows 22, 46, 70 and 82) of 52 each, one to
every 2.25 columns from column 4 to 120. An engine needs 31 block RAMs (16 for the ROB, 9 for the
QP context, 3 for the request records, 2 for the tag tables and 1 for the QP words), so it takes
most of one row, and the four engines together take 124 of the 208.

Region attempts
---------------

Every attempt held logic cells (TRELLIS_COMB, TRELLIS_FF and the LUT RAM write cells) through a
``--pre-place`` script and left the block RAMs free.

=================================  =========================  ============  ==================
Attempt                            Region                     Room          Result
=================================  =========================  ============  ==================
Port core (parser, engine,         columns 2 to 75, one band  1.5 times     static placer left
packetizer), fourth run netlist    around each RAM row        the cells     at 24 % overlap
Engine only, sixth run netlist     columns 2 to 70-100, rows  2.1 to 2.6    static placer did
                                   2-33, 34-57, 58-75, 76-93  times LUTs    not legalize, heap
                                                                            placer refused
                                                                            engine 3's region
Bridge A only, release 1.3         columns 100 to 124, rows   about 3       static placer
netlist                            42 to 72                   times the     stopped in strict
                                                              slices        legalization after
                                                                            28 minutes
=================================  =========================  ============  ==================

In the second attempt the regions held 8,733 to 9,880 logic cells each, in 14,256 to 17,664 LUT
sites. The static placer reached 11.1 % overlap and then stayed in its strict legalization
for more than 20 minutes, and the heap placer stopped with "Unable to find legal placement" for
a cell of engine 3. The third attempt held bridge A's 4,172 logic cells and ended with the same
error from the static placer (run record Bridge A region attempt). The static placer's analytic
step ignores regions, and its legalizer then finds no free site in the region near where a cell
was solved. Routing was instead brought within reach by cutting the engines' demand (run records
Fifth and Sixth full place and route).

The I/O registers constrain the placer more than the floorplan does. Each SDRAM pin's register
is packed into its own I/O cell, and the IDDRX1F and ODDRX1F cells of the RGMII ports sit in
the I/O cells of their pins. The logic that feeds them is therefore drawn to the edge, and the
paths from the engines to the transmit FIFOs, and from the completion FIFOs to the engines,
cross the device.
