// ============================================================================
// mtp_pkg.sv : sizes and field positions of Pisolite-MTP
// ============================================================================

package mtp_pkg;

  // --------------------------------------------------------------------------
  // Sizing
  // --------------------------------------------------------------------------
  localparam int DESTINATIONS   = 32;
  localparam int PORTS          = 8;
  localparam int CONN_BITS      = 6;
  localparam int SEQ_BITS       = 16;

  // --------------------------------------------------------------------------
  // Streams
  // --------------------------------------------------------------------------
  localparam int WORD_BITS      = 256;
  localparam int GRANULE_BITS   = 128;
  localparam int MGMT_BITS      = 64;
  localparam int ACK_BITS       = 128;
  localparam int RECORD_BITS    = 64;

  // --------------------------------------------------------------------------
  // Queue storage
  // --------------------------------------------------------------------------
  localparam int BLOCKS         = 128;
  localparam int BLOCK_BITS     = 7;
  localparam int GRANULES_PER_BLOCK = 4;
  localparam int FRAME_BYTES_MAX    = 512;
  localparam int FRAME_GRANULES_MAX = 32;
  localparam int PRESSURE_BLOCKS    = 16;
  localparam int LINK_BUFFER_DEPTH  = DESTINATIONS / 2;
  localparam int QUEUE_READ_LATENCY = 3;

  // --------------------------------------------------------------------------
  // Retransmit ring and descriptors
  // --------------------------------------------------------------------------
  localparam int RING_WORDS     = 256;
  localparam int RING_BITS      = 8;
  localparam int FRAME_WORDS_MAX = 17;
  localparam int DESCRIPTORS    = 32;
  localparam int TAG_BITS       = 5;

  // --------------------------------------------------------------------------
  // Configuration bus and MBIST broadcast
  // --------------------------------------------------------------------------
  localparam int CFG_ADDR_BITS  = 12;
  localparam int CFG_DATA_BITS  = 32;
  localparam int BIST_ADDR_BITS = 8;
  localparam int MACROS         = 16;
  localparam int SCAN_CHAINS    = 16;
  localparam int TOP_SCAN_CHAINS = 8;

  // MBIST operation codes on bist_op
  localparam logic [1:0] BIST_IDLE  = 2'd0;
  localparam logic [1:0] BIST_WRITE = 2'd1;
  localparam logic [1:0] BIST_READ  = 2'd2;
  localparam logic [1:0] BIST_WRITE_READ = 2'd3;

  // --------------------------------------------------------------------------
  // Message header fields, in the low 128 bits of the first word
  // --------------------------------------------------------------------------
  localparam int HDR_KIND_LSB   = 0;
  localparam int HDR_DEST_LSB   = 8;
  localparam int HDR_SIZE_LSB   = 16;

  // --------------------------------------------------------------------------
  // Acknowledge record fields
  // --------------------------------------------------------------------------
  localparam int REC_VALID      = 0;
  localparam int REC_NAK        = 1;
  localparam int REC_PORT_LSB   = 2;
  localparam int REC_CONN_LSB   = 8;
  localparam int REC_SEQ_LSB    = 16;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  // The start state of the six unreset reset registers ahead of an outer
  // partition's func_rst_n can read as up to six cycles of reset. The
  // shortest real reset reaches every partition as eight or more.
  localparam int CHECK_ARM_CYCLES = 7;

endpackage
