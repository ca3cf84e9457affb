# the top's wires over the tiles, and the tile extracted under them
# The builds' files are read but never named as prerequisites, because their own rules would rebuild
# the layouts. Both targets run whole every time, in about half a minute and two minutes.
OVER_TILE ?= $(BUILD)/kiosk_tile_1100_lp
OVER_TOP ?= $(BUILD)/kiosk_top_1100_lp
OVER_CONSTRAINTS ?= constraints/kiosk_tile_1100_lp
OVER_OUT ?= $(BUILD)/study/2.1/over_tiles
OVER_THREADS ?= 4
# a slot named here is measured in place of the most covered one
OVER_SLOT ?=

.PHONY: wire-over-tiles over-tile-timing

# wiring inside each slot's outline, and the shapes over the most covered slot
wire-over-tiles:
	@mkdir -p $(OVER_OUT)
	python3 flow/study/wire_over_tiles.py --def $(OVER_TOP)/final.def --tech-lef $(TECH_LEF) \
	  --block-lef $(OVER_TILE)/kiosk_tile.lef --out $(OVER_OUT)/wire_over_tiles.rst \
	  --shapes $(OVER_OUT)/over_shapes.txt --summary $(OVER_OUT)/over_slot.json $(if $(OVER_SLOT),--slot '$(OVER_SLOT)')
	@cat $(OVER_OUT)/wire_over_tiles.rst

# one session of the tile for a corner and mode, without the top's shapes (base) or with them (over)
# arguments: base or over, corner, mode
define over_tile_session
	@echo "over-tile-timing: $(1) $(2) $(3)"
	@rm -f $(OVER_OUT)/runs/$(1)_$(2)_$(3).summary
	@TILE_DB=$(OVER_TILE)/final.odb SHAPES=$(if $(filter over,$(1)),$(OVER_OUT)/over_shapes.txt) \
	  SDC=$(OVER_CONSTRAINTS)/$(3).sdc CORNER=$(2) LIB_FILES="$(call grade_libs,$(2))" FAST_LIB_FILES= \
	  SC_LEFS="$(GRADE_LEFS)" MACRO_LEFS= MACRO_LIBS= DONT_USE_CELLS="$(GRADE_DONT_USE)" THREADS=$(OVER_THREADS) \
	  SPEF=$(if $(filter SS_func,$(2)_$(3)),$(OVER_OUT)/runs/$(1)_SS.spef) OUT=$(OVER_OUT)/runs/$(1)_$(2)_$(3) \
	  $(LAYOUT) flow/study/over_tile.tcl > $(OVER_OUT)/runs/$(1)_$(2)_$(3).log 2>&1 \
	  || { tail -20 $(OVER_OUT)/runs/$(1)_$(2)_$(3).log; false; }

endef

over-tile-timing: wire-over-tiles
	@mkdir -p $(OVER_OUT)/runs
	$(foreach variant,base over,$(foreach corner,SS FF,$(foreach mode,func shift,$(call over_tile_session,$(variant),$(corner),$(mode)))))
	python3 flow/study/over_tile_report.py --runs $(OVER_OUT)/runs --slot $(OVER_OUT)/over_slot.json \
	  --shapes $(OVER_OUT)/over_shapes.txt --tile-def $(OVER_TILE)/final.def --tech-lef $(TECH_LEF) \
	  --out $(OVER_OUT)/over_tile_timing.rst
	@cat $(OVER_OUT)/over_tile_timing.rst
