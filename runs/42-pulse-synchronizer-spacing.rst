Pulse synchronizer spacing
==========================

``tb_prim_pulse_sync_spacing`` on two versions of ``prim_pulse_sync``: the four-phase request and
acknowledge of df17aae, and the toggle of dfe714d, which clears only while both resets are
asserted. The bench runs 200 MHz into 12.5 MHz and 12.5 MHz into 200 MHz with pulses three
destination cycles apart: 60 pulses at random gaps of 3 to 11 destination cycles (every fifth gap
the shortest), 63 pulses two source cycles apart and 20 in consecutive source cycles, then eight
resets of one side alone per lane, after odd and even pulse counts. Verilator ran seeds 1 to 3
plain and with ``PRIM_SYNC_JITTER``, Icarus seeds 1 to 3 on df17aae and 1 and 2 on dfe714d.

For df17aae the bench's four-state register list was renamed to that version's registers
(``src_request``, both synchronizer chains and ``dst_request_seen``), with no other change. The
four-phase version stops at its own simulation check ("source pulse during a handshake is
lost") after 600 ns. With the error limit raised, every run ended with 35 errors, one in each
fixed case and 32 of 32 in the reset cases:

=========================  ============  =============  ===========  ============  ============
Run on df17aae             Random gaps   Every second   Consecutive  Fast to slow  Slow to fast
                           (of 60)       cycle (of 63)  (of 20)      (of 104)      (of 126)
=========================  ============  =============  ===========  ============  ============
Verilator, seeds 1 to 3    47            21             4            75            36
with jitter, seeds 1 to 3  43 to 46      17             2 to 3       70 to 72      28 to 29
Icarus, seeds 1 to 3       46 to 49      21             4            74 to 77      36
=========================  ============  =============  ===========  ============  ============

On dfe714d all eight runs pass, 104 of 104 and 126 of 126 pulses arriving, no destination pulse
added by any reset, and every register of the primitive known after each reset under Icarus.
With the power-on clear of the toggle removed in a scratch copy, the Icarus run reported the
unknown registers and ``dst_pulse`` and failed, so the four-state check does catch that fault.
``tb_prim_pulse_sync`` passes at the same spacing on dfe714d, where it had been run at seven
source plus six destination cycles for the four-phase version.
