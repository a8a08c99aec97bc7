`timescale 1ns/1ps
module scan_shift_tb;

  `include "chains.svh"

  localparam real PERIOD = 4.0;            // 250 MHz on every clock
  localparam int RUNS = 22;
  localparam int PATTERN_BITS = RUNS * (RUNS + 1) / 2;

  // PORTS
  logic         core_clk = 0;
  logic [3:0]   rx_clk = '0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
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

  // Shift mode throughout. scan_mode holds every reset synchronizer in bypass, so the resets are
  // kept released.
  cni_rx dut (
    .core_clk          (core_clk),
    .core_rst_n        (1'b1),
    .rx_clk0           (rx_clk[0]),
    .rx_clk1           (rx_clk[1]),
    .rx_clk2           (rx_clk[2]),
    .rx_clk3           (rx_clk[3]),
    .rx_rst_n0         (1'b1),
    .rx_rst_n1         (1'b1),
    .rx_rst_n2         (1'b1),
    .rx_rst_n3         (1'b1),
    .lane0_data        (64'd0),
    .lane1_data        (64'd0),
    .lane2_data        (64'd0),
    .lane3_data        (64'd0),
    .lane0_valid       (1'b0),
    .lane1_valid       (1'b0),
    .lane2_valid       (1'b0),
    .lane3_valid       (1'b0),
    .mreq_valid        (mreq_valid),
    .mreq_ready        (1'b0),
    .mreq_data         (mreq_data),
    .mrsp_valid        (mrsp_valid),
    .mrsp_ready        (1'b0),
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
    .scan_en           (1'b1),
    .scan_mode         (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // CLOCKS
  // Each lane clock has its own phase against core_clk.
  initial begin
    forever begin
      #(PERIOD / 2.0) core_clk = 1;
      #(PERIOD / 2.0) core_clk = 0;
    end
  end

  for (genvar n = 0; n < 4; n++) begin : g_lane_clock
    initial begin
      #(0.45 * (n + 1));
      forever begin
        #(PERIOD / 2.0) rx_clk[n] = 1;
        #(PERIOD / 2.0) rx_clk[n] = 0;
      end
    end
  end

  // PATTERN
  // Runs of 1 to 22 equal bits, alternating in value, so a shift count that is off by any amount
  // breaks every run boundary. Few transitions keep the shifting cheap to simulate: with an
  // inverting link at every flop, a run of equal bits still leaves the flops in it steady.
  function automatic logic pattern_bit(input int index);
    int run;
    int start;
    run = 1;
    start = 0;
    while (index >= start + run) begin
      start += run;
      run++;
    end
    return index < PATTERN_BITS ? 1'(run % 2) : 1'b0;
  endfunction

  // CHAINS
  // Chains 0 to 3 shift on their lane clocks, 4 to 7 on core_clk. The flops start unknown, so
  // scan_out must stay unknown until exactly the chain's length of shifts has been made, and
  // then repeat the input, inverted where the chain has an odd number of inversions.
  wire [7:0] chain_clk = {{4{core_clk}}, rx_clk};
  int failures = 0;
  bit [7:0] chain_done = '0;

  for (genvar c = 0; c < 8; c++) begin : g_chain
    localparam int LENGTH = CHAIN_LENGTHS[16*c +: 16];
    localparam bit INVERTED = CHAIN_INVERTED[c];

    int shifts = 0;
    int first_known = -1;
    int mismatches = 0;
    int early = 0;

    initial begin
      scan_in[c] = pattern_bit(0);
    end

    // Output is read and the next input bit applied on the falling edge, away from the shift edge.
    always @(negedge chain_clk[c]) begin : shift
      logic expected;
      string known;
      if (!chain_done[c]) begin
        shifts++;
        if (shifts < LENGTH) begin
          if (scan_out[c] === 1'b0 || scan_out[c] === 1'b1) begin
            if (first_known < 0)
              first_known = shifts;
            early++;
          end
        end else begin
          if (first_known < 0 && (scan_out[c] === 1'b0 || scan_out[c] === 1'b1))
            first_known = shifts;
          expected = pattern_bit(shifts - LENGTH) ^ INVERTED;
          if (scan_out[c] !== expected) begin
            if (mismatches < 3)
              $display("FAIL chain %0d: scan_out is %b after %0d shifts, expected %b", c, scan_out[c],
                       shifts, expected);
            mismatches++;
          end
        end
        if (shifts == LENGTH + PATTERN_BITS - 1) begin
          if (first_known < 0)
            known = "never";
          else
            known = $sformatf("after %0d shifts", first_known);
          $display("chain %0d: length %0d, inverted %0d, output known %s, %0d of %0d bits matched",
                   c, LENGTH, INVERTED, known, PATTERN_BITS - mismatches, PATTERN_BITS);
          if (early > 0)
            $display("FAIL chain %0d: output known after only %0d shifts", c, first_known);
          if (mismatches > 0 || early > 0)
            failures++;
          chain_done[c] = 1;
        end
        scan_in[c] = pattern_bit(shifts);
      end
    end
  end

  // RESULT
  initial begin
    for (int c = 0; c < 8; c++) begin
      if (CHAIN_LENGTHS[16*c +: 16] < 1) begin
        $display("FAIL chain %0d: no flops traced", c);
        $display("SCAN SHIFT FAIL");
        $finish;
      end
    end
    wait (&chain_done);
    if (failures == 0)
      $display("SCAN SHIFT PASS: 8 chains, %0d bits each matched at 250 MHz", PATTERN_BITS);
    else
      $display("SCAN SHIFT FAIL: %0d chains", failures);
    $finish;
  end

endmodule
