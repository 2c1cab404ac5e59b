# Base revision

design = "design.json"

[files]
synth = "build/vdcm_enc/results/asap7/vdcm_enc/base/1_2_yosys.v"
odb = "build/vdcm_enc/results/asap7/vdcm_enc/base/$stage.odb"
gds = "build/vdcm_enc/results/asap7/vdcm_enc/base/6_final.gds"

# Macro access checks
# The check binds to the FIFO macro model, the one level that the flat mutated design keeps, and fails any read of a
# word that holds no unread beat.
[[extra_bench]]
top = "vdcm_enc_tb"
files = ["tb/vdcm_enc_tb.sv", "tb/vdcm_enc_checks.sv"]
plusargs = ["+test=stalls +seed=1", "+test=reset_core +seed=3"]
