# release 1.1 as a metal-only change of the released top: spare cells rewired, the touched nets routed again
ECO_OUT := $(BUILD)/kiosk_top_eco
ECO_START := $(BUILD)/kiosk_top
ECO_MIN_LAYER ?= M2
ECO_MAX_LAYER ?= M3
ECO_REGS_RTL = $(ECO_SRC)/rtl/top/kiosk_axil_regs.sv
ECO_TOP_FILE = $(ECO_SRC)/rtl/top/kiosk_top.sv
eco_lefs = $(addprefix --lef ,$(SC_LEFS) $(kiosk_top_MACRO_LEFS))
eco_env = $(call level_env,kiosk_top) RESULTS=$(ECO_OUT) ECO_START_DEF=$(ECO_START)/final.def \
  ECO_PATCH_TCL=$(ECO_OUT)/patch.tcl ECO_MIN_LAYER=$(ECO_MIN_LAYER) ECO_MAX_LAYER=$(ECO_MAX_LAYER)

.PHONY: eco-patch eco-layout
eco-patch: $(ECO_OUT)/patch.tcl
eco-layout: $(ECO_OUT)/final.odb $(ECO_OUT)/final.gds

# the gate-level difference, and its spare cells
$(ECO_OUT)/patch.hash: $(ECO_START)/final.v $(ECO_START)/final.def rtl/top/kiosk_top.sv eco/derive_patch.py \
    eco/map_spares.py $(kiosk_top_MACRO_LEFS) $(ECO_SRC)/patched FORCE
	$(call stamp,$(ECO_REGS_RTL) $(ECO_TOP_FILE) --text="$(SC_LEFS)")
$(ECO_OUT)/patch.json $(ECO_OUT)/patch.tcl $(ECO_OUT)/patch.map.json $(ECO_OUT)/patch.txt &: $(ECO_OUT)/patch.hash
	python3 eco/derive_patch.py --netlist $(ECO_START)/final.v --regs $(ECO_REGS_RTL) --top-rtl $(ECO_TOP_FILE) \
	  --released-top-rtl rtl/top/kiosk_top.sv $(eco_lefs) --out $(ECO_OUT)/patch.json
	python3 eco/map_spares.py --patch $(ECO_OUT)/patch.json --def $(ECO_START)/final.def $(eco_lefs) \
	  --out-tcl $(ECO_OUT)/patch.tcl --out-json $(ECO_OUT)/patch.map.json --out-text $(ECO_OUT)/patch.txt

# the touched nets routed in a scratch design and spliced into the released DEF, then timed as the release
$(ECO_OUT)/layout.hash: $(ECO_START)/final.def $(ECO_OUT)/patch.tcl eco/metal_eco.tcl eco/splice_def.tcl \
    eco/eco_final.tcl constraints/kiosk_top/func.sdc $(LAYOUT_HOOKS) $(FLOW_COMMON) \
    $(kiosk_top_MACRO_LEFS) $(kiosk_top_MACRO_LIBS) $(kiosk_top_FAST_MACRO_LIBS) FORCE
	$(call stamp,--text="$(ECO_MIN_LAYER) $(ECO_MAX_LAYER) $(call corner_libs,FF)" \
	  --section "flow/kiosk_top.tcl:clock tree" --section flow/kiosk_top.tcl:routing)
$(ECO_OUT)/final.odb $(ECO_OUT)/final.def $(ECO_OUT)/final.v $(ECO_OUT)/final.spef &: $(ECO_OUT)/layout.hash
	$(eco_env) $(LAYOUT) eco/metal_eco.tcl > $(ECO_OUT)/metal_eco.log 2>&1 \
	  || { tail -20 $(ECO_OUT)/metal_eco.log; false; }
	$(eco_env) $(call both_corners,kiosk_top) $(LAYOUT) eco/eco_final.tcl \
	  > $(ECO_OUT)/final.log 2>&1 || { tail -20 $(ECO_OUT)/final.log; false; }
	cat $(ECO_OUT)/final.summary

# the cells' and blocks' layouts merged under the changed design, as for the release
$(ECO_OUT)/final.gds: $(ECO_OUT)/final.def flow/gds_merge.py $(kiosk_top_MACRO_LEFS) $(kiosk_top_MACRO_GDS)
	klayout -zz -r flow/gds_merge.py -rd tech=$(ASAP7)/KLayout/asap7.lyt -rd def_file=$(ECO_OUT)/final.def \
	  -rd lefs="$(abspath $(TECH_LEF) $(SC_LEFS) $(kiosk_top_MACRO_LEFS))" -rd top=kiosk_top -rd out=$@ \
	  -rd cells="$(abspath $(kiosk_top_MACRO_GDS)) $(wildcard $(ASAP7)/gds/asap7sc7p5t_28_*_220121a.gds)" \
	  > $(ECO_OUT)/gds.log 2>&1 || { tail -20 $(ECO_OUT)/gds.log; rm -f $@; false; }
	tail -1 $(ECO_OUT)/gds.log

# the read-data decode's clusters and their new wires, beside tile 0
.PHONY: eco-picture
eco-picture: $(ECO_OUT)/eco.png
$(ECO_OUT)/eco.png: $(ECO_OUT)/final.def $(ECO_OUT)/patch.txt eco/picture.tcl
	MACRO_LEFS="$(kiosk_top_MACRO_LEFS)" PICTURE_DEF=$(ECO_OUT)/final.def PICTURE_AREA="0 30 60 140" \
	  PICTURE_NETS="$$(grep -o 'eco_[a-z0-9_]*' $(ECO_OUT)/patch.txt | sort -u | tr '\n' ' ')" \
	  PICTURE_CELLS="$$(awk '/^spare/ {print $$1}' $(ECO_OUT)/patch.txt | tr '\n' ' ')" \
	  PICTURE_RESOLUTION=0.08 PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -exit eco/picture.tcl \
	  > $(ECO_OUT)/picture.log 2>&1 || { tail -5 $(ECO_OUT)/picture.log; false; }
