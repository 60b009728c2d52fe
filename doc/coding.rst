Coding rule
===========

All RTL is SystemVerilog, and the same source is the ASIC RTL. Every file must pass
``verilator --lint-only -Wall`` without warnings, compile with ``iverilog -g2012`` and read into
Yosys with ``read_slang``. The subset below is what all three accept (Verilator 5.046,
Icarus Verilog 13.0, Yosys 0.69).

Files and names
---------------

* One module or package per file, and the file is named after it (``resp_engine.sv``). Verilator
  warns otherwise (DECLFILENAME).
* Each RTL folder lists its files in compile order in ``files.f``.
* Names are lower case with underscores and use whole words (``slot_ready``, not ``slt_rdy``).
  Standard abbreviations are fine: ``psn``, ``qp``, ``crc``, ``fifo``, ``addr``, ``len``, ``msn``.
  Loop indices may be single letters.
* Parameters and localparams are upper case (``NUM_SLOTS``). Types end in ``_t``.
* Inside a unit the clock and reset are ``clk`` and ``rst``. Where a unit has two domains, they are
  ``<domain>_clk`` and ``<domain>_rst`` (``wr_clk``, ``rd_rst``). Active-low pins end in ``_n``.
* Generate blocks are named ``gen_<what>``. Instance names say what the instance is
  (``rx_fifo``), without prefixes.
* A signal that exists only to consume unused bits is named ``unused_<what>``, which Verilator's
  default unused pattern accepts, for example ``assign unused_upper = ^data[63:32];``.

Reset and clocks
----------------

* ``rst`` is active high, asserted asynchronously and released synchronously by
  ``prim_reset_sync``.
* Control flip-flops use ``always_ff @(posedge clk or posedge rst)`` with constant reset values.
  Data paths and memories are not reset.
* A reset is used either asynchronously or synchronously in a module, never both (Verilator
  SYNCASYNCNET). This includes ``disable iff`` in assertions.
* No initial values on declarations of synthesized registers. The SDRAM controller, which exists
  on the prototype only, is the exception: its pin reset register and its flag of a part
  initialized since FPGA configuration take their values from the configuration.
* Only the domain clocks of the clocks chapter clock flip-flops. Gates and dividers are
  ``prim_clock_gate`` and ``prim_clock_div``, which give enables, and every crossing between two
  clocks is a ``prim_`` synchronizer or FIFO.
* Memories are ``prim_ram_sdp``, ``prim_ram_dc`` or ``prim_rom``, so the ASIC build can swap in its
  SRAMs and ROMs.

Constructs
----------

These are fine in all three tools: ``logic``, packed structs and enums from ``rdma_pkg`` with
``import rdma_pkg::*;``, ``always_ff`` and ``always_comb``, ``unique case`` (Icarus ignores
``unique``), ``function automatic``, variables declared at the top of a ``begin`` block,
``for (int i = ...)`` loops, ``generate`` loops with ``genvar``, ``localparam int``, ``$clog2``,
``$countones``, size casts (``8'(x)``) and type casts (``item_t'(bits)``), and positional
assignment patterns (``'{qp, psn}``).

These are not used:

================================================  ============  =====================================
Construct                                         Rejected by   Use instead
================================================  ============  =====================================
``table_q[i].qp`` (member of an array element)    Icarus        read the element into a variable, or
                                                                keep one array per field
``inside``                                        Icarus        explicit compares
``{<<{x}}`` (streaming operators)                 Icarus        a ``for`` loop
``'{qp: x}``, ``'{default: '0}``                  Icarus        positional patterns, ``'0``, or
                                                                field assignments
``priority if``                                   Icarus        plain ``if``
``parameter string`` passed on by an override     Icarus        an untyped ``parameter``
``break``, ``continue`` in ``always_comb``        Icarus        a found flag in the loop condition
``assert property``                               Icarus        only inside an ``ifdef VERILATOR``
``final`` blocks                                  project rule  checks in the testbench
unpacked structs on ports, interfaces, classes    project rule  packed structs, plain ports
================================================  ============  =====================================

Icarus crashes or stops with an error on a member select through an array element. It reports
``break`` and ``continue`` in a combinational block as an internal error but still exits with
status 0, so a script that runs Icarus must also fail on any message containing "internal
error". Its "sorry: constant selects in always_* processes" note is harmless, because it only
widens the sensitivity of a combinational block.

Two timing constructs of the board models compile in both simulators but give different values.
In Icarus, a process that a ``fork ... join_none`` in an automatic task leaves running sees the
variables of the next call of that task once it has waited. In Verilator, a delayed nonblocking
assignment (``x <= #d y``) delivers the value of the latest one made while an earlier one is
still waiting. A model that plans pin changes ahead therefore keeps each plan in module
variables, as the read data of ``tb_sdram`` does.

Combinational logic and handshakes
----------------------------------

* Every ``always_comb`` gives each output a default at its top, so no latch can appear.
* Constants are sized, and widths change only through casts or explicit slices, so the Verilator
  WIDTH warnings stay off.
* ``valid`` never depends combinationally on ``ready``, and a payload holds while ``valid`` is
  high and ``ready`` low.
* A ``verilator lint_off`` covers the fewest lines possible, names one rule and carries a comment
  giving the reason.

Comments
--------

A complex module starts with two to four sentences on its purpose and operation, and other files
with one short line. Most comments are short labels for the block below. A longer comment is kept
for what a reader would not expect, such as a hazard, a workaround or a timing exception.
