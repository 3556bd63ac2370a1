include = ["signoff/rebun_tas.limits.toml", "signoff/rebun_tas.power.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# DECKS
# The kit's extra rules are left out, as a release run leaves them out for a block of over 10,000 cells. On this
# die one of their six parts took 22 minutes on one core and another had not ended after 35 (a trial on the layout
# before detailed routing), the main deck aside.
[decks]
extra_rules = false

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The SRAM's Liberty states A_DOUT's max_capacitance in farads under a pF unit (6.4e-14 pF), a limit that no load
# meets. The pins are held to their load table's range, 0.064 pF, which the flow's run-time copy of the view uses.
[[timing.macro_pin]]
name = ["calendar.gen_sram*.sram.memory/A_DOUT*"]
reason = "SRAM read data pins whose Liberty max_capacitance is written in the wrong unit"

# PORTS OUTSIDE THE SPECIFICATION'S BUDGETS
# The tester drives scan and test pins with the same cell as the functional inputs, and 2 ns of its 40 ns shift period.
[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_2"
load_ff = 15

[[timing.port]]
name = "test_mode"
modes = ["func", "shift"]
input_ns = [0.0, 2.0]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "*clk"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "*rst_n"
driver = "sg13g2_buf_2"

# Functional pins keep their functional budgets while the block shifts.
[[timing.port]]
name = "qm_*"
modes = ["shift"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_2"
load_ff = 15

[[timing.port]]
name = "gnt_*"
modes = ["shift"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver = "sg13g2_buf_2"
load_ff = 15

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 4.6]
output_ns = [0.0, 4.6]
driver = "sg13g2_buf_2"
load_ff = 15

[[timing.port]]
name = "time_ns*"
modes = ["shift"]
input_ns = [0.0, 3.6]
driver = "sg13g2_buf_2"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops after the floorplan and are stitched after global placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset pin, asserted asynchronously and released through the core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["time_rst_n"]
modes = ["func"]
reason = "time domain reset pin, released through its three-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["time_sync.toggle_q", "time_sync.time_out_of_reset_q"]
to = ["time_sync.toggle_sync.*", "time_sync.time_reset_seen_sync.*"]
reason = "sample toggle and time reset level into clk"

[[crossing]]
scheme = "synchroniser"
from = ["time_sync.ack_sync.d"]
reason = "sample acknowledge back into time_clk; synthesis names the core_toggle_q register after the synchronizer's input net"

[[crossing]]
scheme = "qualified"
from = ["time_sync.sample_q*"]
reason = "held time sample, captured only when the synchronized toggle differs from the core copy"

[[crossing]]
scheme = "other"
from = ["rst_n", "time_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses both reset synchronizers while the chains shift"
