// Top of the fabric packet correlator: eight port partitions, crossbar, banks and APB.
module fpc_top
  import fpc_pkg::*;
(
  // SERDES PORTS
  input  logic [129:0] sd0_flit,
  input  logic         sd0_vld,
  input  logic         sd0_ltp_end,
  input  logic [13:0]  sd0_ltp_crc,
  input  logic [7:0]   sd0_ltp_seq,
  input  logic         rx_hi_0,
  input  logic         rx_lo_0,
  input  logic [129:0] sd1_flit,
  input  logic         sd1_vld,
  input  logic         sd1_ltp_end,
  input  logic [13:0]  sd1_ltp_crc,
  input  logic [7:0]   sd1_ltp_seq,
  input  logic         rx_hi_1,
  input  logic         rx_lo_1,
  input  logic [129:0] sd2_flit,
  input  logic         sd2_vld,
  input  logic         sd2_ltp_end,
  input  logic [13:0]  sd2_ltp_crc,
  input  logic [7:0]   sd2_ltp_seq,
  input  logic         rx_hi_2,
  input  logic         rx_lo_2,
  input  logic [129:0] sd3_flit,
  input  logic         sd3_vld,
  input  logic         sd3_ltp_end,
  input  logic [13:0]  sd3_ltp_crc,
  input  logic [7:0]   sd3_ltp_seq,
  input  logic         rx_hi_3,
  input  logic         rx_lo_3,
  input  logic [129:0] sd4_flit,
  input  logic         sd4_vld,
  input  logic         sd4_ltp_end,
  input  logic [13:0]  sd4_ltp_crc,
  input  logic [7:0]   sd4_ltp_seq,
  input  logic         rx_hi_4,
  input  logic         rx_lo_4,
  input  logic [129:0] sd5_flit,
  input  logic         sd5_vld,
  input  logic         sd5_ltp_end,
  input  logic [13:0]  sd5_ltp_crc,
  input  logic [7:0]   sd5_ltp_seq,
  input  logic         rx_hi_5,
  input  logic         rx_lo_5,
  input  logic [129:0] sd6_flit,
  input  logic         sd6_vld,
  input  logic         sd6_ltp_end,
  input  logic [13:0]  sd6_ltp_crc,
  input  logic [7:0]   sd6_ltp_seq,
  input  logic         rx_hi_6,
  input  logic         rx_lo_6,
  input  logic [129:0] sd7_flit,
  input  logic         sd7_vld,
  input  logic         sd7_ltp_end,
  input  logic [13:0]  sd7_ltp_crc,
  input  logic [7:0]   sd7_ltp_seq,
  input  logic         rx_hi_7,
  input  logic         rx_lo_7,

  // RECORDS
  output logic [127:0] rec0_data,
  output logic         rec0_valid,
  input  logic         rec0_ready,
  output logic [127:0] rec1_data,
  output logic         rec1_valid,
  input  logic         rec1_ready,
  output logic [127:0] rec2_data,
  output logic         rec2_valid,
  input  logic         rec2_ready,
  output logic [127:0] rec3_data,
  output logic         rec3_valid,
  input  logic         rec3_ready,

  // APB
  input  logic         pclk,
  input  logic         apb_presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // RESET, TEST AND CORE CLOCK
  input  logic         rst_n,
  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]  scan_in,         // top chains 16 to 19 are stitched in the layout
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0]  scan_out,
  input  logic         core_clk
);

  // CLOCK ROOTS AND RESETS
  logic core_clock;
  logic apb_clock;
  logic core_rst_n;
  logic pclk_rst_n;

  fpc_clkmux2 u_core_clk_mux (
    .clk_func  (core_clk),
    .clk_test  (scan_clk),
    .test_mode (scan_mode),
    .clk_out   (core_clock)
  );

  fpc_clkmux2 u_pclk_mux (
    .clk_func  (pclk),
    .clk_test  (scan_clk),
    .test_mode (scan_mode),
    .clk_out   (apb_clock)
  );

  fpc_rstsync u_core_rstsync (
    .clk       (core_clock),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  fpc_rstsync u_pclk_rstsync (
    .clk       (apb_clock),
    .rst_in_n  (rst_n & apb_presetn),
    .scan_mode (scan_mode),
    .rst_out_n (pclk_rst_n)
  );

  // SERDES BUSES BY PORT
  logic [7:0][129:0] sd_flit;
  logic [7:0]        sd_vld;
  logic [7:0]        sd_ltp_end;
  logic [7:0][13:0]  sd_ltp_crc;
  logic [7:0][7:0]   sd_ltp_seq;
  logic [7:0]        rx_hi;
  logic [7:0]        rx_lo;

  assign sd_flit = {sd7_flit, sd6_flit, sd5_flit, sd4_flit, sd3_flit, sd2_flit, sd1_flit, sd0_flit};
  assign sd_vld = {sd7_vld, sd6_vld, sd5_vld, sd4_vld, sd3_vld, sd2_vld, sd1_vld, sd0_vld};
  assign sd_ltp_end = {sd7_ltp_end, sd6_ltp_end, sd5_ltp_end, sd4_ltp_end,
                       sd3_ltp_end, sd2_ltp_end, sd1_ltp_end, sd0_ltp_end};
  assign sd_ltp_crc = {sd7_ltp_crc, sd6_ltp_crc, sd5_ltp_crc, sd4_ltp_crc,
                       sd3_ltp_crc, sd2_ltp_crc, sd1_ltp_crc, sd0_ltp_crc};
  assign sd_ltp_seq = {sd7_ltp_seq, sd6_ltp_seq, sd5_ltp_seq, sd4_ltp_seq,
                       sd3_ltp_seq, sd2_ltp_seq, sd1_ltp_seq, sd0_ltp_seq};
  assign rx_hi = {rx_hi_7, rx_hi_6, rx_hi_5, rx_hi_4, rx_hi_3, rx_hi_2, rx_hi_1, rx_hi_0};
  assign rx_lo = {rx_lo_7, rx_lo_6, rx_lo_5, rx_lo_4, rx_lo_3, rx_lo_2, rx_lo_1, rx_lo_0};

  // APB COMPLETER
  logic [7:0]   port_en;
  logic [7:0]   port_rate;
  logic [7:0]   port_reset;
  logic         age_enable;
  logic [4:0]   age_shift;
  logic [3:0]   count_addr;
  logic [127:0] count_data;
  logic [47:0]  st_addr;
  logic [7:0]   st_write;
  logic [255:0] st_wdata;
  logic [7:0]   st_req;
  logic [7:0]   st_ack;
  logic [255:0] st_rdata;

  fpc_apb u_apb (
    .pclk        (apb_clock),
    .pclk_rst_n  (pclk_rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .port_en     (port_en),
    .port_rate   (port_rate),
    .port_reset  (port_reset),
    .core_clk    (core_clock),
    .core_rst_n  (core_rst_n),
    .age_enable  (age_enable),
    .age_shift   (age_shift),
    .count_addr  (count_addr),
    .count_data  (count_data),
    .st_addr     (st_addr),
    .st_write    (st_write),
    .st_wdata    (st_wdata),
    .st_req      (st_req),
    .st_ack      (st_ack),
    .st_rdata    (st_rdata)
  );

  // PORT PARTITIONS
  // The crossbar reads opcode, context, lane, tag and seq. The rest of the
  // event is for the ports' own capture and is not used at the top.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0][EV_BITS-1:0] ev_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]              ev_valid;
  logic [7:0]              ev_ready;
  logic [7:0][3:0]         ev_opcode;
  logic [7:0][9:0]         ev_context;
  logic [7:0][15:0]        ev_tag;
  logic [7:0][15:0]        ev_seq;
  logic [7:0][3:0]         ev_lane;

  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_port
    assign ev_opcode[port] = ev_data[port][EV_H0_LSB + H0_OP_LSB +: 4];
    assign ev_context[port] = ev_data[port][EV_H0_LSB + H0_CTX_LSB +: CTX_BITS];
    assign ev_lane[port] = ev_data[port][EV_H0_LSB + H0_LANE_LSB +: 4];
    assign ev_tag[port] = ev_data[port][EV_TAG_LSB +: TAG_BITS];
    assign ev_seq[port] = ev_data[port][EV_SEQ_LSB +: SEQ_BITS];
  end

  fpc_port u_port0 (
    .sd_flit (sd_flit[0]), .sd_vld (sd_vld[0]), .sd_ltp_end (sd_ltp_end[0]),
    .sd_ltp_crc (sd_ltp_crc[0]), .sd_ltp_seq (sd_ltp_seq[0]), .rx_hi (rx_hi[0]), .rx_lo (rx_lo[0]),
    .ev_data (ev_data[0]), .ev_valid (ev_valid[0]), .ev_ready (ev_ready[0]),
    .st_addr (st_addr[5:0]), .st_write (st_write[0]), .st_wdata (st_wdata[31:0]),
    .st_req (st_req[0]), .st_ack (st_ack[0]), .st_rdata (st_rdata[31:0]),
    .cfg_en (port_en[0]), .cfg_rate (port_rate[0]), .cfg_port_reset (port_reset[0]),
    .core_clk (core_clock), .scan_clk (scan_clk), .rst_n (rst_n), .scan_en (scan_en),
    .scan_mode (scan_mode), .scan_in (scan_in[1:0]), .scan_out (scan_out[1:0])
  );

  fpc_port u_port1 (
    .sd_flit (sd_flit[1]), .sd_vld (sd_vld[1]), .sd_ltp_end (sd_ltp_end[1]),
    .sd_ltp_crc (sd_ltp_crc[1]), .sd_ltp_seq (sd_ltp_seq[1]), .rx_hi (rx_hi[1]), .rx_lo (rx_lo[1]),
    .ev_data (ev_data[1]), .ev_valid (ev_valid[1]), .ev_ready (ev_ready[1]),
    .st_addr (st_addr[11:6]), .st_write (st_write[1]), .st_wdata (st_wdata[63:32]),
    .st_req (st_req[1]), .st_ack (st_ack[1]), .st_rdata (st_rdata[63:32]),
    .cfg_en (port_en[1]), .cfg_rate (port_rate[1]), .cfg_port_reset (port_reset[1]),
    .core_clk (core_clock), .scan_clk (scan_clk), .rst_n (rst_n), .scan_en (scan_en),
    .scan_mode (scan_mode), .scan_in (scan_in[3:2]), .scan_out (scan_out[3:2])
  );

  fpc_port u_port2 (
    .sd_flit (sd_flit[2]), .sd_vld (sd_vld[2]), .sd_ltp_end (sd_ltp_end[2]),
    .sd_ltp_crc (sd_ltp_crc[2]), .sd_ltp_seq (sd_ltp_seq[2]), .rx_hi (rx_hi[2]), .rx_lo (rx_lo[2]),
    .ev_data (ev_data[2]), .ev_valid (ev_valid[2]), .ev_ready (ev_ready[2]),
    .st_addr (st_addr[17:12]), .st_write (st_write[2]), .st_wdata (st_wdata[95:64]),
    .st_req (st_req[2]), .st_ack (st_ack[2]), .st_rdata (st_rdata[95:64]),
    .cfg_en (port_en[2]), .cfg_rate (port_rate[2]), .cfg_port_reset (port_reset[2]),
    .core_clk (core_clock), .scan_clk (scan_clk), .rst_n (rst_n), .scan_en (scan_en),
    .scan_mode (scan_mode), .scan_in (scan_in[5:4]), .scan_out (scan_out[5:4])
  );

  fpc_port u_port3 (
    .sd_flit (sd_flit[3]), .sd_vld (sd_vld[3]), .sd_ltp_end (sd_ltp_end[3]),
    .sd_ltp_crc (sd_ltp_crc[3]), .sd_ltp_seq (sd_ltp_seq[3]), .rx_hi (rx_hi[3]), .rx_lo (rx_lo[3]),
    .ev_data (ev_data[3]), .ev_valid (ev_valid[3]), .ev_ready (ev_ready[3]),
    .st_addr (st_addr[23:18]), .st_write (st_write[3]), .st_wdata (st_wdata[127:96]),
    .st_req (st_req[3]), .st_ack (st_ack[3]), .st_rdata (st_rdata[127:96]),
    .cfg_en (port_en[3]), .cfg_rate (port_rate[3]), .cfg_port_reset (port_reset[3]),
    .core_clk (core_clock), .scan_clk (scan_clk), .rst_n (rst_n), .scan_en (scan_en),
    .scan_mode (scan_mode), .scan_in (scan_in[7:6]), .scan_out (scan_out[7:6])
  );

  fpc_port u_port4 (
    .sd_flit (sd_flit[4]), .sd_vld (sd_vld[4]), .sd_ltp_end (sd_ltp_end[4]),
    .sd_ltp_crc (sd_ltp_crc[4]), .sd_ltp_seq (sd_ltp_seq[4]), .rx_hi (rx_hi[4]), .rx_lo (rx_lo[4]),
    .ev_data (ev_data[4]), .ev_valid (ev_valid[4]), .ev_ready (ev_ready[4]),
    .st_addr (st_addr[29:24]), .st_write (st_write[4]), .st_wdata (st_wdata[159:128]),
    .st_req (st_req[4]), .st_ack (st_ack[4]), .st_rdata (st_rdata[159:128]),
    .cfg_en (port_en[4]), .cfg_rate (port_rate[4]), .cfg_port_reset (port_reset[4]),
    .core_clk (core_clock), .scan_clk (scan_clk), .rst_n (rst_n), .scan_en (scan_en),
    .scan_mode (scan_mode), .scan_in (scan_in[9:8]), .scan_out (scan_out[9:8])
  );

  fpc_port u_port5 (
    .sd_flit (sd_flit[5]), .sd_vld (sd_vld[5]), .sd_ltp_end (sd_ltp_end[5]),
    .sd_ltp_crc (sd_ltp_crc[5]), .sd_ltp_seq (sd_ltp_seq[5]), .rx_hi (rx_hi[5]), .rx_lo (rx_lo[5]),
    .ev_data (ev_data[5]), .ev_valid (ev_valid[5]), .ev_ready (ev_ready[5]),
    .st_addr (st_addr[35:30]), .st_write (st_write[5]), .st_wdata (st_wdata[191:160]),
    .st_req (st_req[5]), .st_ack (st_ack[5]), .st_rdata (st_rdata[191:160]),
    .cfg_en (port_en[5]), .cfg_rate (port_rate[5]), .cfg_port_reset (port_reset[5]),
    .core_clk (core_clock), .scan_clk (scan_clk), .rst_n (rst_n), .scan_en (scan_en),
    .scan_mode (scan_mode), .scan_in (scan_in[11:10]), .scan_out (scan_out[11:10])
  );

  fpc_port u_port6 (
    .sd_flit (sd_flit[6]), .sd_vld (sd_vld[6]), .sd_ltp_end (sd_ltp_end[6]),
    .sd_ltp_crc (sd_ltp_crc[6]), .sd_ltp_seq (sd_ltp_seq[6]), .rx_hi (rx_hi[6]), .rx_lo (rx_lo[6]),
    .ev_data (ev_data[6]), .ev_valid (ev_valid[6]), .ev_ready (ev_ready[6]),
    .st_addr (st_addr[41:36]), .st_write (st_write[6]), .st_wdata (st_wdata[223:192]),
    .st_req (st_req[6]), .st_ack (st_ack[6]), .st_rdata (st_rdata[223:192]),
    .cfg_en (port_en[6]), .cfg_rate (port_rate[6]), .cfg_port_reset (port_reset[6]),
    .core_clk (core_clock), .scan_clk (scan_clk), .rst_n (rst_n), .scan_en (scan_en),
    .scan_mode (scan_mode), .scan_in (scan_in[13:12]), .scan_out (scan_out[13:12])
  );

  fpc_port u_port7 (
    .sd_flit (sd_flit[7]), .sd_vld (sd_vld[7]), .sd_ltp_end (sd_ltp_end[7]),
    .sd_ltp_crc (sd_ltp_crc[7]), .sd_ltp_seq (sd_ltp_seq[7]), .rx_hi (rx_hi[7]), .rx_lo (rx_lo[7]),
    .ev_data (ev_data[7]), .ev_valid (ev_valid[7]), .ev_ready (ev_ready[7]),
    .st_addr (st_addr[47:42]), .st_write (st_write[7]), .st_wdata (st_wdata[255:224]),
    .st_req (st_req[7]), .st_ack (st_ack[7]), .st_rdata (st_rdata[255:224]),
    .cfg_en (port_en[7]), .cfg_rate (port_rate[7]), .cfg_port_reset (port_reset[7]),
    .core_clk (core_clock), .scan_clk (scan_clk), .rst_n (rst_n), .scan_en (scan_en),
    .scan_mode (scan_mode), .scan_in (scan_in[15:14]), .scan_out (scan_out[15:14])
  );

  // Top chains are stitched in the layout.
  assign scan_out[19:16] = '0;

  // CORE TIME
  logic [31:0] core_time;

  fpc_time u_time (
    .clk       (core_clock),
    .rst_n     (core_rst_n),
    .core_time (core_time)
  );

  // CROSSBAR
  logic [3:0]       bank_valid;
  logic [3:0]       bank_ready;
  logic [3:0][3:0]  bank_opcode;
  logic [3:0][9:0]  bank_context;
  logic [3:0][15:0] bank_tag;
  logic [3:0][15:0] bank_seq;
  logic [3:0][3:0]  bank_lane;
  logic [3:0][2:0]  bank_port;
  logic [3:0][31:0] bank_time;

  fpc_xbar u_xbar (
    .clk         (core_clock),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .core_time   (core_time),
    .in_valid    (ev_valid),
    .in_ready    (ev_ready),
    .in_opcode   (ev_opcode),
    .in_context  (ev_context),
    .in_tag      (ev_tag),
    .in_seq      (ev_seq),
    .in_lane     (ev_lane),
    .out_valid   (bank_valid),
    .out_ready   (bank_ready),
    .out_opcode  (bank_opcode),
    .out_context (bank_context),
    .out_tag     (bank_tag),
    .out_seq     (bank_seq),
    .out_lane    (bank_lane),
    .out_port    (bank_port),
    .out_time    (bank_time)
  );

  // BANKS
  logic [3:0][127:0] rec_data;
  logic [3:0]        rec_valid;
  logic [3:0]        rec_ready;

  assign rec_ready = {rec3_ready, rec2_ready, rec1_ready, rec0_ready};
  assign rec0_data = rec_data[0];
  assign rec1_data = rec_data[1];
  assign rec2_data = rec_data[2];
  assign rec3_data = rec_data[3];
  assign rec0_valid = rec_valid[0];
  assign rec1_valid = rec_valid[1];
  assign rec2_valid = rec_valid[2];
  assign rec3_valid = rec_valid[3];

  fpc_bank u_bank0 (
    .clk (core_clock), .rst_n (core_rst_n), .scan_en (scan_en),
    .ev_valid (bank_valid[0]), .ev_ready (bank_ready[0]), .ev_opcode (bank_opcode[0]),
    .ev_context (bank_context[0]), .ev_tag (bank_tag[0]), .ev_seq (bank_seq[0]),
    .ev_lane (bank_lane[0]), .ev_port (bank_port[0]), .ev_time (bank_time[0]),
    .rec_data (rec_data[0]), .rec_valid (rec_valid[0]), .rec_ready (rec_ready[0]),
    .age_enable (age_enable), .age_shift (age_shift),
    .count_addr (count_addr), .count_data (count_data[31:0])
  );

  fpc_bank u_bank1 (
    .clk (core_clock), .rst_n (core_rst_n), .scan_en (scan_en),
    .ev_valid (bank_valid[1]), .ev_ready (bank_ready[1]), .ev_opcode (bank_opcode[1]),
    .ev_context (bank_context[1]), .ev_tag (bank_tag[1]), .ev_seq (bank_seq[1]),
    .ev_lane (bank_lane[1]), .ev_port (bank_port[1]), .ev_time (bank_time[1]),
    .rec_data (rec_data[1]), .rec_valid (rec_valid[1]), .rec_ready (rec_ready[1]),
    .age_enable (age_enable), .age_shift (age_shift),
    .count_addr (count_addr), .count_data (count_data[63:32])
  );

  fpc_bank u_bank2 (
    .clk (core_clock), .rst_n (core_rst_n), .scan_en (scan_en),
    .ev_valid (bank_valid[2]), .ev_ready (bank_ready[2]), .ev_opcode (bank_opcode[2]),
    .ev_context (bank_context[2]), .ev_tag (bank_tag[2]), .ev_seq (bank_seq[2]),
    .ev_lane (bank_lane[2]), .ev_port (bank_port[2]), .ev_time (bank_time[2]),
    .rec_data (rec_data[2]), .rec_valid (rec_valid[2]), .rec_ready (rec_ready[2]),
    .age_enable (age_enable), .age_shift (age_shift),
    .count_addr (count_addr), .count_data (count_data[95:64])
  );

  fpc_bank u_bank3 (
    .clk (core_clock), .rst_n (core_rst_n), .scan_en (scan_en),
    .ev_valid (bank_valid[3]), .ev_ready (bank_ready[3]), .ev_opcode (bank_opcode[3]),
    .ev_context (bank_context[3]), .ev_tag (bank_tag[3]), .ev_seq (bank_seq[3]),
    .ev_lane (bank_lane[3]), .ev_port (bank_port[3]), .ev_time (bank_time[3]),
    .rec_data (rec_data[3]), .rec_valid (rec_valid[3]), .rec_ready (rec_ready[3]),
    .age_enable (age_enable), .age_shift (age_shift),
    .count_addr (count_addr), .count_data (count_data[127:96])
  );

endmodule
