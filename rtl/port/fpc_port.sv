// Port partition: one SerDes receive port, from flit pairs to events on core_clk.
module fpc_port
  import fpc_pkg::*;
#(
  parameter int NUM_VL = 14
) (
  input  logic [129:0]       sd_flit,
  input  logic               sd_vld,
  input  logic               sd_ltp_end,
  input  logic [13:0]        sd_ltp_crc,
  input  logic [7:0]         sd_ltp_seq,
  input  logic               rx_hi,
  input  logic               rx_lo,

  output logic [EV_BITS-1:0] ev_data,
  output logic               ev_valid,
  input  logic               ev_ready,

  input  logic [5:0]         st_addr,
  input  logic               st_write,
  input  logic [31:0]        st_wdata,
  input  logic               st_req,
  output logic               st_ack,
  output logic [31:0]        st_rdata,

  input  logic               cfg_en,
  input  logic               cfg_rate,
  input  logic               cfg_port_reset,

  input  logic               core_clk,
  input  logic               scan_clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]         scan_in,       // stitched in the layout
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]         scan_out
);

  logic               rx_clk;
  logic               rx_reset_in_n;
  logic               rx_rst_n;
  logic               core_rst_n;

  logic               pair_valid;
  logic [129:0]       pair_data;
  logic               pair_damage;

  logic [1:0]         flit_pkt;
  logic [1:0]         flit_head;
  logic [1:0]         flit_tail;
  logic [1:0][3:0]    flit_lane;
  logic [1:0][4:0]    flit_index;
  logic [1:0]         flit_head_pos;
  logic [1:0][63:0]   flit_word;

  logic               tail_valid;
  logic               tail_good;
  logic [60:0]        tail_header0;
  logic [63:0]        tail_header1;

  logic               wr_valid;
  logic [EV_BITS-1:0] wr_data;
  logic               wr_accepted;
  logic               wr_dropped;

  logic               count_pair;
  logic               count_ltp_good;
  logic               count_ltp_crc_err;
  logic               count_ltp_replay;
  logic               count_ltp_gap;
  logic               count_pkt_good;
  logic               count_pkt_crc_err;
  logic [1:0]         frame_errors;
  logic [19:0]        count_add;

  logic [3:0]         cap_lane;
  logic               cap_arm;
  logic               cap_release;
  logic               cap_armed;
  logic               cap_held;
  logic [3:0]         cap_held_lane;
  logic [7:0]         cap_length;
  logic               cap_long;
  logic               cap_read_en;
  logic [3:0]         cap_read_flit;
  logic [63:0]        cap_read_data;

  // CLOCKS AND RESETS
  fpc_clkmux u_clkmux (
    .rx_hi     (rx_hi),
    .rx_lo     (rx_lo),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .rst_n     (rst_n),
    .cfg_rate  (cfg_rate),
    .rx_clk    (rx_clk)
  );

  assign rx_reset_in_n = rst_n && !cfg_port_reset;

  fpc_rstsync u_rx_rstsync (
    .clk       (rx_clk),
    .rst_in_n  (rx_reset_in_n),
    .scan_mode (scan_mode),
    .rst_out_n (rx_rst_n)
  );

  fpc_rstsync u_core_rstsync (
    .clk       (core_clk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  // RECEIVE PATH
  fpc_ltp u_ltp (
    .clk           (rx_clk),
    .rst_n         (rx_rst_n),
    .cfg_en        (cfg_en),
    .sd_flit       (sd_flit),
    .sd_vld        (sd_vld),
    .sd_ltp_end    (sd_ltp_end),
    .sd_ltp_crc    (sd_ltp_crc),
    .sd_ltp_seq    (sd_ltp_seq),
    .pair_valid    (pair_valid),
    .pair_data     (pair_data),
    .pair_damage   (pair_damage),
    .count_pair    (count_pair),
    .count_good    (count_ltp_good),
    .count_crc_err (count_ltp_crc_err),
    .count_replay  (count_ltp_replay),
    .count_gap     (count_ltp_gap)
  );

  fpc_vl #(.NUM_VL(NUM_VL)) u_vl (
    .clk           (rx_clk),
    .rst_n         (rx_rst_n),
    .pair_valid    (pair_valid),
    .pair_data     (pair_data),
    .pair_damage   (pair_damage),
    .flit_pkt      (flit_pkt),
    .flit_head     (flit_head),
    .flit_tail     (flit_tail),
    .flit_lane     (flit_lane),
    .flit_index    (flit_index),
    .flit_head_pos (flit_head_pos),
    .flit_word     (flit_word),
    .frame_errors  (frame_errors)
  );

  fpc_lane #(.NUM_VL(NUM_VL)) u_lane (
    .clk           (rx_clk),
    .rst_n         (rx_rst_n),
    .flit_pkt      (flit_pkt),
    .flit_head     (flit_head),
    .flit_tail     (flit_tail),
    .flit_lane     (flit_lane),
    .flit_index    (flit_index),
    .flit_word     (flit_word),
    .tail_valid    (tail_valid),
    .tail_good     (tail_good),
    .tail_header0  (tail_header0),
    .tail_header1  (tail_header1),
    .count_good    (count_pkt_good),
    .count_crc_err (count_pkt_crc_err)
  );

  fpc_flitbuf #(.NUM_VL(NUM_VL)) u_flitbuf (
    .clk           (rx_clk),
    .rst_n         (rx_rst_n),
    .scan_en       (scan_en),
    .flit_pkt      (flit_pkt),
    .flit_tail     (flit_tail),
    .flit_lane     (flit_lane),
    .flit_index    (flit_index),
    .flit_head_pos (flit_head_pos),
    .flit_word     (flit_word),
    .tail_good     (tail_good),
    .tail_length   (tail_header0[H0_LEN_LSB +: 8]),
    .tail_long     (tail_header0[H0_LONG]),
    .cap_lane      (cap_lane),
    .cap_arm       (cap_arm),
    .cap_release   (cap_release),
    .cap_armed     (cap_armed),
    .cap_held      (cap_held),
    .cap_held_lane (cap_held_lane),
    .cap_length    (cap_length),
    .cap_long      (cap_long),
    .cap_read_en   (cap_read_en),
    .cap_read_flit (cap_read_flit),
    .cap_read_data (cap_read_data)
  );

  fpc_parse u_parse (
    .clk          (rx_clk),
    .rst_n        (rx_rst_n),
    .tail_valid   (tail_valid),
    .tail_good    (tail_good),
    .tail_header0 (tail_header0),
    .tail_header1 (tail_header1),
    .wr_valid     (wr_valid),
    .wr_data      (wr_data)
  );

  // EVENTS TO CORE_CLK
  fpc_evfifo u_evfifo (
    .wr_clk        (rx_clk),
    .wr_rst_n      (rx_rst_n),
    .wr_valid      (wr_valid),
    .wr_data       (wr_data),
    .wr_accepted   (wr_accepted),
    .wr_dropped    (wr_dropped),
    .rd_clk        (core_clk),
    .rd_rst_n      (core_rst_n),
    .rd_soft_reset (cfg_port_reset),
    .ev_data       (ev_data),
    .ev_valid      (ev_valid),
    .ev_ready      (ev_ready)
  );

  // STATUS
  assign count_add = {
    {1'b0, wr_accepted},
    {1'b0, wr_dropped},
    frame_errors,
    {1'b0, count_pkt_crc_err},
    {1'b0, count_pkt_good},
    {1'b0, count_ltp_gap},
    {1'b0, count_ltp_replay},
    {1'b0, count_ltp_crc_err},
    {1'b0, count_ltp_good},
    {1'b0, count_pair}
  };

  fpc_pstat u_pstat (
    .rx_clk        (rx_clk),
    .rx_rst_n      (rx_rst_n),
    .count_add     (count_add),
    .cap_lane      (cap_lane),
    .cap_arm       (cap_arm),
    .cap_release   (cap_release),
    .cap_armed     (cap_armed),
    .cap_held      (cap_held),
    .cap_held_lane (cap_held_lane),
    .cap_length    (cap_length),
    .cap_long      (cap_long),
    .cap_read_en   (cap_read_en),
    .cap_read_flit (cap_read_flit),
    .cap_read_data (cap_read_data),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .st_addr       (st_addr),
    .st_write      (st_write),
    .st_wdata      (st_wdata),
    .st_req        (st_req),
    .st_ack        (st_ack),
    .st_rdata      (st_rdata)
  );

  assign scan_out = '0;

endmodule
