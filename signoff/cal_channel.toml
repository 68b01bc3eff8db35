# Channel partition sign-off

include = "signoff/cal_channel.limits.toml"
design = "designs/cal_channel.json"

[files]
synth = "build/cal_channel/results/1_2_yosys.v"
odb = "build/cal_channel/results/6_final.odb"
gds = "build/cal_channel/results/6_final.gds"

# Modes, the main one first
[[mode]]
name = "wb"
sdc = ["constraints/cal_channel_wb.sdc"]

[[mode]]
name = "nr"
sdc = ["constraints/cal_channel_nr.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cal_channel_shift.sdc"]

# Port budgets of this level, derived from the top's in the constraints
[[timing.port]]
name = "adc_*"
input_ns = [0.0, 0.450]
against = "pin"

[[timing.port]]
name = "core_rst_n"
input_ns = [0.0, 0.350]

[[timing.port]]
name = "cfg_rdata*"
output_ns = [0.0, 0.350]

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 0.250]

[[timing.port]]
name = "fifo_*"
output_ns = [0.0, 0.350]

[[timing.port]]
name = "cap_*"
output_ns = [0.0, 0.400]

[[timing.port]]
name = "ddc_*"
output_ns = [0.0, 0.440]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 3.300]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 3.300]

[[timing.port]]
name = "scan_out*"
modes = ["wb", "nr"]
output_ns = [0.0, 0.350]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# The top's bench instantiates the SRAM wrappers around this partition
[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_*", "u_fifo.read_*", "u_fifo.overflow_toggle", "u_fifo.restart_request", "u_fifo.restart_acknowledge"]
reason = "Gray pointers of the converter FIFO in both directions, the overflow toggle, and the restart request and its acknowledge, each into a two-flop synchronizer. A pointer's top Gray bit equals its binary bit, and synthesis keeps either register for it, so both pointers are named"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.storage"]
reason = "FIFO words are read only at addresses that the synchronized write pointer covers, so they are stable when read"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["wb", "nr"]
reason = "rst_n is asserted asynchronously and released through the dclk reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode holds the dclk reset synchronizer's output released in shift, so rst_n reaches no register there"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis, and the RTL ties scan_out low"
