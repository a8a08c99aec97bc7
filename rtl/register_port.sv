// Four-phase register port into core_clk.
module register_port (
  input  logic        clk,
  input  logic        rst,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        access_valid,   // pulse
  output logic        access_write,
  output logic [15:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata    // read in the access_valid cycle
);

  logic request_seen;
  logic start;
  logic access_done;   // the cycle in which a write is first seen by the block

  sync_bit u_request_sync (
    .clk (clk),
    .d   (reg_req),
    .q   (request_seen)
  );

  // HANDSHAKE
  // The acknowledge follows the register update by one cycle, so a write has taken effect in the
  // cycle before reg_ack rises.
  assign start = request_seen & ~access_valid & ~access_done & ~reg_ack;

  always_ff @(posedge clk) begin
    if (rst) begin
      access_valid <= 1'b0;
      access_done <= 1'b0;
    end else begin
      access_valid <= start;
      access_done <= access_valid;
    end
  end

  // A core reset keeps an acknowledge until its request falls, so an answered request is not made
  // again after the reset. The acknowledge is its own record: a separate flag would power up
  // unknown and could block a first request that the requester raised on seeing reg_ack low.
  always_ff @(posedge clk) begin
    if (rst) begin
      reg_ack <= reg_ack & request_seen;
    end else begin
      reg_ack <= access_done | (reg_ack & request_seen);
    end
  end

  // REQUEST SAMPLE
  // Address, direction and data are held by the requester from before reg_req rises, so they are
  // stable once the synchronized request is seen.
  always_ff @(posedge clk) begin
    if (start) begin
      access_write <= reg_write;
      access_addr <= reg_addr;
      access_wdata <= reg_wdata;
    end
  end

  // READ DATA
  // No register reads back more than READ_BITS bits. The bits above are always zero, so they are
  // tied off rather than kept in flops that have no reset and start unknown.
  localparam int READ_BITS = 23;

  logic [READ_BITS-1:0] read_data;

  always_ff @(posedge clk) begin
    if (access_valid) begin
      read_data <= access_rdata[READ_BITS-1:0];
    end
  end

  assign reg_rdata = {(32 - READ_BITS)'(0), read_data};

endmodule
