Pulse synchronizer joint reset
==============================

The toggle of 475581e cleared only the toggle on a reset of both sides and left the destination's
synchronizer and edge register as they were. Because the clear could land as late as the
destination's release, it could reach the edge register as a change in the third destination
cycle after the release, and the primitive dropped that cycle after every destination reset during
which the source reset was asserted. A pulse sent in the source's first cycle after a joint reset,
with the source released within the destination's first cycle, reaches the edge register in that
same cycle and was dropped with it.

The mend clears the toggle, both synchronizer flops and the edge register from the one joint reset,
so the clear never shows as a change and no cycle after the release is dropped. The two cycles of
hold-off after a destination reset stay. The crossing check's joint reset row now takes the reset
pins of the destination copies as well, and the row for the removed source reset flop is gone.

``tb_prim_pulse_sync_joint`` drives the case in three lanes (200 MHz into 12.5 MHz, the reverse,
and periods of 5 to 80 ns drawn from the seed): 37 joint resets per lane with zero to three pulses
before them and three release orders, 24 one-sided resets, 28 overlapping staggered pairs and 8
back-to-back pairs, each followed by a pulse in the first source cycle. Counts per lane below are
first-cycle pulses lost after joint resets (of 37) and after overlapping pairs (of 28), and extra
destination pulses in the whole run. No first-cycle pulse was lost after a one-sided or
back-to-back reset in any run.

==============================  ==================  ==================  ==================
Primitive and build             200 into 12.5 MHz   12.5 into 200 MHz   random periods
==============================  ==================  ==================  ==================
475581e, Verilator seeds 1-3    37, 13, 0 extra     0-1, 0, 0 extra     18-24, 8-12, 0
475581e, jitter seeds 1-3       15-21, 6-7, 0-1     0-1, 0, 1-2         10-14, 3-5, 1-3
475581e, Icarus seeds 1-2       37, 13, 0           1-2, 0, 0           25-26, 10, 0
toggle-only clear, no jitter    0, 0, 3 extra       0, 0, 3             0, 0, 3
toggle-only clear, jitter       0, 0-2, 4-5         0, 0, 4-6           0, 0, 4-6
mended, every build and seed    0, 0, 0             0, 0, 0             0, 0, 0
==============================  ==================  ==================  ==================

The toggle-only clear is a scratch copy of 475581e without the third-cycle drop, kept outside the
repository, run on Verilator seeds 1 to 3 with and without jitter and Icarus seeds 1 and 2. It loses no first-cycle pulse but adds one destination pulse in each lane for every
overlapping pair in which the source reset is asserted 5 ps before the destination release after
an odd pulse count, so the bench also refuses a mend that only removes the drop. On 475581e the
overlapping pairs lost pulses only with the destination reset asserted last, and with synchronizer
jitter that version also added up to three pulses per lane.

The jitter model of ``prim_sync`` kept the input of the edge before a reset and could load it into
the cleared first stage a cycle after the clear, which added two pulses in the mended primitive's
5 ps case. Its copy of the input is now reset with the chain. The model is simulation only, so the
netlist does not change. The async FIFO runs with jitter pass with new counts (small, seed 1:
46,098 accepted before and 49,909 after), and the runs without jitter keep theirs.

``tb_prim_pulse_sync`` and ``tb_prim_pulse_sync_spacing`` pass on every seed, as does the crossing
check on its two-clock top: four joint reset paths, 2.265 ns into the toggle against a bound of
16 ns and 2.545 to 2.699 ns into the destination copies against 40 ns. What is not tested is a runt
joint reset, a reset of one side beginning within a gate delay of the other side's release, since
the simulations clear every register of the joint reset at one instant.
