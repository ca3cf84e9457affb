# release 3.0: release 2.1 on a compact outline
# The levels take release 3.0's sources (below) and the 2.1 steps. Their floorplans are sized from their own
# netlists by the floorplan script, and the tile's abstract covers its routing layers whole.
CP_TILE := kiosk_tile_compact
CP_TOP := kiosk_top_compact

# Release 3.0's sources: the 2.1 patched sources with a third patch, applied to a copy of its own, so
# rtl/, the earlier patches and every earlier release keep their bytes. The patch disables the tile's
# halt assertion in shift mode and comments both halt assertions; it changes no logic.
CP_PATCH := eco/kiosk_3.0.patch
CP_SRC := $(BUILD)/eco30/src
CP_TILE_RTL = $(addprefix $(CP_SRC)/,$(kiosk_tile_RTL))
CP_TOP_RTL = $(addprefix $(CP_SRC)/,$(kiosk_top_RTL))

.PHONY: cp-sources
cp-sources: $(CP_SRC)/patched $(LP_SURVIVOR_BENCH)
$(BUILD)/eco30/patch.hash: $(ECO_PATCH) $(LP_PATCH) $(CP_PATCH) $(kiosk_top_RTL) tb/kiosk_tb.sv FORCE
	$(call stamp)
$(CP_SRC)/patched: $(BUILD)/eco30/patch.hash
	rm -rf $(CP_SRC)
	mkdir -p $(CP_SRC)
	cp -r rtl tb $(CP_SRC)/
	patch -s -p1 -d $(CP_SRC) < $(ECO_PATCH)
	patch -s -p1 -d $(CP_SRC) < $(LP_PATCH)
	patch -s -p1 -d $(CP_SRC) < $(CP_PATCH)
	touch $@
$(CP_TOP_RTL): $(CP_SRC)/patched ;

# tile
kiosk_tile_compact_LEVEL := kiosk_tile
kiosk_tile_compact_SETTINGS := flow/kiosk_tile.tcl flow/kiosk_tile_1100.tcl flow/kiosk_tile_1100_lp.tcl
kiosk_tile_compact_RTL = $(CP_TILE_RTL)
kiosk_tile_compact_SYNTH_ENV = $(call grade_synth_env,kiosk_tile)
kiosk_tile_compact_ENV = $(grade_env)
kiosk_tile_compact_FAST_LIB_FILES = $(call grade_libs,FF)
kiosk_tile_compact_ROUTE_FROM := vt_swap
kiosk_tile_compact_SC_LEFS := $(GRADE_LEFS)

# top, over the compact tile
kiosk_top_compact_LEVEL := kiosk_top
kiosk_top_compact_SETTINGS := flow/kiosk_top.tcl flow/kiosk_top_1100.tcl flow/kiosk_top_1100_lp.tcl
kiosk_top_compact_RTL = $(CP_TOP_RTL)
kiosk_top_compact_BLACKBOXES := kiosk_tile
kiosk_top_compact_SYNTH_ENV = $(call grade_synth_env,kiosk_top)
kiosk_top_compact_ENV = $(grade_env) FINAL_FROM=vt_route
kiosk_top_compact_FINAL_FROM := vt_route
kiosk_top_compact_FAST_LIB_FILES = $(call grade_libs,FF)
kiosk_top_compact_ROUTE_FROM := vt_swap
kiosk_top_compact_SC_LEFS := $(GRADE_LEFS)
kiosk_top_compact_MACRO_LEFS := $(BUILD)/kiosk_tile_compact/kiosk_tile.lef
kiosk_top_compact_MACRO_LIBS := $(BUILD)/kiosk_tile_compact/kiosk_tile_SS.lib
kiosk_top_compact_FAST_MACRO_LIBS := $(BUILD)/kiosk_tile_compact/kiosk_tile_FF.lib
kiosk_top_compact_MACRO_GDS := $(BUILD)/kiosk_tile_compact/final.gds

$(foreach level,$(CP_TILE) $(CP_TOP),$(eval $(call level_rules,$(level))))
$(foreach level,$(CP_TILE) $(CP_TOP),$(eval $(call swap_rules,$(level))))

# the swap on the routed top
$(BUILD)/kiosk_top_compact/vt_route.hash: $(BUILD)/kiosk_top_compact/eco.odb flow/vt_route.tcl $(FLOW_COMMON) $(kiosk_top_compact_SETTINGS) FORCE
	$(call stamp,--section "flow/kiosk_top_compact.tcl:threshold swap" --section flow/kiosk_top_compact.tcl:routing)
$(BUILD)/kiosk_top_compact/vt_route.odb: $(BUILD)/kiosk_top_compact/vt_route.hash
	$(call both_corners,kiosk_top_compact) $(call layout,kiosk_top_compact,vt_route)
	cat $(BUILD)/kiosk_top_compact/vt_route.summary

# The tile's views, one corner a session. The abstract obstructs M1 to M5 over the whole outline, so
# the top never routes between the tile's own wires.
$(BUILD)/kiosk_tile_compact/views.sdc: constraints/kiosk_tile_compact/func.sdc
	sed '/set_driving_cell/d' $< > $@
$(BUILD)/kiosk_tile_compact/kiosk_tile.lef: $(BUILD)/kiosk_tile_compact/final.odb flow/views.tcl flow/cover_abstract.py
	VIEW=lef $(call layout,kiosk_tile_compact,views)
	python3 flow/cover_abstract.py --layers "M1 M2 M3 M4 M5" $@
$(BUILD)/kiosk_tile_compact/kiosk_tile_%.lib: $(BUILD)/kiosk_tile_compact/final.odb $(BUILD)/kiosk_tile_compact/views.sdc flow/views.tcl
	$(call level_env,kiosk_tile_compact) VIEW=lib CORNER=$* LIB_FILES="$(call grade_libs,$*)" $(LAYOUT) flow/views.tcl \
	  > $(BUILD)/kiosk_tile_compact/views_$*.log 2>&1 || { tail -20 $(BUILD)/kiosk_tile_compact/views_$*.log; false; }

.PHONY: compact compact-tile compact-top compact-tile-views
compact: compact-tile compact-top
compact-tile-views: $(BUILD)/kiosk_tile_compact/kiosk_tile.lef $(foreach corner,SS TT FF,$(BUILD)/kiosk_tile_compact/kiosk_tile_$(corner).lib)
compact-tile: $(BUILD)/kiosk_tile_compact/timing.summary $(BUILD)/kiosk_tile_compact/final.gds compact-tile-views
compact-top: $(BUILD)/kiosk_top_compact/timing.summary $(BUILD)/kiosk_top_compact/final.gds

# the floorplan check on the compact levels, each held to its own settings
.PHONY: check-floorplan-compact check-floorplan-compact-fault
check-floorplan-compact: $(BUILD)/kiosk_tile_compact/detail_place.odb $(BUILD)/kiosk_top_compact/detail_place.odb
	python3 flow/check_floorplan.py --level tile --settings flow/kiosk_tile_compact.tcl --limits signoff/kiosk_tile.limits.toml \
	  --netlist $(BUILD)/kiosk_tile_compact/synth.v --def $(BUILD)/kiosk_tile_compact/detail_place.def
	python3 flow/check_floorplan.py --level top --settings flow/kiosk_top_compact.tcl --limits signoff/kiosk_top.limits.toml \
	  --netlist $(BUILD)/kiosk_top_compact/synth.v --def $(BUILD)/kiosk_top_compact/detail_place.def \
	  --lef $(BUILD)/kiosk_tile_compact/kiosk_tile.lef
# the compact tile held to release 2.1's settings must fail on its starting utilization
check-floorplan-compact-fault: $(BUILD)/kiosk_tile_compact/detail_place.odb
	@if python3 flow/check_floorplan.py --level tile --settings flow/kiosk_tile_1100_lp.tcl --limits signoff/kiosk_tile.limits.toml \
	  --netlist $(BUILD)/kiosk_tile_compact/synth.v --def $(BUILD)/kiosk_tile_compact/detail_place.def; then \
	  echo "check-floorplan-compact-fault: the compact tile passed release 2.1's settings"; exit 1; fi
	@echo "check-floorplan-compact-fault: the compact tile fails release 2.1's settings, as it must"

# the release's own checks on the compact builds
RELEASE_3_0 = FLAT_TILE=$(BUILD)/kiosk_tile_compact FLAT_TOP=$(BUILD)/kiosk_top_compact \
  FLAT_CONSTRAINTS=constraints/kiosk_top_compact FLAT_FLAVOURS="RVT LVT SLVT" FLAT_CHECKS=$(BUILD)/3.0/checks \
  SCAN_OUT=$(BUILD)/3.0/scan SCAN_TILE_NETLIST=$(BUILD)/kiosk_tile_compact/final.v \
  SCAN_TOP_NETLIST=$(BUILD)/kiosk_top_compact/final.v HALT_OUT=$(BUILD)/3.0/halt HALT_RTL="$(CP_TOP_RTL)"
.PHONY: own-checks-3.0 signoff-3.0
own-checks-3.0: $(BUILD)/kiosk_tile_compact/final.odb $(BUILD)/kiosk_top_compact/final.odb cp-sources
	@status=0; for check in $(OWN_CHECKS) check-floorplan-compact check-shift equivalence-3.0; do \
	  echo "release 3.0: $$check"; $(MAKE) --no-print-directory $$check $(RELEASE_3_0) || status=1; done; exit $$status
# equivalence of the final netlists with release 3.0's sources, the top's AXI clock cut at its buffer
.PHONY: equivalence-3.0
equivalence-3.0: LIB_FILES = $(call grade_libs,SS)
equivalence-3.0: $(BUILD)/kiosk_tile_compact/final.v $(BUILD)/kiosk_top_compact/final.v cp-sources
	$(call equivalence,kiosk_tile,$(BUILD)/kiosk_tile_compact/final.v,$(CP_TILE_RTL),,$(kiosk_tile_CLOCKS),kiosk_tile_compact)
	$(call equivalence,kiosk_top,$(BUILD)/kiosk_top_compact/final.v,$(CP_TOP_RTL),$(kiosk_top_BLACKBOXES),clk,kiosk_top_compact,,$(TOP_CLOCK_BUFFER))

signoff-3.0: compact cp-sources
	$(call signoff_release,3.0,kiosk_tile_compact kiosk_top_compact)

# the 3.0 floorplan picture, drawn as the earlier releases'
$(BUILD)/layout_3.0.png: $(BUILD)/kiosk_top_compact/final.def $(BUILD)/kiosk_tile_compact/final.def \
    $(BUILD)/kiosk_tile_compact/kiosk_tile.lef doc/layout_picture.py
	$(PYTHON_EXE) doc/layout_picture.py --top-def $(BUILD)/kiosk_top_compact/final.def \
	  --tile-def $(BUILD)/kiosk_tile_compact/final.def \
	  $(addprefix --lef ,$(GRADE_LEFS) $(BUILD)/kiosk_tile_compact/kiosk_tile.lef) --width 560 --out $@
.PHONY: layout-picture-3.0 power-table-3.0
layout-picture-3.0: $(BUILD)/layout_3.0.png
power-table-3.0:
	$(call power_table,kiosk_tile_compact)
	$(call power_table,kiosk_top_compact,$(BUILD)/kiosk_tile_compact/kiosk_tile.lef)
