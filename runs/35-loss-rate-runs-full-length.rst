Loss rate runs at full length
=============================

In release run three the rate runs with 2% response loss lost only 8 responses each in 4.5 ms
(one to three per port), so they said little about recovery at 2% and nothing about where in a
READ a loss lands. The two loss cases now run the traffic of rate_unaligned eight times over,
1,024 responses per port, with the 2% random loss unchanged. On top of it every QP loses the
first, the middle and the last response of one of its READs (READs 8, 24, 40 and 56 of QPs 0
to 3), each at the moment it is due. The test fails unless the four ports lose at least 100
responses and every placed response is lost on every QP, and every READ must still complete with
its data checked. The requester counts each loss by kind, and the summary puts the accepted rate
of each port and of the four ports beside the lossless rate of the reference case.

The run was ``make -j4 BUILD=build rate-runs`` on the RTL of 8fccba1 with the rate cases and test of this record, with the simulator built
at four jobs (``TB_VERILATOR_FLAGS`` with ``-j 4`` in place of ``-j 0``). The eight cases are now
make targets of their own, so four ran at once. The target passed in 640 s (status 0), with the
machine's load average between 6 and 11 from other jobs.

Losses
------

The losses were the same in both modes, because both requesters draw from the same seeds and
see the same responses. "Random due" counts the random losses that hit a response that the
requester would have taken, and the rest hit a response that came after a gap.

====  ======  ==========  =====  ======  ====  ====  ======
Port  Random  Random due  First  Middle  Last  Lost  Resent
====  ======  ==========  =====  ======  ====  ====  ======
0     17      16          4      4       4     29    57
1     18      18          4      4       4     30    60
2     24      23          4      4       4     36    71
3     16      16          4      4       4     28    56
all   75      73          16     16      16    123   244
====  ======  ==========  =====  ======  ====  ====  ======

Each loss was answered by a sequence error NAK or a re-issue, never by a timer (0 engine
timeouts, 0 requester timeouts), and each cost about two resent responses.

Rates
-----

============================  ======  ======  ======  ======  ==========  ============
Case                          Port 0  Port 1  Port 2  Port 3  Four ports  Accepted %
                              Mb/s    Mb/s    Mb/s    Mb/s    Mb/s
============================  ======  ======  ======  ======  ==========  ============
lossless reference            979.97  979.97  979.97  979.97  3,919.89
rate_loss, wire               979.83  979.83  979.83  979.83  3,919.32
rate_loss, accepted           928.16  925.60  916.29  929.02  3,699.07    93.5 to 94.8
rate_standard_loss, wire      979.82  979.82  979.81  979.82  3,919.27
rate_standard_loss, accepted  928.15  925.58  916.28  929.01  3,699.02    93.5 to 94.8
============================  ======  ======  ======  ======  ==========  ============

The wire stayed at line rate (0.000 us lost on every port), so the accepted rate fell only by the
link time of the resent responses. The specification expects at least 700 Mb/s per port for this
loss pattern (Specification, Rate with response loss), and the runs accepted 916 to 929 Mb/s.
The reference is the shorter rate_unaligned, whose window reads 0.14 Mb/s higher at line rate,
so the accepted shares are about 0.01% low.

Lines from the report of rate_standard_loss::

   port  responses  payload  window us  Mb/s  at line rate  lost us  accepted Mb/s  CNPs
   2  1095  4484173  36612.448  979.81  979.81  0.000  916.28  0
   four ports 3919.27 Mb/s, accepted 3699.02 Mb/s, refreshes A 4771 B 4771 in 36645.0 us
   port  random  random due  first  middle  last  lost
   2  24  23  4  4  4  36
   four ports 123 lost

Wall time
---------

=======================  ===============  ==============  ===================
Case                     Simulated time   Wall, this run  Wall, earlier trial
=======================  ===============  ==============  ===================
rate_loss                37.15 ms         636 s           992 s
rate_standard_loss       37.16 ms         626 s           1,016 s
rate_unaligned_lfsr      4.82 ms          95 s
the other five, each     2.53 to 4.82 ms  42 to 77 s
=======================  ===============  ==============  ===================

The earlier trial ran the two loss cases alone with the same code and gave the same figures, at
a load average of 10 to 26. ``make full`` runs them beside place and route, whose four seeds take
about 37 minutes, so the loss cases start first and still end well before it. One case at
1,016 s is 57% of the simulator's 30-minute limit (``TB_TIMEOUT``). Splitting the cases was not
needed.

The check on too few losses
---------------------------

A scratch copy of rate_loss (not kept) with the random loss turned down to 0.5% and the traffic
of rate_unaligned once over, run with ``RATE_CASES`` naming it and rate_unaligned, lost 51
responses, and the target failed::

   FAIL rate_loss_low: four ports: 51 responses lost, fewer than 100
   rate-runs: 2 cases, 1 problems
   make: *** [mk/tb.mk:89: rate-runs] Error 1

A second scratch run of the same copy, with the requester's placed loss made to skip every
middle response, failed on each QP and on the count::

   port 0 QP 0: placed READ 1 kept its middle response; ... port 3 QP 3: placed READ 4 kept its
   middle response; four ports: 35 responses lost, fewer than 100

Not checked
-----------

* The random losses were 75 rather than the 87 that 2% of 4,340 responses gives, so the margin
  over 100 rests partly on the 48 placed losses. Another seed can give fewer random losses.
* Only one seed was run, and losses were placed on responses only, not on READ requests or ACKs.
* The runs did not run beside place and route here, and the wall times above are from a shared
  machine under other loads.
