rtl/prim/prim_sync.sv
rtl/prim/prim_pulse_sync.sv
rtl/prim/prim_reset_sync.sv
rtl/prim/prim_clock_gate.sv
rtl/prim/prim_clock_div.sv
rtl/prim/prim_ram_sdp.sv
rtl/prim/prim_ram_dc.sv
rtl/prim/prim_rom.sv
rtl/prim/prim_fifo_sync.sv
rtl/prim/prim_gray_pkg.sv
rtl/prim/prim_fifo_async.sv
