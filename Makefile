THREADS ?= 8
BUILD ?= build

empty :=
space := $(empty) $(empty)
comma := ,

include tools/tools.mk

# sources
COMMON_RTL := rtl/common/kiosk_pkg.sv rtl/common/kiosk_code_pkg.sv rtl/common/kiosk_clock_gate.sv
TILE_RTL ?= $(sort $(wildcard rtl/tile/*.sv))
TOP_RTL ?= $(sort $(wildcard rtl/top/*.sv))
kiosk_tile_RTL = $(COMMON_RTL) $(TILE_RTL)
kiosk_top_RTL = $(COMMON_RTL) $(TOP_RTL) $(TILE_RTL)
kiosk_top_BLACKBOXES := kiosk_tile
kiosk_tile_CLOCKS := clk

# kit
ASAP7 := $(FLOW_HOME)/platforms/asap7
export TECH_LEF := $(ASAP7)/lef/asap7_tech_1x_201209.lef
export SC_LEFS := $(ASAP7)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef
corner_libs = $(foreach vt,RVT LVT,$(addprefix $(ASAP7)/lib/NLDM/asap7sc7p5t_, \
  SEQ_$(vt)_$(1)_nldm_220123.lib INVBUF_$(vt)_$(1)_nldm_220122.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  AO_$(vt)_$(1)_nldm_211120.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz))
export LIB_FILES := $(call corner_libs,SS)
export CORNER := SS
# the x1p and xp cells crowd the lower metal, DFFHQx4 has no scan twin, and scan flops come in by the swap stage
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* SDF* DHL* DLL* \
  ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
export THREADS

# hardened tile as seen from the top
kiosk_top_MACRO_LEFS := $(BUILD)/kiosk_tile/kiosk_tile.lef
kiosk_top_MACRO_LIBS := $(BUILD)/kiosk_tile/kiosk_tile_SS.lib
kiosk_top_FAST_MACRO_LIBS := $(BUILD)/kiosk_tile/kiosk_tile_FF.lib
kiosk_top_MACRO_GDS := $(BUILD)/kiosk_tile/final.gds

# a stage reruns only when the hash of its inputs changes
stamp = @mkdir -p $(@D) && python3 flow/stamp.py $@ $(filter-out FORCE,$^) $(1)
level_env = LEVEL=$(1) RESULTS=$(BUILD)/$(1) SDC_FILE=constraints/$(1)/func.sdc \
  MACRO_LEFS="$($(1)_MACRO_LEFS)" MACRO_LIBS="$($(1)_MACRO_LIBS)" $($(1)_ENV)
layout = $(call level_env,$(1)) $(LAYOUT) flow/$(2).tcl > $(BUILD)/$(1)/$(2).log 2>&1 \
  || { tail -20 $(BUILD)/$(1)/$(2).log; false; }
# slow and fast together, from the clock tree on
both_corners = FAST_LIB_FILES="$(or $($(1)_FAST_LIB_FILES),$(call corner_libs,FF))" FAST_MACRO_LIBS="$($(1)_FAST_MACRO_LIBS)"
kit_text = --text="$(LIB_FILES) $(SC_LEFS) $(DONT_USE_CELLS)"
FLOW_COMMON := flow/common.tcl flow/platform.tcl

.DELETE_ON_ERROR:
.PHONY: FORCE all tile top tile-views cells ci-tile equivalence-tile check-floorplan pictures clean-tile clean-top
.PHONY: signoff clock-insertion flat-timing vt-mix layout-picture
FORCE:

all: tile top
tile: $(BUILD)/kiosk_tile/timing.summary $(BUILD)/kiosk_tile/final.gds tile-views
top: $(BUILD)/kiosk_top/timing.summary $(BUILD)/kiosk_top/final.gds

# one level: synthesis, floorplan, power grid, scan, global and detailed placement, timing
define level_rules
$(1)-synth: $(BUILD)/$(1)/synth.v
$(1)-floorplan: $(BUILD)/$(1)/floorplan.odb
$(1)-pdn: $(BUILD)/$(1)/pdn.odb
$(1)-scan: $(BUILD)/$(1)/scan.odb
$(1)-global-place: $(BUILD)/$(1)/global_place.odb
$(1)-detail-place: $(BUILD)/$(1)/detail_place.odb
$(1)-timing: $(BUILD)/$(1)/timing.summary
$(1)-cts: $(BUILD)/$(1)/cts.odb
$(1)-global-route: $(BUILD)/$(1)/global_route.odb
$(1)-route: $(BUILD)/$(1)/route.odb
$(1)-eco: $(BUILD)/$(1)/eco.odb
$(1)-final: $(BUILD)/$(1)/final.odb
$(1)-gds: $(BUILD)/$(1)/final.gds
.PHONY: $(1)-synth $(1)-floorplan $(1)-pdn $(1)-scan $(1)-global-place $(1)-detail-place $(1)-timing
.PHONY: $(1)-cts $(1)-global-route $(1)-route $(1)-eco $(1)-final $(1)-gds

$(BUILD)/$(1)/synth.hash: $$($(1)_RTL) constraints/$(1)/func.sdc tools/synth.tcl FORCE
	$$(call stamp,$(kit_text) --text="$$($(1)_BLACKBOXES)")
$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.hash
	$(call level_env,$(1)) $$($(1)_SYNTH_ENV) RTL_FILES="$$($(1)_RTL)" BLACKBOXES="$$($(1)_BLACKBOXES)" \
	  $(SYNTHESIZE) > $(BUILD)/$(1)/synth.log 2>&1 || { tail -20 $(BUILD)/$(1)/synth.log; false; }
	cat $(BUILD)/$(1)/synth.summary

$(BUILD)/$(1)/floorplan.hash: $(BUILD)/$(1)/synth.v flow/floorplan.py flow/floorplan.tcl $(FLOW_COMMON) \
    constraints/$(1)/func.sdc $$($(1)_MACRO_LEFS) $$($(1)_MACRO_LIBS) $$($(1)_SETTINGS) $$($(1)_PLAN) FORCE
	$$(call stamp,$(kit_text) --section flow/$(1).tcl:floorplan)
$(BUILD)/$(1)/floorplan.odb: $(BUILD)/$(1)/floorplan.hash
	$(if $($(1)_PLAN),cp $($(1)_PLAN) $(BUILD)/$(1)/floorplan_plan.tcl,python3 flow/floorplan.py --level $(subst kiosk_,,$(or $($(1)_LEVEL),$(1))) \
	  --settings flow/$(1).tcl --netlist $(BUILD)/$(1)/synth.v $(addprefix --lef ,$(SC_LEFS) $($(1)_MACRO_LEFS)) \
	  --out $(BUILD)/$(1)/floorplan_plan.tcl)
	$(call layout,$(1),floorplan)

$(BUILD)/$(1)/pdn.hash: $(BUILD)/$(1)/floorplan.odb flow/pdn.tcl flow/$(or $($(1)_LEVEL),$(1))_grid.tcl $(FLOW_COMMON) \
    $$($(1)_SETTINGS) FORCE
	$$(call stamp,--section "flow/$(1).tcl:power grid")
$(BUILD)/$(1)/pdn.odb: $(BUILD)/$(1)/pdn.hash
	$(call layout,$(1),pdn)

$(BUILD)/$(1)/scan.hash: $(BUILD)/$(1)/pdn.odb flow/scan.tcl $(FLOW_COMMON) $$($(1)_SETTINGS) FORCE
	$$(call stamp,--section flow/$(1).tcl:scan)
$(BUILD)/$(1)/scan.odb: $(BUILD)/$(1)/scan.hash
	$(call layout,$(1),scan)

$(BUILD)/$(1)/global_place.hash: $(BUILD)/$(1)/scan.odb flow/global_place.tcl flow/stitch.tcl $(FLOW_COMMON) $$($(1)_SETTINGS) FORCE
	$$(call stamp,--section flow/$(1).tcl:scan --section flow/$(1).tcl:placement --text="$(REPAIR_DESIGN_ARGS)")
$(BUILD)/$(1)/global_place.odb: $(BUILD)/$(1)/global_place.hash
	$(call layout,$(1),global_place)

$(BUILD)/$(1)/detail_place.hash: $(BUILD)/$(1)/global_place.odb flow/detail_place.tcl flow/spares.tcl $(FLOW_COMMON) $$($(1)_SETTINGS) FORCE
	$$(call stamp,--section flow/$(1).tcl:placement)
$(BUILD)/$(1)/detail_place.odb: $(BUILD)/$(1)/detail_place.hash
	$(call layout,$(1),detail_place)

$(BUILD)/$(1)/timing.hash: $(BUILD)/$(1)/detail_place.odb flow/timing.tcl $(FLOW_COMMON) $$($(1)_SETTINGS) FORCE
	$$(call stamp,--section flow/$(1).tcl:floorplan --section flow/$(1).tcl:placement)
$(BUILD)/$(1)/timing.summary: $(BUILD)/$(1)/timing.hash
	$(call layout,$(1),timing)
	cat $$@

# clock tree, repair at both corners, global and detailed routing, fill
$(BUILD)/$(1)/cts.hash: $(BUILD)/$(1)/detail_place.odb flow/cts.tcl flow/clock_balance.tcl $(FLOW_COMMON) $$($(1)_FAST_MACRO_LIBS) \
    $$($(1)_SETTINGS) FORCE
	$$(call stamp,--section "flow/$(1).tcl:clock tree" --text="$(call corner_libs,FF) $(REPAIR_DESIGN_ARGS)")
$(BUILD)/$(1)/cts.odb: $(BUILD)/$(1)/cts.hash
	$(call both_corners,$(1)) $(call layout,$(1),cts)
	cat $(BUILD)/$(1)/cts.summary

$(BUILD)/$(1)/global_route.hash: $(BUILD)/$(1)/$(or $($(1)_ROUTE_FROM),cts).odb flow/global_route.tcl $(FLOW_COMMON) \
    $$($(1)_SETTINGS) FORCE
	$$(call stamp,--section "flow/$(1).tcl:clock tree" --section flow/$(1).tcl:placement --section flow/$(1).tcl:routing)
$(BUILD)/$(1)/global_route.odb: $(BUILD)/$(1)/global_route.hash
	$(call both_corners,$(1)) $(call layout,$(1),global_route)
	cat $(BUILD)/$(1)/global_route.summary

$(BUILD)/$(1)/route.hash: $(BUILD)/$(1)/global_route.odb flow/detail_route.tcl $(LAYOUT_HOOKS) $(FLOW_COMMON) $$($(1)_SETTINGS) FORCE
	$$(call stamp,--section "flow/$(1).tcl:clock tree" --section flow/$(1).tcl:routing)
$(BUILD)/$(1)/route.odb: $(BUILD)/$(1)/route.hash
	$(call both_corners,$(1)) $(call layout,$(1),detail_route)
	cat $(BUILD)/$(1)/route.summary

$(BUILD)/$(1)/eco.hash: $(BUILD)/$(1)/route.odb flow/eco.tcl $(FLOW_COMMON) $$($(1)_SETTINGS) FORCE
	$$(call stamp,--section "flow/$(1).tcl:clock tree" --section flow/$(1).tcl:routing)
$(BUILD)/$(1)/eco.odb: $(BUILD)/$(1)/eco.hash
	$(call both_corners,$(1)) $(call layout,$(1),eco)
	cat $(BUILD)/$(1)/eco.summary

$(BUILD)/$(1)/final.hash: $(BUILD)/$(1)/$(or $($(1)_FINAL_FROM),eco).odb flow/final.tcl $(LAYOUT_HOOKS) $(FLOW_COMMON) $$($(1)_SETTINGS) FORCE
	$$(call stamp,--section "flow/$(1).tcl:clock tree" --section flow/$(1).tcl:routing)
$(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.v $(BUILD)/$(1)/final.spef &: $(BUILD)/$(1)/final.hash
	$(call both_corners,$(1)) $(call layout,$(1),final)
	cat $(BUILD)/$(1)/final.summary

# the cells' and blocks' layouts merged under the routed design
$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.def flow/gds_merge.py $$($(1)_MACRO_LEFS) $$($(1)_MACRO_GDS)
	klayout -zz -r flow/gds_merge.py -rd tech=$(ASAP7)/KLayout/asap7.lyt -rd def_file=$(BUILD)/$(1)/final.def \
	  -rd lefs="$(abspath $(TECH_LEF) $(or $($(1)_SC_LEFS),$(SC_LEFS)) $($(1)_MACRO_LEFS))" \
	  -rd top=$(or $($(1)_LEVEL),$(1)) -rd out=$$@ \
	  -rd cells="$(abspath $($(1)_MACRO_GDS)) $(wildcard $(ASAP7)/gds/asap7sc7p5t_28_*_220121a.gds)" \
	  > $(BUILD)/$(1)/gds.log 2>&1 || { tail -20 $(BUILD)/$(1)/gds.log; rm -f $$@; false; }
	tail -1 $(BUILD)/$(1)/gds.log

$(BUILD)/$(1)/picture.png: $(BUILD)/$(1)/final.def flow/picture.tcl
	MACRO_LEFS="$$($(1)_MACRO_LEFS)" SC_LEFS="$(or $($(1)_SC_LEFS),$(SC_LEFS))" PICTURE_DEF=$(BUILD)/$(1)/final.def PICTURE_RESOLUTION=$(if $(findstring tile,$(1)),0.1,0.3) \
	  PICTURE_FILE=$$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > $(BUILD)/$(1)/picture.log 2>&1

clean-$(subst kiosk_,,$(1)):
	rm -rf $(BUILD)/$(1)
endef
$(foreach level,kiosk_tile kiosk_top,$(eval $(call level_rules,$(level))))

# tile views for the top: abstract and timing at each corner, each in a session of its own
$(BUILD)/kiosk_tile/views.sdc: constraints/kiosk_tile/func.sdc
	sed '/set_driving_cell/d' $< > $@
$(BUILD)/kiosk_tile/kiosk_tile.lef: $(BUILD)/kiosk_tile/final.odb flow/views.tcl
	VIEW=lef $(call layout,kiosk_tile,views)
$(BUILD)/kiosk_tile/kiosk_tile_%.lib: $(BUILD)/kiosk_tile/final.odb $(BUILD)/kiosk_tile/views.sdc flow/views.tcl
	VIEW=lib CORNER=$* LIB_FILES="$(call corner_libs,$*)" $(call level_env,kiosk_tile) $(LAYOUT) flow/views.tcl \
	  > $(BUILD)/kiosk_tile/views_$*.log 2>&1 || { tail -20 $(BUILD)/kiosk_tile/views_$*.log; false; }
tile-views: $(BUILD)/kiosk_tile/kiosk_tile.lef $(foreach corner,SS TT FF,$(BUILD)/kiosk_tile/kiosk_tile_$(corner).lib)

# synthesized cells of both levels
cells: $(BUILD)/kiosk_tile/synth.v $(BUILD)/kiosk_top/synth.v
	@for level in kiosk_tile kiosk_top; do echo $$level; cat $(BUILD)/$$level/synth.summary; done

# continuous integration: the tile through global placement, its constraints and supplies, and equivalence
# CI_TILE names the tile build under work
CI_TILE ?= kiosk_tile
ci-tile: $(BUILD)/$(CI_TILE)/global_place.odb
	CHECK_STAGE=global_place CHECK_MODE=func $(call layout,$(CI_TILE),check_constraints)
	CHECK_STAGE=global_place CHECK_MODE=shift $(call layout,$(CI_TILE),check_constraints)
	python3 flow/check_floorplan.py --level tile --settings flow/$(CI_TILE).tcl \
	  --limits signoff/kiosk_tile.limits.toml --netlist $(BUILD)/$(CI_TILE)/synth.v --def $(BUILD)/$(CI_TILE)/global_place.def
equivalence-tile: $(BUILD)/$(CI_TILE)/global_place.odb
	$(call equivalence,kiosk_tile,$(BUILD)/$(CI_TILE)/global_place.v,$(or $($(CI_TILE)_RTL),$(kiosk_tile_RTL)),,$(kiosk_tile_CLOCKS),$(CI_TILE))

check-floorplan: $(BUILD)/kiosk_tile/detail_place.odb $(BUILD)/kiosk_top/detail_place.odb
	python3 flow/check_floorplan.py --level tile --settings flow/kiosk_tile.tcl --limits signoff/kiosk_tile.limits.toml \
	  --netlist $(BUILD)/kiosk_tile/synth.v --def $(BUILD)/kiosk_tile/detail_place.def
	python3 flow/check_floorplan.py --level top --settings flow/kiosk_top.tcl --limits signoff/kiosk_top.limits.toml \
	  --netlist $(BUILD)/kiosk_top/synth.v --def $(BUILD)/kiosk_top/detail_place.def \
	  --lef $(BUILD)/kiosk_tile/kiosk_tile.lef

pictures: $(BUILD)/kiosk_tile/picture.png $(BUILD)/kiosk_top/picture.png

# the README's floorplan picture: placed cells by unit, no metal
PYTHON_EXE ?= python3
$(BUILD)/layout.png: $(BUILD)/kiosk_top/final.def $(BUILD)/kiosk_tile/final.def $(BUILD)/kiosk_tile/kiosk_tile.lef \
    doc/layout_picture.py
	$(PYTHON_EXE) doc/layout_picture.py --top-def $(BUILD)/kiosk_top/final.def --tile-def $(BUILD)/kiosk_tile/final.def \
	  $(addprefix --lef ,$(SC_LEFS) $(BUILD)/kiosk_tile/kiosk_tile.lef) --width 560 --out $@
layout-picture: $(BUILD)/layout.png

# checks across the hierarchy, on both levels' final netlists and parasitics
# FLAT_TILE and FLAT_TOP name the layouts of a release, FLAT_CONSTRAINTS its top's constraints, FLAT_FLAVOURS
# the threshold flavours its cells come in, and FLAT_CHECKS a folder for its results
FLAT_TILE ?= $(BUILD)/kiosk_tile
FLAT_TOP ?= $(BUILD)/kiosk_top
FLAT_CONSTRAINTS ?= constraints/kiosk_top
FLAT_FLAVOURS ?= RVT LVT
export FLAT_TILE FLAT_TOP FLAT_CONSTRAINTS
FLAT_CHECKS ?= $(BUILD)/checks
# a corner's libraries of those flavours, named as the kit's RVT ones
flat_libs = $(strip $(foreach vt,$(FLAT_FLAVOURS),$(foreach lib,$(call corner_libs,$(1)), \
  $(if $(findstring _RVT_,$(lib)),$(subst _RVT_,_$(vt)_,$(lib))))))
FLAT_INPUTS = $(FLAT_TILE)/final.odb $(FLAT_TOP)/final.odb signoff/flat_design.tcl
clock-insertion: $(FLAT_INPUTS) signoff/clock_insertion.py
	@mkdir -p $(FLAT_CHECKS)
	python3 signoff/clock_insertion.py --timer "$(LAYOUT)" --libs "$(call flat_libs,SS)" \
	  --out $(FLAT_CHECKS)/clock_insertion.tsv
# a fault test can take one mode and corner, and a folder of its own
FLAT_MODES ?= func shift
FLAT_CORNERS ?= SS FF
flat-timing: $(FLAT_INPUTS) signoff/flat_timing.tcl
	@mkdir -p $(FLAT_CHECKS)
	@status=0; for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  log=$(FLAT_CHECKS)/flat_$${mode}_$$corner.log; \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_LIB_FILES="$$(case $$corner in SS) echo "$(call flat_libs,SS)";; \
	  FF) echo "$(call flat_libs,FF)";; esac)" FLAT_REPORT=$(FLAT_CHECKS)/flat_$${mode}_$$corner.rpt \
	  $(LAYOUT) signoff/flat_timing.tcl > $$log 2>&1 || status=1; \
	  grep -q "^flat timing $$mode $$corner: setup" $$log || status=1; \
	  grep "^read:" $$log; grep "^flat timing" $$log || tail -5 $$log; \
	done; done; exit $$status
vt-mix: $(FLAT_TILE)/final.def $(FLAT_TOP)/final.def signoff/vt_mix.py
	python3 signoff/vt_mix.py $(FLAT_TILE)/final.def $(FLAT_TOP)/final.def --flavours $(FLAT_FLAVOURS) --units

# Sign-off of one release: the command's whole run of each of its configurations, one at a time for
# memory, with the release's own checks beside them on a few threads of their own.
# The layout keeps THREADS, so that it repeats; the sign-off runs may take more jobs.
# SIGNOFF_FLAGS=--release applies the release bars to every run. A top is signed off after its tile,
# whose run its levels check reads.
SIGNOFF_JOBS ?= $(THREADS)
SIGNOFF_FLAGS ?=
OWN_CHECK_THREADS ?= 2
RELEASE_1_1 = FLAT_TOP=$(BUILD)/kiosk_top_eco FLAT_CHECKS=$(BUILD)/1.1/checks SCAN_OUT=$(BUILD)/1.1/scan \
  SCAN_TOP_NETLIST=$(BUILD)/kiosk_top_eco/final.v HALT_OUT=$(BUILD)/1.1/halt HALT_RTL="$(ECO_TOP_RTL)"
# release 2.0, the 1,100 MHz grade of both levels, has release 1.1's function
RELEASE_2_0 = FLAT_TILE=$(BUILD)/kiosk_tile_1100 FLAT_TOP=$(BUILD)/kiosk_top_1100 \
  FLAT_CONSTRAINTS=constraints/kiosk_top_1100 FLAT_FLAVOURS="RVT LVT SLVT" FLAT_CHECKS=$(BUILD)/2.0/checks \
  SCAN_OUT=$(BUILD)/2.0/scan SCAN_TILE_NETLIST=$(BUILD)/kiosk_tile_1100/final.v \
  SCAN_TOP_NETLIST=$(BUILD)/kiosk_top_1100/final.v HALT_OUT=$(BUILD)/2.0/halt HALT_RTL="$(ECO_TOP_RTL)"
# release 2.1, the grade with its power recovered, over the 2.1 patch
RELEASE_2_1 = FLAT_TILE=$(BUILD)/kiosk_tile_1100_lp FLAT_TOP=$(BUILD)/kiosk_top_1100_lp \
  FLAT_CONSTRAINTS=constraints/kiosk_top_1100_lp FLAT_FLAVOURS="RVT LVT SLVT" FLAT_CHECKS=$(BUILD)/2.1/checks \
  SCAN_OUT=$(BUILD)/2.1/scan SCAN_TILE_NETLIST=$(BUILD)/kiosk_tile_1100_lp/final.v \
  SCAN_TOP_NETLIST=$(BUILD)/kiosk_top_1100_lp/final.v HALT_OUT=$(BUILD)/2.1/halt HALT_RTL="$(LP_TOP_RTL)"
OWN_CHECKS := clock-insertion flat-timing vt-mix check-scan check-halt
.PHONY: own-checks own-checks-1.0 own-checks-1.1 own-checks-2.0 own-checks-2.1
own-checks: own-checks-3.0
own-checks-1.0: tile top
	@status=0; for check in $(OWN_CHECKS); do \
	  echo "release 1.0: $$check"; $(MAKE) --no-print-directory $$check || status=1; done; exit $$status
own-checks-1.1: tile top eco-layout eco-sources
	@status=0; for check in $(OWN_CHECKS); do \
	  echo "release 1.1: $$check"; $(MAKE) --no-print-directory $$check $(RELEASE_1_1) || status=1; done; exit $$status
own-checks-2.0: $(BUILD)/kiosk_tile_1100/final.odb $(BUILD)/kiosk_top_1100/final.odb eco-sources
	@status=0; for check in $(OWN_CHECKS); do \
	  echo "release 2.0: $$check"; $(MAKE) --no-print-directory $$check $(RELEASE_2_0) || status=1; done; exit $$status
# release 2.1 adds the lockstep comparison of its RTL with release 2.0's
own-checks-2.1: $(BUILD)/kiosk_tile_1100_lp/final.odb $(BUILD)/kiosk_top_1100_lp/final.odb lp-sources
	@status=0; for check in $(OWN_CHECKS); do \
	  echo "release 2.1: $$check"; $(MAKE) --no-print-directory $$check $(RELEASE_2_1) || status=1; done; \
	echo "release 2.1: lockstep"; $(MAKE) --no-print-directory lockstep || status=1; exit $$status

# $(1): release, $(2): its configurations, in order
define signoff_release
	@mkdir -p $(BUILD)/signoff
	@status=0; \
	$(MAKE) --no-print-directory own-checks-$(1) THREADS=$(OWN_CHECK_THREADS) \
	  > $(BUILD)/signoff/own_checks_$(1).log 2>&1 & checks=$$!; \
	for config in $(2); do \
	  signoff run signoff/$$config.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$$config -j $(SIGNOFF_JOBS) || status=1; \
	done; \
	wait $$checks || status=1; \
	cat $(BUILD)/signoff/own_checks_$(1).log; \
	echo "release $(1): sign-off $$([ $$status = 0 ] && echo passed || echo failed)"; \
	exit $$status
endef

# The releases' final DEF and GDS files against their recorded MD5 sums (signoff/bytes, in md5sum's
# format with paths under the build folder); a missing file or an unparsed line fails too.
.PHONY: release-bytes release-bytes-1.0 release-bytes-1.1 release-bytes-2.0 release-bytes-2.1 release-bytes-3.0 release-bytes-fault
release-bytes: release-bytes-1.0 release-bytes-1.1 release-bytes-2.0
# arguments: release, the targets that build it
define release_bytes
release-bytes-$(1): $(2)
	@echo "release $(1): final DEF and GDS against signoff/bytes/$(1).md5"
	@cd $(BUILD) && md5sum --strict -c $(CURDIR)/signoff/bytes/$(1).md5
endef
$(eval $(call release_bytes,1.0,tile top))
$(eval $(call release_bytes,1.1,eco-layout))
$(eval $(call release_bytes,2.0,grade))
$(eval $(call release_bytes,2.1,lp))
$(eval $(call release_bytes,3.0,compact))
# the check fails on one changed byte in a copy of release 1.0's tile DEF
release-bytes-fault: tile
	rm -rf $(BUILD)/bytes_fault && mkdir -p $(BUILD)/bytes_fault/kiosk_tile
	cp $(BUILD)/kiosk_tile/final.def $(BUILD)/bytes_fault/kiosk_tile/final.def
	printf 'x' | dd of=$(BUILD)/bytes_fault/kiosk_tile/final.def bs=1 seek=4096 conv=notrunc status=none
	grep ' kiosk_tile/final.def$$' signoff/bytes/1.0.md5 > $(BUILD)/bytes_fault/check.md5
	@if cd $(BUILD)/bytes_fault && md5sum --strict -c check.md5; then \
	  echo "release-bytes-fault: the changed byte was not seen"; exit 1; fi
	@echo "release-bytes-fault: the changed byte fails the check, as it must"

# make signoff: every release rebuilt and compared with its recorded bytes, then release 3.0 signed off
# whole. signoff-1.0, -1.1, -2.0 and -2.1 sign off an earlier release again.
.PHONY: signoff-1.0 signoff-1.1 signoff-2.0 signoff-2.1 signoff-grade
signoff: release-bytes release-bytes-2.1 release-bytes-3.0
	$(MAKE) --no-print-directory signoff-3.0
signoff-2.1: release-bytes-2.1 lp-sources
	$(call signoff_release,2.1,kiosk_tile_1100_lp kiosk_top_1100_lp)
signoff-1.0: release-bytes-1.0
	$(call signoff_release,1.0,kiosk_tile kiosk_top)
# its levels check reads release 1.0's tile run
signoff-1.1: release-bytes-1.1 eco-synth
	$(call signoff_release,1.1,kiosk_top_eco)
# its top's frozen check starts from the ECO's layout
signoff-2.0: release-bytes-2.0 eco-sources release-bytes-1.1
	$(call signoff_release,2.0,kiosk_tile_1100 kiosk_top_1100)
signoff-grade: signoff-2.0

include check.mk
include tests/scan.mk
include tests/shift.mk
include views.mk
include eco/eco.mk
include eco/check.mk
include eco/layout.mk
include grade.mk
include lp.mk
include compact.mk
include flow/study/measure.mk
include flow/study/over_tiles.mk
include tests/lockstep/lockstep.mk
include tests/power/power.mk
include tests/load/load.mk
