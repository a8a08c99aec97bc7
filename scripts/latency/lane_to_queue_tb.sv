`timescale 1ns/1ps
module lane_to_queue_tb;

  localparam logic [63:0] MARKER = 64'hA5C3_0F96_5A3C_F069;
  localparam logic [57:0] SEED = 58'h155_5555_5555_5555;
  localparam int MARKER_INTERVAL = 128;    // lane cycles
  localparam int FIRST_TRIAL = 40;         // lane cycles after a marker
  localparam int MAX_TRIALS = 256;

  // RUN SETTINGS
  real core_period = 0.941;
  real lane_period = 1.0003;               // slow lane, +300 ppm
  real input_delay = 0.04;                 // word at the pins after its lane clock edge
  int limit = 15;
  int trials = 48;

  // PORTS
  logic         core_clk = 0;
  logic         core_rst_n = 0;
  logic         rx_clk = 0;
  logic         rx_rst_n = 0;
  logic [63:0]  lane_data [4];
  logic         lane_valid = 0;
  logic         mreq_valid;
  logic [319:0] mreq_data;
  logic         mrsp_valid;
  logic [319:0] mrsp_data;
  logic [7:0]   tx_credit_return;
  logic         tx_retry_request;
  logic [7:0]   tx_retry_sequence;
  logic [7:0]   tx_ack_sequence;
  logic         tx_link_ready;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [7:0]   scan_out;

  // All four lanes share one clock and one phase, so they stay aligned with no skew.
  cni_rx dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .rx_clk0           (rx_clk),
    .rx_clk1           (rx_clk),
    .rx_clk2           (rx_clk),
    .rx_clk3           (rx_clk),
    .rx_rst_n0         (rx_rst_n),
    .rx_rst_n1         (rx_rst_n),
    .rx_rst_n2         (rx_rst_n),
    .rx_rst_n3         (rx_rst_n),
    .lane0_data        (lane_data[0]),
    .lane1_data        (lane_data[1]),
    .lane2_data        (lane_data[2]),
    .lane3_data        (lane_data[3]),
    .lane0_valid       (lane_valid),
    .lane1_valid       (lane_valid),
    .lane2_valid       (lane_valid),
    .lane3_valid       (lane_valid),
    .mreq_valid        (mreq_valid),
    .mreq_ready        (1'b1),
    .mreq_data         (mreq_data),
    .mrsp_valid        (mrsp_valid),
    .mrsp_ready        (1'b1),
    .mrsp_data         (mrsp_data),
    .tx_credit_return  (tx_credit_return),
    .tx_retry_request  (tx_retry_request),
    .tx_retry_sequence (tx_retry_sequence),
    .tx_ack_sequence   (tx_ack_sequence),
    .tx_link_ready     (tx_link_ready),
    .reg_req           (1'b0),
    .reg_ack           (reg_ack),
    .reg_write         (1'b0),
    .reg_addr          (16'd0),
    .reg_wdata         (32'd0),
    .reg_rdata         (reg_rdata),
    .scan_en           (1'b0),
    .scan_mode         (1'b0),
    .scan_in           (8'd0),
    .scan_out          (scan_out)
  );

  // HEADER QUEUE WRITE ENABLES
  // Both regfiles of a queue share one write enable. The enable is taken from the low half and the
  // header check from the high half.
  logic [2:0] queue_write;
  logic [63:0] queue_data [3];

  assign queue_write[0] = dut.u_request_queue.u_low.u_macro.wen_in;
  assign queue_write[1] = dut.u_snoop_queue.u_low.u_macro.wen_in;
  assign queue_write[2] = dut.u_response_queue.u_low.u_macro.wen_in;
  assign queue_data[0] = dut.u_request_queue.u_high.u_macro.wdata_in;
  assign queue_data[1] = dut.u_snoop_queue.u_high.u_macro.wdata_in;
  assign queue_data[2] = dut.u_response_queue.u_high.u_macro.wdata_in;

  // FLIT CODING
  function automatic logic [15:0] crc16(input logic [239:0] bits);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int i = 239; i >= 0; i--) begin
      crc = {crc[14:0], 1'b0} ^ ({16{crc[15] ^ bits[i]}} & 16'h1021);
    end
    return crc;
  endfunction

  function automatic logic [255:0] make_flit(input logic [3:0] kind, input logic [235:0] body);
    return {crc16({kind, body}), kind, body};
  endfunction

  function automatic logic [127:0] trial_header(input int trial);
    logic [1:0] header_class;
    header_class = 2'(trial % 3);
    return {header_class, 1'b0, 1'b0, 12'(trial), 16'hC0DE, 96'(trial) * 96'h9E37_79B9_7F4A_7C15};
  endfunction

  logic [57:0] scrambler [4];

  task automatic scramble(input logic [255:0] flit, output logic [255:0] words);
    logic bit_out;
    for (int n = 0; n < 4; n++) begin
      for (int i = 0; i < 64; i++) begin
        bit_out = scrambler[n][57] ^ scrambler[n][38];
        scrambler[n] = {scrambler[n][56:0], bit_out};
        words[64*n + i] = flit[64*n + i] ^ bit_out;
      end
    end
  endtask

  // CORE CLOCK
  int core_edges = 0;

  // Edges are placed on absolute times, so the 1 ps time step never adds up to a period error.
  initial begin
    real next_edge;
    next_edge = 0.5;
    forever begin
      #(next_edge - $realtime);
      core_clk = 1;
      core_edges++;
      #(next_edge + core_period / 2.0 - $realtime);
      core_clk = 0;
      next_edge += core_period;
    end
  end

  // PHASE SWEEP
  // Trial k takes the slot, among the 64 after first, whose words reach the pins closest to
  // (k + 0.5) / trials of a core cycle ahead of the next core edge. The trials then cover every
  // phase of the lane clock against core_clk evenly.
  function automatic real phase_of(input int candidate);
    real pins;
    real cycles;
    pins = 0.25 + candidate * lane_period + input_delay - 0.5;
    cycles = pins / core_period;
    return $ceil(cycles) - cycles;
  endfunction

  function automatic int trial_slot(input int first, input int trial);
    real target;
    real distance;
    real best_distance;
    int best;
    target = (trial + 0.5) / trials;
    best = first;
    best_distance = 2.0;
    for (int candidate = first; candidate < first + 64; candidate++) begin
      distance = phase_of(candidate) - target;
      if (distance < 0.0)
        distance = -distance;
      if (distance < best_distance) begin
        best_distance = distance;
        best = candidate;
      end
    end
    return best;
  endfunction

  // LANE SIDE
  // One slot a lane cycle. The slot's words reach the pins input_delay after the lane clock edge
  // and are captured at the next edge.
  int slot = 0;
  bit link_open = 0;
  bit replay_sent = 0;
  int next_trial = 0;
  int sent = 0;
  real pin_time [MAX_TRIALS];
  int pin_edge [MAX_TRIALS];
  real edge_time [MAX_TRIALS];

  initial begin : lane_side
    logic [255:0] words;
    logic [255:0] flit;
    int position;
    real next_edge;

    for (int n = 0; n < 4; n++) begin
      scrambler[n] = SEED + 58'(n);
      lane_data[n] = '0;
    end
    next_edge = 0.25;
    forever begin
      #(next_edge - $realtime);
      rx_clk = 1;
      #(next_edge + input_delay - $realtime);
      position = slot % MARKER_INTERVAL;
      if (position == 0) begin
        for (int n = 0; n < 4; n++) begin
          words[64*n +: 64] = MARKER;
          scrambler[n] = SEED + 58'(n);
        end
      end else begin
        if (link_open && !replay_sent && position == 8) begin
          flit = make_flit(4'd4, 236'd0);
          replay_sent = 1;
        end else if (replay_sent && sent < trials && slot == next_trial) begin
          flit = make_flit(4'd1, {trial_header(sent), 44'd0, 64'd0});
          pin_time[sent] = $realtime;
          pin_edge[sent] = core_edges;
          sent++;
          next_trial = trial_slot((slot / MARKER_INTERVAL + 1) * MARKER_INTERVAL + FIRST_TRIAL, sent);
        end else begin
          flit = make_flit(4'd0, 236'd0);
        end
        scramble(flit, words);
      end
      for (int n = 0; n < 4; n++)
        lane_data[n] = words[64*n +: 64];
      lane_valid = 1;
      if (replay_sent && next_trial == 0) begin
        next_trial = trial_slot((slot / MARKER_INTERVAL + 1) * MARKER_INTERVAL + FIRST_TRIAL, 0);
      end
      slot++;
      #(next_edge + lane_period / 2.0 - $realtime);
      rx_clk = 0;
      next_edge += lane_period;
    end
  end

  // MEASUREMENT
  // A trial counts core cycles from the first core_clk edge after its words reach the pins to the
  // edge that writes the header into its queue. The time from the pins to that first edge is a
  // fraction of a cycle, reported apart.
  int measured = 0;
  int worst_cycles = 0;
  int best_cycles = 1 << 30;
  real worst_total = 0.0;
  real phase_low = 1.0;
  real phase_high = 0.0;
  int failures = 0;

  always @(posedge core_clk) begin : measure
    int cycles;
    int first_edge;
    real phase;
    real total;
    logic [127:0] header;
    for (int t = measured; t < sent; t++)
      if (pin_edge[t] + 1 == core_edges)
        edge_time[t] = $realtime;
    for (int q = 0; q < 3; q++) begin
      if (queue_write[q] === 1'b1) begin
        if (measured >= sent) begin
          $display("FAIL queue %0d written with no trial outstanding at %0.3f ns", q, $realtime);
          failures++;
        end else begin
          header = trial_header(measured);
          if (q != measured % 3 || queue_data[q] !== header[127:64]) begin
            $display("FAIL trial %0d: queue %0d written with %h", measured, q, queue_data[q]);
            failures++;
          end
          // pin_edge counts the core edges before the words reached the pins
          first_edge = pin_edge[measured] + 1;
          cycles = core_edges - first_edge;
          phase = (edge_time[measured] - pin_time[measured]) / core_period;
          total = cycles + phase;
          $display("trial %0d queue %0d: pins %0.3f ns, first core edge %0.3f ns, write edge %0.3f ns, %0d cycles + %0.2f",
                   measured, q, pin_time[measured], edge_time[measured], $realtime, cycles, phase);
          if (cycles > worst_cycles)
            worst_cycles = cycles;
          if (cycles < best_cycles)
            best_cycles = cycles;
          if (total > worst_total)
            worst_total = total;
          if (phase < phase_low)
            phase_low = phase;
          if (phase > phase_high)
            phase_high = phase;
          measured++;
        end
      end
    end
  end

  // CONTROL
  initial begin : control
    real deadline;
    if ($value$plusargs("limit=%d", limit)) begin
    end
    if ($value$plusargs("trials=%d", trials)) begin
    end
    if (trials < 1 || trials > MAX_TRIALS) begin
      $display("FAIL trials must be 1 to %0d", MAX_TRIALS);
      $display("LATENCY FAIL");
      $finish;
    end

    // RESETS
    #23.1;
    rx_rst_n = 1;
    #5.3;
    core_rst_n = 1;

    // LINK UP
    deadline = $realtime + 3000.0;
    while (!(tx_link_ready === 1'b1 && dut.aligned === 1'b1) && $realtime < deadline)
      @(posedge core_clk);
    if ($realtime >= deadline) begin
      $display("FAIL link not up and aligned by %0.1f ns", $realtime);
      $display("LATENCY FAIL");
      $finish;
    end
    $display("link up and aligned at %0.3f ns", $realtime);
    link_open = 1;

    // TRIALS
    deadline = $realtime + (trials + 4) * MARKER_INTERVAL * lane_period * 2.0;
    while (measured < trials && $realtime < deadline)
      @(posedge core_clk);
    repeat (64)
      @(posedge core_clk);
    if (tx_retry_request !== 1'b0 || dut.retry_outstanding !== 1'b0) begin
      $display("FAIL retry outstanding after the trials (expected sequence %0d)", tx_ack_sequence);
      failures++;
    end
    if (measured != trials) begin
      $display("FAIL %0d of %0d headers reached their queue", measured, trials);
      failures++;
    end

    // RESULT
    if (measured > 0) begin
      $display("lane pin to header queue write over %0d trials: %0d to %0d cycles from the first core edge",
               measured, best_cycles, worst_cycles);
      $display("phase from the pins to the first core edge: %0.2f to %0.2f cycles, worst total %0.2f cycles",
               phase_low, phase_high, worst_total);
    end
    if (measured == trials)
      $display("FIGURE lane_to_queue_cycles %0d", worst_cycles);
    if (worst_cycles > limit) begin
      $display("FAIL %0d cycles exceeds the limit of %0d", worst_cycles, limit);
      failures++;
    end
    if (failures == 0)
      $display("LATENCY PASS limit %0d", limit);
    else
      $display("LATENCY FAIL");
    $finish;
  end

endmodule
