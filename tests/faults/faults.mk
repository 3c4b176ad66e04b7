# PLANTED FAULTS
# Run as make -f Makefile -f tests/faults/faults.mk TARGET, since the targets use the project's
# variables.
FAULT_LOGS := build/faults

.PHONY: fault-netlist-def

# SYNTHESIZED NETLIST AS EVERY REVISION'S LAYOUT
# The crossings check reads only the netlist's structure, so the synthesized netlist serves in
# place of a routed layout. Every revision's DEF is written, since the fault runs in each.
# The speed grade's fault names only its own DEF in FAULT_DEFS.
FAULT_DEFS ?= $(BUILD)/6_final.def $(REVB)/6_final.def build/demap_revc/6_final.def

fault-netlist-def: $(BUILD)/1_synth.v tests/faults/netlist_def.tcl
	@mkdir -p $(FAULT_LOGS)
	LAYOUT_DIR=$(BUILD) LAYOUT_THREADS=$(THREADS) FAULT_DEFS="$(FAULT_DEFS)" \
	    $(PNR_RUN) -log $(FAULT_LOGS)/netlist_def.log tests/faults/netlist_def.tcl > /dev/null \
	    || { tail -n 20 $(FAULT_LOGS)/netlist_def.log; exit 1; }
	@grep -ah "^netlist_def: " $(FAULT_LOGS)/netlist_def.log

# REGISTER ON A TRUNK NET
# The clock tree database before routing is edited in place. A routed one cannot serve, because
# its extraction refuses a pin that the wires no longer reach. No prerequisite may start a layout
# run here.
.PHONY: fault-clock-trunk
fault-clock-trunk:
	@mkdir -p $(FAULT_LOGS)
	LAYOUT_DIR=$(BUILD) LAYOUT_THREADS=$(THREADS) FAULT_DB=$(BUILD)/5_cts.odb $(PNR_RUN) -log $(FAULT_LOGS)/clock_trunk.log \
	    tests/faults/clock_pin_on_trunk.tcl > /dev/null || { tail -n 20 $(FAULT_LOGS)/clock_trunk.log; exit 1; }
	@grep -ah "^clock_pin_on_trunk: " $(FAULT_LOGS)/clock_trunk.log
