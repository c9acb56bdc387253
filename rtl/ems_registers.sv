module ems_registers (
  input  logic        mclk,
  input  logic        mreset,
  input  logic        rclk,
  input  logic        rreset,

  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  output logic [3:0]  hop_limit,
  output logic [33:0] pool_base,
  output logic        pool_base_write,
  output logic [8:0]  pool_size,
  output logic        scrub_valid,
  output logic [30:0] scrub_line,
  input  logic        scrub_ready,

  input  logic        ready_status,
  input  logic [5:0]  entries_in_use,
  input  logic [8:0]  pool_free,
  input  logic        ecc_corrected,
  input  logic        ecc_corrected_both,
  input  logic        ecc_uncorrected,
  input  logic        ecc_uncorrected_both,
  input  logic [30:0] ecc_line,
  input  logic        response_sent
);

  // register index, byte address bits 5:2
  localparam logic [3:0] REG_ID              = 4'd0;
  localparam logic [3:0] REG_STATUS          = 4'd1;
  localparam logic [3:0] REG_HOP_LIMIT       = 4'd2;
  localparam logic [3:0] REG_POOL_BASE_LO    = 4'd3;
  localparam logic [3:0] REG_POOL_BASE_HI    = 4'd4;
  localparam logic [3:0] REG_POOL_SIZE       = 4'd5;
  localparam logic [3:0] REG_POOL_FREE       = 4'd6;
  localparam logic [3:0] REG_SCRUB           = 4'd7;
  localparam logic [3:0] REG_ECC_CORRECTED   = 4'd8;
  localparam logic [3:0] REG_ECC_UNCORRECTED = 4'd9;
  localparam logic [3:0] REG_ECC_LAST        = 4'd10;
  localparam logic [3:0] REG_RESPONSES       = 4'd11;
  localparam logic [3:0] REG_SCRATCH         = 4'd12;

  localparam logic [31:0] BLOCK_ID = 32'h454D_5301;

  logic        rclk_req_q;
  logic        rclk_write_q;
  logic [11:0] rclk_addr_q;
  logic [31:0] rclk_wdata_q;
  logic        rclk_pending_q;
  logic        rclk_ack_q;
  logic [31:0] rclk_rdata_q;
  logic        rclk_ack_sync;
  logic        rclk_mreset_sync;
  logic        rclk_start;
  logic        rclk_done;

  logic        mclk_request;
  logic        mclk_start;
  logic        mclk_busy_q;
  logic        mclk_ack_q;
  logic        scrub_abandoned;
  logic        mclk_write_q;
  logic [11:0] mclk_addr_q;
  logic [31:0] mclk_wdata_q;
  logic [31:0] mclk_rdata_q;

  logic [3:0]  index;
  logic        mapped;
  logic        write_access;
  logic [15:0] write_hit;
  logic [31:0] read_value;
  logic [31:0] scratch;
  logic [31:0] ecc_last;
  logic [31:0] ecc_corrected_count;
  logic [31:0] ecc_uncorrected_count;
  logic [31:0] response_count;

  // rclk pin registers
  always_ff @(posedge rclk) begin
    if (rreset)
      rclk_req_q <= 1'b0;
    else
      rclk_req_q <= reg_req;
  end

  always_ff @(posedge rclk) begin
    rclk_write_q <= reg_write;
    rclk_addr_q <= reg_addr;
    rclk_wdata_q <= reg_wdata;
  end

  // rclk handshake
  // The request sent to mclk falls as soon as reg_ack rises, not when reg_req
  // falls. An mclk reset that arrives while the requester still holds reg_req
  // then finds no request, so an acknowledged access is never repeated on the
  // reset register values.
  ems_sync u_ack_sync (
    .clk   (rclk),
    .reset (rreset),
    .d     (mclk_ack_q),
    .q     (rclk_ack_sync)
  );

  ems_sync u_mreset_sync (
    .clk   (rclk),
    .reset (rreset),
    .d     (mreset),
    .q     (rclk_mreset_sync)
  );

  assign rclk_start = rclk_req_q & ~rclk_pending_q & ~rclk_ack_q & ~rclk_ack_sync;
  assign rclk_done = rclk_pending_q & rclk_ack_sync & ~rclk_mreset_sync;

  always_ff @(posedge rclk) begin
    if (rreset) begin
      rclk_pending_q <= 1'b0;
      rclk_ack_q <= 1'b0;
    end else begin
      if (rclk_start)
        rclk_pending_q <= 1'b1;
      else if (rclk_done)
        rclk_pending_q <= 1'b0;

      if (rclk_done)
        rclk_ack_q <= 1'b1;
      else if (~rclk_req_q)
        rclk_ack_q <= 1'b0;
    end
  end

  always_ff @(posedge rclk) begin
    if (rclk_done)
      rclk_rdata_q <= mclk_rdata_q;
  end

  assign reg_ack = rclk_ack_q;
  assign reg_rdata = rclk_rdata_q;

  // mclk handshake
  // Address, write flag and data are held by the protocol while the request
  // is high, so they are captured once on the synchronized request.
  ems_sync u_request_sync (
    .clk   (mclk),
    .reset (mreset),
    .d     (rclk_pending_q),
    .q     (mclk_request)
  );

  // A SCRUB write is acknowledged only once T2 has taken the scrub.
  // If rrst_n takes the request away meanwhile, the SCRUB is still carried out
  // but not acknowledged, so a later request never sees its acknowledge.
  assign mclk_start = mclk_request & ~mclk_busy_q & ~mclk_ack_q & ~scrub_valid;

  always_ff @(posedge mclk) begin
    if (mreset) begin
      mclk_busy_q <= 1'b0;
      mclk_ack_q <= 1'b0;
    end else begin
      mclk_busy_q <= mclk_start;

      if ((mclk_busy_q & ~write_hit[REG_SCRUB]) | (scrub_valid & scrub_ready & ~scrub_abandoned))
        mclk_ack_q <= 1'b1;
      else if (~mclk_request)
        mclk_ack_q <= 1'b0;
    end
  end

  always_ff @(posedge mclk) begin
    if (mclk_start) begin
      mclk_write_q <= rclk_write_q;
      mclk_addr_q <= rclk_addr_q;
      mclk_wdata_q <= rclk_wdata_q;
    end
  end

  // address decode
  assign index = mclk_addr_q[5:2];
  assign mapped = (mclk_addr_q[11:6] == 6'd0) & (mclk_addr_q[1:0] == 2'd0);
  assign write_access = mclk_busy_q & mclk_write_q & mapped;

  always_comb begin
    write_hit = '0;
    write_hit[index] = write_access;
  end

  // configuration
  assign pool_base_write = write_hit[REG_POOL_BASE_LO] | write_hit[REG_POOL_BASE_HI];

  always_ff @(posedge mclk) begin
    if (mreset) begin
      hop_limit <= 4'd8;
      pool_base <= '0;
      pool_size <= '0;
      scratch <= '0;
    end else begin
      if (write_hit[REG_HOP_LIMIT])
        hop_limit <= mclk_wdata_q[3:0];
      if (write_hit[REG_POOL_BASE_LO])
        pool_base[31:0] <= mclk_wdata_q;
      if (write_hit[REG_POOL_BASE_HI])
        pool_base[33:32] <= mclk_wdata_q[1:0];
      if (write_hit[REG_POOL_SIZE])
        pool_size <= mclk_wdata_q[8:0];
      if (write_hit[REG_SCRATCH])
        scratch <= mclk_wdata_q;
    end
  end

  // scrub request
  // scrub_line is read from the capture register, which holds until the
  // next access starts.
  always_ff @(posedge mclk) begin
    if (mreset) begin
      scrub_valid <= 1'b0;
      scrub_abandoned <= 1'b0;
    end else begin
      if (write_hit[REG_SCRUB])
        scrub_valid <= 1'b1;
      else if (scrub_ready)
        scrub_valid <= 1'b0;

      if (~scrub_valid)
        scrub_abandoned <= 1'b0;
      else if (~mclk_request)
        scrub_abandoned <= 1'b1;
    end
  end

  assign scrub_line = mclk_wdata_q[30:0];

  // error log and counters
  // A fill reports each of its two codewords, so a counter can step by two.
  always_ff @(posedge mclk) begin
    if (mreset)
      ecc_last <= '0;
    else if (ecc_corrected | ecc_uncorrected)
      ecc_last <= {ecc_uncorrected, ecc_line};
  end

  ems_reg_counter #(.SATURATE(1'b1)) u_ecc_corrected (
    .clk       (mclk),
    .reset     (mreset),
    .clear     (write_hit[REG_ECC_CORRECTED]),
    .increment ({ecc_corrected_both, ecc_corrected & ~ecc_corrected_both}),
    .value     (ecc_corrected_count)
  );

  ems_reg_counter #(.SATURATE(1'b1)) u_ecc_uncorrected (
    .clk       (mclk),
    .reset     (mreset),
    .clear     (write_hit[REG_ECC_UNCORRECTED]),
    .increment ({ecc_uncorrected_both, ecc_uncorrected & ~ecc_uncorrected_both}),
    .value     (ecc_uncorrected_count)
  );

  ems_reg_counter #(.SATURATE(1'b0)) u_responses (
    .clk       (mclk),
    .reset     (mreset),
    .clear     (write_hit[REG_RESPONSES]),
    .increment ({1'b0, response_sent}),
    .value     (response_count)
  );

  // read data
  always_comb begin
    case (index)
      REG_ID:              read_value = BLOCK_ID;
      REG_STATUS:          read_value = {18'd0, entries_in_use, 7'd0, ready_status};
      REG_HOP_LIMIT:       read_value = {28'd0, hop_limit};
      REG_POOL_BASE_LO:    read_value = pool_base[31:0];
      REG_POOL_BASE_HI:    read_value = {30'd0, pool_base[33:32]};
      REG_POOL_SIZE:       read_value = {23'd0, pool_size};
      REG_POOL_FREE:       read_value = {23'd0, pool_free};
      REG_ECC_CORRECTED:   read_value = ecc_corrected_count;
      REG_ECC_UNCORRECTED: read_value = ecc_uncorrected_count;
      REG_ECC_LAST:        read_value = ecc_last;
      REG_RESPONSES:       read_value = response_count;
      REG_SCRATCH:         read_value = scratch;
      default:             read_value = 32'd0;
    endcase
  end

  always_ff @(posedge mclk) begin
    if (mclk_busy_q)
      mclk_rdata_q <= mapped ? read_value : 32'd0;
  end

endmodule
