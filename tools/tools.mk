# Synthesis: gatesyn, with the script tools/synth.tcl.
SYNTH_SCRIPT := tools/synth.tcl
SYNTH = env SYNTH_TOP=$(TOP) SYNTH_FILES="$(RTL)" SYNTH_INCLUDES="$(INCLUDES)" SYNTH_PARAMS="LANES=$(LANES)" \
	SYNTH_SDC=constraints/func.sdc SYNTH_OUT=$(BUILD)/synth SYNTH_THREADS=$(THREADS) gatesyn $(SYNTH_SCRIPT)

# Floorplan, placement and routing: laypnr, which runs the flow's OpenROAD scripts.
PNR = laypnr -exit

# Pictures and reading DEF: OpenROAD.
VIEWER = openroad -gui -exit
