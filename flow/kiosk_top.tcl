# floorplan
set CORE_UTILIZATION 58
set CORE_MARGIN 2.16
set BLOCK_MASTER kiosk_tile
set BLOCK_COLUMNS 4
set BLOCK_HALO 1.08
set COLUMN_CHANNEL 4.32
# the trunk from the control unit to both spines runs between the west strip and the first column
set WEST_CHANNEL 8.64
set ROW_CHANNEL 4.32
set EDGE_CHANNEL 2.16
set SPINE_WIRES_PER_UM 16
set SPINE_EXCLUDED_PINS {clk scan_en scan_in scan_out tile_id}
# the read-out is ORed along each spine, so one bus runs its length
set SPINE_MERGED_PINS {rd_data}
set WEST_STRIP_UNITS {u_llr_store.* u_axil_regs.* u_clock_div.* u_core_reset_sync.* u_axi_reset_sync.* tile_reset_q*}
set CONTROL_UNITS {u_control.*}
# only the output registers are fenced, so that the read-out OR stages can sit in the spines
set NORTH_STRIP_UNITS {u_output.*DFF*}
set PIN_LAYER_V M5
set PIN_LAYER_H M4
set PIN_SPAN 0.9
set PINS_WEST {s_axil_* axi_rst_n axi_phase rst_n in_valid in_ready in_last in_tag in_data}
set PIN_CENTER_WEST clk
set PINS_NORTH {out_valid out_ready out_status out_tag out_data}
set PINS_SOUTH {scan_en scan_in scan_out}
set TAP_DISTANCE 25
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M7

# power grid
set PDN_STRAP_M7 {0.544 0.448 10.8 2.0}
set PDN_STRAP_M8 {1.6 1.6 21.6 4.0}
set PDN_STRAP_M9 {1.6 1.6 21.6 4.0}

# scan
set SCAN_ASYNC_PORTS {rst_n axi_rst_n}
set SCAN_GROUPS {{core_clk {0 1 2 3 4 5 6 7}} {axi_clk {8 9}}}
set SCAN_BLOCK_CLOCK core_clk
set SCAN_PLAIN_FLOPS 5

# placement
set PLACE_DENSITY 0.60
set PLACED_UTILIZATION_LIMIT 70
set SETUP_SLACK_MARGIN 0
set ROUTING_LAYER_ADJUSTMENT 0.25
# spares: about 1.5% of the logic, in clusters of one cell of each kind and the rest by the logic's mix
set SPARE_SHARE 1.5
set SPARE_CLUSTER_SIZE 12
set SPARE_TIE_CELL TIELOx1_ASAP7_75t_R
set SPARE_CELLS {inv INVx2_ASAP7_75t_R buf BUFx4_ASAP7_75t_R nand NAND2x1_ASAP7_75t_R nor NOR2x1_ASAP7_75t_R
  aoi AOI22x1_ASAP7_75t_R oai OAI22x1_ASAP7_75t_R mux AO22x1_ASAP7_75t_R}
set KEEP_PORT_BUFFERS 1

# clock tree
# In func the tiles share no timed path, so a tree that weighs data paths leaves their clock pins
# 75 ps apart. Built for skew alone, with the tiles' own latency from their views, strong trunk
# buffers and repeaters at most 120 um apart, the pins come within 30 ps and every core flop of
# the block within 60.
set CLOCK_ROUTING_LAYERS M6-M7
set CLOCK_WIRE_LAYER M7
set CLOCK_BUFFERS {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set CLOCK_ROOT_BUFFER BUFx24_ASAP7_75t_L
set CLOCK_MAX_SKEW 10
set CLOCK_TREE_ARGS {-no_timing -sink_clustering_max_diameter 30 -distance_between_buffers 120}
# The tree's buffers stand in the strips and channels, so the branch to the north strip's west half
# went down the west strip and back, and its output registers came 70 to 100 ps after the mean.
# Leaves over 15 ps late, grouped within 200 um, get a chain of up to six BUFx16f from an ancestor
# within 150 um, at the slow corner: clock, scene, slack, span, reach, buffer, longest chain.
set CLOCK_BALANCE {core_clk slow 15 200 150 BUFx16f_ASAP7_75t_L 6}
set CTS_SETUP_MARGIN 10
set HOLD_SLACK_MARGIN 10

# routing
# sign-off's extraction read the scan enable's long nets 25% slower than the flow's
set LIMIT_MARGIN 25
set SLEW_LIMIT 320
# the placement is judged at 0.25, and the router is given back a share of the tracks
set GLOBAL_ROUTE_ADJUSTMENT 0.15
set ROUTE_SETUP_MARGIN 10
# pins within 25% of the slew limit on the routed design are mended by the ECO stage
set ECO_LIMIT_MARGIN 25
set ECO_ROUNDS 3
# sign-off read the routed top's hold at FF 2.5 ps below the flow's, on input paths into the gated
# LLR store branches, so the ECO stage mends hold up to this margin with the wires extracted
set ECO_HOLD_MARGIN 13
set ECO_BUFFER BUFx6f_ASAP7_75t_R
# each threshold flavour fills beside its own cells
set FILL_CELLS {}
foreach flavour {R L} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend FILL_CELLS ${cell}_ASAP7_75t_$flavour
  }
}
