// ---------------------------------------------------------------------------
// adm_charge.sv  Descriptor input, decision and charge per copy
// ---------------------------------------------------------------------------

module adm_charge
  import adm_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 rst_async,
  input  logic                 rst_sync,

  // Descriptor link
  input  logic                 desc_valid,
  input  logic [63:0]          desc_data,
  output logic                 desc_ready,

  // Configuration
  input  logic                 admit_hold,
  input  logic                 adm_en,
  input  logic [QUEUES-1:0]    split,
  input  logic [PORTS-1:0]     hairpin,
  output logic                 size_zero,

  // Broadcast to the spine
  output logic [PORTS-1:0]     bc_bitmap,
  output logic [SIZE_W-1:0]    bc_size,
  output logic [CLASS_W-1:0]   bc_class,

  // Survivors from the spine
  input  logic [15:0]          srv_mask_west,
  input  logic [15:0]          srv_mask_east,
  input  logic [3:0][2:0]      srv_count_west,
  input  logic [3:0][2:0]      srv_count_east,

  // Decision link
  output logic                 dec_valid,
  output logic [47:0]          dec_data,

  // Charge to the spine
  output logic [CHARGE_W-1:0]  wb_charge
);

  localparam int DELAY = 7;

  // The split charge is size times floor(2^18 / n), rounded up at bit 12,
  // which equals ceil(64 * size / n) for every size and survivor count.
  localparam int SCALE_W     = 19;
  localparam int SCALE_SHIFT = 12;
  localparam int SCALE_ONE   = 1 << 18;
  localparam int PRODUCT_W   = SCALE_SHIFT + CHARGE_W;

  // ------------------------------------------------------------------------
  // Ready
  // ------------------------------------------------------------------------

  logic desc_ready_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_ready_q <= 1'b0;
    end else begin
      desc_ready_q <= ~admit_hold;
    end
  end

  // Gated after the register, so the port closes as soon as the core reset
  // is asserted and stays closed until the synchronous reset has gone.
  assign desc_ready = desc_ready_q & ~rst_async & ~rst_sync;

  // ------------------------------------------------------------------------
  // Descriptor input register (A)
  // ------------------------------------------------------------------------

  logic        desc_taken;
  logic [63:0] desc_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_taken <= 1'b0;
    end else begin
      desc_taken <= desc_valid & desc_ready;
    end
  end

  always_ff @(posedge clk) begin
    desc_q <= desc_data;
  end

  // ------------------------------------------------------------------------
  // Configuration copy
  // ------------------------------------------------------------------------

  // Local copies keep the wire from the west end out of the reduction path
  logic                 adm_en_q;
  logic [QUEUES-1:0]    split_q;
  logic [PORTS-1:0]     hairpin_q;

  always_ff @(posedge clk) begin
    adm_en_q  <= adm_en;
    split_q   <= split;
    hairpin_q <= hairpin;
  end

  // ------------------------------------------------------------------------
  // Bitmap reduction (A to A+1)
  // ------------------------------------------------------------------------

  logic [PORTS-1:0]   desc_bitmap;
  logic [SIZE_W-1:0]  desc_size;
  logic [CLASS_W-1:0] desc_class;
  logic [PORT_W-1:0]  desc_ingress;
  logic [TAG_W-1:0]   desc_tag;
  logic [PORTS-1:0]   ingress_drop;
  logic               size_is_zero;
  logic               copies_allowed;

  assign desc_bitmap  = desc_q[31:0];
  assign desc_size    = desc_q[38:32];
  assign desc_class   = desc_q[43:39];
  assign desc_ingress = desc_q[48:44];
  assign desc_tag     = desc_q[63:49];

  assign ingress_drop   = (PORTS'(1) << desc_ingress) & ~hairpin_q;
  assign size_is_zero   = (desc_size == '0);
  assign copies_allowed = desc_taken & adm_en_q & ~size_is_zero;

  assign bc_bitmap = copies_allowed ? (desc_bitmap & ~ingress_drop) : '0;
  assign bc_size   = desc_size;
  assign bc_class  = desc_class;

  always_ff @(posedge clk) begin
    if (rst) begin
      size_zero <= 1'b0;
    end else begin
      size_zero <= desc_taken & size_is_zero;
    end
  end

  // ------------------------------------------------------------------------
  // Decision delay line (A+1 to A+7)
  // ------------------------------------------------------------------------

  logic [DELAY-1:0]               pipe_valid;
  logic [DELAY-1:0][TAG_W-1:0]    pipe_tag;
  logic [DELAY-1:0][SIZE_W-1:0]   pipe_size;
  logic [DELAY-1:0]               pipe_split;

  always_ff @(posedge clk) begin
    if (rst) begin
      pipe_valid <= '0;
    end else begin
      pipe_valid <= {pipe_valid[DELAY-2:0], desc_taken};
    end
  end

  always_ff @(posedge clk) begin
    pipe_tag   <= {pipe_tag[DELAY-2:0], desc_tag};
    pipe_size  <= {pipe_size[DELAY-2:0], desc_size};
    pipe_split <= {pipe_split[DELAY-2:0], split_q[desc_class]};
  end

  // ------------------------------------------------------------------------
  // Survivor mask and count per half (A+7)
  // ------------------------------------------------------------------------

  logic [PORTS-1:0] mask_q;
  logic [1:0][4:0]  half_count_q;

  always_ff @(posedge clk) begin
    mask_q          <= {srv_mask_east, srv_mask_west};
    half_count_q[0] <= 5'(srv_count_west[0]) + 5'(srv_count_west[1]) + 5'(srv_count_west[2]) + 5'(srv_count_west[3]);
    half_count_q[1] <= 5'(srv_count_east[0]) + 5'(srv_count_east[1]) + 5'(srv_count_east[2]) + 5'(srv_count_east[3]);
  end

  // ------------------------------------------------------------------------
  // Decision register and survivor count (A+8)
  // ------------------------------------------------------------------------

  logic [5:0] survivors;
  logic       split_charge;

  assign survivors    = 6'(half_count_q[0]) + 6'(half_count_q[1]);
  assign split_charge = pipe_split[DELAY-1] & (|mask_q);

  // The count is registered as its scale factor, the reciprocal from a table
  logic [SCALE_W-1:0] scale_table [0:PORTS];

  for (genvar n = 0; n <= PORTS; n++) begin : g_scale
    assign scale_table[n] = SCALE_W'(SCALE_ONE / ((n == 0) ? 1 : n));
  end

  logic               dec_valid_q;
  logic [47:0]        dec_data_q;
  logic [SIZE_W-1:0]  dec_size;
  logic [SCALE_W-1:0] scale_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      dec_valid_q <= 1'b0;
    end else begin
      dec_valid_q <= pipe_valid[DELAY-1];
    end
  end

  always_ff @(posedge clk) begin
    dec_data_q <= {split_charge, pipe_tag[DELAY-1], mask_q};
    dec_size   <= pipe_size[DELAY-1];
    scale_q    <= split_charge ? scale_table[survivors] : SCALE_W'(SCALE_ONE);
  end

  assign dec_valid = dec_valid_q & ~rst_async & ~rst_sync;
  assign dec_data  = dec_data_q;

  // ------------------------------------------------------------------------
  // Product in carry-save form (A+9)
  // ------------------------------------------------------------------------

  function automatic logic [1:0][PRODUCT_W-1:0] compress(
    input logic [PRODUCT_W-1:0] a,
    input logic [PRODUCT_W-1:0] b,
    input logic [PRODUCT_W-1:0] c
  );
    compress[0] = a ^ b ^ c;
    compress[1] = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  logic [7:0][PRODUCT_W-1:0] partial;
  logic [1:0][PRODUCT_W-1:0] level_1a;
  logic [1:0][PRODUCT_W-1:0] level_1b;
  logic [1:0][PRODUCT_W-1:0] level_2a;
  logic [1:0][PRODUCT_W-1:0] level_2b;
  logic [1:0][PRODUCT_W-1:0] level_3;
  logic [1:0][PRODUCT_W-1:0] level_4;
  logic [1:0][PRODUCT_W-1:0] product_q;

  // Seven partial products and the rounding constant, reduced 8 to 2
  always_comb begin
    for (int i = 0; i < SIZE_W; i++) begin
      partial[i] = dec_size[i] ? (PRODUCT_W'(scale_q) << i) : '0;
    end
    partial[7] = PRODUCT_W'((1 << SCALE_SHIFT) - 1);
  end

  assign level_1a = compress(partial[0], partial[1], partial[2]);
  assign level_1b = compress(partial[3], partial[4], partial[5]);
  assign level_2a = compress(level_1a[0], level_1a[1], level_1b[0]);
  assign level_2b = compress(level_1b[1], partial[6], partial[7]);
  assign level_3  = compress(level_2a[0], level_2a[1], level_2b[0]);
  assign level_4  = compress(level_3[0], level_3[1], level_2b[1]);

  always_ff @(posedge clk) begin
    product_q <= level_4;
  end

  // ------------------------------------------------------------------------
  // Charge per copy (A+10)
  // ------------------------------------------------------------------------

  logic [PRODUCT_W-1:0] product;

  assign product = product_q[0] + product_q[1];

  always_ff @(posedge clk) begin
    wb_charge <= product[SCALE_SHIFT +: CHARGE_W];
  end

endmodule
