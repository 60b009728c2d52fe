Unit interfaces
===============

This page fixes the boundaries between the units, so that each unit can be written and tested on
its own. The formats named here are defined once, in ``rtl/pkg/rdma_pkg.sv``. The behaviour of
each unit is in the specification, and what a user sees at the pins and registers is in the
interface description.

Source layout
-------------

============================  ==============================================================
Folder                        Contents
============================  ==============================================================
``rtl/pkg``                   ``rdma_pkg``: sizes and inter-unit formats
``rtl/prim``                  ASIC primitive wrappers (SRAMs, clock gate, divider,
                              synchronizers, reset synchronizer, FIFOs), generic code that
                              Yosys maps to ECP5 block RAM, LUT RAM and flip-flops
``rtl/mac``                   RGMII RX and TX MACs (prototype only), RoCEv2 parser and
                              packetizer (ASIC), CRC functions
``rtl/engine``                responder engine (ASIC)
``rtl/host``                  host crossbar (ASIC), host-memory bridge and SDRAM controller
                              (prototype only)
``rtl/hostport``              USB FIFO interface (prototype only), host port command engine,
                              register bus and MDIO master (ASIC)
``rtl/trace``                 trace capture (ASIC)
``rtl/top``                   ``rdma_core`` (everything on core_clk) and ``rdma_top`` (the
                              FPGA top level with pins, PLL and I/O cells)
``fpga``                      constraints, ECP5 I/O and PLL wrappers, flow scripts
``sim/ecp5``                  behavioural models of the ECP5 cells that ``rdma_top`` uses
``model``                     Murphi protocol models
``refmodel``                  Python reference model (requester and host)
``tests``                     testbench, unit tests, ``tests/cases`` and ``tests/fixtures``
============================  ==============================================================

Every folder under ``rtl`` and ``fpga`` that holds RTL has a ``files.f`` that lists its files,
one path per line relative to the repository root, in compile order. The top ``Makefile``
includes one fragment per area from ``mk/``. Tool output goes under ``build/<area>/``.

Conventions
-----------

* Clock and reset of a domain are ``clk`` and ``rst`` inside a unit. ``rst`` is active high,
  asserted asynchronously and released synchronously by ``prim_reset_sync``. Control flip-flops
  use ``always_ff @(posedge clk or posedge rst)``, data paths and memories are not reset.
* Streams use ``valid``/``ready``. A transfer happens in a cycle with both high. ``valid`` never
  depends combinationally on ``ready``, and a payload does not change while ``valid`` is high and
  ``ready`` is low.
* No port accepts or presents a transfer while the logic behind it, in either clock domain, is in
  reset.
* Clock gates and dividers are ``prim_clock_gate`` and ``prim_clock_div``. On the FPGA they
  produce an enable on the parent clock, never a new clock.
* Signal names use whole words. Byte lanes of host data are little endian, byte 0 of a frame word
  is ``data[31:24]``.

Clocks
------

==========  =========  ============================================================
Clock       Frequency  Units
==========  =========  ============================================================
core_clk    50 MHz     ``rdma_core``: parsers, engines, packetizers, crossbar, trace,
                       host port command engine, register bus, MDIO master
clk125      125 MHz    TX MACs, bridges, SDRAM controllers, RGMII TX and SDRAM I/O
clk125_90   125 MHz    RGMII TXC forwarding only
rxc[n]      125 MHz    RX MAC of port n, RX FIFO write side
usb_clk     60 MHz     USB FIFO interface, host-port FIFO sides
==========  =========  ============================================================

Primitive wrappers
------------------

==================================  ==================================================================
Module                              Ports and behaviour
==================================  ==================================================================
``prim_sync #(WIDTH, STAGES=2)``    ``clk, rst, d, q``. Level synchronizer, each bit alone.
``prim_pulse_sync``                 ``src_clk, src_rst, src_pulse, dst_clk, dst_rst, dst_pulse``.
                                    Toggle, one destination pulse per source pulse, source pulses
                                    at least three destination cycles apart. Both resets are
                                    asserted together at power-on. A reset of both sides clears
                                    the toggle and its destination copies together. A reset of
                                    one side alone leaves them as they are, so a pulse in flight
                                    can be lost but none is added. Every pulse sent after the
                                    resets end arrives.
``prim_reset_sync``                 ``clk, rst_in, rst_out``. Asynchronous assert, release after two
                                    ``clk`` edges.
``prim_clock_gate``                 ``clk, enable, test_enable, clk_enable``. FPGA: ``clk_enable``
                                    is ``enable`` OR ``test_enable``, which the gated flops use as
                                    CE.
``prim_clock_div #(DIVIDE)``        ``clk, rst, tick``. One-cycle ``tick`` every ``DIVIDE`` cycles.
``prim_ram_sdp``                    ``#(WIDTH, DEPTH, BYTE_WIDTH, READ_LATENCY, NO_COLLISION,
                                    BLOCK, DISTRIBUTED)``: simple dual port, one clock: ``clk,
                                    write_enable, write_byte_enable, write_address,
                                    write_data, read_enable, read_clear, read_address,
                                    read_data``. ``READ_LATENCY`` 1 or 2 (output
                                    register). Write and read of one address in one cycle return
                                    the old data, unless ``NO_COLLISION`` is set for a user that
                                    never does it (simulation reports it). With it, ``BLOCK`` asks
                                    for a block RAM where the tools would choose LUT RAM, and
                                    ``DISTRIBUTED`` for LUT RAM where they would choose a block
                                    RAM.
                                    ``read_clear`` zeroes the read word in place of a read and
                                    maps onto the block RAM's output reset.
``prim_ram_dc #(WIDTH, DEPTH)``     Dual clock, one write and one read port, for FIFOs.
``prim_rom``                        ``#(WIDTH, DEPTH, CONTENT)``: ``clk, address, read_data``.
                                    Registered read of words loaded from the ``$readmemh`` file
                                    ``CONTENT``. Without a file every word reads zero. With one,
                                    every word must be addressable, and synthesis maps it to block
                                    RAM (one DP16KD for 512 x 32).
``prim_fifo_sync #(WIDTH,DEPTH)``   ``clk, rst, in_valid, in_ready, in_data, out_valid, out_ready,
                                    out_data, level``.
``prim_fifo_async``                 ``#(WIDTH, DEPTH, LUTRAM)``: ``wr_clk, wr_rst, in_valid,
                                    in_ready, in_data, wr_free, rd_clk, rd_rst, out_valid,
                                    out_ready, out_data, rd_level``. Gray-code pointers. A reset
                                    of either side empties the FIFO: the other side learns it
                                    through a synchronizer, holds its handshake low, and clears its
                                    own pointers synchronously on its own clock. Neither side
                                    transfers again until the flush handshake between the two
                                    sides has completed. ``wr_free`` is the number of free entries
                                    seen by the write side.
==================================  ==================================================================

Data paths
----------

Receive: ``rgmii_rx`` (a 16-tap DELAYG and an IDDRX1F per pin, on rxc[n]) gives one byte per rxc
cycle with ``rx_dv`` and ``rx_er``, and the in-band status between frames. ``mac_rx`` (rxc[n])
removes preamble and SFD, checks the FCS, packs ``frame_word_t`` words and writes them into the RX
FIFO (``frame_fifo_async`` around ``prim_fifo_async``, 512 x 36, one block RAM). It starts a frame
only when the FIFO has room for 1,536 bytes and drops it otherwise, truncates frames over 1,536
bytes with ``error`` set, and sets ``error`` on a bad FCS or ``rx_er``. The FCS is passed on as the
frame's last four bytes. When the FIFO refuses a word in mid-frame, the rest of the frame is dropped
and its last word is written with ``error`` set as soon as there is room. After its own reset
``mac_rx`` writes one word with ``last`` and ``error`` set, so that the parser ends any frame in
progress as an error. ``roce_parser`` (core) reads the FIFO and drops a lone marker word without
counting it.

Transmit: ``roce_packetizer`` (core) writes ``frame_word_t`` words, without FCS, into the TX FIFO
(``frame_fifo_async``, 512 x 36, one block RAM, core to clk125). ``mac_tx`` (clk125) starts a frame
when the FIFO holds 64 words or a last word, sends preamble, SFD, data, FCS and at least 12 bytes of
gap, and on an underrun ends the frame with an inverted FCS. After its own reset it discards words
up to and including the next ``last``. ``rgmii_tx`` drives ODDRX1F cells, TXC from clk125_90.

``roce_parser`` (core, one per port):

* ``in_*``: ``frame_word_t`` stream from the RX FIFO.
* ``event_valid, event_ready, event`` (``rx_event_t``) to the engine: validated RDMA READ
  requests and Acknowledge packets for one of the port's 16 QPs. Its ``ce`` bit is set when the
  packet's IPv4 ECN field is CE (11), whatever the DSCP bits.
* ``port_mac[47:0], port_ip[31:0], qpn_base[23:0]`` outputs from its registers, used by the
  packetizer.
* register slave (parser window).

Checks, in order, with the counter of a frame that fails them:

#. FCS flag, frames under 64 bytes and overlong frames (RX_FCS_ERRORS),
#. destination MAC equal to ``port_mac`` and EtherType 0x0800 (RX_NOT_MINE),
#. IPv4 version 4 and IHL 5, header checksum and lengths (RX_BAD_HEADER),
#. protocol 17, destination IP equal to ``port_ip`` and UDP destination port 4791
   (RX_NOT_MINE),
#. BTH opcode 0x0C (READ request), 0x11 (Acknowledge) or 0x81 (CNP) (RX_BAD_OPCODE),
#. destination QPN equal to ``qpn_base`` with bits [3:0] replaced by the QP index (RX_BAD_QPN),
#. no IPv4 fragment (RX_BAD_HEADER),
#. iCRC (RX_ICRC_ERRORS),
#. the exact total length of the opcode (60 for a READ request or a CNP, 48 for an
   Acknowledge) and PadCnt 0 (RX_BAD_HEADER).

Bytes after the IPv4 total length are ignored. The first failing check decides, and the frame is
dropped. A READ request or Acknowledge that passes is counted in RX_READS or RX_ACKS and handed
to the engine. A CNP that passes is counted in RX_CNPS and dropped, with no event.

``roce_packetizer`` (core, one per port):

* ``desc_valid, desc_ready, desc`` (``tx_desc_t``) from the engine.
* ``rob_read_enable, rob_read_slot[2:0], rob_read_address[11:2]`` to the engine and
  ``rob_read_data[31:0]`` back exactly two cycles after ``rob_read_enable``. Lane i of
  ``rob_read_data`` is the byte at host address ``{address, i[1:0]}``.
* ``done_valid, done_slot[2:0]``: one pulse when the last payload word of a slot has been read, so
  the engine can free the slot. A descriptor without payload gives no pulse.
* A descriptor has one of three kinds. With ``has_payload`` set it is a READ response. With it
  clear, opcode 0x11 (``OP_ACKNOWLEDGE``) makes it a NAK, opcode 0x81 (``OP_CNP``) a CNP, and
  opcode 0x10 the response to a zero-length READ. A CNP descriptor carries only the QP, and every
  other field is zero.
* ``out_*``: ``frame_word_t`` stream into the TX FIFO.
* ``port_mac, port_ip`` inputs, and a register slave (packetizer window) for the per-QP peer
  fields.

It builds Ethernet, IPv4 (with header checksum, identification counting up), UDP (source port from
the QP's register, checksum 0), BTH, AETH on first, last, only and Acknowledge packets, the
payload realigned from ``start``, pad to four bytes, and the iCRC. A CNP takes the Acknowledge
path with 16 zero bytes in place of the AETH, ECN 10 in its IPv4 header, BECN set in its BTH, and
PSN 0 whatever the descriptor holds.

Engine
------

``resp_engine #(ENGINE)`` (core):

================================  ====================================================
Port                              Use
================================  ====================================================
``tick_us``                       1 us enable from ``prim_clock_div`` (DIVIDE 50)
``link_up``                       port usable: RX clock present and in-band link up,
                                  synchronized to core_clk
``event_*``                       from ``roce_parser``
``desc_*``, ``done_*``            to and from ``roce_packetizer``
``rob_read_*``                    reorder-buffer read port for the packetizer
``request_valid/ready/request``   ``host_req_t`` to the crossbar, tag[8] = 0,
                                  tag[7:6] = ENGINE
``host_gen[1:0]``                 current generation bit of channel A and B, from the
                                  crossbar, copied into each request by address bit 9
``completion_a_*``,               ``host_cpl_t`` from channel A and channel B, one
``completion_b_*``                intake each, both may carry beats in the same cycle,
                                  ready whenever the engine is out of reset
``trace_valid/ready, trace``      ``trace_event_t`` from the engine's queue of eight,
                                  at most one a cycle, held while the trace unit is not
                                  ready
``trace_lost[3:0]``               events lost in this cycle by the engine's trace
                                  queue, 0 to 8 from its eight sources, for
                                  TRACE_STATUS
register slave                    engine window
================================  ====================================================

The reorder buffer is sixteen 512 x 36 blocks used as eight pairs of 512 x 72. Pair 2k holds the
channel A halves of slots 2k and 2k+1, pair 2k+1 their channel B halves. The row of a beat at host
address ``x`` in slot ``s`` is ``{s[0], x[11:10], x[8:3]}``, and of the two blocks in a pair,
block ``x[2]`` holds the lower four bytes. Writes use byte enables. In a read cycle the addressed
block is read and the other fifteen clear their output (``read_clear``), so the sixteen outputs
meet in an OR tree. The engine takes 31 block RAMs: 16 for the reorder buffer, 9 for the QP
context, 3 for the request records, one for each of the two tag tables and one for the QP
words.

Host side
---------

``host_xbar`` (core): four engine request ports and the host port's request port (load writes and
memory reads) to two channels by address bit 9, round robin. Completions from the two completion
FIFOs (108 bits wide) go to the engine named by tag[7:6], on that channel's intake, or into the
host port's 512-byte read buffer when tag[8] is set, which the host port reads a byte at a time. It keeps a mask of outstanding read tags per channel,
the host port's tag 0x100 included, and a generation bit per channel that survives a core reset
(reset by power-on only) and toggles at every core reset and every reset of that channel's bridge.
It drops completions whose generation bit differs. On a synchronized bridge-reset indication it
sends one ``CPL_FAILED`` completion with ``last`` set for every outstanding tag of that channel,
then toggles the generation bit.

``hm_bridge`` (clk125, two): request FIFO from the crossbar (``prim_fifo_async`` with LUT RAM,
depth 16), an 8 KB buffer of 16 entries of 512 bytes, SDRAM reads and writes through
``sdram_ctrl``, completions split at 64, 128 or 256 bytes, released after a programmable latency
in clk125 cycles, next tag in arrival order or by a 16-bit LFSR with a programmable seed. Requests
are read from the SDRAM in arrival order. Its configuration comes from global registers through a
toggle handshake. The bridge address space is the channel's 64 MB: SDRAM byte address is
``{addr[26:10], addr[8:0]}``.

``sdram_ctrl`` (clk125, two): one 512 Mb x32 SDR SDRAM (4 banks, 8,192 rows, 512 columns), CL3 at
125 MHz, open-row policy per bank or close-page (the writer chooses and states it). A refresh
falls due every 960 clk125 cycles on a free-running count and waits at most for the access in
progress, so 8,192 refreshes take under 64 ms. Command port ``cmd_valid, cmd_ready, cmd_write,
cmd_address[23:0] (32-bit word), cmd_words[7:0]``, write data ``wdata_valid, wdata_ready,
wdata[31:0], wmask[3:0]``, read data ``rdata_valid, rdata[31:0]`` in command order. DQ is captured in
the PIO input register on clk125.

Host port and register bus
--------------------------

``usb_fifo_if`` (usb_clk): FT232H-class synchronous FIFO mode, 60 MHz CLKOUT. It moves bytes
between the chip and two byte FIFOs (block RAM, usb_clk to core and core to usb_clk).

``host_port`` (core): the command engine. It parses the byte protocol of the interface description,
masters the register bus, issues memory-load writes and memory reads to the crossbar, reads a
memory read's bytes back from the crossbar's buffer once its last beat has arrived and returns
replies. It executes no command after a core
or usb_clk reset until a sync command. ``reg_bus`` decodes addresses into the unit windows below.
One transaction is on the bus at a time. A unit's register slave has ``reg_valid`` (one cycle),
``reg_write, reg_address[15:0], reg_write_data[31:0]`` and answers with a one-cycle ``reg_ready``
together with ``reg_read_data`` and ``reg_error``, in the same or a later cycle. An unmapped address
gets ``reg_error``. A unit that answers only after the bus timeout of the interface description is
sent nothing more until that late answer has arrived, so every ``reg_ready`` belongs to exactly one
``reg_valid``.

==========================  ===========================================
Window (byte address)        Unit
==========================  ===========================================
0x0000_0000 - 0x0000_0FFF   global: identity, clock status, build identity,
                            cycle counter, bridge configuration, crossbar
                            status, MDIO master
0x0001_0000 + 0x1000 n      port n parser (0x000 - 0x7FF) and packetizer
                            (0x800 - 0xFFF)
0x0010_0000 + 0x1_0000 n    engine n
0x0020_0000 - 0x0020_0FFF   trace capture
==========================  ===========================================

The build identity registers of ``global_regs`` come from a 512 x 32 ``prim_rom`` addressed by the
word address (bus address bits [10:2]) exclusive-ored with 0x10, so ROM word n answers at
0x040 + 4n. A read of
them is answered a cycle later than the other global registers, from the same read multiplexer,
because the bus holds the address until the answer. The ROM has no content file in the ASIC build
and in simulation, so its registers read zero there. CLOCK_STATUS takes the PLL lock through a
``prim_sync`` in ``global_regs`` and the receive clock presence from the clock monitor, which is
already on core_clk.

The FPGA flow synthesizes the ROM with a placeholder of random words from a fixed seed
(``ecpbram -g -s 1``, generated in the build folder), and ``make synth`` checks that the netlist
holds it in exactly one DP16KD. After routing, ``fpga/build_identity.py``
writes the identity of the checkout's HEAD commit (the SHA-1, whether ``git status`` shows any
change, and the commit time), ``ecpbram`` replaces the placeholder with it in the committed seed's
routed configuration, and ``fpga/identity_check.py`` reads the patched block back before
``ecppack``. Only this step reads git, so netlist and placement are the same for every commit. A
tree without git history or without a commit fails the step with a message, rather than giving
an image without identity. ecpbram itself reports no error when the placeholder matches no block,
which is why the patched configuration is read back.

``mdio_master`` (core): the PHY management master, instantiated in ``global_regs``, which holds
MDIO_COMMAND and refuses a new command while a frame runs. It sends one clause 22 frame at a time
on the port that the command names. MDC comes from a ``prim_clock_div`` enable (DIVIDE 12, one
half period), ``mdc``, ``mdio_out`` and ``mdio_oe_n`` leave from flip-flops, and ``mdio_in``
enters core_clk through a ``prim_sync``. ``rdma_top`` joins the three MDIO signals of each port in
a BB cell at the ``mdio`` pin. These flip-flops stay in the fabric, so the MDC and MDIO pins have
no I/O register on core_clk beside the RGMII transmit registers of their PIC pairs.

Trace
-----

``trace_capture`` (core) takes ``trace_valid, trace_ready, trace`` and ``trace_lost`` from each
engine, queues up to four events per engine, and stores 4,096 entries of 72 bits in 16 block
RAMs: ``{cycle[47:0], engine[1:0], code[3:0], qp[3:0],
info[13:0]}``, where ``cycle`` counts core_clk cycles from core reset release and ``info`` is the
low 14 bits of the PSN for PSN events.
