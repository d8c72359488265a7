// ---------------------------------------------------------------------------
// adm_ahb.sv  AHB-Lite slave and fabric side of the crossing
// ---------------------------------------------------------------------------

module adm_ahb
  import adm_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               rst_async,

  // AHB-Lite
  input  logic               ahb_hsel,
  input  logic [15:0]        ahb_haddr,
  input  logic [1:0]         ahb_htrans,
  input  logic               ahb_hwrite,
  input  logic [2:0]         ahb_hsize,
  input  logic               ahb_hready,
  input  logic [31:0]        ahb_hwdata,
  output logic [31:0]        ahb_hrdata,
  output logic               ahb_hreadyout,
  output logic               ahb_hresp,

  // Crossing to the configuration engine
  output logic               req,
  output logic [2:0]         req_op,
  output logic [9:0]         req_addr,
  output logic [WORD_W-1:0]  req_wdata,
  input  logic               ack,
  input  logic               busy,
  input  logic               down,
  input  logic [WORD_W-1:0]  rsp_rdata
);

  localparam logic [2:0] REQ_COUNTER_READ  = 3'd0;
  localparam logic [2:0] REQ_PROFILE_READ  = 3'd1;
  localparam logic [2:0] REQ_PROFILE_WRITE = 3'd2;
  localparam logic [2:0] REQ_REG_READ      = 3'd4;
  localparam logic [2:0] REQ_REG_WRITE     = 3'd5;

  localparam logic [1:0] WORD_CNT_LO  = 2'd0;
  localparam logic [1:0] WORD_PROF_LO = 2'd2;

  localparam logic [2:0] REG_SHARED = 3'd4;
  localparam logic [2:0] REG_STATUS = 3'd6;
  localparam logic [2:0] REG_LAST   = 3'd6;

  // ------------------------------------------------------------------------
  // Synchronizers
  // ------------------------------------------------------------------------

  logic ack_synced;
  logic busy_synced;
  logic down_synced;

  adm_sync #(.WIDTH(3)) u_sync (
    .clk (clk),
    .d   ({ack, busy, down}),
    .q   ({ack_synced, busy_synced, down_synced})
  );

  // ------------------------------------------------------------------------
  // Address phase
  // ------------------------------------------------------------------------

  logic        address_phase;
  logic        active;
  logic [15:0] haddr_q;
  logic        hwrite_q;
  logic [2:0]  hsize_q;

  assign address_phase = ahb_hsel & ahb_htrans[1] & ahb_hready;

  // A data phase is pending from its address phase until hready is high.
  // The flop has no reset: hready is high during reset with no transfer,
  // which clears it, and an address phase taken while the synchronized
  // reset is still held is kept and performed once the reset has gone.
  always_ff @(posedge clk) begin
    if (ahb_hready) begin
      active <= address_phase;
    end
  end

  always_ff @(posedge clk) begin
    if (address_phase) begin
      haddr_q  <= ahb_haddr;
      hwrite_q <= ahb_hwrite;
      hsize_q  <= ahb_hsize;
    end
  end

  // ------------------------------------------------------------------------
  // Decode
  // ------------------------------------------------------------------------

  logic       in_window;
  logic       in_registers;
  logic [1:0] window_word;
  logic [2:0] register_index;
  logic       bad_format;
  logic       read_only;
  logic       local_read;
  logic       local_write;
  logic       status_local;
  logic [2:0] core_op;

  assign window_word    = haddr_q[3:2];
  assign register_index = haddr_q[4:2];
  assign in_window      = (haddr_q[15:14] == 2'b00);
  assign in_registers   = (haddr_q[15:5] == 11'h200) & (register_index <= REG_LAST);
  assign bad_format     = (hsize_q != 3'b010) | (haddr_q[1:0] != 2'b00) | ~(in_window | in_registers);

  assign read_only = hwrite_q & (in_window ? (window_word[1] == 1'b0) : (register_index == REG_SHARED));

  assign local_read  = in_window & ~hwrite_q & window_word[0];
  assign local_write = in_window & hwrite_q & (window_word == WORD_PROF_LO);

  // STATUS is answered here during a core reset, so that SWEEP can be seen
  logic status_read;

  assign status_read  = in_registers & ~hwrite_q & (register_index == REG_STATUS);
  assign status_local = status_read & down_synced;

  always_comb begin
    if (in_registers) begin
      core_op = hwrite_q ? REQ_REG_WRITE : REQ_REG_READ;
    end else if (window_word == WORD_CNT_LO) begin
      core_op = REQ_COUNTER_READ;
    end else if (hwrite_q) begin
      core_op = REQ_PROFILE_WRITE;
    end else begin
      core_op = REQ_PROFILE_READ;
    end
  end

  // ------------------------------------------------------------------------
  // Data phase
  // ------------------------------------------------------------------------

  typedef enum logic [2:0] {
    S_IDLE,
    S_LAUNCH,
    S_REQUEST,
    S_DONE,
    S_ERROR_FIRST,
    S_ERROR_LAST
  } state_t;

  state_t      state;
  logic [13:0] read_hold;
  logic [31:0] write_hold;
  logic [31:0] hrdata_q;

  // The slave stops at the assertion of the fabric reset. The
  // synchronizer's asynchronous output is high from the assertion until
  // the synchronized release, so every fabric edge in that time, and the
  // two edges after a pulse that no edge sampled, resets the state, the
  // request and both holding registers. No request is launched and no
  // access goes on after the assertion.
  logic stop;

  assign stop = rst | rst_async;

  always_ff @(posedge clk) begin
    if (stop) begin
      state <= S_IDLE;
      req   <= 1'b0;
    end else begin
      case (state)
        S_IDLE: begin
          if (active) begin
            if (bad_format || read_only) begin
              state <= S_ERROR_FIRST;
            end else if (local_read || local_write || status_local) begin
              state <= S_DONE;
            end else if (down_synced) begin
              state <= S_ERROR_FIRST;
            end else begin
              state <= S_LAUNCH;
            end
          end
        end
        S_LAUNCH: begin
          if (down_synced) begin
            state <= state_t'(status_read ? S_DONE : S_ERROR_FIRST);
          end else if (!ack_synced && !busy_synced) begin
            state <= S_REQUEST;
            req   <= 1'b1;
          end
        end
        S_REQUEST: begin
          if (ack_synced) begin
            state <= S_DONE;
            req   <= 1'b0;
          end
        end
        S_ERROR_FIRST: begin
          state <= S_ERROR_LAST;
        end
        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // Payload changes only while req, ack and busy are all low
  always_ff @(posedge clk) begin
    if ((state == S_LAUNCH) && !ack_synced && !busy_synced && !down_synced) begin
      req_op    <= core_op;
      req_addr  <= in_registers ? 10'(register_index) : haddr_q[13:4];
      req_wdata <= {ahb_hwdata[13:0], in_registers ? ahb_hwdata : write_hold};
    end
  end

  // ------------------------------------------------------------------------
  // Holding registers and read data
  // ------------------------------------------------------------------------

  logic response_taken;

  assign response_taken = (state == S_REQUEST) & ack_synced;

  always_ff @(posedge clk) begin
    if (stop) begin
      read_hold  <= '0;
      write_hold <= '0;
    end else begin
      if (response_taken && (req_op[2:1] == 2'b00)) begin
        read_hold <= rsp_rdata[WORD_W-1:32];
      end
      if ((state == S_IDLE) && active && local_write && !bad_format) begin
        write_hold <= ahb_hwdata;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (response_taken) begin
      hrdata_q <= rsp_rdata[31:0];
    end else if ((state == S_IDLE) && active) begin
      hrdata_q <= status_local ? 32'd1 : 32'(read_hold);
    end else if ((state == S_LAUNCH) && down_synced && status_read) begin
      hrdata_q <= 32'd1;
    end
  end

  assign ahb_hrdata    = hrdata_q;
  assign ahb_hreadyout = ~active | (state == S_DONE) | (state == S_ERROR_LAST);
  assign ahb_hresp     = (state == S_ERROR_FIRST) | (state == S_ERROR_LAST);

endmodule
