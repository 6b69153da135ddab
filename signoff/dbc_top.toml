include = ["signoff/dbc_top.limits.toml", "signoff/dbc_top_power.toml"]
design = "designs/dbc_top.json"

[files]
synth = "build/dbc_top/synth.v"
odb = "build/dbc_top/final.odb"
gds = "build/dbc_top/final.gds"

# SCAN PORTS IN FUNCTIONAL MODES
# The scan ports keep 40% of the clk period in func and mbist. The setup of scan_in gets two cycles there, because with
# scan_en at 0 the chain heads' SI cannot change a register (func.sdc), and scan_out is held by its test_mode gate.
[[timing.port]]
name = ["scan_in*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["scan_out*"]
modes = ["func", "mbist"]
output_ns = [0.0, 0.4]

[[mode]]
name = "func"
sdc = ["constraints/dbc_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dbc_top/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/dbc_top/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/dbc_top/mbist.sdc"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name = "dbc_part"
lef = "build/dbc_part/dbc_part.lef"
gds = "build/dbc_part/final.gds"
lib = { slow = "build/dbc_part/dbc_part_SS.lib", typical = "build/dbc_part/dbc_part_TT.lib", fast = "build/dbc_part/dbc_part_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops before placement and the chains are stitched after it"

[[crossing]]
scheme = "reset"
from = ["rst_n", "s_axi_aresetn"]
reason = "outside resets, asynchronous at the pins, each taken only by a two-register synchronizer on clk"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 TAP reset, which clears the TAP registers directly; the TAP leaves Test-Logic-Reset only on tck edges with TMS low, long after the release"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap/run_q_reg"]
reason = "MBIST run, a level from the TAP, synchronized on clk by the sequencer"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist_seq/status_q_reg*"]
reason = "MBIST status, a two-bit code of idle, busy and done in which every step flips one bit, synchronized bit by bit on tck by the TAP. Steps are at least one core cycle apart, the crossing's bound, so the TAP always takes a code that the sequencer held"

[[crossing]]
scheme = "qualified"
from = ["u_mbist_seq/fail_q_reg*"]
gated_by = ["u_tap/u_status0_sync/q_reg", "u_tap/u_status1_sync/q_reg"]
reason = "the fail bits load only after done has been low for over a microsecond and a core reset leaves them, and the TAP captures them only while the synchronized status decodes as done"

[[crossing]]
scheme = "static"
from = ["u_part*.evt_burst"]
to = ["u_sc_counters.increment_q_reg"]
reason = "the partition ties evt_burst[1] low (its record queue lets out one record a cycle), so its view gives that pin no clock arc and nothing crosses; evt_burst[0] is timed on clk"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "the registers are 32-bit words at byte offsets, so the AXI4-Lite address bits 1:0 are ignored, as the interface states (Conventions)"

[[allow]]
what = "latch"
names = ["scan_chain*_lockup*"]
reason = "scan lockup latches, open while clk is low, at the chain's clock-domain crossings and partition chain ends"

[[rebuilt]]
committed = "signoff/dbc_top_power.toml"
built = "build/dbc_top/dbc_top_power.toml"
