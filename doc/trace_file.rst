Trace file
==========

A trace file holds one capture of the trace unit as text. The lab package writes it from a
readout of the board, and a monitor in the simulation writes it from the entries that the trace
unit stores, so a board trace and a simulation of ``rdma_core``, on the prototype or in an ASIC
testbench, can be put side by side and compared with ``esino-lab trace-compare``. Every entry
line carries the fields of one trace entry (Interface description, Trace entries) without
conversion, so a line can be traced back to the entry bit for bit.

Format
------

The file is ASCII text with LF line ends, the last line included. It starts with a header of
fixed keys in a fixed order, one per line, followed by the column line and then one line per
stored entry, oldest first. Fields on a line are separated by one space. Lines that start with
``#`` are comments and may appear only before the first header line. Line numbers count every
line from 1, comments included.

Here is the file of a short capture, stopped after six entries, as the simulation monitor writes
it::

    esino-rdma trace 1
    identity none modified 0
    trigger event=REQ_ACCEPTED engine=0 qp=2 pretrigger=2
    status armed=1 triggered=1 done=1
    stored 6
    lost 0
    cycle engine qp event info
    20391 1 0 RESP_SENT 0x01ff
    20455 1 0 ACK_RECEIVED 0x01ff
    20480 0 2 REQ_ACCEPTED 0x0010
    20486 0 2 FETCHED 0x0010
    20671 0 2 SLOT_READY 0x0010
    20675 0 2 RESP_SENT 0x0010

The header lines are these, in this order:

==========  ===================================================  =============================
Key         Values                                               Source
==========  ===================================================  =============================
esino-rdma  ``esino-rdma trace 1``, the format and its version   fixed
identity    40 lowercase hex digits of the commit, or ``none``   BUILD_ID0 to BUILD_ID4,
            when BUILD_FLAGS[0] is 0, then ``modified`` and 0    BUILD_FLAGS
            or 1 from BUILD_FLAGS[1]
trigger     ``event=``, ``engine=`` and ``qp=`` with the event   TRACE_TRIGGER,
            name, 0 to 3 and 0 to 15, each ``any`` when its      TRACE_PRETRIGGER
            match bit (TRACE_TRIGGER[12], [13] or [14]) is 0,
            then ``pretrigger=`` and 0 to 4,095
status      ``armed=``, ``triggered=`` and ``done=``, each 0     TRACE_STATUS[2:0]
            or 1
stored      0 to 4,096, the number of entry lines                TRACE_STATUS[15:3]
lost        0 to 65,535                                          TRACE_STATUS[31:16]
cycle       the column line ``cycle engine qp event info``       fixed
==========  ===================================================  =============================

The identity is BUILD_ID0 to BUILD_ID4 written as eight hex digits each, BUILD_ID0 first. The
status, stored and lost values are those of a capture that has ended, after a stop or once done.
The pretrigger is the value that TRACE_PRETRIGGER reads, which is not the one that the capture
used if the register was written while the capture ran (Interface description, Where requests
meet).

Each entry line has these columns:

======  ===============================================  ==========
Column  Format                                           Entry bits
======  ===============================================  ==========
cycle   decimal, no leading zeros                        [71:24]
engine  0 to 3                                           [23:22]
qp      0 to 15                                          [17:14]
event   event name                                       [21:18]
info    ``0x`` followed by four lowercase hex digits     [13:0]
======  ===============================================  ==========

The event name is that of the interface description without its ``EV_`` prefix:

====  ================  ====  ================  ====  ================
Code  Name              Code  Name              Code  Name
====  ================  ====  ================  ====  ================
1     REQ_ACCEPTED      6     ACK_RECEIVED      11    QP_ERROR
2     REQ_NAKED         7     NAK_RECEIVED      12    DUPLICATE
3     FETCHED           8     TIMEOUT           13    ACK_DROPPED
4     SLOT_READY        9     REPLAY            14    MARKED
5     RESP_SENT         10    LINK_CHANGE       15    CNP_SENT
====  ================  ====  ================  ====  ================

Code 0 has no name. A writer writes it as ``CODE_0``, in an entry or in the trigger line, rather
than drop it, and a reader refuses a file that contains it.

A reader refuses a file, naming the file and the line, when a key is unknown or out of order, a
comment follows the first header line, a line does not parse, a value is out of range, an event
is ``CODE_0`` or unknown, or the number of entry lines differs from ``stored``.

Readout
-------

The package reads a capture in the steps below and writes the file from what it read. The trace
unit refuses entry reads while a capture runs (Interface description, Trace window). A readout
running beside a capture could not tell overwritten entries from good ones either, because the
ring wraps several times during a full readout at high event rates. The readout therefore always
stops the capture first and never reads during one.

#. Read TRACE_STATUS. If a capture runs (armed set and done clear), write TRACE_CTRL with 0x4
   (stop alone) and read TRACE_STATUS again. Bit 0 stays clear in that write, because a write
   with bit 0 set arms a new capture and clears the buffer.
#. Read TRACE_TRIGGER, TRACE_PRETRIGGER, BUILD_ID0 to BUILD_ID4 and BUILD_FLAGS.
#. Read exactly ``stored`` entries, from index 0 (the oldest) upwards, with trace commands of at
   most 256 entries each (Interface description, Host port byte protocol). Nothing is read when
   ``stored`` is 0.
#. Write the file, with status, stored and lost from the last TRACE_STATUS read.

A full readout is 16 trace commands and 36,864 entry bytes. A readout of a capture that has not
triggered yet stops it, and its file shows ``triggered=0`` and the entries before the trigger.
The capture stays stopped afterwards, and the next capture needs a new arming write.

Simulation monitor
------------------

The monitor, ``sim/trace_file_monitor.sv``, is bound into ``trace_capture`` with ``bind``, so any
simulation that compiles it has it, an ASIC testbench of the subsystem included. It is for
simulation only, and no RTL file list names it. It watches the writes into the trace unit's
ring, which come after the unit's input arbitration, so it records exactly the entries that the
unit stores. Events that the capture lost are missing from its file as they are from a readout,
and its lost count is the unit's own.

It writes one file per capture when the capture ends, that is, when done is set by the ring
filling after the trigger or by a TRACE_CTRL stop. The file holds the entries that the ring then
holds as stored, oldest first, which are the entries that a readout returns. The header values
are taken two core cycles after done is set, when the last loss of the capture has been counted,
and are those that the registers read at that point. A capture that is cut by a new arming write
or a core reset before it ends gives no file, and neither does one still running when the
simulation ends.

=================================  ===========================================================
Plusarg                            Effect
=================================  ===========================================================
``+trace_monitor=<prefix>``        files ``<prefix>-<n>.trace``, where n counts the files of
                                   the run from 1. Without this plusarg the monitor writes
                                   nothing.
``+trace_identity=<40 hex>``       identity line ``identity <40 hex> modified 0``. Without it
                                   the line is ``identity none modified 0``.
=================================  ===========================================================

A readout of the same capture in the same simulation gives a file equal to the monitor's in
exact mode, provided that TRACE_TRIGGER and TRACE_PRETRIGGER are not written between the end of
the capture and the readout.

Compare
-------

``esino-lab trace-compare A B`` compares two trace files in stream mode, and with ``--exact`` in
exact mode. Both files are read first, and a malformed file stops the compare with an error that
names the file and the line.

Stream mode is for a board against a simulation, or two simulations with different host models.
Their host latencies differ, so the events of one READ are never spaced alike, and with several
ports running the merged order of the engines differs almost at once. Stream mode therefore
splits each file into streams by (engine, QP), each in file order, and compares entry k of a
stream in A with entry k of the same stream in B. It reports these differences:

* an order or field difference where the event names or the info fields of the two entries
  differ,
* a length difference for an entry that only one file has,
* a spacing difference where, for entries k and k + 1 present in both files, the cycles between
  them differ. Its size is the spacing in B minus that in A.

Every difference is listed, and none stops the compare. The header lines are not compared. Entries
are numbered from 1 within their stream. Streams come in order of engine and then QP, and within a
stream the lines come in order of entry position. At one position the field or length line comes
before the spacing line that ends there. Two swapped events give two field lines, and an entry moved
by one cycle gives two spacing lines of +1 and -1.

For example, take the file above as the simulation (A) and a board readout (B) of the same READ
whose entry lines, from line 8 on, are these. The board's host is 60 cycles slower, and one info
field is wrong::

    912004 0 2 REQ_ACCEPTED 0x0010
    912010 0 2 FETCHED 0x0010
    912033 1 0 RESP_SENT 0x01ff
    912097 1 0 ACK_RECEIVED 0x01ff
    912255 0 2 SLOT_READY 0x0010
    912259 0 2 RESP_SENT 0x0011

The compare lists one spacing and one field difference and exits with status 1::

    $ esino-lab trace-compare sim.trace board.trace
    engine 0 qp 2 entries 2 to 3: spacing 185 in A (lines 11, 12), 245 in B (lines 9, 12), +60
    engine 0 qp 2 entry 4: A line 13 RESP_SENT 0x0010, B line 13 RESP_SENT 0x0011

The engine 1 stream comes at other lines and in another merged order in B but is spaced alike,
so it gives no line. An entry that only A has is listed as ``B none``, and one that only B has as
``A none``.

Exact mode is for two records of one run, such as the readout and the monitor file of one
simulation. The trigger, stored and lost lines must be equal, and the entry lines identical in
the same merged order. The identity and status lines are not compared. Entries are numbered from
1 in file order. Every differing line is listed with its line number in both files, and a line
that one file lacks as ``none``::

    $ esino-lab trace-compare --exact run-1.trace readout.trace
    stored: A line 5 stored 6, B line 5 stored 5
    entry 6: A line 13 20675 0 2 RESP_SENT 0x0010, B none

The exit status is the same in both modes:

==========================================  =================================  ===========
Result                                      Output                             Exit status
==========================================  =================================  ===========
no difference                               ``equal``                          0
spacing differences only (stream mode)      one line each                      0
any other difference                        one line each                      1
malformed file                              ``<file>:<line>: <reason>``        2
==========================================  =================================  ===========
