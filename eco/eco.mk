# release 1.1: the register-bank change, made on a patched copy of the sources
ECO_PATCH := eco/kiosk_1.1.patch
ECO_SRC := $(BUILD)/eco/src
ECO_TOP_RTL = $(addprefix $(ECO_SRC)/,$(kiosk_top_RTL))

.PHONY: eco-sources eco-synth
eco-sources: $(ECO_SRC)/patched
eco-synth: $(BUILD)/kiosk_top_eco/synth.v

$(BUILD)/eco/patch.hash: $(ECO_PATCH) $(kiosk_top_RTL) tb/kiosk_tb.sv FORCE
	$(call stamp)
$(ECO_SRC)/patched: $(BUILD)/eco/patch.hash
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	patch -s -p1 -d $(ECO_SRC) < $(ECO_PATCH)
	touch $@

# synthesis of the patched RTL, the reference for the ECO's equivalence
# hashed on the patched RTL's content, so that a change of the bench alone synthesizes nothing
$(BUILD)/kiosk_top_eco/synth.hash: $(ECO_SRC)/patched constraints/kiosk_top/func.sdc tools/synth.tcl FORCE
	$(call stamp,$(ECO_TOP_RTL) $(kit_text) --text="$(kiosk_top_BLACKBOXES)")
$(BUILD)/kiosk_top_eco/synth.v: $(BUILD)/kiosk_top_eco/synth.hash
	LEVEL=kiosk_top RESULTS=$(BUILD)/kiosk_top_eco SDC_FILE=constraints/kiosk_top/func.sdc RTL_FILES="$(ECO_TOP_RTL)" \
	  BLACKBOXES="$(kiosk_top_BLACKBOXES)" $(SYNTHESIZE) > $(BUILD)/kiosk_top_eco/synth.log 2>&1 \
	  || { tail -20 $(BUILD)/kiosk_top_eco/synth.log; false; }
	cat $(BUILD)/kiosk_top_eco/synth.summary

# equivalence of the top's final netlists with their RTL, scan held off
# the AXI clock comes from the divider register, so the check cuts it at the clock buffer
TOP_CLOCK_BUFFER := u_clock_div.u_clock_buffer

.PHONY: equivalence-top equivalence-eco
equivalence-top: $(BUILD)/kiosk_top/final.v $(BUILD)/kiosk_top/synth.v
	$(call equivalence,kiosk_top,$(BUILD)/kiosk_top/final.v,$(kiosk_top_RTL),$(kiosk_top_BLACKBOXES),clk,,,$(TOP_CLOCK_BUFFER))
equivalence-eco: $(BUILD)/kiosk_top_eco/final.v $(BUILD)/kiosk_top_eco/synth.v
	$(call equivalence,kiosk_top,$(BUILD)/kiosk_top_eco/final.v,$(ECO_TOP_RTL),$(kiosk_top_BLACKBOXES),clk,kiosk_top_eco,,$(TOP_CLOCK_BUFFER))
