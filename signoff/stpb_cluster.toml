# Sign-off configuration of stpb_cluster
include = "signoff/stpb_cluster.limits.toml"
design = "design.json"
patience = 4
related_clocks = [["core_clk", "cfg_clk"]]

# the flow's folders; a run on another build gives -D pnr=... -D synth=...
[vars]
pnr = "build/pnr"
synth = "build/synth"

[files]
synth = "$synth/stpb_cluster.v"
def = "$pnr/10_eco.def"
gds = "$pnr/stpb_cluster.gds"

# functional mode is the main mode
[[mode]]
name = "func"
sdc = ["constraints/stpb_cluster.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/stpb_cluster.shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/lib/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# address, mask, data and select inputs of every SRAM
[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*", "*u_macro/din0*", "*u_macro/csb0", "*u_macro/csb1", "*u_macro/web0"]
reason = "the SRAM view limits these inputs to 0.04 ns at the slow corner, which no approved cell meets even at the 6.9 fF pin; the constraints set their own limit"

# test ports in functional mode: scan_in reaches the scan flops' data pins even with scan_en held
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.6]
output_ns = [0.0, 2.6]
[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 2.6]

# shift mode at 20 MHz: every port gets a fifth of the 50 ns period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# scan chains are stitched by the flow after the first global placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the scan output gates are added after synthesis"

# core_rst_n asserts asynchronously and is released through its two-flop synchronizer
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["*u_core_reset_sync*"]
modes = ["func"]
reason = "outside reset pin into the core logic, asserted asynchronously and released by a two-flop synchronizer on core_clk"

# the AXI engine samples core_rst_n on both edges by a two-flop synchronizer of its own
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["*u_core_reset_cfg_sync*"]
modes = ["func"]
reason = "outside reset pin into the AXI engine, taken on both edges by a two-flop synchronizer on cfg_clk whose output holds the AXI readies low synchronously"

# cfg_rst_n is sampled on assertion and release by a two-flop synchronizer
[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
modes = ["func"]
reason = "outside reset pin, taken on both edges by a two-flop synchronizer on cfg_clk whose output resets the AXI engine synchronously"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "test mode bypasses the synchronizers so that the tester drives the resets"

# cfg_phase stuck: each register write is applied twice and same-cycle events are lost
[[fault]]
patch = "tests/faults/cfg_phase_stuck.patch"
fails = "bench"

# the reject queue reads the live bit of the wrong entry
[[fault]]
patch = "tests/faults/reject_live_index.patch"
fails = "bench"

# the write data phase closes before a zero-length transfer's Data FIS
[[fault]]
patch = "tests/faults/write_close_early.patch"
fails = "bench"

# a DMA Setup is routed at its last dword, late for the data behind it
[[fault]]
patch = "tests/faults/dma_setup_late_route.patch"
fails = "bench"

# dwords that arrive after their owner's release are not written, so a started frame is cut short
[[fault]]
patch = "tests/faults/release_rest_unwritten.patch"
fails = "bench"

# a drive frame counts against its owner only at its last dword
[[fault]]
patch = "tests/faults/frame_counted_at_end.patch"
fails = "bench"

# the serializer issues again once READ LOG EXT has left
[[fault]]
patch = "tests/faults/issue_during_log_wait.patch"
fails = "bench"

# a log answer steps on a stalled cycle inside its frame
[[fault]]
patch = "tests/faults/log_answer_stall_step.patch"
fails = "bench"

# the slave answers every access with OKAY
[[allow]]
what = "constant_output"
names = ["axi_bresp", "axi_rresp"]
reason = "the interface specifies every AXI response as OKAY (00); unmapped addresses read zero and ignore writes"

# registers are 32-bit words, so the byte offset within a word is not decoded
[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "the interface ignores address bits 1:0; every register is a 32-bit word and byte lanes are chosen by the strobes"
