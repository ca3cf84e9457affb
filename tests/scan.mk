# scan shift through every chain of the placed netlists, and the halt latency of every tile
# Both benches run in Verilator, which the sign-off command also uses for the testbench.

SCAN_OUT ?= $(BUILD)/scan
SCAN_TILE_NETLIST ?= $(FLAT_TILE)/detail_place.v
SCAN_TOP_NETLIST ?= $(BUILD)/kiosk_top/detail_place.v
SCAN_SEED ?= 7
HALT_OUT ?= $(BUILD)/halt
HALT_RTL ?= $(kiosk_top_RTL)
HALT_CASES ?= $(sort $(wildcard tests/cases/*.hex))
SCAN_VERILATOR_FLAGS := --timing --timescale 1ns/1ps -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style

.PHONY: check-scan check-halt

$(BUILD)/kiosk_tile/detail_place.v: $(BUILD)/kiosk_tile/detail_place.odb
$(BUILD)/kiosk_top/detail_place.v: $(BUILD)/kiosk_top/detail_place.odb

# cell models from the kit's Liberty of every flavour loaded, which gives the clock gate no function,
# so its model comes from tb/cells
SCAN_LIB_FILES = $(call flat_libs,SS)
$(SCAN_OUT)/cells.v: $(SCAN_LIB_FILES)
	mkdir -p $(@D)
	yosys -q -l $(SCAN_OUT)/cells.log -p "$(foreach lib,$(SCAN_LIB_FILES),read_liberty -ignore_miss_func $(lib);) \
	  write_verilog -noattr $@"

# tb/cells has no SLVT clock gate, and its RVT one serves under the SLVT name
$(SCAN_OUT)/ICGx1_ASAP7_75t_SL.sv: tb/cells/ICGx1_ASAP7_75t_R.sv
	mkdir -p $(@D)
	sed 's/ICGx1_ASAP7_75t_R\b/ICGx1_ASAP7_75t_SL/' $< > $@
SCAN_CLOCK_GATES := $(sort $(wildcard tb/cells/ICGx1_*.sv)) \
  $(if $(filter SLVT,$(FLAT_FLAVOURS)),$(SCAN_OUT)/ICGx1_ASAP7_75t_SL.sv)

# chain lengths and inversions traced through both netlists
$(SCAN_OUT)/chains.args: $(SCAN_TILE_NETLIST) $(SCAN_TOP_NETLIST) $(SCAN_OUT)/cells.v tests/scan/scan_chains.py
	python3 tests/scan/scan_chains.py --tile $(SCAN_TILE_NETLIST) --top $(SCAN_TOP_NETLIST) \
	  --cells $(SCAN_OUT)/cells.v --out $@ > $(SCAN_OUT)/chains.log || { cat $(SCAN_OUT)/chains.log; false; }

# The tile is verilated once for all sixteen copies. Its block makefile is made on its own first,
# because the generated hierarchy makefile can verilate the block twice at once under -j.
SCAN_SOURCES := tests/scan/hierarchy.vlt $(SCAN_OUT)/cells.v $(SCAN_CLOCK_GATES) \
  $(SCAN_TILE_NETLIST) $(SCAN_TOP_NETLIST) tests/scan/kiosk_scan_tb.sv
$(SCAN_OUT)/obj/Vkiosk_scan_tb: $(SCAN_SOURCES)
	rm -rf $(SCAN_OUT)/obj
	{ verilator --cc --exe --main --hierarchical $(SCAN_VERILATOR_FLAGS) --x-initial unique --x-assign unique \
	    --top-module kiosk_scan_tb --Mdir $(SCAN_OUT)/obj $(SCAN_SOURCES) \
	  && $(MAKE) -C $(SCAN_OUT)/obj -f Vkiosk_scan_tb_hier.mk Vkiosk_tile/Vkiosk_tile.mk \
	  && $(MAKE) -C $(SCAN_OUT)/obj -j $(THREADS) -f Vkiosk_scan_tb_hier.mk hier_build; } \
	  > $(SCAN_OUT)/build.log 2>&1 || { tail -20 $(SCAN_OUT)/build.log; false; }

check-scan: $(SCAN_OUT)/obj/Vkiosk_scan_tb $(SCAN_OUT)/chains.args
	@echo "read: tile $(SCAN_TILE_NETLIST), top $(SCAN_TOP_NETLIST), cells $(FLAT_FLAVOURS)"
	cat $(SCAN_OUT)/chains.log
	$< $$(cat $(SCAN_OUT)/chains.args) +verilator+rand+reset+2 +verilator+seed+$(SCAN_SEED) \
	  > $(SCAN_OUT)/shift.log 2>&1 || { tail -20 $(SCAN_OUT)/shift.log; false; }
	grep -E '^(chain|scan chains)' $(SCAN_OUT)/shift.log
	grep -qx 'SCAN PASS' $(SCAN_OUT)/shift.log

# halt latency on the RTL, over every vector file
HALT_SOURCES := $(HALT_RTL) $(sort $(wildcard tb/cells/*.sv)) tests/halt/kiosk_halt_tb.sv
$(HALT_OUT)/obj/Vkiosk_halt_tb: $(HALT_SOURCES)
	rm -rf $(HALT_OUT)/obj
	mkdir -p $(HALT_OUT)
	verilator --binary $(SCAN_VERILATOR_FLAGS) --top-module kiosk_halt_tb --Mdir $(HALT_OUT)/obj $(HALT_SOURCES) \
	  > $(HALT_OUT)/build.log 2>&1 || { tail -20 $(HALT_OUT)/build.log; false; }

check-halt: $(HALT_OUT)/obj/Vkiosk_halt_tb $(HALT_CASES)
	@echo "read: rtl $(patsubst %/,%,$(sort $(dir $(HALT_RTL))))"
	$< $(join $(addprefix +case,$(addsuffix =,$(shell seq 0 $$(($(words $(HALT_CASES)) - 1))))),$(HALT_CASES)) \
	  > $(HALT_OUT)/halt.log 2>&1 || { tail -20 $(HALT_OUT)/halt.log; false; }
	grep -E '^(cycle|halt|[0-9]+ codewords)' $(HALT_OUT)/halt.log
	grep -qx 'HALT PASS' $(HALT_OUT)/halt.log
