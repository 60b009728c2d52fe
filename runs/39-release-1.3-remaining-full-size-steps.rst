Release 1.3, remaining full-size steps
======================================

``make -k -j4 rate-runs coverage netlist-smoke four-state four-state-planted ooc-all
refused-beat-planted`` in a clean clone of 907acb2, the full-size steps that release run two did
not reach. 907acb2 has the RTL and flow of 9760051 except that the netlist smoke run synthesizes
without the identity ROM's content. The invocation passed (status 0) in 38 min 14 s, beside the
last place and route of release run two. It is not the single ``make full`` of a release commit,
which release 1.3 still lacks.

======================  ==============================================================
Step                    Result
======================  ==============================================================
rate runs               8 cases, 0 problems; 979.75 Mb/s per port aligned, 979.97
                        unaligned and in LFSR order, the same in the standard mode;
                        marked 972.27 Mb/s per port
loss runs               123 responses lost in each mode (75 random, 16 first, 16 middle,
                        16 last), every READ complete, 93.5 to 94.8% of the lossless
                        rate accepted, 3,699.07 and 3,699.02 Mb/s in all
coverage                97.2% of 1,554 line points, 155 of 155 tests
netlist smoke           3 of 3 on a netlist of 168 block RAMs
four-state              pass, 333 probes, the planted parser fault stops the run
refused beat planted    the smoke tests stop on the refused-beat assertion
out of context          every unit a third faster than its clock (table in the README)
======================  ==============================================================

The lowest covered files are prim_ram_sdp (87.0%) and host_port (92.2%); their uncovered lines
were not examined one by one. The out-of-context engine reached 73.30 MHz
against 76.62 at release 1.2 with the same logic apart from the zero-extended host tag, which
shows how far the placer alone moves that figure.
