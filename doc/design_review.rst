Design review
=============

The plan was reviewed twice before design work, and the ECN change, the standard requester mode
and the lab bring-up package once more each before their own, each time from the requirements and
the plan alone. Each finding below was shown with a failing case, unless it is listed as not
taken, and the plan was fixed as stated. The tests named are top-level tests unless another
target is named, and lab/tests names the package's own tests. Every test named outside the ECN,
standard mode and lab bring-up package reviews passes in the short run of the testbench. The
tests of the ECN and standard mode reviews were written together with their RTL, and their
results are given in the verification plan rather than claimed here. The tests of the lab
bring-up package review are listed with the package in the verification plan, and this page
claims no result for them.

Architecture review
-------------------

.. list-table::
   :header-rows: 1
   :widths: 42 8 30 20

   * - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - Eight one-packet READs at PSN 0 to 7 are outstanding. Response 0 is sent and its ACK is
       lost, so the peer counts seven outstanding and sends READ 8. The engine, still holding
       eight records, answers with a fatal invalid request NAK.
     - high
     - When a new request finds eight records in use and the oldest is fully sent, its last PSN
       is taken as acknowledged. The NAK stays for an oldest record still being sent.
     - test_ninth_read_implicit_ack
   * - A READ at 0x1003 with 4,096-byte packets. Packet 0 spans nine 512-byte blocks and 513
       beats, but fetch issued eight reads into 512 rows, so the slot never filled and blocked
       the engine. With 32 tags, three such packets covered 100 us of latency, not 234 us.
     - high
     - Up to nine reads per packet, slot rows addressed modulo their size with byte enables,
       64 tags per engine, and the bridge bound restated as 59.5 us for unaligned traffic.
     - test_read_unaligned_nine_reads
   * - Acked 99, responses 100 to 103 sent, ACK 103 in flight when the timer replays from 100.
       ACK 103 is then either dropped (the QP times out into error with all data delivered) or
       moves acked past next, so next - acked wraps to 2^24 - 2 and the QP never fetches again.
     - medium
     - A highest-sent PSN, the unacknowledged range (acked, highest sent], and an ACK at or past
       the next-to-transmit PSN moves next and next-to-transmit to ACK + 1 and makes older slots
       stale.
     - test_ack_crossing_replay
   * - Window 1 on a fresh QP: next - acked = 1 and the test next - acked < window never passes,
       so nothing is sent. A window of w allowed only w - 1 packets.
     - medium
     - Fetch while next - acked <= window.
     - test_window_one
   * - A completion beat needs at least 87 bits, but the completion FIFO was 72 bits wide in two
       RAMs. A header word per completion instead leaves 2.84 Gb/s against 2.8 Gb/s needed.
     - medium
     - Completion FIFOs of 108 bits in three RAMs each, 140 of 208 block RAMs in all.
     - unit-host completion FIFO width, test_bridge_settings, test_four_ports_line_rate
   * - A clk125 reset alone clears the bridges while engine 0's slot 3 waits for tags 8 to 15.
       The slot never fills and every QP of the engine times out into error. A core reset alone
       lets the engine reuse a tag whose old completion is still in a bridge, and the old bytes
       are sent with a valid iCRC.
     - high
     - The crossbar fails a reset channel's outstanding tags so their slots drain and their QPs
       replay. A core reset flushes the bridges through a handshake, and a generation bit on
       requests and completions rejects anything from before a reset.
     - test_reset_clk125_mid_traffic, test_reset_core_mid_traffic
   * - Window 16, READ 1000 of four packets sent and acknowledged (acked 1003), its record
       retired. A late copy of READ 1000 restarts the QP at 1000, next - acked wraps to
       2^24 - 3, and no record is left to fetch from.
     - high
     - A duplicate restarts only when acked < PSN < next-to-transmit. At or behind acked it is
       dropped and counted.
     - test_duplicate_behind_acked
   * - A register read waits on the bus when usb_clk is reset alone. The old reply is sent
       after the reset, so every later reply is one command late, and a half-received command
       can swallow the next command's bytes and write the wrong register.
     - medium
     - The usb_clk reset reaches the core half as a synchronized level that drops partial
       commands, cancels readout and loads, and discards the reply in flight. Replies carry the
       start code and the command's tag.
     - test_reset_usb_mid_traffic
   * - Four ports at line rate, bridges in arrival order. Bit 9 gives each channel half of every
       packet, so both completion FIFO heads hold beats for one slot, which had one write port.
       The crossbar then moved 400 MB/s against 489.7 MB/s needed.
     - high
     - One intake per channel in each engine, and slot halves in different bank pairs, so the
       two intakes never share a write port.
     - test_four_ports_line_rate

Not changed
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 42 8 30 20

   * - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - A standard RC requester never acknowledges READ responses, so a READ longer than the
       window stalls at the window and fails after the retry limit.
     - medium
     - None at first. The window and the timer are part of the rate loop that the requirements
       set, so the peer's ACKs were made part of our protocol. Release 1.2 adds the standard
       requester mode (see its review below), and the limit now holds for a QP in the
       acknowledging mode only.
     - test_standard_requester_stall

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 42 8 30 20

   * - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - Slot 2 holds PSN 5 and the packetizer is reading it when a timeout makes it stale. Its
       reads have all returned, so the drain rule frees it at once, fetch gives it to PSN 5 of
       the new epoch, and new beats overwrite rows still being read. The frame leaves with mixed
       data and a valid iCRC.
     - high
     - A slot is never freed while the packetizer reads it. A frame that goes stale finishes
       with its own data, and the slot is freed once both its last word is read and its last
       read has returned.
     - test_slot_stale_mid_frame
   * - rxc0 stops and its reset clears the RX FIFO pointers asynchronously while the core reads.
       The core's gray-pointer synchronizer sees the pointer jump within a cycle, and the parser
       reads old entries again as a new frame.
     - high
     - A FIFO is never cleared asynchronously on its running side. The other side learns of the
       reset through a synchronizer, blocks its handshake and clears its own pointers on its own
       clock, and neither side transfers until the flush handshake is done.
     - unit-prim one-sided reset runs of the FIFO, unit-frame, test_reset_rxc_mid_traffic,
       test_reset_clk125_mid_traffic
   * - Responses 12 to 19 wait for completions when READ 20 fails its key check. A NAK sent at
       once reaches the peer before response 12, and the QP enters error with 12 to 19 never
       sent.
     - high
     - Each error NAK is queued at its PSN and sent only after every earlier response, keeping
       its place through replays. A fatal NAK puts the QP in error once sent.
     - test_nak_placement_replay
   * - Acked 9, the peer re-issues READ 10 and the engine restarts at 10, then fetches up to 14.
       A second copy of READ 10 arrives before response 10 is sent and passes acked < 10 < next,
       so it restarts again. A peer re-issuing faster than one packet time gets no response.
     - high
     - A next-to-transmit PSN per QP, set back at every replay. A duplicate restarts only below
       it, and one at or past it is ignored because its response is still to come.
     - test_duplicate_second_reissue
   * - usb_clk is reset in the middle of a load's data. The command parser restarts and reads the
       next data byte, say 0x02, as an opcode, so the following data bytes become a register
       write.
     - medium
     - After a usb_clk or core reset the host port discards all input until the start code
       0x7E, which escaping keeps out of load data.
     - test_host_port_resync, test_reset_usb_mid_traffic
   * - Eight one-packet READs at 0 to 7 all sent, ACK 0 lost, and the timer replays from 0. READ
       8 arrives, and the oldest record counts as still being sent because transmission has gone
       back to it, so a correct peer gets a fatal invalid request NAK.
     - high
     - Fully sent means the oldest record's last PSN is at or behind the highest PSN ever sent,
       which a replay does not lower. The implicit acknowledgment then acts exactly like an ACK.
     - test_ninth_read_during_replay

Found during design work
------------------------

These faults were found after the reviews, by the protocol models, the testbench and the
four-state run, and changed the design as stated.

.. list-table::
   :header-rows: 1
   :widths: 42 8 30 20

   * - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - A slot goes stale and waits for its completions while its QP's replay epoch goes all the
       way round (two bits in the message model after four replays, 256 replays at full size,
       which 256 sequence error NAKs reach in 172 us). The slot then looks current again and is
       sent out of order.
     - high
     - Slots carry a sticky stale bit set by every replay of their QP, and the epoch only
       counts replays.
     - make model (message model), test_case_model_epoch_wrap
   * - A clk125 reset with the links up. A request waiting for the bridge when its reset is seen
       is handed to the restarted bridge during the failed-tag sweep with the old generation
       bit, and its completions are dropped.
     - medium
     - The request is dropped at the start of the sweep, which fails its tag with the rest.
     - unit-host crossbar test, test_reset_clk125_mid_traffic
   * - A clk125 reset with all four ports loaded and TIMEOUT_US at 60. Each replay's stale reads
       drain through the host ahead of the refetch, the timer expires again before the first
       response is acknowledged, and every QP reaches the error state.
     - medium
     - No change of the design. The engine chapter states the lower bound of TIMEOUT_US (300 us
       plus the peer's acknowledgment delay). Cancelling the unissued reads of a stale slot
       would shorten the drain and is not done.
     - test_reset_clk125_mid_traffic at 400 us
   * - After reset the SDRAM bank and address pins and, for one cycle, the USB data bus carried
       unknown values, because their source registers had no reset.
     - low
     - The source registers are reset.
     - four-state

ECN review
----------

.. list-table::
   :header-rows: 1
   :widths: 42 8 30 20

   * - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - Interval 0. QP 0 sends 4 KB responses at line rate while marked minimum READs arrive on QPs 1
       to 15, one every 784 ns. A QP whose CNP has left is granted again before the others have
       gone, so CNPs refill as fast as the TX FIFO drains, and QP 0's next response waits behind
       about 93 CNPs (73 us) instead of 16. Any interval under about 12 us breaks the bound.
     - medium
     - At each response boundary, or while no response waits, the engine takes a snapshot of the
       pending CNPs, and only those go ahead of a waiting response. Later ones wait for the next
       boundary, so a response waits behind at most 16 CNPs at every interval.
     - test_ecn_all_qps_marked, unit-engine: test_ecn_snapshot_bound
   * - 1 MB READs at line rate (8.57 ms each), the peer acknowledging every fourth response (134 us)
       and every packet it sends marked. With CNPs only for marked READs the engine sends one CNP
       per 8.57 ms, where a notification point would send one per 134 us.
     - medium
     - Marked Acknowledges ask for CNPs as well, under the same pacing. READs keep their per-QP
       count, and Acknowledges get a count per engine.
     - test_ecn_marked_acks_long_read
   * - A per-QP down-count loaded with the interval. At interval 0 a second marked READ 784 ns after
       the first finds the pending bit set and gets no CNP, against the stated rule. After the
       interval is written from 1,023 to 50 in mid-traffic, a QP still waits up to 1,013 us. A CNP
       sent just before a tick is spaced N - 1 us from the next, only a few hundred ns at interval
       1.
     - low
     - Each QP counts ticks since its last CNP, saturating at 1,024, saturated after reset and
       cleared when the CNP is accepted. A CNP is allowed once the count exceeds the interval, and
       interval 0 is stated as no spacing with at most one CNP pending per QP. A CNP accepted
       between a tick and its QP's sweep starts from 1, and the spacing still exceeds the interval.
     - test_ecn_interval_one_spacing, unit-engine: test_ecn_sweep_against_restart
   * - A register clear of QP 3's count lands between the increment's read (41) and its write (42)
       on the single write port of the LUT RAM, so the clear or the increment is lost with no stated
       outcome. A sweep write can overwrite a pacing count cleared by a CNP in the same cycle. After
       a core reset the distributed RAM still holds the old counts.
     - low
     - A fixed write priority on both RAMs (clearing pass, then register clear or increment on the
       counts, acceptance and then sweep on the pacing counts). The increment is read and written
       inside the marked event's own operation, and a register clear is an operation of the same
       serial unit, so the two cannot meet and no forwarding is needed. The count ends at 1 or 0 and
       neither is lost. No sweep write for a QP whose CNP is accepted in that cycle. A 16-cycle
       clearing pass inside the engine's 256-cycle reset walk, for which events and QP registers
       already wait. The interface description states each outcome.
     - test_ecn_reset_clearing_pass, test_ecn_clear_meets_increment
   * - A marked READ ahead of the expected PSN. Its CNP is queued before the request check decides
       and the sequence error NAK some cycles later, so which one leaves first depends on where a
       response frame ends, which the bit-exact reference model cannot predict.
     - low
     - The CNP decision is made in the cycle in which the request check queues its NAK. A CNP
       granted with a NAK is held until that NAK has been sent or withdrawn. It therefore leaves
       after the NAK, even when the NAK waits for earlier responses. A CNP with no NAK and no
       response waiting leaves without waiting. The hold costs the QP its CNPs while the NAK waits,
       which can be milliseconds. Changed by S3 of the standard mode review. The decision cycle
       stays, but the CNP is no longer queued behind its NAK and goes after it only when the NAK
       is due at the same frame boundary.
     - test_ecn_marked_read_ahead_nak, unit-engine: test_ecn_cnp_after_due_nak_only
   * - Found during design work of the change. A marked READ arrives ahead of e while the QP still
       has four responses of an earlier READ to send. Its sequence error NAK waits until t reaches
       e, but its CNP, decided in the same cycle, enters the next snapshot and leaves ahead of the
       NAK, against the fix of the row above.
     - low
     - The hold of the row above, cleared only when the QP holds no NAK. A link loss or core reset
       clears it with the pending CNPs. Changed by S3 of the standard mode review, which removes
       the hold.
     - test_ecn_marked_read_ahead_nak, unit-engine: test_ecn_cnp_after_due_nak_only

The review also recomputed and found sound the CNP size (78 bytes, 98 of link time), the 784 ns
of a minimum request, 964.1 Mb/s for one marked QP at 50 us, the iCRC mask over the DSCP and ECN
byte, the 16-cycle sweep inside one tick and the absence of added block RAM. With several marked
QPs the payload falls further (957.0 Mb/s with one CNP per response), which the rule of line rate
less the CNPs' own link time covers.

Standard requester mode review
------------------------------

The standard requester mode was reviewed before its design work, from the requirements and the
whole plan, for faults in ordinary operation, at limits, errors and mode changes, and against the
budgets. The findings keep the numbers that the review gave them.

.. list-table::
   :header-rows: 1
   :widths: 42 8 30 20

   * - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - S1. The restart PSN has no valid bit. READs of 16 packets from PSN 0, and a restart at
       0x105 after a lost response. After 2^24 responses (about 9.4 minutes at line rate) the
       same record is sent again, and at 0x105 the engine sends READ response first in the middle
       of the message, which a standard requester takes as a bad response and ends the QP. A new
       QP_INIT_PSN or a core reset brings it sooner.
     - high
     - The restart PSN has a valid bit. A restart sets it, and it is cleared when the response at
       that PSN is handed to the packetizer, when the QP is enabled, by every reset of the QP to
       its expected PSN, by the oldest-record replay and by a core reset.
     - test_standard_restart_valid_psn_wrap, model_standard_restart_cleared_at_send,
       unit-engine: test_standard_restart_cleared_by_error_clear
   * - S2. A restart moves t back into the oldest record after its responses were first sent.
       R1 is PSN 0 to 3 with eight READs outstanding. The requester re-issues at 2 twice, since
       its timer expires after the first copy of 3 was handed over, receives R1 and sends R9. The
       oldest-record rule retires R1 because its last PSN is at or behind h, so a = 3 while
       n = t = 2, d(t) wraps to 2^24 - 1, nothing more is fetched, and the standard mode has no
       timer to recover.
     - medium
     - The oldest-record rule applies the acknowledgment in full, as an ACK at or past t does. n
       and t become the retired record's last PSN plus one, the epoch is incremented, the slots go
       stale and the restart is cleared.
     - test_standard_oldest_record_after_restart, model_standard_oldest_record_after_restart,
       unit-engine: test_standard_restart_cleared_by_oldest_record
   * - S3. Snapshot CNPs still went only after any NAK already queued. R1 is PSN 1000 to 1255,
       being sent at t = 1010, R2 is lost, and a marked R3 at 1260 queues a sequence error NAK for
       1256 that is due only 8.2 ms later. The CNP waits with it, and a waiting NAK of any QP would
       hold the CNPs of all sixteen.
     - medium
     - Snapshot CNPs go after the NAKs that are due at that boundary (their QP's t has reached the
       NAK's PSN), and a CNP does not wait for its NAK's turn. This applies in both modes and
       changes the E5 fix above.
     - test_ecn_cnp_not_held_behind_nak, unit-engine: test_ecn_cnp_after_due_nak_only,
       test_standard_cnp_not_held_behind_nak

The review worked through these cases and found them sound: loss of a middle response and of the
last response, with several READs outstanding, a requester timeout while the engine is still
fetching (q = t at a record's first PSN and in mid-record), all eight slots held by another QP, a
lost re-issued READ, a re-sent later READ, link loss, a failed host completion in mid-message, a
clk125 reset, and sequence error and remote access error NAKs on a standard QP. Each recovers at
the cost of refetches, duplicate responses or one requester timeout. It also recomputed
``d(e) < 2^23`` (8 x 2^19 = 2^22), the 16-CNP delay of 12.5 us and the marked payload rate of
964.1 Mb/s. At 2% response loss each loss refetches about nine packets, about 0.7 Gb/s for four
ports, inside the 1.68 Gb/s of SDRAM headroom.

The review also noted a fault that the change does not cause and that it did not count. A host
read that fails on every attempt replays from t without end and raises no error event, in both
modes. It stays in the known issues.

Lab bring-up package review
---------------------------

The lab bring-up package, the build identity and the trace file were reviewed before their design
work, from the requirements and the whole plan, for faults in ordinary operation, at limits,
errors, resets and mode changes, and against the budgets. The review showed four faults, which
keep the numbers that it gave them, and one finding that did not hold and was not taken.

.. list-table::
   :header-rows: 1
   :widths: 42 8 30 20

   * - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - B1. The package loads host memory and checks the load by reading it back, but the host
       port had register, write, load and trace commands and no memory read. A host read needs a
       tag, all 256 tags belonged to the four engines, and the crossbar routes each completion to
       the engine that its tag names, so a borrowed tag would write into a live slot or be
       dropped.
     - high
     - A memory read command of up to 512 bytes, one at a time, with tag 0x100, which no engine
       owns. The tag widens to 9 bits, the engines' tags are unchanged, and the crossbar routes
       completions with tag[8] set to the host port and sweeps tag 0x100 like an engine tag.
     - test_memory_read_after_load, test_memory_read_reordered_completions,
       test_memory_read_limits, test_memory_read_meets_clk125_reset,
       test_memory_read_outside_memory, test_lab_memory_load_compare
   * - B2. The package pipelines a load and then the setup of QP 5 (disable, initial PSN, region,
       key, window, mode, enable). A core reset comes while the last writes wait in the USB chip's
       buffer. The host port takes them after the reset, since it accepts the next frame start,
       and enables QP 5 on a freshly reset engine with its reset-value PSN, while the package
       reports the setup as failed. A usb_clk reset does the same.
     - high
     - After a core or usb_clk reset the host port executes nothing and answers every command
       with status 0x03 (not synchronized) until a sync command. The package then sends sync and
       repeats the interrupted operation from its start.
     - test_sync_after_power_on, test_command_first_cycle_after_core_reset,
       test_command_first_cycle_after_usb_reset, test_lab_core_reset_during_setup,
       test_lab_usb_reset_during_setup, lab/tests: test_device.py (retry after not synchronized
       and time-out)
   * - B3. One READ on engine 0 QP 2 is traced on the board and in an ASIC simulation of the core
       with another host model. The completions come back with other latency, so the first
       slot-ready event is spaced differently from the trigger, and a compare that stops at the
       first difference stops there. With four ports running the merged order of the engines
       differs almost at once, and a monitor on the trace unit's inputs would also record the
       events that the capture lost.
     - high
     - The compare works per (engine, QP) stream on event order and fields and lists every
       spacing difference with its size. Exact equality in cycles and merged order is required
       only between two records of one run. The monitor records the entries that the trace unit
       stores.
     - lab/tests: test_compare_swapped_event, test_compare_changed_field,
       test_compare_one_cycle_shift, test_lab_trace_readout_equals_monitor
   * - B4. A readout was allowed during a capture if the write index showed no overwrite. With
       256-byte READs on four ports about 16,800 entries are written during a readout of 2.9 ms,
       and an index that counts modulo 4,096 moves by only about 380, so overwritten entries pass
       as valid. A readout of all 4,096 entries after a short capture also returns entries that
       this capture never wrote.
     - medium
     - The readout stops the capture first and reads only the stored entries, oldest first. The
       trace unit already refuses entry reads while a capture runs and counts its stored entries,
       so the RTL does not change.
     - test_lab_trace_readout_equals_monitor, lab/tests: test_device.py (readout)

Not taken
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 42 8 30 20

   * - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - A 72-bit entry cannot hold a 48-bit cycle and a 24-bit PSN, so the file would lack a
       field.
     - none
     - The file carries the entry's own fields, whose info field holds the PSN's low 14 bits
       (Interface description, Trace entries). No field is missing from the readout or from the
       monitor's file, and the entry stays at 72 bits.
     - lab/tests: test_tracefile.py (round trip), test_lab_trace_readout_equals_monitor
