// ---------------------------------------------------------------------------
// calpe_adm.sv  Calpe-ADM top level
// ---------------------------------------------------------------------------

module calpe_adm
  import adm_pkg::*;
(
  // Core clock and reset
  input  logic        core_clk,
  input  logic        core_rst_n,

  // Descriptor link
  input  logic        desc_valid,
  input  logic [63:0] desc_data,
  output logic        desc_ready,

  // Decision link
  output logic        dec_valid,
  output logic [47:0] dec_data,

  // Release links
  input  logic        rel0_valid,
  input  logic [19:0] rel0_data,
  output logic        rel0_ready,
  input  logic        rel1_valid,
  input  logic [19:0] rel1_data,
  output logic        rel1_ready,
  input  logic        rel2_valid,
  input  logic [19:0] rel2_data,
  output logic        rel2_ready,
  input  logic        rel3_valid,
  input  logic [19:0] rel3_data,
  output logic        rel3_ready,
  input  logic        rel4_valid,
  input  logic [19:0] rel4_data,
  output logic        rel4_ready,
  input  logic        rel5_valid,
  input  logic [19:0] rel5_data,
  output logic        rel5_ready,
  input  logic        rel6_valid,
  input  logic [19:0] rel6_data,
  output logic        rel6_ready,
  input  logic        rel7_valid,
  input  logic [19:0] rel7_data,
  output logic        rel7_ready,

  // AHB-Lite
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic        ahb_hready,
  input  logic [31:0] ahb_hwdata,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  // Test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,
  output logic        shift_clk_out
);

  // ------------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------------

  // Group g clocks u_quad{2g}, u_quad{2g+1} and the top logic above them:
  // the configuration engine in group 0, the west spine in group 1, the
  // middle in group 2 and the east spine in group 3.
  logic [3:0] group_clk;
  logic       fabric_domain_clk;

  adm_test_clock u_test_clock (
    .core_clk          (core_clk),
    .fabric_clk        (fabric_clk),
    .test_mode         (test_mode),
    .group_clk         (group_clk),
    .fabric_domain_clk (fabric_domain_clk),
    .shift_clk_out     (shift_clk_out)
  );

  // ------------------------------------------------------------------------
  // Scan enable
  // ------------------------------------------------------------------------

  // scan_en is retimed on the group 3 shift clock, so a change reaches every
  // group between the group 3 edge and the next group 0 edge. The flop stays
  // off the chains, and test_mode gates its output so that functional mode
  // holds the enable low from the first cycle.
  logic scan_en_retime;
  logic scan_en_core;

  always_ff @(posedge group_clk[3]) begin
    scan_en_retime <= scan_en & test_mode;
  end

  assign scan_en_core = scan_en_retime & test_mode;

  // ------------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------------

  logic       core_rst_async;
  logic       core_rst_sync;
  logic [3:0] group_rst;
  logic       fabric_rst_async;
  logic       fabric_rst_sync;

  adm_reset_sync u_core_reset (
    .clk       (group_clk[2]),
    .rst_n_in  (core_rst_n),
    .rst_async (core_rst_async),
    .rst_sync  (core_rst_sync)
  );

  for (genvar g = 0; g < 4; g++) begin : g_group_reset
    always_ff @(posedge group_clk[g]) begin
      group_rst[g] <= core_rst_sync;
    end
  end

  adm_reset_sync u_fabric_reset (
    .clk       (fabric_domain_clk),
    .rst_n_in  (fabric_rst_n),
    .rst_async (fabric_rst_async),
    .rst_sync  (fabric_rst_sync)
  );

  // ------------------------------------------------------------------------
  // AHB-Lite slave and configuration engine
  // ------------------------------------------------------------------------

  logic                   cross_req;
  logic [2:0]             cross_op;
  logic [9:0]             cross_addr;
  logic [WORD_W-1:0]      cross_wdata;
  logic                   cross_ack;
  logic                   cross_busy;
  logic                   cross_down;
  logic [WORD_W-1:0]      cross_rdata;

  adm_ahb u_ahb (
    .clk           (fabric_domain_clk),
    .rst           (fabric_rst_sync),
    .rst_async     (fabric_rst_async),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hready    (ahb_hready),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .req           (cross_req),
    .req_op        (cross_op),
    .req_addr      (cross_addr),
    .req_wdata     (cross_wdata),
    .ack           (cross_ack),
    .busy          (cross_busy),
    .down          (cross_down),
    .rsp_rdata     (cross_rdata)
  );

  logic [QUADS-1:0]       cfg_valid;
  logic [1:0]             cfg_op;
  logic [1:0]             cfg_port;
  logic [4:0]             cfg_queue;
  logic [WORD_W-1:0]      cfg_wdata;
  logic                   cfg_done;
  logic [WORD_W-1:0]      cfg_rdata;
  logic                   admit_hold;
  logic                   adm_en;
  logic [QUEUES-1:0]      split;
  logic [PORTS-1:0]       hairpin;
  logic                   size_zero;
  logic [POOL_SIZE_W-1:0] pool_size;
  logic                   peak_set;
  logic [SHARED_W-1:0]    shared_used;
  logic [SHARED_W-1:0]    peak;
  logic                   underflow_west;
  logic                   underflow_east;

  adm_cfg u_cfg (
    .clk         (group_clk[0]),
    .rst         (group_rst[0]),
    .req         (cross_req),
    .req_op      (cross_op),
    .req_addr    (cross_addr),
    .req_wdata   (cross_wdata),
    .ack         (cross_ack),
    .busy        (cross_busy),
    .down        (cross_down),
    .rsp_rdata   (cross_rdata),
    .cfg_valid   (cfg_valid),
    .cfg_op      (cfg_op),
    .cfg_port    (cfg_port),
    .cfg_queue   (cfg_queue),
    .cfg_wdata   (cfg_wdata),
    .cfg_done    (cfg_done),
    .cfg_rdata   (cfg_rdata),
    .admit_hold  (admit_hold),
    .adm_en      (adm_en),
    .split       (split),
    .hairpin     (hairpin),
    .size_zero   (size_zero),
    .pool_size   (pool_size),
    .peak_set    (peak_set),
    .shared_used (shared_used),
    .peak        (peak),
    .underflow   (underflow_west | underflow_east)
  );

  // ------------------------------------------------------------------------
  // Descriptor, decision and charge
  // ------------------------------------------------------------------------

  logic [PORTS-1:0]             bc_bitmap;
  logic [SIZE_W-1:0]            bc_size;
  logic [CLASS_W-1:0]           bc_class;
  logic [15:0]                  srv_mask_west;
  logic [15:0]                  srv_mask_east;
  logic [3:0][2:0]              srv_count_west;
  logic [3:0][2:0]              srv_count_east;
  logic [CHARGE_W-1:0]          wb_charge;

  adm_charge u_charge (
    .clk            (group_clk[2]),
    .rst            (group_rst[2]),
    .rst_async      (core_rst_async),
    .rst_sync       (core_rst_sync),
    .desc_valid     (desc_valid),
    .desc_data      (desc_data),
    .desc_ready     (desc_ready),
    .admit_hold     (admit_hold),
    .adm_en         (adm_en),
    .split          (split),
    .hairpin        (hairpin),
    .size_zero      (size_zero),
    .bc_bitmap      (bc_bitmap),
    .bc_size        (bc_size),
    .bc_class       (bc_class),
    .srv_mask_west  (srv_mask_west),
    .srv_mask_east  (srv_mask_east),
    .srv_count_west (srv_count_west),
    .srv_count_east (srv_count_east),
    .dec_valid      (dec_valid),
    .dec_data       (dec_data),
    .wb_charge      (wb_charge)
  );

  // ------------------------------------------------------------------------
  // Shared pool
  // ------------------------------------------------------------------------

  localparam int SUM_W = DELTA_W + 3;

  logic [1:0][SUM_W-1:0] pool_sum_west;
  logic [1:0][SUM_W-1:0] pool_sum_east;
  logic [FREE_W-1:0]     pool_free;

  adm_pool u_pool (
    .clk           (group_clk[2]),
    .rst           (group_rst[2]),
    .pool_size     (pool_size),
    .peak_set      (peak_set),
    .pool_sum_west (pool_sum_west),
    .pool_sum_east (pool_sum_east),
    .pool_free     (pool_free),
    .shared_used   (shared_used),
    .peak          (peak)
  );

  // ------------------------------------------------------------------------
  // Spine
  // ------------------------------------------------------------------------

  logic [QUADS-1:0][3:0]         quad_bc_bitmap;
  logic [1:0][SIZE_W-1:0]        stage_bc_size;
  logic [1:0][CLASS_W-1:0]       stage_bc_class;
  logic [1:0][CHARGE_W-1:0]      stage_wb_charge;
  logic [1:0][FREE_W-1:0]        stage_pool_free;
  logic [QUADS-1:0][3:0]         quad_srv_mask;
  logic [QUADS-1:0][DELTA_W-1:0] quad_pool_delta;
  logic [QUADS-1:0]              quad_pool_underflow;
  logic [QUADS-1:0]              quad_cfg_valid;
  logic [3:0]                    east_cfg_valid;
  logic [1:0][1:0]               stage_cfg_op;
  logic [1:0][1:0]               stage_cfg_port;
  logic [1:0][4:0]               stage_cfg_queue;
  logic [1:0][WORD_W-1:0]        stage_cfg_wdata;
  logic [QUADS-1:0]              quad_cfg_done;
  logic [QUADS-1:0][WORD_W-1:0]  quad_cfg_rdata;
  logic                          east_cfg_done;
  logic [WORD_W-1:0]             east_cfg_rdata;
  logic [QUADS-1:0]              quad_rel_ready;

  adm_spine u_spine_west (
    .clk               (group_clk[1]),
    .rst               (group_rst[1]),
    .bc_bitmap_in      (bc_bitmap[15:0]),
    .bc_size_in        (bc_size),
    .bc_class_in       (bc_class),
    .wb_charge_in      (wb_charge),
    .pool_free_in      (pool_free),
    .bc_bitmap         (quad_bc_bitmap[3:0]),
    .bc_size           (stage_bc_size[0]),
    .bc_class          (stage_bc_class[0]),
    .wb_charge         (stage_wb_charge[0]),
    .pool_free         (stage_pool_free[0]),
    .srv_mask_in       (quad_srv_mask[3:0]),
    .pool_delta_in     (quad_pool_delta[3:0]),
    .pool_underflow_in (quad_pool_underflow[3:0]),
    .srv_mask          (srv_mask_west),
    .srv_count         (srv_count_west),
    .pool_sum          (pool_sum_west),
    .pool_underflow    (underflow_west),
    .cfg_valid_in      (cfg_valid[3:0]),
    .cfg_forward_in    (cfg_valid[7:4]),
    .cfg_op_in         (cfg_op),
    .cfg_port_in       (cfg_port),
    .cfg_queue_in      (cfg_queue),
    .cfg_wdata_in      (cfg_wdata),
    .cfg_valid         (quad_cfg_valid[3:0]),
    .cfg_forward       (east_cfg_valid),
    .cfg_op            (stage_cfg_op[0]),
    .cfg_port          (stage_cfg_port[0]),
    .cfg_queue         (stage_cfg_queue[0]),
    .cfg_wdata         (stage_cfg_wdata[0]),
    .cfg_done_in       (quad_cfg_done[3:0]),
    .cfg_rdata_in      (quad_cfg_rdata[3:0]),
    .cfg_done_next     (east_cfg_done),
    .cfg_rdata_next    (east_cfg_rdata),
    .cfg_done          (cfg_done),
    .cfg_rdata         (cfg_rdata)
  );

  // The east stage takes the configuration request from the west stage, so
  // no wire runs from the west end to the east stage in one cycle.
  adm_spine u_spine_east (
    .clk               (group_clk[3]),
    .rst               (group_rst[3]),
    .bc_bitmap_in      (bc_bitmap[31:16]),
    .bc_size_in        (bc_size),
    .bc_class_in       (bc_class),
    .wb_charge_in      (wb_charge),
    .pool_free_in      (pool_free),
    .bc_bitmap         (quad_bc_bitmap[7:4]),
    .bc_size           (stage_bc_size[1]),
    .bc_class          (stage_bc_class[1]),
    .wb_charge         (stage_wb_charge[1]),
    .pool_free         (stage_pool_free[1]),
    .srv_mask_in       (quad_srv_mask[7:4]),
    .pool_delta_in     (quad_pool_delta[7:4]),
    .pool_underflow_in (quad_pool_underflow[7:4]),
    .srv_mask          (srv_mask_east),
    .srv_count         (srv_count_east),
    .pool_sum          (pool_sum_east),
    .pool_underflow    (underflow_east),
    .cfg_valid_in      (east_cfg_valid),
    .cfg_forward_in    (4'd0),
    .cfg_op_in         (stage_cfg_op[0]),
    .cfg_port_in       (stage_cfg_port[0]),
    .cfg_queue_in      (stage_cfg_queue[0]),
    .cfg_wdata_in      (stage_cfg_wdata[0]),
    .cfg_valid         (quad_cfg_valid[7:4]),
    .cfg_forward       (),
    .cfg_op            (stage_cfg_op[1]),
    .cfg_port          (stage_cfg_port[1]),
    .cfg_queue         (stage_cfg_queue[1]),
    .cfg_wdata         (stage_cfg_wdata[1]),
    .cfg_done_in       (quad_cfg_done[7:4]),
    .cfg_rdata_in      (quad_cfg_rdata[7:4]),
    .cfg_done_next     (1'b0),
    .cfg_rdata_next    ('0),
    .cfg_done          (east_cfg_done),
    .cfg_rdata         (east_cfg_rdata)
  );

  // ------------------------------------------------------------------------
  // Partitions
  // ------------------------------------------------------------------------

  adm_quad u_quad0 (
    .clk            (group_clk[0]),
    .rst            (group_rst[0]),
    .scan_en        (scan_en_core),
    .scan_in        (4'd0),
    .scan_out       (),
    .bc_bitmap      (quad_bc_bitmap[0]),
    .bc_size        (stage_bc_size[0]),
    .bc_class       (stage_bc_class[0]),
    .pool_free      (stage_pool_free[0]),
    .pool_delta     (quad_pool_delta[0]),
    .pool_underflow (quad_pool_underflow[0]),
    .wb_charge      (stage_wb_charge[0]),
    .cfg_valid      (quad_cfg_valid[0]),
    .cfg_op         (stage_cfg_op[0]),
    .cfg_port       (stage_cfg_port[0]),
    .cfg_queue      (stage_cfg_queue[0]),
    .cfg_wdata      (stage_cfg_wdata[0]),
    .cfg_done       (quad_cfg_done[0]),
    .cfg_rdata      (quad_cfg_rdata[0]),
    .srv_mask       (quad_srv_mask[0]),
    .rel_valid      (rel0_valid),
    .rel_data       (rel0_data),
    .rel_ready      (quad_rel_ready[0])
  );

  adm_quad u_quad1 (
    .clk            (group_clk[0]),
    .rst            (group_rst[0]),
    .scan_en        (scan_en_core),
    .scan_in        (4'd0),
    .scan_out       (),
    .bc_bitmap      (quad_bc_bitmap[1]),
    .bc_size        (stage_bc_size[0]),
    .bc_class       (stage_bc_class[0]),
    .pool_free      (stage_pool_free[0]),
    .pool_delta     (quad_pool_delta[1]),
    .pool_underflow (quad_pool_underflow[1]),
    .wb_charge      (stage_wb_charge[0]),
    .cfg_valid      (quad_cfg_valid[1]),
    .cfg_op         (stage_cfg_op[0]),
    .cfg_port       (stage_cfg_port[0]),
    .cfg_queue      (stage_cfg_queue[0]),
    .cfg_wdata      (stage_cfg_wdata[0]),
    .cfg_done       (quad_cfg_done[1]),
    .cfg_rdata      (quad_cfg_rdata[1]),
    .srv_mask       (quad_srv_mask[1]),
    .rel_valid      (rel1_valid),
    .rel_data       (rel1_data),
    .rel_ready      (quad_rel_ready[1])
  );

  adm_quad u_quad2 (
    .clk            (group_clk[1]),
    .rst            (group_rst[1]),
    .scan_en        (scan_en_core),
    .scan_in        (4'd0),
    .scan_out       (),
    .bc_bitmap      (quad_bc_bitmap[2]),
    .bc_size        (stage_bc_size[0]),
    .bc_class       (stage_bc_class[0]),
    .pool_free      (stage_pool_free[0]),
    .pool_delta     (quad_pool_delta[2]),
    .pool_underflow (quad_pool_underflow[2]),
    .wb_charge      (stage_wb_charge[0]),
    .cfg_valid      (quad_cfg_valid[2]),
    .cfg_op         (stage_cfg_op[0]),
    .cfg_port       (stage_cfg_port[0]),
    .cfg_queue      (stage_cfg_queue[0]),
    .cfg_wdata      (stage_cfg_wdata[0]),
    .cfg_done       (quad_cfg_done[2]),
    .cfg_rdata      (quad_cfg_rdata[2]),
    .srv_mask       (quad_srv_mask[2]),
    .rel_valid      (rel2_valid),
    .rel_data       (rel2_data),
    .rel_ready      (quad_rel_ready[2])
  );

  adm_quad u_quad3 (
    .clk            (group_clk[1]),
    .rst            (group_rst[1]),
    .scan_en        (scan_en_core),
    .scan_in        (4'd0),
    .scan_out       (),
    .bc_bitmap      (quad_bc_bitmap[3]),
    .bc_size        (stage_bc_size[0]),
    .bc_class       (stage_bc_class[0]),
    .pool_free      (stage_pool_free[0]),
    .pool_delta     (quad_pool_delta[3]),
    .pool_underflow (quad_pool_underflow[3]),
    .wb_charge      (stage_wb_charge[0]),
    .cfg_valid      (quad_cfg_valid[3]),
    .cfg_op         (stage_cfg_op[0]),
    .cfg_port       (stage_cfg_port[0]),
    .cfg_queue      (stage_cfg_queue[0]),
    .cfg_wdata      (stage_cfg_wdata[0]),
    .cfg_done       (quad_cfg_done[3]),
    .cfg_rdata      (quad_cfg_rdata[3]),
    .srv_mask       (quad_srv_mask[3]),
    .rel_valid      (rel3_valid),
    .rel_data       (rel3_data),
    .rel_ready      (quad_rel_ready[3])
  );

  adm_quad u_quad4 (
    .clk            (group_clk[2]),
    .rst            (group_rst[2]),
    .scan_en        (scan_en_core),
    .scan_in        (4'd0),
    .scan_out       (),
    .bc_bitmap      (quad_bc_bitmap[4]),
    .bc_size        (stage_bc_size[1]),
    .bc_class       (stage_bc_class[1]),
    .pool_free      (stage_pool_free[1]),
    .pool_delta     (quad_pool_delta[4]),
    .pool_underflow (quad_pool_underflow[4]),
    .wb_charge      (stage_wb_charge[1]),
    .cfg_valid      (quad_cfg_valid[4]),
    .cfg_op         (stage_cfg_op[1]),
    .cfg_port       (stage_cfg_port[1]),
    .cfg_queue      (stage_cfg_queue[1]),
    .cfg_wdata      (stage_cfg_wdata[1]),
    .cfg_done       (quad_cfg_done[4]),
    .cfg_rdata      (quad_cfg_rdata[4]),
    .srv_mask       (quad_srv_mask[4]),
    .rel_valid      (rel4_valid),
    .rel_data       (rel4_data),
    .rel_ready      (quad_rel_ready[4])
  );

  adm_quad u_quad5 (
    .clk            (group_clk[2]),
    .rst            (group_rst[2]),
    .scan_en        (scan_en_core),
    .scan_in        (4'd0),
    .scan_out       (),
    .bc_bitmap      (quad_bc_bitmap[5]),
    .bc_size        (stage_bc_size[1]),
    .bc_class       (stage_bc_class[1]),
    .pool_free      (stage_pool_free[1]),
    .pool_delta     (quad_pool_delta[5]),
    .pool_underflow (quad_pool_underflow[5]),
    .wb_charge      (stage_wb_charge[1]),
    .cfg_valid      (quad_cfg_valid[5]),
    .cfg_op         (stage_cfg_op[1]),
    .cfg_port       (stage_cfg_port[1]),
    .cfg_queue      (stage_cfg_queue[1]),
    .cfg_wdata      (stage_cfg_wdata[1]),
    .cfg_done       (quad_cfg_done[5]),
    .cfg_rdata      (quad_cfg_rdata[5]),
    .srv_mask       (quad_srv_mask[5]),
    .rel_valid      (rel5_valid),
    .rel_data       (rel5_data),
    .rel_ready      (quad_rel_ready[5])
  );

  adm_quad u_quad6 (
    .clk            (group_clk[3]),
    .rst            (group_rst[3]),
    .scan_en        (scan_en_core),
    .scan_in        (4'd0),
    .scan_out       (),
    .bc_bitmap      (quad_bc_bitmap[6]),
    .bc_size        (stage_bc_size[1]),
    .bc_class       (stage_bc_class[1]),
    .pool_free      (stage_pool_free[1]),
    .pool_delta     (quad_pool_delta[6]),
    .pool_underflow (quad_pool_underflow[6]),
    .wb_charge      (stage_wb_charge[1]),
    .cfg_valid      (quad_cfg_valid[6]),
    .cfg_op         (stage_cfg_op[1]),
    .cfg_port       (stage_cfg_port[1]),
    .cfg_queue      (stage_cfg_queue[1]),
    .cfg_wdata      (stage_cfg_wdata[1]),
    .cfg_done       (quad_cfg_done[6]),
    .cfg_rdata      (quad_cfg_rdata[6]),
    .srv_mask       (quad_srv_mask[6]),
    .rel_valid      (rel6_valid),
    .rel_data       (rel6_data),
    .rel_ready      (quad_rel_ready[6])
  );

  adm_quad u_quad7 (
    .clk            (group_clk[3]),
    .rst            (group_rst[3]),
    .scan_en        (scan_en_core),
    .scan_in        (4'd0),
    .scan_out       (),
    .bc_bitmap      (quad_bc_bitmap[7]),
    .bc_size        (stage_bc_size[1]),
    .bc_class       (stage_bc_class[1]),
    .pool_free      (stage_pool_free[1]),
    .pool_delta     (quad_pool_delta[7]),
    .pool_underflow (quad_pool_underflow[7]),
    .wb_charge      (stage_wb_charge[1]),
    .cfg_valid      (quad_cfg_valid[7]),
    .cfg_op         (stage_cfg_op[1]),
    .cfg_port       (stage_cfg_port[1]),
    .cfg_queue      (stage_cfg_queue[1]),
    .cfg_wdata      (stage_cfg_wdata[1]),
    .cfg_done       (quad_cfg_done[7]),
    .cfg_rdata      (quad_cfg_rdata[7]),
    .srv_mask       (quad_srv_mask[7]),
    .rel_valid      (rel7_valid),
    .rel_data       (rel7_data),
    .rel_ready      (quad_rel_ready[7])
  );

  // ------------------------------------------------------------------------
  // Release ready
  // ------------------------------------------------------------------------

  // Each release port closes as soon as the core reset is asserted, through
  // a synchronizer of its own beside the port, because the one at the middle
  // is half the die away from the outer quads. The partition holds its ready
  // low from its rst until the sweep ends.
  logic [QUADS-1:0] rel_closed;

  for (genvar q = 0; q < QUADS; q++) begin : g_rel_reset
    adm_reset_sync u_rel_reset (
      .clk       (group_clk[q / 2]),
      .rst_n_in  (core_rst_n),
      .rst_async (rel_closed[q]),
      .rst_sync  ()
    );
  end

  assign rel0_ready = quad_rel_ready[0] & ~rel_closed[0];
  assign rel1_ready = quad_rel_ready[1] & ~rel_closed[1];
  assign rel2_ready = quad_rel_ready[2] & ~rel_closed[2];
  assign rel3_ready = quad_rel_ready[3] & ~rel_closed[3];
  assign rel4_ready = quad_rel_ready[4] & ~rel_closed[4];
  assign rel5_ready = quad_rel_ready[5] & ~rel_closed[5];
  assign rel6_ready = quad_rel_ready[6] & ~rel_closed[6];
  assign rel7_ready = quad_rel_ready[7] & ~rel_closed[7];

  // ------------------------------------------------------------------------
  // Scan
  // ------------------------------------------------------------------------

  // Chains are stitched at scan insertion
  assign scan_out = '0;

endmodule
