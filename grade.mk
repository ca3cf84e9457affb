# release 2.0: the 1,100 MHz grade of both levels on the released floorplans
# The shared kit list keeps SLVT out, so the grade's stages load it as don't-use and its own swap
# step alone frees it.
slvt_libs = $(addprefix $(ASAP7)/lib/NLDM/asap7sc7p5t_, SEQ_SLVT_$(1)_nldm_220123.lib INVBUF_SLVT_$(1)_nldm_220122.lib.gz \
  SIMPLE_SLVT_$(1)_nldm_211120.lib.gz AO_SLVT_$(1)_nldm_211120.lib.gz OA_SLVT_$(1)_nldm_211120.lib.gz)
grade_libs = $(call corner_libs,$(1)) $(call slvt_libs,$(1))
GRADE_LEFS := $(SC_LEFS) $(ASAP7)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
GRADE_DONT_USE := $(DONT_USE_CELLS) *_ASAP7_75t_SL
grade_env = LIB_FILES="$(call grade_libs,SS)" SC_LEFS="$(GRADE_LEFS)" DONT_USE_CELLS="$(GRADE_DONT_USE)" ROUTE_FROM=vt_swap
grade_synth_env = LEVEL=$(1) LIB_FILES="$(LIB_FILES)" SC_LEFS="$(SC_LEFS)" DONT_USE_CELLS="$(DONT_USE_CELLS)"

# tile
kiosk_tile_1100_LEVEL := kiosk_tile
kiosk_tile_1100_SETTINGS := flow/kiosk_tile.tcl
kiosk_tile_1100_PLAN := $(BUILD)/kiosk_tile/floorplan_plan.tcl
kiosk_tile_1100_RTL = $(kiosk_tile_RTL)
kiosk_tile_1100_SYNTH_ENV = $(call grade_synth_env,kiosk_tile)
kiosk_tile_1100_ENV = $(grade_env)
kiosk_tile_1100_FAST_LIB_FILES = $(call grade_libs,FF)
kiosk_tile_1100_ROUTE_FROM := vt_swap
kiosk_tile_1100_SC_LEFS := $(GRADE_LEFS)

# top, over the grade's tile, with release 1.1's function
kiosk_top_1100_LEVEL := kiosk_top
kiosk_top_1100_SETTINGS := flow/kiosk_top.tcl
kiosk_top_1100_PLAN := $(BUILD)/kiosk_top/floorplan_plan.tcl
kiosk_top_1100_RTL = $(ECO_TOP_RTL)
kiosk_top_1100_BLACKBOXES := kiosk_tile
kiosk_top_1100_SYNTH_ENV = $(call grade_synth_env,kiosk_top)
kiosk_top_1100_ENV = $(grade_env) FINAL_FROM=vt_route
kiosk_top_1100_FINAL_FROM := vt_route
kiosk_top_1100_FAST_LIB_FILES = $(call grade_libs,FF)
kiosk_top_1100_ROUTE_FROM := vt_swap
kiosk_top_1100_SC_LEFS := $(GRADE_LEFS)
kiosk_top_1100_MACRO_LEFS := $(BUILD)/kiosk_tile_1100/kiosk_tile.lef
kiosk_top_1100_MACRO_LIBS := $(BUILD)/kiosk_tile_1100/kiosk_tile_SS.lib
kiosk_top_1100_FAST_MACRO_LIBS := $(BUILD)/kiosk_tile_1100/kiosk_tile_FF.lib
kiosk_top_1100_MACRO_GDS := $(BUILD)/kiosk_tile_1100/final.gds
$(ECO_TOP_RTL): $(ECO_SRC)/patched ;
$(kiosk_tile_1100_PLAN): $(BUILD)/kiosk_tile/floorplan.odb ;
$(kiosk_top_1100_PLAN): $(BUILD)/kiosk_top/floorplan.odb ;

$(foreach level,kiosk_tile_1100 kiosk_top_1100,$(eval $(call level_rules,$(level))))

# the threshold swap, between the tree and the routes
define swap_rules
$(1)-vt-swap: $(BUILD)/$(1)/vt_swap.odb
.PHONY: $(1)-vt-swap
$(BUILD)/$(1)/vt_swap.hash: $(BUILD)/$(1)/cts.odb flow/vt_swap.tcl $(FLOW_COMMON) $$($(1)_SETTINGS) FORCE
	$$(call stamp,--section "flow/$(1).tcl:threshold swap" --section "flow/$(1).tcl:clock tree" --text="$$(call grade_libs,SS) $$(call grade_libs,FF) $$(GRADE_DONT_USE)")
$(BUILD)/$(1)/vt_swap.odb: $(BUILD)/$(1)/vt_swap.hash
	$(call both_corners,$(1)) $(call layout,$(1),vt_swap)
	cat $(BUILD)/$(1)/vt_swap.summary
endef
$(foreach level,kiosk_tile_1100 kiosk_top_1100,$(eval $(call swap_rules,$(level))))

# the swap on the routed top, for the paths that the routes left short
$(BUILD)/kiosk_top_1100/vt_route.hash: $(BUILD)/kiosk_top_1100/eco.odb flow/vt_route.tcl $(FLOW_COMMON) $(kiosk_top_1100_SETTINGS) FORCE
	$(call stamp,--section "flow/kiosk_top_1100.tcl:threshold swap" --section flow/kiosk_top_1100.tcl:routing)
$(BUILD)/kiosk_top_1100/vt_route.odb: $(BUILD)/kiosk_top_1100/vt_route.hash
	$(call both_corners,kiosk_top_1100) $(call layout,kiosk_top_1100,vt_route)
	cat $(BUILD)/kiosk_top_1100/vt_route.summary

# the grade tile's views, with the slow, typical and fast libraries of every flavour it holds
$(BUILD)/kiosk_tile_1100/views.sdc: constraints/kiosk_tile_1100/func.sdc
	sed '/set_driving_cell/d' $< > $@
$(BUILD)/kiosk_tile_1100/kiosk_tile.lef: $(BUILD)/kiosk_tile_1100/final.odb flow/views.tcl
	VIEW=lef $(call layout,kiosk_tile_1100,views)
$(BUILD)/kiosk_tile_1100/kiosk_tile_%.lib: $(BUILD)/kiosk_tile_1100/final.odb $(BUILD)/kiosk_tile_1100/views.sdc flow/views.tcl
	$(call level_env,kiosk_tile_1100) VIEW=lib CORNER=$* LIB_FILES="$(call grade_libs,$*)" $(LAYOUT) flow/views.tcl \
	  > $(BUILD)/kiosk_tile_1100/views_$*.log 2>&1 || { tail -20 $(BUILD)/kiosk_tile_1100/views_$*.log; false; }

.PHONY: grade grade-tile grade-top grade-tile-views
grade: grade-tile grade-top
grade-tile-views: $(BUILD)/kiosk_tile_1100/kiosk_tile.lef $(foreach corner,SS TT FF,$(BUILD)/kiosk_tile_1100/kiosk_tile_$(corner).lib)
grade-tile: $(BUILD)/kiosk_tile_1100/timing.summary $(BUILD)/kiosk_tile_1100/final.gds grade-tile-views
grade-top: $(BUILD)/kiosk_top_1100/timing.summary $(BUILD)/kiosk_top_1100/final.gds

# equivalence of the grade's final netlists with their RTL, the top's AXI clock cut at its buffer
.PHONY: equivalence-grade
equivalence-grade: LIB_FILES = $(call grade_libs,SS)
equivalence-grade: $(BUILD)/kiosk_tile_1100/final.v $(BUILD)/kiosk_top_1100/final.v
	$(call equivalence,kiosk_tile,$(BUILD)/kiosk_tile_1100/final.v,$(kiosk_tile_RTL),,$(kiosk_tile_CLOCKS),kiosk_tile_1100)
	$(call equivalence,kiosk_top,$(BUILD)/kiosk_top_1100/final.v,$(ECO_TOP_RTL),$(kiosk_top_BLACKBOXES),clk,kiosk_top_1100,,$(TOP_CLOCK_BUFFER))

# the grade's floorplan picture, as the release picture draws release 1.0's
$(BUILD)/layout_2.0.png: $(BUILD)/kiosk_top_1100/final.def $(BUILD)/kiosk_tile_1100/final.def \
    $(BUILD)/kiosk_tile_1100/kiosk_tile.lef doc/layout_picture.py
	$(PYTHON_EXE) doc/layout_picture.py --top-def $(BUILD)/kiosk_top_1100/final.def --tile-def $(BUILD)/kiosk_tile_1100/final.def \
	  $(addprefix --lef ,$(GRADE_LEFS) $(BUILD)/kiosk_tile_1100/kiosk_tile.lef) --width 560 --out $@
.PHONY: layout-picture-2.0
layout-picture-2.0: $(BUILD)/layout_2.0.png
