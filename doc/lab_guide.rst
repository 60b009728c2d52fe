Lab bring-up guide
==================

A new board is brought up from a PC through the host port's USB FIFO, with the ``esino-lab``
command of the lab package (``lab/README.rst``). This guide goes from a configured FPGA to a READ
that a standard RC requester sends and the engine serves, one command per step, with the output
that each command gives.

The guide is checked. Lines that start with the prompt ``$`` are run in this order against the
simulated top level by ``test_lab_guide`` (``tests/tb/test_lab_guide.py``), each through the
command's own entry point with the simulation transport in place of the FT232H, and what they
print must match the lines shown below them. Lines that start with ``board$`` need the board,
the FT232H or the real requester, and are not run in simulation.

====  ==========================  ==================================  ====================
Step  Section                     Commands                            In simulation
====  ==========================  ==================================  ====================
1     Configuration               none, loading is outside our tools  no, board only
2     PC and FT232H               ``pip install``                     no, board only
3     Identify                    ``identify``                        yes
4     Clocks                      ``clocks``                          yes
5     PHYs over MDIO              ``phy``                             yes
6     Port addresses              ``port``                            yes
7     QP in the standard mode     ``qp``                              yes
8     Host memory                 ``load``, ``compare-memory``,       yes
                                  ``read``
9     Connection parameters       ``connection``                      yes
10    Requester settings          none                                no, board only
11    Trace arm                   ``trace-arm``                       yes
12    A READ served               the requester's READ                no, the reference
                                                                      requester stands in
13    Counters and QP state       ``counters``, ``qp-state``          yes
14    Trace readout               ``trace-read``, ``trace-compare``   yes
====  ==========================  ==================================  ====================

Configuration
-------------

``make bitstream`` places and routes the image on the committed seed and packs
``build/top/rdma_top.bit`` with ecppack. After routing, and before packing, the flow writes the
commit's identity into the identity ROM with ecpbram (Interface description, Global window).

Loading the bitstream into the FPGA, or into the board's configuration flash, is outside the
project's tools. It needs the board's programming cable and that cable's own software, and the
project neither provides nor tests either. This step is board only.

At power-on the PLL locks, and each SDRAM controller waits 200 us from the end of its own reset,
eight core cycles after lock, before it initializes its SDRAM. The power-on reset of the rest of
the design ends 41 us after lock. The host port then waits for a sync command (Interface description,
Synchronization), which the package sends by itself on its first command. LED n blinks at 1 Hz
until port n's link is usable.

PC and FT232H
-------------

The PC needs Python 3.11 and the lab package with its FT232H extra, installed from the
repository::

    board$ pip install './lab[ft232h]'

The FT232H's EEPROM must select the 245 FIFO mode, on which the synchronous FIFO mode builds.
``esino-lab`` opens ``ftdi://ftdi:232h/1`` unless ``--url`` names another device. The FT232H
transport's device calls are not run by any test, so this step is board only. The guide test
passes the simulation transport to the entry point instead, and every layer above the transport
runs as it does in the lab.

Identify
--------

::

    $ esino-lab identify
    ID       0x52444d41
    VERSION  0x0005
    build    no identity in this image

ID must read 0x5244_4D41 and VERSION 0x0005, the register map version that the package knows.
The package warns when they differ. In simulation the identity ROM has no content file, so the
build line says that there is no identity. On the board it shows the 40 hex digits of the commit
and its commit time in UTC, with ", with uncommitted changes" when BUILD_FLAGS[1] is set. The
hash must equal that of the checkout the image was built from (``git rev-parse HEAD``).

Clocks
------

::

    $ esino-lab clocks
    PLL locked
    port 0: receive clock present, link usable
    port 1: receive clock present, link usable
    port 2: receive clock present, link usable
    port 3: receive clock present, link usable

The PLL lock comes from CLOCK_STATUS, and each port's line from CLOCK_STATUS[7:4] and the port's
LINK_STATUS. A port whose PHY has no link sends no receive clock. Its link is usable only while
the clock is present and the PHY's in-band status reports link up (Clocks and resets, Clock
monitor and link). The command exits with status 1 while the PLL is not locked.

PHYs over MDIO
--------------

::

    $ esino-lab phy
    port 0 PHY 1: link up, 1000 Mb/s, RGMII delays off
    port 1 PHY 1: link up, 1000 Mb/s, RGMII delays off
    port 2 PHY 1: link up, 1000 Mb/s, RGMII delays off
    port 3 PHY 1: link up, 1000 Mb/s, RGMII delays off

The receive budget assumes that the PHY sends clock and data edge-aligned, with its receive
clock delay off, and the transmit budget needs the PHY's transmit clock delay off (I/O timing
budgets, RGMII receive and RGMII transmit). The command writes both delays off over MDIO, reads
them back, and fails naming the delay that stayed on. The link is read twice from the basic
status register, since its link bit latches low, and the speed comes from the IEEE 802.3
clause 28 registers. Every PHY is assumed at MDIO address 1, and ``--addresses`` gives the four
addresses when the board straps them otherwise.

The PHY part is not fixed yet. The package assumes an RTL8211F-class PHY with the registers below,
taken from the Linux kernel's Realtek PHY driver. They are assumed figures (A) until they are
checked against the data sheet of the PHY on the board.

=================  ========  =====  =========================================  ======
Register           Page      Bit    Meaning                                    Source
=================  ========  =====  =========================================  ======
0x1F page select   any       15:0   page of registers 0x10 to 0x1E             (A)
0x11               0xD08     8      transmit clock delay on                    (A)
0x15               0xD08     3      receive clock delay on                     (A)
=================  ========  =====  =========================================  ======

The command restores the page select register to its old value when it is done. The PHY models
of the testbench keep a plain register file without pages. Before the command the guide test
writes both delay bits and the 1000BASE-T abilities of both ends (registers 9 and 10) into each
model over MDIO, as the board's straps and link partner would set them, and afterwards it reads
back that both delays and the page select register are zero.

Port addresses
--------------

::

    $ esino-lab port 0 --mac 02:00:00:00:00:00 --ip 10.0.0.1 --qpn-base 0x1000 \
        --timeout-us 1000
    port 0: addresses set and engine enabled

The port's MAC and IPv4 address are those that the requester sends its READs to. The QPN base
gives the port's 16 QPNs (0x1000 to 0x100F here). A TIMEOUT_US below 300 is refused before
anything is sent, since the engine would refuse the write. The engine's timer is not used by a QP in the
standard mode.

QP in the standard mode
-----------------------

A standard RC requester never acknowledges READ responses, so its QP must be set up in the
standard requester mode (Specification, Standard requester mode). The requester's QPN is
assigned by its adapter when its QP is created. The requester's QP is therefore created first,
and its QPN, MAC and IPv4 address are given here.

::

    $ esino-lab qp 0 5 --mode standard --psn 0x123456 --rkey 0x1234 --va 0x100000000000 \
        --length 0x100000 --host-base 0x500000 --peer-mac 02:00:00:00:01:00 \
        --peer-ip 10.0.0.100 --peer-qpn 0x205
    port 0 QP 5: ready, standard mode

The command follows the engine's rules for QP control. It disables the QP, writes the mode while
the enable bit is clear, then the initial PSN, the memory region and the peer, and sets the
enable bit last. It reads every value back, and fails naming the register when the engine has
refused a write. The region maps the requester's virtual addresses 0x1000_0000_0000 to
0x1000_000F_FFFF onto host memory from 0x50_0000.

Host memory
-----------

``region.bin`` holds the bytes that the READs will return, a multiple of 8 bytes long. In the
guide test it is 65,536 random bytes from a fixed seed.

::

    $ esino-lab load 0x500000 region.bin --no-compare
    65536 bytes loaded at 0x00500000
    $ esino-lab compare-memory 0x500000 region.bin
    65536 bytes at 0x00500000 equal region.bin
    $ esino-lab read 0x500000 32
    00500000  86 dd 57 78 6e 49 84 2e 5c 87 6f ba 3c ee 0e 94
    00500010  27 a6 c2 4d c4 6b 40 33 a6 fa 25 e3 1e 45 38 b9

Without ``--no-compare``, ``load`` reads the bytes back and compares them in the same command. A
mismatch lists every differing 8-byte word. Host memory is 128 MB, two channels of 64 MB split by
address bit 9, and a load or read past 0x0800_0000 is refused before anything is sent. The rates
are derived in Load and read rates below.

Connection parameters
---------------------

::

    $ esino-lab connection 0 5 qp5.conn
    qp5.conn: QPN 0x001005, start PSN 0x123456, local ACK timeout exponent 9 (2097.152 us)

The command reads the QP's settings back from the board and writes what the requester's QP must
be set to, one ``key value`` pair per line (``lab/README.rst``, Connection parameters). The local
ACK timeout is the smallest that covers the specification's bound of 1,349 us (Specification,
Local ACK timeout of the requester). ``--round-trip-us`` adds the requester's round trip to that
bound, which can raise the exponent. Here the file reads::

    # esino-rdma connection parameters
    port 0
    qp 5
    mode standard
    responder_mac 02:00:00:00:00:00
    responder_ip 10.0.0.1
    responder_qpn 0x1005
    requester_mac 02:00:00:00:01:00
    requester_ip 10.0.0.100
    requester_qpn 0x205
    udp_source_port 49152
    start_psn 0x123456
    rkey 0x1234
    virtual_address 0x100000000000
    region_length 1048576
    path_mtu 4096
    max_outstanding_reads 8
    local_ack_timeout_exponent 9
    local_ack_timeout_us 2097.152

Requester settings
------------------

The requester's QP takes its values from the connection file. This step is board only.

=======================  ========================================================================
Requester setting        Value
=======================  ========================================================================
path MTU                 4096 (``path_mtu``)
outstanding READs        at most 8 (``max_outstanding_reads``), the engine's request records per QP
local ACK timeout        exponent ``local_ack_timeout_exponent`` or larger, which is 9 when no
                         round trip is given
destination QPN          ``responder_qpn``
first PSN                ``start_psn``
destination              ``responder_ip`` and ``responder_mac``, RoCEv2 over IPv4
READ address and key     inside ``virtual_address`` and ``region_length``, with ``rkey``
=======================  ========================================================================

The requester's adapter must own ``requester_mac`` and ``requester_ip``, because the engine sends
the responses there, to QPN ``requester_qpn``. Through the verbs interface these are the QP's
path MTU, destination QPN, send queue PSN, initiator depth for READs and timeout attributes, and
the GID of its address vector. A local ACK timeout below the bound costs rate, and under full
load it can end the connection with a retry error (Specification, Local ACK timeout of the
requester).

Trace arm
---------

::

    $ esino-lab trace-arm --event REQ_ACCEPTED --engine 0 --qp 5 --pretrigger 16
    trace armed

The capture triggers on the first READ that engine 0 accepts for QP 5 and keeps up to 16 entries
from before it. ``--trigger`` forces the trigger at once.

A READ served
-------------

The requester posts one RDMA READ of 8,192 bytes at virtual address 0x1000_0000_0000, which the
engine answers with two responses, first and last. This step is board only. In the guide test
the reference requester stands in for the real one. It is set up from ``qp5.conn`` alone, sends
the same READ and checks every byte of both responses against ``region.bin``.

Counters and QP state
---------------------

::

    $ esino-lab counters 0 --qp 5
    RX_FRAMES                1
    RX_FCS_ERRORS            0
    RX_NOT_MINE              0
    RX_BAD_HEADER            0
    RX_BAD_OPCODE            0
    RX_BAD_QPN               0
    RX_ICRC_ERRORS           0
    RX_READS                 1
    RX_ACKS                  0
    RX_CNPS                  0
    TX_FRAMES                2
    QP_DUPLICATES[5]         0
    QP_ACKS_DROPPED[5]       0
    QP_NAKS_SENT[5]          0
    QP_TIMEOUTS[5]           0
    QP_RESPONSES[5]          2
    QP_MARKED_READS[5]       0
    STALE_COMPLETIONS        0
    FAILED_COMPLETIONS       0
    MARKED_ACKS              0
    CNPS_SENT                0
    $ esino-lab qp-state 0 5
    state          ready
    retries        0
    enable         True
    mode           standard
    window         32
    expected_psn   0x123458
    acked_psn      0x123455
    next_psn       0x123458
    highest_psn    0x123457
    transmit_psn   0x123458
    epoch          0
    msn            1
    restart        None

One READ arrived and two responses left. The counters are read without being cleared, so a
second reading adds to these. The QP now expects PSN 0x123458, the one after the READ's two
packets, and its MSN counts the one message. A standard QP takes no acknowledgment, so the
acknowledged PSN stays one behind the initial PSN. A READ from a requester set up otherwise
shows in the counters, for example in RX_NOT_MINE for a wrong address, RX_BAD_QPN for a wrong
QPN or QP_NAKS_SENT for a wrong PSN or key.

Trace readout
-------------

::

    $ esino-lab trace-read board.trace
    7 entries written to board.trace
    $ esino-lab trace-compare --exact board.trace trace-1.trace
    equal

The readout stops the capture and reads only the entries stored, oldest first (Trace file,
Readout). The file holds the READ's REQ_ACCEPTED and, for each of its two packets, FETCHED,
SLOT_READY and RESP_SENT. In simulation the trace file monitor wrote ``trace-1.trace`` from the
same capture, and two records of one run must agree cycle for cycle. In the lab the second file
comes from a simulation of the same READ with another host latency, so the compare runs per
stream and lists each spacing difference with its size (Trace file, Compare)::

    board$ esino-lab trace-compare board.trace simulation.trace

Load and read rates
-------------------

Load
~~~~

A load is split into commands of 1,024 bytes, which the package sends back to back and matches
with their replies by tag. One command takes 1,041 bytes on the wire on average. The start code,
opcode, tag, address and count take 9 bytes, the data 1,024, and the escapes 8, because a random
byte is 0x7D or 0x7E with a probability of 2/256. The reply is 3 bytes. The table gives each
stage's limit and the payload rate that follows from it, 1,024/1,041 of the frame byte rate.

==============================  ======================================  ===========
Stage                           Limit                                   Payload
==============================  ======================================  ===========
FT232H, USB to the FIFO         40 MB/s (A)                             39.3 MB/s
FIFO pins                       one byte per 60 MHz cycle               59.0 MB/s
``usb_fifo_if`` read bursts     3 bytes per 6 usb_clk cycles, 30 MB/s   29.5 MB/s
host port                       1,176 core cycles per command           43.5 MB/s
SDRAM write of one beat         9 clk125 cycles per 8 bytes             111 MB/s
==============================  ======================================  ===========

The FT232H figure is its data sheet's rate for the synchronous FIFO mode on a high-speed USB
port. The host port takes one frame byte per core cycle and adds the cycles of a few states of
its own:

===================================================  ======
Host port, one load command                          Cycles
===================================================  ======
frame bytes, one per cycle (9 + 1,024 + 8)           1,041
hand-off of each 8-byte beat to the crossbar         128
until the last beat is in a bridge's request FIFO    3
reply of 3 bytes and the return to the frame hunt    4
total, 23.52 us at 20 ns                             1,176
===================================================  ======

``usb_fifo_if`` is the narrowest stage. It goes on reading only while its four-byte skid buffer
holds at most one byte, and that level counts the buffer's output register. With one byte
entering and one leaving per cycle the level reaches two at the third byte of a burst, which
ends the burst, and the read end, idle and read enable cycles follow. That is three bytes in six
usb_clk cycles, 30 MB/s of frame bytes and 29.5 MB/s of payload, below the
host port's 43.5 MB/s. The FPGA therefore takes a pipelined load at 29.5 MB/s, 34.70 us per
command.

The package keeps at most 1,024 reply bytes outstanding, counted as if every byte were escaped,
which is 204 load commands or 208,896 bytes. ``usb_fifo_if`` gives reads priority and writes
during reads only while its receive side is full, which a load never makes, so it sends the
replies of a window only when no byte waits in the FT232H, after the window's last command.
Between windows the stream therefore pauses for one USB round trip, about 0.25 ms (A), and for
up to the FT232H's latency timer of 1 ms (A) more when the replies do not fill a USB packet. A
window takes 7.08 ms at 29.5 MB/s, and the pauses bring the rate to 25.1 to 28.5 MB/s.

The package frames a whole window in Python before it sends it. ``python3 -m timeit`` timed
``protocol.encode_command`` of a 1,024-byte load at 7.7 us on the build machine, so framing 204
commands takes 1.6 ms per window. The package does not overlap it with the transfer, and the rate
falls to 21.1 to 23.4 MB/s.

============================================  ==================  ============
Load of both 64 MB channels (134,217,728 B)   Payload rate        Time
============================================  ==================  ============
FPGA alone, one unbroken stream               29.5 MB/s           4.5 s
with the pauses between windows               25.1 to 28.5 MB/s   4.7 to 5.4 s
with the package's framing, build machine     21.1 to 23.4 MB/s   5.7 to 6.4 s
============================================  ==================  ============

The guide test measures the load of the Host memory step in simulated time, from the call of the
command to its return. In ``make tb-short-test_lab_guide`` it took 2,224.5 us for 65,536 bytes,
29.46 MB/s. For the same 64 frames, 66,631 bytes with their escapes, the derivation gives
2,221.0 us and 29.51 MB/s, and the test fails when the two differ by more than 2%. The 3.5 us
between them are the first bytes' way to the host port and the last reply's way back, which the
derivation leaves out. The load is a single window, and the simulation models neither the
FT232H's own rate and latency timer nor the PC's framing time, because the package's thread runs
while the simulator waits. It therefore measures the FPGA's figure only. The host port's
43.5 MB/s cannot be seen at the top level, since ``usb_fifo_if`` keeps the byte stream below it.

Read
~~~~

A memory read returns at most 512 bytes. Its reply, counted with every byte escaped, is larger
than the package's window of 1,024 reply bytes, so the package sends each read alone and the next
only after the reply. The host port runs one memory read at a time in any case.

===================================================  =============
Part of one 512-byte memory read                     Time
===================================================  =============
command, 9 bytes at the burst rate                   0.3 us
host read, BRIDGE latency 0: SDRAM read of 128       about 2 us
words in about 135 clk125 cycles, then 64 beats
into the crossbar's buffer at one per core cycle
reply, 515 bytes and 4 escapes at 8 bytes per        23.2 us
18 core cycles
total                                                about 25.5 us
===================================================  =============

The reply sets the pace. The host port reads the eight bytes of a beat back from the crossbar's
buffer one a cycle, which takes nine cycles, sends them in eight and spends one returning to the
next beat, so it sends 8 bytes in 18 core cycles (22 MB/s), and the FPGA serves a read in about
25.5 us, 20 MB/s. A BRIDGE latency adds its cycles to the host read. The guide test's compare of
65,536 bytes took 3,395.4 us of simulated time for its 128 reads on 9760051, 26.5 us each
(19.3 MB/s). The remaining microsecond lies in the host read, which the table only estimates,
and in the clock crossings and the USB chip model's hand-off of the reply, which it leaves out.
The byte-wide read back halves the FPGA's read rate against a 64-bit one, which costs nothing on
the board, where the USB latency below sets the rate.

On the board each read waits for the USB. The FT232H sends the first 510 bytes of the 519-byte
reply in a full USB packet and holds the last 9 until its latency timer expires, 1 ms (A). The
next command needs a USB transfer of its own, about 0.125 ms (A), and the package's parsing of a
512-byte reply took 0.25 to 0.5 ms on the build machine. A read then takes 1.4 to 1.6 ms,
0.31 to 0.37 MB/s, and a compare of both channels (262,144 reads) takes 6 to 7 minutes. A
compare of the region that a test uses is usually enough.
