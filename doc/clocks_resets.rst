Clocks and resets
=================

Every ASIC register is on core_clk, so the trace cycle counts match ASIC simulation cycle for
cycle. The prototype-only units run on the clocks of their pins, and every crossing between two
clocks goes through a FIFO or a synchronizer, even between core_clk and clk125, which come from
one PLL. nextpnr does not time the phase relation of PLL outputs, so we never rely on it.

Clocks
------

==========  ===============================  =========================  =============================
Clock       Source                           Frequency                  Drives
==========  ===============================  =========================  =============================
core_clk    PLL CLKOS, 25 MHz oscillator     50 MHz                     every ASIC register
clk125      PLL CLKOP, VCO 500 MHz           125 MHz                    TX MACs, bridges, SDRAM
                                                                        controllers, RGMII TX and
                                                                        SDRAM I/O registers
clk125_90   PLL CLKOS2, +90 degrees          125 MHz                    RGMII TXC forwarding only
rxc[n]      PHY n                            125 MHz +-100 ppm, can     RGMII RX I/O registers, RX
                                             stop                       MAC, RX FIFO write side,
                                                                        clock monitor divider
usb_clk     USB FIFO chip CLKOUT             60 MHz                     USB FIFO interface,
                                                                        host-port FIFO sides
==========  ===============================  =========================  =============================

The SDRAM clock pins are driven by an output DDR cell on clk125 with D0 low and D1 high, so the
SDRAM clock is clk125 inverted, half a period behind the other SDRAM pins with the same output
delay. The oscillator feeds only the PLL and clocks no register. Both choices keep the design at
eight clocks on global networks (core_clk, clk125, clk125_90, the four receive clocks and usb_clk),
because nextpnr-ecp5 reaches the fabric from eight of the device's sixteen global networks and
routes a promoted clock that finds none of them through the general fabric. The timing judge
fails a run in which that happens.

Divided and gated clocks
~~~~~~~~~~~~~~~~~~~~~~~~

Clock gates and dividers are ``prim_clock_gate`` and ``prim_clock_div``. On the FPGA they give an
enable on core_clk, never a new clock. Three dividers are used: the retransmit timer tick (1 us,
DIVIDE 50), the MDIO master's half period (DIVIDE 12, so MDC at 2.083 MHz has one period in 24
core cycles) and the LED blink (DIVIDE 25,000,000). The MDIO master takes its command from the
register side in any core cycle and only steps its frame on the enable, so its register port
needs no enable phase. MDC leaves it as a data output from a flip-flop, not as a clock.

A port between a unit on a divided clock and a unit on the full clock carries the parent clock and
the enable phase. The divided unit samples its inputs only in enable cycles and changes its
outputs only in the cycle after one. A full-rate unit that sends it a request holds the request
until it is taken in an enable cycle. On silicon the same ports meet a real divided clock, and the
phase tells the receiving side which edge is valid.

Clock crossings
---------------

Every crossing between two clocks goes through a synchronizer of the primitive wrappers, or
samples a register that is held still while it is read. The clock-crossing FIFOs carry the data:

==================  ===============  ===============================  =========
FIFO                From, to         Storage                          Instances
==================  ===============  ===============================  =========
RX frames           rxc[n], core     frame_fifo_async, 512 x 36       4
TX frames           core, clk125     frame_fifo_async, 512 x 36       4
host requests       core, clk125     prim_fifo_async, LUT RAM 16      2
host completions    clk125, core     prim_fifo_async, 512 x 108       2
host-port bytes     usb_clk, core    prim_fifo_async 2048 x 8, one    2
                                     each way
==================  ===============  ===============================  =========

The table below lists every crossing of rdma_top, counted in synchronizer instances of the RTL.
Each of the fourteen FIFOs brings four of them: its two Gray pointers, its flush state and its
flush request. The post-route crossing check holds exactly this list.

=======================================  ================  ===========================  =======  =====
Crossing                                 From, to          Synchronizer                 Kind     Count
=======================================  ================  ===========================  =======  =====
FIFO write and read pointers             either side       prim_sync, Gray code         pointer  28
FIFO flush state {hold, acknowledge}     read, write side  prim_sync                    pointer  14
FIFO flush request                       write, read side  prim_sync                    level    14
host request words in LUT RAM            core, clk125      read register behind the     storage  2
                                                           write pointer
frame FIFO peer reset                    either side       prim_sync                    reset    16
in-band link status                      rxc[n], core      prim_sync                    level    4
receive clock toggle (rxc[n] / 8)        rxc[n], core      prim_sync, four bits         level    1
link status and frame toggle of mac_tx   core, clk125      prim_sync                    level    4
bridge core cycle count                  core, clk125      prim_sync, Gray code         pointer  2
core reset and settings toggle           core, clk125      prim_sync in the bridge,     level    2
                                                           from flops of the bridge
bridge refused beat count                clk125, core      prim_sync, Gray code         pointer  2
bridge settings                          core, clk125      held, loaded after the       held     2
                                                           settings toggle
usb_clk reset level                      usb_clk, core     prim_sync                    reset    1
MDIO input                               pin, core         prim_sync, four bits         pin      1
reset button                             pin, core         prim_sync                    pin      1
PLL lock                                 PLL, core         prim_reset_sync              reset    1
PLL lock status (CLOCK_STATUS)           PLL, core         prim_sync                    level    1
domain reset requests                    core, others      prim_reset_sync of each      reset    17
                                                           port's and channel's clk125
                                                           units and SDRAM controller,
                                                           usb_clk, rxc[n] and the
                                                           clock monitors
bridge reset indication                  clk125, core      prim_reset_sync              reset    2
SDRAM cold-start flag                    core, clk125      none, see below              reset    2
=======================================  ================  ===========================  =======  =====

The PLL lock enters the core twice. The reset control takes it through its reset synchronizer,
and ``rdma_core`` takes it as a status bit through a ``prim_sync`` of its own, which
CLOCK_STATUS[0] reads. The status bit has no clock at its source, so it is bounded as a pin.

``prim_pulse_sync`` is not used in rdma_top. Its toggle would count as a level crossing, and the
joint reset, which clears the toggle and its destination copies, as a reset crossing on both
sides.

Bounds
~~~~~~

The routed delay of a crossing runs from the clock edge of the launching register to the input
of the capturing one: clock-to-output, routing and any logic on the way, with the cell delays of
the slow corner for speed grade 8 and without the capturing setup. Each kind has its own bound:

=======  ================================================  ==========================================
Kind     Bound on the routed delay                         Reason
=======  ================================================  ==========================================
pointer  one period of the faster clock, and the bits of   Only one bit of a Gray word changes per
         one word within one period of the launching       launching cycle, so the receiver never
         clock of each other                               sees two successive codes in flight.
level    one period of the faster clock                    Keeps the synchronizer's latency at two
                                                           or three cycles, which the flush handshake
                                                           and the toggles assume.
storage  one period of the faster clock                    A word leaves the write port on the same
                                                           edge as its pointer, which then needs two
                                                           read cycles in its synchronizer.
held     one period of the receiving clock                 The settings change a core cycle before
                                                           the bridge's copy of the toggle and are
                                                           loaded two clk125 edges after the toggle
                                                           is first captured.
reset    two periods of the receiving clock                A reset level lasts at least eight cycles
                                                           of the receiving clock, and it is seen
                                                           after at most two of routing and three of
                                                           synchronizer.
pin      one period of the receiving clock                 The input has no clock. MDIO read data
                                                           has 180 ns of margin (Interface
                                                           description, MDIO management master),
                                                           and the lock status is only read by the
                                                           PC.
=======  ================================================  ==========================================

For example, the Gray pointers between rxc[n] and core_clk must arrive within 8 ns, and the core
reset level that the RX FIFO samples on rxc[n] within 16 ns, against the 10.27 ns that the second
full place and route measured on it.

Two structural rules hold for every synchronizer that samples data. Its input must come from
exactly one register or pin, with no logic that merges two sources, because such logic can
glitch. Its first stage must drive only its second stage. A level or pointer crossing, held to one
period, must also start from a register of at most 32 loads, so that its launching register sits
near the synchronizer. A domain reset, with thousands of loads across the die, is copied into a
register of its own before it crosses as a level, as the bridge does with the core reset. Synthesis would merge identical
synchronizers, so ``prim_sync`` and ``prim_reset_sync`` keep their flops, and each instance stands
alone next to its users. Should a register stand for several instances all the same, it counts
for each and is held to the tightest bound among them.

The SDRAM cold-start flag is set by the core power-on reset without a synchronizer on clk125. The
flag changes only in the last cycle of the initialization, and the power-on reset ends either in
the controller's 200 us power-up wait (after configuration) or long after the initialization that
follows a relock, so the flag's next value equals its reset value at whichever clk125 edge the
release lands.

Crossing check
~~~~~~~~~~~~~~

After routing, a post-route script in nextpnr walks every path from a register, a block RAM, a
LUT RAM write port, a pin or the PLL lock into a register of another clock, and sums its delay
from nextpnr's routed arcs. It matches each path to a row of the list by the names and source
files of the synchronizer registers and fails on a path that matches no row, on a bound or skew
exceeded and on a broken structural rule. Paths from pins other than MDIO and the reset button
go to I/O cells or registers of their own interface and belong to the I/O timing budgets. The
timing judge fails a run whose crossing report is missing, unreadable or failed, or whose
instance counts differ from the table above. It also requires nextpnr's worst path of each clock
pair to end at a listed crossing and to meet that crossing's bound.

Reset plan
----------

Resets come from device configuration, the PLL lock, the reset button and the clock monitor:

==============================  ==============================================================
Source                          Reset asserted
==============================  ==============================================================
configuration, PLL lock lost    the power-on reset and every domain reset, through a power-on
                                count of 2,047 core cycles (41 us) that is cleared
                                asynchronously while lock is lost and runs once it returns
reset button                    every domain reset, for at least 64 core cycles from the first
                                cycle in which the synchronized button reads pressed
rxc[n] lost                     the rxc[n] reset, while the clock monitor reports the clock
                                lost
==============================  ==============================================================

The power-on reset alone reaches the PHY resets (``phy_reset_n``), the crossbar's
``power_on_reset``, which alone clears the generation bits, the SDRAM controllers' cold-start
flag, which selects the 200 us power-up wait, and the clock monitors' own dividers. The SDRAM
controllers take a reset of their own from the lock alone, which ends eight core cycles after
lock returns, so a button press leaves them refreshing (Host side, SDRAM controller). The button
and its synchronizer run on core_clk, and 64 core cycles give every domain a reset of at least
eight of its own cycles, however short the press. Each domain then has its own reset (core,
clk125, rxc0 to rxc3, usb_clk), asserted asynchronously and released on the second edge of its
own clock by ``prim_reset_sync``. The clk125 domain has no single reset net: each port's
transmit path and each bridge synchronizes the clk125 request, and each SDRAM controller its lock
request, with a ``prim_reset_sync`` of its own, placed beside its logic, because one reset flop driving all of them
had to reach both edges of the device within a clk125 cycle (ninth run). These units can leave
reset a cycle apart, which the rule below covers. A domain
reset alone comes from a lost clock on the board (rxc[n]), and the testbench can assert each one
alone through the reset generator.

No port accepts or presents a transfer while the logic behind it, in either clock domain, is in
reset. Every FIFO side holds ``in_ready`` or ``out_valid`` low during its own reset, during the
other side's reset, and until the flush handshake has completed. A transfer offered in the first
cycle after a reset ends is therefore held, not lost, and goes through once the handshake is
done.

The host port adds a rule at the command level. After a core or usb_clk reset it executes no
command until it receives a sync (Interface description, Host port byte protocol), so commands
that the PC had queued in the USB chip before the reset are answered with status 0x03 rather than
run on the freshly reset device.

FIFO flush
~~~~~~~~~~

A FIFO between clock domains is never cleared asynchronously on its running side. When one side
is reset, it empties its own pointers. The other side learns of it through a synchronizer, holds
its handshake low and clears its own pointers synchronously on its own clock. Neither side
transfers again until the flush handshake between the two has completed. Everything in the FIFO
at the time is lost, and nothing is duplicated or reordered.

A frame cut by a flush must never reach its reader as a good frame. The RX and TX FIFOs are
therefore frame FIFOs (``frame_fifo_async``), which watch the other side's reset through a
synchronizer of their own:

* After a reset of the read side, a writer in the middle of a frame has the rest of that frame
  dropped up to and including its last word, so the reader, which starts afresh, never sees a
  tail.
* After a reset of the write side, a reader in the middle of a frame receives one word with
  ``last`` and ``error`` set. The parser counts that frame in RX_FCS_ERRORS and drops it, and
  ``mac_tx`` ends it with an inverted FCS.

Either side's reset must last at least eight cycles of the other side's clock, so that its
synchronizer always sees it. The reset generator holds every domain reset far longer than that.

A frame on the wire when the TX FIFO is flushed from the core side underruns, and ``mac_tx`` ends
it with an inverted FCS as usual.

Each domain reset alone
~~~~~~~~~~~~~~~~~~~~~~~

=========  ========================================================================================
Domain     Effect on traffic in flight
=========  ========================================================================================
core       Every core register returns to its reset value, so every QP is disabled and the
           connections must be set up again. The peer's READs time out at the peer. Each bridge
           sees the core reset through a synchronizer and discards every request and completion
           it holds, and the generation bits toggle, so a completion from before the reset that
           still arrives is dropped by the crossbar. The RX FIFOs flush
           (``mac_rx`` drops the frame in progress), a TX frame in progress underruns, the
           host port drops its partial command and reply and waits for 0x7E, the trace unit is
           disarmed with no stored entry, and the cycle counter restarts at zero. The host port
           is then not synchronized and answers every command but a sync with status 0x03. An
           MDIO frame in progress is cut, and the bridges load the reset values of the bridge
           settings.
clk125     The bridges lose their requests and completions, each SDRAM controller ends the
           access in progress, closes its row and accepts no command until the reset ends while
           its refresh goes on, and the bridges take the last applied settings again. The PHYs are
           reset by the power-on reset only, so the links stay up. The
           crossbar fails every outstanding tag, so the affected QPs replay from their
           next-to-transmit PSN. The frame on the wire is cut and the peer drops it. A memory
           load whose writes were in the request FIFO or bridge may have lost them, and
           RESET_EVENTS[7:0] tells the PC to repeat it. A memory read whose host read has
           reached the reset channel is failed by the crossbar's sweep and gets status 0x04.
rxc[n]     RX FIFO n flushes and the parser drops the frame in progress. The in-band link status
           returns to down until the PHY next reports it, so the engine goes through link loss
           and return and replays every QP from its acked PSN plus one. Other ports are not
           affected.
usb_clk    The USB FIFO interface and the usb_clk sides of the two byte FIFOs reset. The
           reset, synchronized to core_clk as a level, makes the host port drop any partial
           command, cancel trace readout and loads, and discard the reply in flight. A register
           bus transaction that has already started completes, and so does a memory read whose
           host read has been issued, its data discarded. The host port then discards every byte
           until the next 0x7E and is not synchronized, as after a core reset.
           RESET_EVENTS[15:8] counts these resets.
=========  ========================================================================================

Clock monitor and link
----------------------

The clock monitor divides each rxc[n] by eight into a toggle (a 64 ns period), and the core
samples the toggle through a synchronizer. It declares rxc[n] lost after 64 core cycles (1.28 us)
without an edge of the synchronized toggle, which is about forty missed edges, and present again
at the next edge. rxc[n]'s reset is held while its clock is lost and released through
``prim_reset_sync`` once the clock runs.

The port's link is usable while its clock is present and the in-band status reports link up, both
seen on core_clk. The engine's link rules are in the engine chapter. The TX MAC discards frames
while the link is down, so the TX FIFO keeps draining and the packetizer never stalls on a dead
port.
