Responder engine
================

Each engine (``resp_engine``) serves the 16 reliable connections (QPs) of one port. It takes
validated READ requests and Acknowledge packets from the parser, fetches the requested bytes from
host memory one packet at a time, collects the split and reordered completions in its reorder
buffer, and hands finished packets to the packetizer strictly in PSN order.

Each QP runs in one of two modes. In the acknowledging mode, the reset value, the peer acknowledges
the responses, and the engine replays go-back-N from host memory after a sequence error NAK, a
timeout or a duplicate READ. In the standard requester mode the peer is a standard RC requester that
sends no acknowledgment. It recovers a lost response by re-issuing the READ, and the engine answers
with a new response message from that PSN. The sections up to `Link loss and return`_ give the
acknowledging mode, and `Standard requester mode`_ lists the rules that differ for a standard QP.

The rules below are exact. The testbench, the reference model and the Murphi models are written
from them, so where the RTL finds a rule awkward, the rule is changed here first.

Connection state
----------------

Every QP keeps five PSNs, a replay epoch, a retry count, a timer and up to eight request records,
and for the standard mode its mode bit and a restart PSN with a valid bit. We use the letters of
the table in the formulas of this chapter.

======  ===================  ==================  ================================================
Symbol  Name                 Register            Meaning
======  ===================  ==================  ================================================
e       expected PSN         QP_EXPECTED_PSN     PSN of the next new READ request
a       acked PSN            QP_ACKED_PSN        last PSN the peer has acknowledged
n       next PSN             QP_NEXT_PSN         next PSN to fetch from host memory
t       next-to-transmit     QP_TRANSMIT_PSN     next PSN to hand to the packetizer
h       highest sent         QP_HIGHEST_PSN      highest PSN ever handed to the packetizer
\       epoch                QP_EPOCH            counts replays, 8 bits, wraps
\       retry count          QP_STATE[10:8]      timeouts since the last progress
\       MSN                  QP_MSN              new READ requests accepted, 24 bits
\       mode                 QP_CTRL[1]          0 acknowledging, 1 standard requester
\       restart PSN          QP_RESTART[23:0]    PSN of the latest restart (standard mode)
\       restart valid        QP_RESTART[31]      a restart at the restart PSN is under way
======  ===================  ==================  ================================================

A record holds one accepted READ request: first PSN, packet count, host address of its first
byte, length in bytes and its MSN. Records are kept oldest first. The last PSN of a record is
first + count - 1.

PSN arithmetic
~~~~~~~~~~~~~~

PSNs are 24 bits and every comparison is modular. We measure every PSN as an offset from the
acked PSN, ``d(x) = (x - a) mod 2^24``, and compare offsets as plain unsigned numbers. Between
events the engine keeps this order::

    0 < d(t) <= d(n) <= d(e),    d(t) - 1 <= d(h) < d(e)

and ``d(e)`` stays below 2^23, because eight records of at most 2^19 packets each fit. Where a
rule says that PSN x is at or behind PSN y, it means ``(y - x) mod 2^24 < 2^23``, and x is past
y when it is not at or behind it.

The window test is ``d(n) <= window``, with the window from QP_CTRL (1 to 64). A fresh QP with
window 1 has ``d(n) = 1`` and fetches exactly one packet before it needs an ACK.

Example of normal operation
~~~~~~~~~~~~~~~~~~~~~~~~~~~

QP_INIT_PSN is written with 100 and the window is 4. Then e = n = t = 100 and a = h = 99. The
peer sends a READ of 10,000 bytes at PSN 100. It is a new request, so a record {100, 3 packets}
is stored, the MSN becomes 1 and e becomes 103. Fetch takes packets 100, 101 and 102 and stops
at n = 103 because n has reached e, although the window would allow one more. As the slots fill,
the packetizer sends 100 (first), 101 (middle) and 102 (last, 1,808 bytes), and t and h follow
to 103 and 102. The timer runs from the first send. The peer's ACK 102 moves a to 102, retires
the record, and stops the timer because h = a.

Request check
-------------

A READ request with PSN q is classified by its offset against the QP's PSNs. The classes are
tried in the order of the table.

============================  ===============================  ====================================
Class                         Test                             Outcome
============================  ===============================  ====================================
new                           q = e                            checks below, then a record
duplicate, restart            0 < d(q) < d(t)                  replay from q
duplicate, in progress        d(t) <= d(q) < d(e)              ignored, the response is to come
ahead                         0 < (q - e) mod 2^24 < 2^23      sequence error NAK carrying e
behind                        any other q (d(q) = 0 included)  dropped, QP_DUPLICATES counted
============================  ===============================  ====================================

A duplicate in either of its two classes raises EV_DUPLICATE. A restarting duplicate uses the
engine's own record that holds q and ignores the RETH fields of the duplicate. A standard
requester that re-issues a READ from q asks for exactly the bytes that the record gives, so we
take the record as the reference and never re-check the key.

A new request is checked in this order, and the first failing check decides:

#. A DMA length above 2^31 bytes gets an invalid request NAK.
#. For a length above zero, the R_Key must equal QP_RKEY and the bytes ``[va, va + length)``
   must lie inside ``[QP_VA, QP_VA + QP_MR_LENGTH)``, computed without wrap. Otherwise the
   request gets a remote access error NAK.
#. If all eight records are in use, the oldest record is examined. When it is fully sent (its
   last PSN is at or behind h), its last PSN is taken as acknowledged, exactly as if an ACK for
   that PSN had arrived (see `Acknowledgment`_). Only when the oldest record is still being sent
   does the request get an invalid request NAK.

A request that passes is accepted. Its record gets first PSN e, packet count
``max(1, ceil(length / 4096))``, host address ``QP_HOST_BASE + (va - QP_VA)`` (32 bits, modulo
2^32), the length and MSN + 1. The MSN is then incremented, e advances by the packet count, and
EV_REQ_ACCEPTED is raised. Each NAK of this section is queued as described in `Error NAKs`_ and
raises EV_REQ_NAKED with the PSN e.

The oldest-record rule exists because a peer held to eight outstanding READs that sends a ninth
must already hold the responses of the first. Take eight one-packet READs at PSN 0 to 7, all sent
(h = 7), and the ACK of PSN 0 lost. READ 8 arrives, record 0 is fully sent, so a moves to 0,
record 0 retires and READ 8 is stored in its place. A replay does not lower h, so this works the
same while a replay is under way. Had the oldest record been a four-packet READ at PSN 0 with
only PSNs 0 and 1 sent (h = 1), the peer would be breaking its limit, and the QP answers with a
fatal invalid request NAK queued at the new request's PSN.

A zero-length READ is accepted without the key and range check, takes one PSN and one slot, and
needs no host read. Its response is a READ response only packet without payload.

Acknowledgment
--------------

The peer acknowledges READ responses with RC Acknowledge packets, cumulatively. The engine looks
at the AETH syndrome bits [6:5]: 00 is an ACK (the credit field is ignored), 11 with NAK code 0
is a sequence error NAK, and every other syndrome is dropped and counted in QP_ACKS_DROPPED.

An ACK for PSN p is in range when ``0 < d(p) <= d(h)``, that is, inside the unacknowledged range
(a, h]. An ACK in range does the following in one step:

#. a becomes p, and every record whose last PSN is at or behind p retires.
#. The retry count is cleared. The timer restarts if h differs from p, and stops otherwise.
#. If p is at or past t (``d(p) >= d(t)`` measured before step 1), n and t both become p + 1 and
   the QP's slots go stale, as in a replay (see `Replay`_).

Step 3 covers an ACK crossing a replay. With a = 99, responses 100 to 103 sent and ACK 103 in
flight, the timer expires and the replay sets n = t = 100. ACK 103 then arrives, moves a to 103
and n and t to 104, so nothing already delivered is sent again and d(n) stays small. We apply
step 3 whenever p is at or past t, not only at or past n, to keep t ahead of a. All live slots
of the QP are then discarded and those above p are fetched again, which costs host bandwidth
only in this rare case.

An ACK outside the range is dropped and counted in QP_ACKS_DROPPED, and raises EV_ACK_DROPPED. A
repeated ACK for a itself is outside the range.

A sequence error NAK for p is in range when ``d(p - 1) <= d(h)``, that is, p - 1 lies in
[a, h]. It acknowledges p - 1 with steps 1 and 2 above (when p - 1 = a they change nothing) and
then replays from p. A sequence error NAK out of range is dropped and counted like an ACK. Every
Acknowledge raises EV_ACK_RECEIVED or EV_NAK_RECEIVED with its PSN when it is in range.

A peer that does not acknowledge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The acknowledging mode is our own use of the RC acknowledgment rules. A standard RC requester
never acknowledges READ responses, because it recovers lost read data by re-issuing the READ. In
the acknowledging mode the engine needs the ACKs to move its window, retire records and stop its
timer. Against a standard requester, a READ of more packets than the window stalls at the window,
the timer expires and replays, and after RETRY_LIMIT timeouts the QP enters the error state. READs
that fit in the window still complete, and a later READ acknowledges older records through the
oldest-record rule. This limit holds for a QP in the acknowledging mode only
(test_standard_requester_stall shows it). A QP that serves a standard requester is set to the
standard requester mode, which needs no ACK (see `Standard requester mode`_).

Fetch
-----

A round-robin scheduler looks at the QPs in turn and picks one that:

* is in the ready state, on an engine whose link is usable,
* has n different from e and from the PSN of a pending fatal NAK,
* passes the window test ``d(n) <= window`` (a standard QP has a different test, see
  `Standard requester mode`_),
* and finds a free slot and as many free tags as the packet needs.

The record that holds n gives the packet. Its host address is ``x = address + (n - first) * 4096``
and its length is ``min(4096, length - (n - first) * 4096)``. The opcode is only for a one-packet
record, first at the record's first PSN, last at its last PSN and middle otherwise, except at the
restart PSN of a standard QP. The slot records the QP, the PSN, the opcode, the record's MSN, the
start ``x[11:0]`` and the length, so a record can retire while its slots are still waiting.

The packet is split at every 512-byte boundary of the host address into host reads of 1 to 512
bytes. A packet of length L starting at x needs ``ceil(((x mod 512) + L) / 512)`` reads, at most
nine. For example, a 4,096-byte packet at 0x1003 reads 0x1003 to 0x11FF (509 bytes), then seven
full blocks, then 0x2000 to 0x2002 (3 bytes). Address bit 9 picks the channel (0 is channel A,
1 is channel B), and the request carries that channel's current generation bit from
``host_gen``. The engine issues the reads one per accepted cycle in address order, and raises
EV_FETCHED with n once the last read is accepted. Then n advances by one.

Each read takes one of the engine's 64 tags. The tag table holds, per tag, the slot and the beat
address ``x[11:3]`` of the read's first byte. The slot keeps the number of its reads still
outstanding.

Completion intake
-----------------

The two channels have their own intake, and both may deliver a beat in the same cycle, even into
the same slot, because the two halves of a slot sit in different bank pairs. A beat with tag i
and offset k goes to beat address ``x[11:3] + k`` of the tag's slot, written with the beat's
byte enables at the row given in the unit interfaces (beat addresses wrap modulo 512).
Completions of one tag arrive in address order and the last carries ``last``, which frees the
tag and decrements the slot's count. When both intakes close a read of one slot in the same
cycle, the count drops by two.

A slot is ready when its count reaches zero, and EV_SLOT_READY is raised with its PSN.

The crossbar has already dropped every completion whose generation bit is stale, so the engine
never sees one. Three cases remain.

=======================  =====================================================================
Completion               Engine action
=======================  =====================================================================
any, slot stale          beat discarded and counted in STALE_COMPLETIONS, tag accounting as
                         usual
CPL_FAILED, slot live    counted in FAILED_COMPLETIONS, the QP replays from t (a clk125 reset
                         lost the read, so we fetch the packet again)
CPL_ERROR, slot live     counted in FAILED_COMPLETIONS, the QP replays from t and a remote
                         operational error NAK is queued at t, so fetch stops there
=======================  =====================================================================

A bridge returns CPL_ERROR only for an address outside its memory, which means QP_HOST_BASE is
wrong. Because a replay would fail the same way seven times, we end the connection at once with a
fatal NAK.

Stale slots
~~~~~~~~~~~

Every slot has a sticky stale bit. A replay of a QP sets it for every allocated slot of that QP,
and the link rules set it for every slot of the engine. We use the bit instead of comparing the
slot's epoch with the QP's, because an 8-bit epoch can wrap during one slot's drain time. A peer
sending 256 sequence error NAKs within a bridge latency of 500 us would make a stale slot look
live again. The epoch is still counted and shown in QP_EPOCH and in the trace.

A fetch reads the QP context before it allocates a slot. If a replay of the same QP is applied
between that read and the slot allocation, including in the same cycle, the new slot is stale
from the start and its reads drain as usual. The replay's value of n wins over the fetch's
increment.

Transmit
--------

Slots leave in allocation order, across all QPs of the engine. The engine looks at the head of
that order:

* A stale head leaves the order at once. It is not sent.
* A live head is sent when it is ready, its QP is ready, the link is usable and its QP has no
  error NAK pending at t.
* Otherwise the head waits, and every later slot waits behind it.

The live slots of one QP always hold exactly the PSNs t, t + 1, ..., n - 1 in allocation order,
so the oldest live slot of a QP has PSN t. The RTL carries an assertion for this.

A response counts as sent when the packetizer accepts its descriptor. Then t becomes PSN + 1, h
becomes the PSN if that is past h, QP_RESPONSES is counted and EV_RESP_SENT is raised. If the
unacknowledged range was empty before, the timer starts from zero.

The descriptor carries the opcode, PSN, the slot's MSN, the ACK syndrome 0x1F, the slot, the
start and the length. The AETH of first, last and only packets carries the MSN of the request the
packet belongs to. We chose the record's MSN over the QP's current MSN, so that a replayed packet
is identical to the original.

A slot returns to the free pool exactly once, when both of these hold:

* the packetizer has read its last payload word (``done_valid``), or it will never be read
  because it left the order stale, or its response had no payload and its descriptor was
  accepted,
* and its outstanding read count is zero.

A slot that goes stale while the packetizer reads it is not touched. The frame finishes with the
slot's own data and is sent, and the slot is freed after its last word has been read. Such a
frame is a correct response from the older epoch, and the requester either uses it or drops it
as a duplicate.

Error NAKs
----------

Each QP has room for one pending sequence error NAK and one pending fatal NAK. Both carry their
PSN, syndrome and MSN.

=========================  ==========  ==========  =============================================
NAK                        Syndrome    PSN         Queued when
=========================  ==========  ==========  =============================================
PSN sequence error         0x60        e           a request arrives ahead of e
invalid request            0x61        e           length too large, or eight records in use and
                                                   the oldest not fully sent
remote access error        0x62        e           bad R_Key or range
remote operational error   0x63        t           CPL_ERROR completion on a live slot
=========================  ==========  ==========  =============================================

Every NAK is raised as EV_REQ_NAKED with the PSN in this table when it is queued.

A NAK is sent when t equals its PSN, so every earlier response of the QP has gone, and before
any response with that PSN or later. When both are pending, the one with the earlier PSN goes
first, and the sequence error NAK on a tie. A second fatal NAK replaces a pending one only if
its PSN is earlier, which happens when a CPL_ERROR arrives behind a pending remote access error.
A NAK keeps its place through replays. A replay moves t back, and the NAK waits until t comes
back to its PSN. Pending NAKs go out between frames, ahead of the slot order, round robin over
the QPs. Each NAK sent is counted in QP_NAKS_SENT.

A QP queues at most one sequence error NAK for each value of e. Further requests ahead of the
same e are dropped without a NAK until a new request moves e, because a standard requester
restarts from e after one NAK and more would only cause repeated restarts.

While a fatal NAK is pending, the QP drops every further READ request, and fetch stops at its
PSN. ACKs, sequence error NAKs, the timer and replays below that PSN go on as usual. Once the
fatal NAK has been sent, the QP enters the error state.

The MSN of a NAK is that of the newest request whose responses all lie before the NAK's PSN. For
a NAK at e that is the QP's MSN, and for a remote operational error at t it is the MSN of the
record holding t, minus one.

Timer and retries
-----------------

The timer of a QP in the acknowledging mode counts ``tick_us`` pulses while the unacknowledged range
is not empty (h differs from a), the QP is ready and the link is usable. It expires at the
TIMEOUT_US-th tick after its last start, so between TIMEOUT_US - 1 and TIMEOUT_US microseconds
later. It starts from zero when the range becomes non-empty, at every ACK in range that leaves the
range non-empty, and at every replay. A TIMEOUT_US of zero turns the timer off.

On expiry, QP_TIMEOUTS is counted and EV_TIMEOUT is raised. If the retry count already equals
RETRY_LIMIT, the QP enters the error state. Otherwise the retry count is incremented and the QP
replays from a + 1. With the reset value of 7, a QP that gets no ACK sees seven replays and
enters the error state at the eighth expiry, so 8 x TIMEOUT_US after its last progress. Only an
ACK or a sequence error NAK that moves a counts as progress, and only expiries count as retries.

TIMEOUT_US has a lower bound. After a replay the reads of the stale slots are not cancelled, so
they drain through the host ahead of the refetch. Under full load that is up to 4 engines x 8
slots x 4 KB = 128 KB on two channels that each deliver one beat per core cycle (400 MB/s), so
164 us, plus up to 59.5 us of bridge latency and 33.5 us for the first response on the wire,
257 us in all, and then the peer's acknowledgment delay. TIMEOUT_US must therefore be at least
300 plus the peer's acknowledgment delay in microseconds. Below that, a replay under full load
can expire before its first response is acknowledged, every expiry makes more slots stale, and
the QP reaches the error state at the retry limit. The clk125 reset test shows it: with all four
ports loaded and the links up, a TIMEOUT_US of 60 ends every QP in the error state, and 100 or
more recovers.
The engine enforces the part of the bound that it knows: a write of 1 to 299 to TIMEOUT_US
completes with an error status and leaves the register unchanged (Interface description,
Engine window). The peer's acknowledgment delay is the user's to add.

Replay
------

A replay from PSN r increments the epoch, sets n and t to r, marks every allocated slot of the QP
stale, restarts the timer and raises EV_REPLAY with r. h, a and the records stay. The next fetch
finds the record that holds r and reads from its address plus ``(r - first) * 4096``. The table
gives the replays of the acknowledging mode, and those of a standard QP are listed under
`Standard requester mode`_.

=====================================  =============  ==========================================
Cause                                  r              Also
=====================================  =============  ==========================================
timer expiry                           a + 1          retry count incremented
sequence error NAK for p               p              a moves to p - 1 first
duplicate READ with 0 < d(q) < d(t)    q              none
ACK p at or past t                     p + 1          a moves to p first
CPL_FAILED on a live slot              t              none
CPL_ERROR on a live slot               t              fatal NAK queued at t
link returns                           a + 1          none
=====================================  =============  ==========================================

QP states and control
---------------------

=============  =====  ========================================================================
State          Code   Behaviour
=============  =====  ========================================================================
disabled       0      every event is dropped, nothing is fetched or sent
ready          1      normal operation
error          2      every event is dropped, nothing is fetched or sent, the PSNs stay for
                      inspection
waiting        3      enabled and not in error, but the engine's link is not usable
=============  =====  ========================================================================

The QP enters the error state at the retry limit or after sending a fatal NAK, and raises
EV_QP_ERROR. Its slots go stale, its pending NAKs are dropped and its timer stops.

Two actions reset a QP to its expected PSN: clearing the enable bit, and writing QP_CTRL with
bit 31 set while the QP is in the error state. Both drop the records and pending NAKs, mark the
QP's slots stale, set a and h to e - 1, n and t to e, and clear the retry count and timer. The
MSN is kept. After that the state follows the enable bit. A write of QP_INIT_PSN while the QP is
disabled sets e, n and t to the value, a and h to the value minus one, and the MSN to zero. While
the QP is enabled the write is ignored.

The other QP registers may be written at any time. QP_RKEY, QP_VA, QP_MR_LENGTH and QP_HOST_BASE
apply from the next request check, and accepted records keep the host address computed when they
were accepted. The window applies from the next fetch decision, and a window below the current
d(n) only stops fetching until ACKs catch up. A window field of 0 is stored as 1 and one above 64
as 64, so a read returns the value in use.

Link loss and return
--------------------

The engine's link is usable while ``link_up`` is high and ENGINE_CTRL[0] is set. When it stops
being usable:

* every enabled QP that is not in error enters the waiting state,
* every slot goes stale, except that a frame in progress finishes (the TX MAC discards it),
* fetch and transmit stop, and pending NAKs keep their place,
* the timers hold their counts, and outstanding host reads drain into the stale slots, which
  then return to the pool.

Events are still processed while waiting. ACKs move a, and new requests are checked and stored, so
the QP state is up to date when the link returns. When the link is usable again, every waiting QP
replays from a + 1 (a standard QP from t) and becomes ready. EV_LINK_CHANGE is raised at both edges.
Nothing shared waits on a port, so the other engines run on.

Standard requester mode
-----------------------

A standard RC requester, such as a RoCEv2 adapter or the Linux software RoCE driver, keeps an
expected PSN p per QP and takes responses only in PSN order. It checks the opcode sequence (first,
middle..., last, or only) and the payload length of each response, and drops a response behind p
as a duplicate. When a later response shows a gap, or when its local ACK timeout expires, it
re-issues the READ that holds p from p, with the virtual address advanced and the length reduced
by (p - first) x 4096. It then sends the later outstanding READs again with their original PSNs,
addresses and lengths.
Right after a re-issue it accepts only READ response first or only at p. It keeps at most eight
READs outstanding and sends no Acknowledge. The specification describes this requester at
the product level under Standard requester mode.

A standard QP follows the rules of the other sections of this chapter except where this section
says otherwise. The NAK rules, the fatal NAK, the QP states, QP_INIT_PSN, the records, the slots,
the completion intake and link loss, apart from the replay at link return, are the same in both
modes.

Selecting the mode
~~~~~~~~~~~~~~~~~~

QP_CTRL[1] selects the mode, 0 for the acknowledging mode and 1 for the standard mode. A QP_CTRL
write takes bit 1 only if the QP's enable bit is 0 before the write, so one write with enable and
mode set brings a disabled QP up in the standard mode. A write while the QP is enabled keeps the
mode and applies its other fields as usual. A read returns the mode in use, and a core reset
clears it. To change the mode of a running QP, the PC first clears the enable bit, which resets
the QP to its expected PSN, and then writes the new mode together with the enable bit.

Timer and Acknowledge packets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The retransmit timer of a standard QP does not run. There is no timeout, no QP_TIMEOUTS count,
no timer replay and no retry. The retry count stays 0, and the QP does not enter the error state
through RETRY_LIMIT. TIMEOUT_US and RETRY_LIMIT have no effect on it.

Every Acknowledge packet on a standard QP is dropped, whatever its syndrome and PSN. It is counted
in QP_ACKS_DROPPED and raises EV_ACK_DROPPED with its PSN. The notification point still sees it,
and a marked Acknowledge on an enabled standard QP counts in MARKED_ACKS and asks for a CNP.

Window and the oldest record
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fetch test of a standard QP is ``(n - t) mod 2^24 < window``. The live slots of a QP hold t to
n - 1, so the test bounds the packets fetched ahead of transmission rather than those sent and not
acknowledged. An engine has eight slots, and a window above 8 leaves the slots as the only limit.
The other conditions of `Fetch`_ stay.

Apart from a reset to the expected PSN, the acked PSN a of a standard QP moves only through the
oldest-record rule of `Request check`_, when the requester sends its ninth outstanding READ. A
requester held to eight READs sends it only after it has received all responses of the oldest one,
so that record is fully sent. The rule applies the acknowledgment in full, as an ACK at or past t
does. The oldest record, with last PSN L at or behind h, retires and a becomes L. When L is at or
past t (``d(L) >= d(t)``, measured before a moves), the QP replays to L + 1 (epoch + 1, n = t = L +
1, its slots stale). Both modes share this rule. New in the standard mode is that the replay also
clears the restart valid bit.

A restart can move t back into the oldest record after all its responses were sent once, and the
full acknowledgment is what lets the QP go on. Take R1 at PSN 0 to 3 with eight READs
outstanding. The requester re-issues R1 at 2, and its timer expires again before the restarted
responses reach it, when the engine has already handed response 3 to the packetizer. The second
re-issue restarts at 2 once more and sets n = t = 2. The requester then receives the responses of
the first restart, completes R1 and sends R9, which arrives before the second restart has sent
anything and finds eight records in use. R1 is fully sent (3 is at or behind h), so it retires and
a becomes 3. Because 3 is at or past t = 2, n and t become 4 and the restart is cleared. Had n and
t stayed at 2, ``d(t)`` would wrap to 2^24 - 1 and the QP would stop fetching, and a standard
QP has no timer to recover from that (test_standard_oldest_record_after_restart).

Re-issued READs
~~~~~~~~~~~~~~~

A READ request with PSN q on a standard QP is classified in the order of this table.

============================  ===============================  ====================================
Class                         Test                             Outcome
============================  ===============================  ====================================
new                           q = e                            as in the acknowledging mode
duplicate, restart            0 < d(q) <= d(t)                 ignored or restarts, see below
duplicate, in progress        d(t) < d(q) < d(e)               ignored, the response is to come
ahead                         0 < (q - e) mod 2^24 < 2^23      sequence error NAK carrying e
behind                        any other q (d(q) = 0 included)  dropped, QP_DUPLICATES counted
============================  ===============================  ====================================

Unlike the acknowledging mode, the restart class includes q = t. Both duplicate classes raise
EV_DUPLICATE.

A restart duplicate is ignored, with EV_DUPLICATE and no other effect, when q = t and either q is
the first PSN of its record or the restart valid bit is set. In both cases the response at q is
still to come and will be READ response first or only, which is what the requester waits for.
Otherwise the duplicate restarts:

#. the QP replays from q (epoch + 1, n = t = q, its allocated slots stale) and raises
   EV_DUPLICATE and EV_REPLAY with q in the same cycle, so the trace shows EV_REPLAY first,
#. the restart PSN becomes q and the valid bit is set.

The engine takes the bytes from its record and ignores the RETH of the duplicate, as in the
acknowledging mode. The requester's re-sent later READs usually fall in the in-progress class and
are ignored, because their responses follow in PSN order with first at each record's first PSN.
While a fatal NAK is pending, all READs are dropped, re-issued ones included. A restart adds no
trace event code. QP_RESTART shows the restart PSN and the valid bit.

Opcode choice and the valid bit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When fetch takes PSN x of a standard QP whose valid bit is set and whose restart PSN is x, the
response is READ response only if x is the record's last PSN, and READ response first otherwise.
Every other packet gets the opcode given in `Fetch`_. The AETH of first, last and only responses
carries the record's MSN in both modes, so the restarted message carries the MSN of the original.

The valid bit is cleared:

* when the response at the restart PSN is handed to the packetizer (its descriptor is accepted and
  t moves past it),
* when a QP_CTRL write sets the enable bit of a disabled QP,
* by every reset of the QP to its expected PSN (clearing the enable bit, the bit-31 clear of the
  error state and a QP_INIT_PSN write),
* by the oldest-record replay above,
* by a core reset.

The resets to the expected PSN matter because a restart can end in the error state with the bit
still set. A restart at q whose refetch gets CPL_ERROR queues a fatal NAK at q, and sending it puts
the QP in error. The bit-31 clear then moves t to e, and a valid bit kept through it would point
behind t.

Between events the valid bit implies that the restart PSN equals t, and the RTL asserts this. A
restart sets both together, and a later replay to t leaves them as they are. Without the valid
bit, an old restart PSN would match again when the 24-bit PSN space wraps, about 9.4 minutes of
line rate later, and the engine would send READ response first in the middle of a message, which
a standard requester takes as a protocol error (test_standard_restart_valid_psn_wrap).

Internal replays
~~~~~~~~~~~~~~~~

A CPL_FAILED replay goes to t and a CPL_ERROR replays to t and queues the fatal NAK at t, as in the
acknowledging mode. When the link returns, a waiting standard QP replays to t instead of a + 1. Its
acked PSN lags far behind, and a replay to a + 1 would send again responses that the requester
already holds. These replays keep the opcodes of the original stream. A replay to t inside a record
gives READ response middle at t (last at the record's last PSN), unless t is the valid restart PSN,
so the requester sees one continuous message. A requester that lost responses during a link loss
re-issues from its expected PSN when its timer expires, and the request check restarts there.

The replays of a standard QP are these.

=====================================  =============  ==========================================
Cause                                  r              Also
=====================================  =============  ==========================================
duplicate READ that restarts at q      q              restart PSN q, valid bit set
oldest record retired, L at or past t  L + 1          a moves to L first, valid bit cleared
CPL_FAILED on a live slot              t              none
CPL_ERROR on a live slot               t              fatal NAK queued at t
link returns                           t              none
=====================================  =============  ==========================================

Rate loop
~~~~~~~~~

In the standard mode the rate is set by the slot credits and the window over live slots, and on
the requester's side by its limit of eight outstanding READs. Nothing waits for an
acknowledgment. A READ of 256 packets at window 32, which stalls an acknowledging QP, streams at
line rate on a standard QP (test_standard_read_256_window_32). The specification derives, under
Standard requester mode, the shortest local ACK timeout of the requester for which a loss-free
READ at full load is not re-issued, and what a shorter one costs.

Example of a lost response
~~~~~~~~~~~~~~~~~~~~~~~~~~

QP_INIT_PSN is written with 100, and then QP_CTRL with enable and mode set and window 32. The
requester sends a READ of 16,384 bytes at PSN 100. The record is {100, 4 packets} with MSN 1, and
e becomes 104. The engine sends 100 (first), 101 (middle), 102 (middle) and 103 (last), and t ends
at 104. Response 101 is lost on the way.

The requester has taken 100 and expects p = 101. Response 102 shows a gap, so the requester drops
it and re-issues the READ at PSN 101 with the address advanced by 4,096 and a length of 12,288
bytes. It drops 103 as well and does not re-issue again for the same p.

At the engine a is still 99, so ``d(101) = 2`` and ``d(t) = 5``, and the READ is a restart
duplicate. It is not at t, so it restarts. The QP replays from 101 (EV_REPLAY with 101, then
EV_DUPLICATE), the restart PSN becomes 101 and the valid bit is set. Fetch takes 101 again, and
since 101 is the valid restart PSN and not the record's last PSN, the response is READ response
first, with MSN 1 in its AETH. The valid bit clears when its descriptor is accepted, and 102 and 103
follow as middle and last. The requester takes them as a new message of 12,288 bytes. The record
stays until the requester's ninth READ retires it (test_standard_loss_middle_response).

Example of a re-issue while the response is queued
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Take the same READ with responses 100 and 101 sent and 102 still waiting for its host reads, so
t = 102. The requester's local ACK timeout, set shorter than the specification's bound, expires
and it re-issues at p = 102. Here q = t, but 102 lies inside the record and no restart is under
way, so the READ restarts. The slots of 102 and 103 go stale, and 102 is fetched again and sent as
first. A second copy of the re-issue that arrives before that response is handed over finds q = t
with the valid bit set and is ignored. Had the requester re-issued at 100 before any response was
sent (q = t = 100, the record's first PSN), the READ would have been ignored, since the response
at 100 is first anyway (test_standard_reissue_while_queued).

ECN notification point
----------------------

The notification point works beside the rules of this chapter and changes none of them. A CNP
carries no PSN and is never acknowledged, so it moves no PSN of the QP, takes no slot or tag and
starts no timer. Its own rules (counting, pacing, the snapshot and the rate) are in the
specification under ECN notification point, and its registers in the interface description.

It meets the rules above in these places:

* A READ request's CNP decision is made in the cycle in which its request check commits, which is
  the cycle in which the check queues its own NAK, if any. An Acknowledge's decision is made in
  the cycle in which the engine commits it. Every class of the request check and every
  Acknowledge, in range or not, is counted and asks for a CNP, and the only QP condition is the
  enable bit. A QP in the error state counts and is granted CNPs too.
* A CNP is not held behind a NAK. At a frame boundary the descriptor port takes the error NAKs
  that are due (their QP's t equals the NAK's PSN) first, then the CNPs of the snapshot, then the
  head response. A CNP granted in the same commit as its request's NAK therefore leaves after that
  NAK only when the NAK is due at that boundary, and otherwise leaves with its snapshot, ahead of
  the NAK. A NAK that waits for t to reach its PSN holds back no CNP.
* At the packetizer's descriptor port a CNP ranks below the due error NAKs and above the
  responses. A CNP descriptor has ``opcode`` 0x81 (``OP_CNP``), ``has_payload`` clear, the QP and
  every other field zero. Like a NAK, it gets no done pulse. A failed-completion, timer or link
  operation waiting on its QP does not hold it back.
* Clearing the enable bit keeps the QP's count and its pending CNP, which still leaves.
* When the link stops being usable (see `Link loss and return`_), the pending CNPs are discarded,
  and the return of the link restores none of them. The link-return replays are made before any
  new CNP is sent.

The counts, the pending bits and the pacing counts are kept apart from the QP context, so the
notification point adds no agent to the same-cycle order below.

Same-cycle order
----------------

Several agents read and write one QP's context. Where they act on one QP in the same cycle, the
outcome is as if they acted in this order:

#. completion intake (a CPL_FAILED or CPL_ERROR replay or NAK),
#. the event from the parser (request or Acknowledge),
#. the timer,
#. transmit (t, h and the timer start),
#. fetch (n, slot allocation).

So an in-range ACK and a timer expiry in the same cycle give the ACK, a restarted timer and no
replay. A replay in the same cycle as a fetch leaves n at the replay PSN and the new slot stale.
How the pipeline reaches this order (stall or bypass) is the engine's choice, and the pipeline
model checks it.

Trace events
------------

The engine raises the events named in this chapter on ``trace_valid``, at most one a cycle. The
codes, the ``info`` field of each and the entry format are in the interface description. Events that
arise in the same cycle are presented in consecutive cycles in the order of their codes, through a
queue of eight entries in the engine, which takes events from eight sources. An event that finds the
queue full, or its source still holding an older event, is lost. The engine reports the losses of
each cycle to the trace unit on a 4-bit count, which holds even eight losses in one cycle, and they
are counted in TRACE_STATUS during a capture.
