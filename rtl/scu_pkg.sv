// =============================================================================
// scu_pkg.sv - SCU shared parameters
// =============================================================================

package scu_pkg;

  // Sizing
  localparam int STAGE_DEPTH      = 3;
  localparam int LINKS            = 12;
  localparam int PARTITIONS       = 4;
  localparam int LINKS_PER_PART   = 3;
  localparam int CHANNELS         = 24;

  // Scan chains
  localparam int LINK_SCAN_CHAINS = 12;
  localparam int TOP_SCAN_CHAINS  = 21;
  localparam int SCAN_CHAINS      = TOP_SCAN_CHAINS + PARTITIONS * LINK_SCAN_CHAINS;

  // Link packet
  localparam int BEATS            = 5;
  localparam logic [3:0] SEQ_NONE = 4'd15;
  localparam int WINDOW           = 14;
  localparam int RX_CREDIT_MAX    = 8;

  // AXI
  localparam int AXI_ADDR         = 40;
  localparam int AXI_DATA         = 128;
  localparam int AXI_ID           = 4;

endpackage
