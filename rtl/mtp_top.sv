// ============================================================================
// mtp_top.sv : Pisolite-MTP top level with eight partitions
// ============================================================================

module mtp_top
  import mtp_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,

  input  logic [PORTS-1:0]                            fab_valid,
  output logic [PORTS-1:0]                            fab_ready,
  input  logic [PORTS-1:0]                            fab_sop,
  input  logic [PORTS*WORD_BITS-1:0]                  fab_data,

  output logic [PORTS-1:0]                            mac_valid,
  input  logic [PORTS-1:0]                            mac_ready,
  output logic [PORTS-1:0]                            mac_sof,
  output logic [PORTS-1:0]                            mac_eof,
  output logic [PORTS-1:0]                            mac_half,
  output logic [PORTS*WORD_BITS-1:0]                  mac_data,

  input  logic                                        mgmt_in_valid,
  output logic                                        mgmt_in_ready,
  input  logic                                        mgmt_in_sop,
  input  logic [MGMT_BITS-1:0]                        mgmt_in_data,
  output logic                                        mgmt_out_valid,
  input  logic                                        mgmt_out_ready,
  output logic [MGMT_BITS-1:0]                        mgmt_out_data,

  input  logic                                        ack_valid,
  output logic                                        ack_ready,
  input  logic [ACK_BITS-1:0]                         ack_data,

  input  logic                                        test_mode,
  input  logic                                        test_bist,
  input  logic                                        scan_en,
  input  logic [PORTS*SCAN_CHAINS+TOP_SCAN_CHAINS-1:0] scan_in,
  output logic [PORTS*SCAN_CHAINS+TOP_SCAN_CHAINS-1:0] scan_out
);

  localparam int TOP_CHAIN_LSB = PORTS * SCAN_CHAINS;

  // --------------------------------------------------------------------------
  // Reset and test control
  // --------------------------------------------------------------------------
  logic                                 top_rst_n;
  logic                                 ack_rst_n;
  logic                                 bist_mode;
  logic [PORTS-1:0]                     port_rst_n;
  logic [PORTS-1:0]                     port_test_mode;
  logic [PORTS-1:0]                     port_test_bist;
  logic [PORTS-1:0]                     port_scan_en;

  mtp_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .bist_mode  (bist_mode),
    .top_rst_n  (top_rst_n),
    .ack_rst_n  (ack_rst_n),
    .port_rst_n (port_rst_n)
  );

  mtp_test_ctrl u_test_ctrl (
    .clk            (clk),
    .test_mode      (test_mode),
    .test_bist      (test_bist),
    .scan_en        (scan_en),
    .top_scan_in    (scan_in[TOP_CHAIN_LSB +: TOP_SCAN_CHAINS]),
    .top_scan_out   (scan_out[TOP_CHAIN_LSB +: TOP_SCAN_CHAINS]),
    .bist_mode      (bist_mode),
    .port_test_mode (port_test_mode),
    .port_test_bist (port_test_bist),
    .port_scan_en   (port_scan_en)
  );

  // --------------------------------------------------------------------------
  // Management and MBIST
  // --------------------------------------------------------------------------
  logic [PORTS-1:0]                     cfg_req;
  logic [PORTS-1:0]                     cfg_write;
  logic [PORTS-1:0][CFG_ADDR_BITS-1:0]  cfg_addr;
  logic [PORTS-1:0][CFG_DATA_BITS-1:0]  cfg_wdata;
  logic [PORTS-1:0][CFG_DATA_BITS-1:0]  cfg_rdata;
  logic [PORTS-1:0]                     cfg_resp;
  logic                                 mbist_start;
  logic                                 mbist_busy;
  logic                                 mbist_done;
  logic                                 mbist_fail;
  logic [PORTS-1:0]                     mbist_summary;
  logic [31:0]                          mbist_cycles;
  logic [PORTS-1:0][1:0]                bist_op;
  logic [PORTS-1:0][BIST_ADDR_BITS-1:0] bist_addr;
  logic [PORTS-1:0][1:0]                bist_bg;
  logic [PORTS-1:0]                     bist_invert;
  logic [PORTS-1:0]                     bist_clear;
  logic [PORTS-1:0]                     bist_fail;

  mtp_mgmt u_mgmt (
    .clk            (clk),
    .rst_n          (top_rst_n),
    .mgmt_in_valid  (mgmt_in_valid),
    .mgmt_in_ready  (mgmt_in_ready),
    .mgmt_in_sop    (mgmt_in_sop),
    .mgmt_in_data   (mgmt_in_data),
    .mgmt_out_valid (mgmt_out_valid),
    .mgmt_out_ready (mgmt_out_ready),
    .mgmt_out_data  (mgmt_out_data),
    .cfg_req        (cfg_req),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (cfg_rdata),
    .cfg_resp       (cfg_resp),
    .bist_mode      (bist_mode),
    .mbist_start    (mbist_start),
    .mbist_busy     (mbist_busy),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail),
    .mbist_summary  (mbist_summary),
    .mbist_cycles   (mbist_cycles)
  );

  mtp_mbist_ctrl u_mbist_ctrl (
    .clk              (clk),
    .rst_n            (top_rst_n),
    .bist_mode        (bist_mode),
    .start            (mbist_start),
    .busy             (mbist_busy),
    .done             (mbist_done),
    .fail             (mbist_fail),
    .summary          (mbist_summary),
    .cycles           (mbist_cycles),
    .port_bist_op     (bist_op),
    .port_bist_addr   (bist_addr),
    .port_bist_bg     (bist_bg),
    .port_bist_invert (bist_invert),
    .port_bist_clear  (bist_clear),
    .port_bist_fail   (bist_fail)
  );

  // --------------------------------------------------------------------------
  // Acknowledge fan-out
  // --------------------------------------------------------------------------
  logic [PORTS-1:0]                     ack_port_valid;
  logic [PORTS-1:0]                     ack_port_nak;
  logic [PORTS-1:0][CONN_BITS-1:0]      ack_port_conn;
  logic [PORTS-1:0][SEQ_BITS-1:0]       ack_port_seq;

  mtp_ack_fanout u_ack_fanout (
    .clk            (clk),
    .rst_n          (ack_rst_n),
    .ack_valid      (ack_valid),
    .ack_ready      (ack_ready),
    .ack_data       (ack_data),
    .port_ack_valid (ack_port_valid),
    .port_ack_nak   (ack_port_nak),
    .port_ack_conn  (ack_port_conn),
    .port_ack_seq   (ack_port_seq)
  );

  // --------------------------------------------------------------------------
  // Side edge
  // --------------------------------------------------------------------------
  // The outer partitions take a relay register on each side-edge signal
  // except the scan pins, scan_en and test_mode. The flow finds the relays
  // by instance name to place them in their channel, so keep the names.
  logic [PORTS-1:0]                     side_rst_n;
  logic [PORTS-1:0]                     side_test_bist;
  logic [PORTS-1:0]                     side_ack_valid;
  logic [PORTS-1:0]                     side_ack_nak;
  logic [PORTS-1:0][CONN_BITS-1:0]      side_ack_conn;
  logic [PORTS-1:0][SEQ_BITS-1:0]       side_ack_seq;
  logic [PORTS-1:0]                     side_cfg_req;
  logic [PORTS-1:0]                     side_cfg_write;
  logic [PORTS-1:0][CFG_ADDR_BITS-1:0]  side_cfg_addr;
  logic [PORTS-1:0][CFG_DATA_BITS-1:0]  side_cfg_wdata;
  logic [PORTS-1:0][CFG_DATA_BITS-1:0]  side_cfg_rdata;
  logic [PORTS-1:0]                     side_cfg_resp;
  logic [PORTS-1:0][1:0]                side_bist_op;
  logic [PORTS-1:0][BIST_ADDR_BITS-1:0] side_bist_addr;
  logic [PORTS-1:0][1:0]                side_bist_bg;
  logic [PORTS-1:0]                     side_bist_invert;
  logic [PORTS-1:0]                     side_bist_clear;
  logic [PORTS-1:0]                     side_bist_fail;

  // inner partitions
  assign side_rst_n[5:2]       = port_rst_n[5:2];
  assign side_test_bist[5:2]   = port_test_bist[5:2];
  assign side_ack_valid[5:2]   = ack_port_valid[5:2];
  assign side_ack_nak[5:2]     = ack_port_nak[5:2];
  assign side_ack_conn[5:2]    = ack_port_conn[5:2];
  assign side_ack_seq[5:2]     = ack_port_seq[5:2];
  assign side_cfg_req[5:2]     = cfg_req[5:2];
  assign side_cfg_write[5:2]   = cfg_write[5:2];
  assign side_cfg_addr[5:2]    = cfg_addr[5:2];
  assign side_cfg_wdata[5:2]   = cfg_wdata[5:2];
  assign cfg_rdata[5:2]        = side_cfg_rdata[5:2];
  assign cfg_resp[5:2]         = side_cfg_resp[5:2];
  assign side_bist_op[5:2]     = bist_op[5:2];
  assign side_bist_addr[5:2]   = bist_addr[5:2];
  assign side_bist_bg[5:2]     = bist_bg[5:2];
  assign side_bist_invert[5:2] = bist_invert[5:2];
  assign side_bist_clear[5:2]  = bist_clear[5:2];
  assign bist_fail[5:2]        = side_bist_fail[5:2];

  // outer partitions
  mtp_side_relay u_relay_port0 (
    .clk                   (clk),
    .centre_ack_valid      (ack_port_valid[0]),
    .centre_ack_nak        (ack_port_nak[0]),
    .centre_ack_conn       (ack_port_conn[0]),
    .centre_ack_seq        (ack_port_seq[0]),
    .centre_cfg_req        (cfg_req[0]),
    .centre_cfg_write      (cfg_write[0]),
    .centre_cfg_addr       (cfg_addr[0]),
    .centre_cfg_wdata      (cfg_wdata[0]),
    .centre_cfg_rdata      (cfg_rdata[0]),
    .centre_cfg_resp       (cfg_resp[0]),
    .centre_bist_op        (bist_op[0]),
    .centre_bist_addr      (bist_addr[0]),
    .centre_bist_bg        (bist_bg[0]),
    .centre_bist_invert    (bist_invert[0]),
    .centre_bist_clear     (bist_clear[0]),
    .centre_bist_fail      (bist_fail[0]),
    .centre_test_bist      (port_test_bist[0]),
    .centre_rst_n          (port_rst_n[0]),
    .partition_ack_valid   (side_ack_valid[0]),
    .partition_ack_nak     (side_ack_nak[0]),
    .partition_ack_conn    (side_ack_conn[0]),
    .partition_ack_seq     (side_ack_seq[0]),
    .partition_cfg_req     (side_cfg_req[0]),
    .partition_cfg_write   (side_cfg_write[0]),
    .partition_cfg_addr    (side_cfg_addr[0]),
    .partition_cfg_wdata   (side_cfg_wdata[0]),
    .partition_cfg_rdata   (side_cfg_rdata[0]),
    .partition_cfg_resp    (side_cfg_resp[0]),
    .partition_bist_op     (side_bist_op[0]),
    .partition_bist_addr   (side_bist_addr[0]),
    .partition_bist_bg     (side_bist_bg[0]),
    .partition_bist_invert (side_bist_invert[0]),
    .partition_bist_clear  (side_bist_clear[0]),
    .partition_bist_fail   (side_bist_fail[0]),
    .partition_test_bist   (side_test_bist[0]),
    .partition_rst_n       (side_rst_n[0])
  );

  mtp_side_relay u_relay_port1 (
    .clk                   (clk),
    .centre_ack_valid      (ack_port_valid[1]),
    .centre_ack_nak        (ack_port_nak[1]),
    .centre_ack_conn       (ack_port_conn[1]),
    .centre_ack_seq        (ack_port_seq[1]),
    .centre_cfg_req        (cfg_req[1]),
    .centre_cfg_write      (cfg_write[1]),
    .centre_cfg_addr       (cfg_addr[1]),
    .centre_cfg_wdata      (cfg_wdata[1]),
    .centre_cfg_rdata      (cfg_rdata[1]),
    .centre_cfg_resp       (cfg_resp[1]),
    .centre_bist_op        (bist_op[1]),
    .centre_bist_addr      (bist_addr[1]),
    .centre_bist_bg        (bist_bg[1]),
    .centre_bist_invert    (bist_invert[1]),
    .centre_bist_clear     (bist_clear[1]),
    .centre_bist_fail      (bist_fail[1]),
    .centre_test_bist      (port_test_bist[1]),
    .centre_rst_n          (port_rst_n[1]),
    .partition_ack_valid   (side_ack_valid[1]),
    .partition_ack_nak     (side_ack_nak[1]),
    .partition_ack_conn    (side_ack_conn[1]),
    .partition_ack_seq     (side_ack_seq[1]),
    .partition_cfg_req     (side_cfg_req[1]),
    .partition_cfg_write   (side_cfg_write[1]),
    .partition_cfg_addr    (side_cfg_addr[1]),
    .partition_cfg_wdata   (side_cfg_wdata[1]),
    .partition_cfg_rdata   (side_cfg_rdata[1]),
    .partition_cfg_resp    (side_cfg_resp[1]),
    .partition_bist_op     (side_bist_op[1]),
    .partition_bist_addr   (side_bist_addr[1]),
    .partition_bist_bg     (side_bist_bg[1]),
    .partition_bist_invert (side_bist_invert[1]),
    .partition_bist_clear  (side_bist_clear[1]),
    .partition_bist_fail   (side_bist_fail[1]),
    .partition_test_bist   (side_test_bist[1]),
    .partition_rst_n       (side_rst_n[1])
  );

  mtp_side_relay u_relay_port6 (
    .clk                   (clk),
    .centre_ack_valid      (ack_port_valid[6]),
    .centre_ack_nak        (ack_port_nak[6]),
    .centre_ack_conn       (ack_port_conn[6]),
    .centre_ack_seq        (ack_port_seq[6]),
    .centre_cfg_req        (cfg_req[6]),
    .centre_cfg_write      (cfg_write[6]),
    .centre_cfg_addr       (cfg_addr[6]),
    .centre_cfg_wdata      (cfg_wdata[6]),
    .centre_cfg_rdata      (cfg_rdata[6]),
    .centre_cfg_resp       (cfg_resp[6]),
    .centre_bist_op        (bist_op[6]),
    .centre_bist_addr      (bist_addr[6]),
    .centre_bist_bg        (bist_bg[6]),
    .centre_bist_invert    (bist_invert[6]),
    .centre_bist_clear     (bist_clear[6]),
    .centre_bist_fail      (bist_fail[6]),
    .centre_test_bist      (port_test_bist[6]),
    .centre_rst_n          (port_rst_n[6]),
    .partition_ack_valid   (side_ack_valid[6]),
    .partition_ack_nak     (side_ack_nak[6]),
    .partition_ack_conn    (side_ack_conn[6]),
    .partition_ack_seq     (side_ack_seq[6]),
    .partition_cfg_req     (side_cfg_req[6]),
    .partition_cfg_write   (side_cfg_write[6]),
    .partition_cfg_addr    (side_cfg_addr[6]),
    .partition_cfg_wdata   (side_cfg_wdata[6]),
    .partition_cfg_rdata   (side_cfg_rdata[6]),
    .partition_cfg_resp    (side_cfg_resp[6]),
    .partition_bist_op     (side_bist_op[6]),
    .partition_bist_addr   (side_bist_addr[6]),
    .partition_bist_bg     (side_bist_bg[6]),
    .partition_bist_invert (side_bist_invert[6]),
    .partition_bist_clear  (side_bist_clear[6]),
    .partition_bist_fail   (side_bist_fail[6]),
    .partition_test_bist   (side_test_bist[6]),
    .partition_rst_n       (side_rst_n[6])
  );

  mtp_side_relay u_relay_port7 (
    .clk                   (clk),
    .centre_ack_valid      (ack_port_valid[7]),
    .centre_ack_nak        (ack_port_nak[7]),
    .centre_ack_conn       (ack_port_conn[7]),
    .centre_ack_seq        (ack_port_seq[7]),
    .centre_cfg_req        (cfg_req[7]),
    .centre_cfg_write      (cfg_write[7]),
    .centre_cfg_addr       (cfg_addr[7]),
    .centre_cfg_wdata      (cfg_wdata[7]),
    .centre_cfg_rdata      (cfg_rdata[7]),
    .centre_cfg_resp       (cfg_resp[7]),
    .centre_bist_op        (bist_op[7]),
    .centre_bist_addr      (bist_addr[7]),
    .centre_bist_bg        (bist_bg[7]),
    .centre_bist_invert    (bist_invert[7]),
    .centre_bist_clear     (bist_clear[7]),
    .centre_bist_fail      (bist_fail[7]),
    .centre_test_bist      (port_test_bist[7]),
    .centre_rst_n          (port_rst_n[7]),
    .partition_ack_valid   (side_ack_valid[7]),
    .partition_ack_nak     (side_ack_nak[7]),
    .partition_ack_conn    (side_ack_conn[7]),
    .partition_ack_seq     (side_ack_seq[7]),
    .partition_cfg_req     (side_cfg_req[7]),
    .partition_cfg_write   (side_cfg_write[7]),
    .partition_cfg_addr    (side_cfg_addr[7]),
    .partition_cfg_wdata   (side_cfg_wdata[7]),
    .partition_cfg_rdata   (side_cfg_rdata[7]),
    .partition_cfg_resp    (side_cfg_resp[7]),
    .partition_bist_op     (side_bist_op[7]),
    .partition_bist_addr   (side_bist_addr[7]),
    .partition_bist_bg     (side_bist_bg[7]),
    .partition_bist_invert (side_bist_invert[7]),
    .partition_bist_clear  (side_bist_clear[7]),
    .partition_bist_fail   (side_bist_fail[7]),
    .partition_test_bist   (side_test_bist[7]),
    .partition_rst_n       (side_rst_n[7])
  );

  // --------------------------------------------------------------------------
  // Partitions, west to east
  // --------------------------------------------------------------------------
  // Fabric and MAC streams connect straight through. The partition registers
  // them at its pins.
  mtp_port u_port0 (
    .clk         (clk),
    .rst_n       (side_rst_n[0]),
    .in_valid    (fab_valid[0]),
    .in_ready    (fab_ready[0]),
    .in_sop      (fab_sop[0]),
    .in_data     (fab_data[255:0]),
    .out_valid   (mac_valid[0]),
    .out_ready   (mac_ready[0]),
    .out_sof     (mac_sof[0]),
    .out_eof     (mac_eof[0]),
    .out_half    (mac_half[0]),
    .out_data    (mac_data[255:0]),
    .ack_valid   (side_ack_valid[0]),
    .ack_nak     (side_ack_nak[0]),
    .ack_conn    (side_ack_conn[0]),
    .ack_seq     (side_ack_seq[0]),
    .cfg_req     (side_cfg_req[0]),
    .cfg_write   (side_cfg_write[0]),
    .cfg_addr    (side_cfg_addr[0]),
    .cfg_wdata   (side_cfg_wdata[0]),
    .cfg_rdata   (side_cfg_rdata[0]),
    .cfg_resp    (side_cfg_resp[0]),
    .bist_op     (side_bist_op[0]),
    .bist_addr   (side_bist_addr[0]),
    .bist_bg     (side_bist_bg[0]),
    .bist_invert (side_bist_invert[0]),
    .bist_clear  (side_bist_clear[0]),
    .bist_fail   (side_bist_fail[0]),
    .test_mode   (port_test_mode[0]),
    .test_bist   (side_test_bist[0]),
    .scan_en     (port_scan_en[0]),
    .scan_in     (scan_in[15:0]),
    .scan_out    (scan_out[15:0])
  );

  mtp_port u_port1 (
    .clk         (clk),
    .rst_n       (side_rst_n[1]),
    .in_valid    (fab_valid[1]),
    .in_ready    (fab_ready[1]),
    .in_sop      (fab_sop[1]),
    .in_data     (fab_data[511:256]),
    .out_valid   (mac_valid[1]),
    .out_ready   (mac_ready[1]),
    .out_sof     (mac_sof[1]),
    .out_eof     (mac_eof[1]),
    .out_half    (mac_half[1]),
    .out_data    (mac_data[511:256]),
    .ack_valid   (side_ack_valid[1]),
    .ack_nak     (side_ack_nak[1]),
    .ack_conn    (side_ack_conn[1]),
    .ack_seq     (side_ack_seq[1]),
    .cfg_req     (side_cfg_req[1]),
    .cfg_write   (side_cfg_write[1]),
    .cfg_addr    (side_cfg_addr[1]),
    .cfg_wdata   (side_cfg_wdata[1]),
    .cfg_rdata   (side_cfg_rdata[1]),
    .cfg_resp    (side_cfg_resp[1]),
    .bist_op     (side_bist_op[1]),
    .bist_addr   (side_bist_addr[1]),
    .bist_bg     (side_bist_bg[1]),
    .bist_invert (side_bist_invert[1]),
    .bist_clear  (side_bist_clear[1]),
    .bist_fail   (side_bist_fail[1]),
    .test_mode   (port_test_mode[1]),
    .test_bist   (side_test_bist[1]),
    .scan_en     (port_scan_en[1]),
    .scan_in     (scan_in[31:16]),
    .scan_out    (scan_out[31:16])
  );

  mtp_port u_port2 (
    .clk         (clk),
    .rst_n       (side_rst_n[2]),
    .in_valid    (fab_valid[2]),
    .in_ready    (fab_ready[2]),
    .in_sop      (fab_sop[2]),
    .in_data     (fab_data[767:512]),
    .out_valid   (mac_valid[2]),
    .out_ready   (mac_ready[2]),
    .out_sof     (mac_sof[2]),
    .out_eof     (mac_eof[2]),
    .out_half    (mac_half[2]),
    .out_data    (mac_data[767:512]),
    .ack_valid   (side_ack_valid[2]),
    .ack_nak     (side_ack_nak[2]),
    .ack_conn    (side_ack_conn[2]),
    .ack_seq     (side_ack_seq[2]),
    .cfg_req     (side_cfg_req[2]),
    .cfg_write   (side_cfg_write[2]),
    .cfg_addr    (side_cfg_addr[2]),
    .cfg_wdata   (side_cfg_wdata[2]),
    .cfg_rdata   (side_cfg_rdata[2]),
    .cfg_resp    (side_cfg_resp[2]),
    .bist_op     (side_bist_op[2]),
    .bist_addr   (side_bist_addr[2]),
    .bist_bg     (side_bist_bg[2]),
    .bist_invert (side_bist_invert[2]),
    .bist_clear  (side_bist_clear[2]),
    .bist_fail   (side_bist_fail[2]),
    .test_mode   (port_test_mode[2]),
    .test_bist   (side_test_bist[2]),
    .scan_en     (port_scan_en[2]),
    .scan_in     (scan_in[47:32]),
    .scan_out    (scan_out[47:32])
  );

  mtp_port u_port3 (
    .clk         (clk),
    .rst_n       (side_rst_n[3]),
    .in_valid    (fab_valid[3]),
    .in_ready    (fab_ready[3]),
    .in_sop      (fab_sop[3]),
    .in_data     (fab_data[1023:768]),
    .out_valid   (mac_valid[3]),
    .out_ready   (mac_ready[3]),
    .out_sof     (mac_sof[3]),
    .out_eof     (mac_eof[3]),
    .out_half    (mac_half[3]),
    .out_data    (mac_data[1023:768]),
    .ack_valid   (side_ack_valid[3]),
    .ack_nak     (side_ack_nak[3]),
    .ack_conn    (side_ack_conn[3]),
    .ack_seq     (side_ack_seq[3]),
    .cfg_req     (side_cfg_req[3]),
    .cfg_write   (side_cfg_write[3]),
    .cfg_addr    (side_cfg_addr[3]),
    .cfg_wdata   (side_cfg_wdata[3]),
    .cfg_rdata   (side_cfg_rdata[3]),
    .cfg_resp    (side_cfg_resp[3]),
    .bist_op     (side_bist_op[3]),
    .bist_addr   (side_bist_addr[3]),
    .bist_bg     (side_bist_bg[3]),
    .bist_invert (side_bist_invert[3]),
    .bist_clear  (side_bist_clear[3]),
    .bist_fail   (side_bist_fail[3]),
    .test_mode   (port_test_mode[3]),
    .test_bist   (side_test_bist[3]),
    .scan_en     (port_scan_en[3]),
    .scan_in     (scan_in[63:48]),
    .scan_out    (scan_out[63:48])
  );

  mtp_port u_port4 (
    .clk         (clk),
    .rst_n       (side_rst_n[4]),
    .in_valid    (fab_valid[4]),
    .in_ready    (fab_ready[4]),
    .in_sop      (fab_sop[4]),
    .in_data     (fab_data[1279:1024]),
    .out_valid   (mac_valid[4]),
    .out_ready   (mac_ready[4]),
    .out_sof     (mac_sof[4]),
    .out_eof     (mac_eof[4]),
    .out_half    (mac_half[4]),
    .out_data    (mac_data[1279:1024]),
    .ack_valid   (side_ack_valid[4]),
    .ack_nak     (side_ack_nak[4]),
    .ack_conn    (side_ack_conn[4]),
    .ack_seq     (side_ack_seq[4]),
    .cfg_req     (side_cfg_req[4]),
    .cfg_write   (side_cfg_write[4]),
    .cfg_addr    (side_cfg_addr[4]),
    .cfg_wdata   (side_cfg_wdata[4]),
    .cfg_rdata   (side_cfg_rdata[4]),
    .cfg_resp    (side_cfg_resp[4]),
    .bist_op     (side_bist_op[4]),
    .bist_addr   (side_bist_addr[4]),
    .bist_bg     (side_bist_bg[4]),
    .bist_invert (side_bist_invert[4]),
    .bist_clear  (side_bist_clear[4]),
    .bist_fail   (side_bist_fail[4]),
    .test_mode   (port_test_mode[4]),
    .test_bist   (side_test_bist[4]),
    .scan_en     (port_scan_en[4]),
    .scan_in     (scan_in[79:64]),
    .scan_out    (scan_out[79:64])
  );

  mtp_port u_port5 (
    .clk         (clk),
    .rst_n       (side_rst_n[5]),
    .in_valid    (fab_valid[5]),
    .in_ready    (fab_ready[5]),
    .in_sop      (fab_sop[5]),
    .in_data     (fab_data[1535:1280]),
    .out_valid   (mac_valid[5]),
    .out_ready   (mac_ready[5]),
    .out_sof     (mac_sof[5]),
    .out_eof     (mac_eof[5]),
    .out_half    (mac_half[5]),
    .out_data    (mac_data[1535:1280]),
    .ack_valid   (side_ack_valid[5]),
    .ack_nak     (side_ack_nak[5]),
    .ack_conn    (side_ack_conn[5]),
    .ack_seq     (side_ack_seq[5]),
    .cfg_req     (side_cfg_req[5]),
    .cfg_write   (side_cfg_write[5]),
    .cfg_addr    (side_cfg_addr[5]),
    .cfg_wdata   (side_cfg_wdata[5]),
    .cfg_rdata   (side_cfg_rdata[5]),
    .cfg_resp    (side_cfg_resp[5]),
    .bist_op     (side_bist_op[5]),
    .bist_addr   (side_bist_addr[5]),
    .bist_bg     (side_bist_bg[5]),
    .bist_invert (side_bist_invert[5]),
    .bist_clear  (side_bist_clear[5]),
    .bist_fail   (side_bist_fail[5]),
    .test_mode   (port_test_mode[5]),
    .test_bist   (side_test_bist[5]),
    .scan_en     (port_scan_en[5]),
    .scan_in     (scan_in[95:80]),
    .scan_out    (scan_out[95:80])
  );

  mtp_port u_port6 (
    .clk         (clk),
    .rst_n       (side_rst_n[6]),
    .in_valid    (fab_valid[6]),
    .in_ready    (fab_ready[6]),
    .in_sop      (fab_sop[6]),
    .in_data     (fab_data[1791:1536]),
    .out_valid   (mac_valid[6]),
    .out_ready   (mac_ready[6]),
    .out_sof     (mac_sof[6]),
    .out_eof     (mac_eof[6]),
    .out_half    (mac_half[6]),
    .out_data    (mac_data[1791:1536]),
    .ack_valid   (side_ack_valid[6]),
    .ack_nak     (side_ack_nak[6]),
    .ack_conn    (side_ack_conn[6]),
    .ack_seq     (side_ack_seq[6]),
    .cfg_req     (side_cfg_req[6]),
    .cfg_write   (side_cfg_write[6]),
    .cfg_addr    (side_cfg_addr[6]),
    .cfg_wdata   (side_cfg_wdata[6]),
    .cfg_rdata   (side_cfg_rdata[6]),
    .cfg_resp    (side_cfg_resp[6]),
    .bist_op     (side_bist_op[6]),
    .bist_addr   (side_bist_addr[6]),
    .bist_bg     (side_bist_bg[6]),
    .bist_invert (side_bist_invert[6]),
    .bist_clear  (side_bist_clear[6]),
    .bist_fail   (side_bist_fail[6]),
    .test_mode   (port_test_mode[6]),
    .test_bist   (side_test_bist[6]),
    .scan_en     (port_scan_en[6]),
    .scan_in     (scan_in[111:96]),
    .scan_out    (scan_out[111:96])
  );

  mtp_port u_port7 (
    .clk         (clk),
    .rst_n       (side_rst_n[7]),
    .in_valid    (fab_valid[7]),
    .in_ready    (fab_ready[7]),
    .in_sop      (fab_sop[7]),
    .in_data     (fab_data[2047:1792]),
    .out_valid   (mac_valid[7]),
    .out_ready   (mac_ready[7]),
    .out_sof     (mac_sof[7]),
    .out_eof     (mac_eof[7]),
    .out_half    (mac_half[7]),
    .out_data    (mac_data[2047:1792]),
    .ack_valid   (side_ack_valid[7]),
    .ack_nak     (side_ack_nak[7]),
    .ack_conn    (side_ack_conn[7]),
    .ack_seq     (side_ack_seq[7]),
    .cfg_req     (side_cfg_req[7]),
    .cfg_write   (side_cfg_write[7]),
    .cfg_addr    (side_cfg_addr[7]),
    .cfg_wdata   (side_cfg_wdata[7]),
    .cfg_rdata   (side_cfg_rdata[7]),
    .cfg_resp    (side_cfg_resp[7]),
    .bist_op     (side_bist_op[7]),
    .bist_addr   (side_bist_addr[7]),
    .bist_bg     (side_bist_bg[7]),
    .bist_invert (side_bist_invert[7]),
    .bist_clear  (side_bist_clear[7]),
    .bist_fail   (side_bist_fail[7]),
    .test_mode   (port_test_mode[7]),
    .test_bist   (side_test_bist[7]),
    .scan_en     (port_scan_en[7]),
    .scan_in     (scan_in[127:112]),
    .scan_out    (scan_out[127:112])
  );

endmodule
