# ECO 2 synthesis

# Registers pair by name with ECO 1's synthesis, whose netlist is read as it stands, because a rule
# on it would rebuild ECO 1 under the ECO 2 stage.
$(ECO2)/synth/catawba_pme.v: tools/synth_catawba_pme_eco2.tcl $(ECO2_SRC)/applied
	@mkdir -p $(@D)
	@echo "synth: catawba_pme after ECO 2"
	@test -f $(ECO1)/synth/catawba_pme.v || (echo "synth: no ECO 1 netlist $(ECO1)/synth/catawba_pme.v to pair registers with"; false)
	ECO2_SRC=$(ECO2_SRC) ECO2_SYNTH=$(@D) ECO2_LIKE=$(ECO1)/synth/catawba_pme.v ECO2_THREADS=$(ECO2_THREADS) \
	  $(SYNTH_TOOL) tools/synth_catawba_pme_eco2.tcl $(ECO2_RTL) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; false)
	@grep -E "FLOW-040|SEQ-014|^cells|^registers" $(@D)/synth.log

# Patch mapped onto the spare kinds
# Synthesis takes the new logic between the cut points with every cell barred but the gates that
# each spare cluster holds, and builds it for the fewest cells.
$(ECO2_DIR)/mapped.v: $(ECO2_DIR)/patch.v tools/eco2_map.tcl
	@echo "eco2: mapping the patch onto the spare kinds"
	$(SYNTH_TOOL) tools/eco2_map.tcl $< $@.new > $(ECO2_DIR)/map.log 2>&1 || (tail -20 $(ECO2_DIR)/map.log; false)
	@grep -E "^cells" $(ECO2_DIR)/map.log
	mv $@.new $@

# ECO 2 equivalence of the routed netlist against the patched RTL
.PHONY: equiv-eco2
equiv-eco2: $(ECO2_RESULTS)/6_final.v
	ECO2=$(ECO2) tools/equiv_eco2.sh $< $(ECO2_RTL)

# Router settings of the ECO 2 stage
# The router cures antennas with bridges alone, so that no diode or repeater is added, and its own
# wiring check closes the route. The long rewired nets get their layers by the router's per-net
# rule.
ECO2_FLOW_TOOLS := DETAILED_ROUTE_ARGS="-bridge_antennas" ECO2_WIRING_TCL=$(CURDIR)/tools/eco2_wiring.tcl \
  ECO2_LONG_NETS_TCL=$(CURDIR)/tools/eco2_long_nets.tcl
