# ----------------------------------------------------------------------------
# quad.toml  Sign-off configuration of the lane quad top level
# ----------------------------------------------------------------------------

include = ["signoff/quad.limits.toml", "signoff/quad_power.toml"]
design  = "designs/quad.json"

[files]
synth = "build/quad/synth.v"
def   = "build/quad/final.def"
gds   = "build/quad/final.gds"

[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "vpu_lane"
lef  = "build/lane/views/vpu_lane.lef"
gds  = "build/lane/final.gds"
lib  = { slow = "build/lane/views/vpu_lane_SS.lib", typical = "build/lane/views/vpu_lane_TT.lib", fast = "build/lane/views/vpu_lane_FF.lib" }

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/quad_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/quad_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets in shift mode and of the scan ports
# ----------------------------------------------------------------------------

# Scan pins move only at the shift clock; a fifth of the period in either mode.
[[timing.port]]
name      = ["scan_in*"]
modes     = ["func"]
input_ns  = [0.0, 0.25]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.25]

[[timing.port]]
name      = ["scan_in*"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["scan_out*"]
modes     = ["shift"]
output_ns = [0.0, 2.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# Functional budgets kept while shifting
[[timing.port]]
name      = ["op_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["ahb_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.800]
output_ns = [0.0, 0.800]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["lr_*", "st_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.680]
output_ns = [0.0, 0.680]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["vrst_n", "hrst_n"]
modes  = ["func"]
reason = "outside reset pins, each synchronized in its own domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb.u_slave.request", "u_ahb.u_vclk_regs.acknowledge", "u_ahb.u_vclk_regs.domain_up",
          "u_ahb.u_slave.reset_seen"]
reason = "four-phase request and acknowledge of the AHB register handshake; vclk domain out of reset and the hclk side's report of that reset"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb.u_slave.request_write", "u_ahb.u_slave.request_index", "u_ahb.u_slave.request_wdata", "u_ahb.u_vclk_regs.response_data"]
reason = "held while the request or acknowledge that qualifies them is outstanding"

# ----------------------------------------------------------------------------
# Inputs that the function does not read
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["op_data[0]", "op_data[1]", "op_data[2]", "op_data[3]", "op_data[4]", "op_data[5]",
           "op_data[6]", "op_data[7]", "op_data[8]", "op_data[9]", "op_data[10]", "op_data[11]",
           "op_data[12]", "op_data[13]", "op_data[14]", "op_data[15]", "op_data[16]", "op_data[17]",
           "op_data[18]", "op_data[19]", "op_data[20]", "op_data[21]", "op_data[22]", "op_data[23]",
           "op_data[24]", "op_data[25]", "op_data[26]", "op_data[27]", "op_data[28]", "op_data[29]",
           "op_data[30]", "op_data[31]", "op_data[32]", "op_data[33]", "op_data[34]", "op_data[35]",
           "op_data[36]", "op_data[37]", "op_data[38]", "op_data[39]", "op_data[40]"]
reason = "reserved bits of the operation word, which the interface ignores"

[[allow]]
what   = "unread_input"
names  = ["ahb_hwdata[2]", "ahb_hwdata[3]", "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]",
           "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]",
           "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]",
           "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]",
           "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]",
           "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "write data above CTRL's two bits, the only writable ones"

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "a slave answers NONSEQ and SEQ alike, so only the upper transfer bit is read"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The workload run also holds the two reported mixes; power is taken over
# the target kernel alone. Every run of the quad bench names its case folder
# (designs/quad.json), so the workload is given by its plusargs.
[power]
workload = "+test=workload +cases=tests/cases"
from_ns  = "workload_from_ns"
to_ns    = "workload_to_ns"

# ----------------------------------------------------------------------------
# Goals of the gated memory clocks
# ----------------------------------------------------------------------------

# 320.7 mW with ungated memory clocks, about 250 mW once each lane's banks are
# clocked only when read or written, with room for the gates and their enables
[[goal]]
figure = "power_mw"
max    = 258.0
