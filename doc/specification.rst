Specification
=============

The design is the RDMA read-response subsystem of our network adapter, built as a pre-silicon
prototype on one LFE5U-85F-8BG554. Four responder engines each serve one gigabit RGMII port. A
remote requester sends RoCEv2 RDMA READ requests, and the engine reads the bytes from host
memory, reassembles the completions that come back split and out of order, and sends READ
responses of up to 4,096 bytes of payload in strict PSN order. Each QP runs in one of two
modes. In the acknowledging mode the peer acknowledges the responses, and the engine replays
go-back-N from host memory when a response is lost. In the standard requester mode the peer is a
standard RC requester that sends no acknowledgment and re-issues a READ to recover a lost response.

Everything that goes into the ASIC runs on one 50 MHz core clock: engines, RoCEv2 parser and
packetizer, host crossbar, trace capture, host-port command engine, register bus and the MDIO
management master. The prototype-only logic runs on its own clocks and meets the core through
clock-crossing FIFOs. The RGMII MACs, the host-memory bridges and SDRAM controllers (which stand
in for PCIe), and the USB FIFO interface are all prototype-only. The silicon build and the prototype use one RTL source.

The specification is split by topic:

* this page, with the units, data paths, rates, margins, the ECN notification point and the
  standard requester mode,
* Responder engine, the engine rules,
* RoCEv2 framing, the headers and CRCs as used,
* Host side, the host request and completion interface, crossbar, bridges and SDRAM,
* Clocks and resets, with the link monitor,
* Verification plan, which test or run covers each rule.

What a user sees at the pins and registers is in the interface description, and the unit
boundaries are in the unit interfaces.

Units
-----

==================================  =====  =======================  ==========  ===============
Unit                                Count  Clock                    LUTs each   Block RAMs each
==================================  =====  =======================  ==========  ===============
Responder engine                    4      core                     6,500       20
MAC with RoCEv2 parse and build     4      rxc[n], clk125, core     2,200       4
Host-memory completion bridge       2      clk125                   1,800       4
SDRAM controller                    2      clk125                   1,500       2
Clock-crossing FIFO                 10     two each                 250         1 or 3
Trace capture                       1      core                     2,500       16
Host port, register bus, MDIO       1      usb_clk, core            1,200       2
ASIC primitive wrappers             many   all                      800 total   0
==================================  =====  =======================  ==========  ===============

The LUT figures are estimates and add up to 48,400 (58% of the device's 83,640). The design is
neither padded nor cut to match them. The block RAMs add up to 140 of 208:

* engines 4 x 20 = 80 (a 32 KB reorder buffer of 16 blocks of 512 x 36 each, plus QP context
  and request records),
* MACs 16, bridges 8, SDRAM controllers 4, trace 16, host port 2,
* FIFOs 14: four RX FIFOs and four TX FIFOs of one RAM each (512 x 36), and two completion FIFOs
  of three RAMs each.

A completion beat needs at least 88 bits (64 data, 8 byte enables, 9 tag, 1 generation,
6 offset, last and 2 status bits) and a block RAM is at most 36 bits wide, so each completion
FIFO is 108 bits wide.

Data paths
----------

==================================  ========================  ============  ====================
Path                                Width and clock           Capacity      Need
==================================  ========================  ============  ====================
RX MAC to RX FIFO                   8 bits at rxc (125 MHz)   1.0 Gb/s      line rate
RX parse                            32 bits at 50 MHz         2.5 Mpps      1.49 Mpps
                                                              (78 bytes)    (minimum frames)
Reorder buffer to packetizer        32 bits at 50 MHz         1.6 Gb/s      0.98 Gb/s
Packetizer to TX FIFO               32 bits at 50 MHz         1.6 Gb/s      1.0 Gb/s
Completion intake, per engine       two of 64 bits at 50 MHz  6.4 Gb/s      0.98 Gb/s and
                                                                            replays
Completion FIFO read side           64 bits at 50 MHz         3.2 Gb/s      2.8 Gb/s
SDRAM channel                       32 bits at 125 MHz        4.0 Gb/s raw  1.96 Gb/s, replays
                                                                            and loads
==================================  ========================  ============  ====================

Host reads go to channel A when host address bit 9 is 0 and to channel B when it is 1. A read
never crosses a 512-byte boundary, so every read maps to exactly one channel, and any 4,096
contiguous bytes put exactly 2,048 on each channel. Each engine has one completion intake per
channel, so both channels can deliver into one engine, and into one slot, in the same cycle.

Rates
-----

A 4,096-byte response with AETH takes 4,182 bytes on the wire, and a middle one without AETH
4,178 (the table is in RoCEv2 framing). We size for the worse of the two, so one port carries

    4,096 / 4,182 x 1,000 Mb/s = 979.4 Mb/s of payload,

and four ports carry 3.918 Gb/s (489.7 MB/s). One packet time at line rate is
4,182 x 8 ns = 33.46 us.

Address bit 9 splits the load evenly, so each SDRAM channel delivers 1.96 Gb/s (244.9 MB/s).
A channel gives 32 bits x 125 MHz = 4.0 Gb/s raw and 2.8 Gb/s at 70% efficiency, so it runs at
70% of its usable rate with line-rate traffic on all ports. The remaining 0.84 Gb/s per channel
serves replays and memory loads. The completion FIFO read side carries 3.2 Gb/s, above the
2.8 Gb/s a channel can deliver, so it never limits.

The packetizer writes a 4,158-byte frame (without FCS) in 1,040 cycles, 20.8 us,
against the 33.46 us it takes on the wire. The TX MAC starts a frame once 64 words are in the TX
FIFO, so the packetizer may pause up to 2 us inside a frame before the MAC underruns.

Latency bounds
--------------

An engine owns eight slots of 4 KB and 64 tags. One slot is being sent while the others fill,
and a packet needs up to nine tags, so seven packets can be in the host at once, limited by both
slots and tags. At line rate one packet leaves every 33.46 us, so an engine stays at line rate
for host latencies up to

    7 x 33.46 us = 234 us.

A bridge counts a request's latency from the moment the request enters its 16-deep request
FIFO, so the FIFO and the 16 entries of the 8 KB buffer hold 32 requests of up to 512 bytes
within their latency. By Little's law a channel carries 244.9 MB/s only while the latency L
satisfies L x 244.9 MB/s <= bytes held:

=================  ================================  ==========
Traffic            Bytes held in 32 requests         Bound on L
=================  ================================  ==========
aligned packets    32 x 512 = 16,384                 66.9 us
unaligned packets  32 x 4,096 / 9 = 14,564           59.5 us
=================  ================================  ==========

The bridge bound of 59.5 us is the one that binds. The rate target is stated for bridge latencies
up to 2 us (250 clk125 cycles), and the full-length rate runs use that setting.

Above 59.5 us the request FIFO and the buffer are full, the crossbar holds the requests that
follow, and each port's payload rate falls to about 979.4 x 59.5 / L Mb/s for unaligned traffic
(66.9 / L for aligned). Nothing is lost and no error is raised. For example, at 59.4 us (7,425
clk125 cycles), at the bound itself, a port in LFSR order can fall up to about 7% short of line
rate, and at 119 us it carries about 490 Mb/s. The bound leaves out the time a request keeps its place after its latency has
passed, while its completions are released and sent. Neither figure is measured by a run of this
repository. The timers are not involved unless L approaches TIMEOUT_US.

Window and peer round trip
--------------------------

In the acknowledging mode the window bounds the packets sent but not yet acknowledged
(``next - acked <= window``). To keep a port at line rate, the window must cover the time from
sending a packet until its ACK returns: the peer's round trip plus the peer's ACK coalescing delay.
With the reset window of 32 that is 32 x 33.46 us = 1.07 ms, and with the largest window of 64 it
is 2.14 ms. For example, a peer that acknowledges every eighth packet over a 20 us round trip needs
a window of at least nine.

The retransmit timer restarts at every ACK that makes progress, so TIMEOUT_US must exceed the
longest gap between such ACKs. With the reset value of 1,000 us, a peer at line rate must
acknowledge at least every 29th packet.

Figures reconciled
------------------

Where two figures disagree, we keep the external one (the device's, or the customer's target) and
record the arithmetic here.

=====================  ===============  ================  ======================================
Item                   Stated           Derived here      Resolution
=====================  ===============  ================  ======================================
Block RAMs             136 of 208       140 of 208        The completion FIFOs need three RAMs
                                                          each instead of one (2 x 2 more). The
                                                          device limit of 208 binds and leaves 68
                                                          spare.
Pins                   about 190        195 of 259        60 RGMII + 114 SDRAM + 15 USB + clock,
                                                          reset and 4 LEDs. The package limit of
                                                          259 binds and leaves 64 spare.
Payload rate, 4 ports  3.9 Gb/s         3.918 Gb/s        The same figure rounded. Tests use
                                                          979.4 Mb/s per port.
=====================  ===============  ================  ======================================

ECN notification point
----------------------

Each engine is an ECN notification point for its own 16 QPs. A congested switch on the
requester's path marks packets by setting the ECN field of their IPv4 header to CE (binary 11).
The engine answers marked packets with RoCEv2 congestion notification packets (CNPs) sent back to
the requester, and the requester, which is the reaction point, lowers its own rate. The engine
never reacts to congestion itself. Its responses and Acknowledge packets carry ECN 00 (not
ECN-capable), and a CNP that arrives at a port is counted in RX_CNPS and dropped by the parser.
The CNP frame is described in RoCEv2 framing and the registers in the interface description.

Marked packets
~~~~~~~~~~~~~~

The parser passes a ``ce`` bit with every READ request and Acknowledge event that it hands to
the engine, set when the packet's IPv4 ECN field is 11, whatever the DSCP bits. Marking changes
no check, because the iCRC masks the DSCP and ECN byte and the marking switch rewrites the header
checksum. Only packets that pass every parser check reach the engine, so a marked frame that
fails a check is counted by that check alone.

A marked READ request on a QP whose QP_CTRL enable bit is set increments the QP's
QP_MARKED_READS, whatever the request check then decides (new, duplicate, ahead, behind, NAKed
or dropped). A marked Acknowledge on such a QP increments the engine's MARKED_ACKS, whatever its
syndrome and range. Both counts are 32 bits wide, wrap at 2^32 and are cleared by a write of any
value. Every counted packet raises EV_MARKED. The count changes in the cycle in which the engine
commits the packet's event. The enable bit is the only QP condition, so a QP in the error or
waiting state still counts its marked packets.

CNP decision and pacing
~~~~~~~~~~~~~~~~~~~~~~~

Every counted marked packet asks for a CNP for its QP. The request is granted when all of these
hold at the start of the decision cycle:

* ECN_CTRL[0] is set and the engine's link is usable,
* the QP has no CNP pending,
* CNP_INTERVAL is 0, or the QP's pacing count is above CNP_INTERVAL.

A grant makes the QP's CNP pending. A request that is not granted is not remembered, and a later
marked packet of the QP asks again. The QP's state plays no part. A QP in the error state
whose enable bit is set is granted CNPs too. Because the values are those at the start of the
cycle, a pacing count that the sweep writes in the decision cycle is not seen yet, and a pending
CNP that the packetizer accepts in that cycle still blocks the grant.

The decision cycle is fixed. For a READ request it is the cycle in which the request check
commits, which is also the cycle in which the check queues its own NAK, if any. For an
Acknowledge it is the cycle in which the engine commits the Acknowledge.

The pacing count of a QP is the number of 1 us ticks (``tick_us``) since the packetizer accepted the
QP's last CNP. It counts from 0 to 1,024 and stays at 1,024, is cleared when the QP's CNP is
accepted, and is set to 1,024 after a core reset. A sweep after every tick advances the sixteen
counts, one QP per core cycle from the cycle after the tick. It ends 16 cycles after the tick, well
inside the 50 cycles of one tick. Because the largest interval is 1,023, a saturated count always
passes, and the first CNP after a reset or a long quiet spell is never held back. Interval 0 turns
the spacing off, and then the pending bit alone limits each QP to one waiting CNP.

A CNP accepted after a tick but before the sweep reaches its QP starts from 1, because the sweep
still counts that tick. One accepted in its QP's own sweep cycle starts from 0. Two CNPs of one QP
at interval T are nevertheless accepted more than 50 T core cycles (T us) apart. The sweep visits a
QP at the same point after every tick. The count therefore passes T at the sweep 50 T cycles after
the one that counted the early tick, and a grant needs at least 8 more cycles to reach the
packetizer.

For example, at the default interval of 50 us a QP's CNP is accepted at time 0. A marked READ of
that QP at 30 us is counted but gets no CNP, because its pacing count is about 30. A marked
Acknowledge at 52 us finds a count of 51 or 52, which is above 50, and gets a CNP.

A write of CNP_INTERVAL applies from the next decision, because the pacing counts only count up
and are compared with the interval, never loaded from it. If the interval is lowered from 1,023
to 50 in mid-traffic, a QP whose count stands at 300 gets a CNP at its next marked packet.

Transmit order
~~~~~~~~~~~~~~

CNPs share the packetizer's descriptor port with NAKs and responses. NAKs that are due (their
QP's t has reached the NAK's PSN) go first as before, then the CNPs of the snapshot, lowest QP
first, then responses. A CNP descriptor carries the QP
and no PSN, and it gets no done pulse. When the packetizer accepts one, the QP's pending bit and
pacing count are cleared, the CNP is counted in CNPS_SENT and in TX_FRAMES, and EV_CNP_SENT is
raised.

The snapshot is a 16-bit copy of the pending CNPs. It is loaded in a cycle in which it is empty, either when a response descriptor is accepted (a frame
boundary) or when no response waits. A response waits from the moment its slot is the ready head
of the transmit order and may be sent, through its send operation, until the packetizer takes its
descriptor. CNP descriptors are offered only for QPs in the snapshot, and a CNP granted in one
cycle can enter the snapshot from the next. A CNP that becomes pending while the snapshot drains
waits for the next response boundary, and a CNP with no due NAK ahead of it and no response
waiting leaves without waiting for one. A response that waits therefore follows at most 16 CNPs (1,568
bytes of link time, 12.5 us) at every interval, 0 included.

For example, at interval 0 QP 0 sends 4 KB responses back to back. Marked READs of QPs 3 and 9 are
decided after the packetizer has taken the descriptor of response 10 and before it takes that of
response 11. The snapshot is empty, but it is not loaded while response 11 waits, and response 11
goes first. In the cycle in which that descriptor is accepted the snapshot takes QPs 3 and 9, and
the packetizer then sends the CNP of QP 3, the CNP of QP 9 and response 12. A marked READ of QP 5
decided while those two CNPs leave waits until response 12 has been taken.

CNP and NAK of one request
~~~~~~~~~~~~~~~~~~~~~~~~~~

A marked READ request whose check queues a NAK, and whose decision grants a CNP, gets both, and
the CNP does not wait for the NAK's turn. A sequence error NAK is sent only when t reaches its PSN,
which behind a long READ can be milliseconds later (a 1 MB READ takes 8.57 ms at line rate), and a
requester that waited that long for its CNP could not react to the congestion. So the CNP enters
the snapshot like any pending CNP and leaves at the next frame boundary. When the NAK is already
due at that boundary, it goes first, and the CNP follows it. Since the decision is made in the
commit cycle of the request check, in which the NAK is queued, the reference model can still
predict the order on the wire from the QP's t at each boundary.

Release 1.1 held such a CNP out of the snapshot until its QP held no NAK. Any QP whose NAK waited
behind a long READ then kept its pending bit set for as long, and one waiting NAK of one QP could
delay the rate reaction of the requester by milliseconds. The test of the review case is
test_ecn_cnp_not_held_behind_nak.

CNP delay
~~~~~~~~~

We bound the time from the last byte of a marked packet at the port to the first byte of its
CNP on the wire, at full load with 4 KB responses and every QP marked at interval 0. The worst
case is a decision just after the packetizer has taken a response descriptor. The snapshot was
loaded in that cycle without the new CNP, and the next response already waits, so the CNP has to
wait for the next boundary. Ahead of it are then what the transmit path holds, the response just
taken, the other CNPs of that snapshot, the next response, the other CNPs of the next snapshot
and any NAKs that become due meanwhile.

==================================  ==========  ==========
Item                                Link bytes  Time
==================================  ==========  ==========
Receive and decision                            1.8 us
Transmit path at the decision       2,958       23.7 us
Two responses                       8,364       66.9 us
Other CNPs of two snapshots (30)    2,940       23.5 us
NAKs (34)                           2,924       23.4 us
Preamble of the CNP                 8           0.1 us
Total                               17,194      139.4 us
==================================  ==========  ==========

The receive MAC, the RX FIFO crossing and the parser take about 0.2 us after the last byte. The
event then waits in the operation unit for at most the operation in progress (34 cycles for a
fetch that walks eight records), a sent operation and a register access that has waited (6
cycles each), and its own operation takes up to 32 cycles (an Acknowledge that retires eight
records). These 78 cycles are 1.6 us. Failed completions rank above events and are left out,
because they need a host error. Events do not queue up, because a READ request takes 39 cycles on
the link and its operation, with the sent and CNP operations of its CNP, about 30. An
Acknowledge that retires eight records takes longer, but each of those records took a request of
its own.

The transmit path holds at most 533 words of earlier frames: 16 in the packetizer's output FIFO,
512 in the TX FIFO, 4 in the slice and one in the MAC. We count these 2,132 bytes at the link cost
of the shortest frame, a NAK of 62 bytes that takes 86 on the link, which gives 2,958 bytes. Each
response takes 4,182 bytes and each CNP 98.

Only two responses leave before the CNP, and t can pass a QP's highest PSN sent only through a
response. A sequence error NAK is due only when t has reached the QP's expected PSN and that PSN
has not been NAKed. So each QP can send one sequence error NAK, the QP of each response one more,
and each QP one fatal NAK, after which it is in the error state. These 34 NAKs take 86 bytes
each.

Every frame in this sequence is built faster than it is sent (a response in 20.8 us against
33.46 us, a CNP with its two operations in about 32 cycles against 39, a NAK in about 29 against
34), so the link never idles and the delay is the link time of the bytes ahead. We round the
total up to a bound of 140 us, which the testbench checks. With a single marked QP the snapshots
are empty, and the delay is at most the transmit path and two responses, about 92 us.

Payload rate under marking
~~~~~~~~~~~~~~~~~~~~~~~~~~

With no marked packets nothing changes. Under marking, the payload rate of a port is line rate
less exactly the link time of its CNPs. A CNP takes 98 bytes of link time (RoCEv2 framing), so
k marked QPs that each send one CNP per interval of T us take k x 784 bits per T us, that is
k x 784 / T Mb/s, and the payload at 4,096-byte MTU is

    (1,000 - k x 784 / T) x 4,096 / 4,182 Mb/s.

For one marked QP at the default interval that is (1,000 - 15.68) x 4,096 / 4,182 = 964.1 Mb/s.

===========  ========  ============  =============
Marked QPs   Interval  CNPs (Mb/s)   Payload (Mb/s)
===========  ========  ============  =============
1            50 us     15.68         964.1
2            50 us     31.36         948.7
4            50 us     62.72         918.0
16           50 us     250.88        733.7
===========  ========  ============  =============

A port that sends one CNP behind every response, such as one marked QP at interval 0 whose peer
marks at least one packet per response, carries 4,096 / (4,182 + 98) x 1,000 = 4,096 / 4,280 x
1,000 = 957.0 Mb/s.

At interval 0 the spacing no longer bounds the CNPs. They are bounded by the marked packets that
arrive, at most one CNP for each, and by the snapshot rule, at most 16 CNPs ahead of each waiting
response. The worst case has all 16 QPs marked and a new marked packet on each of them during
every response. The receive side allows this, because a minimum READ request takes 784 ns of link
time and 58 of them fit into the 46 us of one response and 16 CNPs. The port then carries
4,096 / (4,182 + 16 x 98) x 1,000 = 712.3 Mb/s. The same floor applies at any interval short
enough that the k marked QPs would otherwise send more than 16 CNPs per response. Every figure
here is a lower bound, because a QP's CNPs are spaced by more than T us and a CNP needs a marked
packet.

The packetizer builds a CNP in about 27 core cycles, against the 39 cycles (784 ns) that the CNP
takes on the link. CNPs are therefore limited by the link and not by the packetizer.

Resets, link and register writes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The per-QP counts and pacing counts are held in LUT RAM, which a reset does not clear. After a
core reset a clearing pass writes them, every count to 0 and every pacing count to 1,024. It takes
the first 16 cycles of the engine's 256-cycle reset walk, during which events and QP register
accesses wait as they did before the change.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Event
     - Effect on the notification point
   * - Core reset
     - Counts 0, pending bits, holds and snapshot cleared, pacing counts 1,024, CNP_INTERVAL 50
       and ECN_CTRL 1. Ticks during the clearing pass are dropped. An event or a QP_MARKED_READS
       access in the first cycle after the pass still waits for the end of the walk (the parser
       holds its event and later frames wait in the RX FIFO), and then sees the cleared values.
       An event or an access in the first cycle after the walk is served normally. The
       engine-wide registers, the four ECN registers among them, answer at once, also during the
       walk.
   * - Link loss (link usable falls)
     - Pending bits, holds and snapshot cleared, so pending CNPs are discarded without a trace
       event. Counts and pacing counts are kept, and the sweep goes on. While the link is not
       usable no CNP is granted, and marked packets that still reach the engine are counted. A
       CNP descriptor already presented cannot be taken back. If the packetizer accepts it, it is
       counted in CNPS_SENT, clears its pacing count and raises EV_CNP_SENT. Clearing
       ENGINE_CTRL[0] has the same effect, because the link is usable only while it is set.
   * - Link return
     - Nothing is restored. The 16 link-return operations are granted ahead of any CNP, and CNPs
       are granted again from the next marked packet.
   * - QP_CTRL enable cleared
     - The QP's count and its pending CNP are kept, and the CNP still leaves. The QP counts
       nothing further until it is enabled again.
   * - ECN_CTRL[0] cleared
     - No new grant. CNPs already pending still leave, and marked packets are still counted.
   * - CNP_INTERVAL written in mid-traffic
     - The new value applies from the next decision. No pacing count is changed.
   * - QP_MARKED_READS or MARKED_ACKS cleared in mid-traffic
     - The count restarts from 0, and neither the clear nor an increment is lost (Interface
       description, Where requests meet).

Size
~~~~

The parser and the packetizer may each grow by at most a tenth of their logic cells out of
context, measured against the release 1.0 netlist, and the engine's growth is reported. The
table gives logic cells (TRELLIS_COMB) of out-of-context runs with the settings of the baseline
run record (seed 11, 67 MHz), before and after the change.

================  ============  ============  ==============  ===========
Unit              Before        After         Growth          Fmax after
================  ============  ============  ==============  ===========
roce_parser       1,025         1,046         +21, +2.0%      76.85 MHz
roce_packetizer   1,508         1,540         +32, +2.1%      117.55 MHz
resp_engine       6,754         7,527         +773, +11.4%    72.99 MHz
================  ============  ============  ==============  ===========

The figures after the change are those of the third out-of-context round, on the RTL of release
1.1. The parser and the packetizer stay well inside their limits of 1,127 and 1,658 logic cells.
The engine grew by 773 logic cells, about twice the 400 that the plan expected, and its LUT RAM
grew from 39 to 56 DPR16X4 cells (the count RAM and three copies of the pacing counts) and its
flip-flops from 2,938 to 3,240. No block RAM was added. Each unit still meets its 67 MHz target.

Standard requester mode
-----------------------

An RC requester such as a RoCEv2 adapter, or the Linux software RoCE driver running ib_read_bw,
never acknowledges READ responses. It recovers a lost response by re-issuing the READ, and a QP in
the acknowledging mode stalls against it at the window and ends in the error state after the
retry limit. Each QP therefore has a mode bit in QP_CTRL. In the standard requester mode the
engine needs no Acknowledge and its retransmit timer is off. It answers a re-issued READ with a
new response message that starts at the re-issued PSN, and it keeps the original opcodes when it
replays by itself after a failed host read or a link loss. The rules are in Responder engine,
Standard requester mode, and the register fields in the interface description.

The requester seen from the engine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mode relies on the requester behaving as the InfiniBand Architecture Specification Volume 1,
chapter 9 (Transport layer), sets out for a reliable connection. The RoCEv2 annex (Annex A17)
carries that transport over UDP and IPv4 without changing it. The requester:

* takes READ responses in PSN order, checks their opcode sequence (first, middle..., last, or
  only) and payload lengths, and treats an unexpected opcode at its expected PSN as an error,
  unless a duplicate READ caused it,
* drops a response behind its expected PSN as a duplicate, with no other effect,
* on a lost response re-issues the READ from its expected PSN p, asking only for the part not yet
  received (the virtual address advanced and the length reduced by (p - first) x 4096), and then
  sends the later requests of the QP again with their original PSNs, because the transport has no
  selective retransmission,
* also re-issues when its local ACK timeout expires, the timeout being 4.096 us x 2^n for a 5-bit
  exponent n, where 0 turns the timer off (section 9.7.6.1.3, Detecting lost acknowledge messages
  and timeouts),
* keeps at most as many READs outstanding as the responder resources negotiated for the
  connection, eight for our QPs,
* on a sequence error NAK, which the engine sends for a READ ahead of e (after a lost READ, for
  example), goes back to the NAK's PSN and sends its READs from there again.

A re-issued READ is a new request, so the requester takes its responses as a new message that
starts with first or only, and the engine sends such a message. A response behind p that was sent
before the restart reaches the requester and is dropped there as a duplicate. The mode also
relies on the requester dropping, right after a re-issue at p, a response at p that is neither
first nor only. Such a frame belongs to the stream before the re-issue: the packetizer was
already reading it when the restart made its slot stale, and a frame in progress is always
finished and sent. The reference model, the message model and the testbench take this behaviour
from the rule that a re-issued READ starts a new message. We have not found it stated as such in
the specification text, so a requester that ends the connection on such a frame would fail in
this case. Acknowledge packets
that arrive on a standard QP are counted in QP_ACKS_DROPPED and dropped.

Without loss a standard QP runs at line rate, because its rate loop needs no acknowledgment, and
the rate runs rate_standard_aligned and rate_standard_unaligned measure it. Eight outstanding
READs cover a loop delay (the requester's round trip and the host latency together) of up to
eight response times, 268 us, even with READs of a single packet.

Local ACK timeout of the requester
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A standard QP has no timer, and the requester's local ACK timeout takes its place. Its timer
starts with a READ sent while nothing else is outstanding, and restarts whenever its expected PSN
moves and whenever it re-issues. We want the shortest timeout for which a READ that loses nothing
is never re-issued while all four ports run at line rate. The longest wait is that for the first
response of a READ on a QP with nothing outstanding, and we bound it in the terms of the engine's
TIMEOUT_US bound (Responder engine, Timer and retries).

At full load the engine's eight slots are all in use, and one is freed with each response frame.
Fetch picks the QPs round robin, so the 15 other QPs of the engine can take the next 15 free slots
and the READ's first packet gets the 16th, after at most 16 frames. That slot has the slots of 7
other packets ahead of it in allocation order, so the response leaves after 7 more frames and its
own. At each of these 24 frame boundaries the due NAKs and up to 16 snapshot CNPs go first (ECN
notification point, Transmit order).

=================================================  ==========  ================================
Term                                               Time (us)   Worked as
=================================================  ==========  ================================
READ request on the receive link                   0.8         98 bytes of link time
stale reads of other QPs' replays, drained first   163.8       4 engines x 8 slots x 4 KB at
                                                               2 x 400 MB/s
bridge latency                                     59.5        Latency bounds
free slot for the first packet                     535.3       16 frames of 33.46 us
slots ahead in allocation order, and itself        267.6       8 frames
snapshot CNPs                                      301.1       24 boundaries x 16 x 784 ns
due NAKs of the 15 other QPs                       20.6        2 each x 688 ns (86 bytes)
total                                              1,348.7
=================================================  ==========  ================================

The NAK term allows each other QP one sequence error NAK and one fatal NAK during the wait, which
holds while their requests are not lost, and each further NAK adds 0.69 us. The requester's
round trip and its processing delay come on top, as the peer's acknowledgment delay does for
TIMEOUT_US. The shortest timeout is therefore 1,349 us plus the requester's round trip. Between
two responses of a READ already under way the wait is shorter, because the round robin puts at
most 15 other frames between them (980 us with the same stale drain, bridge, CNP and NAK terms).

We compare the bound with the encoded value 4.096 us x 2^n, the shortest time after which a
requester may re-issue. Exponent 8 gives 1,048.6 us and falls short, while exponent 9 gives
2,097.2 us and leaves 748 us for the round trip. The smallest exponent that meets the bound is
therefore 9. A common setting such as 14 (67.1 ms) is far above it.

A shorter timeout costs rate, not correctness on the engine's side. When the requester's timer
expires while its next response is only late, it re-issues the READ at p and sends the later READs
again. The engine then does one of these:

* It ignores the re-issue when p is t and the response at p will be first or only anyway (p is
  the record's first PSN, or a restart at p is under way). The requester loses only time.
* It restarts at p. The QP's live slots go stale and are fetched again, up to eight packets
  (32 KB of host reads), together with any responses from p on that were already sent. The
  requester drops as duplicates the responses that left before the restart reached the engine.
* It ignores the re-sent later READs as in progress, or drops them and counts them in
  QP_DUPLICATES when they lie at or behind the acknowledged PSN.

The refetched packets take host bandwidth, and the duplicates take link time, so the rate falls.
No error arises at the engine, and the QP stays ready. EV_DUPLICATE, EV_REPLAY and QP_DUPLICATES
show the re-issues.

The hazard lies with the requester. Each expiry without progress uses one of the retries that
its retry count allows. A restart also puts the QP's refetch at the back of the fetch round
robin and of the allocation order, so the next response can again take as long as the bound. A
timeout well below the bound can therefore expire again and again under full load, and once the
requester's retry count runs out, the requester ends the connection with a retry error. The
engine sees this only as the end of the requests.

Rate with response loss
~~~~~~~~~~~~~~~~~~~~~~~

A lost response costs about the same in both modes. The requester finds the gap at the next
response of the QP and re-issues the READ (standard mode) or sends a sequence error NAK
(acknowledging mode), and the engine goes back to the lost PSN with the QP's live slots stale.
Each loss therefore refetches about nine packets: the lost response, those sent before the
re-issue or NAK reaches the engine, and the QP's live slots. At line rate a port sends 29,890
responses a second. With 2% of them lost, 598 losses a second refetch about 176 Mb/s per port
and 0.7 Gb/s for four ports, which fits in the 1.68 Gb/s (5.6 - 3.92 Gb/s) of SDRAM headroom.
The host therefore does not limit the rate.

If each refetched packet also took its link time again, the payload would fall to
979.4 x (1 - 0.02 x 9) = 803 Mb/s per port, 3.21 Gb/s for four ports. Live slots that had not
been sent yet cost host bandwidth only, so we expect the measured rate to be at or above this
figure. It is an expectation rather than a target.

The rate runs rate_loss and rate_standard_loss lose more than 2%. Besides the 2% at random,
every QP loses the first, a middle and the last response of one of its READs, each at the moment
it is due, so each of these costs a full recovery. A port carries 1,024 responses in these runs
and loses 12 of them by placement, so for the runs we work the figures again:

============  =========================  ==========================
Figure        Per port                   Worked as
============  =========================  ==========================
loss share    3.17% of the responses     0.02 + 12 / 1,024
losses        948 a second               0.0317 x 29,890
refetch       280 Mb/s (1.12 Gb/s for    948 x 9 x 4,096 x 8 bits
              four ports)
payload       700 Mb/s (2.80 Gb/s for    979.4 x (1 - 0.0317 x 9)
              four ports)
============  =========================  ==========================

The refetch still fits in the 1.68 Gb/s of headroom, and we expect the accepted rate of these
runs to be at or above 700 Mb/s per port. The three placed losses of a READ come close together,
but a loss can only make stale the live slots that the QP holds at that moment, eight at most, so
the nine packets per loss still bound each of them.
