# Synthesis settings

export SYNTH_HDL_FRONTEND = slang
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc

# Map for delay against the logic share of a stage, not the whole period. ABC times no clock-to-output, setup,
# uncertainty or wire, so at 909 ps it kept ripple carries of majority gates that missed by 300 ps once placed.
# The delay-driven script (ABC_AREA = 1 selects it) at 600 ps met every stage at synthesis with 72 ps to spare,
# where the default script at 600 ps still missed by 75 ps.
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 600

# Map register arrays to word flip-flops and tie undefined bits to 0 as the RTL is read, so that the logic check
# against the RTL can pair every register.
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/synth_canonicalize.tcl
