// Four-state check that no control output of the port is unknown once rst_n has acted.
module fpc_port_reset_tb;
  import fpc_ref_port_pkg::*;

  localparam int CHECK_NS = 3000;

  // CLOCKS
  logic core_clk = 1'b0;
  logic rx_hi = 1'b0;
  logic rx_lo = 1'b0;
  logic scan_clk = 1'b0;

  initial forever #0.37ns core_clk = ~core_clk;
  initial begin
    #0.23ns;
    forever #0.64ns rx_hi = ~rx_hi;
  end
  initial begin
    #1.71ns;
    forever #1.28ns rx_lo = ~rx_lo;
  end
  initial forever #5ns scan_clk = ~scan_clk;

  // PORT
  logic         rst_n = 1'b0;
  logic [129:0] sd_flit = '0;
  logic         sd_vld = 1'b0;
  logic         sd_ltp_end = 1'b0;
  logic [13:0]  sd_ltp_crc = '0;
  logic [7:0]   sd_ltp_seq = '0;
  logic [159:0] ev_data;
  logic         ev_valid;
  logic         st_req = 1'b0;
  logic         st_ack;
  logic [31:0]  st_rdata;
  logic [1:0]   scan_out;

  fpc_port dut (
    .sd_flit        (sd_flit),
    .sd_vld         (sd_vld),
    .sd_ltp_end     (sd_ltp_end),
    .sd_ltp_crc     (sd_ltp_crc),
    .sd_ltp_seq     (sd_ltp_seq),
    .rx_hi          (rx_hi),
    .rx_lo          (rx_lo),
    .ev_data        (ev_data),
    .ev_valid       (ev_valid),
    .ev_ready       (1'b1),
    .st_addr        (6'(FLIT_PAIRS)),
    .st_write       (1'b0),
    .st_wdata       (32'd0),
    .st_req         (st_req),
    .st_ack         (st_ack),
    .st_rdata       (st_rdata),
    .cfg_en         (1'b1),
    .cfg_rate       (1'b0),
    .cfg_port_reset (1'b0),
    .core_clk       (core_clk),
    .scan_clk       (scan_clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (2'b00),
    .scan_out       (scan_out)
  );

  // CHECKS
  int errors = 0;
  int events = 0;
  int acks = 0;
  bit checking = 1'b0;

  always @(posedge core_clk) begin
    if (checking) begin
      if ($isunknown(ev_valid) && errors < 10) begin
        errors++;
        $error("ev_valid is %b at %0.3f ns", ev_valid, $realtime / 1ns);
      end
      if ($isunknown(st_ack) && errors < 10) begin
        errors++;
        $error("st_ack is %b at %0.3f ns", st_ack, $realtime / 1ns);
      end
      if (ev_valid === 1'b1) begin
        events++;
        if ($isunknown(ev_data) && errors < 10) begin
          errors++;
          $error("ev_data has unknown bits with ev_valid: %h", ev_data);
        end
      end
      if (st_ack === 1'b1) begin
        acks++;
        if ($isunknown(st_rdata) && errors < 10) begin
          errors++;
          $error("st_rdata has unknown bits with st_ack: %h", st_rdata);
        end
      end
    end
  end

  // STIMULUS
  // Three LTPs with a packet each, so that an event and a status read are judged as well.
  task automatic send_ltp(bit [7:0] seq);
    flit_scheduler_c scheduler = new();
    ltp_t ltp;
    scheduler.add(packet_c::build(1, 5, 1'b1, 4'h3, 10'h155, 16'h1234 + seq, 16'h0042, 1'b1));
    ltp.flits = scheduler.next_ltp_flits();
    ltp.crc = ltp_crc14(ltp.flits);
    ltp.seq = seq;
    for (int pair = 0; pair < LTP_PAIRS; pair++) begin
      @(negedge rx_hi);
      sd_vld = 1'b1;
      sd_flit = {ltp.flits[2 * pair + 1], ltp.flits[2 * pair]};
      sd_ltp_end = pair == LTP_PAIRS - 1;
      sd_ltp_crc = ltp.crc;
      sd_ltp_seq = ltp.seq;
    end
    @(negedge rx_hi);
    sd_vld = 1'b0;
    sd_ltp_end = 1'b0;
  endtask

  initial begin
    #100ns;
    checking = 1'b1;
    rst_n = 1'b1;
    #50ns;
    for (int seq = 0; seq < 3; seq++) send_ltp(8'(seq));
    #100ns;

    @(negedge core_clk);
    st_req = 1'b1;
    wait (st_ack === 1'b1);
    @(negedge core_clk);
    st_req = 1'b0;

    #(CHECK_NS * 1ns);
    if (events == 0) begin
      errors++;
      $error("no event came, so ev_data was never judged");
    end
    if (acks == 0) begin
      errors++;
      $error("no status access completed");
    end
    $display("FIGURE fourstate_events %0d", events);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #((CHECK_NS + 2000) * 1ns);
    $error("watchdog expired");
    $finish;
  end

endmodule
