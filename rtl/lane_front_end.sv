// Lane capture and elastic buffer from the recovered clock into core_clk.
module lane_front_end #(
  parameter int ELASTIC_DEPTH = 10
) (
  // RX DOMAIN
  input  logic        rx_clk,
  input  logic        rx_rst_n,     // raw lane reset, synchronized inside
  input  logic [63:0] lane_data,
  input  logic        lane_valid,

  // CORE DOMAIN
  input  logic        core_clk,
  input  logic        core_rst,     // synchronized core reset
  input  logic        read,         // take the read register's word this cycle
  output logic        head_valid,   // read register holds a word
  output logic        head_marker,  // that word is an alignment marker
  output logic        overflow,     // occupancy was past the safe limit, read register suspect
  output logic        flushing,     // flush handshake in progress
  output logic [63:0] word,         // read register

  // TEST
  input  logic        scan_en,
  input  logic        scan_mode
);

  localparam int POINTER_BITS = $clog2(2 * ELASTIC_DEPTH);
  localparam int GRAY_OFFSET = ((1 << POINTER_BITS) - 2 * ELASTIC_DEPTH) / 2;
  localparam logic [POINTER_BITS-1:0] FIRST = POINTER_BITS'(GRAY_OFFSET);
  localparam logic [POINTER_BITS-1:0] LAST = POINTER_BITS'(GRAY_OFFSET + 2 * ELASTIC_DEPTH - 1);
  localparam int POSITIONS = 2 * ELASTIC_DEPTH;
  localparam logic [63:0] MARKER = 64'hA5C3_0F96_5A3C_F069;

  // An entry is loaded safely while the synchronized occupancy in the load cycle is at most
  // ELASTIC_DEPTH - 3. A word not yet seen then missed the first synchronizer edge two cycles before
  // the load edge, so it was written at most 2.5 ns (two cycles and the 600 ps bus) earlier, and the
  // writer is still three entries short of the entry being loaded.
  localparam int SAFE_POSITIONS = ELASTIC_DEPTH - 2;

  // Pointers count from FIRST to LAST, the middle of the reflected Gray code, so the wrap from LAST
  // back to FIRST also changes one bit.
  function automatic logic [POINTER_BITS-1:0] to_gray(input logic [POINTER_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  // HANDSHAKE SIGNALS
  logic flush_request;   // core side holds its pointer at zero
  logic lane_reset;      // lane reset not yet answered by the core
  logic flush_ack;       // request seen, write pointer at zero

  // RX RESET
  logic rx_rst;

  reset_sync u_rx_reset (
    .clk       (rx_clk),
    .rst_n     (rx_rst_n),
    .scan_mode (scan_mode),
    .rst       (rx_rst)
  );

  // CAPTURE
  logic [63:0] capture_data;
  logic        capture_valid;
  logic        capture_marker;

  always_ff @(posedge rx_clk) begin
    capture_data <= lane_data;
  end

  always_ff @(posedge rx_clk) begin
    if (rx_rst) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= lane_valid;
    end
  end

  assign capture_marker = capture_data == MARKER;

  // FLUSH HANDSHAKE, RX SIDE
  logic request_seen;

  sync_bit u_request_sync (
    .clk (rx_clk),
    .d   (flush_request),
    .q   (request_seen)
  );

  // The lane reset is set at its assertion, without waiting for an edge of rx_clk, because a PHY
  // asserts it when the recovered clock is lost and the core must still see the flush.
  always_ff @(posedge rx_clk or posedge rx_rst) begin
    if (rx_rst) begin
      lane_reset <= 1'b1;
    end else begin
      lane_reset <= lane_reset & ~request_seen;
    end
  end

  always_ff @(posedge rx_clk) begin
    if (rx_rst) begin
      flush_ack <= 1'b0;
    end else begin
      flush_ack <= request_seen;
    end
  end

  // WRITE POINTER
  // The write pointer is cleared only while the core side asks for it, never by the lane reset
  // itself, because the core may still be sampling it until it has seen lane_reset.
  logic                      write;
  logic [POINTER_BITS-1:0]   write_count;
  logic [POINTER_BITS-1:0]   write_gray;
  logic [ELASTIC_DEPTH-1:0]  write_select;  // one-hot entry
  logic [POINTER_BITS-1:0]   write_count_next;

  assign write = capture_valid & ~lane_reset & ~flush_ack & ~request_seen;
  assign write_count_next = write_count == LAST ? FIRST : write_count + 1'b1;

  always_ff @(posedge rx_clk) begin
    if (request_seen) begin
      write_count <= FIRST;
      write_gray <= to_gray(FIRST);
      write_select <= ELASTIC_DEPTH'(1);
    end else if (write) begin
      write_count <= write_count_next;
      write_gray <= to_gray(write_count_next);
      write_select <= {write_select[ELASTIC_DEPTH-2:0], write_select[ELASTIC_DEPTH-1]};
    end
  end

  // ELASTIC ENTRIES
  logic [ELASTIC_DEPTH-1:0]       entry_clk;
  logic [ELASTIC_DEPTH-1:0][64:0] entry_selected;   // {marker, data} of the read entry, else zero
  logic [ELASTIC_DEPTH-1:0]       read_select;      // one-hot entry

  for (genvar e = 0; e < ELASTIC_DEPTH; e++) begin : g_entry
    logic [64:0] entry;

    clock_gate u_entry_gate (
      .clk       (rx_clk),
      .enable    (write & write_select[e]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      entry <= {capture_marker, capture_data};
    end

    assign entry_selected[e] = entry & {65{read_select[e]}};
  end

  // POINTER SYNCHRONIZERS
  logic [POINTER_BITS-1:0] write_gray_seen;
  logic                    lane_reset_seen;
  logic                    ack_seen;

  for (genvar b = 0; b < POINTER_BITS; b++) begin : g_pointer_sync
    sync_bit u_sync (
      .clk (core_clk),
      .d   (write_gray[b]),
      .q   (write_gray_seen[b])
    );
  end

  sync_bit u_lane_reset_sync (
    .clk (core_clk),
    .d   (lane_reset),
    .q   (lane_reset_seen)
  );

  sync_bit u_ack_sync (
    .clk (core_clk),
    .d   (flush_ack),
    .q   (ack_seen)
  );

  // FLUSH HANDSHAKE, CORE SIDE
  // The request is raised by a core reset or a lane reset and held until the lane acknowledges
  // out of reset. The release then waits for the acknowledge to fall, so both sides have seen
  // the other leave the flush before any word moves.
  logic flush_release;
  logic lane_open;
  logic readable;

  assign lane_open = ~flush_request & ~flush_release;
  assign readable = lane_open & ~lane_reset_seen;
  assign flushing = ~lane_open;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      flush_request <= 1'b1;
      flush_release <= 1'b0;
    end else begin
      flush_request <= (lane_open & lane_reset_seen)
                     | (flush_request & ~(ack_seen & ~lane_reset_seen))
                     | (flush_release & lane_reset_seen);
      flush_release <= (flush_request | flush_release) & ack_seen & ~lane_reset_seen;
    end
  end

  // READ POSITION
  // The read side keeps one-hot positions instead of a count: the synchronized write pointer is
  // decoded once and compared with the read position and with the window of safe positions, which
  // keeps the load decision shallow.
  logic [POSITIONS-1:0] write_position;   // decoded synchronized write pointer
  logic [POSITIONS-1:0] read_position;    // next entry to load
  logic [POSITIONS-1:0] safe_window;      // occupancy 0 to ELASTIC_DEPTH - 3
  logic                 available;        // an entry beyond the read position is seen
  logic                 load;

  for (genvar p = 0; p < POSITIONS; p++) begin : g_position
    assign write_position[p] = write_gray_seen == to_gray(POINTER_BITS'(GRAY_OFFSET + p));
  end

  assign available = readable & ~|(write_position & read_position);
  assign load = available & (~head_valid | read);

  // OVERFLOW
  // Registered, so it arrives with the word loaded in the cycle it judged: that word is in the read
  // register, and deskew sees the flag before it can take the word.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      overflow <= 1'b0;
    end else begin
      overflow <= readable & ~|(write_position & safe_window);
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst | flush_request) begin
      read_position <= POSITIONS'(1);
      safe_window <= POSITIONS'((1 << SAFE_POSITIONS) - 1);
      read_select <= ELASTIC_DEPTH'(1);
    end else if (load) begin
      read_position <= {read_position[POSITIONS-2:0], read_position[POSITIONS-1]};
      safe_window <= {safe_window[POSITIONS-2:0], safe_window[POSITIONS-1]};
      read_select <= {read_select[ELASTIC_DEPTH-2:0], read_select[ELASTIC_DEPTH-1]};
    end
  end

  // ENTRY SELECT
  // The entries feed this mux and the read register behind it, and nothing else. Every decision
  // is taken on the read register, so no rx-domain bit passes through logic other than the mux.
  logic [64:0] entry_read;

  always_comb begin
    entry_read = '0;
    for (int e = 0; e < ELASTIC_DEPTH; e++) begin
      entry_read = entry_read | entry_selected[e];
    end
  end

  // READ REGISTER
  // One-word prefetch. It loads the next entry once the synchronized pointer shows it and the
  // register is empty or taken in the same cycle.
  logic word_clk;

  clock_gate u_word_gate (
    .clk       (core_clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    head_marker <= entry_read[64];
    word <= entry_read[63:0];
  end

  always_ff @(posedge core_clk) begin
    if (core_rst | ~readable) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= load | (head_valid & ~read);
    end
  end

endmodule
