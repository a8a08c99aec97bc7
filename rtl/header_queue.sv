// Header queue of one class with a region for each virtual network.
module header_queue #(
  parameter bit RESPONSE = 1'b0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // SPLIT
  input  logic [7:0]   split,             // entries of network 0
  input  logic         split_write,       // move both regions to their new bases

  // PUSH, STEERING CYCLE
  input  logic         push,
  input  logic         push_network,
  input  logic         push_data,         // data message (response queue)
  input  logic [7:0]   push_slot,
  input  logic         push_swap,
  output logic [6:0]   push_index,        // entry the header is written to
  input  logic [127:0] write_header,      // header, one cycle after its push

  // POP
  input  logic [1:0]   pop,
  output logic [1:0]   head_valid,        // head may leave now
  output logic [1:0]   head_staged,       // head is a data message
  output logic [1:0]   head_swap,
  output logic [127:0] read_header,       // popped header, one cycle after its pop
  output logic         pop_stage,         // popped head is a data message
  output logic [7:0]   pop_slot,
  output logic         pop_swap,

  // COMPLETION AND DISCARD
  input  logic         link_up,
  input  logic         complete_valid,
  input  logic [6:0]   complete_index,
  output logic         release_valid,     // incomplete line discarded while the link is down
  output logic [7:0]   release_slot,

  output logic [1:0]   occupied,
  output logic         empty
);

  // Counter step with both results formed ahead, so a late up or down only selects.
  function automatic logic [7:0] step(input logic [7:0] value, input logic up,
                                      input logic down);
    if (up && !down) begin
      step = value + 1'b1;
    end else if (down && !up) begin
      step = value - 1'b1;
    end else begin
      step = value;
    end
  endfunction

  // REGIONS
  // Network 0 owns entries [0, split) and network 1 owns [split, 128).
  logic [6:0] base [2];
  logic [6:0] head [2];
  logic [6:0] tail [2];
  logic [7:0] count [2];
  logic [6:0] head_next [2];
  logic [6:0] tail_next [2];

  assign base[0] = 7'd0;
  assign base[1] = split[6:0];

  function automatic logic [6:0] advance(input logic network, input logic [6:0] pointer,
                                         input logic [7:0] split_value);
    if (network) begin
      advance = (pointer == 7'd127) ? split_value[6:0] : pointer + 7'd1;
    end else begin
      advance = (8'(pointer) + 8'd1 == split_value) ? 7'd0 : pointer + 7'd1;
    end
  endfunction

  // Write stage: the header reaches the regfile one cycle after steering, and only then is it
  // counted, so a pop never reads an entry in the cycle it is written.
  logic       write_valid;
  logic       write_network;
  logic [6:0] write_index;
  logic [1:0] pushed;
  logic [1:0] popped;
  logic       discard;
  logic       discard_network;

  assign push_index = split_write ? base[push_network] : tail[push_network];

  for (genvar n = 0; n < 2; n++) begin : g_region
    assign pushed[n] = push & (push_network == 1'(n));
    assign popped[n] = pop[n] | (discard & (discard_network == 1'(n)));
    assign head_next[n] = advance(1'(n), head[n], split);
    assign tail_next[n] = advance(1'(n), split_write ? base[n] : tail[n], split);

    always_ff @(posedge clk) begin
      if (rst) begin
        head[n] <= base[n];
        tail[n] <= base[n];
      end else begin
        if (split_write) begin
          head[n] <= base[n];
        end else if (popped[n]) begin
          head[n] <= head_next[n];
        end
        if (pushed[n]) begin
          tail[n] <= tail_next[n];
        end else if (split_write) begin
          tail[n] <= base[n];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        count[n] <= '0;
      end else begin
        count[n] <= step(count[n], write_valid && write_network == 1'(n), popped[n]);
      end
    end

    assign occupied[n] = (count[n] != '0) | (write_valid & (write_network == 1'(n))) | pushed[n];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= push;
    end
  end

  always_ff @(posedge clk) begin
    write_network <= push_network;
    write_index <= push_index;
  end

  // REGFILES
  logic       read_enable;
  logic [6:0] read_index;

  assign read_enable = |pop;
  assign read_index = pop[1] ? head[1] : head[0];

  regfile_128x64 u_low (
    .clk          (clk),
    .read_enable  (read_enable),
    .read_addr    (read_index),
    .read_data    (read_header[63:0]),
    .write_enable (write_valid),
    .write_addr   (write_index),
    .write_data   (write_header[63:0])
  );

  regfile_128x64 u_high (
    .clk          (clk),
    .read_enable  (read_enable),
    .read_addr    (read_index),
    .read_data    (read_header[127:64]),
    .write_enable (write_valid),
    .write_addr   (write_index),
    .write_data   (write_header[127:64])
  );

  assign empty = (count[0] == '0) & (count[1] == '0) & ~write_valid;

  // RESPONSE SIDE
  // Data flag, line slot and swap bit sit in flops beside each entry, so the head can wait for its
  // line without a regfile read. Complete is set one cycle after the closing data flit. Each
  // region also keeps its head as a one-hot vector, because the head flags feed the port arbiter
  // and the regfile read in the same cycle, and an AND-OR select is much shallower than a
  // 128-way multiplexer on a binary pointer.
  if (RESPONSE) begin : g_response
    logic [127:0] entry_data;
    logic [127:0] entry_swap;
    logic [127:0] entry_slot [8];        // bit b of every entry's slot
    logic [127:0] complete;
    logic [127:0] start;
    logic [127:0] finish;
    logic [127:0] head_select [2];
    logic [1:0]   waiting;
    logic [1:0]   head_complete;
    logic [7:0]   head_slot [2];
    logic         link_was_up;

    always_ff @(posedge clk) begin
      if (rst) begin
        link_was_up <= 1'b0;
      end else begin
        link_was_up <= link_up;
      end
    end

    function automatic logic [127:0] decode(input logic [6:0] value);
      logic [7:0]  high;
      logic [15:0] low;
      for (int i = 0; i < 8; i++) begin
        high[i] = (value[6:4] == 3'(i));
      end
      for (int i = 0; i < 16; i++) begin
        low[i] = (value[3:0] == 4'(i));
      end
      for (int i = 0; i < 128; i++) begin
        decode[i] = high[i/16] & low[i%16];
      end
    endfunction

    assign start = push ? decode(push_index) : '0;
    assign finish = complete_valid ? decode(complete_index) : '0;

    for (genvar e = 0; e < 128; e++) begin : g_entry
      logic       entry_clk;
      logic       stored_data;
      logic [7:0] stored_slot;
      logic       stored_swap;

      clock_gate u_gate (
        .clk       (clk),
        .enable    (start[e]),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored_data <= push_data;
        stored_slot <= push_slot;
        stored_swap <= push_swap;
      end

      assign entry_data[e] = stored_data;
      assign entry_swap[e] = stored_swap;

      for (genvar b = 0; b < 8; b++) begin : g_bit
        assign entry_slot[b][e] = stored_slot[b];
      end
    end

    always_ff @(posedge clk) begin
      complete <= (complete | finish) & ~start;
    end

    for (genvar n = 0; n < 2; n++) begin : g_head
      logic [127:0] base_select;
      logic         wrap;
      logic         present;
      logic         select_clk;
      logic [127:0] select;

      // HEAD SELECT
      // A pop only gates the clock of the one-hot head, so the late pop drives one cell.
      assign base_select = decode(base[n]);
      assign wrap = rst | split_write | (head_next[n] == base[n]);

      clock_gate u_head_gate (
        .clk       (clk),
        .enable    (rst | split_write | popped[n]),
        .scan_en   (scan_en),
        .gated_clk (select_clk)
      );

      always_ff @(posedge select_clk) begin
        select <= wrap ? base_select : {select[126:0], 1'b0};
      end

      assign head_select[n] = select;

      // HEAD FLAGS
      assign present = (count[n] != '0);
      assign head_staged[n] = |(head_select[n] & entry_data);
      assign head_swap[n] = |(head_select[n] & entry_swap);
      assign head_complete[n] = |(head_select[n] & complete);
      assign head_valid[n] = present & (~head_staged[n] | head_complete[n]);

      for (genvar b = 0; b < 8; b++) begin : g_slot
        assign head_slot[n][b] = |(head_select[n] & entry_slot[b]);
      end

      // While the link is down no data flit is taken, so an incomplete line never completes. A flit
      // taken in the last cycle up is matched in the first cycle down and completes its line in the
      // cycle after, so the discard waits for both.
      assign waiting[n] = present & head_staged[n] & ~head_complete[n] & ~link_up & ~link_was_up
                        & ~complete_valid;
    end

    assign discard = |waiting;
    assign discard_network = ~waiting[0];
    assign release_valid = discard;
    assign release_slot = discard_network ? head_slot[1] : head_slot[0];

    assign pop_stage = |(pop & head_staged);
    assign pop_slot = pop[1] ? head_slot[1] : head_slot[0];
    assign pop_swap = pop[1] ? head_swap[1] : head_swap[0];
  end else begin : g_request
    for (genvar n = 0; n < 2; n++) begin : g_head
      assign head_valid[n] = (count[n] != '0);
    end

    assign head_staged = '0;
    assign head_swap = '0;
    assign discard = 1'b0;
    assign discard_network = 1'b0;
    assign release_valid = 1'b0;
    assign release_slot = '0;
    assign pop_stage = 1'b0;
    assign pop_slot = '0;
    assign pop_swap = 1'b0;
  end

endmodule
