package mtb_pkg;

  // word widths
  localparam int TRI_W = 320;
  localparam int STAMP_W = 128;
  localparam int OVS_BEATS = 3;

  // credit depths
  localparam int TILE_DEPTH = 8;
  localparam int OUT_DEPTH = 4;
  localparam int STAMP_PORT_CREDITS = 8;
  localparam int OVS_PORT_CREDITS = 4;

  // scan chains
  localparam int TILE_CHAINS = 32;
  localparam int TOP_CHAINS = 66;

endpackage
