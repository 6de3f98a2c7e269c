// The ten event counters of one bank and their registered read port.
module fpc_bank_count (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [9:0][1:0] increment,    // counter n adds increment[n], from flops
  input  logic [3:0]      count_addr,
  output logic [31:0]     count_data
);

  logic [9:0][31:0] counter;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter <= '0;
    end else begin
      for (int index = 0; index < 10; index++) begin
        counter[index] <= counter[index] + {30'd0, increment[index]};
      end
    end
  end

  // READ PORT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_data <= '0;
    end else if (count_addr < 4'd10) begin
      count_data <= counter[count_addr];
    end else begin
      count_data <= '0;
    end
  end

endmodule
