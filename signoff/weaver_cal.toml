# Weaver-CAL top sign-off

include = "signoff/weaver_cal.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/weaver_cal/results/1_2_yosys.v"
odb = "build/weaver_cal/results/6_final.odb"
gds = "build/weaver_cal/results/6_final.gds"

# Modes, the main one first
[[mode]]
name = "wb"
sdc = ["constraints/weaver_cal_wb.sdc"]

[[mode]]
name = "nr"
sdc = ["constraints/weaver_cal_nr.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/weaver_cal_shift.sdc"]

# Forwarded core clocks
# The down-converter and the reference generator capture ddc and
# ref_tready with these, so they take core_clk's period and uncertainty.
[[timing.clock]]
name = "core_clk_*"
modes = ["wb"]
period_ns = 0.941176
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "core_clk_*"
modes = ["nr"]
period_ns = 1.017253
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "core_clk_*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Port budgets outside the specified modes
# In shift the functional ports keep their budgets against the clocks that
# replace theirs, and in the functional modes the scan outputs carry
# functional values.
[[timing.port]]
name = "adc*"
modes = ["shift"]
input_ns = [0.060, 0.420]

[[timing.port]]
name = "ddc*"
modes = ["shift"]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "ref_*"
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_out*"
modes = ["wb", "nr"]
output_ns = [0.0, 0.100]

# Macros
[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

[[macro]]
name = "cal_channel"
lef = "build/cal_channel/results/cal_channel.lef"
gds = "build/cal_channel/results/6_final.gds"
lib = { slow = "build/cal_channel/results/cal_channel_slow.lib", typical = "build/cal_channel/results/cal_channel_typical.lib", fast = "build/cal_channel/results/cal_channel_fast.lib" }

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request_toggle", "u_registers.acknowledge_toggle", "u_registers.core_ready"]
reason = "toggle handshake between pclk and core_clk, and the core's ready flag, each into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.clk_sel"]
reason = "clock select from pclk into a falling-edge synchronizer on each PLL clock inside the clock mux"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_mux.wb_open", "u_clock_mux.nr_open"]
reason = "each gate's open state into the other PLL clock's falling-edge synchronizer, and into the status synchronizers of core_clk and pclk"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_write", "u_apb.request_address", "u_apb.request_data", "u_registers.response_data"]
reason = "request and response words are held stable while their toggle passes the synchronizer, and are read only after it"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_clock_mux.nr_open"]
reason = "rst_n closes the NR gate asynchronously, which the gate's latch keeps glitch-free, so that core_clk returns to clk_wb during reset. The reset value equals the gate state's next value while the select is at its reset value, so the release changes nothing"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_channel0.rst_n", "u_channel1.rst_n", "u_channel2.rst_n", "u_channel3.rst_n"]
reason = "each partition takes rst_n raw and releases it through a reset synchronizer on its dclk (Specification, Resets), which the partition's own sign-off judges (crossings in signoff/cal_channel.toml); the top does not search inside a hardened partition"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["wb", "nr"]
reason = "both resets are asserted asynchronously and released through reset synchronizers, and rst_n also resets the clock mux's own flops"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode holds every reset synchronizer's output released in shift, so the resets reach only the clock mux's flops there"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis, and the RTL ties the top's scan outputs low"

# Power feed
# Bumps land on the M9 straps of flow/weaver_cal/pdn.tcl, whose centres lie
# at x = 7.2 + 20k um for VDD and 4.0 + 20k um for VSS. Bump rows are 20 um
# apart and alternate between the rails, so each rail's bumps are 40 um
# apart and staggered from row to row. The two rows over the SRAM band
# take a bump on every strap of their rail. Each bump enters as five points
# along its strap under the 16 um pad.
[power]
sources.VDD = [
  ["M9", 7.2, 6.0], ["M9", 7.2, 9.0], ["M9", 7.2, 12.0], ["M9", 7.2, 15.0], ["M9", 7.2, 18.0],
  ["M9", 47.2, 6.0], ["M9", 47.2, 9.0], ["M9", 47.2, 12.0], ["M9", 47.2, 15.0], ["M9", 47.2, 18.0],
  ["M9", 87.2, 6.0], ["M9", 87.2, 9.0], ["M9", 87.2, 12.0], ["M9", 87.2, 15.0], ["M9", 87.2, 18.0],
  ["M9", 127.2, 6.0], ["M9", 127.2, 9.0], ["M9", 127.2, 12.0], ["M9", 127.2, 15.0], ["M9", 127.2, 18.0],
  ["M9", 167.2, 6.0], ["M9", 167.2, 9.0], ["M9", 167.2, 12.0], ["M9", 167.2, 15.0], ["M9", 167.2, 18.0],
  ["M9", 207.2, 6.0], ["M9", 207.2, 9.0], ["M9", 207.2, 12.0], ["M9", 207.2, 15.0], ["M9", 207.2, 18.0],
  ["M9", 247.2, 6.0], ["M9", 247.2, 9.0], ["M9", 247.2, 12.0], ["M9", 247.2, 15.0], ["M9", 247.2, 18.0],
  ["M9", 287.2, 6.0], ["M9", 287.2, 9.0], ["M9", 287.2, 12.0], ["M9", 287.2, 15.0], ["M9", 287.2, 18.0],
  ["M9", 327.2, 6.0], ["M9", 327.2, 9.0], ["M9", 327.2, 12.0], ["M9", 327.2, 15.0], ["M9", 327.2, 18.0],
  ["M9", 27.2, 46.0], ["M9", 27.2, 49.0], ["M9", 27.2, 52.0], ["M9", 27.2, 55.0], ["M9", 27.2, 58.0],
  ["M9", 67.2, 46.0], ["M9", 67.2, 49.0], ["M9", 67.2, 52.0], ["M9", 67.2, 55.0], ["M9", 67.2, 58.0],
  ["M9", 107.2, 46.0], ["M9", 107.2, 49.0], ["M9", 107.2, 52.0], ["M9", 107.2, 55.0], ["M9", 107.2, 58.0],
  ["M9", 147.2, 46.0], ["M9", 147.2, 49.0], ["M9", 147.2, 52.0], ["M9", 147.2, 55.0], ["M9", 147.2, 58.0],
  ["M9", 187.2, 46.0], ["M9", 187.2, 49.0], ["M9", 187.2, 52.0], ["M9", 187.2, 55.0], ["M9", 187.2, 58.0],
  ["M9", 227.2, 46.0], ["M9", 227.2, 49.0], ["M9", 227.2, 52.0], ["M9", 227.2, 55.0], ["M9", 227.2, 58.0],
  ["M9", 267.2, 46.0], ["M9", 267.2, 49.0], ["M9", 267.2, 52.0], ["M9", 267.2, 55.0], ["M9", 267.2, 58.0],
  ["M9", 307.2, 46.0], ["M9", 307.2, 49.0], ["M9", 307.2, 52.0], ["M9", 307.2, 55.0], ["M9", 307.2, 58.0],
  ["M9", 347.2, 46.0], ["M9", 347.2, 49.0], ["M9", 347.2, 52.0], ["M9", 347.2, 55.0], ["M9", 347.2, 58.0],
  ["M9", 7.2, 86.0], ["M9", 7.2, 89.0], ["M9", 7.2, 92.0], ["M9", 7.2, 95.0], ["M9", 7.2, 98.0],
  ["M9", 27.2, 86.0], ["M9", 27.2, 89.0], ["M9", 27.2, 92.0], ["M9", 27.2, 95.0], ["M9", 27.2, 98.0],
  ["M9", 47.2, 86.0], ["M9", 47.2, 89.0], ["M9", 47.2, 92.0], ["M9", 47.2, 95.0], ["M9", 47.2, 98.0],
  ["M9", 67.2, 86.0], ["M9", 67.2, 89.0], ["M9", 67.2, 92.0], ["M9", 67.2, 95.0], ["M9", 67.2, 98.0],
  ["M9", 87.2, 86.0], ["M9", 87.2, 89.0], ["M9", 87.2, 92.0], ["M9", 87.2, 95.0], ["M9", 87.2, 98.0],
  ["M9", 107.2, 86.0], ["M9", 107.2, 89.0], ["M9", 107.2, 92.0], ["M9", 107.2, 95.0], ["M9", 107.2, 98.0],
  ["M9", 127.2, 86.0], ["M9", 127.2, 89.0], ["M9", 127.2, 92.0], ["M9", 127.2, 95.0], ["M9", 127.2, 98.0],
  ["M9", 147.2, 86.0], ["M9", 147.2, 89.0], ["M9", 147.2, 92.0], ["M9", 147.2, 95.0], ["M9", 147.2, 98.0],
  ["M9", 167.2, 86.0], ["M9", 167.2, 89.0], ["M9", 167.2, 92.0], ["M9", 167.2, 95.0], ["M9", 167.2, 98.0],
  ["M9", 187.2, 86.0], ["M9", 187.2, 89.0], ["M9", 187.2, 92.0], ["M9", 187.2, 95.0], ["M9", 187.2, 98.0],
  ["M9", 207.2, 86.0], ["M9", 207.2, 89.0], ["M9", 207.2, 92.0], ["M9", 207.2, 95.0], ["M9", 207.2, 98.0],
  ["M9", 227.2, 86.0], ["M9", 227.2, 89.0], ["M9", 227.2, 92.0], ["M9", 227.2, 95.0], ["M9", 227.2, 98.0],
  ["M9", 247.2, 86.0], ["M9", 247.2, 89.0], ["M9", 247.2, 92.0], ["M9", 247.2, 95.0], ["M9", 247.2, 98.0],
  ["M9", 267.2, 86.0], ["M9", 267.2, 89.0], ["M9", 267.2, 92.0], ["M9", 267.2, 95.0], ["M9", 267.2, 98.0],
  ["M9", 287.2, 86.0], ["M9", 287.2, 89.0], ["M9", 287.2, 92.0], ["M9", 287.2, 95.0], ["M9", 287.2, 98.0],
  ["M9", 307.2, 86.0], ["M9", 307.2, 89.0], ["M9", 307.2, 92.0], ["M9", 307.2, 95.0], ["M9", 307.2, 98.0],
  ["M9", 327.2, 86.0], ["M9", 327.2, 89.0], ["M9", 327.2, 92.0], ["M9", 327.2, 95.0], ["M9", 327.2, 98.0],
  ["M9", 347.2, 86.0], ["M9", 347.2, 89.0], ["M9", 347.2, 92.0], ["M9", 347.2, 95.0], ["M9", 347.2, 98.0],
]
sources.VSS = [
  ["M9", 24.0, 26.0], ["M9", 24.0, 29.0], ["M9", 24.0, 32.0], ["M9", 24.0, 35.0], ["M9", 24.0, 38.0],
  ["M9", 64.0, 26.0], ["M9", 64.0, 29.0], ["M9", 64.0, 32.0], ["M9", 64.0, 35.0], ["M9", 64.0, 38.0],
  ["M9", 104.0, 26.0], ["M9", 104.0, 29.0], ["M9", 104.0, 32.0], ["M9", 104.0, 35.0], ["M9", 104.0, 38.0],
  ["M9", 144.0, 26.0], ["M9", 144.0, 29.0], ["M9", 144.0, 32.0], ["M9", 144.0, 35.0], ["M9", 144.0, 38.0],
  ["M9", 184.0, 26.0], ["M9", 184.0, 29.0], ["M9", 184.0, 32.0], ["M9", 184.0, 35.0], ["M9", 184.0, 38.0],
  ["M9", 224.0, 26.0], ["M9", 224.0, 29.0], ["M9", 224.0, 32.0], ["M9", 224.0, 35.0], ["M9", 224.0, 38.0],
  ["M9", 264.0, 26.0], ["M9", 264.0, 29.0], ["M9", 264.0, 32.0], ["M9", 264.0, 35.0], ["M9", 264.0, 38.0],
  ["M9", 304.0, 26.0], ["M9", 304.0, 29.0], ["M9", 304.0, 32.0], ["M9", 304.0, 35.0], ["M9", 304.0, 38.0],
  ["M9", 344.0, 26.0], ["M9", 344.0, 29.0], ["M9", 344.0, 32.0], ["M9", 344.0, 35.0], ["M9", 344.0, 38.0],
  ["M9", 4.0, 66.0], ["M9", 4.0, 69.0], ["M9", 4.0, 72.0], ["M9", 4.0, 75.0], ["M9", 4.0, 78.0],
  ["M9", 44.0, 66.0], ["M9", 44.0, 69.0], ["M9", 44.0, 72.0], ["M9", 44.0, 75.0], ["M9", 44.0, 78.0],
  ["M9", 84.0, 66.0], ["M9", 84.0, 69.0], ["M9", 84.0, 72.0], ["M9", 84.0, 75.0], ["M9", 84.0, 78.0],
  ["M9", 124.0, 66.0], ["M9", 124.0, 69.0], ["M9", 124.0, 72.0], ["M9", 124.0, 75.0], ["M9", 124.0, 78.0],
  ["M9", 164.0, 66.0], ["M9", 164.0, 69.0], ["M9", 164.0, 72.0], ["M9", 164.0, 75.0], ["M9", 164.0, 78.0],
  ["M9", 204.0, 66.0], ["M9", 204.0, 69.0], ["M9", 204.0, 72.0], ["M9", 204.0, 75.0], ["M9", 204.0, 78.0],
  ["M9", 244.0, 66.0], ["M9", 244.0, 69.0], ["M9", 244.0, 72.0], ["M9", 244.0, 75.0], ["M9", 244.0, 78.0],
  ["M9", 284.0, 66.0], ["M9", 284.0, 69.0], ["M9", 284.0, 72.0], ["M9", 284.0, 75.0], ["M9", 284.0, 78.0],
  ["M9", 324.0, 66.0], ["M9", 324.0, 69.0], ["M9", 324.0, 72.0], ["M9", 324.0, 75.0], ["M9", 324.0, 78.0],
  ["M9", 4.0, 106.0], ["M9", 4.0, 109.0], ["M9", 4.0, 112.0], ["M9", 4.0, 115.0], ["M9", 4.0, 118.0],
  ["M9", 24.0, 106.0], ["M9", 24.0, 109.0], ["M9", 24.0, 112.0], ["M9", 24.0, 115.0], ["M9", 24.0, 118.0],
  ["M9", 44.0, 106.0], ["M9", 44.0, 109.0], ["M9", 44.0, 112.0], ["M9", 44.0, 115.0], ["M9", 44.0, 118.0],
  ["M9", 64.0, 106.0], ["M9", 64.0, 109.0], ["M9", 64.0, 112.0], ["M9", 64.0, 115.0], ["M9", 64.0, 118.0],
  ["M9", 84.0, 106.0], ["M9", 84.0, 109.0], ["M9", 84.0, 112.0], ["M9", 84.0, 115.0], ["M9", 84.0, 118.0],
  ["M9", 104.0, 106.0], ["M9", 104.0, 109.0], ["M9", 104.0, 112.0], ["M9", 104.0, 115.0], ["M9", 104.0, 118.0],
  ["M9", 124.0, 106.0], ["M9", 124.0, 109.0], ["M9", 124.0, 112.0], ["M9", 124.0, 115.0], ["M9", 124.0, 118.0],
  ["M9", 144.0, 106.0], ["M9", 144.0, 109.0], ["M9", 144.0, 112.0], ["M9", 144.0, 115.0], ["M9", 144.0, 118.0],
  ["M9", 164.0, 106.0], ["M9", 164.0, 109.0], ["M9", 164.0, 112.0], ["M9", 164.0, 115.0], ["M9", 164.0, 118.0],
  ["M9", 184.0, 106.0], ["M9", 184.0, 109.0], ["M9", 184.0, 112.0], ["M9", 184.0, 115.0], ["M9", 184.0, 118.0],
  ["M9", 204.0, 106.0], ["M9", 204.0, 109.0], ["M9", 204.0, 112.0], ["M9", 204.0, 115.0], ["M9", 204.0, 118.0],
  ["M9", 224.0, 106.0], ["M9", 224.0, 109.0], ["M9", 224.0, 112.0], ["M9", 224.0, 115.0], ["M9", 224.0, 118.0],
  ["M9", 244.0, 106.0], ["M9", 244.0, 109.0], ["M9", 244.0, 112.0], ["M9", 244.0, 115.0], ["M9", 244.0, 118.0],
  ["M9", 264.0, 106.0], ["M9", 264.0, 109.0], ["M9", 264.0, 112.0], ["M9", 264.0, 115.0], ["M9", 264.0, 118.0],
  ["M9", 284.0, 106.0], ["M9", 284.0, 109.0], ["M9", 284.0, 112.0], ["M9", 284.0, 115.0], ["M9", 284.0, 118.0],
  ["M9", 304.0, 106.0], ["M9", 304.0, 109.0], ["M9", 304.0, 112.0], ["M9", 304.0, 115.0], ["M9", 304.0, 118.0],
  ["M9", 324.0, 106.0], ["M9", 324.0, 109.0], ["M9", 324.0, 112.0], ["M9", 324.0, 115.0], ["M9", 324.0, 118.0],
  ["M9", 344.0, 106.0], ["M9", 344.0, 109.0], ["M9", 344.0, 112.0], ["M9", 344.0, 115.0], ["M9", 344.0, 118.0],
]

# Structure
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "the APB registers are 32-bit words at word-aligned byte addresses: the slave decodes the word from apb_paddr bit 2 up (rtl/apb_slave.sv), so byte-address bits 1 and 0 are not read"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the register file's words are CFG_DATA_BITS = 16 bits wide (rtl/weaver_pkg.sv) and the bus status word uses bits 1 and 0, so the slave keeps only bits 15 to 0 of a written word"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the APB slave takes a transfer from psel in its setup or access phase and answers from registers, so penable adds nothing; a transfer whose setup phase falls while presetn's synchronizer is still releasing is then answered in its access phase"
