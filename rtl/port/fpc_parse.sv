// Header parser: turns the staged header of a good packet into a 160-bit event.
module fpc_parse
  import fpc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic               tail_valid,
  input  logic               tail_good,
  input  logic [60:0]        tail_header0,
  input  logic [63:0]        tail_header1,

  output logic               wr_valid,
  output logic [EV_BITS-1:0] wr_data
);

  logic [60:0] header0;
  logic [63:0] header1;
  logic        long_header;
  logic [15:0] tag;
  logic [15:0] seq;

  // HEADER COPY
  // The copy is taken every cycle and used only in the cycle after a good tail.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= tail_valid && tail_good;
    end
  end

  always_ff @(posedge clk) begin
    header0 <= tail_header0;
    header1 <= tail_header1;
  end

  // FIELDS
  assign long_header = header0[H0_LONG];
  assign tag = long_header ? header1[H1_TAG_LSB +: 16] : {8'h0, header0[H0_TAG_LSB +: 8]};
  assign seq = long_header ? header1[H1_SEQ_LSB +: 16] : {8'h0, header0[H0_SEQ_LSB +: 8]};

  assign wr_data[EV_H1_LSB +: 64] = long_header ? header1 : 64'h0;
  assign wr_data[EV_H0_LSB +: 64] = {KIND_HEAD, header0};
  assign wr_data[EV_TAG_LSB +: 16] = tag;
  assign wr_data[EV_SEQ_LSB +: 16] = seq;

endmodule
