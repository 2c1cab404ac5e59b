# vdcm_enc sign-off configuration

include = ["signoff/vdcm_enc.limits.toml", "signoff/$revision.toml"]
# Give every tool four times its usual time-out, because the flat layout holds about 80,000 cells and ten SRAMs.
patience = 4

# The database defaults to the final one. CI reads the placed one (-D stage=3_place) for equivalence only.
# The revision names the file that holds the design, the netlists and the databases (-D revision=eco1 or eco2).
[vars]
stage = "6_final"
revision = "base"

# Modes

[[mode]]
name = "func"
sdc = ["constraints/vdcm_enc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vdcm_enc_shift.sdc"]

# Macros

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# Scan

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop after synthesis and stitches sixteen chains after placement"

# Unused register bits

[[allow]]
what = "constant_output"
names = ["apb_prdata[13]", "apb_prdata[14]", "apb_prdata[15]", "apb_prdata[16]", "apb_prdata[17]", "apb_prdata[19]",
  "apb_prdata[20]", "apb_prdata[21]", "apb_prdata[23]", "apb_prdata[24]", "apb_prdata[27]", "apb_prdata[29]",
  "apb_prdata[31]"]
reason = "read data bits that no register of the map holds, which read as 0"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]",
  "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]",
  "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]",
  "apb_pwdata[31]"]
reason = "write data bits above the widest writable field, WIDTH and HEIGHT at 13 bits, which every register ignores"

# Crossings

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.req"]
reason = "APB settings request, one level of a four-phase handshake into clk"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.shadow_*"]
reason = "settings held stable in pclk while the request is high, captured in clk on the synchronised request"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.ack", "u_apb_regs.loaded"]
reason = "acknowledge and loaded levels back into pclk"

[[crossing]]
scheme = "synchroniser"
from = ["*status_busy", "*status_flag_err", "*status_qp_range"]
reason = "status levels of the core, each synchronised into pclk on its own"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "raw resets from outside pins, each into its own two-flop reset synchroniser"

# Power
# First guess at the supply feed, until the package gives the bump map: a 43.2 um array of points on the M9 straps,
# one on every other strap of each net. The strap centre lines start 4.0 um (VSS) and 6.0 um (VDD) right of the
# core origin at 2.16 um and repeat every 21.6 um, and each point sits on a centre line.
[power]
mode = "func"
sources.VDD = [
  ["M9", 8.16, 20.0], ["M9", 8.16, 63.2], ["M9", 8.16, 106.4], ["M9", 8.16, 149.6],
  ["M9", 51.36, 20.0], ["M9", 51.36, 63.2], ["M9", 51.36, 106.4], ["M9", 51.36, 149.6],
  ["M9", 94.56, 20.0], ["M9", 94.56, 63.2], ["M9", 94.56, 106.4], ["M9", 94.56, 149.6],
  ["M9", 137.76, 20.0], ["M9", 137.76, 63.2], ["M9", 137.76, 106.4], ["M9", 137.76, 149.6],
  ["M9", 180.96, 20.0], ["M9", 180.96, 63.2], ["M9", 180.96, 106.4], ["M9", 180.96, 149.6],
  ["M9", 224.16, 20.0], ["M9", 224.16, 63.2], ["M9", 224.16, 106.4], ["M9", 224.16, 149.6],
  ["M9", 267.36, 20.0], ["M9", 267.36, 63.2], ["M9", 267.36, 106.4], ["M9", 267.36, 149.6],
]
sources.VSS = [
  ["M9", 6.16, 20.0], ["M9", 6.16, 63.2], ["M9", 6.16, 106.4], ["M9", 6.16, 149.6],
  ["M9", 49.36, 20.0], ["M9", 49.36, 63.2], ["M9", 49.36, 106.4], ["M9", 49.36, 149.6],
  ["M9", 92.56, 20.0], ["M9", 92.56, 63.2], ["M9", 92.56, 106.4], ["M9", 92.56, 149.6],
  ["M9", 135.76, 20.0], ["M9", 135.76, 63.2], ["M9", 135.76, 106.4], ["M9", 135.76, 149.6],
  ["M9", 178.96, 20.0], ["M9", 178.96, 63.2], ["M9", 178.96, 106.4], ["M9", 178.96, 149.6],
  ["M9", 222.16, 20.0], ["M9", 222.16, 63.2], ["M9", 222.16, 106.4], ["M9", 222.16, 149.6],
  ["M9", 265.36, 20.0], ["M9", 265.36, 63.2], ["M9", 265.36, 106.4], ["M9", 265.36, 149.6],
]
