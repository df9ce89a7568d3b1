# RELEASE 1.1: PATCHED COPY OF THE RTL, MODEL, CASES AND TESTBENCH
# The copy is written again from an empty folder whenever the patch or any copied file changes.
ECO1 := $(dir $(BUILD))eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCH := eco/eco1.patch
ECO1_INPUTS := $(ECO1_PATCH) eco/eco1_source.py design.json \
	$(sort $(shell find rtl tb model tests -type f ! -path '*/__pycache__/*' ! -name '*.pyc'))
ECO1_FILES = $$(python3 -c 'import json; print(" ".join(json.load(open("$(ECO1_SRC)/design.json"))["files"]))')
.PHONY: eco1-source check-eco1-model check-eco1-on-1p0 check-eco1-stall-hold check-eco1-stall-late

eco1-source:
	$(STAGE) eco1-source --folder $(ECO1)/source --inputs $(ECO1_INPUTS) --outputs $(ECO1_SRC)/design.json -- \
		python3 eco/eco1_source.py $(ECO1_PATCH) $(ECO1_SRC)

check-eco1-model: eco1-source
	python3 $(ECO1_SRC)/model/test_model.py

# CHANGED RUNS ON RELEASE 1.0
check-eco1-on-1p0: eco1-source
	python3 eco/check_eco1_on_1p0.py $(ECO1_SRC) --work $(ECO1)/on_1p0 --sim $(NETLIST_SIM)

# STALL CHECKS ON THE PATCHED COPY
# The late-hold check runs on a tree laid out like the repository, with the patched sources in it.
check-eco1-stall-hold: eco1-source
	$(MAKE) synth DESIGN=$(ECO1_SRC)/design.json BUILD=$(ECO1)/flowcheck THREADS=$(THREADS)
	python3 scripts/check_stall_hold.py $(ECO1_FILES) --top $(TOP) --netlist $(ECO1)/flowcheck/synth/synth.v

check-eco1-stall-late: eco1-source
	python3 eco/eco1_source.py $(ECO1_PATCH) $(ECO1)/stall_late/tree --self-contained
	mkdir -p $(ECO1)/stall_late/tree/scripts
	cp scripts/check_stall_late.sh $(ECO1)/stall_late/tree/scripts/
	NETLIST_SIM=$(abspath $(NETLIST_SIM)) $(ECO1)/stall_late/tree/scripts/check_stall_late.sh $(abspath $(ECO1))/stall_late/work
