Bridge A region attempt
=======================

In release run four the clk125 misses of seeds 12 and 13 were routes across the die inside
bridge A, 36 to 44 rows long. Channel A's 32 data pins run the whole right edge, from row 14 to
row 92, while its control and address pins sit between rows 47 and 74, so we tried holding the
bridge's logic in one box level with the control pins. The ``--pre-place`` floorplan script, in a
copy that was not committed, held every TRELLIS_COMB, TRELLIS_FF and TRELLIS_RAMW cell whose name
starts with ``gen_channel[0].bridge.`` in columns 100 to 124, rows 42 to 72: 4,172 cells in 775
tiles, about three times the bridge's slices. Both runs placed the netlist of 68baffa, which
synthesis showed equal to 4a093b0's apart from source line attributes, on seed 13 with the flags
of ``make pnr-seeds``.

==============================  ===================  =====================================
Run                             Legalisation         Result
==============================  ===================  =====================================
seed 13 with the bridge region  28 min, then error   ``ERROR: Unable to find legal
                                                     placement for all cells, design is
                                                     probably at utilisation limit.``
seed 13 without it (control,    under 1 min          placed in about 8.5 min, final
placement only)                                      wire 446,384
==============================  ===================  =====================================

Both runs reached the same overlap before the final legalisation (COMB 5.8% and 6.0%, FF 1.7%
and 1.3%), so the region did not hinder the analytic spreading. The static placer's analytic
step does not take regions into account. Its strict legaliser looks for a site near each cell's
solved position and rejects sites outside the cell's region, so bridge cells solved outside the
box can only be placed by ripping up others, and it gave up at its iteration limit. This is the
third region attempt that failed with the static placer (Floorplan, Region attempts).

The control placement ended at 446,384 of wire, the figure of seed 13 in release run four, so
the prim_pulse_sync and jitter model changes leave the placement as it was.

Not tried: the heap placer with the same region, which would change the placer of every other
result, and holding a few bridge registers at fixed sites to draw the rest together. Known issue
1 stays open.
