# release 2.1: the 1,100 MHz grade with its power recovered, over a second patch of the sources
# The 2.1 patch applies after the 1.1 patch to a copy of its own, so rtl/, the 1.1 patch and every
# earlier release keep their bytes.
LP_PATCH := eco/kiosk_2.1.patch
LP_SRC := $(BUILD)/eco21/src
LP_SURVIVOR_BENCH := $(BUILD)/eco21/survivor_tb.sv
LP_TILE_RTL = $(addprefix $(LP_SRC)/,$(kiosk_tile_RTL))
LP_TOP_RTL = $(addprefix $(LP_SRC)/,$(kiosk_top_RTL))

.PHONY: lp-sources
lp-sources: $(LP_SRC)/patched $(LP_SURVIVOR_BENCH)
$(BUILD)/eco21/patch.hash: $(ECO_PATCH) $(LP_PATCH) $(kiosk_top_RTL) tb/kiosk_tb.sv FORCE
	$(call stamp)
$(LP_SRC)/patched: $(BUILD)/eco21/patch.hash
	rm -rf $(LP_SRC)
	mkdir -p $(LP_SRC)
	cp -r rtl tb $(LP_SRC)/
	patch -s -p1 -d $(LP_SRC) < $(ECO_PATCH)
	patch -s -p1 -d $(LP_SRC) < $(LP_PATCH)
	touch $@
$(LP_TOP_RTL): $(LP_SRC)/patched ;

# the survivor bench: the patched bench sending the 2.1 top survivors' records as well
$(LP_SURVIVOR_BENCH): $(LP_SRC)/patched tests/survivors/survivors.hex tests/survivors/survivor_bench.py eco/gen_survivors.py
	python3 tests/survivors/survivor_bench.py --bench $(LP_SRC)/tb/kiosk_tb.sv --out $@

# tile
kiosk_tile_1100_lp_LEVEL := kiosk_tile
kiosk_tile_1100_lp_SETTINGS := flow/kiosk_tile.tcl flow/kiosk_tile_1100.tcl
kiosk_tile_1100_lp_PLAN := $(BUILD)/kiosk_tile/floorplan_plan.tcl
kiosk_tile_1100_lp_RTL = $(LP_TILE_RTL)
kiosk_tile_1100_lp_SYNTH_ENV = $(call grade_synth_env,kiosk_tile)
kiosk_tile_1100_lp_ENV = $(grade_env)
kiosk_tile_1100_lp_FAST_LIB_FILES = $(call grade_libs,FF)
kiosk_tile_1100_lp_ROUTE_FROM := vt_swap
kiosk_tile_1100_lp_SC_LEFS := $(GRADE_LEFS)

# top, over the 2.1 tile, with release 1.1's function
kiosk_top_1100_lp_LEVEL := kiosk_top
kiosk_top_1100_lp_SETTINGS := flow/kiosk_top.tcl flow/kiosk_top_1100.tcl
kiosk_top_1100_lp_PLAN := $(BUILD)/kiosk_top/floorplan_plan.tcl
kiosk_top_1100_lp_RTL = $(LP_TOP_RTL)
kiosk_top_1100_lp_BLACKBOXES := kiosk_tile
kiosk_top_1100_lp_SYNTH_ENV = $(call grade_synth_env,kiosk_top)
kiosk_top_1100_lp_ENV = $(grade_env) FINAL_FROM=vt_route
kiosk_top_1100_lp_FINAL_FROM := vt_route
kiosk_top_1100_lp_FAST_LIB_FILES = $(call grade_libs,FF)
kiosk_top_1100_lp_ROUTE_FROM := vt_swap
kiosk_top_1100_lp_SC_LEFS := $(GRADE_LEFS)
kiosk_top_1100_lp_MACRO_LEFS := $(BUILD)/kiosk_tile_1100_lp/kiosk_tile.lef
kiosk_top_1100_lp_MACRO_LIBS := $(BUILD)/kiosk_tile_1100_lp/kiosk_tile_SS.lib
kiosk_top_1100_lp_FAST_MACRO_LIBS := $(BUILD)/kiosk_tile_1100_lp/kiosk_tile_FF.lib
kiosk_top_1100_lp_MACRO_GDS := $(BUILD)/kiosk_tile_1100_lp/final.gds

$(foreach level,kiosk_tile_1100_lp kiosk_top_1100_lp,$(eval $(call level_rules,$(level))))
$(foreach level,kiosk_tile_1100_lp kiosk_top_1100_lp,$(eval $(call swap_rules,$(level))))

# the swap on the routed top
$(BUILD)/kiosk_top_1100_lp/vt_route.hash: $(BUILD)/kiosk_top_1100_lp/eco.odb flow/vt_route.tcl $(FLOW_COMMON) $(kiosk_top_1100_lp_SETTINGS) FORCE
	$(call stamp,--section "flow/kiosk_top_1100_lp.tcl:threshold swap" --section flow/kiosk_top_1100_lp.tcl:routing)
$(BUILD)/kiosk_top_1100_lp/vt_route.odb: $(BUILD)/kiosk_top_1100_lp/vt_route.hash
	$(call both_corners,kiosk_top_1100_lp) $(call layout,kiosk_top_1100_lp,vt_route)
	cat $(BUILD)/kiosk_top_1100_lp/vt_route.summary

# the 2.1 tile's views, one corner a session
$(BUILD)/kiosk_tile_1100_lp/views.sdc: constraints/kiosk_tile_1100_lp/func.sdc
	sed '/set_driving_cell/d' $< > $@
$(BUILD)/kiosk_tile_1100_lp/kiosk_tile.lef: $(BUILD)/kiosk_tile_1100_lp/final.odb flow/views.tcl
	VIEW=lef $(call layout,kiosk_tile_1100_lp,views)
$(BUILD)/kiosk_tile_1100_lp/kiosk_tile_%.lib: $(BUILD)/kiosk_tile_1100_lp/final.odb $(BUILD)/kiosk_tile_1100_lp/views.sdc flow/views.tcl
	$(call level_env,kiosk_tile_1100_lp) VIEW=lib CORNER=$* LIB_FILES="$(call grade_libs,$*)" $(LAYOUT) flow/views.tcl \
	  > $(BUILD)/kiosk_tile_1100_lp/views_$*.log 2>&1 || { tail -20 $(BUILD)/kiosk_tile_1100_lp/views_$*.log; false; }

.PHONY: lp lp-tile lp-top lp-tile-views
lp: lp-tile lp-top
lp-tile-views: $(BUILD)/kiosk_tile_1100_lp/kiosk_tile.lef $(foreach corner,SS TT FF,$(BUILD)/kiosk_tile_1100_lp/kiosk_tile_$(corner).lib)
lp-tile: $(BUILD)/kiosk_tile_1100_lp/timing.summary $(BUILD)/kiosk_tile_1100_lp/final.gds lp-tile-views
lp-top: $(BUILD)/kiosk_top_1100_lp/timing.summary $(BUILD)/kiosk_top_1100_lp/final.gds

# the power table of a level from its sign-off run: group, unit, register class and clock pins
POWER_OUT := $(BUILD)/power
power_lefs = $(TECH_LEF) $(GRADE_LEFS)
define power_table
	@mkdir -p $(POWER_OUT)
	cd $(POWER_OUT) && LIB_FILES="$(call grade_libs,TT)" LEF_FILES="$(abspath $(power_lefs) $(2))" \
	  DEF=$(abspath $(BUILD)/$(1)/final.def) SPEF=$(abspath $(BUILD)/$(1)/final.spef) \
	  ACTIVITY=$(abspath $(BUILD)/signoff/$(1)/activity/activity.tcl) OUT=$(1)_split.tsv \
	  openroad -no_splash -exit $(abspath signoff/power_split.tcl) > $(1)_split.log 2>&1 || { tail -5 $(1)_split.log; false; }
	tail -1 $(POWER_OUT)/$(1)_split.log
	python3 signoff/power_table.py --level $(1) --netlist $(BUILD)/signoff/$(1)/layout/final.v \
	  --power $(BUILD)/signoff/$(1)/power/instances.tsv --split $(POWER_OUT)/$(1)_split.tsv > $(POWER_OUT)/$(1).rst
	cat $(POWER_OUT)/$(1).rst
endef
.PHONY: power-table-2.0 power-table-2.1
power-table-2.0:
	$(call power_table,kiosk_tile_1100)
	$(call power_table,kiosk_top_1100,$(BUILD)/kiosk_tile_1100/kiosk_tile.lef)
power-table-2.1:
	$(call power_table,kiosk_tile_1100_lp)
	$(call power_table,kiosk_top_1100_lp,$(BUILD)/kiosk_tile_1100_lp/kiosk_tile.lef)

# the 2.1 tile against the grade's tile at its outputs, the held registers left unmatched
.PHONY: equivalence-lp-outputs
equivalence-lp-outputs: $(BUILD)/kiosk_tile_1100/synth.v $(BUILD)/kiosk_tile_1100_lp/synth.v
	$(call output_equivalence,$(BUILD)/kiosk_tile_1100/synth.v,$(BUILD)/kiosk_tile_1100_lp/synth.v,kiosk_tile,$(realpath $(BUILD))/eq_lp,$(call corner_libs,SS))

# the 2.1 floorplan picture, drawn as release 2.0's
$(BUILD)/layout_2.1.png: $(BUILD)/kiosk_top_1100_lp/final.def $(BUILD)/kiosk_tile_1100_lp/final.def \
    $(BUILD)/kiosk_tile_1100_lp/kiosk_tile.lef doc/layout_picture.py
	$(PYTHON_EXE) doc/layout_picture.py --top-def $(BUILD)/kiosk_top_1100_lp/final.def \
	  --tile-def $(BUILD)/kiosk_tile_1100_lp/final.def \
	  $(addprefix --lef ,$(GRADE_LEFS) $(BUILD)/kiosk_tile_1100_lp/kiosk_tile.lef) --width 560 --out $@
.PHONY: layout-picture-2.1
layout-picture-2.1: $(BUILD)/layout_2.1.png

# clock arrival by register group in the routed tiles of releases 2.0 and 2.1
.PHONY: clock-groups
clock-groups: $(BUILD)/kiosk_tile_1100/final.odb $(BUILD)/kiosk_tile_1100_lp/final.odb flow/clock_groups.tcl
	@for level in kiosk_tile_1100 kiosk_tile_1100_lp; do echo "$$level:"; \
	  RESULTS=$(BUILD)/$$level LIB_FILES="$(call grade_libs,SS)" \
	    $(LAYOUT) flow/clock_groups.tcl > $(BUILD)/$$level/clock_groups.log 2>&1 \
	    || { tail -5 $(BUILD)/$$level/clock_groups.log; exit 1; }; \
	  grep '^clock group' $(BUILD)/$$level/clock_groups.log; done
