# measurements of a release's layouts
# The builds are only read, so no target depends on their files, and each script fails on a file that
# is missing or cut short.
STUDY_TILE ?= $(BUILD)/kiosk_tile_1100_lp
STUDY_TOP ?= $(BUILD)/kiosk_top_1100_lp
STUDY_PLAN_TOP ?= $(BUILD)/kiosk_top/floorplan_plan.tcl
STUDY_THREADS ?= 4
STUDY_OUT ?= $(BUILD)/study/2.1

# the tile's folder names its level, whose settings the route and the picture take
measure_level = $(notdir $(STUDY_TILE))
measure_route_from = $(or $($(measure_level)_ROUTE_FROM),cts)
measure_stages = floorplan pdn scan global_place detail_place cts $(filter vt_swap,$(measure_route_from)) \
  global_route route eco final
measure_cell_lefs = $(or $($(measure_level)_SC_LEFS),$(SC_LEFS))

.PHONY: measure measure-area measure-cells measure-spines measure-routing measure-routing-repeat measure-top-routing
measure: measure-area measure-cells measure-spines measure-routing

measure-area:
	@mkdir -p $(STUDY_OUT) && rm -f $(STUDY_OUT)/area.rst
	python3 flow/study/top_area.py --def $(STUDY_TOP)/final.def --lef $(STUDY_TILE)/kiosk_tile.lef \
	  --plan $(STUDY_PLAN_TOP) --out $(STUDY_OUT)/area.rst

measure-cells:
	@mkdir -p $(STUDY_OUT) && rm -f $(STUDY_OUT)/cells.rst
	python3 flow/study/tile_cells.py --build $(STUDY_TILE) $(addprefix --lef ,$(measure_cell_lefs)) \
	  --stages "$(measure_stages)" --out $(STUDY_OUT)/cells.rst

measure-spines:
	@mkdir -p $(STUDY_OUT) && rm -f $(STUDY_OUT)/spines.rst
	python3 flow/study/spine_tracks.py --def $(STUDY_TOP)/final.def --lef $(TECH_LEF) \
	  --lef $(STUDY_TILE)/kiosk_tile.lef --layers "M4 M6" --out $(STUDY_OUT)/spines.rst

# the tile's global route as its stage starts it, on a copy of the stage's input
# The open router routes the same placement again for the picture, since the layout tool draws none.
# arguments: folder of the run
define measure_route
	rm -rf $(1) && mkdir -p $(1)
	cp $(STUDY_TILE)/$(measure_route_from).odb $(1)/
	$(call both_corners,$(measure_level)) $(call level_env,$(measure_level)) RESULTS=$(1) THREADS=$(STUDY_THREADS) \
	  $(LAYOUT) flow/study/tile_route.tcl > $(1)/route.log 2>&1 || { tail -20 $(1)/route.log; false; }
endef

measure-routing:
	@mkdir -p $(STUDY_OUT) && rm -f $(STUDY_OUT)/routing.rst $(STUDY_OUT)/tile_congestion.png
	$(call measure_route,$(STUDY_OUT)/tile_route)
	LEVEL=$(measure_level) SC_LEFS="$(measure_cell_lefs)" MAP_DEF=$(STUDY_TILE)/$(measure_route_from).def \
	  MAP_FILE=$(STUDY_OUT)/tile_route/congestion_map.csv QT_QPA_PLATFORM=offscreen \
	  openroad -threads $(STUDY_THREADS) -no_splash -exit flow/study/congestion_map.tcl \
	  > $(STUDY_OUT)/tile_route/map.log 2>&1 || { tail -20 $(STUDY_OUT)/tile_route/map.log; false; }
	$(PYTHON_EXE) flow/study/congestion_picture.py --map $(STUDY_OUT)/tile_route/congestion_map.csv \
	  --title "$(notdir $(STUDY_TILE)): global route usage, open router" --out $(STUDY_OUT)/tile_congestion.png
	python3 flow/study/route_table.py --log $(STUDY_OUT)/tile_route/route.log \
	  --stage-log $(STUDY_TILE)/global_route.log --open-log $(STUDY_OUT)/tile_route/map.log \
	  --out $(STUDY_OUT)/routing.rst

# a second route of the same input must give the same figures
measure-routing-repeat:
	$(call measure_route,$(STUDY_OUT)/tile_route_repeat)
	python3 flow/study/route_table.py --log $(STUDY_OUT)/tile_route/route.log \
	  --same-as $(STUDY_OUT)/tile_route_repeat/route.log

# outlines of the block worked through the floorplan script, for tile utilizations and spine
# densities: tile %, wires per um and the west strip's rounding
STUDY_POINTS ?= 52,16,up 60,16,up 63,16,up 52,21.2,up 60,21.6,up 60,21.2,up 60,21.2,nearest
.PHONY: study-outlines
study-outlines:
	@mkdir -p $(STUDY_OUT)
	python3 flow/study/outlines.py --tile-netlist $(STUDY_TILE)/synth.v --top-netlist $(STUDY_TOP)/synth.v \
	  --tile-settings flow/kiosk_tile.tcl --top-settings flow/kiosk_top.tcl --kit-lefs $(ASAP7)/lef \
	  --reference 186280 $(addprefix --point ,$(STUDY_POINTS)) --out $(STUDY_OUT)/outlines.rst

# signal pins of both levels by edge
.PHONY: pin-table
pin-table:
	@mkdir -p $(STUDY_OUT)
	python3 flow/study/pin_table.py --def $(STUDY_TOP)/final.def --out $(STUDY_OUT)/pins_top.rst
	python3 flow/study/pin_table.py --def $(STUDY_TILE)/final.def --out $(STUDY_OUT)/pins_tile.rst

# the top's congestion map from the open router on the stage's placement, as the tile's is made, after
# a few rounds of its overflow repair
STUDY_TOP_ROUNDS ?= 10
measure-top-routing:
	@mkdir -p $(STUDY_OUT)/top_route && rm -f $(STUDY_OUT)/top_congestion.png
	LEVEL=$(notdir $(STUDY_TOP)) SC_LEFS="$(or $($(notdir $(STUDY_TOP))_SC_LEFS),$(SC_LEFS))" \
	  MACRO_LEFS="$(STUDY_TILE)/kiosk_tile.lef" MAP_DEF=$(STUDY_TOP)/$(or $($(notdir $(STUDY_TOP))_ROUTE_FROM),cts).def \
	  MAP_FILE=$(STUDY_OUT)/top_route/congestion_map.csv MAP_ROUNDS=$(STUDY_TOP_ROUNDS) QT_QPA_PLATFORM=offscreen \
	  openroad -threads $(STUDY_THREADS) -no_splash -exit flow/study/congestion_map.tcl \
	  > $(STUDY_OUT)/top_route/map.log 2>&1 || { tail -20 $(STUDY_OUT)/top_route/map.log; false; }
	$(PYTHON_EXE) flow/study/congestion_picture.py --map $(STUDY_OUT)/top_route/congestion_map.csv \
	  --title "$(notdir $(STUDY_TOP)): global route usage, open router" --out $(STUDY_OUT)/top_congestion.png
