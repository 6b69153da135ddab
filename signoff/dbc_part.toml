include = "signoff/dbc_part.limits.toml"
design = "designs/dbc_part.json"

[files]
synth = "build/dbc_part/synth.v"
odb = "build/dbc_part/final.odb"
gds = "build/dbc_part/final.gds"

# PORT BUDGETS
# The top's budgets with the top's own share taken out, as derived in the run record on budgets.
[[timing.port]]
name = ["fe_*"]
modes = ["func", "mbist"]
input_ns = [0.02, 0.49]

[[timing.port]]
name = ["rec_ready", "cfg_req", "cfg_we", "cfg_addr*", "cfg_wdata*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = ["rst_n", "ts_sync", "trig_stop", "mbist_en", "mbist_clear", "mbist_we", "mbist_re", "mbist_addr*", "mbist_data"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["rec_valid", "rec_data*", "cfg_ack", "cfg_rdata*", "cfg_ready", "evt_*", "mbist_fail*"]
modes = ["func", "mbist"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["scan_in*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.75]

[[timing.port]]
name = ["scan_out*"]
modes = ["func", "mbist"]
output_ns = [0.0, 0.75]

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["clk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[mode]]
name = "func"
sdc = ["constraints/dbc_part/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dbc_part/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/dbc_part/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/dbc_part/mbist.sdc"]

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops before placement and the chains are stitched after it"

[[allow]]
what = "latch"
names = ["scan_chain*_lockup*"]
reason = "scan lockup latches, open while clk is low, at the chain's clock-domain crossings and partition chain ends"

[[allow]]
what = "constant_output"
names = ["evt_burst[1]"]
reason = "the record queue lets out one record a cycle, so evt_burst counts 0 or 1 and its upper bit is tied low; the port keeps the two-bit width of the interface"

[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]"]
reason = "the configuration registers are 32-bit words, so the byte address bits are ignored as the interface states"

[[allow]]
what = "unread_input"
names = ["fe_ca[13]", "fe_ca[27]", "fe_ca[41]", "fe_ca[55]"]
reason = "CA13 of each slot carries no field that the decoder uses: command codes, bank, column and mode-register fields lie in CA[12:0]"
