// Port status words, reached from core_clk through a four-phase handshake.
module fpc_pstat
  import fpc_pkg::*;
(
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic [19:0] count_add,        // two bits a counter, 0 to 2
  output logic [3:0]  cap_lane,
  output logic        cap_arm,
  output logic        cap_release,
  input  logic        cap_armed,
  input  logic        cap_held,
  input  logic [3:0]  cap_held_lane,
  input  logic [7:0]  cap_length,
  input  logic        cap_long,
  output logic        cap_read_en,
  output logic [3:0]  cap_read_flit,
  input  logic [63:0] cap_read_data,    // two cycles after cap_read_en
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [5:0]  st_addr,
  input  logic        st_write,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] st_wdata,         // only the writable fields are read
  // verilator lint_on UNUSEDSIGNAL
  input  logic        st_req,
  output logic        st_ack,
  output logic [31:0] st_rdata
);

  localparam int NUM_COUNTERS = 10;

  logic [31:0] counters [NUM_COUNTERS];
  logic [4:0]  cap_index;
  logic        req_at_rx;
  logic        rx_ack;
  logic [31:0] rx_rdata;
  logic        read_delay;
  logic        read_capture;
  logic        access_start;
  logic [31:0] status_word;
  logic [31:0] flit_half;
  logic        ack_at_core;
  logic        ack_armed;

  // COUNTERS
  always_ff @(posedge rx_clk) begin
    for (int n = 0; n < NUM_COUNTERS; n++) begin
      if (!rx_rst_n) begin
        counters[n] <= '0;
      end else if (count_add[2*n +: 2] != 2'd0) begin
        counters[n] <= counters[n] + {30'd0, count_add[2*n +: 2]};
      end
    end
  end

  // REQUEST INTO THE RECEIVE DOMAIN
  // st_addr, st_write and st_wdata are held by the top while st_req is high
  // and are read only in the cycle that starts the access.
  fpc_sync u_sync_req (
    .clk      (rx_clk),
    .rst_n    (rx_rst_n),
    .data_in  (st_req),
    .data_out (req_at_rx)
  );

  assign access_start = req_at_rx && !rx_ack && !cap_read_en && !read_delay && !read_capture;

  // READ MUX
  always_comb begin
    status_word = '0;
    for (int n = 0; n < NUM_COUNTERS; n++) begin
      if (st_addr == 6'(n)) begin
        status_word = counters[n];
      end
    end
    if (st_addr == ST_CAP_CTRL) begin
      status_word = {28'd0, cap_lane};
    end
    if (st_addr == ST_CAP_STATUS) begin
      status_word = {15'd0, cap_long, cap_length, cap_held_lane, 2'd0, cap_held, cap_armed};
    end
    if (st_addr == ST_CAP_INDEX) begin
      status_word = {27'd0, cap_index};
    end
  end

  // CAPTURE WORD
  // The flit buffer already returns zero past the held packet's length.
  assign cap_read_flit = cap_index[4:1];
  assign flit_half = cap_index[0] ? cap_read_data[63:32] : cap_read_data[31:0];

  // RECEIVE SIDE ACCESS
  always_ff @(posedge rx_clk) begin
    if (!rx_rst_n) begin
      rx_ack <= 1'b0;
      cap_lane <= '0;
      cap_index <= '0;
      cap_arm <= 1'b0;
      cap_release <= 1'b0;
      cap_read_en <= 1'b0;
      read_delay <= 1'b0;
      read_capture <= 1'b0;
    end else begin
      cap_arm <= 1'b0;
      cap_release <= 1'b0;
      cap_read_en <= 1'b0;
      read_delay <= cap_read_en;
      read_capture <= read_delay;

      if (access_start && st_write) begin
        rx_ack <= 1'b1;
        if (st_addr == ST_CAP_CTRL) begin
          cap_lane <= st_wdata[3:0];
          cap_arm <= st_wdata[8];
          cap_release <= st_wdata[9];
        end
        if (st_addr == ST_CAP_INDEX) begin
          cap_index <= st_wdata[4:0];
        end
      end else if (access_start && st_addr == ST_CAP_DATA) begin
        cap_read_en <= 1'b1;
      end else if (access_start || read_capture) begin
        rx_ack <= 1'b1;
      end else if (!req_at_rx) begin
        rx_ack <= 1'b0;
      end
    end
  end

  // Counters and capture words are taken in one receive cycle and then held
  // while rx_ack is high, which is what the core side reads.
  always_ff @(posedge rx_clk) begin
    if (access_start && !st_write && st_addr != ST_CAP_DATA) begin
      rx_rdata <= status_word;
    end else if (read_capture) begin
      rx_rdata <= flit_half;
    end
  end

  // ACKNOWLEDGE INTO core_clk
  fpc_sync u_sync_ack (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .data_in  (rx_ack),
    .data_out (ack_at_core)
  );

  // An acknowledge counts only after it has been seen low during the
  // request. A receive side whose clock has not run since power-up can hold
  // rx_ack at any value, and the request must then time out at the top.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ack_armed <= 1'b0;
    end else if (!st_req) begin
      ack_armed <= 1'b0;
    end else if (!ack_at_core) begin
      ack_armed <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      st_ack <= 1'b0;
    end else if (!ack_at_core) begin
      st_ack <= 1'b0;
    end else if (ack_armed) begin
      st_ack <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (ack_at_core && ack_armed && !st_ack) begin
      st_rdata <= rx_rdata;
    end
  end

endmodule
