# ECO revision eco2

name = "vdcm_enc-eco2"
design = "designs/eco2.json"

[files]
synth = "build/vdcm_enc_eco2/results/asap7/vdcm_enc/base/1_2_yosys.v"
odb = "build/vdcm_enc_eco2/results/asap7/vdcm_enc/base/$stage.odb"
gds = "build/vdcm_enc_eco2/results/asap7/vdcm_enc/base/6_final.gds"

# Clamp flag crossing
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.clamp_flag"]
reason = "sticky clamp flag, a level held in clk and taken into pclk as bit 3 of the status synchroniser"

# Frozen objects
# The start is the copy of eco1's final database that the ECO stage starts from. The cell figures are therefore
# counted against eco1, and the frozen objects are compared with eco1's, which the eco1 run compared with the base.
# The change order freezes the clock tree, macros, pins, grid and pass-through flops:
#   clock_tree  every clock buffer and clock gate with its cell and place, and the clock driver of every flop and
#               macro, so the clocks of the macros and the pass-through flops are covered.
#   ports, pins, pin_order, outline  the port list, the pin shapes, the order of the pins along each edge, and the
#               die and core.
#   layers      V7 to M9 hold only the power grid, because signals stop at M7. The rails on M1 and M2 and the straps
#               on M5 to M7 share their layers with signal wires that the ECO reroutes, so they are not compared.
# The places of the macros and the pass-through flops are not compared. The placement kind would also fail on every
# removed cell and on every resized cell that legalisation moves, which the change order allows. The function of
# the pass-through flops is proved by equiv against the resynthesised revision netlist.
# The seven new flops are clock sinks that the start lacks, so clock_tree reports each one as added. Each pattern
# must match a change, and it excuses that name in every kind.
[frozen]
start = "build/vdcm_enc_eco2/results/asap7/vdcm_enc/base/5_3_fillcell.odb"
keep = ["clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
except = [
  "u_recon_loop.u_recon.clamp_event*",
  "u_apb_regs.clamp_flag*",
  "u_apb_regs.clear_clamp*",
  "u_apb_regs.pending_clear_clamp*",
  "u_apb_regs.shadow_clear_clamp*",
  "u_apb_regs.u_status_sync.sync_stage1[3]*",
  "u_apb_regs.u_status_sync.q[3]*",
]
reason = """the seven flops of the clamp flag join existing leaves: the event, the flag and the clear pulse on the free \
clk tree, the pending clear, its shadow and both synchroniser stages on the pclk tree"""

# Macro access checks and the other base runs
[[extra_bench]]
top = "vdcm_enc_tb"
files = ["build/vdcm_enc_eco2/tb/vdcm_enc_tb.sv", "build/vdcm_enc_eco2/tb/vdcm_enc_checks.sv"]
plusargs = ["+test=stalls +seed=1 +revision=eco2", "+test=reset_core +seed=3 +revision=eco2"]

[[extra_bench]]
top = "vdcm_enc_tb"
files = ["build/vdcm_enc_eco2/tb/vdcm_enc_tb.sv"]
plusargs = ["+test=narrow +revision=eco2", "+test=edges +revision=eco2", "+test=inverse +revision=eco2",
  "+test=geometry +revision=eco2"]
