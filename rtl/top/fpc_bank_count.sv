// The ten event counters of one bank and their registered read port.
module fpc_bank_count (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [8:0]      event_flags,  // counters 0 to 8 add one for their flag
  input  logic [9:0]      aged_count,   // counter 9 adds this count
  input  logic [3:0]      count_addr,
  output logic [31:0]     count_data    // two cycles after count_addr
);

  // STEPS
  // The steps are registered here, beside the counters.
  logic [8:0] event_step;
  logic [9:0] aged_step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_step <= '0;
      aged_step <= '0;
    end else begin
      event_step <= event_flags;
      aged_step <= aged_count;
    end
  end

  // COUNTERS
  // Each counter is split at bit 16. The low half's carry is held in a flop
  // and added to the high half a cycle later, so the value is
  // {high + carry, low}.
  logic [9:0][15:0] low;
  logic [9:0]       carry;
  logic [9:0][15:0] high;
  logic [9:0][16:0] low_sum;

  always_comb begin
    for (int index = 0; index < 9; index++) begin
      low_sum[index] = {1'b0, low[index]} + {16'd0, event_step[index]};
    end
    low_sum[9] = {1'b0, low[9]} + {7'd0, aged_step};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low <= '0;
      carry <= '0;
      high <= '0;
    end else begin
      for (int index = 0; index < 10; index++) begin
        low[index] <= low_sum[index][15:0];
        carry[index] <= low_sum[index][16];
        high[index] <= high[index] + {15'd0, carry[index]};
      end
    end
  end

  // READ PORT
  // The three parts of one counter are taken in the same cycle, then joined.
  logic [15:0] read_low;
  logic        read_carry;
  logic [15:0] read_high;

  always_ff @(posedge clk) begin
    if (!rst_n || count_addr >= 4'd10) begin
      read_low <= '0;
      read_carry <= 1'b0;
      read_high <= '0;
    end else begin
      read_low <= low[count_addr];
      read_carry <= carry[count_addr];
      read_high <= high[count_addr];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_data <= '0;
    end else begin
      count_data <= {read_high + {15'd0, read_carry}, read_low};
    end
  end

endmodule
