// Eight-entry event FIFO from the receive clock to core_clk.
module fpc_evfifo
  import fpc_pkg::*;
(
  input  logic               wr_clk,
  input  logic               wr_rst_n,
  input  logic               wr_valid,
  input  logic [EV_BITS-1:0] wr_data,
  output logic               wr_accepted,
  output logic               wr_dropped,
  input  logic               rd_clk,
  input  logic               rd_rst_n,
  input  logic               rd_soft_reset,   // cfg_port_reset, asynchronous
  output logic [EV_BITS-1:0] ev_data,
  output logic               ev_valid,
  input  logic               ev_ready
);

  localparam int ADDR_BITS = 3;               // EV_FIFO_DEPTH entries
  localparam int PTR_BITS  = ADDR_BITS + 1;

  logic [EV_BITS-1:0]  entries [EV_FIFO_DEPTH];

  logic [PTR_BITS-1:0] wr_bin;
  logic [PTR_BITS-1:0] wr_bin_next;
  logic [PTR_BITS-1:0] wr_gray;
  logic [PTR_BITS-1:0] rd_gray_at_wr;
  logic                rd_open_at_wr;
  logic                wr_open;              // write side out of reset and answering the read side
  logic                wr_full;
  logic                wr_take;

  logic [PTR_BITS-1:0] rd_bin;
  logic [PTR_BITS-1:0] rd_bin_next;
  logic [PTR_BITS-1:0] rd_gray;
  logic [PTR_BITS-1:0] wr_gray_at_rd;
  logic                wr_open_at_rd;
  logic                soft_reset_at_rd;
  logic                rd_clear;
  logic                rd_open;              // read side out of reset, asks the write side to open
  logic                rd_running;           // write side has answered, entries may be read
  logic                rd_empty;
  logic                rd_load;

  // WRITE SIDE
  fpc_sync #(.WIDTH(PTR_BITS)) u_sync_rd_gray (
    .clk      (wr_clk),
    .rst_n    (wr_rst_n),
    .data_in  (rd_gray),
    .data_out (rd_gray_at_wr)
  );

  fpc_sync u_sync_rd_open (
    .clk      (wr_clk),
    .rst_n    (wr_rst_n),
    .data_in  (rd_open),
    .data_out (rd_open_at_wr)
  );

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_open <= 1'b0;
    end else begin
      wr_open <= rd_open_at_wr;
    end
  end

  assign wr_full = wr_gray == {~rd_gray_at_wr[PTR_BITS-1:PTR_BITS-2], rd_gray_at_wr[PTR_BITS-3:0]};
  assign wr_take = wr_rst_n && wr_open && wr_valid && !wr_full;
  assign wr_bin_next = wr_bin + 1'b1;

  // The pointer clears one cycle after wr_open falls, so the read side always
  // sees the write side close before it can see the pointer jump.
  always_ff @(posedge wr_clk) begin
    if (!wr_open) begin
      wr_bin <= '0;
      wr_gray <= '0;
    end else if (wr_take) begin
      wr_bin <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_take) begin
      entries[wr_bin[ADDR_BITS-1:0]] <= wr_data;
    end
  end

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_accepted <= 1'b0;
      wr_dropped <= 1'b0;
    end else begin
      wr_accepted <= wr_take;
      wr_dropped <= wr_valid && !wr_take;
    end
  end

  // READ SIDE RESET
  // The soft reset synchroniser starts asserted, so the read side stays
  // cleared until it has sampled cfg_port_reset itself.
  fpc_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_sync_soft_reset (
    .clk      (rd_clk),
    .rst_n    (rd_rst_n),
    .data_in  (rd_soft_reset),
    .data_out (soft_reset_at_rd)
  );

  assign rd_clear = !rd_rst_n || soft_reset_at_rd;

  fpc_sync u_sync_wr_open (
    .clk      (rd_clk),
    .rst_n    (rd_rst_n),
    .data_in  (wr_open),
    .data_out (wr_open_at_rd)
  );

  fpc_sync #(.WIDTH(PTR_BITS)) u_sync_wr_gray (
    .clk      (rd_clk),
    .rst_n    (rd_rst_n),
    .data_in  (wr_gray),
    .data_out (wr_gray_at_rd)
  );

  // READ SIDE
  // After any clear the read side first waits to see the write side closed,
  // then opens and waits to see it open again. Only a write side that has run
  // on its own clock since the clear can pass both steps, so nothing written
  // before the clear is read. Tests of wr_open_at_rd are written as if
  // statements so that an unknown write side, whose clock has not yet run,
  // leaves the read side closed in a four-state simulation.
  assign rd_empty = wr_gray_at_rd == rd_gray;
  assign rd_load = rd_running && wr_open_at_rd && !rd_empty && (!ev_valid || ev_ready);
  assign rd_bin_next = rd_bin + 1'b1;

  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      rd_open <= 1'b0;
      rd_running <= 1'b0;
      rd_bin <= '0;
      rd_gray <= '0;
      ev_valid <= 1'b0;
    end else if (!rd_open) begin
      if (!wr_open_at_rd) begin
        rd_open <= 1'b1;
      end
    end else if (!rd_running) begin
      if (wr_open_at_rd) begin
        rd_running <= 1'b1;
      end
    end else if (!wr_open_at_rd) begin
      rd_open <= 1'b0;
      rd_running <= 1'b0;
      rd_bin <= '0;
      rd_gray <= '0;
      ev_valid <= 1'b0;
    end else if (rd_load) begin
      rd_bin <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
      ev_valid <= 1'b1;
    end else if (ev_ready) begin
      ev_valid <= 1'b0;
    end
  end

  always_ff @(posedge rd_clk) begin
    if (rd_load) begin
      ev_data <= entries[rd_bin[ADDR_BITS-1:0]];
    end
  end

endmodule
