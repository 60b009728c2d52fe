esino-rdma documentation
========================

The read-response reassembler prototype is described in these documents. The specification
comes first, and the RTL and the testbench are written from it.

========================  =================================================
Document                  Content
========================  =================================================
Specification             units, data paths, rates, margins, latency bounds,
                          ECN notification point
Responder engine          the engine rules
Engine microarchitecture  tables, operation unit, stalls, widths and RAM use
RoCEv2 framing            headers, opcodes, AETH, iCRC and FCS as used
Host side                 host interface, crossbar, bridges, SDRAM
Clocks and resets         clocks, crossings, resets, clock monitor
Verification plan         the test or run for each rule
Interface description     registers, host port protocol, trace entries,
                          contention outcomes, pins
Trace file                trace file format, readout, simulation monitor,
                          compare
Lab bring-up guide        the board brought up with esino-lab, from
                          configuration to a READ served, load and read
                          rates
Unit interfaces           unit boundaries and shared formats
Pin and bank plan         pins, banks and I/O standards
I/O timing                timing budgets of the external interfaces
Floorplan                 placement of the units
Protocol models           the Murphi models and what they found
Design review             review findings and their fixes
Coding rule               SystemVerilog subset, naming and reset style
========================  =================================================
