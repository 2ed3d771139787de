# ECO 1 synthesis

build/catawba_pme_eco1/synth/catawba_pme.v: tools/synth_catawba_pme_eco1.tcl $(ECO1_SRC)/applied
	@mkdir -p $(@D)
	@echo "synth: catawba_pme after ECO 1"
	ECO1_SRC=$(ECO1_SRC) ECO1_SYNTH=$(@D) $(SYNTH_TOOL) tools/synth_catawba_pme_eco1.tcl $(ECO1_RTL) > $(@D)/synth.log 2>&1 \
	  || (tail -20 $(@D)/synth.log; false)
	@grep -E "FLOW-040|^cells|^registers" $(@D)/synth.log

# ECO 1 equivalence of the routed netlist against the patched RTL
.PHONY: equiv-eco1
equiv-eco1: build/catawba_pme_eco1/results/asap7/catawba_pme/eco1/6_final.v
	tools/equiv_eco1.sh $< $(ECO1_RTL)
