# ----------------------------------------------------------------------------
# aizawl_msd.toml  Sign-off configuration of the flat block
# ----------------------------------------------------------------------------

include = "signoff/aizawl_msd.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/synth/aizawl_msd.v"
odb   = "build/pnr/6_final.odb"
gds   = "build/pnr/6_final.gds"

# ----------------------------------------------------------------------------
# Bench run of the release bound
# ----------------------------------------------------------------------------

# The bench holds twelve runs at most, so release_in_walk runs as a bench of
# its own with the same top.
[[extra_bench]]
top      = "aizawl_msd_tb"
files    = ["tb/aizawl_msd_tb.sv"]
plusargs = ["+test=release_in_walk"]

# table_fill's drops are recorded. Eight regions with older keys stay open to
# the end of the walk, so with a 24-entry window the key order itself drops
# 480 of its regions, as an exact bound does in the reference model.
[[goal]]
figure = "bench_table_fill_region_drops"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["sdc/aizawl_msd_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["sdc/aizawl_msd_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["sdc/aizawl_msd_capture.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# ----------------------------------------------------------------------------
# SRAM pins held to the SDC's slew limit
# ----------------------------------------------------------------------------

# The SRAM's Liberty (typical view only) limits its address and write-mask
# pins to 0.04 ns, an edge that no sky130hd cell gives at the slow corner
# and few at the fast one. The SDC's 0.75 ns limit holds them instead, and
# the flow repairs against that limit with a run-time copy of the view that
# leaves the pin limit out (with it, repair_design stops at RSZ-0090).
[[timing.macro_pin]]
name   = ["u_tbuf/u_buf_*/u_macro/addr0*", "u_tbuf/u_buf_*/u_macro/addr1*", "u_tbuf/u_buf_*/u_macro/wmask0*",
          "u_rtab/u_ram_*/u_macro/addr0*", "u_rtab/u_ram_*/u_macro/addr1*", "u_rtab/u_ram_*/u_macro/wmask0*"]
reason = "the SRAM's 0.04 ns limit on address and mask pins is met by no sky130hd cell at the slow corner; the SDC's 0.75 ns limit holds them"

# ----------------------------------------------------------------------------
# Scan, added after synthesis
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace plain flops and the chains are stitched by placement after synthesis"

# ----------------------------------------------------------------------------
# Outputs held constant
# ----------------------------------------------------------------------------

# Synthesis now carries constants across module boundaries, so it sees
# that the merger never sets these bits of a region word.
[[allow]]
what   = "constant_output"
names  = ["defect_data[40]", "defect_data[41]", "defect_data[42]", "defect_data[43]"]
reason = "bits 43:40 of the region word are zero in the specification's format"

# ----------------------------------------------------------------------------
# Registers that synthesis renamed
# ----------------------------------------------------------------------------

# The sort window keeps its 24 entries in two unpacked arrays (9-bit
# addresses, 60-bit words). Synthesis widens each into three words of eight
# entries (entry_address[0..2][0..71], entry_word[0..2][0..479]), so the bit
# names no longer say which entry a flop holds and the comparison with the
# RTL paired them wrongly (1,449 on each side unpaired, 232 differing). The
# registers' logic still rests on the check's random runs; equiv compares
# them with the synthesized netlist by name.
[[retimed]]
registers = ["u_window.entry_address*", "u_window.entry_word*"]
reason    = "synthesis widens the sort window's two entry arrays into eight-entry words and renames every bit"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# Capture: reset bypass
[[crossing]]
scheme = "other"
from   = ["rst_rd_n", "rst_core_n", "rst_ring_n"]
modes  = ["capture"]
reason = "in test_mode each reset port bypasses its synchronizers and reaches its registers directly, and the tester changes it only outside capture windows, timed on scan_clk"

# Capture: tester ports
[[crossing]]
scheme   = "qualified"
from     = ["rd_valid", "rd_sample", "rd_strobe", "rd_lock", "rd_gate", "rd_index"]
gated_by = ["u_clock_rd.u_sync_trigger.q"]
modes    = ["capture"]
reason   = "the tester sets the read-channel inputs before it raises occ_trigger_rd and holds them, and the clk_rd gate opens only after the trigger has passed the controller's synchronizer"

[[crossing]]
scheme   = "qualified"
from     = ["defect_ready"]
gated_by = ["u_clock_core.u_sync_trigger.q"]
modes    = ["capture"]
reason   = "the tester sets defect_ready before it raises occ_trigger_core and holds it, and the clk_core gate opens only after the trigger has passed the controller's synchronizer"

[[crossing]]
scheme = "static"
from   = ["u_port.defect_valid", "u_port.defect_data"]
to     = ["defect_valid", "defect_data"]
modes  = ["capture"]
reason = "the tester strobes the defect stream one scan_clk period after the capture window, when the clk_core gate is closed again and the port registers hold"

# Capture: chain ends of the fast domains. Chains are stitched by placement,
# so these are the last registers of the chains of the current layout.
[[crossing]]
scheme = "static"
from   = ["u_builder.record_valid", "u_status_rd.source_hold", "u_config_core.u_sync_request.q",
          "u_merger.join_limits", "u_port.regions", "u_merger.age_bucket", "u_tbuf.u_buf_a_hi.rdata"]
to     = ["scan_out"]
modes  = ["capture"]
reason = "the tester strobes scan_out only after the capture window, when the domain's gate is closed again and the chain's last register holds"

# Function: chain ends
[[crossing]]
scheme = "other"
from   = ["u_builder.record_valid", "u_status_rd.source_hold", "u_config_core.u_sync_request.q",
          "u_merger.join_limits", "u_port.regions", "u_merger.age_bucket", "u_tbuf.u_buf_a_hi.rdata",
          "u_ring.ring_out_data"]
to     = ["scan_out"]
modes  = ["func"]
reason = "scan_out is strobed only in shift and after capture, so its value in function is never observed"

# Resets
[[crossing]]
scheme = "reset"
from   = ["rst_rd_n", "rst_core_n", "rst_ring_n"]
reason = "each reset port is asserted asynchronously and released through its own domain's two-stage synchronizer"

# Capture triggers
[[crossing]]
scheme = "synchroniser"
from   = ["occ_trigger_rd", "occ_trigger_core"]
reason = "the trigger passes the controller's two-stage synchronizer on the free-running functional clock"

# Event FIFO
[[crossing]]
scheme = "synchroniser"
from   = ["u_fifo.write_gray", "u_fifo.read_gray"]
reason = "Gray pointers through two flops each; the read pointer's Gray copy keeps its own top bit, since it is held through a read-side reset while the read address clears"

[[crossing]]
scheme = "synchroniser"
from   = ["u_fifo.write_ready", "u_fifo.write_hold", "u_fifo.read_ready", "u_fifo.read_hold"]
reason = "ready and hold levels of the reset handshake through two flops each, and a side leaves its hold only after it has seen the other side's state"

[[crossing]]
scheme   = "qualified"
from     = ["u_fifo.entry"]
gated_by = ["u_fifo.u_write_pointer_sync.q", "u_fifo.u_write_state_sync.q"]
reason   = "a FIFO word is read only after the Gray write pointer that passes it has come through two flops, and it is written again only after the read pointer has come back the same way"

# Bundle transfers
[[crossing]]
scheme = "synchroniser"
from   = ["u_config_rd.request", "u_config_rd.acknowledge", "u_config_core.request", "u_config_core.acknowledge",
          "u_status_rd.request", "u_status_rd.acknowledge", "u_status_core.request", "u_status_core.acknowledge"]
reason = "request and acknowledge toggles, each through two flops and one register more, so that a toggle cleared by a reset arrives after the hold level that masks it"

[[crossing]]
scheme = "synchroniser"
from   = ["u_config_rd.source_hold", "u_config_rd.destination_ready", "u_config_rd.destination_hold",
          "u_config_core.source_hold", "u_config_core.destination_ready", "u_config_core.destination_hold",
          "u_status_rd.source_hold", "u_status_rd.destination_ready", "u_status_rd.destination_hold",
          "u_status_core.source_hold", "u_status_core.destination_ready", "u_status_core.destination_hold"]
reason = "reset handshake levels through two flops each; a side resets only its own registers and learns of the other side's reset from these levels, and each hold lasts until the other side has seen it"

[[crossing]]
scheme   = "qualified"
from     = ["u_config_rd.holding", "u_config_core.holding", "u_status_rd.holding", "u_status_core.holding"]
gated_by = ["u_config_rd.u_sync_request.q", "u_config_core.u_sync_request.q", "u_status_rd.u_sync_request.q",
            "u_status_core.u_sync_request.q"]
reason   = "the bundle's data is held while the request toggle crosses and is taken only after it, and it is reloaded only once the acknowledge has come back"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
workload = "test=workload"

# The SRAM's Liberty carries no usable power figure; each macro is taken at
# 5 mW, the requirements' figure for the static drop.
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0

# ----------------------------------------------------------------------------
# Coverage exclusions
# ----------------------------------------------------------------------------

# The region that C[j] already belongs to was joined in the running walk, at
# an age below 16, so a merge that reaches the age limit always keeps the
# previous event's older region, and the x arm of these two lines cannot be
# reached. An exclusion matches whole lines, so the r arm, which long_region
# reaches, is left out with it.
[[coverage.exclude]]
module = "msd_merger"
text   = ["emit_track = r_survives ? r_first_track : x_first_track",
          "emit_address = r_survives ? p_entry[57:49] : x_entry[57:49]"]
reason = "a merge split at the age limit always has the previous event's region as survivor"
