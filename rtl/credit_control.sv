// Credit return per class and network, withheld credits and link ready.
module credit_control (
  input  logic        clk,
  input  logic        rst,

  // LINK
  input  logic        link_enable,
  input  logic        drained,          // queues, tracker, buffers and ports all empty
  output logic        tx_link_ready,

  // LIMITS
  input  logic [71:0] credit_limit,     // type t at [9t+8:9t]
  input  logic        limit_write,
  input  logic [2:0]  limit_write_type,
  input  logic [8:0]  limit_write_old,
  input  logic [8:0]  limit_write_new,
  output logic [71:0] withheld,

  // FREED ENTRIES
  input  logic [7:0]  free_request,     // mreq header beats
  input  logic [7:0]  free_response,    // mrsp header and last beats
  input  logic [7:0]  free_dropped,     // data headers dropped with the tracker full

  output logic [7:0]  tx_credit_return
);

  // LINK READY
  // Drained is taken through a register. While the link is down nothing enters, so a drained
  // seen one cycle late is still true.
  logic       drained_seen;
  logic       rising;
  logic [8:0] low_time;
  logic       low_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      drained_seen <= 1'b0;
    end else begin
      drained_seen <= drained;
    end
  end

  // Link ready stays low for 512 cycles after every fall and after reset, longer than a round trip
  // through the transmit block, so that no stale replay start from the last link-up period can arrive.
  always_ff @(posedge clk) begin
    if (rst || tx_link_ready) begin
      low_time <= '0;
    end else if (!low_done) begin
      low_time <= low_time + 9'd1;
    end
  end

  assign low_done = &low_time;
  assign rising = ~tx_link_ready & link_enable & drained_seen & low_done;

  always_ff @(posedge clk) begin
    if (rst || !link_enable) begin
      tx_link_ready <= 1'b0;
    end else if (rising) begin
      tx_link_ready <= 1'b1;
    end
  end

  // SPACE COUNTS
  // P and W are kept as one signed balance B = P - W. Every rule of the credit table keeps one of
  // the two at zero, so a free, a limit change and a return all reduce to adding to B, and they
  // apply in any order within a cycle.
  logic signed [10:0] limit_step;

  assign limit_step = 11'(limit_write_new) - 11'(limit_write_old);

  for (genvar t = 0; t < 8; t++) begin : g_type
    logic               written;
    logic [8:0]         limit;
    logic signed [10:0] balance;
    logic signed [10:0] change;
    logic               returning;

    assign written = limit_write & (limit_write_type == 3'(t));
    assign limit = written ? limit_write_new : credit_limit[9*t +: 9];
    assign returning = (balance > 11'sd0);
    assign change = 11'(free_request[t]) + 11'(free_response[t]) + 11'(free_dropped[t]) - 11'(returning)
                  + (written ? limit_step : 11'sd0);

    always_ff @(posedge clk) begin
      if (rst || !link_enable) begin
        balance <= '0;
        tx_credit_return[t] <= 1'b0;
      end else if (rising) begin
        balance <= 11'(limit);
        tx_credit_return[t] <= 1'b0;
      end else if (!tx_link_ready) begin
        balance <= '0;
        tx_credit_return[t] <= 1'b0;
      end else begin
        balance <= balance + change;
        tx_credit_return[t] <= returning;
      end
    end

    assign withheld[9*t +: 9] = (balance < 11'sd0) ? 9'(-balance) : 9'd0;
  end

endmodule
