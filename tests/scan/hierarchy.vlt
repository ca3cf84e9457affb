`verilator_config

// the tile is verilated once for its sixteen copies
hier_block -module "kiosk_tile"
