Verification plan
=================

The top-level testbench runs ``rdma_top`` in Verilator under cocotb, with SystemVerilog models of
the PHYs, the SDRAMs and the USB chip, and checks it against the Python reference model. The
requester model checks every response byte, header field, iCRC and FCS, so every test below also
checks the framing. The PHY model checks every MDIO frame against clause 22 and the MDIO master
of the interface description. The short run (``make tb-short``) runs the test modules
``test_top``, ``test_cases`` (one test per scenario file in ``tests/cases``), ``test_management``,
``test_trace_compare``, ``test_reset_generation`` and ``test_gaps``, among others, and goes into CI. The full-length runs,
coverage, the netlist and four-state runs and place and route on four seeds form ``make full``,
outside CI.

Tests are named ``test_<topic>``. Each rule of the specification and of the interface
description is covered by at least one test or run in the tables below, or is listed as not
covered at the end. The review table names the test for each review finding. A test of the
engine unit bench is marked unit-engine, and the SystemVerilog unit benches are named by their
make target and their test task or section.

Responder engine
----------------

The engine unit bench (``make unit-engine``) runs most of these rules at the engine's own ports,
under tests of the same names, each checked cycle by cycle against the reference model.

======================================================  =========================================
Rule                                                    Test
======================================================  =========================================
new request, one and several packets                    test_read_single, test_read_multi_packet
unaligned packet of nine reads                          test_read_unaligned_nine_reads
zero-length READ                                        test_read_zero_length
QPs of one port interleaved, transmit order             test_qps_interleaved
too few free tags for a fetch                           unit-engine: test_tags_exhausted
duplicate READ, restart from q                          test_duplicate_restart
duplicate READ at or past next-to-transmit              test_duplicate_second_reissue
duplicate READ at or behind acked                       test_duplicate_behind_acked
request ahead, sequence error NAK, one per e            test_request_ahead_nak
bad R_Key, bad range                                    test_bad_rkey, test_bad_range
DMA length above 2^31                                   test_length_too_large
ninth READ, oldest fully sent                           test_ninth_read_implicit_ack
ninth READ, oldest not fully sent                       test_ninth_read_invalid_request
ninth READ during a replay                              test_ninth_read_during_replay
cumulative ACK, record retirement                       test_ack_cumulative
ACK crossing a replay                                   test_ack_crossing_replay
ACK out of range, other syndromes                       test_ack_out_of_range
sequence error NAK received, replay                     test_nak_sequence_replay
reserved syndrome bit 7 set on an ACK and on a NAK      test_nak_syndrome_reserved_bit
window 1 and window limit                               test_window_one, test_window_limit
lost responses and ACKs on two ports                    test_lost_responses_and_acks
stale completions after a replay                        test_stale_completions
CPL_ERROR, remote operational error NAK                 test_completion_error_nak
CPL_FAILED and a bridge reset's failed tags             unit-engine: test_completion_failed_replay,
                                                        test_bridge_reset_failed_tags
slot stale while the packetizer reads it                test_slot_stale_mid_frame
error NAK keeps its place through a replay              test_nak_placement_replay
NAK order between QPs                                   unit-engine: test_nak_tie_order,
                                                        test_nak_round_robin
fatal NAK, error state, clearing it                     test_fatal_nak_error_state
timer expiry and replay                                 test_timeout_replay
response counted when the packetizer takes it           unit-engine:
                                                        test_response_sent_at_acceptance
retry limit                                             test_retry_limit_error
link loss and return                                    test_link_down_up
register writes to a live QP, window limits             test_register_write_live_qp
peer that never acknowledges                            test_standard_requester_stall
same-cycle order (ACK and timer, replay and fetch)      unit-engine: test_same_cycle_order
trace event of every rule, its info and its order       test_trace_compare
random traffic with loss, duplicates and held ACKs      unit-engine: test_soak_random
======================================================  =========================================

``test_trace_compare`` runs a mixed scenario on two ports (normal READs, a lost response with a
sequence error NAK, duplicates, a timeout replay, the retry limit, an ACK crossing a replay and
the three fatal NAKs) first on the reference engine model and then on ``rdma_top`` while a
capture runs. It compares the engine, code, qp and info fields of every entry bit for bit, and
the cycle field for order only, because the model does not count core cycles.

Framing, host side and interface
--------------------------------

======================================================  =========================================
Rule                                                    Test or run
======================================================  =========================================
CRC-32 check value, iCRC masked fields                  refmodel-test: test_crc32_check_value,
                                                        test_icrc_known_frame,
                                                        test_masked_fields_leave_icrc
parser checks and their counters                        test_rx_bad_fcs, test_rx_bad_icrc,
                                                        test_rx_not_mine, test_rx_bad_opcode,
                                                        unit-mac: test_roce_parser
both channels into one slot, four ports together        test_four_ports_line_rate
bridge split sizes, latency, LFSR order                 test_bridge_settings, unit-host:
                                                        tb_hm_bridge
generation bit after a core reset                       test_reset_core_mid_traffic
one to four core resets in quick succession while       test_reset_generation_held,
every bridge entry holds a read, and while              test_reset_generation_streaming
completions stream
failed completions after a clk125 reset                 test_reset_clk125_mid_traffic, unit-host:
                                                        tb_host_xbar
memory load, then READ of the same bytes                test_load_then_read
the same READ sent in the core cycle after the load's   test_load_reply_then_read
reply, with the last load beat behind a full FIFO
engines and the load port on both channels              unit-host: tb_host_xbar
round robin, at most four grants of others per wait     test_xbar_round_robin_bound
clear in the cycle of an increment, reads against       test_counter_clear_in_increment
the counted value (RX_FRAMES and TX_FRAMES)
the same for STALE_COMPLETIONS, FAILED_COMPLETIONS,     test_counter_clear_meets_increment_engine_host
XBAR_FAILED and XBAR_GEN_DROPPED
SDRAM timing                                            the SDRAM model's checks, in every test
four button presses of 150 us in traffic, refresh,      test_reset_button_mid_traffic
tRAS max and host memory kept
register map, unmapped addresses, VERSION               test_version, test_late_answers,
                                                        unit-hostport: test_registers
every RW register's fields, all ones and zero           test_register_fields
bus timeout, late answers discarded, units that owe     test_late_answers, unit-hostport:
an answer, a timed-out write that takes effect, an      test_late_answer
answer in cycle 512 and one in cycle 513
host port framing, escapes, malformed commands, a       test_host_port_resync, unit-hostport:
frame cut by a new start code                           test_load
MDIO frames on every port: format, timing, read         test_mdio_every_port
data, turnaround bit of an absent PHY, other ports
still
MDIO_COMMAND write while a frame runs                   test_mdio_command_while_busy
MDIO_COMMAND write in a frame's last busy cycle and     test_mdio_command_at_frame_end
in the cycle after it
MDIO_STATUS read in a frame's last busy cycle and in    test_mdio_status_at_frame_end
the cycle after it
core reset during an MDIO frame, the command repeated   test_core_reset_during_mdio_frame
TIMEOUT_US lower bound, 0 and 65,535                    test_timeout_us_bounds, unit-engine:
                                                        test_timeout_register_bounds (bound
                                                        lifted, timer off at 0)
trace entry format and triggers                         test_trace_entries, unit-trace sections
                                                        defaults, trigger, force trigger and stop
trace capture order, equal stamps, losses counted       unit-trace: backlog order and drops
arming discards what waits, also in the arming cycle    unit-trace: arm discards queued events,
                                                        arm from idle
arming while an engine's own queue holds events         test_trace_arm_with_engine_queue
stamp bits [47:40] in TRACE_DATA2, across their first   test_trace_stamp_upper_bits
carry
trace readout during capture                            test_trace_readout_during_capture,
                                                        test_trace_command_during_capture,
                                                        unit-trace: readout refused during
                                                        capture, unit-hostport: test_trace
holding register, index beyond the stored entries,      unit-trace: holding register, index
full ring                                               beyond stored, full ring after stop
======================================================  =========================================

Rules that turn on a single cycle are reached through the testbench hooks (``tb_hooks`` in
``tests/tb/tb_assertions.sv``), which can put one register access on the bus in a chosen cycle,
past the host port. ``test_counter_clear_meets_increment_engine_host`` sends each clearing write
right after an event of its counter, so that it lands two or three cycles later in a run of
events. Stale beats after a sequence error NAK and the tags that the crossbar fails after a
clk125 reset come in such runs. The engine counts only the first failed completion of a QP,
because the replay makes the rest stale, so that clear is timed from the first failed tag with
a delay learned on the previous clk125 reset. The hooks follow each counter by the rule and
compare it with the RTL in every cycle, and each counter must also read back the value of the
rule. In one run the clears met 2 stale beats, a failed tag, the engine's failed completion and
one dropped beat. In a scratch copy whose engine clear dropped the events of its own cycle, the
test failed at STALE_COMPLETIONS.

``test_mdio_status_at_frame_end`` reads MDIO_STATUS from the hooks in the last busy cycle of a
read frame (busy set, the previous data) and in the cycle after it (busy clear, the new data).
``test_core_reset_during_mdio_frame`` resets the core after 50 MDC rises of a write frame. The
PHY model stays inside the cut frame, so it counts the MDC pulse that the reset cut short when
it lasted less than 160 ns, and a preamble of 18 ones when the command is repeated, as it takes
the first 14 ones for the rest of the cut frame. The test works out both counts from the MDC
edges and the rises before the reset and requires exactly those, and that the model saw two
frames, the leftover and the repeat.

``test_load_reply_then_read`` sends its READ from the hooks' count of load replies, so the frame
enters the PHY model in the core cycle after the host port decides the reply (cycles 28,570 and
28,571 in one run), while the load's last beat waits behind a full request FIFO. A copy of the
test that waited one more cycle failed on the cycle check.

The assertion that a bridge's completion FIFO never refuses a beat outside a flush was seen to
fail on a planted fault. Started with ``+plant_refused_beat``, the hooks force channel A's
completion_in_ready low for one clk125 cycle while the FIFO runs. The smoke tests then stop with
``channel 0: completion beat refused while the completion FIFO runs``. ``make
refused-beat-planted`` repeats this run and fails unless the smoke tests fail with that message.
CI runs it after the short run.

Resets
------

Each domain is reset alone in mid-traffic, with READs running on all four ports, and separately
with an access offered in the first cycle after the reset ends. After each reset the test checks
the effect stated in Clocks and resets, and then runs READs on every port to completion with
every byte checked.

=========  ==============================  ============================================================
Domain     Mid-traffic test                First-cycle test (access offered)
=========  ==============================  ============================================================
core       test_reset_core_mid_traffic     test_reset_core_first_cycle (a waiting RX frame, a waiting
                                           completion and a host port command)
clk125     test_reset_clk125_mid_traffic   test_reset_clk125_first_cycle (a host request and a TX word)
rxc[n]     test_reset_rxc_mid_traffic      test_reset_rxc_first_cycle (a frame starting on the first
           (each port in turn)             rxc cycle)
usb_clk    test_reset_usb_mid_traffic      test_reset_usb_first_cycle (0x7E and a read command)
=========  ==============================  ============================================================

An access in the first cycle must be held and then completed once the flush handshake is done, or
dropped as a whole frame or command where Clocks and resets says so. It must never be accepted while
the logic behind the port is in reset. The FIFO flush itself is tested alone in the primitive unit
tests (unit-prim: ``tb_prim_fifo_async`` in four depth and RAM configurations on several seeds),
with unrelated clock ratios and both resets in mid-traffic. ``prim_pulse_sync`` is reset on each
side alone after odd and even pulse counts, in two lanes of unrelated clocks, with a pulse in flight
and a pulse in each of the first cycles after the reset (``tb_prim_pulse_sync``). No reset may add a
destination pulse, and a pulse that starts after the reset must arrive exactly once. Both benches
send pulses three destination cycles apart. ``tb_prim_pulse_sync_spacing`` runs 200 MHz into
12.5 MHz and back, with 60 pulses at random gaps of 3 to 11 destination cycles, pulses two source
cycles apart and in consecutive source cycles, and one-sided resets between pulses, and checks
every register of the primitive for unknown values after each reset under Icarus.

``tb_prim_pulse_sync_joint`` resets both sides of ``prim_pulse_sync`` together, as at power-on,
and sends a pulse in the first source cycle after the release. Its lanes run 200 MHz into
12.5 MHz, the reverse, and clock periods of 5 to 80 ns drawn from the seed, each with 36 joint
resets after zero to three pulses and a new dst_clk phase every time. The destination reset ends
just after a dst_clk edge. The source reset ends at the same time or just after the next src_clk
edge, or it ends first and the destination follows at its next edge. Ten quiet destination cycles
and three pulses at the closest spacing follow, and one-sided resets with the same first-cycle
pulse run in between as a control. Each source pulse must give exactly one destination pulse
within five destination cycles of the source edge that samples it, and no reset may add one.

Each round of that bench then ends with a staggered pair of resets. One side goes into reset first
and is released just after an edge of its own clock. In an overlapping pair the other side's reset
is asserted before that release, somewhere in the last dst_clk or src_clk cycle or 5 ps before the
release, after the last edge. We drive the 5 ps case on purpose. With the source late, a clear there
comes after the destination copies have sampled the old toggle, so a primitive that clears only the
toggle gives an extra pulse in the third dst_clk cycle after the release. The late side is held in
reset for one to four cycles of each clock and released just after an edge of its own clock, and the
first-cycle pulse, quiet cycles and close pulses follow as above. A back-to-back pair asserts the
source reset 5 ps to one dst_clk cycle after the destination release, so the two resets never
overlap and must leave the state alone. Each lane runs 28 overlapping pairs (15 with the source
late, 13 with the destination late) and 8 back-to-back pairs. Sixteen of the overlapping and four
of the back-to-back pairs come after an odd pulse count since the last clear, when the toggle is set.

The SDRAM controller keeps refreshing through a bridge reset of 150 us and of 1 ms in mid-access and
takes a command in the first cycle after it (unit-host: ``tb_sdram_ctrl``). The host port's reaction
to both resets is unit-hostport: test_usb_reset and test_core_reset, and the engine's is
unit-engine: test_reset_mid_traffic and test_reset_first_cycle. A stopped and restarted RX clock is
test_rx_clock_stop_start, and drifting clocks (+-100 ppm on every rxc) run in every test. The button
resetting every domain and the clock monitor are unit-top: ``tb_clock_monitor``.

The host port cannot put a register access on the bus in the first cycle after a core reset, because
it is reset too, waits for a start code and then runs nothing before a sync command.
``test_register_access_first_cycle_after_core_reset`` therefore has the testbench hooks drive the
bus in that cycle, once per core reset, and checks from the reset signal that the cycle before it
was still in reset. QP_CTRL of one QP of each engine reads its reset value 0x2000 after the engine's
reset walk, 263 cycles after the access, TIMEOUT_US and ID answer within four cycles, and a QP_RKEY
write takes effect. With the bus limit put back to 256 cycles in a scratch copy of ``reg_bus``, the
first access completes with an error status after 257 cycles and the test fails, and so does
``test_late_answers``.

At the top level, ``test_reset_button_hold`` presses the button for 25 ns and requires every
domain reset to last at least 64 core cycles with the power-on reset, the PHY resets and the
SDRAM controllers' own reset left alone, and no SDRAM initialized again. ``test_pll_lock_loss`` takes the PLL out of lock while the board is idle and requires the
power-on reset, every domain reset and the PHY resets during the loss, the core reset's release
2,047 to 2,053 core cycles after lock returns, the SDRAM cold start and READs on two ports
afterwards. ``test_pll_lock_loss_mid_traffic`` does the same with READs running. It found that a
bank left open when the clocks stopped stayed open through the 200 us power-up wait, past tRAS
max. Since then only the first power-up after FPGA configuration waits 200 us, and a relock
precharges at once, so the test passes.

ECN notification point
----------------------

The ECN rules are checked at three levels: the reference model's own tests
(``tests/refmodel/test_ecn.py`` in refmodel-test), the unit benches of the parser, the
packetizer and the engine, and the top-level module ``test_ecn`` of the short run. At the top
level a CNP checker on each port judges every CNP on the wire against the marked packets that
reached the port and the pacing and snapshot rules. The tests of the ECN review in the review
table are among them.

======================================================  =========================================
Rule                                                    Test or run
======================================================  =========================================
``ce`` on READ requests and Acknowledges, DSCP          unit-mac: test_ecn_parser (ce on every
ignored, marking keeps every check                      event, marking keeps the iCRC),
                                                        refmodel-test:
                                                        test_mark_ce_keeps_every_check
received CNP counted in RX_CNPS and dropped, a CNP      test_ecn_cnp_received, unit-mac:
that fails a check counted by that check                test_ecn_parser (CNP counted and dropped,
                                                        CNP failing a check, RX_CNPS register)
CNP frame field by field (ECN 10, BECN, 16 reserved     refmodel-test: test_cnp_golden_frame,
bytes, iCRC, FCS)                                       test_cnp_builder_reproduces_captured_cnp,
                                                        unit-mac: test_ecn_packetizer
CNPs among responses and Acknowledges, back to back     unit-mac: test_ecn_packetizer
no marked packet, nothing changes                       test_ecn_marking_off
marked READs counted per QP whatever the request check  test_ecn_marked_duplicate_replay,
decides, marked Acknowledges per engine, the enable     unit-engine: test_ecn_count_per_qp,
bit the only QP condition                               test_ecn_count_error_state
ECN registers, reset values, clear on write, reads and  test_ecn_counts_read_clear_mid_traffic,
clears in mid-traffic                                   unit-engine: test_ecn_registers
decision and pacing at intervals 50, 1 and 0            test_ecn_every_packet_marked,
                                                        test_ecn_interval_one_spacing,
                                                        unit-engine: test_ecn_interval_50,
                                                        test_ecn_interval_1_and_0
CNP_INTERVAL written in mid-traffic                     test_ecn_interval_write_mid_traffic,
                                                        unit-engine:
                                                        test_ecn_interval_written_mid_traffic
sweep against a CNP accepted around a tick              unit-engine:
                                                        test_ecn_sweep_against_restart
snapshot order, at most 16 CNPs ahead of a response     test_ecn_all_qps_marked, unit-engine:
                                                        test_ecn_snapshot_order,
                                                        test_ecn_snapshot_bound
CNP and NAK of one request, the CNP ahead of a NAK      test_ecn_marked_read_ahead_nak,
that is not due and behind a due one                    test_ecn_cnp_not_held_behind_nak,
                                                        unit-engine:
                                                        test_ecn_cnp_after_due_nak_only
clear of a count against its increment                  test_ecn_clear_meets_increment,
                                                        unit-engine:
                                                        test_ecn_clear_against_increment
core reset, clearing pass and the first cycle after it  test_ecn_reset_clearing_pass,
                                                        unit-engine: test_ecn_reset_clearing_pass
link loss, ENGINE_CTRL[0] cleared, link return          test_ecn_link_loss_pending, unit-engine:
                                                        test_ecn_link_loss
ECN_CTRL[0] cleared                                     unit-engine: test_ecn_ctrl_off
EV_MARKED and EV_CNP_SENT info                          unit-engine: test_ecn_trace_info
marked Acknowledges of a long READ                      test_ecn_marked_acks_long_read
payload rate under marking                              rate-runs: rate_marked, refmodel-test:
                                                        test_rate_under_marking
======================================================  =========================================

The case ``rate_marked`` of the full-length runs is rate_aligned with every READ request and
Acknowledge marked at the default interval of 50 us. Its pass marks are those of one marked QP,
964.0 Mb/s per port and 3,856.3 Mb/s for four ports (the rate under marking of the
specification, rounded down to a tenth). Each port must also reach line rate less the link time
of the CNPs that it sent in its window, and CNPS_SENT must equal the CNPs seen on the wire.

These ECN rules have no test yet:

* the wrap of QP_MARKED_READS and MARKED_ACKS at 2^32, which no test reaches because no register
  presets the counts,
* the review case of marked Acknowledges at its full size of 1 MB READs (the short run uses one
  READ of 128 KB).

Before the change was committed, the engine unit bench's ECN module was run once on its RTL, and
14 of its 15 tests passed. The one failure was test_ecn_reset_clearing_pass, which expects an
event offered in the first cycle after the 16-cycle clearing pass to be taken in that cycle. The
engine takes events only after its 256-cycle reset walk, as the specification states (the event
was taken in cycle 262 after the release and a count read answered in cycle 269). The other tests
of this section had not been run on the RTL at that point.

Host port commands and the lab package
--------------------------------------

The sync and memory read commands, the build identity and the clock status are checked at the
raw protocol level by the top-level module ``test_host_commands``. The top-level module
``test_lab`` drives the simulated top level through the lab package exactly as the lab would,
with only the transport swapped for the simulation transport, and checks every operation by
reading the device back. ``test_lab_guide`` runs the commands of the lab bring-up guide in its
order through the command's entry point and compares what they print with the guide. The package's
own tests in ``lab/tests`` run under pytest in CI, and one of them compares the package's register
table with the register tables of the interface description. The device calls of the FT232H
transport need a board and are not run.

======================================================  =========================================
Rule                                                    Test
======================================================  =========================================
not synchronized from power-on, commands answered       test_sync_after_power_on
0x03 and not executed, sync, sync when synchronized
a command and a sync in the first cycle after a core    test_command_first_cycle_after_core_reset,
reset and after a usb_clk reset                         test_command_first_cycle_after_usb_reset
memory read of loaded bytes                             test_memory_read_after_load
memory read of 64-byte completions in LFSR order        test_memory_read_reordered_completions
memory read limits, status 0x02                         test_memory_read_limits
memory read and a clk125 reset of its channel, then     test_memory_read_meets_clk125_reset
a memory read that works
memory read outside host memory, status 0x04            test_memory_read_outside_memory
600 commands queued in the USB chip at once, every      test_commands_queued_beyond_buffers,
reply read as it comes                                  unit-hostport: test_queued_commands
BUILD registers without ROM content                     test_build_identity_reads_zero
CLOCK_STATUS                                            test_clock_status
identify, clocks, PHY links and delay mode              test_lab_identify, test_lab_clocks,
                                                        test_lab_phy_links
QP setup in both modes                                  test_lab_qp_setup_both_modes
memory load and read-back compare                       test_lab_memory_load_compare
READs of the reference requester served                 test_lab_reads_served
counters and QP state                                   test_lab_counters_and_state
trace readout equal to the monitor's file               test_lab_trace_readout_equals_monitor
core and usb_clk reset during a pipelined QP setup      test_lab_core_reset_during_setup,
                                                        test_lab_usb_reset_during_setup
bad input refused, the device left as it was            test_lab_bad_input
memory load rate over the host port                     test_lab_load_rate
connection parameters file                              test_lab_connection_file
lab bring-up guide, every command and its output, and   test_lab_guide
the load time against the guide's derivation
frame codec, escapes, reply parsing                     lab/tests: test_protocol.py
register table against the interface description,       lab/tests: test_registers.py
and a planted mismatch refused
device operations, argument checks, retry after not     lab/tests: test_device.py
synchronized and time-out, trace readout
trace file round trip, malformed files, compare         lab/tests: test_tracefile.py
a swapped event, a changed field and a one-cycle        lab/tests: test_compare_swapped_event,
shift, each with its reported lines                     test_compare_changed_field,
                                                        test_compare_one_cycle_shift
======================================================  =========================================

Flow checks
-----------

Each check below runs in CI. The pin check, the timing judge and the crossing check are also run
in the same target on edited inputs, each of which they must refuse with its own message.
``tools/mutants.py`` counts a planted bug as caught only when a test or a bench assertion failed
with its own message, and a smoke run that hits its time limit is a failed planted-bug check.
Its unit tests feed it such runs, and it and ``tools/run_steps.sh`` refuse a ``BUILD`` outside
``build/`` (Planted bugs, in ``tests/mutants``).

=====================  ========================================================================
Target                 What it runs
=====================  ========================================================================
pincheck               ``fpga/check_pins.py`` on the constraints and the elaborated ports, the
                       generated constraints and pin tables compared with the generator's
                       output, and every broken copy of ``tests/cases/pincheck/broken.txt``
                       refused with its message
timing-judge-test      ``fpga/check_timing.py`` passes the short routed log, crossing report and
                       I/O delay report of ``tests/cases/timing`` and refuses each edited copy
                       listed in ``broken.txt`` (clock figures, hold, a crossing, unknown
                       lines, unfinished runs, global networks),
                       ``broken_crossings.txt`` (failures, scale, instance counts, unreadable
                       values) and ``broken_io_delays.txt`` (taps of the receive pins), and a
                       missing crossing report
crossing-check-test    ``fpga/crossing_check.py`` as a post-route script on a small two-clock
                       top (``tests/unit/prim/crossing_top.sv``) with one of each crossing
                       primitive: the plain top passes, a copy with a flip-flop straight
                       across the clocks and two registers merged ahead of a synchronizer is
                       refused for both, and the plain report judged at a hundredth of its
                       bounds is refused for a pointer bound and a skew, and judged with no
                       load allowed on a launching register is refused for the load count
identity-check         the build identity step on a reduced design (``global_regs`` behind the
                       PLL, ``tests/unit/hostport/identity_top.sv``), synthesized, placed and
                       routed with the flow's settings. The ROM must be one block RAM holding
                       the placeholder, and the crossing report must hold the PLL lock status
                       synchronizer. Two identities (this checkout and a scratch repository
                       with an uncommitted change) are patched into the one routed
                       configuration. The patched configurations must differ from it and from
                       each other only in the ROM's initialization lines, and both bitstreams,
                       unpacked, must read the words that git reports. A from-file of another
                       seed, a placeholder that matches no block, a checkout without history
                       and a repository without a commit are each refused. ``make full`` runs
                       the same check on the committed seed's routed rdma_top.
docs-check             docutils on every document, run record and ``tests/*/README.rst``
mutants                CI fails on each planted bug, one of them in constraints or flow settings
=====================  ========================================================================

Full-length runs
----------------

``make rate-runs`` runs one simulator run per case file of ``tests/cases/rate``, all four ports
at once with a bridge latency of 250 clk125 cycles (2 us), and ``tests/tb/rates.py`` sums the
results up in one table. The runs go side by side under ``make -j``. A port's payload rate is
measured from its first to its last payload byte. At exact line rate this window reads above
979.4 Mb/s (979.75 Mb/s for 64 packets of 4,096 bytes), because it leaves out one packet's
overhead.

======================  ===========================================  ===============================
Case                    Traffic per port                             Pass mark
======================  ===========================================  ===============================
rate_aligned            one QP, 64 READs of 4,096 bytes at aligned   each port at least 979.4 Mb/s,
                        host addresses                               four ports at least
                                                                     3,918 Mb/s, every response
                                                                     sent once, no replay or
                                                                     timeout
rate_unaligned          four QPs, eight unaligned READs of about     as rate_aligned
                        16 KB each, nine host reads per packet
                        (128 packets)
rate_unaligned_lfsr     rate_unaligned with 64-byte completions      as rate_aligned
                        in LFSR order
rate_loss               rate_unaligned eight times over, 2% of the   every READ completes, every QP
                        responses lost at random, and the first, a   ends ready, the four ports
                        middle and the last response of one READ     lose at least 100 responses,
                        of every QP lost when due                    and every QP loses its three
                                                                     placed responses. The rates
                                                                     are tabled against
                                                                     rate_unaligned
rate_standard_loss      rate_loss with standard RC requesters        as rate_loss, against
                                                                     rate_standard_unaligned
======================  ===========================================  ===============================

In every case each QP must complete all its READs without a requester error and end in the
ready state, and each SDRAM channel must refresh at least once per 7.8125 us of the run.

=====================  ========================================================================
Run                    Pass mark
=====================  ========================================================================
coverage               the short run covers at least 90% of the lines of rtl/
netlist-smoke          the smoke test passes on the synthesized netlist
four-state             an Icarus run shows no X or Z on an output pin, and none on 333 probes
                       of valids, readies, enables, FIFO levels and handshake data between
                       units, from the first cycle after the board reset and after a core,
                       clk125, usb_clk and rxc0 reset alone in mid-traffic, through register
                       accesses, an MDIO read frame and READs on port 0
four-state-planted     the same run on a parser whose event valid has lost its reset stops at
                       that probe in core cycle 1
pnr-seeds              every clock meets its frequency and hold on the committed seed and on at
                       least one of three others, all four reported, and the post-route
                       crossing check and the receive input delays pass on each
model                  both Murphi models complete with no violated property, each within five
                       minutes
=====================  ========================================================================

Not covered
-----------

These rules of the interface description have no test or run yet:

* a read forced into the cycle of an increment of any counter
  (``test_counter_clear_in_increment`` and ``test_counter_clear_meets_increment_engine_host``
  check every read they make, wherever it lands),
* an increment of XBAR_GEN_DROPPED by traffic, because a core reset discards every read that the
  bridges hold, so no old completion reaches the crossbar. The test drops a run of channel A's
  beats through the hooks instead,
* writes of the port, peer, TRACE_TRIGGER and TRACE_PRETRIGGER registers while traffic or a
  capture runs, and BRIDGE_APPLY during traffic,
* a QP_CTRL write that disables the QP while a NAK or response is due or offered,
* a memory load and a READ of one address in flight together, beyond the load-then-read order,
* an answer after the bus timeout from a unit of rdma_top as it is, because none can be that
  late. ``test_late_answers`` holds the operation units of engines 0 and 1 from the bench.

What is not run in CI is stated in each run record, and a check that cannot run fails.
