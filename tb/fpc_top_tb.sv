// Self-checking testbench of fpc_top, driven through its ports only.
module fpc_top_tb;

  import fpc_ref_port_pkg::*;
  import fpc_ref_bank_pkg::*;

  localparam int PORTS = 8;
  localparam int BANKS = 4;
  localparam real RX_HI_NS = 1.28;
  localparam real RX_LO_NS = 2.56;
  localparam real PCLK_NS = 10.0;
  localparam real DRIVE_NS = 0.15;          // SerDes launch after the receive edge
  localparam int ACK_GUARD = 64;            // core cycles from a message's release to its acknowledgment
  localparam int TIME_OFFSET_MIN = 2;       // core time lags the bench's cycle count by 2 to 4
  localparam int TIME_OFFSET_MAX = 4;
  localparam int LATENCY_LIMIT = 11;        // 9 bank cycles and the crossbar's register and queue

  // The port's latency from an LTP end to the crossbar's stamp is not
  // specified. We bound it by 4 to 36 core cycles at 100G and twice that at
  // 50G, which covers the LTP hold, the FIFO's synchroniser and the queues of
  // the workload, so that the time fields are checked to a few cycles.
  localparam int STAMP_MIN = 4;
  localparam int STAMP_MAX = 36;

  // A lone 3-flit packet at the start of an LTP on an idle crossbar reaches
  // the stamp after a fixed port latency. The stamp then sits at one offset
  // from the LTP end, plus one cycle where the receive edge falls between
  // core edges. A wider spread means a wrong stamp or time.
  localparam int ISOLATED_SPREAD = 1;

  // DUT SIGNALS
  logic [129:0] sd_flit [PORTS];
  logic         sd_vld [PORTS];
  logic         sd_ltp_end [PORTS];
  logic [13:0]  sd_ltp_crc [PORTS];
  logic [7:0]   sd_ltp_seq [PORTS];
  logic         rx_hi [PORTS];
  logic         rx_lo [PORTS];
  logic [127:0] rec_data [BANKS];
  logic         rec_valid [BANKS];
  logic         rec_ready [BANKS];
  logic         core_clk;
  logic         rst_n;
  logic         pclk;
  logic         apb_presetn;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_clk;
  logic         scan_mode;
  logic         scan_en;
  logic [19:0]  scan_in;
  logic [19:0]  scan_out;

  fpc_top dut (
    .sd0_flit    (sd_flit[0]),
    .sd0_vld     (sd_vld[0]),
    .sd0_ltp_end (sd_ltp_end[0]),
    .sd0_ltp_crc (sd_ltp_crc[0]),
    .sd0_ltp_seq (sd_ltp_seq[0]),
    .rx_hi_0     (rx_hi[0]),
    .rx_lo_0     (rx_lo[0]),
    .sd1_flit    (sd_flit[1]),
    .sd1_vld     (sd_vld[1]),
    .sd1_ltp_end (sd_ltp_end[1]),
    .sd1_ltp_crc (sd_ltp_crc[1]),
    .sd1_ltp_seq (sd_ltp_seq[1]),
    .rx_hi_1     (rx_hi[1]),
    .rx_lo_1     (rx_lo[1]),
    .sd2_flit    (sd_flit[2]),
    .sd2_vld     (sd_vld[2]),
    .sd2_ltp_end (sd_ltp_end[2]),
    .sd2_ltp_crc (sd_ltp_crc[2]),
    .sd2_ltp_seq (sd_ltp_seq[2]),
    .rx_hi_2     (rx_hi[2]),
    .rx_lo_2     (rx_lo[2]),
    .sd3_flit    (sd_flit[3]),
    .sd3_vld     (sd_vld[3]),
    .sd3_ltp_end (sd_ltp_end[3]),
    .sd3_ltp_crc (sd_ltp_crc[3]),
    .sd3_ltp_seq (sd_ltp_seq[3]),
    .rx_hi_3     (rx_hi[3]),
    .rx_lo_3     (rx_lo[3]),
    .sd4_flit    (sd_flit[4]),
    .sd4_vld     (sd_vld[4]),
    .sd4_ltp_end (sd_ltp_end[4]),
    .sd4_ltp_crc (sd_ltp_crc[4]),
    .sd4_ltp_seq (sd_ltp_seq[4]),
    .rx_hi_4     (rx_hi[4]),
    .rx_lo_4     (rx_lo[4]),
    .sd5_flit    (sd_flit[5]),
    .sd5_vld     (sd_vld[5]),
    .sd5_ltp_end (sd_ltp_end[5]),
    .sd5_ltp_crc (sd_ltp_crc[5]),
    .sd5_ltp_seq (sd_ltp_seq[5]),
    .rx_hi_5     (rx_hi[5]),
    .rx_lo_5     (rx_lo[5]),
    .sd6_flit    (sd_flit[6]),
    .sd6_vld     (sd_vld[6]),
    .sd6_ltp_end (sd_ltp_end[6]),
    .sd6_ltp_crc (sd_ltp_crc[6]),
    .sd6_ltp_seq (sd_ltp_seq[6]),
    .rx_hi_6     (rx_hi[6]),
    .rx_lo_6     (rx_lo[6]),
    .sd7_flit    (sd_flit[7]),
    .sd7_vld     (sd_vld[7]),
    .sd7_ltp_end (sd_ltp_end[7]),
    .sd7_ltp_crc (sd_ltp_crc[7]),
    .sd7_ltp_seq (sd_ltp_seq[7]),
    .rx_hi_7     (rx_hi[7]),
    .rx_lo_7     (rx_lo[7]),
    .rec0_data   (rec_data[0]),
    .rec0_valid  (rec_valid[0]),
    .rec0_ready  (rec_ready[0]),
    .rec1_data   (rec_data[1]),
    .rec1_valid  (rec_valid[1]),
    .rec1_ready  (rec_ready[1]),
    .rec2_data   (rec_data[2]),
    .rec2_valid  (rec_valid[2]),
    .rec2_ready  (rec_ready[2]),
    .rec3_data   (rec_data[3]),
    .rec3_valid  (rec_valid[3]),
    .rec3_ready  (rec_ready[3]),
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .apb_presetn (apb_presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_clk    (scan_clk),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // MUX PROBES
  // The bench may not look inside dut, so the switch is measured on a copy of
  // the receive clock mux beside it. Each copy sees the port's own clocks,
  // the scan inputs and a rate select that changes when the PORT_RATE write
  // completes. The ports show separately that traffic resumes at the new rate.
  logic probe_rate [PORTS];
  logic probe_clk [PORTS];

  for (genvar p = 0; p < PORTS; p++) begin : g_probe
    fpc_clkmux u_probe (
      .rx_hi     (rx_hi[p]),
      .rx_lo     (rx_lo[p]),
      .scan_clk  (scan_clk),
      .scan_mode (scan_mode),
      .scan_en   (scan_en),
      .rst_n     (rst_n),
      .cfg_rate  (probe_rate[p]),
      .rx_clk    (probe_clk[p])
    );
  end

  // MUX MEASUREMENT
  bit      mux_measure;
  int      mux_pulse_ps = 1 << 30;
  real     mux_switch_cycles = 0.0;
  int      switches_done [PORTS];

  // RUN STATE
  string     test_name;
  bit        verbose;
  real       core_ns = 0.7407;
  int        errors;
  longint    core_now;                      // core tree rising edges since rst_n was released
  bit        checking;                      // outputs are judged only after a reset has acted

  fpc_banks_model banks;
  port_model_c    port_model [PORTS];
  flit_scheduler_c scheduler [PORTS];
  bit [7:0]  ltp_seq [PORTS];
  int        link_mode [PORTS];             // 0 idle, else LTPs back to back with idle flits between packets
  bit        port_blind [PORTS];            // the port takes nothing now, so the model sees nothing
  bit        port_rate [PORTS];             // the clock that the bench drives flits on
  bit        isolated_send;                 // events released now are lone packets on an idle crossbar
  int        exact_latency = -1;            // stamp minus the core count at the LTP end, once measured
  bit        corrupt_next [PORTS];          // the next LTP goes out with a bad CRC-14
  bit        rx_stop [PORTS];
  bit        core_stop;                     // holds core_clk low while scan_clk runs the design
  bit        feed_banks = 1'b1;

  // FAILURES
  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL at %0.1f ns: %s", $realtime, text);
    if (errors >= 10) begin
      $display("BENCH FAIL too many errors");
      $finish;
    end
  endfunction

  // CLOCKS
  // A stopped clock's generator waits for the restart, because its idle
  // time steps alone cost the simulator more than the design's core clock.
  initial begin
    realtime next_edge;
    core_clk = 1'b0;
    void'($value$plusargs("period_ns=%f", core_ns));
    next_edge = 0.0;
    forever begin
      next_edge += core_ns / 2.0;
      #(next_edge - $realtime);
      core_clk = core_stop ? 1'b0 : ~core_clk;
      if (core_stop) begin
        wait (!core_stop);
        next_edge = $realtime;
      end
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_rx_clocks
    initial begin
      rx_hi[p] = 1'b0;
      #(0.05 + 0.113 * p);
      forever begin
        #(RX_HI_NS / 2.0);
        rx_hi[p] = rx_stop[p] ? 1'b0 : ~rx_hi[p];
        if (rx_stop[p]) wait (!rx_stop[p]);
      end
    end

    initial begin
      rx_lo[p] = 1'b0;
      #(0.37 + 0.291 * p);
      forever begin
        #(RX_LO_NS / 2.0);
        rx_lo[p] = rx_stop[p] ? 1'b0 : ~rx_lo[p];
        if (rx_stop[p]) wait (!rx_stop[p]);
      end
    end
  end

  initial begin
    pclk = 1'b0;
    #1.7;
    forever #(PCLK_NS / 2.0) pclk = ~pclk;
  end

  initial begin
    scan_clk = 1'b0;
    #3.1;
    forever #(PCLK_NS / 2.0) scan_clk = ~scan_clk;
  end

  // In scan mode scan_clk drives the core and APB trees, so the bench counts
  // and drives on scan_clk there while the functional clocks keep running.
  logic core_tree;
  logic apb_clock;
  assign core_tree = scan_mode ? scan_clk : core_clk;
  assign apb_clock = scan_mode ? scan_clk : pclk;

  always @(posedge core_tree or negedge rst_n) begin
    if (!rst_n) core_now <= 0;
    else core_now <= core_now + 1;
  end

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_tree);
  endtask

  // WATCHDOG
  initial begin
    real limit_us;
    limit_us = 40.0;
    void'($value$plusargs("watchdog_us=%f", limit_us));
    #(limit_us * 1000.0);
    fail("watchdog: the run did not finish");
    $finish;
  end

  // APB REQUESTER
  int     apb_wait_limit = 300;             // pclk cycles, well past the 1024-cycle status timeout
  longint apb_done_count;                   // core edges up to and at the edge that ended the last transfer

  task automatic apb_transfer(input bit write, input bit [11:0] address, input bit [31:0] write_data,
                              output bit [31:0] read_data, output bit error, output int waits);
    @(negedge apb_clock);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write_data;
    @(negedge apb_clock);
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(posedge apb_clock);
      if (apb_pready === 1'b1) begin
        fork
          begin
            #0.001;
            apb_done_count = core_now;
          end
        join_none
        break;
      end
      if (apb_pready !== 1'b0) fail($sformatf("apb_pready unknown at 0x%03h", address));
      waits++;
      if (waits > apb_wait_limit) begin
        fail($sformatf("APB transfer at 0x%03h hangs", address));
        break;
      end
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    if ($isunknown(apb_pslverr)) fail($sformatf("apb_pslverr unknown at 0x%03h", address));
    if (!write && $isunknown(apb_prdata)) fail($sformatf("apb_prdata unknown at 0x%03h", address));
    @(negedge apb_clock);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_write(bit [11:0] address, bit [31:0] data, bit expect_error = 1'b0);
    bit [31:0] unused;
    bit error;
    int waits;
    apb_transfer(1'b1, address, data, unused, error, waits);
    if (error !== expect_error) fail($sformatf("write 0x%03h: pslverr %0b, expected %0b", address, error, expect_error));
  endtask

  task automatic apb_read(bit [11:0] address, output bit [31:0] data, input bit expect_error = 1'b0);
    bit error;
    int waits;
    apb_transfer(1'b0, address, 32'd0, data, error, waits);
    if (error !== expect_error) fail($sformatf("read 0x%03h: pslverr %0b, expected %0b", address, error, expect_error));
  endtask

  task automatic apb_expect(bit [11:0] address, bit [31:0] expected, string name);
    bit [31:0] data;
    apb_read(address, data);
    if (data !== expected) fail($sformatf("%s (0x%03h) reads 0x%08h, expected 0x%08h", name, address, data, expected));
  endtask

  function automatic bit [11:0] bank_address(int bank, int counter);
    return 12'h100 + 12'(64 * bank) + 12'(4 * counter);
  endfunction

  function automatic bit [11:0] port_address(int port, int word);
    return 12'h800 + 12'(256 * port) + 12'(4 * word);
  endfunction

  // Configuration writes also tell the models and the probes.
  task automatic write_port_en(bit [7:0] value);
    apb_write(12'h004, {24'd0, value});
  endtask

  task automatic write_port_rate(bit [7:0] value);
    apb_write(12'h008, {24'd0, value});
    for (int p = 0; p < PORTS; p++) probe_rate[p] = value[p];
  endtask

  // A write that sets the enable starts the tick count. The first tick is
  // in the cycle that starts at the (period + 3)rd core edge after the pclk
  // edge that ends the write, or one edge later where the synchroniser
  // resolves late, and the core time lags the bench's count as above. In
  // scan mode one clock runs both sides and no reset synchroniser is used,
  // so the cycle is exact. The command channel must be idle for this, so
  // the write waits out any access before it.
  task automatic write_age_ctrl(bit [31:0] value);
    longint period = longint'(1) << (value[4:0] + 10);
    longint first;
    repeat (6) @(posedge apb_clock);
    apb_write(12'h010, value);
    first = apb_done_count + period + 3;
    if (verbose) $display("%0.1f ns: AGE_CTRL 0x%03h, first tick at core count %0d", $realtime, value, first);
    if (!value[8]) banks.set_ageing(0);
    else if (scan_mode) banks.set_ageing(period, first, first);
    else banks.set_ageing(period, first - TIME_OFFSET_MAX, first + 1 - TIME_OFFSET_MIN);
  endtask

  // PACKETS
  bit [15:0] next_seq [bit [9:0]];
  bit [7:0]  next_set [BANKS];
  bit [7:0]  tag_high [BANKS];

  function automatic bit [9:0] context_for(int bank, int index);
    bit [7:0] slot = 8'(index);
    bit [1:0] fold = slot[1:0] ^ slot[3:2] ^ slot[5:4] ^ slot[7:6];
    return {slot, 2'(bank) ^ fold};
  endfunction

  function automatic bit [15:0] tag_for_set(bit [9:0] context_id, bit [7:0] set, bit [7:0] high);
    return {high, set ^ context_id[9:2] ^ high};
  endfunction

  // A fresh tag whose set no recent message of the bank uses.
  function automatic bit [15:0] spread_tag(bit [9:0] context_id);
    int bank = bank_of(context_id);
    bit [15:0] tag = tag_for_set(context_id, next_set[bank], tag_high[bank]);
    next_set[bank]++;
    if (next_set[bank] == 0) tag_high[bank]++;
    return tag;
  endfunction

  function automatic int lane_of(bit [9:0] context_id);
    return context_id % NUM_VL;
  endfunction

  function automatic void send_message(int port, bit [9:0] context_id, bit [15:0] tag,
                                       int length = 3, bit long_header = 1'b1, bit good = 1'b1, int lane = -1);
    bit [15:0] seq;
    if (!next_seq.exists(context_id)) next_seq[context_id] = 16'($urandom());
    seq = next_seq[context_id];
    next_seq[context_id]++;
    send_message_seq(port, context_id, tag, seq, length, long_header, good, lane);
  endfunction

  // Packets of one lane leave in the order they were added.
  function automatic void send_message_seq(int port, bit [9:0] context_id, bit [15:0] tag, bit [15:0] seq,
                                           int length = 3, bit long_header = 1'b1, bit good = 1'b1,
                                           int lane = -1);
    if (lane < 0) lane = lane_of(context_id);
    scheduler[port].add(packet_c::build(lane, length, long_header, {1'b0, 3'($urandom())},
                                        context_id, tag, seq, good));
  endfunction

  function automatic void send_ack(int port, bit [9:0] context_id, bit [15:0] tag,
                                   int length = 3, bit long_header = 1'b1, bit good = 1'b1, int lane = -1);
    if (lane < 0) lane = $urandom() % NUM_VL;
    scheduler[port].add(packet_c::build(lane, length, long_header, {1'b1, 3'($urandom())},
                                        context_id, tag, 16'($urandom()), good));
  endfunction

  function automatic int backlog(int port);
    int count = 0;
    for (int lane = 0; lane < 16; lane++) count += scheduler[port].waiting_count(lane);
    return count;
  endfunction

  function automatic bit has_traffic(int port);
    return backlog(port) != 0 || !scheduler[port].all_closed();
  endfunction

  // ACKNOWLEDGMENT QUEUES
  typedef struct {
    bit [9:0]  context_id;
    bit [15:0] tag;
    longint    due;
  } pending_ack_t;

  pending_ack_t ack_queue [PORTS][$];
  pending_ack_t message_plan [PORTS][$];    // messages the generator sends before any of its own
  bit           auto_ack;
  int           ack_delay = ACK_GUARD;      // core cycles from a message's release to its acknowledgment
  int           message_budget [PORTS];     // messages the generator still makes, -1 without end
  bit           generate_on [PORTS];

  // EVENTS TO THE BANK MODEL
  function automatic void release_events(int port);
    while (port_model[port].events.size() != 0) begin
      bank_event_t bank_event;
      bit [3:0]    opcode;
      bank_event.data = port_model[port].events.pop_front();
      bank_event.port = port;
      bank_event.stamp_min = core_now + (port_rate[port] ? 2 : 1) * STAMP_MIN;
      bank_event.stamp_max = core_now + (port_rate[port] ? 2 : 1) * STAMP_MAX;
      bank_event.isolated = isolated_send && !port_rate[port];
      bank_event.released = core_now;
      if (bank_event.isolated && exact_latency >= 0) begin
        bank_event.stamp_min = core_now + exact_latency;
        bank_event.stamp_max = core_now + exact_latency;
      end
      if (verbose) $display("%0.1f ns: port %0d event 0x%040h", $realtime, port, bank_event.data);
      if (!feed_banks) continue;
      banks.take(bank_event);
      opcode = event_opcode(bank_event.data);
      if (auto_ack && !opcode[3]) begin
        pending_ack_t ack;
        ack.context_id = event_context(bank_event.data);
        ack.tag = event_tag(bank_event.data);
        ack.due = core_now + ack_delay;
        ack_queue[port ^ 4].push_back(ack);
      end
    end
  endfunction

  // FLIT DRIVERS
  for (genvar p = 0; p < PORTS; p++) begin : g_driver
    initial begin
      ltp_t ltp;
      int   pair;
      bit   active;
      pair = 0;
      active = 1'b0;
      sd_vld[p] = 1'b0;
      sd_ltp_end[p] = 1'b0;
      sd_flit[p] = '0;
      sd_ltp_crc[p] = '0;
      sd_ltp_seq[p] = '0;
      forever begin
        if (scan_mode) @(posedge scan_clk);
        else if (port_rate[p]) @(posedge rx_lo[p]);
        else @(posedge rx_hi[p]);
        #(DRIVE_NS);
        if (pair == 0) begin
          active = link_mode[p] != 0;
          if (active) begin
            ltp.flits = scheduler[p].next_ltp_flits();
            ltp.crc = ltp_crc14(ltp.flits) ^ {13'd0, corrupt_next[p]};
            corrupt_next[p] = 1'b0;
            ltp.seq = ltp_seq[p];
            ltp_seq[p]++;
          end
        end
        if (active) begin
          sd_vld[p] = 1'b1;
          sd_flit[p] = {ltp.flits[2 * pair + 1], ltp.flits[2 * pair]};
          sd_ltp_end[p] = pair == 7;
          sd_ltp_crc[p] = pair == 7 ? ltp.crc : 14'($urandom());
          sd_ltp_seq[p] = pair == 7 ? ltp.seq : 8'($urandom());
          if (!port_blind[p]) port_model[p].count_pair();
          if (pair == 7) begin
            if (!port_blind[p]) begin
              port_model[p].take_ltp(ltp);
              release_events(p);
            end
            pair = 0;
          end else begin
            pair++;
          end
        end else begin
          sd_vld[p] = 1'b0;
          sd_ltp_end[p] = 1'b0;
          sd_flit[p] = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
        end
      end
    end

    // Keeps the scheduler stocked: acknowledgments when due, else messages.
    initial begin
      pending_ack_t ack;
      pending_ack_t planned;
      bit [9:0]     context_id;
      forever begin
        @(posedge core_tree);
        if (generate_on[p] && backlog(p) < 12) begin
          if (ack_queue[p].size() != 0 && ack_queue[p][0].due <= core_now) begin
            ack = ack_queue[p].pop_front();
            send_ack(p, ack.context_id, ack.tag);
          end else if (message_plan[p].size() != 0) begin
            planned = message_plan[p].pop_front();
            send_message(p, planned.context_id, planned.tag);
          end else if (message_budget[p] != 0) begin
            context_id = context_for((p + int'(core_now)) % BANKS, 1 + p);
            send_message(p, context_id, spread_tag(context_id));
            if (message_budget[p] > 0) message_budget[p]--;
          end
        end
      end
    end
  end

  function automatic bit links_idle();
    for (int p = 0; p < PORTS; p++) begin
      if (has_traffic(p) || ack_queue[p].size() != 0) return 1'b0;
      if (generate_on[p] && message_plan[p].size() != 0) return 1'b0;
      if (generate_on[p] && message_budget[p] != 0) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Waits until every queued packet and acknowledgment has gone out, then some more.
  task automatic wait_quiet(int extra = 200);
    int waited = 0;
    while (!links_idle()) begin
      core_cycles(8);
      waited += 8;
      if (waited > 20000) begin
        for (int p = 0; p < PORTS; p++)
          $display("port %0d: backlog %0d closed %0b acks %0d budget %0d link %0d", p, backlog(p),
                   scheduler[p].all_closed(), ack_queue[p].size(), message_budget[p], link_mode[p]);
        fail("traffic does not drain");
        break;
      end
    end
    core_cycles(extra + 40);
  endtask

  // RECORD OUTPUTS
  int        ready_mode [BANKS];            // 0 always ready, 1 random, 2 never
  int        records_seen [BANKS];
  bit        prev_valid [BANKS];
  bit        prev_ready [BANKS];
  bit [127:0] prev_data [BANKS];
  longint    valid_since [BANKS];
  bit        measure_latency;
  longint    latency_max = -1;
  longint    latency_min = 1 << 30;
  longint    send_offset_min = 1 << 30;
  longint    send_offset_max = -(1 << 30);
  longint    ack_offset_min = 1 << 30;
  longint    ack_offset_max = -(1 << 30);
  longint    isolated_min = 1 << 30;        // stamp minus the core count at the LTP end
  longint    isolated_max = -(1 << 30);
  int        isolated_count;
  bit        note_close;                    // directed events meant to reach a bank a cycle apart
  longint    close_min = 1 << 30;
  longint    close_max = -(1 << 30);
  bit        burst_scoring;                 // records are scored by key alone, without the model
  int        burst_ports [bit [25:0]];      // message port of each key that may pair

  for (genvar b = 0; b < BANKS; b++) begin : g_record
    always @(posedge core_tree) begin
      #(0.1);
      case (ready_mode[b])
        0: rec_ready[b] = 1'b1;
        1: rec_ready[b] = $urandom() % 2;
        default: rec_ready[b] = 1'b0;
      endcase
    end

    always @(negedge core_tree) begin
      if (!checking) begin
        prev_valid[b] <= 1'b0;
      end else begin
        if ($isunknown(rec_valid[b])) fail($sformatf("rec%0d_valid unknown", b));
        if (prev_valid[b] && !prev_ready[b]) begin
          if (rec_valid[b] !== 1'b1) fail($sformatf("rec%0d_valid fell before the record was taken", b));
          else if (rec_data[b] !== prev_data[b]) fail($sformatf("rec%0d_data changed while held", b));
        end
        if (rec_valid[b] === 1'b1 && !(prev_valid[b] && !prev_ready[b])) valid_since[b] = core_now;
        if (rec_valid[b] === 1'b1 && rec_ready[b]) take_record(b);
        prev_valid[b] <= rec_valid[b] === 1'b1;
        prev_ready[b] <= rec_ready[b];
        prev_data[b] <= rec_data[b];
      end
    end
  end

  task automatic take_record(int b);
    string reason;
    bit [127:0] word = rec_data[b];
    longint send = longint'(word[95:64]);
    longint ack_time = send + longint'(word[127:96]);
    if ($isunknown(word)) begin
      fail($sformatf("rec%0d_data unknown while valid", b));
      return;
    end
    if (bank_of(word[47:38]) != 2'(b)) fail($sformatf("record of context %0d on bank %0d", word[47:38], b));
    if (burst_scoring) begin
      take_burst_record(b, word);
      return;
    end
    foreach (banks.bank[b].records[i]) begin
      if (record_mismatch(word, banks.bank[b].records[i]) == "") begin
        record_t record = banks.bank[b].records[i];
        send_offset_min = send - record.send_min < send_offset_min ? send - record.send_min : send_offset_min;
        send_offset_max = send - record.send_min > send_offset_max ? send - record.send_min : send_offset_max;
        ack_offset_min = ack_time - record.ack_min < ack_offset_min ? ack_time - record.ack_min : ack_offset_min;
        ack_offset_max = ack_time - record.ack_min > ack_offset_max ? ack_time - record.ack_min : ack_offset_max;
        if (record.send_isolated) note_isolated(send - record.send_released);
        if (record.ack_isolated) note_isolated(ack_time - record.ack_released);
        break;
      end
    end
    if (verbose) $display("%0.1f ns: bank %0d record 0x%032h", $realtime, b, word);
    if (note_close) begin
      if (longint'(word[127:96]) < close_min) close_min = longint'(word[127:96]);
      if (longint'(word[127:96]) > close_max) close_max = longint'(word[127:96]);
    end
    reason = banks.bank[b].accept_record(word);
    if (reason != "") begin
      fail($sformatf("bank %0d record 0x%032h: %s", b, word, reason));
      return;
    end
    records_seen[b]++;
    if (measure_latency) begin
      longint latency = valid_since[b] - TIME_OFFSET_MIN - ack_time;
      if (latency > latency_max) latency_max = latency;
      if (latency < latency_min) latency_min = latency;
    end
  endtask

  // Which messages of an ageing burst pair depends on where the tick falls,
  // so each key may pair once and the counters are checked by their sums.
  task automatic take_burst_record(int b, bit [127:0] word);
    bit [25:0] key = {word[47:38], word[63:48]};
    if (!burst_ports.exists(key)) begin
      fail($sformatf("bank %0d record 0x%032h: no such message outstanding", b, word));
      return;
    end
    if (word[37:35] != 3'(burst_ports[key]) || word[34:32] != 3'(burst_ports[key] ^ 4) || word[4:0] != 5'd0)
      fail($sformatf("bank %0d record 0x%032h: ports or reserved bits", b, word));
    burst_ports.delete(key);
    records_seen[b]++;
  endtask

  function automatic void note_isolated(longint offset);
    isolated_count++;
    if (offset < isolated_min) isolated_min = offset;
    if (offset > isolated_max) isolated_max = offset;
  endfunction

  // COUNTER CHECKS
  // Records that never came out were dropped, so REC_DROP equals what the
  // model still holds once every output is ready and idle.
  task automatic check_bank_counters(int bank, bit all_counters = 1'b1);
    bit [31:0] value;
    longint expected;
    for (int n = 0; n < NUM_BANK_COUNTERS; n++) begin
      if (!all_counters && n != CNT_EVENTS && n != CNT_RECORDS && n != CNT_REC_DROP) continue;
      expected = n == CNT_REC_DROP ? banks.bank[bank].records.size() : banks.bank[bank].counters[n];
      apb_read(bank_address(bank, n), value);
      if (value !== 32'(expected))
        fail($sformatf("bank %0d %s reads %0d, expected %0d", bank, counter_name(n), value, expected));
    end
  endtask

  task automatic check_all_banks(bit all_counters = 1'b1);
    for (int b = 0; b < BANKS; b++) ready_mode[b] = 0;
    core_cycles(40);
    banks.expire(core_now - TIME_OFFSET_MAX);
    if (banks.ambiguous() != 0) begin
      for (int b = 0; b < BANKS; b++) if (banks.bank[b].ambiguous != 0) $display("bank %0d: %s", b, banks.bank[b].ambiguity);
      fail($sformatf("traffic left %0d outcomes to arbitration", banks.ambiguous()));
    end
    for (int b = 0; b < BANKS; b++) check_bank_counters(b, all_counters);
  endtask

  // Links keep sending idle LTPs, so FLIT_PAIRS and LTP_GOOD move during a
  // read. Each must fall between the model's value two LTPs before the
  // request and its value when the read completes.
  task automatic check_port_word(int port, int word);
    bit [31:0] value;
    bit [31:0] mask = port_model[port].status_mask(word);
    bit [31:0] expected = port_model[port].status_read(word);
    bit [31:0] slack = word == FLIT_PAIRS ? 16 : 2;
    apb_read(port_address(port, word), value);
    if (word == FLIT_PAIRS || word == LTP_GOOD) begin
      if (value + slack < expected || value > port_model[port].status_read(word))
        fail($sformatf("port %0d status word %0d reads %0d, expected %0d to %0d", port, word, value,
                       expected - slack, port_model[port].status_read(word)));
    end else if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("port %0d status word %0d reads 0x%08h, expected 0x%08h", port, word, value, expected));
    end
  endtask

  // RESET AND START
  task automatic clear_models();
    banks.reset();
    for (int p = 0; p < PORTS; p++) begin
      port_model[p].reset();
      port_model[p].set_enable(1'b0);
      scheduler[p] = new();
      ack_queue[p].delete();
      message_plan[p].delete();
      generate_on[p] = 1'b0;
      message_budget[p] = 0;
    end
    for (int b = 0; b < BANKS; b++) records_seen[b] = 0;
  endtask

  // rst_n for its minimum of 100 ns with every clock running.
  task automatic block_reset(real length_ns = 100.0, bit with_apb = 1'b1);
    @(negedge core_tree);
    checking = 1'b0;
    rst_n = 1'b0;
    if (with_apb) apb_presetn = 1'b0;
    clear_models();
    for (int p = 0; p < PORTS; p++) probe_rate[p] = 1'b0;
    #(length_ns);
    @(negedge core_tree);
    rst_n = 1'b1;
    apb_presetn = 1'b1;
  endtask

  // Enables ports, then runs idle LTPs on their links so that each port has
  // framed on an LTP end before the first packet comes.
  task automatic enable_ports(bit [7:0] mask);
    for (int p = 0; p < PORTS; p++) port_model[p].set_enable(mask[p]);
    write_port_en(mask);
    for (int p = 0; p < PORTS; p++) if (mask[p]) link_mode[p] = 1;
    #100;
  endtask

  task automatic start_traffic(bit [7:0] mask, int mode = 1);
    for (int p = 0; p < PORTS; p++) if (mask[p]) link_mode[p] = mode;
  endtask

  // RUNS
  task automatic run_workload();
    bit [31:0] start_count [BANKS];
    bit [31:0] end_count [BANKS];
    realtime   start_time [BANKS];
    realtime   end_time [BANKS];
    bit [31:0] value;
    real       rate = 0.0;
    longint    drops = 0;

    enable_ports(8'hff);
    auto_ack = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      message_budget[p] = -1;
      generate_on[p] = 1'b1;
    end
    #30;
    start_traffic(8'hff, 2);

    // steady window
    #700;
    for (int b = 0; b < BANKS; b++) begin
      start_time[b] = $realtime;
      apb_read(bank_address(b, CNT_EVENTS), start_count[b]);
    end
    #2500;
    for (int b = 0; b < BANKS; b++) begin
      end_time[b] = $realtime;
      apb_read(bank_address(b, CNT_EVENTS), end_count[b]);
    end
    for (int b = 0; b < BANKS; b++) rate += real'(end_count[b] - start_count[b]) / ((end_time[b] - start_time[b]) / 1000.0);

    // drain, then count
    for (int p = 0; p < PORTS; p++) message_budget[p] = 0;
    wait_quiet();
    start_traffic(8'hff, 1);
    for (int p = 0; p < PORTS; p++) begin
      apb_read(port_address(p, EV_DROP), value);
      drops += value;
      if (value != 0) fail($sformatf("port %0d dropped %0d events", p, value));
    end
    $display("FIGURE event_rate_meps %0.1f", rate);
    $display("FIGURE event_drops %0d", drops);
    if (rate < 4150.0) fail($sformatf("bank event rate %0.1f M/s is below 4150", rate));
    check_all_banks();
  endtask

  // Latency from the stamp of the acknowledgment to the cycle its record is
  // offered. The stamp is the cycle the crossbar took the event from the
  // port, so this bounds the bank's own latency from above.
  task automatic run_pairing();
    bit [9:0] context_id;
    bit [15:0] tag;

    enable_ports(8'hff);
    start_traffic(8'hff);

    // lone pairs from every port, over every bank, for the latency and the stamps
    measure_latency = 1'b1;
    isolated_send = 1'b1;
    for (int port = 0; port < PORTS; port++) begin
      int b = (port * 3) % BANKS;
      context_id = context_for(b, 40 + port);
      tag = spread_tag(context_id);
      send_message(port, context_id, tag);
      wait_quiet(60);
      send_ack(port ^ 4, context_id, tag);
      wait_quiet(30);
    end
    isolated_send = 1'b0;
    measure_latency = 1'b0;
    $display("record latency after the acknowledgment's stamp: %0d to %0d cycles", latency_min, latency_max);
    if (latency_max > LATENCY_LIMIT) fail($sformatf("record latency up to %0d cycles", latency_max));
    if (latency_min < 1) fail($sformatf("record offered %0d cycles after its acknowledgment", latency_min));

    // every link in both directions, contexts over every bank
    auto_ack = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      message_budget[p] = 12;
      generate_on[p] = 1'b1;
    end
    wait_quiet();

    // sequence check on one context of each bank: first, in order, gap, duplicates, wrap
    auto_ack = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      int port = (b + 5) % PORTS;
      bit [15:0] sequence_values [$] = '{16'h1234, 16'h1235, 16'h1237, 16'h1236, 16'h1238,
                                         16'h9238, 16'h1239, 16'h9239 + 16'h8000, 16'hfffe,
                                         16'hffff, 16'h0000, 16'h0000, 16'h0002};
      context_id = context_for(b, 60 + b);
      foreach (sequence_values[i]) begin
        send_message_seq(port, context_id, spread_tag(context_id), sequence_values[i], 3 + (i % 3));
      end
    end

    // short headers carry eight-bit tags and sequences
    context_id = context_for(2, 70);
    tag = {8'd0, 8'h5a};
    send_message_seq(3, context_id, tag, 16'h00fe, 4, 1'b0);
    send_message_seq(3, context_id, 16'h005b, 16'h00ff, 3, 1'b0);
    wait_quiet(100);
    send_ack(7, context_id, tag, 5, 1'b0);

    // acknowledgments that match nothing: wrong direction, unknown tag
    send_ack(3, context_id, 16'h005b);
    send_ack(6, context_for(1, 71), 16'h1111);
    wait_quiet(100);
    send_ack(7, context_id, 16'h005b);
    wait_quiet();
    check_all_banks();

    bank_hazards();
    check_all_banks();
  endtask

  // Starts the next LTP of the lead port, then that of the lag port on its
  // first receive edge after it. Ports p and p + 4 have one clock phase
  // apart, so port p starts 0.83 ns (1.12 core cycles) after port p + 4.
  // Lone LTPs of equal layout then reach the stamp one or two cycles apart,
  // never in one cycle.
  task automatic launch_pair(int lead, int lag);
    @(posedge rx_hi[lead]);
    #(0.2);
    link_mode[lead] = 1;
    @(posedge rx_hi[lead]);
    #(0.2);
    link_mode[lag] = 1;
  endtask

  task automatic hold_links(int first, int second);
    wait_quiet(20);
    link_mode[first] = 0;
    link_mode[second] = 0;
    #(10 * RX_HI_NS);
  endtask

  // Events one or two cycles apart at a bank. Messages go from port b + 4 at
  // LTP pairs 1, 2 and 4, and the partner port b sends 1.12 cycles behind
  // them, so two events of the two ports can meet in one cycle. Where they
  // can, the outcome does not depend on their order.
  task automatic bank_hazards();
    for (int b = 0; b < BANKS; b++) begin
      int        message_port = 4 + b;
      int        ack_port = b;
      bit [9:0]  context_id = context_for(b, 200 + b);
      bit [15:0] tag = spread_tag(context_id);
      bit [9:0]  context_two = context_for(b, 210 + b);
      bit [9:0]  context_three = context_for(b, 220 + b);
      bit [7:0]  set = 8'(8'h40 + 8'(b) * 8'h11);
      bit [15:0] tag_x = tag_for_set(context_two, set, 8'h21);
      bit [15:0] tag_y = tag_for_set(context_two, set, 8'h22);
      bit [15:0] tag_z = tag_for_set(context_three, set, 8'h23);
      bit [15:0] tag_w = spread_tag(context_two);
      bit [15:0] seq = 16'($urandom());

      // message, acknowledgment, message, acknowledgment of one key
      hold_links(message_port, ack_port);
      note_close = 1'b1;
      send_message(message_port, context_id, tag);
      send_message(message_port, context_id, tag);
      send_ack(ack_port, context_id, tag, 3, 1'b1, 1'b1, 5);
      send_ack(ack_port, context_id, tag, 3, 1'b1, 1'b1, 5);
      launch_pair(message_port, ack_port);

      // one sequence twice into both ways of a set, a jump from the other
      // port beside them, then another context into the full set
      hold_links(message_port, ack_port);
      note_close = 1'b0;
      send_message_seq(message_port, context_two, tag_x, seq);
      send_message_seq(message_port, context_two, tag_y, seq);
      send_message(message_port, context_three, tag_z, 3, 1'b1, 1'b1, lane_of(context_two));
      send_message_seq(ack_port, context_two, tag_w, seq + 16'd3);
      launch_pair(message_port, ack_port);
      wait_quiet(40);
      send_ack(ack_port, context_two, tag_x);
      send_ack(ack_port, context_two, tag_y);
      send_ack(ack_port, context_three, tag_z);
      send_ack(message_port, context_two, tag_w);
    end
    wait_quiet(60);
  endtask

  task automatic run_table();
    bit [9:0]  context_a = context_for(1, 80);
    bit [9:0]  context_b = context_for(1, 81);
    bit [9:0]  context_c = context_for(1, 82);
    bit [9:0]  context_d = context_for(1, 83);
    bit [9:0]  context_many = context_for(3, 90);
    bit [7:0]  set = 8'h3c;
    bit [15:0] tag_a = tag_for_set(context_a, set, 8'h01);
    bit [15:0] tag_b = tag_for_set(context_b, set, 8'h02);
    bit [15:0] tag_c = tag_for_set(context_c, set, 8'h03);
    bit [15:0] tag_d = tag_for_set(context_d, set, 8'h04);
    bit [15:0] tags [$];
    bit [9:0]  aged [$];

    enable_ports(8'hff);
    start_traffic(8'hff);

    // a full set: way 0, way 1, then TABLE_FULL
    send_message(0, context_a, tag_a);
    send_message(0, context_b, tag_b);
    send_message(0, context_c, tag_c);
    wait_quiet(100);
    send_ack(4, context_b, tag_b);
    send_ack(4, context_c, tag_c);
    wait_quiet(100);
    send_message(0, context_d, tag_d);
    wait_quiet(100);
    send_ack(4, context_d, tag_d);
    send_ack(4, context_a, tag_a);
    wait_quiet(100);

    // one key twice: way 0 answers first, with its own send time
    send_message(1, context_b, tag_b);
    wait_quiet(150);
    send_message(1, context_b, tag_b);
    wait_quiet(100);
    send_ack(5, context_b, tag_b);
    wait_quiet(100);
    send_ack(5, context_b, tag_b);

    // a message from another link is not a partner
    send_message(2, context_c, tag_c);
    wait_quiet(100);
    send_ack(3, context_c, tag_c);
    send_ack(2, context_c, tag_c);
    wait_quiet(100);
    send_ack(6, context_c, tag_c);
    wait_quiet(100);

    // many outstanding messages of one context, some sharing a set with full tags apart
    for (int i = 0; i < 48; i++) tags.push_back(16'(i * 5 + 1));
    tags.push_back(16'h0107);
    tags.push_back(16'h010a);
    tags.push_back(16'h0204);
    foreach (tags[i]) begin
      send_message(3, context_many, tags[i]);
      if (i % 8 == 7) core_cycles(30);
    end
    wait_quiet(100);
    for (int i = tags.size() - 1; i >= 0; i--) send_ack(7, context_many, tags[i]);
    wait_quiet(100);

    // ageing: a tick every 1024 cycles, so an entry lives 1024 to 2048 cycles
    write_age_ctrl(32'h0000_0100);
    core_cycles(20);
    for (int b = 0; b < BANKS; b++) begin
      bit [9:0] context_id = context_for(b, 100 + b);
      bit [15:0] tag = spread_tag(context_id);
      bit [15:0] lost = spread_tag(context_id);
      send_message(b, context_id, tag);
      send_message(b, context_id, lost);
      wait_quiet(100);
      send_ack(b ^ 4, context_id, tag);
      aged.push_back(context_id);
      tags.push_back(lost);
    end
    wait_quiet(2400);
    check_all_banks();

    // a late acknowledgment finds nothing
    foreach (aged[i]) send_ack(i ^ 4, aged[i], tags[tags.size() - BANKS + i]);
    wait_quiet(100);
    write_age_ctrl(32'h0000_000a);
    check_all_banks();
  endtask

  // Ageing with a tick every 1024 cycles. Every set and way of every bank
  // holds a message across the first tick, acknowledged 800 cycles after its
  // release, so that each is marked and still pairs. The burst's ticks then
  // convert the live and marked counts that these frees left behind.
  task automatic run_ageing();
    longint start;

    enable_ports(8'hff);
    start_traffic(8'hff);
    write_age_ctrl(32'h0000_0100);
    start = core_now;
    while (core_now < start + 1024 - 740) core_cycles(1);

    auto_ack = 1'b1;
    ack_delay = 800;
    for (int p = 0; p < PORTS; p++) begin
      bit [9:0] context_id = context_for(p % BANKS, 230 + p);
      for (int i = 0; i < NUM_SETS / 2; i++) begin
        bit [7:0] set = 8'(2 * i + p / BANKS);
        for (int way = 0; way < 2; way++) begin
          pending_ack_t message;
          message.context_id = context_id;
          message.tag = tag_for_set(context_id, set, 8'(2 * i + way));
          message_plan[p].push_back(message);
        end
      end
      generate_on[p] = 1'b1;
    end
    wait_quiet();
    auto_ack = 1'b0;
    ack_delay = ACK_GUARD;
    check_all_banks(1'b0);

    ageing_burst();
  endtask

  // Three ports send more messages than one bank takes, across the first tick
  // after the tick count restarts, so that a store lands in the tick's cycle.
  // Every message is then acknowledged between the second and third ticks.
  // Which ones pair depends on the tick's exact cycle, so the counters are
  // checked by their sums: each stored message pairs or ages out exactly once.
  task automatic ageing_burst();
    int        burst = 150;
    bit [31:0] first_count [BANKS][NUM_BANK_COUNTERS];
    bit [31:0] last_count [BANKS][NUM_BANK_COUNTERS];
    bit [15:0] burst_tags [PORTS][$];
    bit [9:0]  burst_context [PORTS];
    longint    start;

    for (int b = 0; b < BANKS; b++) begin
      records_seen[b] = 0;
      for (int n = 0; n < NUM_BANK_COUNTERS; n++) first_count[b][n] = 32'(banks.bank[b].counters[n]);
      first_count[b][CNT_REC_DROP] = 32'(banks.bank[b].records.size());
    end
    feed_banks = 1'b0;
    burst_scoring = 1'b1;
    apb_write(12'h010, 32'h0000_000a);
    apb_write(12'h010, 32'h0000_0100);
    start = core_now;

    // messages to banks 0 and 2
    while (core_now < start + 1024 - 300) core_cycles(1);
    for (int p = 0; p < PORTS; p++) begin
      if (p % 4 == 3) continue;
      burst_context[p] = context_for(p < 4 ? 0 : 2, 240 + p);
      for (int i = 0; i < burst; i++) begin
        bit [15:0] tag = spread_tag(burst_context[p]);
        send_message(p, burst_context[p], tag);
        burst_tags[p].push_back(tag);
        burst_ports[{burst_context[p], tag}] = p;
      end
    end

    // acknowledgments from the partner ports, below one a cycle at each bank
    while (core_now < start + 2048 + 60) core_cycles(1);
    for (int p = 0; p < PORTS; p++) begin
      if (p % 4 == 3) continue;
      scheduler[p ^ 4].idle_percent = 25;
      foreach (burst_tags[p][i]) send_ack(p ^ 4, burst_context[p], burst_tags[p][i]);
    end
    wait_quiet(0);
    if (core_now > start + 3072 - 20) fail("burst acknowledgments ran into the third tick");
    while (core_now < start + 3072 + 300) core_cycles(8);

    for (int b = 0; b < BANKS; b += 2) begin
      longint delta [NUM_BANK_COUNTERS];
      for (int n = 0; n < NUM_BANK_COUNTERS; n++) begin
        if (n == CNT_GAPS) continue;
        apb_read(bank_address(b, n), last_count[b][n]);
        delta[n] = longint'(last_count[b][n] - first_count[b][n]);
      end
      $display("bank %0d burst: %0d messages, %0d records, %0d aged out, %0d unmatched", b,
               delta[CNT_MESSAGES], delta[CNT_RECORDS], delta[CNT_AGED_OUT], delta[CNT_UNMATCHED]);
      if (delta[CNT_ACKS] != 3 * burst) fail($sformatf("bank %0d took %0d of %0d acknowledgments", b, delta[CNT_ACKS], 3 * burst));
      if (delta[CNT_EVENTS] != delta[CNT_MESSAGES] + delta[CNT_ACKS]) fail($sformatf("bank %0d EVENTS is not MESSAGES plus ACKS", b));
      if (delta[CNT_MESSAGES] - delta[CNT_TABLE_FULL] != delta[CNT_RECORDS] + delta[CNT_AGED_OUT])
        fail($sformatf("bank %0d: %0d messages stored, but %0d records and %0d aged out", b,
                       delta[CNT_MESSAGES] - delta[CNT_TABLE_FULL], delta[CNT_RECORDS], delta[CNT_AGED_OUT]));
      if (delta[CNT_ACKS] != delta[CNT_RECORDS] + delta[CNT_UNMATCHED]) fail($sformatf("bank %0d ACKS is not RECORDS plus UNMATCHED", b));
      if (delta[CNT_RECORDS] != records_seen[b] || delta[CNT_REC_DROP] != 0)
        fail($sformatf("bank %0d counted %0d records and %0d dropped, %0d came out", b, delta[CNT_RECORDS],
                       delta[CNT_REC_DROP], records_seen[b]));
      if (delta[CNT_TABLE_FULL] != 0 || delta[CNT_DUPLICATES] != 0) fail($sformatf("bank %0d: TABLE_FULL or DUPLICATES in the burst", b));
      if (delta[CNT_RECORDS] == 0 || delta[CNT_AGED_OUT] == 0) fail($sformatf("bank %0d: the tick did not split the burst", b));
    end
    burst_scoring = 1'b0;
    feed_banks = 1'b1;
    apb_write(12'h010, 32'h0000_000a);
  endtask

  task automatic run_backpressure();
    bit [9:0] context_id;
    bit [15:0] tag;
    bit [15:0] first_tag [BANKS];
    bit [9:0]  first_context [BANKS];

    enable_ports(8'hff);
    start_traffic(8'hff);

    // records pile up behind a stalled output: the first is held, the rest dropped
    for (int b = 0; b < BANKS; b++) ready_mode[b] = 2;
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < 4; i++) begin
        context_id = context_for(b, 110 + i);
        tag = spread_tag(context_id);
        send_message(i, context_id, tag);
        wait_quiet(80);
        send_ack(i ^ 4, context_id, tag);
        wait_quiet(60);
      end
    end
    core_cycles(100);
    for (int b = 0; b < BANKS; b++) begin
      if (records_seen[b] != 0) fail($sformatf("bank %0d: a record passed a stalled output", b));
      if (banks.bank[b].records.size() != 4) fail($sformatf("bank %0d: model holds %0d records", b, banks.bank[b].records.size()));
      first_tag[b] = banks.bank[b].records[0].tag;
      first_context[b] = banks.bank[b].records[0].context_id;
      apb_expect(bank_address(b, CNT_RECORDS), 32'd4, "RECORDS behind a stalled output");
      apb_expect(bank_address(b, CNT_REC_DROP), 32'd3, "REC_DROP behind a stalled output");
    end

    // release one bank at a time: the oldest record was the one held
    for (int b = 0; b < BANKS; b++) begin
      ready_mode[b] = 0;
      core_cycles(5);
      if (records_seen[b] != 1) fail($sformatf("bank %0d gave %0d held records", b, records_seen[b]));
      foreach (banks.bank[b].records[i]) begin
        if (banks.bank[b].records[i].tag == first_tag[b] && banks.bank[b].records[i].context_id == first_context[b])
          fail($sformatf("bank %0d held a later record", b));
      end
    end

    // random ready under load
    for (int b = 0; b < BANKS; b++) ready_mode[b] = 1;
    auto_ack = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      message_budget[p] = 40;
      generate_on[p] = 1'b1;
    end
    start_traffic(8'hff, 2);
    wait_quiet();
    start_traffic(8'hff, 1);
    core_cycles(50);
    check_all_banks();
    for (int b = 0; b < BANKS; b++) $display("bank %0d: %0d records taken, %0d dropped", b, records_seen[b],
                                             banks.bank[b].records.size());
  endtask

  // Every port sends acknowledgments of bank 0 at full rate, three times what one bank takes.
  task automatic run_hotbank();
    bit [31:0] start_count;
    bit [31:0] end_count;
    bit [31:0] value;
    realtime   start;
    realtime   finish;
    real       rate;
    longint    sent = 0;
    longint    dropped = 0;

    enable_ports(8'hff);
    feed_banks = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      repeat (1000) send_ack(p, context_for(0, 120 + p), 16'($urandom()));
    end
    start_traffic(8'hff, 1);
    #300;
    start = $realtime;
    apb_read(bank_address(0, CNT_EVENTS), start_count);
    #1000;
    finish = $realtime;
    apb_read(bank_address(0, CNT_EVENTS), end_count);
    rate = real'(end_count - start_count) / ((finish - start) / 1000.0);
    $display("hot bank takes %0.1f M events/s", rate);
    if (rate < 0.95 * 1000.0 / core_ns) fail($sformatf("hot bank takes %0.1f M events/s, below one a cycle", rate));
    wait_quiet();

    for (int p = 0; p < PORTS; p++) begin
      bit [31:0] good;
      bit [31:0] drop;
      bit [31:0] sent_port;
      apb_read(port_address(p, PKT_GOOD), good);
      apb_read(port_address(p, EV_DROP), drop);
      apb_read(port_address(p, EV_SENT), sent_port);
      if (good != port_model[p].counters[PKT_GOOD]) fail($sformatf("port %0d PKT_GOOD %0d", p, good));
      if (drop + sent_port != good) fail($sformatf("port %0d: %0d sent and %0d dropped of %0d", p, sent_port, drop, good));
      if (drop == 0) fail($sformatf("port %0d: no event dropped at a full FIFO", p));
      sent += sent_port;
      dropped += drop;
    end
    $display("events sent %0d, dropped before the bank %0d", sent, dropped);
    foreach (banks.bank[0].counters[n]) begin
      longint expected = 0;
      if (n == CNT_EVENTS || n == CNT_ACKS || n == CNT_UNMATCHED) expected = sent;
      apb_read(bank_address(0, n), value);
      if (value != 32'(expected)) fail($sformatf("bank 0 %s reads %0d, expected %0d", counter_name(n), value, expected));
    end
    for (int b = 1; b < BANKS; b++) begin
      apb_read(bank_address(b, CNT_EVENTS), value);
      if (value != 0) fail($sformatf("bank %0d took %0d events of bank 0", b, value));
    end
    feed_banks = 1'b1;
  endtask

  // 50G on every port, with preemption, idles and bad packet CRCs.
  task automatic run_errors();
    write_port_rate(8'hff);
    for (int p = 0; p < PORTS; p++) port_rate[p] = 1'b1;
    #100;
    enable_ports(8'hff);
    auto_ack = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      scheduler[p].preempt_percent = 30;
      scheduler[p].idle_percent = 10;
    end
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < 24; i++) begin
        bit [9:0] context_id = context_for(i % BANKS, 130 + p * 2 + (i / 12));
        int length = 3 + $urandom() % 18;
        send_message(p, context_id, spread_tag(context_id), length, $urandom() % 2, $urandom() % 6 != 0);
      end
      send_ack(p, context_for(p % BANKS, 150), 16'h0bad, 7, 1'b1, 1'b0);
    end
    start_traffic(8'hff, 1);
    for (int p = 0; p < PORTS; p++) generate_on[p] = 1'b1;
    wait_quiet();

    // a disable while a packet is open on every lane, on silent links
    for (int p = 0; p < PORTS; p++) begin
      scheduler[p].preempt_percent = 100;
      scheduler[p].idle_percent = 0;
      for (int lane = 0; lane < NUM_VL; lane++)
        send_ack(p, context_for(lane % BANKS, 190), 16'($urandom()), 24, 1'b1, 1'b1, lane);
    end
    #(3 * 8 * RX_LO_NS);
    for (int p = 0; p < PORTS; p++) link_mode[p] = 0;
    #100;
    for (int p = 0; p < PORTS; p++) port_model[p].set_enable(1'b0);
    write_port_en(8'h00);
    enable_ports(8'hff);
    wait_quiet();

    for (int p = 0; p < PORTS; p++) begin
      check_port_word(p, PKT_GOOD);
      check_port_word(p, PKT_CRC_ERR);
      check_port_word(p, PKT_FRAME_ERR);
      check_port_word(p, EV_SENT);
    end
    check_all_banks();
  endtask

  task automatic run_muxswitch();
    enable_ports(8'hff);
    auto_ack = 1'b1;
    mux_measure = 1'b1;
    start_traffic(8'hff);
    for (int round = 0; round < 4; round++) begin
      bit rate = round % 2 == 0;
      for (int p = 0; p < PORTS; p++) begin
        message_budget[p] = 6;
        generate_on[p] = 1'b1;
      end
      wait_quiet(60);
      for (int b = 0; b < BANKS; b++) begin
        if (banks.bank[b].records.size() != 0) fail($sformatf("bank %0d: records missing before switch %0d", b, round));
      end

      // links fall silent across the switch, since flits between the gates are lost
      for (int p = 0; p < PORTS; p++) link_mode[p] = 0;
      #(20 * RX_HI_NS + round * 1.7);
      write_port_rate({8{rate}});
      #(30 * RX_LO_NS);
      for (int p = 0; p < PORTS; p++) begin
        port_rate[p] = rate;
        link_mode[p] = 1;
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      message_budget[p] = 6;
      generate_on[p] = 1'b1;
    end
    wait_quiet();
    mux_measure = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      if (switches_done[p] != 4) fail($sformatf("probe %0d finished %0d of 4 switches", p, switches_done[p]));
    end
    $display("FIGURE mux_pulse_ps %0d", mux_pulse_ps);
    $display("FIGURE mux_switch_cycles %0.2f", mux_switch_cycles);
    if (mux_pulse_ps < 576) fail($sformatf("mux output pulse of %0d ps", mux_pulse_ps));
    if (mux_switch_cycles > 8.0) fail($sformatf("mux switch took %0.2f rx_lo cycles", mux_switch_cycles));
    check_all_banks(1'b0);
  endtask

  for (genvar p = 0; p < PORTS; p++) begin : g_mux_measure
    realtime last_edge;
    realtime edge_time;
    int      width;
    real     cycles;
    realtime hi_rise;
    realtime lo_rise;
    realtime change_time;
    bit      pending;
    bit      target;

    always @(posedge rx_hi[p]) hi_rise = $realtime;
    always @(posedge rx_lo[p]) lo_rise = $realtime;

    always @(probe_rate[p]) begin
      if (mux_measure) begin
        change_time = $realtime;
        pending = 1'b1;
        target = probe_rate[p];
      end
    end

    always @(probe_clk[p]) begin
      if (mux_measure && last_edge > 0.0) begin
        width = int'(($realtime - last_edge) * 1000.0);
        if (width < mux_pulse_ps) mux_pulse_ps = width;
      end
      last_edge = $realtime;
    end

    // The source edges of this time step are all recorded a picosecond later.
    always @(posedge probe_clk[p]) begin
      edge_time = $realtime;
      #0.001;
      if (pending && edge_time == (target ? lo_rise : hi_rise)) begin
        cycles = (edge_time - change_time) / RX_LO_NS;
        if (cycles > mux_switch_cycles) mux_switch_cycles = cycles;
        pending = 1'b0;
        switches_done[p]++;
      end
    end
  end

  task automatic run_apb();
    bit [31:0] value;
    bit [31:0] patterns [$] = '{32'hffff_ffff, 32'h0000_00a5, 32'h0000_005a, 32'h0000_0000};
    bit [11:0] unmapped [$] = '{12'h014, 12'h0fc, 12'h200, 12'h7fc};
    bit        error;
    int        waits;
    realtime   start;

    // configuration registers after reset, then written and read back
    apb_expect(12'h000, 32'h4650_4301, "ID");
    apb_expect(12'h004, 32'h0, "PORT_EN");
    apb_expect(12'h008, 32'h0, "PORT_RATE");
    apb_expect(12'h00c, 32'h0, "PORT_RESET");
    apb_expect(12'h010, 32'h0000_000a, "AGE_CTRL");
    foreach (patterns[i]) begin
      apb_write(12'h004, patterns[i]);
      apb_write(12'h00c, ~patterns[i]);
      apb_write(12'h010, patterns[i]);
      apb_expect(12'h004, patterns[i] & 32'hff, "PORT_EN");
      apb_expect(12'h00c, ~patterns[i] & 32'hff, "PORT_RESET");
      apb_expect(12'h010, patterns[i] & 32'h11f, "AGE_CTRL");
    end
    apb_write(12'h008, 32'h0000_00c3);
    for (int p = 0; p < PORTS; p++) probe_rate[p] = p == 0 || p == 1 || p == 6 || p == 7;
    apb_expect(12'h008, 32'h0000_00c3, "PORT_RATE");
    write_port_rate(8'h00);
    apb_write(12'h00c, 32'h0);
    apb_write(12'h010, 32'h0000_000a);
    apb_write(12'h000, 32'h1234_5678);
    apb_expect(12'h000, 32'h4650_4301, "ID after a write");

    // every bank counter, read-only
    for (int b = 0; b < BANKS; b++) begin
      for (int n = 0; n < NUM_BANK_COUNTERS; n++) apb_expect(bank_address(b, n), 32'h0, counter_name(n));
    end
    apb_write(bank_address(2, CNT_EVENTS), 32'h55);
    apb_expect(bank_address(2, CNT_EVENTS), 32'h0, "EVENTS after a write");

    // unmapped addresses, bank counters 10 to 15 among them
    for (int n = NUM_BANK_COUNTERS; n < 16; n++) unmapped.push_back(bank_address(n % BANKS, n));
    foreach (unmapped[i]) begin
      apb_read(unmapped[i], value, 1'b1);
      if (value != 0) fail($sformatf("unmapped 0x%03h reads 0x%08h", unmapped[i], value));
      if (i % 2 == 0) apb_write(unmapped[i], 32'hdead_beef, 1'b1);
    end

    // traffic, then every status word of two ports and the counters of all
    enable_ports(8'hff);
    start_traffic(8'hff);
    auto_ack = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      message_budget[p] = 4;
      generate_on[p] = 1'b1;
    end
    wait_quiet();

    // on idle LTPs of every port: a bad CRC, a replay, then a jump ahead that ends in a resync
    for (int p = 0; p < PORTS; p++) corrupt_next[p] = 1'b1;
    #(3 * 8 * RX_HI_NS);
    for (int p = 0; p < PORTS; p++) ltp_seq[p]--;
    #(3 * 8 * RX_HI_NS);
    for (int p = 0; p < PORTS; p++) ltp_seq[p] += 8'(9 + p);
    #((AHEAD_LIMIT + 4) * 8 * RX_HI_NS);

    for (int p = 0; p < PORTS; p++) begin
      int words [$] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 16, 17, 18, 19};
      if (p % 7 == 0) words = '{words, 10, 63};
      foreach (words[i]) check_port_word(p, words[i]);
    end
    apb_write(port_address(1, FLIT_PAIRS), 32'h77);
    check_port_word(1, FLIT_PAIRS);

    // capture of a frozen lane
    capture_test(2, 3);

    // a port in reset or disabled answers at once with an error
    apb_write(12'h00c, 32'h0000_0004);
    apb_transfer(1'b0, port_address(2, PKT_GOOD), 32'd0, value, error, waits);
    if (!error || waits > 4) fail($sformatf("port in reset: pslverr %0b after %0d waits", error, waits));
    apb_write(12'h00c, 32'h0);
    port_model[2].reset();
    port_model[2].set_enable(1'b1);
    write_port_en(8'hf7);
    port_model[3].set_enable(1'b0);
    apb_transfer(1'b0, port_address(3, PKT_GOOD), 32'd0, value, error, waits);
    if (!error || waits > 4) fail($sformatf("disabled port: pslverr %0b after %0d waits", error, waits));

    // a stopped receive clock: the request times out, the rest stays reachable
    rx_stop[5] = 1'b1;
    #20;
    start = $realtime;
    apb_transfer(1'b0, port_address(5, PKT_GOOD), 32'd0, value, error, waits);
    $display("status read of a stopped port ends after %0.0f ns", $realtime - start);
    if (!error) fail("status read of a stopped port completed without error");
    if ($realtime - start < 1024 * core_ns) fail("status read of a stopped port ended before its timeout");
    apb_expect(12'h000, 32'h4650_4301, "ID beside a stopped port");
    check_port_word(6, PKT_GOOD);
    apb_transfer(1'b0, port_address(5, PKT_GOOD), 32'd0, value, error, waits);
    if (!error) fail("second read of a stopped port completed without error");
    rx_stop[5] = 1'b0;
    #500;
    check_port_word(5, PKT_GOOD);

    abandoned_reads();
    check_all_banks();
  endtask

  // apb_presetn while a status read waits. The read is abandoned, and the
  // first accesses after the reset return their own data. The links are
  // silent, so the ports count nothing while the reset disables them.
  task automatic abandoned_reads();
    bit [31:0] value;
    bit        error;
    int        waits;

    for (int p = 0; p < PORTS; p++) link_mode[p] = 0;
    #(10 * RX_HI_NS);
    enable_ports(8'hff);
    for (int p = 0; p < PORTS; p++) link_mode[p] = 0;
    #(10 * RX_HI_NS);

    // a running port, reset one to four pclk cycles into the wait
    for (int delay = 1; delay <= 4; delay++) begin
      int port = delay + 1;
      abandon_read(port_address(port, FLIT_PAIRS), delay);
      first_access_after(bank_address(port % BANKS, CNT_EVENTS),
                         32'(banks.bank[port % BANKS].counters[CNT_EVENTS]), "EVENTS after an abandoned read");
      enable_ports(8'hff);
      for (int p = 0; p < PORTS; p++) link_mode[p] = 0;
      check_port_word(port, PKT_GOOD);
    end

    // a stopped port, reset long before its timeout
    rx_stop[5] = 1'b1;
    #20;
    abandon_read(port_address(5, EV_SENT), 30);
    first_access_after(12'h000, 32'h4650_4301, "ID after an abandoned read");
    apb_expect(bank_address(1, CNT_MESSAGES), 32'(banks.bank[1].counters[CNT_MESSAGES]), "MESSAGES after an abandoned read");
    enable_ports(8'hff);
    for (int p = 0; p < PORTS; p++) link_mode[p] = 0;
    check_port_word(6, PKT_GOOD);
    apb_transfer(1'b0, port_address(5, PKT_GOOD), 32'd0, value, error, waits);
    if (!error) fail("read of a stopped port after an abandoned read completed without error");
    rx_stop[5] = 1'b0;
    #500;
    check_port_word(5, PKT_GOOD);
    check_port_word(5, EV_SENT);
    for (int p = 0; p < PORTS; p++) link_mode[p] = 1;
  endtask

  // Starts a read and asserts apb_presetn for 4 pclk cycles after the given
  // number of wait states, dropping the transfer as a requester's reset does.
  task automatic abandon_read(bit [11:0] address, int delay);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = address;
    @(negedge pclk);
    apb_penable = 1'b1;
    repeat (delay) begin
      @(posedge pclk);
      if (apb_pready !== 1'b0) fail($sformatf("read of 0x%03h completed before the reset", address));
    end
    @(negedge pclk);
    apb_presetn = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      probe_rate[p] = 1'b0;
      port_model[p].set_enable(1'b0);
    end
    repeat (4) @(negedge pclk);
    apb_presetn = 1'b1;
  endtask

  task automatic capture_test(int port, int lane);
    bit [9:0] context_id = context_for(lane % BANKS, 160);
    packet_c packet;
    apb_write(port_address(port, CAP_CTRL), 32'h100 | lane);
    port_model[port].status_write(CAP_CTRL, 32'h100 | lane);
    check_port_word(port, CAP_STATUS);
    packet = packet_c::build(lane, 11, 1'b1, 4'h2, context_id, 16'h0c0c, 16'h0001);
    scheduler[port].add(packet);
    wait_quiet(100);
    check_port_word(port, CAP_STATUS);
    for (int index = 0; index < 24; index++) begin
      apb_write(port_address(port, CAP_INDEX), index);
      port_model[port].status_write(CAP_INDEX, index);
      check_port_word(port, CAP_DATA);
    end
    check_port_word(port, CAP_INDEX);

    // a later packet on the lane leaves the held one alone
    scheduler[port].add(packet_c::build(lane, 5, 1'b0, 4'h1, context_id, 16'h00d0, 16'h0002));
    wait_quiet(100);
    apb_write(port_address(port, CAP_INDEX), 5'd3);
    port_model[port].status_write(CAP_INDEX, 5'd3);
    check_port_word(port, CAP_DATA);
    check_port_word(port, CAP_CTRL);
    apb_write(port_address(port, CAP_CTRL), 32'h200 | lane);
    port_model[port].status_write(CAP_CTRL, 32'h200 | lane);
    check_port_word(port, CAP_STATUS);
    check_port_word(port, CAP_DATA);
  endtask

  // Scan mode with scan_en low. scan_clk must clock the core, APB and receive
  // logic alone, so core_clk, pclk and the receive clocks keep running. The
  // bench drives flits and APB and counts core time on scan_clk.
  task automatic run_scan();
    @(negedge core_tree);
    checking = 1'b0;
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    clear_models();
    #20;
    scan_mode = 1'b1;
    #100;
    @(negedge scan_clk);
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    core_cycles(4);
    checking = 1'b1;

    apb_expect(12'h000, 32'h4650_4301, "ID in scan mode");
    enable_ports(8'hff);
    #200;
    auto_ack = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      message_budget[p] = 3;
      generate_on[p] = 1'b1;
    end

    // An LTP at scan_clk is 80 ns long, so its messages' acknowledgments may
    // be queued only after the links first look idle.
    wait_quiet(20);
    wait_quiet(20);
    for (int p = 0; p < PORTS; p += 3) check_port_word(p, PKT_GOOD);
    check_all_banks(1'b0);

    scan_ageing();
  endtask

  // Starts one LTP on each silent link of the first mask, and on those of
  // the second a cycle later, so that the first LTPs end at core count
  // end_count. The packets that the schedulers hold go at the LTPs' start.
  task automatic launch_lone(bit [7:0] first_mask, bit [7:0] second_mask, longint end_count);
    longint start = end_count - 7;
    if (core_now >= start) fail($sformatf("LTPs to end at %0d asked for at %0d", end_count, core_now));
    do begin
      @(posedge core_tree);
      #0.05;
    end while (core_now < start);
    for (int p = 0; p < PORTS; p++) if (first_mask[p]) link_mode[p] = 1;
    @(posedge core_tree);
    #0.05;
    for (int p = 0; p < PORTS; p++) begin
      if (first_mask[p]) link_mode[p] = 0;
      if (second_mask[p]) link_mode[p] = 1;
    end
    @(posedge core_tree);
    #0.05;
    for (int p = 0; p < PORTS; p++) link_mode[p] = 0;
  endtask

  // Ageing on the single scan clock, where every crossing has a fixed
  // latency, so that a store lands in the first tick's own cycle. Way 0 of
  // set 0x9d of every bank holds a message from before the enable. Messages
  // into way 1 then reach banks 0 and 1 one cycle before the tick, so that
  // they are stored in its cycle and marked, and banks 2 and 3 in the tick's
  // cycle, so that they are stored after it. After the second tick only
  // the last two still pair.
  task automatic scan_ageing();
    bit [7:0]  set = 8'h9d;
    bit [9:0]  context_id [BANKS];
    bit [15:0] held_tag [BANKS];
    bit [15:0] aimed_tag [BANKS];
    longint    period = 1024;
    longint    tick;

    // functional clocks off, links silent
    core_stop = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      rx_stop[p] = 1'b1;
      link_mode[p] = 0;
      generate_on[p] = 1'b0;
    end
    auto_ack = 1'b0;
    core_cycles(20);

    // port latency from lone pairs, message port b to bank b
    isolated_send = 1'b1;
    for (int b = 0; b < BANKS; b++) begin
      context_id[b] = context_for(b, 250);
      held_tag[b] = spread_tag(context_id[b]);
      send_message(b, context_id[b], held_tag[b]);
    end
    launch_lone(8'h0f, 8'h00, core_now + 20);
    wait_quiet(40);
    for (int b = 0; b < BANKS; b++) send_ack(b + 4, context_id[b], held_tag[b]);
    launch_lone(8'hf0, 8'h00, core_now + 20);
    wait_quiet(40);
    if (isolated_count == 0 || isolated_max != isolated_min) begin
      fail($sformatf("lone events on the scan clock took %0d to %0d cycles", isolated_min, isolated_max));
      return;
    end
    exact_latency = int'(isolated_min);

    // way 0 taken before the enable
    for (int b = 0; b < BANKS; b++) begin
      context_id[b] = context_for(b, 251);
      held_tag[b] = tag_for_set(context_id[b], set, 8'h31);
      aimed_tag[b] = tag_for_set(context_id[b], set, 8'h32);
      send_message(b, context_id[b], held_tag[b]);
    end
    launch_lone(8'h0f, 8'h00, core_now + 20);
    wait_quiet(40);

    write_age_ctrl(32'h0000_0100);
    tick = banks.bank[0].first_tick_min;
    $display("first tick at core time %0d", tick);
    for (int b = 0; b < BANKS; b++) send_message(b, context_id[b], aimed_tag[b]);
    launch_lone(8'h03, 8'h0c, tick - 1 - HANDLE_DELAY - exact_latency);
    wait_quiet(40);
    isolated_send = 1'b0;

    // acknowledgments between the second and third ticks
    for (int b = 0; b < BANKS; b++) begin
      send_ack(b + 4, context_id[b], held_tag[b]);
      send_ack(b + 4, context_id[b], aimed_tag[b]);
    end
    launch_lone(8'hf0, 8'h00, tick + period + 100);
    wait_quiet(40);
    if (core_now > tick + 2 * period - 100) fail("the acknowledgments came near the third tick");
    check_all_banks();
    write_age_ctrl(32'h0000_000a);
    exact_latency = -1;
  endtask

  // Captures on every port with preemption. Each port captures a lane of
  // the upper half, then the lane eight below it, which moves into the upper
  // slot that the first capture released. Packets on every lane follow each
  // captured one. The ports are then reset and capture the same lanes again.
  task automatic run_capture();
    int low_lane [PORTS] = '{2, 5, 0, 3, 5, 1, 2, 4};

    enable_ports(8'hff);
    start_traffic(8'hff);
    for (int p = 0; p < PORTS; p++) begin
      scheduler[p].preempt_percent = 30;
      scheduler[p].idle_percent = 10;
    end
    for (int pass = 0; pass < 2; pass++) begin
      capture_round(low_lane, 8, 1'b0);
      capture_round(low_lane, 0, 1'b1);
      if (pass == 0) reset_ports();
    end
  endtask

  // Flits 0 and 1 of a captured packet lie in different SRAMs, so reading
  // one half of each shows a packet that a later one overwrote. CAP_INDEX
  // is 0 after a reset, and each pass starts after one.
  task automatic capture_round(int low_lane [PORTS], int offset, bit read_back);
    int lane [PORTS];

    for (int p = 0; p < PORTS; p++) begin
      lane[p] = low_lane[p] + offset;
      apb_write(port_address(p, CAP_CTRL), 32'h100 | lane[p]);
      port_model[p].status_write(CAP_CTRL, 32'h100 | lane[p]);
      send_ack(p, context_for(p % BANKS, 180), 16'($urandom()), 16 + p % 3, 1'b1, 1'b1, lane[p]);
      for (int other = 0; other < NUM_VL; other++)
        send_ack(p, context_for(other % BANKS, 181), 16'($urandom()), 16, other % 2, 1'b1, other);
    end
    wait_quiet(60);

    for (int p = 0; p < PORTS; p++) begin
      if (read_back) begin
        check_port_word(p, CAP_DATA);
        apb_write(port_address(p, CAP_INDEX), 3);
        port_model[p].status_write(CAP_INDEX, 3);
        check_port_word(p, CAP_DATA);
      end
      apb_write(port_address(p, CAP_CTRL), 32'h200 | lane[p]);
      port_model[p].status_write(CAP_CTRL, 32'h200 | lane[p]);
    end
  endtask

  // PORT_RESET of every port on silent links.
  task automatic reset_ports();
    for (int p = 0; p < PORTS; p++) link_mode[p] = 0;
    #(10 * RX_HI_NS);
    apb_write(12'h00c, 32'hff);
    #50;
    apb_write(12'h00c, 32'h00);
    for (int p = 0; p < PORTS; p++) begin
      port_model[p].reset();
      port_model[p].set_enable(1'b1);
      link_mode[p] = 1;
    end
    #100;
  endtask

  task automatic run_resets();
    bit [31:0] value;
    bit        error;
    int        waits;

    // rst_n in mid-traffic: everything in flight is lost
    enable_ports(8'hff);
    auto_ack = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      message_budget[p] = -1;
      generate_on[p] = 1'b1;
    end
    start_traffic(8'hff, 2);
    #400;
    for (int p = 0; p < PORTS; p++) port_blind[p] = 1'b1;
    block_reset(100.0, 1'b0);
    for (int p = 0; p < PORTS; p++) link_mode[p] = 0;
    first_access_after(12'h004, 32'h0, "PORT_EN after rst_n");
    after_reset_clean();

    // apb_presetn alone: the banks keep their state and held records
    $display("%0.1f ns: apb_presetn alone", $realtime);
    restart_traffic(8'hff, 40);
    for (int b = 0; b < BANKS; b++) ready_mode[b] = 2;
    #300;
    for (int p = 0; p < PORTS; p++) begin
      generate_on[p] = 1'b0;
      ack_queue[p].delete();
    end
    wait_quiet(100);
    for (int p = 0; p < PORTS; p++) begin
      link_mode[p] = 2;
      port_blind[p] = 1'b1;
    end
    #30;
    @(negedge pclk);
    apb_presetn = 1'b0;
    for (int p = 0; p < PORTS; p++) probe_rate[p] = 1'b0;
    repeat (4) @(negedge pclk);
    apb_presetn = 1'b1;
    first_access_after(12'h004, 32'h0, "PORT_EN after apb_presetn");
    for (int p = 0; p < PORTS; p++) begin
      link_mode[p] = 0;
      port_model[p].set_enable(1'b0);
    end
    #50;
    for (int p = 0; p < PORTS; p++) port_blind[p] = 1'b0;
    check_all_banks(1'b0);

    // PORT_RESET of port 3 in mid-packet while the others carry on
    $display("%0.1f ns: PORT_RESET of port 3", $realtime);
    restart_traffic(8'hff, 30);
    #200;
    generate_on[3] = 1'b0;
    wait_quiet_port(3);
    scheduler[3].add(packet_c::build(4, 250, 1'b1, 4'h1, context_for(1, 170), 16'h3333, 16'h0001));
    link_mode[3] = 2;
    #(12 * RX_HI_NS);
    apb_write(12'h00c, 32'h08);
    port_blind[3] = 1'b1;
    #(4 * RX_HI_NS);
    link_mode[3] = 0;
    #100;
    apb_write(12'h00c, 32'h00);
    apb_transfer(1'b0, port_address(3, FLIT_PAIRS), 32'd0, value, error, waits);
    if (error || value != 0) fail($sformatf("port 3 right after PORT_RESET: pslverr %0b, FLIT_PAIRS %0d", error, value));
    port_model[3].reset();
    port_model[3].set_enable(1'b1);
    ltp_seq[3] = 8'($urandom());
    port_blind[3] = 1'b0;
    link_mode[3] = 1;
    message_budget[3] = 10;
    generate_on[3] = 1'b1;
    for (int p = 0; p < PORTS; p++) if (p != 3) message_budget[p] = 0;
    wait_quiet();
    for (int w = 0; w < 10; w++) if (w != FLIT_PAIRS) check_port_word(3, w);
    check_all_banks();

    // every reset together
    $display("%0.1f ns: every reset together", $realtime);
    restart_traffic(8'hff, -1);
    #300;
    checking = 1'b0;
    for (int p = 0; p < PORTS; p++) port_blind[p] = 1'b1;
    apb_write(12'h00c, 32'hff);
    #50;
    block_reset(100.0, 1'b1);
    for (int p = 0; p < PORTS; p++) link_mode[p] = 0;
    first_access_after(12'h00c, 32'h0, "PORT_RESET after every reset");
    after_reset_clean();
    restart_traffic(8'hff, 6);
    wait_quiet();
    check_all_banks();
  endtask

  task automatic wait_quiet_port(int port);
    while (has_traffic(port)) core_cycles(8);
    core_cycles(200);
  endtask

  // An access that starts in the first pclk cycle after a reset ends.
  task automatic first_access_after(bit [11:0] address, bit [31:0] expected, string name);
    bit [31:0] value;
    bit        error;
    int        waits;
    apb_transfer(1'b0, address, 32'd0, value, error, waits);
    if (error || value !== expected) fail($sformatf("%s: 0x%08h, pslverr %0b", name, value, error));
  endtask

  task automatic after_reset_clean();
    core_cycles(4);
    checking = 1'b1;
    for (int p = 0; p < PORTS; p++) port_blind[p] = 1'b0;
    core_cycles(200);
    for (int b = 0; b < BANKS; b++) begin
      if (rec_valid[b] !== 1'b0) fail($sformatf("rec%0d_valid after reset", b));
      apb_expect(bank_address(b, CNT_EVENTS), 32'h0, "EVENTS after reset");
    end
  endtask

  task automatic restart_traffic(bit [7:0] mask, int budget);
    enable_ports(mask);
    auto_ack = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      if (!mask[p]) continue;
      message_budget[p] = budget;
      generate_on[p] = 1'b1;
    end
    start_traffic(mask, budget < 0 ? 2 : 1);
  endtask

  // MAIN
  initial begin
    // The design's assertions wait for the first reset, because a random
    // start can leave a synchronised reset released until its first clock edge.
    $assertoff(0, dut);
    banks = new();
    for (int p = 0; p < PORTS; p++) begin
      port_model[p] = new();
      scheduler[p] = new();
      probe_rate[p] = 1'b0;
      rx_stop[p] = 1'b0;
      link_mode[p] = 0;
      port_rate[p] = 1'b0;
    end
    for (int b = 0; b < BANKS; b++) ready_mode[b] = 0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    checking = 1'b0;
    mux_measure = 1'b0;
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    verbose = $test$plusargs("verbose");

    // rst_n is released for under a core cycle once apb_presetn has cleared
    // PORT_RESET, so that it falls again in block_reset. A reset that is low
    // from time zero gives the simulator no falling edge, and a receive reset
    // synchroniser whose clock the mux holds off then keeps its random start.
    repeat (4) @(posedge pclk);
    rst_n = 1'b1;
    block_reset();
    core_cycles(4);
    $asserton(0, dut);
    checking = 1'b1;
    core_cycles(20);

    case (test_name)
      "workload":     run_workload();
      "muxswitch":    run_muxswitch();
      "pairing":      run_pairing();
      "table":        run_table();
      "ageing":       run_ageing();
      "scan":         run_scan();
      "capture":      run_capture();
      "backpressure": run_backpressure();
      "hotbank":      run_hotbank();
      "errors":       run_errors();
      "apb":          run_apb();
      "resets":       run_resets();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    for (int b = 0; b < BANKS; b++) begin
      if (banks.bank[b].records.size() != 0 && ready_mode[b] == 0)
        $display("bank %0d: %0d expected records never came out", b, banks.bank[b].records.size());
    end
    $display("time offsets of send %0d..%0d and acknowledgment %0d..%0d cycles",
             send_offset_min, send_offset_max, ack_offset_min, ack_offset_max);
    if (isolated_count != 0) begin
      $display("lone events: %0d stamps at %0d to %0d cycles after their LTP end", isolated_count,
               isolated_min, isolated_max);
      if (isolated_max - isolated_min > ISOLATED_SPREAD)
        fail($sformatf("lone events stamped %0d to %0d cycles after their LTP end", isolated_min, isolated_max));
    end
    if (close_max >= 0) $display("directed records: latency %0d to %0d cycles", close_min, close_max);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
