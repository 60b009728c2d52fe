Interface description
=====================

Registers
---------

All registers are 32 bits wide at word-aligned byte addresses. Fields not listed read as zero and
ignore writes. A write to an RO register completes normally and changes nothing. An access to an
address that names no register, inside a window or outside, completes with an error status, and
a read returns zero. The reset value is zero unless the table says otherwise, and every register
is reset by the core reset. Counters (RO/C) saturate at 2^32 - 1 and are cleared by writing any
value. The two counts of marked packets, QP_MARKED_READS and MARKED_ACKS, are the exception and
wrap from 2^32 - 1 to 0. A read returns the value before any increment of the same cycle. A
clearing write in the cycle of an increment leaves the counter at the number of events of that
cycle.

The host port is the only bus master, and one register access is on the bus at a time. A unit
that has not answered an access within 512 core cycles, counted from the cycle in which the unit
receives it, has it completed with an error status. The bus then sends that unit no further
access until the late answer has arrived, and discards that answer, so a late answer never
completes another access. An access to a unit that still owes an answer waits for it. If the late
answer has not come within 512 cycles, the access completes with an error status without being
sent. A write that timed out may still take effect when the unit answers late, so the PC reads
the register back to learn the outcome. The limit covers the engine's reset walk, so a per-QP
access that reaches the bus in the first cycle after a core reset is answered once the walk has
ended, 263 cycles later, and completes normally.

Global window (0x0000_0000)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

=======  ==================  ======  ==============================================================
Offset   Name                Access  Fields
=======  ==================  ======  ==============================================================
0x000    ID                  RO      0x5244_4D41
0x004    VERSION             RO      [15:0] register map version, 0x0005
0x008    SCRATCH             RW      [31:0]
0x00C    CYCLE_LO            RO      core cycles since core reset release, bits [31:0]; a read
                                     latches bits [47:32] into CYCLE_HI
0x010    CYCLE_HI            RO      [15:0] latched bits [47:32]
0x014    CLOCK_STATUS        RO      [0] PLL locked, [7:4] receive clock present of ports 3 to 0
0x040    BUILD_ID0           RO      [31:0] commit hash, first word
0x044    BUILD_ID1           RO      [31:0] commit hash, second word
0x048    BUILD_ID2           RO      [31:0] commit hash, third word
0x04C    BUILD_ID3           RO      [31:0] commit hash, fourth word
0x050    BUILD_ID4           RO      [31:0] commit hash, last word
0x054    BUILD_FLAGS         RO      [0] identity present, [1] the tree had uncommitted changes
0x058    BUILD_TIME          RO      [31:0] commit time in seconds since 1970-01-01 UTC
0x100    BRIDGE_A_SPLIT      RW      [1:0] completion split size: 0 = 64, 1 = 128, 2 = 256 bytes
                                     (reset 2)
0x104    BRIDGE_A_LATENCY    RW      [15:0] release latency in clk125 cycles (reset 0)
0x108    BRIDGE_A_ORDER      RW      [0] 0 = arrival order, 1 = LFSR order
0x10C    BRIDGE_A_SEED       RW      [15:0] LFSR seed, a write of zero stores 0x0001 (reset 0x0001)
0x110    BRIDGE_B_SPLIT      RW      as channel A
0x114    BRIDGE_B_LATENCY    RW
0x118    BRIDGE_B_ORDER      RW
0x11C    BRIDGE_B_SEED       RW
0x120    BRIDGE_APPLY        WO      any write sends both channels' settings to the bridges
0x200    XBAR_OUTSTANDING    RO      [8:0] outstanding read tags channel A, [24:16] channel B,
                                     the host port's tag included
0x204    XBAR_FAILED         RO/C    tags completed as failed after a bridge reset, the host
                                     port's tag included
0x208    XBAR_GEN_DROPPED    RO/C    completions dropped for a stale generation bit
0x20C    RESET_EVENTS        RO      [7:0] clk125 resets seen, [15:8] usb_clk resets seen, each
                                     saturating at 255 and cleared only by a core reset. A reset
                                     that includes the core reset leaves both counts at zero
0x210    COMPLETION_REFUSED  RO      [15:0] channel A, [31:16] channel B: completion beats that
                                     the bridge's completion FIFO refused while it flushed after
                                     a core reset, each saturating at 65,535. A channel's count
                                     is cleared only by its clk125 reset, and reads as zero
                                     during that reset.
0x300    MDIO_COMMAND        RW      [4:0] PHY register address, [9:5] PHY address, [11:10] port
                                     whose ``mdc``/``mdio`` pair carries the frame, [12] 1 = read,
                                     0 = write, [31:16] write data. A write starts one clause 22
                                     frame. A write while MDIO_STATUS.busy is set completes with an
                                     error status and is ignored.
0x304    MDIO_STATUS         RO      [0] busy, [1] the PHY did not drive the second turnaround bit
                                     low on the last read, [31:16] data of the last read. Bits 1
                                     and 31:16 keep their values through write frames.
=======  ==================  ======  ==============================================================

BUILD_ID0 to BUILD_ID4 hold the 160-bit SHA-1 of the commit that the image was built from, most
significant word first, so BUILD_ID0 reads as the first eight hex digits of the hash. BUILD_TIME
is the commit's own time. The seven registers are read from a ROM of one block RAM. The FPGA
flow places and routes the image with a fixed placeholder in that ROM and writes the commit's
identity into it after routing (ecpbram), before the bitstream is packed, so the netlist and the
placement never depend on the commit. In the ASIC build, and in any simulation that gives the ROM
no content file, all seven read as zero. A simulation of the synthesized netlist reads the
placeholder words, which mean nothing.

CLOCK_STATUS[0] is the lock output of the PLL, synchronized to core_clk. On the prototype a loss
of lock resets the core (Clocks and resets, Reset plan), so every read that completes finds the
bit set. In the ASIC build the clock generator drives it. Bit 4 + n is the clock monitor's
receive clock present of port n, which LINK_STATUS[1] of that port also shows.

MDIO management master
~~~~~~~~~~~~~~~~~~~~~~

The master sends clause 22 frames of IEEE 802.3: a preamble of 32 ones, start ``01``, opcode
``10`` for a read and ``01`` for a write, five bits of PHY address and five of register address,
most significant bit first, then the turnaround and sixteen data bits. MDC is made from a core_clk
enable, one period every 24 core cycles (2.083 MHz, 480 ns, high and low 240 ns each), below the
2.5 MHz limit of clause 22, and is held low between frames. The master changes MDIO in the core
cycle after MDC falls, so MDIO is stable from 220 ns before to 260 ns after each rising edge. It
takes read data in the last core cycle before MDC rises, through a two-flop synchronizer, so the
pin is sampled 440 ns after the previous rising edge, against the 300 ns in which clause 22 has
the PHY drive MDIO after a rising edge. For a read the master releases MDIO from the first
turnaround bit to the end of the frame, and for a write it drives the turnaround ``10`` and the
data. A frame starts at the first MDC half period after the MDIO_COMMAND write and takes 64 MDC
periods, 30.7 us. Only the addressed port's ``mdc`` toggles, and the other ports keep ``mdc`` low
and ``mdio`` released. MDC and MDIO leave from flip-flops in the fabric, not from I/O registers.

Port window (0x0001_0000 + 0x1000 n), parser part
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=======  ==================  ======  ==============================================================
Offset   Name                Access  Fields
=======  ==================  ======  ==============================================================
0x000    PORT_MAC_HI         RW      [15:0] MAC address bytes 0 and 1 (byte 0 in [15:8])
0x004    PORT_MAC_LO         RW      [31:0] MAC address bytes 2 to 5
0x008    PORT_IP             RW      [31:0] IPv4 address, first octet in [31:24]
0x00C    QPN_BASE            RW      [23:4] upper bits of the port's 16 QPNs
0x010    LINK_STATUS         RO      [0] link usable, [1] RX clock present, [2] in-band link up
0x020    RX_FRAMES           RO/C    frames read from the RX FIFO
0x024    RX_FCS_ERRORS       RO/C    frames with a bad FCS, rx_er or truncation
0x028    RX_NOT_MINE         RO/C    wrong MAC, EtherType, IP, protocol or UDP port
0x02C    RX_BAD_HEADER       RO/C    bad IPv4 version, IHL, checksum, fragment or lengths
0x030    RX_BAD_OPCODE       RO/C    BTH opcode other than READ request, Acknowledge and CNP
0x034    RX_BAD_QPN          RO/C    destination QPN outside the port's 16
0x038    RX_ICRC_ERRORS      RO/C    bad iCRC
0x03C    RX_READS            RO/C    READ requests passed to the engine
0x040    RX_ACKS             RO/C    Acknowledge packets passed to the engine
0x044    RX_CNPS             RO/C    CNPs received and dropped (RoCEv2 framing, Opcodes)
=======  ==================  ======  ==============================================================

Port window, packetizer part
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Per QP q at 0x800 + 0x40 q:

=======  ==================  ======  ==============================================================
Offset   Name                Access  Fields
=======  ==================  ======  ==============================================================
0x00     PEER_MAC_HI         RW      [15:0] peer MAC bytes 0 and 1
0x04     PEER_MAC_LO         RW      [31:0] peer MAC bytes 2 to 5
0x08     PEER_IP             RW      [31:0] peer IPv4 address
0x0C     PEER_QPN            RW      [23:0] destination QPN of responses
0x10     UDP_SOURCE          RW      [15:0] UDP source port (reset 0xC000)
=======  ==================  ======  ==============================================================

At 0xC00: TX_FRAMES (RO/C), frames written into the TX FIFO, CNPs included.

Engine window (0x0010_0000 + 0x1_0000 n)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Per QP q at 0x100 q:

=======  ==================  ======  ==============================================================
Offset   Name                Access  Fields
=======  ==================  ======  ==============================================================
0x00     QP_CTRL             RW      [0] enable, [1] mode (0 peer acknowledges, 1 standard
                                     requester), [14:8] window in packets, 1 to 64 (reset 32),
                                     [31] write 1 to clear the error state. A window of 0 is
                                     taken and read back as 1, and one above 64 as 64. A write
                                     takes bit 1 only if the enable bit was 0 before the write,
                                     so one write can set enable and mode together. A write
                                     while enabled keeps the mode. A read returns the mode in
                                     use
0x04     QP_INIT_PSN         RW      [23:0] first PSN; written while the QP is disabled, it sets
                                     the expected request PSN to the value, the acknowledged and
                                     highest-sent PSNs to the value minus one, the next and
                                     next-to-transmit PSNs to the value and the MSN to zero;
                                     ignored while the QP is enabled
0x08     QP_RKEY             RW      [31:0] R_Key of the QP's memory region
0x0C     QP_VA_LO            RW      memory region virtual base, bits [31:0]
0x10     QP_VA_HI            RW      bits [63:32]
0x14     QP_MR_LENGTH        RW      [31:0] memory region length in bytes
0x18     QP_HOST_BASE        RW      [31:0] host address of the region's first byte
0x20     QP_STATE            RO      [1:0] 0 disabled, 1 ready, 2 error, 3 waiting for link;
                                     [10:8] retries without progress
0x24     QP_EXPECTED_PSN     RO      [23:0]
0x28     QP_ACKED_PSN        RO      [23:0] (reset 0xFF_FFFF)
0x2C     QP_NEXT_PSN         RO      [23:0] next PSN to fetch
0x30     QP_HIGHEST_PSN      RO      [23:0] highest PSN sent (reset 0xFF_FFFF)
0x34     QP_EPOCH            RO      [7:0] replays so far, modulo 256 (shown only, stale slots are
                                     found by their own stale bit)
0x38     QP_MSN              RO      [23:0]
0x3C     QP_TRANSMIT_PSN     RO      [23:0] next PSN to hand to the packetizer
0x40     QP_DUPLICATES       RO/C    duplicate READs dropped at or behind the acknowledged PSN
0x44     QP_ACKS_DROPPED     RO/C    Acknowledge packets outside the unacknowledged range, and
                                     all Acknowledge packets on a standard QP
0x48     QP_NAKS_SENT        RO/C
0x4C     QP_TIMEOUTS         RO/C    timer expiries (none on a standard QP, whose timer is off)
0x50     QP_RESPONSES        RO/C    READ response packets sent
0x54     QP_MARKED_READS     RO/C    READ requests received with ECN CE while the enable bit is
                                     set, whatever the request check decides (wraps)
0x58     QP_RESTART          RO      [23:0] PSN of the latest restart of a standard QP, [31]
                                     restart valid (engine chapter, Standard requester mode)
=======  ==================  ======  ==============================================================

Engine-wide registers:

=======  ==================  ======  ==============================================================
Offset   Name                Access  Fields
=======  ==================  ======  ==============================================================
0xF000   ENGINE_CTRL         RW      [0] enable
0xF004   TIMEOUT_US          RW      [15:0] retransmit timeout in microseconds of the QPs in
                                     the acknowledging mode (reset 1000). 0 turns the timer
                                     off. A write of 1 to 299, below the engine's lower bound
                                     (engine chapter, Timer and retries), completes with an
                                     error status and leaves the register unchanged
0xF008   RETRY_LIMIT         RW      [2:0] retries without progress before the QP error state
                                     (reset 7)
0xF00C   ENGINE_STATUS       RO      [3:0] free slots, [10:4] free tags, [16] link usable
0xF010   STALE_COMPLETIONS   RO/C    completion beats discarded for a stale epoch
0xF014   FAILED_COMPLETIONS  RO/C    completions received with a failed or error status
0xF018   CNP_INTERVAL        RW      [9:0] CNP interval in 1 us ticks, 0 to 1,023 (reset 50).
                                     0 turns the spacing off
0xF01C   ECN_CTRL            RW      [0] CNP enable (reset 1)
0xF020   MARKED_ACKS         RO/C    Acknowledge packets received with ECN CE on enabled QPs
                                     (wraps)
0xF024   CNPS_SENT           RO/C    CNP descriptors accepted by the packetizer
=======  ==================  ======  ==============================================================

After a core reset the engine initializes its QP context in a walk of 256 core cycles. The per-QP
registers and the parser's events wait for the end of the walk, and the engine takes its first
event in the 262nd cycle after the reset release. The engine-wide registers answer at once. An engine-wide register is read in the cycle after the access reaches the engine,
and a write applies from the cycle after that.

Trace window (0x0020_0000)
~~~~~~~~~~~~~~~~~~~~~~~~~~

=======  ==================  ======  ==============================================================
Offset   Name                Access  Fields
=======  ==================  ======  ==============================================================
0x00     TRACE_CTRL          RW      [0] arm (write 1 clears the buffer and starts capture),
                                     [1] force trigger, [2] stop
0x04     TRACE_TRIGGER       RW      [3:0] event code, [5:4] engine, [9:6] QP, [12] match code,
                                     [13] match engine, [14] match QP
0x08     TRACE_PRETRIGGER    RW      [11:0] entries kept before the trigger (reset 512)
0x0C     TRACE_STATUS        RO      [0] armed, [1] triggered, [2] done, [31:16] events dropped,
                                     [15:3] entries stored: before the trigger every entry up to
                                     4,096, the oldest overwritten first; after it at most
                                     TRACE_PRETRIGGER of those, plus the entries after the
                                     trigger
0x10     TRACE_READ_INDEX    RW      [11:0] entry to read, counted from the oldest stored entry
0x14     TRACE_DATA0         RO      reads the entry that TRACE_READ_INDEX names into a holding
                                     register and returns its bits [31:0]
0x18     TRACE_DATA1         RO      bits [63:32] of the held entry
0x1C     TRACE_DATA2         RO      bits [71:64] of the held entry; a read of TRACE_DATA2
                                     advances TRACE_READ_INDEX by one
=======  ==================  ======  ==============================================================

The trace unit registers every register access when it arrives and acts on it in the next core
cycle, and a read is answered three cycles after the access reaches the unit. In this section the
cycle of a write is the cycle in which the unit acts on it.

A capture holds exactly the events that reach the trace unit from the cycle after the arming
write on, in the order of their cycle stamps. Events with the same stamp are stored in the order
of their engine numbers. Events that wait in the trace unit when the arming write comes are
discarded. When the trace unit cannot take events as fast as an engine raises them, the engine's
own trace queue (eight entries and one event held per source) fills, and an event that finds it
full, or finds its source still holding an older event, is lost. Every such loss during a
capture is counted in TRACE_STATUS[31:16], which saturates at 0xFFFF and is cleared by the next
arming write. The engine reports a loss to the trace unit in the cycle after it happens, and the
count includes it one cycle later again. A loss is counted when the trace unit receives its report
while a capture runs and in a cycle other than that of an arming write.

Entries are read only while no capture runs: before the first arm, after a stop, or once the
capture is done. While a capture runs (armed and not done), a read of TRACE_DATA0, TRACE_DATA1 or
TRACE_DATA2 completes with an error status, returns zero and leaves TRACE_READ_INDEX and the
held entry unchanged. A read of TRACE_DATA0 with TRACE_READ_INDEX at or beyond the number of
stored entries also completes with an error status, returns zero and clears the held entry.
Reads of TRACE_DATA1 and TRACE_DATA2 return the held entry as it is. Writes of
TRACE_READ_INDEX are taken at any time.

The host port's trace command uses the same registers. It writes TRACE_READ_INDEX with the last
requested entry and reads it with TRACE_DATA0 before it sends the status. If that read is
refused, the reply is status 0x01 with no entries, and TRACE_READ_INDEX is left at
first + count - 1. Otherwise it rewinds TRACE_READ_INDEX to ``first`` and reads the entries one
by one, so afterwards TRACE_READ_INDEX reads first + count, modulo 4,096, and the holding
register holds the last entry sent.

Host port byte protocol
-----------------------

The PC and the host port exchange frames over the USB FIFO. A frame begins with the start code
0x7E. Inside a frame, a byte equal to 0x7E or 0x7D is sent as 0x7D followed by the byte XOR 0x20,
so 0x7E appears only at a frame start. The receiver replaces 0x7D and the byte after it by that
byte XOR 0x20. Multi-byte fields are big endian. Every command carries a tag byte chosen by the
PC, and the reply repeats it.

==========  ===========  =====================================  ===============================
Opcode      Command      Fields after opcode and tag            Reply fields after tag
==========  ===========  =====================================  ===============================
0x01        read         address[4]                             status[1], data[4]
0x02        write        address[4], data[4]                    status[1]
0x03        load         address[4], count[2], data[count]      status[1]
0x04        trace        first[2], count[2]                     status[1], count x 9 bytes
0x05        sync         none                                   status[1]
0x06        memory read  address[4], count[2]                   status[1], data[count]
==========  ===========  =====================================  ===============================

A reply frame is 0x7E, the tag, then its fields, escaped the same way. The fields after the
status byte are sent in full only with status 0x00:

======  ====================  ==================================================================
Status  Meaning               Reply after the status byte
======  ====================  ==================================================================
0x00    success               the command's reply fields
0x01    register bus error    data[4], all zero, for a read. Nothing for a write, and no
                              entries for a trace command
0x02    malformed command     nothing
0x03    not synchronized      nothing
0x04    memory read failed    nothing
======  ====================  ==================================================================

A load writes ``count`` bytes (8 to 1,024, a multiple of 8) at an 8-byte-aligned host address as
one 8-byte host write per beat, and replies once every beat has entered a bridge's request FIFO.
A beat that waits in the crossbar for room in a full request FIFO holds the reply back. A trace
command asks for ``count`` entries from ``first``, with count at least 1 and first + count at
most 4,096. A trace reply carries entries as 9 bytes each, bit 71 first. An unknown opcode, or a
load, trace or memory read command outside its limits, gets status 0x02, and the bytes after it
are discarded up to the next 0x7E. A load beat at or above 0x0800_0000 is posted like any
other and dropped by its bridge, as a root complex drops a posted write outside memory, so such a
load is still answered with status 0x00. The lab package refuses it before sending it.

The host port runs one command at a time. It takes no byte of the next command until it has
issued the last byte of the current reply, which for a trace command is the last byte of its last
entry.

Synchronization
~~~~~~~~~~~~~~~

A core reset or a usb_clk reset, alone or together, leaves the host port not synchronized.
Power-on is a core reset, so the port also starts that way. While it is not synchronized, the
port answers every frame whose opcode is not 0x05, unknown opcodes included, with status 0x03 as
soon as the opcode and the tag have arrived. It executes nothing for that frame (no register
access, load beat, trace read or host read) and discards the rest of it up to the next 0x7E. A
sync command is answered with status 0x00 and makes the port synchronized. A sync while the port
is already synchronized gets the same answer and changes nothing.

This keeps commands that the PC queued before a reset from running on the freshly reset device.
They come back with status 0x03, and the PC sends a sync and repeats them. The PC also sends a
sync when a reply does not come, since the reset may have cut the command or its reply.

After a core reset or a usb_clk reset the host port also discards every byte until the next 0x7E,
and it never sends a reply for a command received before the reset. A reply that was partly sent
when the reset came stays cut short.

Memory read
~~~~~~~~~~~

A memory read returns ``count`` bytes of host memory from ``address``. The address must be
8-byte aligned, the count a multiple of 8 from 8 to 512, and the bytes must not cross a 512-byte
boundary ((address mod 512) + count at most 512), so that one host read on one channel (address
bit 9) serves the command. Outside these limits the reply is status 0x02 and nothing is issued.

The host port issues one host read (``host_req_t`` with write 0, len = count, addr = address and
tag 0x100) through the crossbar's host-port source, which also carries the load beats (Host side,
Crossbar). The crossbar writes each completion beat at its offset into a 512-byte buffer, so the
order in which the beats arrive does not matter. Once the beat with ``last`` set has arrived, the
host port replies with status 0x00 and the bytes in address order, which it reads back from that
buffer, if every beat had status CPL_OK, and with status 0x04 and no data otherwise. A read at or above 0x0800_0000, beyond the 128 MB of the two
channels, gets a CPL_ERROR beat from its bridge, and a read on a channel whose bridge is reset
gets a CPL_FAILED beat from the crossbar (Where requests meet), so both end in status 0x04.

For example, a memory read of 64 bytes at 0x0000_1040 is sent as the frame
``7E 06 tag 00 00 10 40 00 40``. It goes to channel A, and its reply is ``7E tag 00`` followed by
the 64 bytes from 0x0000_1040 on, escaped where needed.

Trace entries
-------------

An entry is 72 bits. TRACE_DATA0 returns bits [31:0], TRACE_DATA1 bits [63:32] and TRACE_DATA2
bits [71:64], and a trace reply of the host port sends bit 71 first.

=========  ==========  =====================================================================
Bits       Field       Content
=========  ==========  =====================================================================
[71:24]    cycle       core_clk cycle in which the trace unit accepted the event, counted
                       from core reset release (the same count as CYCLE_LO and CYCLE_HI)
[23:22]    engine      engine, which is also the port
[21:18]    code        event code
[17:14]    qp          QP index within the engine
[13:0]     info        see the table below
=========  ==========  =====================================================================

=================  ======  =====================================================================
Event              Code    info
=================  ======  =====================================================================
EV_REQ_ACCEPTED    1       PSN of the request
EV_REQ_NAKED       2       PSN of the NAK when it is queued: the expected PSN for a sequence
                           error, invalid request or remote access error NAK, the failed
                           packet's PSN for a remote operational error NAK
EV_FETCHED         3       PSN of the packet, once its last host read is accepted
EV_SLOT_READY      4       PSN of the packet; not raised for a stale slot or one whose read
                           failed
EV_RESP_SENT       5       PSN of the response, also for a slot that went stale after its
                           descriptor was accepted (the frame finishes on the wire)
EV_ACK_RECEIVED    6       PSN of the ACK, in range only
EV_NAK_RECEIVED    7       PSN of the sequence error NAK, in range only
EV_TIMEOUT         8       acked PSN + 1
EV_REPLAY          9       PSN the replay starts from
EV_LINK_CHANGE     10      bit 0 is the new state of "link usable" (LINK_STATUS[0] and
                           ENGINE_CTRL enable both set), the qp field is 0
EV_QP_ERROR        11      bits [13:12] cause (0 retry limit, 1 invalid request, 2 remote
                           access error, 3 remote operational error), bits [11:0] the
                           next-to-transmit PSN [11:0]
EV_DUPLICATE       12      PSN of the duplicate READ
EV_ACK_DROPPED     13      PSN of the dropped Acknowledge
EV_MARKED          14      a counted marked packet: bit 13 is 1 for an Acknowledge and 0 for a
                           READ request, bits [12:0] the packet's PSN [12:0]
EV_CNP_SENT        15      a CNP descriptor accepted: bits [10:0] the QP's pacing count just
                           before it is cleared (1,024 for the first CNP after reset), bits
                           [13:11] zero
=================  ======  =====================================================================

A PSN in ``info`` is its low 14 bits, except in EV_MARKED. Code 0 is never used. The trace file
writes each entry as one line of text with these fields (Trace file, Format).

EV_MARKED is raised in the cycle in which the engine commits the marked packet's event, together
with that event's other trace events, and so is presented after them. EV_CNP_SENT is raised in the
cycle after the packetizer accepts the CNP descriptor, and its pacing count is the one at the
start of the acceptance cycle.

Where requests meet
-------------------

Wherever two requests can meet on one address or resource in the same cycle, the outcome is
fixed below, or the order is stated to be free. The rows follow the register windows, then the
host port, the host side and the resets.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two register accesses
     - They never meet. The host port runs one command at a time and the bus carries one access
       at a time, so an MDIO_COMMAND write and an MDIO_STATUS read, for example, run in the order
       in which the PC sent them.
   * - A unit's answer in the cycle its 512 cycles run out
     - The answer is taken and the access completes as usual.
   * - A register access to a unit that owes a late answer
     - The access waits for the late answer, which is discarded, and is then sent. After 512
       cycles without the late answer it completes with an error status unsent.
   * - A late answer during an access to another unit
     - The late answer is discarded and does not complete the other access.
   * - A clearing write to a counter in the cycle of an increment
     - The counter holds the events of that cycle: one for the parser counters, TX_FRAMES,
       MARKED_ACKS and CNPS_SENT, one or two for STALE_COMPLETIONS, FAILED_COMPLETIONS,
       XBAR_FAILED and XBAR_GEN_DROPPED, which count both channels. The per-QP counters,
       QP_MARKED_READS among them, are written only by operations of the engine's operation unit,
       so a clear and an increment never share a cycle. A counter at 2^32 - 1 behaves the
       same.
   * - A register read of a counter being incremented
     - The read returns the value before that cycle's increment.
   * - An MDIO_COMMAND write while a frame is on the wire
     - Refused with an error status. MDIO_COMMAND and the running frame are unchanged.
   * - An MDIO_COMMAND write as the running frame ends
     - The write is judged by busy in the cycle in which the global window takes it, the same
       value that a status read in that cycle returns. A write in the last cycle with busy set is
       refused, and one in the next cycle starts a frame.
   * - An MDIO_STATUS read during and at the end of a frame
     - Busy clears in the cycle in which [31:16] takes the new read data, so a read never finds
       busy clear with the previous data. Bit 1 changes earlier, when MDC rises on the second
       turnaround bit of a read frame, so a read during the frame can return the new bit 1 with
       the previous data.
   * - ACK and timer expiry on one QP
     - The ACK is applied first. An ACK in range restarts the timer and no replay happens. An ACK
       out of range is dropped, and the expiry replays as usual.
   * - A register write to a live QP
     - QP_RKEY, QP_VA_LO/HI, QP_MR_LENGTH and QP_HOST_BASE apply from the next request check. The
       window applies from the next fetch decision. QP_INIT_PSN is ignored while the QP is
       enabled. Clearing the enable bit, or writing bit 31 while the QP is in error, resets the
       QP to its expected PSN (see the engine chapter). A write in the cycle in which the engine
       changes the QP's state takes effect after that change.
   * - A QP register read while a response or NAK waits for the packetizer
     - The read returns the state before that send. The send takes effect when the packetizer
       takes the descriptor.
   * - A QP_CTRL write that disables the QP, or clears its error state, while a NAK or response
       is due
     - A NAK or response not yet offered to the packetizer is dropped, with no trace event. One
       whose descriptor the packetizer has been offered cannot be taken back. It goes out on the
       wire, a NAK is counted in QP_NAKS_SENT, and the QP stays as the write left it (a response
       is neither counted nor traced).
   * - A TIMEOUT_US write while timers run
     - A running timer keeps the deadline set at its start, and the new value applies from the
       next timer start. A write of 0 stops every expiry from the next cycle on, those of running
       timers and expiries already pending included.
   * - A QP_CTRL write that changes the mode bit while the QP is enabled
     - The mode is kept and the other fields apply as usual. A write that clears the enable bit
       and changes the mode in one go therefore disables the QP in its old mode. The PC writes
       the new mode with or after a write that finds the enable bit at 0.
   * - A re-issued READ at q on a standard QP while the response at q waits for the packetizer or
       is being taken
     - The request check uses t as the last committed operation left it, and whether the packetizer
       takes the descriptor before or after the check is free. If the acceptance comes first, t is
       past q and the READ restarts at q. Otherwise q = t, and the READ is ignored when q is the
       first PSN of its record or the restart valid bit is set, and restarts otherwise. A descriptor
       already presented is sent anyway, and its acceptance leaves t and the valid bit as the
       restart set them. After such a restart a middle or last response at q therefore leaves before
       the restarted first at q, and the requester drops it. Either way the requester receives one
       correct message from q.
   * - A restart of a standard QP and a CPL_FAILED replay of the same QP
     - In one cycle the completion intake goes first (engine chapter, Same-cycle order), and the
       READ is then checked against the t that the CPL_FAILED replay left. A CPL_FAILED for a
       slot that the restart has already made stale is counted in STALE_COMPLETIONS and replays
       nothing. In either order the QP ends with n = t = q and its older slots stale, and the
       epoch counts each replay that ran. The response at q is first or only, because either the
       restart set the valid bit at q, or the READ was ignored since q opens its record or a
       restart at q is under way. A later CPL_FAILED on the refetch at q replays to t = q and
       keeps the valid bit.
   * - The oldest-record replay of a standard QP while its restart valid bit is set
     - When the retired record's last PSN L is at or past t, the replay to L + 1 clears the valid
       bit, and the restarted responses that are not yet sent are dropped with the QP's stale
       slots. When L is behind t, nothing replays and the valid bit stays, since the restart lies
       in a later record.
   * - A link loss while a standard QP's restart valid bit is set
     - The QP waits with its restart PSN and valid bit kept. Re-issued READs that arrive while it
       waits are checked as usual and may restart it. At link return it replays to t, and the
       response at t is first or only while the valid bit is set.
   * - A clear of QP_MARKED_READS while a marked READ of the same QP is being counted
     - They never meet. The engine reads the count when it starts the READ's operation and writes it
       when that operation commits. The clear is an operation of its own and lands wholly before the
       increment (the count ends at 1) or after it (the count ends at 0, with the READ already
       counted). Neither the clear nor the increment is lost.
   * - A CNP decision in the cycle of a sweep write or a CNP acceptance for the same QP
     - The decision uses the values at the start of the cycle. It does not see the new pacing
       count, and a pending CNP accepted in that cycle still blocks the grant.
   * - Marked packets of a QP whose CNP is pending
     - Each is counted and raises EV_MARKED. None is granted a CNP, and none is remembered for
       later.
   * - A marked READ request that is also NAKed
     - The request is counted, and a CNP granted in the same decision is not held back by the
       NAK. Each time the descriptor port picks, it takes the due NAKs (their QP's t equals the
       NAK's PSN) first, then the CNPs of the snapshot, then the head response. The CNP leaves
       after its NAK when the NAK is due at that pick, and otherwise leaves with its snapshot
       ahead of the NAK. Withdrawing the NAK (by the error state or a QP_CTRL write)
       does not affect the CNP.
   * - A marked READ ahead of the expected PSN that queues no NAK, because one is pending or was
       already queued for that PSN
     - The request is counted and may be granted a CNP, which leaves like that of the row above,
       before or after the QP's pending NAK.
   * - A CNP granted while a response waits
     - It enters the snapshot when a response descriptor is accepted, or once no response waits,
       and then leaves ahead of the next response with the other CNPs of that snapshot, lowest QP
       first.
   * - A CNP granted while no response waits
     - It can enter the snapshot in the next cycle, and leaves without waiting for a frame
       boundary.
   * - A CNP accepted in its QP's sweep cycle
     - The sweep's write for that QP is dropped, and the pacing count ends at 0.
   * - A CNP accepted after a tick but before the sweep reaches its QP
     - The sweep counts that tick, and the pacing count ends at 1.
   * - A CNP of another QP accepted in a sweep cycle
     - The sweep waits one cycle and then writes the QP that it was at.
   * - A tick during a sweep
     - The next sweep starts when the running one ends. A tick during the clearing pass after a
       core reset is dropped.
   * - A CNP_INTERVAL write while CNPs are paced
     - The new value applies from the next decision. No pacing count changes, so lowering the
       interval lets a QP whose count is above the new value send at its next marked packet.
   * - ECN_CTRL[0] cleared while CNPs are pending
     - CNPs already pending, in the snapshot or not, still leave and are counted. No further CNP
       is granted, and marked packets are still counted.
   * - A QP_CTRL write that clears the enable bit while the QP's CNP is pending
     - The count and the CNP are kept, and the CNP still leaves. The QP counts no further marked
       packet until it is enabled again.
   * - CNPs pending at a link loss
     - They are discarded with no trace event and are not counted in CNPS_SENT. A CNP send granted
       but not yet presented is cancelled. A CNP descriptor already presented cannot be taken back,
       and if the packetizer accepts it, it is counted in CNPS_SENT, clears its pacing count and
       raises EV_CNP_SENT. Counts and pacing counts are kept. Clearing ENGINE_CTRL[0] is a link loss
       here.
   * - The clearing pass after a core reset
     - The pass writes every QP_MARKED_READS to 0 and every pacing count to 1,024 in the first 16
       cycles of the engine's 256-cycle reset walk. Events and per-QP register accesses wait for the
       whole walk. An event or a QP_MARKED_READS access in the first cycle after the pass is
       therefore served once the walk has ended, and sees the cleared values. One in the first cycle
       after the walk is served normally. CNP_INTERVAL, ECN_CTRL, MARKED_ACKS and CNPS_SENT answer
       at once with their reset values (50, 1, 0 and 0), also during the walk. The reset also clears
       every QP's enable bit, so marked packets count again only once their QP is enabled.
   * - A write to PORT_MAC_HI, PORT_MAC_LO, PORT_IP or QPN_BASE while frames arrive or leave
     - Each check of the parser, and each header that the packetizer builds, uses the register as
       it is in that cycle. The order is free, and a frame handled between two of the writes sees
       the old value of one register and the new value of the other. The PC writes them while
       the port's QPs are disabled.
   * - A write to a peer register (packetizer part) of a QP whose frame is being built
     - The packetizer reads the five peer registers of the QP one a cycle at the start of each
       frame, and each read returns the register as it was before any write in that cycle. A
       frame being started in the cycles of a write can therefore mix old and new fields. The PC
       writes them while the QP is disabled.
   * - Trace readout during capture
     - Refused. A read of TRACE_DATA0, TRACE_DATA1 or TRACE_DATA2 while a capture runs completes
       with an error status and changes nothing, and a trace command replies 0x01 with no entries
       (Trace window). A read in the cycle in which the capture completes is still refused.
       TRACE_STATUS can be read at any time. Writing TRACE_CTRL with bit 2 set stops the capture,
       after which every stored entry reads coherently.
   * - An arming write and a trace event in one cycle
     - The event is not captured. The capture starts with the events of the next cycle.
   * - An arming write while a capture runs
     - The events that wait in the trace unit are discarded, and TRACE_STATUS[31:16] starts from
       zero. Events that still wait in an engine's own queue reach the trace unit after the arm
       and are captured, stamped with the cycle in which the trace unit takes them.
   * - A stop or forced trigger and a stored entry in one cycle
     - The entry is stored and judged by the state before the write. A stop keeps it as the last
       entry. A forced trigger counts it before the trigger unless it matches the trigger itself.
   * - A TRACE_TRIGGER or TRACE_PRETRIGGER write during a capture
     - TRACE_TRIGGER applies from the next stored entry. TRACE_PRETRIGGER is taken at the arming
       write, so a write during a capture reads back at once but applies from the next arm.
   * - Trace events of several engines taken in one cycle
     - They get that cycle's stamp and are stored in the order of their engine numbers.
   * - Two trace events of one engine in one cycle
     - Both are presented, in consecutive cycles in the order of their codes, and their cycle
       stamps differ by at least one. An event that finds the engine's queue of eight full, or
       its source still holding an older event, is lost.
   * - A host port command while another runs
     - They never overlap (Host port byte protocol). A TRACE_CTRL write sent during a trace
       command, for example, runs after the trace reply has been issued.
   * - A start code inside a command
     - The command is dropped without a reply and a new frame starts. Load beats that the
       crossbar has already taken are written. A start code after a complete command waits until
       that command's reply has been issued.
   * - A core or usb_clk reset during a host port command
     - The command gets no reply, and the port is not synchronized afterwards. After a usb_clk
       reset alone, a register access already on the bus completes, the load beat being offered
       to the crossbar is still taken, and every beat the crossbar has taken is written unless
       clk125 is reset too. A memory read whose host read has been offered to the crossbar is
       also completed. The port takes its completions and discards them, and takes no byte until
       the last one has arrived. A core reset also drops the load beats that have not reached the
       SDRAM. The PC learns the outcome by reading back.
   * - A sync and a core or usb_clk reset
     - A sync that the reset cuts gets no reply. A sync already answered is undone, because the
       reset leaves the port not synchronized whenever it comes. The PC sends another sync after
       its reply time-out or after the status 0x03 of its next command.
   * - A command in the first cycle after a core or usb_clk reset ends
     - The port takes no byte before the flush handshake of its byte FIFO has completed, and then
       discards bytes up to a 0x7E. A command whose start code is the first byte that it takes is
       answered with status 0x03 and not executed, unless it is a sync, which is answered with
       status 0x00 and makes the port synchronized. The first command that runs is the one after
       the sync.
   * - A command in the first cycle after a clk125 or rxc[n] reset ends
     - Neither reset reaches the host port, which stays synchronized and runs the command. A load
       beat or memory read for a channel just reset waits in the crossbar until the channel's
       sweep has ended and its request FIFO has completed the flush handshake, and is then served
       normally.
   * - A memory load and an engine READ of one host address
     - A bridge reads and writes its SDRAM in the order in which requests enter its request
       FIFO, and a read returns the bytes as they were when the bridge read them, however long
       its completion is then held by the release latency. The crossbar fills that FIFO round
       robin, so load beats and host reads that wait in the crossbar together reach the bridge in
       a free order, beat by beat. The load's reply is sent only after its last beat has entered
       the request FIFO, also when that FIFO is full and the beat has to wait. Every READ that the
       requester sends after the reply has arrived therefore returns the loaded bytes. A READ
       sent before the reply can return old or new bytes.
   * - A memory read and an engine READ of one host address
     - Both return the bytes in host memory. Only a load writes host memory, and a load never runs
       together with a memory read, so the order of the two reads is free and does not change
       their data.
   * - A memory read after a load of the same address
     - The memory read returns the loaded bytes. It runs only after the load's reply, which is
       sent once the last beat has entered the bridge's request FIFO, and a bridge serves its
       request FIFO in order.
   * - A BRIDGE_APPLY write during traffic
     - Each bridge loads the settings a few clk125 cycles after the write, and from then on the
       latency applies to the next release check, the split size to the next completion beat and
       the order and seed to the next pick. A read whose completions are being sent at that
       moment can leave in pieces of both sizes.
   * - Two requests on one channel in one cycle
     - Each channel grants round robin over the four engines and the host port. The order is
       free, and a requester waits at most four grants of others.
   * - Both channels writing one slot
     - Both beats are written, because the two halves of a slot are in different bank pairs. If
       both close a read, the slot's outstanding count falls by two.
   * - A completion for a slot whose QP replays in that cycle
     - The slot is stale from that cycle. Whether the beat is written is free, because a stale
       slot is never sent, and the tag accounting is exact either way.
   * - A core reset while a bridge sends completions
     - The completion FIFO flushes, and the beats still in the bridge's pipeline (up to five per
       channel) are refused and dropped. They belong to reads that the reset discards. Each one
       is counted in COMPLETION_REFUSED. Outside a flush the FIFO never refuses a beat, because
       the bridge sends one only while the FIFO has eight free entries.
   * - A memory read and a clk125 reset of its channel
     - If the host read has left the crossbar for the channel and its last beat has not come
       back, the sweep completes tag 0x100 as failed, counted in XBAR_FAILED, and the reply is
       status 0x04. A host read that still waits in the crossbar is held until the sweep has ended
       and is then served normally. The next memory read works normally.
   * - A memory read and a core or usb_clk reset
     - There is no reply, and the port is not synchronized afterwards. A core reset clears the
       crossbar's masks and makes the bridges discard the read, and a completion of it that still
       arrives carries a stale generation bit and is dropped (XBAR_GEN_DROPPED). After a usb_clk
       reset alone the read completes and its data is discarded, as for a usb_clk reset during a
       host port command.
   * - A core reset during an MDIO frame
     - The frame is cut. MDC returns low and MDIO is released from the reset on, and the PC
       repeats the command afterwards.
   * - A register access in the first cycle after a core reset
     - The host port executes no command before a sync, so its earliest register access is the
       command after the sync's reply, which can still fall inside the engine's reset walk. An
       access that reaches the bus at any time from the first cycle on is served as follows.
       Global and engine-wide registers answer without waiting for the walk. A per-QP register
       access waits for the end of the walk and then completes with its value, and a write takes
       effect. Both stay within the bus limit.

Pins
----

Pin numbers, banks and I/O standards are in the pin and bank plan. An index in brackets runs over
the ports or the bits.

Board
~~~~~

==================  =========  ==================================================
Pin                 Direction  Use
==================  =========  ==================================================
``osc_25m``         in         25 MHz oscillator, PLL reference
``reset_button_n``  in         reset button, active low, resets every clock
                               domain but not the PHYs
``led[3:0]``        out        LED n is lit while port n's link is usable and
                               blinks at 1 Hz otherwise
==================  =========  ==================================================

RGMII port n (n = 0 to 3)
~~~~~~~~~~~~~~~~~~~~~~~~~

=======================================  =========  ===========================================
Pin                                      Direction  Use
=======================================  =========  ===========================================
``rgmii_rxc[n]``                         in         receive clock, 125 MHz
``rgmii_rx_ctl[n]``                      in         RX_DV and RX_ER, one on each edge, through
                                                    a 16-tap input delay
``rgmii_rxd[4n+3:4n]``                   in         receive data, both edges, through a 16-tap
                                                    input delay
``rgmii_txc[n]``                         out        transmit clock, clk125_90
``rgmii_tx_ctl[n]``                      out        TX_EN and TX_ER, one on each edge
``rgmii_txd[4n+3:4n]``                   out        transmit data, both edges
``mdc[n]``                               out        management clock, 2.083 MHz during a frame
                                                    and low otherwise, from a core_clk
                                                    flip-flop
``mdio[n]``                              inout      management data, driven and sampled on
                                                    core_clk, pulled up at the pin
``phy_reset_n[n]``                       out        PHY reset, active low, asserted by the
                                                    power-on reset only
=======================================  =========  ===========================================

SDRAM channel c (c = a or b)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=======================================  =========  ===========================================
Pin                                      Direction  Use
=======================================  =========  ===========================================
``sdram_c_clk``                          out        SDRAM clock, clk125 inverted
``sdram_c_cke``                          out        clock enable
``sdram_c_cs_n``                         out        chip select
``sdram_c_ras_n``, ``sdram_c_cas_n``     out        command
``sdram_c_we_n``                         out        command
``sdram_c_ba[1:0]``                      out        bank address
``sdram_c_addr[12:0]``                   out        row and column address
``sdram_c_dqm[3:0]``                     out        byte masks
``sdram_c_dq[31:0]``                     inout      data
=======================================  =========  ===========================================

USB FIFO
~~~~~~~~

=======================================  =========  ===========================================
Pin                                      Direction  Use
=======================================  =========  ===========================================
``usb_clkout``                           in         60 MHz clock from the chip
``usb_data[7:0]``                        inout      data
``usb_rxf_n``                            in         receive FIFO has data
``usb_txe_n``                            in         transmit FIFO has room
``usb_rd_n``, ``usb_oe_n``               out        read strobe and data output enable
``usb_wr_n``                             out        write strobe
``usb_siwu_n``                           out        send immediate, held high
=======================================  =========  ===========================================
