// ---------------------------------------------------------------------------
// adm_cfg.sv  Register file and configuration engine
// ---------------------------------------------------------------------------

module adm_cfg
  import adm_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,

  // Crossing from the AHB slave
  input  logic                    req,
  input  logic [2:0]              req_op,
  input  logic [9:0]              req_addr,
  input  logic [WORD_W-1:0]       req_wdata,
  output logic                    ack,
  output logic                    busy,
  output logic                    down,
  output logic [WORD_W-1:0]       rsp_rdata,

  // Configuration bus to the spine
  output logic [QUADS-1:0]        cfg_valid,
  output logic [1:0]              cfg_op,
  output logic [1:0]              cfg_port,
  output logic [4:0]              cfg_queue,
  output logic [WORD_W-1:0]       cfg_wdata,
  input  logic                    cfg_done,
  input  logic [WORD_W-1:0]       cfg_rdata,

  // Admission control
  output logic                    admit_hold,
  output logic                    adm_en,
  output logic [QUEUES-1:0]       split,
  output logic [PORTS-1:0]        hairpin,
  input  logic                    size_zero,

  // Shared pool
  output logic [POOL_SIZE_W-1:0]  pool_size,
  output logic                    peak_set,
  input  logic [SHARED_W-1:0]     shared_used,
  input  logic [SHARED_W-1:0]     peak,
  input  logic                    underflow
);

  // Request operations 0 to 2 are the partition's, bit 2 marks a register
  localparam logic [2:0] REQ_REG_WRITE = 3'd5;

  // Register index, address bits 4:2
  localparam logic [2:0] REG_CTRL      = 3'd0;
  localparam logic [2:0] REG_POOL_SIZE = 3'd1;
  localparam logic [2:0] REG_SPLIT     = 3'd2;
  localparam logic [2:0] REG_HAIRPIN   = 3'd3;
  localparam logic [2:0] REG_SHARED    = 3'd4;
  localparam logic [2:0] REG_PEAK      = 3'd5;
  localparam logic [2:0] REG_STATUS    = 3'd6;

  // desc_ready opens 36 cycles after the core reset synchronizer releases,
  // which covers both rst registers and the sweep. Three of those cycles are
  // the group reset register, admit_hold and the ready register.
  localparam int CLOSED_CYCLES = SWEEP_CYCLES + 4;
  localparam int SWEEP_END     = CLOSED_CYCLES - 3;

  // ------------------------------------------------------------------------
  // Sweep
  // ------------------------------------------------------------------------

  logic [5:0] sweep_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_count <= '0;
      down        <= 1'b1;
    end else if (down) begin
      sweep_count <= sweep_count + 6'd1;
      down        <= (sweep_count != 6'(SWEEP_END - 1));
    end
  end

  // ------------------------------------------------------------------------
  // Crossing, core side
  // ------------------------------------------------------------------------

  typedef enum logic [1:0] {
    S_IDLE,
    S_REGISTER,
    S_WAIT,
    S_ACK
  } state_t;

  state_t state;
  logic   req_synced;
  logic   capture;

  adm_sync #(.WIDTH(1)) u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_synced)
  );

  assign capture = (state == S_IDLE) & req_synced & ~down;

  // Payload is stable from req until the fabric side sees ack and busy low
  logic [2:0]        op_q;
  logic [9:0]        addr_q;
  logic [WORD_W-1:0] wdata_q;

  always_ff @(posedge clk) begin
    if (capture) begin
      op_q    <= req_op;
      addr_q  <= req_addr;
      wdata_q <= req_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= S_IDLE;
      ack   <= 1'b0;
      busy  <= 1'b0;
    end else begin
      case (state)
        S_IDLE: begin
          if (capture && req_op[2]) begin
            state <= S_REGISTER;
            busy  <= 1'b1;
          end else if (capture) begin
            state <= S_WAIT;
            busy  <= 1'b1;
          end
        end
        S_REGISTER: begin
          state <= S_ACK;
          ack   <= 1'b1;
        end
        S_WAIT: begin
          if (cfg_done) begin
            state <= S_ACK;
            ack   <= 1'b1;
          end
        end
        default: begin
          if (!req_synced) begin
            state <= S_IDLE;
            ack   <= 1'b0;
            busy  <= 1'b0;
          end
        end
      endcase
    end
  end

  // ------------------------------------------------------------------------
  // Configuration bus
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_valid <= '0;
    end else if (capture && !req_op[2]) begin
      cfg_valid <= QUADS'(1) << req_addr[9:7];
    end else begin
      cfg_valid <= '0;
    end
  end

  assign cfg_op    = op_q[1:0];
  assign cfg_port  = addr_q[6:5];
  assign cfg_queue = addr_q[4:0];
  assign cfg_wdata = wdata_q;

  // ------------------------------------------------------------------------
  // Starvation bubble
  // ------------------------------------------------------------------------

  logic [4:0] starve_count;
  logic       bubble;

  always_ff @(posedge clk) begin
    if (rst || (state != S_WAIT)) begin
      starve_count <= '0;
    end else begin
      starve_count <= starve_count + 5'd1;
    end
  end

  assign bubble = (state == S_WAIT) & (starve_count == 5'(STARVE_CYCLES - 1)) & ~cfg_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      admit_hold <= 1'b1;
    end else begin
      admit_hold <= down | bubble;
    end
  end

  // ------------------------------------------------------------------------
  // Register file
  // ------------------------------------------------------------------------

  logic        reg_write;
  logic [31:0] reg_wdata;
  logic        status_underflow;
  logic        status_size_zero;

  assign reg_write = (state == S_REGISTER) & (op_q == REQ_REG_WRITE);
  assign reg_wdata = wdata_q[31:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      adm_en    <= 1'b0;
      pool_size <= '0;
      split     <= '0;
      hairpin   <= '0;
    end else if (reg_write) begin
      case (addr_q[2:0])
        REG_CTRL:      adm_en    <= reg_wdata[0];
        REG_POOL_SIZE: pool_size <= reg_wdata[POOL_SIZE_W-1:0];
        REG_SPLIT:     split     <= reg_wdata;
        REG_HAIRPIN:   hairpin   <= reg_wdata;
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      peak_set <= 1'b0;
    end else begin
      peak_set <= reg_write & (addr_q[2:0] == REG_PEAK);
    end
  end

  // Sticky status, a new event wins over a clear in the same cycle
  logic status_clear;

  assign status_clear = reg_write & (addr_q[2:0] == REG_STATUS);

  always_ff @(posedge clk) begin
    if (rst) begin
      status_underflow <= 1'b0;
      status_size_zero <= 1'b0;
    end else begin
      status_underflow <= underflow | (status_underflow & ~(status_clear & reg_wdata[1]));
      status_size_zero <= size_zero | (status_size_zero & ~(status_clear & reg_wdata[2]));
    end
  end

  // ------------------------------------------------------------------------
  // Response
  // ------------------------------------------------------------------------

  logic [31:0] reg_rdata;

  always_comb begin
    case (addr_q[2:0])
      REG_CTRL:      reg_rdata = {31'd0, adm_en};
      REG_POOL_SIZE: reg_rdata = 32'(pool_size);
      REG_SPLIT:     reg_rdata = split;
      REG_HAIRPIN:   reg_rdata = hairpin;
      REG_SHARED:    reg_rdata = shared_used;
      REG_PEAK:      reg_rdata = peak;
      REG_STATUS:    reg_rdata = {29'd0, status_size_zero, status_underflow, down};
      default:       reg_rdata = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (state == S_REGISTER) begin
      rsp_rdata <= WORD_W'(reg_rdata);
    end else if ((state == S_WAIT) && cfg_done) begin
      rsp_rdata <= cfg_rdata;
    end
  end

endmodule
