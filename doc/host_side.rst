Host side
=========

On silicon the engines read host memory over PCIe. On the prototype, two host-memory bridges
serve the same request and completion interface from two 32-bit SDR SDRAMs at 125 MHz, and they
split, delay and reorder completions as a root complex would. The crossbar between the engines
and the bridges is ASIC logic and runs on the core clock. The bridges and SDRAM controllers run on
clk125 and exist only on the prototype.

Request and completion interface
--------------------------------

This is the silicon interface, kept exactly. The formats are ``host_req_t`` and ``host_cpl_t``
of ``rdma_pkg``.

============  ======  ============================================================================
Request       Bits    Meaning
============  ======  ============================================================================
tag           9       {0, engine[1:0], index[5:0]} for an engine, unique among the engine's
                      outstanding reads, and 0x100 for the host port's memory read
gen           1       generation bit of the target channel, copied from ``host_gen``
write         1       0 read, 1 write (memory loads from the host port only)
addr          32      host byte address
len           10      1 to 512 bytes, never crossing a 512-byte boundary
wdata, wbe    72      write data and byte enables, one beat, lane i is ``addr[2:0] = i``
============  ======  ============================================================================

============  ======  ============================================================================
Completion    Bits    Meaning
============  ======  ============================================================================
tag, gen      10      as in the request
offset        6       beat index counted from beat ``addr >> 3`` of the request
last          1       set on the final beat of the request
status        2       CPL_OK, CPL_FAILED (made by the crossbar), CPL_ERROR (bridge)
be, data      72      byte enables and one 64-bit beat, lane i holds the byte at ``{beat, i}``
============  ======  ============================================================================

Completions of one tag arrive in address order. Across tags the order is free. Only reads get
completions. A write is posted: it is done, as far as the requester is concerned, once the
bridge's request FIFO has accepted it.

A read that the bridge cannot serve, because ``addr[31:27]`` is not zero, gets one beat with
status CPL_ERROR, ``last`` set and no byte enables.

Crossbar
--------

``host_xbar`` has five request inputs (four engines and the host port, whose one source carries both
its load beats and its memory reads) and two channel outputs. Address bit 9 picks the channel, and
each channel grants its requesters round robin, one request per cycle. A requester therefore waits
at most four grants of other requesters on its channel. The order of two requests that reach one
channel in the same cycle is whatever the round robin gives, and no unit relies on it. Each
requester ends in a two-entry skid buffer, so its ready is a register and never depends on another
requester. The ready is low in the first cycle after a core reset and rises in the second.

Completions come from the two completion FIFO heads. The crossbar sends each beat whose
``tag[8]`` is 0 to the engine named by ``tag[7:6]``, on that channel's intake, and each beat whose
``tag[8]`` is 1 into the host port's read buffer, one beat per channel per cycle. An engine
accepts a beat on each intake, and the buffer a beat in every cycle outside reset, so no receiver
holds up the others.

The host port's memory read uses tag 0x100, which no engine owns. The engines keep their 64 tags
each as ``{0, engine, index}``, so ``tag[8]`` alone tells the crossbar where a completion goes.
The host port has one memory read outstanding at a time, on one channel because it never crosses
a 512-byte boundary, and its beats therefore never come from both channels in one cycle. The
crossbar writes each beat at its offset into a 512-byte buffer (LUT RAM) and passes the host port
only the beat's ``last`` flag and whether it failed. Once the last beat has arrived, the host port
reads the bytes back one a cycle, each in the cycle after its address, and sends the reply
(Interface description, Host port byte protocol). The buffer sits in the crossbar because its
writes share the completion registers that feed the engines. With the 64-bit beats wired to the
host port instead, the placer pulled those registers toward the USB pins and spread engine 3
(run record Release 1.3, release run one).

Generation bits and failed completions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Tags outlive a reset of one side of the interface, so the crossbar keeps, per channel, a mask of
the outstanding read tags (4 engines x 64, and tag 0x100 of the host port) and a generation bit.

* The generation bits are cleared only by power-on reset. Each toggles at every core reset
  release and at every reset of its channel's bridge.
* A completion whose generation bit differs from the channel's current bit is dropped and counted
  in XBAR_GEN_DROPPED.
* When a bridge reset is reported (a pulse synchronized from clk125), the crossbar sends one
  CPL_FAILED completion with ``last`` set for every outstanding tag of that channel, one per
  cycle, and then toggles the generation bit. Each counts in XBAR_FAILED. Tag 0x100 is swept
  like an engine tag, and the host port answers its memory read with status 0x04.

A core reset clears the masks, and the bridges discard their requests and completions before the
core leaves reset (see Clocks and resets). The toggled generation bit then rejects anything from
before the reset that still arrives.

For example, engine 0 has slot 3 waiting for tags 8 to 15, four on each channel, when clk125 is
reset. The bridges lose all eight reads. The crossbar fails the four tags of each channel, the
engine sees CPL_FAILED on a live slot and replays the QP from its next-to-transmit PSN, and slot
3 goes stale, drains and returns to the pool.

Why the generation bit cannot alias
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The generation is a single bit per channel, so a completion would be taken as current if its
read sat in a bridge while that channel's bit toggled twice. The two figures below show that the
bit alone could never prevent this.

=======================================  ==========  =============================================
Figure                                   Value       Derivation
=======================================  ==========  =============================================
shortest time between two core resets    1.36 us     The reset request is a core_clk register, and
                                                     a press of any length holds it for 64 cycles.
                                                     The core reset ends three cycles after the
                                                     request, and the next press can follow at
                                                     once: 68 core cycles from start to start.
longest wait of a read in a bridge       577 us      65,535 clk125 cycles of release latency
                                                     (524.3 us from the request FIFO), then up to
                                                     32 reads of 64 beats ahead of it and 512 beats
                                                     in the completion FIFO, which the crossbar
                                                     takes at one beat per core cycle (51.2 us),
                                                     and its own 64 beats (1.3 us)
=======================================  ==========  =============================================

More than 7,000 core resets therefore fit into one wait. The bit is safe only because no read or
completion is ever held in a bridge or its FIFOs across a toggle, for these reasons.

* At a core reset, the request FIFO and the completion FIFO are flushed from their core side.
  The bridge sees the reset through a synchronizer two or three clk125 cycles after it is
  asserted. It then drops its request head and stops its stream at once, and a cycle later marks
  every allocated entry as discarded. A discarded entry is never streamed and is freed once its
  SDRAM data has come in. The completion FIFO refuses the few beats still in the pipeline
  (at most five) while it flushes. The bridge drops them rather than holding them, because a
  held beat would reach the core after the reset, and counts each one in COMPLETION_REFUSED
  (Interface description, Registers). The FIFO only runs again after its flush handshake,
  which ends well after the core has left reset. Outside a flush it never refuses a beat,
  which the testbench checks in every top-level test.
* At a clk125 reset, the bridge and both FIFOs are reset, its SDRAM controller halts, and the bit
  toggles only after the sweep.
* The reset control never resets the core alone. The button and the PLL lock reset every domain
  together, and there is no software reset.

While the crossbar is in reset, it receives no completion at all, because the core side of the
completion FIFO is held in reset and stays empty until the flush handshake has finished. Since
nothing older arrives after the reset, an old last beat can never clear a tag that a new read
has reused, and XBAR_OUTSTANDING cannot underflow. The bridges do no tag accounting of their own.
A discarded entry keeps its buffer space until its SDRAM data arrives. With at most four reads
in flight at the SDRAM, this takes a few microseconds at most. XBAR_GEN_DROPPED therefore stays
at zero on the prototype, and the generation bit only guards against a failure of the discard.

The 577 us figure holds in arrival order. In LFSR order, later reads can overtake a read, so the
figure is typical rather than a bound. The rule does not depend on either figure.

On silicon, nothing on the PCIe side discards a completion at a core reset. There, the generation
bit covers a completion that outlives one core reset, but not one that outlives two.

The testbench checks the rule with a 32-bit generation count. The count follows every read
through shadow copies of the bridge's FIFOs, entries and stream, and a run fails if the crossbar
takes a completion as current while it carries an older count. test_reset_generation drives core
resets 180 ns apart. This is the shortest spacing at which each FIFO flush still sees eight
usb_clk cycles of the reset. The test runs bursts of one to four resets with every bridge entry
holding a read at the longest latency, and a burst of two while completions stream.

Host-memory bridge
------------------

Each ``hm_bridge`` takes requests from its request FIFO (LUT RAM, 16 deep, core to clk125). A
request is taken only when one of the 16 buffer entries of 512 bytes is free. We call that moment
its arrival. Reads and writes go to the SDRAM in arrival order, so a read returns every write
that arrived before it and no write that arrived after it, even though its completions leave
later.

The read data waits in the buffer entry and is released as completions:

* A read is split into completions at multiples of the split size in the host address (64, 128
  or 256 bytes, BRIDGE_x_SPLIT), so the first and last completion may be shorter.
* A completion is eligible once BRIDGE_x_LATENCY clk125 cycles have passed since its read
  entered the request FIFO and its data is in the buffer.
* In arrival order mode the next completion is the oldest eligible read's next one. In LFSR mode
  the bridge picks among the reads with an eligible completion by a 16-bit Fibonacci LFSR with
  polynomial x^16 + x^14 + x^13 + x^11 + 1, loaded from BRIDGE_x_SEED, stepped once per pick.
  Either way a read's completions leave in address order.
* The entry is freed when the last beat of the read has been written into the completion FIFO.

The completion FIFO is 108 bits wide and 512 deep (three block RAMs, clk125 to core).
Settings written to the global registers reach the bridges on a BRIDGE_APPLY write through a
toggle handshake. They take effect when the handshake arrives, for the reads already waiting
in the bridge as well as later ones. After a clk125 reset, the global registers repeat the
handshake, so the bridges run on with the settings last applied. A core reset returns the global
registers to their reset values, which then reach the bridges in the same way.

The request FIFO and the buffer set the latency bound derived in Specification, Latency bounds.
Above it the bridge stops taking requests and the rate falls, but nothing is lost.

SDRAM controller
----------------

``sdram_ctrl`` drives one 512 Mb x32 SDR SDRAM (4 banks, 8,192 rows, 512 columns) at 125 MHz with
CAS latency 3. The channel's 64 MB byte address is ``{addr[26:10], addr[8:0]}``. How the word
address maps to bank, row and column, and the page policy, are the controller's choice and are
stated in its source. Read data is captured in the input registers of the PIO cells on clk125.

The controller's own reset comes only from the PLL lock, at power-up and when lock is lost, and
ends eight core cycles after lock returns. After FPGA configuration the controller waits 200 us
from the end of its own reset and then runs the initialization sequence of the part. After a loss of lock it skips the wait: it issues PRECHARGE ALL eight cycles after
its reset ends, which closes a row that the lock loss cut off in mid-access, and then runs the
refreshes and the mode load of the initialization. CKE is low while that reset is held, and an
open row stays open, so a loss of lock must end well inside tRAS max (100 us, an assumed figure).

A clk125 reset, which every press of the reset button gives, resets the bridge and halts its
controller. The controller sees the bridge's reset through a synchronizer. It then ends the access
in progress, so a write waiting for its data writes no further word and read data still due is
dropped, closes the row with a PRECHARGE after tRAS min and tWR, drops the command waiting behind
it and accepts none until the reset has ended. CKE stays high and refresh goes on, so a press of
any length keeps the part's rules and host memory.

A refresh falls due every 960 clk125 cycles on a free-running count and waits at most for the
access in progress, so 8,192 refreshes take under 64 ms. The controller's data rate must reach
2.8 Gb/s (350 MB/s, 70% of 4.0 Gb/s) with refresh, for 512-byte and for 455-byte reads. The unit
test measures both.

The initialization sequence does not write the array, so the SDRAM also keeps its contents
through a short loss of lock. The testbench SDRAM model keeps its contents through a controller
reset.
