// Self-checking testbench of one port partition against the reference model.
module fpc_port_tb;
  import fpc_ref_port_pkg::*;

  localparam int STATUS_WAIT  = 4000;       // core cycles for each handshake phase
  localparam int DRAIN_WAIT   = 6000;       // core cycles for the expected events to leave
  localparam int SOFT_RESET_TAKES = 3;      // core edges after cfg_port_reset rises that may still take an event
  localparam int SOFT_RESET_ACK_HI = 4;     // last core edge after cfg_port_reset that may leave st_ack at 1, 100G
  localparam int SOFT_RESET_ACK_LO = 6;     // the same at 50G
  localparam int WATCHDOG_NS  = 60000;

  // CLOCKS AND RESET
  logic core_clk = 1'b0;
  logic rx_hi = 1'b0;
  logic rx_lo = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b0;

  // PORT SIGNALS
  logic [129:0] sd_flit = '0;
  logic         sd_vld = 1'b0;
  logic         sd_ltp_end = 1'b0;
  logic [13:0]  sd_ltp_crc = '0;
  logic [7:0]   sd_ltp_seq = '0;
  logic [159:0] ev_data;
  logic         ev_valid;
  logic         ev_ready = 1'b0;
  logic [5:0]   st_addr = '0;
  logic         st_write = 1'b0;
  logic [31:0]  st_wdata = '0;
  logic         st_req = 1'b0;
  logic         st_ack;
  logic [31:0]  st_rdata;
  logic         cfg_en = 1'b0;
  logic         cfg_rate = 1'b0;
  logic         cfg_port_reset = 1'b0;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [1:0]   scan_in = '0;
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
    .ev_ready       (ev_ready),
    .st_addr        (st_addr),
    .st_write       (st_write),
    .st_wdata       (st_wdata),
    .st_req         (st_req),
    .st_ack         (st_ack),
    .st_rdata       (st_rdata),
    .cfg_en         (cfg_en),
    .cfg_rate       (cfg_rate),
    .cfg_port_reset (cfg_port_reset),
    .core_clk       (core_clk),
    .scan_clk       (scan_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // RUN STATE
  string test = "mixed";
  int seed = 1;
  real core_period_ns = 0.7407;
  int errors = 0;
  int events_taken = 0;
  int ltps_driven = 0;
  int pairs_driven = 0;
  int status_accesses = 0;
  bit check_outputs = 1'b0;     // outputs are judged once the first reset has acted
  bit hold_exempt = 1'b0;       // a reset may take back an offered event
  int reset_edges = -1;         // core edges since a reset was asserted, -1 outside one
  int reset_takes = 0;          // of those, the edges that may still take an event
  int reset_acks = 0;           // and the last edge whose st_ack may still be 1
  bit status_busy = 1'b0;
  realtime status_acked_at = 0;  // when the last status access saw st_ack
  realtime soft_released_at = 0; // end of the last quiet soft reset
  int ready_percent = 100;      // chance of ev_ready in each core cycle
  int gap_percent = 0;          // chance of an empty receive cycle before each pair
  bit rx_active = 1'b1;         // the model sees what is driven (port out of reset)
  bit reader_done = 1'b0;

  port_model_c model = new();
  flit_scheduler_c scheduler = new();
  link_c link = new();

  // TRAFFIC PROFILE
  bit [15:0] lane_mask = 16'h3fff;
  int min_length = 3;
  int max_length = 24;
  int long_percent = 25;
  int bad_crc_percent = 0;
  int big_percent = 0;
  bit [15:0] next_tag = 16'd0;

  // CLOCKS
  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever #(core_period_ns * 0.5ns) core_clk = ~core_clk;
  end

  initial begin
    int phase_ps;
    if (!$value$plusargs("seed=%d", phase_ps)) phase_ps = 1;
    #((phase_ps * 389 % 1280) * 1ps);
    forever #0.64ns rx_hi = ~rx_hi;
  end

  initial begin
    int phase_ps;
    if (!$value$plusargs("seed=%d", phase_ps)) phase_ps = 1;
    #((phase_ps * 977 % 2560) * 1ps);
    forever #1.28ns rx_lo = ~rx_lo;
  end

  initial forever #5ns scan_clk = ~scan_clk;

  initial begin
    #(WATCHDOG_NS * 1ns);
    fail("watchdog expired");
    finish_run();
  end

  // VERDICT
  function automatic void fail(string message);
    errors++;
    $display("%0.3f ns ERROR %s", $realtime / 1ns, message);
    if (errors >= 30) finish_run();
  endfunction

  function automatic void finish_run();
    $display("FIGURE port_events %0d", events_taken);
    $display("FIGURE port_ltps %0d", ltps_driven);
    $display("FIGURE port_status_accesses %0d", status_accesses);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  endfunction

  // EVENT CHECK
  logic         last_valid = 1'b0;
  logic         last_ready = 1'b0;
  logic [159:0] last_data = '0;

  function automatic void take_event(logic [159:0] data);
    event_t expected;
    if (model.events.size() == 0) begin
      fail($sformatf("event %0d not expected: %h", events_taken, data));
      return;
    end
    expected = model.events.pop_front();
    if (data !== expected) fail($sformatf("event %0d is %h, expected %h", events_taken, data, expected));
    events_taken++;
  endfunction

  always @(posedge core_clk) begin
    if (check_outputs) begin
      if ($isunknown(ev_valid)) fail("ev_valid unknown");
      if (last_valid === 1'b1 && last_ready !== 1'b1 && !hold_exempt) begin
        if (ev_valid !== 1'b1) fail("ev_valid dropped before ev_ready");
        else if (ev_data !== last_data) fail("ev_data changed before ev_ready");
      end
      if (ev_valid === 1'b1 && ev_ready === 1'b1 && reset_edges < 0) take_event(ev_data);
      if (reset_edges >= 0) reset_edge();
    end
    last_valid = ev_valid;
    last_ready = ev_ready;
    last_data = ev_data;
  end

  // An event taken in the first edges of a reset is still an old one. After those the port must
  // offer nothing until the reset ends. st_ack is sampled here as the edge before left it, and may
  // stay 1 a little longer than ev_valid, for a request that the port answered just before the reset.
  function automatic void reset_edge();
    reset_edges++;
    if (reset_edges <= reset_takes) begin
      if (ev_valid === 1'b1 && ev_ready === 1'b1) take_event(ev_data);
      if (reset_edges == reset_takes) model.reset();
    end else begin
      if (ev_valid !== 1'b0) fail($sformatf("ev_valid is 1 at core edge %0d of a reset", reset_edges));
    end
    if (reset_edges > reset_acks + 1 && st_ack !== 1'b0)
      fail($sformatf("st_ack is 1 after core edge %0d of a reset", reset_edges - 1));
  endfunction

  function automatic int soft_reset_acks();
    return cfg_rate ? SOFT_RESET_ACK_LO : SOFT_RESET_ACK_HI;
  endfunction

  // STATUS HANDSHAKE CHECK
  logic        last_ack = 1'b0;
  logic [31:0] last_rdata = '0;

  always @(posedge core_clk) begin
    if (check_outputs) begin
      if ($isunknown(st_ack)) fail("st_ack unknown");
      else if (st_ack && !status_busy) fail("st_ack without a request");
      else if (last_ack && st_ack && st_rdata !== last_rdata) fail("st_rdata changed while st_ack is 1");
      else if (last_ack && !st_ack && st_req) fail("st_ack dropped before st_req");
    end
    last_ack = st_ack;
    last_rdata = st_rdata;
  end

  // CORE-SIDE INPUTS
  always @(negedge core_clk) begin
    ev_ready = ($urandom() % 100) < ready_percent;
    scan_in = 2'($urandom());
    if (!status_busy) begin
      st_addr = 6'($urandom());
      st_write = 1'($urandom());
      st_wdata = $urandom();
    end
  end

  // STATUS ACCESS
  task automatic status_access(int address, bit write, bit [31:0] wdata, output bit [31:0] rdata);
    int cycles = 0;
    @(negedge core_clk);
    status_busy = 1'b1;
    st_addr = 6'(address);
    st_write = write;
    st_wdata = wdata;
    st_req = 1'b1;
    do begin
      @(posedge core_clk);
      cycles++;
    end while (st_ack !== 1'b1 && cycles < STATUS_WAIT);
    if (cycles >= STATUS_WAIT) fail($sformatf("no st_ack for address %0d", address));
    status_acked_at = $realtime;
    rdata = st_rdata;
    if (write) model.status_write(address, wdata);
    status_accesses++;

    @(negedge core_clk);
    st_req = 1'b0;
    cycles = 0;
    do begin
      @(posedge core_clk);
      cycles++;
    end while (st_ack !== 1'b0 && cycles < STATUS_WAIT);
    if (cycles >= STATUS_WAIT) fail($sformatf("st_ack stuck after address %0d", address));
    @(negedge core_clk);
    status_busy = 1'b0;
  endtask

  task automatic status_write(int address, bit [31:0] data);
    bit [31:0] unused;
    status_access(address, 1'b1, data, unused);
  endtask

  task automatic check_status(int address);
    bit [31:0] value;
    bit [31:0] expected;
    bit [31:0] mask;
    status_access(address, 1'b0, $urandom(), value);
    expected = model.status_read(address);
    mask = model.status_mask(address);
    if ((value & mask) !== (expected & mask)) begin
      if (address < NUM_COUNTERS)
        fail($sformatf("%s is %0d, expected %0d", COUNTER_NAMES[address], value, expected));
      else
        fail($sformatf("status word %0d is %h, expected %h (mask %h)", address, value, expected, mask));
    end
  endtask

  task automatic check_counters();
    for (int address = 0; address < NUM_COUNTERS; address++) check_status(address);
  endtask

  // Writes to read-only words are ignored and unmapped words read zero.
  task automatic check_status_map();
    int unmapped [6] = '{10, 15, 20, 31, 48, 63};
    status_write(PKT_GOOD, $urandom());
    status_write(EV_SENT, $urandom());
    status_write(CAP_STATUS, $urandom());
    foreach (unmapped[i]) check_status(unmapped[i]);
    check_status(PKT_GOOD);
    check_status(EV_SENT);
  endtask

  // RECEIVE SIDE
  // Inputs change on the falling edge of the selected clock, half a period before the port samples them.
  task automatic rx_cycle();
    if (cfg_rate) @(negedge rx_lo);
    else @(negedge rx_hi);
  endtask

  function automatic void idle_bus();
    sd_vld = 1'b0;
    sd_flit = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
    sd_ltp_end = 1'($urandom());
    sd_ltp_crc = 14'($urandom());
    sd_ltp_seq = 8'($urandom());
  endfunction

  task automatic drive_quiet(int cycles);
    repeat (cycles) begin
      rx_cycle();
      idle_bus();
    end
  endtask

  // A first_pair above 0 drives only the end of the LTP, as the port sees it when it starts mid-LTP.
  task automatic drive_ltp(ltp_t ltp, int first_pair = 0);
    if (rx_active) model.take_ltp(ltp);
    for (int pair = first_pair; pair < LTP_PAIRS; pair++) begin
      while (($urandom() % 100) < gap_percent) begin
        rx_cycle();
        idle_bus();
      end
      rx_cycle();
      sd_vld = 1'b1;
      sd_flit = {ltp.flits[2 * pair + 1], ltp.flits[2 * pair]};
      sd_ltp_end = pair == LTP_PAIRS - 1;
      sd_ltp_crc = sd_ltp_end ? ltp.crc : 14'($urandom());
      sd_ltp_seq = sd_ltp_end ? ltp.seq : 8'($urandom());
      if (rx_active) model.count_pair();
      pairs_driven++;
    end
    ltps_driven++;
  endtask

  // An sd_ltp_end before the eighth pair ends a misframed LTP of idles. The next LTP starts after it.
  task automatic drive_misframed(int pairs);
    ltp_t ltp;
    for (int index = 0; index < LTP_FLITS; index++) ltp.flits[index] = idle_flit();
    ltp.crc = ltp_crc14(ltp.flits);
    ltp.seq = link.next_seq;
    if (rx_active) model.take_misframed();
    for (int pair = 0; pair < pairs; pair++) begin
      rx_cycle();
      sd_vld = 1'b1;
      sd_flit = {ltp.flits[2 * pair + 1], ltp.flits[2 * pair]};
      sd_ltp_end = pair == pairs - 1;
      sd_ltp_crc = ltp.crc;
      sd_ltp_seq = ltp.seq;
      if (rx_active) model.count_pair();
      pairs_driven++;
    end
  endtask

  function automatic packet_c random_packet(int lane);
    int length = min_length + $urandom() % (max_length - min_length + 1);
    bit long_header = ($urandom() % 100) < long_percent;
    bit good_crc = ($urandom() % 100) >= bad_crc_percent;
    if (($urandom() % 100) < big_percent) length = 17 + $urandom() % 239;
    next_tag++;
    return packet_c::build(lane, length, long_header, 4'($urandom()), 10'($urandom()), next_tag,
                           16'($urandom()), good_crc);
  endfunction

  function automatic void refill();
    for (int lane = 0; lane < 16; lane++) begin
      if (lane_mask[lane]) begin
        while (scheduler.waiting_count(lane) < 2) scheduler.add(random_packet(lane));
      end
    end
  endfunction

  // Sends new LTPs, or those the link has queued for a replay first.
  task automatic send_ltps(int count);
    repeat (count) begin
      if (link.pending() == 0) begin
        refill();
        link.send(scheduler);
      end
      drive_ltp(link.pop());
    end
    rx_cycle();
    idle_bus();
  endtask

  // A corrupted copy of the newest LTP, which the port counts as a CRC error and drops.
  task automatic send_bad_copy();
    if (link.pending() != 0) fail("bench: LTPs are queued ahead of the bad copy");
    link.resend(link.next_seq - 8'd1, 1'b1);
    drive_ltp(link.pop());
  endtask

  task automatic send_queued();
    while (link.pending() != 0) drive_ltp(link.pop());
    rx_cycle();
    idle_bus();
  endtask

  // Finishes every open packet at an LTP boundary, then waits for the port to go quiet.
  task automatic quiesce();
    int limit = 0;
    scheduler.starts_enabled = 1'b0;
    while (!scheduler.all_closed() && limit < 64) begin
      send_ltps(1);
      limit++;
    end
    if (!scheduler.all_closed()) fail("bench could not close the open packets");
    scheduler.starts_enabled = 1'b1;
    drive_quiet(40);
  endtask

  task automatic wait_drained();
    int cycles = 0;
    while (model.events.size() != 0 && cycles < DRAIN_WAIT) begin
      @(posedge core_clk);
      cycles++;
    end
    if (model.events.size() != 0) fail($sformatf("%0d expected events never came", model.events.size()));
    repeat (40) @(posedge core_clk);
  endtask

  // The first LTP after an enable or a reset carries only idles.
  task automatic send_idle_ltp();
    repeat (LTP_FLITS) scheduler.push_raw(idle_flit());
    send_ltps(1);
  endtask

  // Changes cfg_en with the wire quiet around the change, as software does.
  task automatic set_port_enable(bit value);
    drive_quiet(24);
    cfg_en = value;
    if (!value) model.set_enable(1'b0);
    drive_quiet(24);
    if (value) begin
      model.set_enable(1'b1);
      send_idle_ltp();
    end
  endtask

  // RESETS
  task automatic wait_until(realtime moment);
    if ($realtime < moment) #(moment - $realtime);
  endtask


  // Drives traffic, asserts a reset in pair assert_pair of an LTP, holds it for 100 ns while
  // traffic goes on, and makes a status access in the first core cycle after the release.
  // kind 0 is cfg_port_reset, 1 is rst_n, 2 is both, overlapping. rst_n acts at once, so an event
  // can be taken only at the first core edge. The soft reset passes a synchroniser first.
  task automatic reset_in_traffic(int kind, int assert_pair);
    ltp_t ltp;
    realtime asserted_at;
    realtime rst_at;
    bit [31:0] value;
    bit bad_next = 1'b0;

    // a capture index and a CRC error just before the reset, both cleared by it
    status_write(CAP_INDEX, 32'h1f);
    send_bad_copy();

    rx_active = 1'b0;
    if (link.pending() == 0) begin
      refill();
      link.send(scheduler);
    end
    ltp = link.pop();
    for (int pair = 0; pair < LTP_PAIRS; pair++) begin
      rx_cycle();
      if (pair == assert_pair) begin
        hold_exempt = 1'b1;
        asserted_at = $realtime;
        reset_takes = kind == 1 ? 1 : SOFT_RESET_TAKES;
        reset_acks = kind == 1 ? 0 : soft_reset_acks();
        reset_edges = 0;
        if (kind == 1) rst_n = 1'b0;
        else cfg_port_reset = 1'b1;
      end
      sd_vld = 1'b1;
      sd_flit = {ltp.flits[2 * pair + 1], ltp.flits[2 * pair]};
      sd_ltp_end = pair == LTP_PAIRS - 1;
      sd_ltp_crc = ltp.crc;
      sd_ltp_seq = ltp.seq;
    end

    // traffic while in reset, which the port must not take, with every other LTP bad
    while ($realtime - asserted_at < 80ns) begin
      if (kind == 2 && rst_n) begin
        rst_n = 1'b0;
        rst_at = $realtime;
      end
      bad_next = !bad_next;
      if (bad_next) begin
        send_bad_copy();
      end else begin
        send_ltps(1);
      end
    end
    rx_cycle();
    idle_bus();
    wait_until(asserted_at + 100ns);
    if (kind == 2) begin
      cfg_port_reset = 1'b0;
      wait_until(rst_at + 100ns);
    end
    reset_edges = -1;
    if (kind == 0) cfg_port_reset = 1'b0;
    else rst_n = 1'b1;

    // first core cycle after the release
    status_access(FLIT_PAIRS, 1'b0, 32'd0, value);
    if (value !== 32'd0) fail($sformatf("FLIT_PAIRS is %0d in the first access after the reset", value));
    check_status(CAP_INDEX);
    status_write(CAP_INDEX, 32'h15);
    check_status(CAP_INDEX);
    check_status(LTP_GOOD);
    check_status(LTP_CRC_ERR);
    check_status(CAP_STATUS);
    hold_exempt = 1'b0;
    drive_quiet(8);
    rx_active = 1'b1;
    send_idle_ltp();

    // the cleared CRC error count starts again from exactly one
    send_bad_copy();
    drive_quiet(24);
    value = model.counters[LTP_CRC_ERR];
    if (value != 32'd1) fail($sformatf("bench: the model counts %0d CRC errors after the reset", value));
    check_status(LTP_CRC_ERR);
  endtask

  // A status read whose request the selected receive clock has sampled on the given number of
  // edges when a soft reset asserts. The request passes a two-flop synchroniser and is answered on
  // the third edge. At one or two edges the reset must discard it, and the read completes after the
  // release with the cleared count. From the third edge on, the read completes with the count from
  // before the reset, inside the reset. The port is quiet and FLIT_PAIRS is not 0.
  task automatic status_read_across_reset(int edges);
    bit [31:0] value;
    bit [31:0] count_before = model.counters[FLIT_PAIRS];
    realtime released_at;
    if (count_before == 0) fail("bench: FLIT_PAIRS is 0 before the reset");
    fork
      status_access(FLIT_PAIRS, 1'b0, 32'd0, value);
      begin
        @(posedge st_req);
        repeat (edges) begin
          if (cfg_rate) @(posedge rx_lo);
          else @(posedge rx_hi);
        end
        quiet_soft_reset();
        released_at = soft_released_at;
      end
    join
    if (edges < 3) begin
      if (status_acked_at < released_at)
        fail($sformatf("status read acknowledged at %0.3f ns, before the soft reset ended at %0.3f ns",
                       status_acked_at / 1ns, released_at / 1ns));
      if (value !== 32'd0)
        fail($sformatf("FLIT_PAIRS is %0d after a soft reset %0d receive edges into its read", value, edges));
    end else begin
      if (status_acked_at > released_at)
        fail($sformatf("status read answered before a soft reset acknowledged at %0.3f ns, after the release at %0.3f ns",
                       status_acked_at / 1ns, released_at / 1ns));
      if (value !== count_before)
        fail($sformatf("FLIT_PAIRS is %0d in a read answered before a soft reset, expected %0d", value, count_before));
    end
  endtask

  // DIRECTED SEQUENCES

  function automatic void push_flits(packet_c packet, int first, int last);
    for (int index = first; index <= last; index++) scheduler.push_raw(packet.flits[index]);
  endfunction

  function automatic void push_idles(int count);
    repeat (count) scheduler.push_raw(idle_flit());
  endfunction

  function automatic packet_c directed_packet(int lane, int length, bit long_header, bit good_crc = 1'b1);
    next_tag++;
    return packet_c::build(lane, length, long_header, 4'($urandom()), 10'($urandom()), next_tag,
                           16'($urandom()), good_crc);
  endfunction

  // Two lanes in one pair, and nested preemption with markers in either slot.
  task automatic preemption_sequences();
    packet_c a = directed_packet(2, 7, 1'b0);
    packet_c b = directed_packet(9, 3, 1'b0);
    packet_c c = directed_packet(0, 4, 1'b1);
    packet_c e = directed_packet(3, 5, 1'b1);
    packet_c f = directed_packet(4, 3, 1'b0);
    packet_c g = directed_packet(11, 3, 1'b1);

    // A0 A1 | A2 B0 | B1 B2 | M2 A3 | C0 C1 | C2 C3 | M2 A4 | A5 A6
    push_flits(a, 0, 2);
    push_flits(b, 0, 2);
    scheduler.push_raw(marker_flit(2));
    push_flits(a, 3, 3);
    push_flits(c, 0, 3);
    scheduler.push_raw(marker_flit(2));
    push_flits(a, 4, 6);

    // I E0 | E1 F0 | G0 G1 | G2 M4 | F1 F2 | M3 E2 | E3 E4 | I I
    push_idles(1);
    push_flits(e, 0, 1);
    push_flits(f, 0, 0);
    push_flits(g, 0, 2);
    scheduler.push_raw(marker_flit(4));
    push_flits(f, 1, 2);
    scheduler.push_raw(marker_flit(3));
    push_flits(e, 2, 4);
    push_idles(2);
    send_ltps(2);
  endtask

  task automatic framing_sequences();
    packet_c packet;

    // data with no current lane, right after the reset
    scheduler.push_raw(data_flit());
    scheduler.push_raw(data_flit());

    // data after a tail on the current lane
    packet = directed_packet(1, 4, 1'b0);
    push_flits(packet, 0, 3);
    scheduler.push_raw(data_flit());

    // heads of lanes past NUM_VL, whose data then has no lane
    packet = directed_packet(14, 4, 1'b0);
    push_flits(packet, 0, 3);
    packet = directed_packet(15, 3, 1'b1);
    push_flits(packet, 0, 2);

    // the last lane is a lane
    packet = directed_packet(13, 4, 1'b0);
    push_flits(packet, 0, 3);

    // markers past NUM_VL, then data
    scheduler.push_raw(marker_flit(14));
    scheduler.push_raw(data_flit());
    packet = directed_packet(12, 5, 1'b0);
    push_flits(packet, 0, 1);
    scheduler.push_raw(marker_flit(15));
    scheduler.push_raw(data_flit());
    scheduler.push_raw(marker_flit(12));
    push_flits(packet, 2, 4);

    // head on an open lane ends its packet, the new one is good
    packet = directed_packet(2, 6, 1'b0);
    push_flits(packet, 0, 2);
    packet = directed_packet(2, 3, 1'b1);
    push_flits(packet, 0, 2);

    // reserved kinds inside a good packet are ignored
    packet = directed_packet(3, 5, 1'b0);
    push_flits(packet, 0, 1);
    scheduler.push_raw({1'b1, 3'b011, 61'($urandom())});
    push_flits(packet, 2, 2);
    scheduler.push_raw({1'b1, 3'b100, 61'($urandom())});
    scheduler.push_raw({1'b1, 3'b101, 61'($urandom())});
    push_flits(packet, 3, 3);
    scheduler.push_raw({1'b1, 3'b110, 61'($urandom())});
    scheduler.push_raw({1'b1, 3'b111, 61'($urandom())});
    push_flits(packet, 4, 4);

    // a short head that also ends an open packet counts one error
    packet = directed_packet(9, 6, 1'b0);
    push_flits(packet, 0, 2);
    packet = directed_packet(9, 2, 1'b0);
    scheduler.push_raw(packet.flits[0]);
    scheduler.push_raw(data_flit());

    // heads shorter than three flits, each followed by a head
    for (int length = 0; length < 3; length++) begin
      packet = directed_packet(4 + length, length, 1'b0);
      scheduler.push_raw(packet.flits[0]);
      packet = directed_packet(4 + length, 3, 1'b0);
      push_flits(packet, 0, 2);
    end

    // idle and a marker of the current lane inside a packet
    packet = directed_packet(8, 6, 1'b1);
    push_flits(packet, 0, 2);
    scheduler.push_raw(idle_flit());
    scheduler.push_raw(marker_flit(8));
    push_flits(packet, 3, 5);

    // marker to a lane with no open packet, then data
    scheduler.push_raw(marker_flit(10));
    scheduler.push_raw(data_flit());

    // bad packet CRCs, short and long
    packet = directed_packet(5, 3, 1'b0, 1'b0);
    push_flits(packet, 0, 2);
    packet = directed_packet(6, 9, 1'b1, 1'b0);
    push_flits(packet, 0, 8);

    // legal extremes: a long header of three flits and a packet of 255
    packet = directed_packet(7, 3, 1'b1);
    push_flits(packet, 0, 2);
    packet = directed_packet(11, 255, 1'b1);
    push_flits(packet, 0, 254);
    packet = directed_packet(0, 3, 1'b0);
    push_flits(packet, 0, 2);
    while (!scheduler.all_closed()) send_ltps(1);
  endtask

  // CAPTURE

  task automatic check_capture_words();
    for (int index = 0; index < 2 * CAPTURE_FLITS; index++) begin
      status_write(CAP_INDEX, {$urandom() & 32'hffff_ffe0} | index);
      if (index % 7 == 0) check_status(CAP_INDEX);
      check_status(CAP_DATA);
    end
    check_status(CAP_CTRL);
  endtask

  // Arms a lane with the port quiet, so that the model and the port see the arm between the same LTPs.
  task automatic arm_quiet(int lane);
    quiesce();
    wait_drained();
    check_status(CAP_DATA);
    status_write(CAP_CTRL, 32'h100 | lane);
    check_status(CAP_CTRL);
    check_status(CAP_STATUS);
  endtask

  // Sends traffic until the armed lane holds a packet and two more LTPs have passed, then reads
  // the held words while later packets keep arriving.
  task automatic read_capture_in_traffic(int traffic_ltps);
    reader_done = 1'b0;
    fork
      begin
        send_ltps(traffic_ltps);
        while (!reader_done) send_ltps(1);
      end
      begin
        int ltps_at_capture;
        while (!model.capture_held() && ltps_driven < 100000) @(posedge core_clk);
        ltps_at_capture = ltps_driven;
        while (ltps_driven < ltps_at_capture + 2) @(posedge core_clk);
        repeat (60) @(posedge core_clk);
        check_status(CAP_STATUS);
        check_capture_words();
        check_status(CAP_STATUS);
        reader_done = 1'b1;
      end
    join
    if (!model.capture_held()) fail("bench: the armed lane held no packet");
  endtask

  // Arms a lane, then lets a bad and a good packet of that lane come.
  task automatic capture_lane(int lane, int length, bit long_header, int traffic_ltps);
    arm_quiet(lane);
    scheduler.clear_waiting(lane);
    scheduler.add(directed_packet(lane, 4, 1'b0, 1'b0));
    scheduler.add(directed_packet(lane, length, long_header));
    read_capture_in_traffic(traffic_ltps);
  endtask

  // The captured packet's head comes in pair position 1 behind a flit for the same SRAM, so its
  // head and every other flit after it pass through that SRAM's write queue.
  //   X0 X1 | I X2 | X3 T0 | T1 T2 | T3 T4 | T5 T6 | T7 I
  task automatic capture_through_queue(int lane, int other_lane);
    packet_c other = directed_packet(other_lane, 4, 1'b0);
    packet_c target = directed_packet(lane, 8, 1'b1);
    arm_quiet(lane);
    scheduler.clear_waiting(lane);
    push_flits(other, 0, 1);
    push_idles(1);
    push_flits(other, 2, 3);
    push_flits(target, 0, 7);
    push_idles(1);
    read_capture_in_traffic(2);
  endtask

  // RUNS

  task automatic run_mixed();
    ready_percent = 70;
    gap_percent = 10;
    scheduler.preempt_percent = 10;
    scheduler.idle_percent = 8;
    bad_crc_percent = 3;
    big_percent = 2;
    send_ltps(120);
    quiesce();
    wait_drained();
    check_counters();
    check_status_map();
    send_ltps(120);
  endtask

  task automatic run_rate50();
    ready_percent = 60;
    gap_percent = 10;
    scheduler.preempt_percent = 15;
    scheduler.idle_percent = 5;
    bad_crc_percent = 4;
    long_percent = 50;
    send_ltps(120);
  endtask

  // Back-to-back 3-flit packets, first on one lane, then on every lane.
  task automatic run_b2b();
    ready_percent = 100;
    gap_percent = 0;
    scheduler.idle_percent = 0;
    scheduler.preempt_percent = 0;
    min_length = 3;
    max_length = 3;
    long_percent = 50;
    lane_mask = 16'h0020;
    send_ltps(30);
    quiesce();
    wait_drained();
    check_counters();
    lane_mask = 16'h3fff;
    send_ltps(40);
    long_percent = 0;
    send_ltps(10);
  endtask

  task automatic run_preempt();
    ready_percent = 80;
    scheduler.idle_percent = 0;
    preemption_sequences();
    wait_drained();
    check_counters();
    scheduler.preempt_percent = 35;
    scheduler.idle_percent = 5;
    gap_percent = 5;
    max_length = 12;
    lane_mask = 16'h0e1b;
    send_ltps(100);
  endtask

  task automatic run_errors();
    ready_percent = 90;
    framing_sequences();
    wait_drained();
    check_counters();

    // misframed LTPs between good ones
    drive_misframed(1);
    send_ltps(1);
    drive_misframed(4);
    drive_misframed(7);
    send_ltps(2);
    drive_quiet(24);
    check_counters();
    bad_crc_percent = 15;
    scheduler.preempt_percent = 10;
    scheduler.idle_percent = 5;
    send_ltps(80);
  endtask

  // LINK CASES
  // Each case of the protocol model's list is checked twice: the model against the outcome written
  // for the case, and then the port's counters against the model.
  bit [31:0] case_start [NUM_COUNTERS];

  // Numbers a new LTP for the link without sending it yet.
  function automatic void queue_ltp(bit corrupt = 1'b0);
    refill();
    link.send(scheduler, corrupt);
  endfunction

  function automatic void start_case();
    case_start = model.counters;
  endfunction

  task automatic end_case(string name, int released, int crc_errors, int replays, int gaps);
    int wanted [4] = '{released, crc_errors, replays, gaps};
    int actual;
    drive_quiet(24);
    for (int index = 0; index < 4; index++) begin
      actual = model.counters[LTP_GOOD + index] - case_start[LTP_GOOD + index];
      if (actual != wanted[index])
        fail($sformatf("bench: case %s gives %s %0d in the model, the case says %0d", name,
                       COUNTER_NAMES[LTP_GOOD + index], actual, wanted[index]));
    end
    check_counters();
  endtask

  // A soft reset of the minimum length, with the wire quiet and no event in flight.
  task automatic quiet_soft_reset();
    realtime asserted_at;
    rx_cycle();
    idle_bus();
    cfg_port_reset = 1'b1;
    asserted_at = $realtime;
    reset_takes = SOFT_RESET_TAKES;
    reset_acks = soft_reset_acks();
    reset_edges = 0;
    while ($realtime - asserted_at < 100ns) begin
      rx_cycle();
      idle_bus();
    end
    reset_edges = -1;
    cfg_port_reset = 1'b0;
    soft_released_at = $realtime;
    drive_quiet(8);
  endtask

  // Link CRC errors with go-back-N replays, near the sequence wrap.
  task automatic run_replay();
    bit [7:0] start;
    ltp_t filler;
    ready_percent = 85;
    gap_percent = 5;
    scheduler.preempt_percent = 10;
    scheduler.idle_percent = 5;
    send_ltps(8);

    // link_behind_counted: 0 rx, 1, 0, 1
    start_case();
    start = link.next_seq;
    repeat (2) queue_ltp();
    link.replay_from(start);
    send_queued();
    end_case("link_behind_counted", 2, 0, 2, 0);

    // link_behind_counted_two_errors: 0 rx, 1, 0 rx, 1, 0, 1
    start_case();
    start = link.next_seq;
    repeat (2) queue_ltp();
    repeat (2) link.replay_from(start);
    send_queued();
    end_case("link_behind_counted_two_errors", 2, 0, 4, 0);

    // error seen by the link and the tap, replayed from the bad LTP
    start = link.next_seq;
    queue_ltp(1'b1);
    repeat (5) queue_ltp();
    link.replay_from(start);
    send_queued();
    send_ltps(4);

    // lost acknowledgment: three LTPs come again behind the expected one
    link.replay_from(link.next_seq - 8'd3);
    send_queued();
    send_ltps(3);

    // error seen only by the tap, repaired by an unrelated replay from two LTPs back
    start = link.next_seq;
    queue_ltp(1'b1);
    repeat (4) queue_ltp();
    link.replay_from(start - 8'd2);
    send_queued();
    send_ltps(3);

    // the replayed LTP is hit again, so the replay repeats
    start = link.next_seq;
    queue_ltp(1'b1);
    repeat (3) queue_ltp();
    link.resend(start, 1'b1);
    queue_ltp();
    link.replay_from(start);
    send_queued();
    send_ltps(3);

    // edges of the behind range: 128 behind is a replay, 129 behind is ahead and dropped
    for (int index = 0; index < LTP_FLITS; index++) filler.flits[index] = idle_flit();
    filler.crc = ltp_crc14(filler.flits);
    filler.seq = link.next_seq - 8'd128;
    drive_ltp(filler);
    filler.seq = link.next_seq - 8'd129;
    drive_ltp(filler);
    filler.seq = link.next_seq + 8'd1;
    drive_ltp(filler);
    send_ltps(2);

    // error on LTP 255, replayed across the wrap
    while (link.next_seq != 8'd255) send_ltps(1);
    queue_ltp(1'b1);
    repeat (3) queue_ltp();
    link.replay_from(8'd255);
    send_queued();
    send_ltps(6);

    // link_reset_during_replay: 0, 1 both, soft reset, 2, 1, 2. The port comes out of the reset in
    // the middle of LTP 2, which only frames it, so the replayed 1 is the first release and sets the
    // expected number.
    quiesce();
    wait_drained();
    start = link.next_seq;
    queue_ltp();
    queue_ltp(1'b1);
    queue_ltp();
    start_case();
    repeat (2) drive_ltp(link.pop());
    end_case("link_reset_during_replay, before the reset", 1, 1, 0, 0);
    wait_drained();
    quiet_soft_reset();
    start_case();
    drive_ltp(link.pop(), 5);
    link.replay_from(start + 8'd1);
    send_queued();
    end_case("link_reset_during_replay, after the reset", 2, 0, 0, 0);
    send_ltps(6);
  endtask

  // Runs of good LTPs ahead of the expected one, on both sides of the 64 that start a resync.
  task automatic run_gap();
    bit [7:0] start;
    ready_percent = 85;
    scheduler.preempt_percent = 10;
    scheduler.idle_percent = 5;
    max_length = 20;
    send_ltps(14);

    // error seen only at the tap: 64 good LTPs ahead are dropped and the 65th resynchronises
    // across the sequence wrap. Every packet is closed before the 65th, whose flits start new ones.
    if (model.expected() != 8'd250) fail("bench: the gap does not start at LTP 250");
    start_case();
    queue_ltp(1'b1);
    for (int index = 0; index < AHEAD_LIMIT; index++) begin
      if (index == 30) scheduler.starts_enabled = 1'b0;
      queue_ltp();
    end
    send_queued();
    if (!scheduler.all_closed()) fail("bench: packets still open at the resynchronisation");
    scheduler.starts_enabled = 1'b1;
    send_ltps(1);
    end_case("tap error", 1, 1, 0, 1);
    send_ltps(12);

    // link_window_holds: 0, 1 both, 2 to 65, then 1 to 65. The 65th is the expected one, which
    // ends the wait with no gap and leaves the open packets whole.
    start_case();
    start = link.next_seq;
    queue_ltp();
    queue_ltp(1'b1);
    repeat (AHEAD_LIMIT) queue_ltp();
    link.replay_from(start + 8'd1);
    send_queued();
    end_case("link_window_holds", 66, 1, 0, 0);

    // link_window_exceeded: 0, 1 both, 2 to 66, then 1 to 66
    start_case();
    start = link.next_seq;
    queue_ltp();
    queue_ltp(1'b1);
    for (int index = 0; index < AHEAD_LIMIT; index++) begin
      if (index == 30) scheduler.starts_enabled = 1'b0;
      queue_ltp();
    end
    if (!scheduler.all_closed()) fail("bench: packets still open at the resynchronisation");
    scheduler.starts_enabled = 1'b1;
    queue_ltp();
    link.replay_from(start + 8'd1);
    send_queued();
    end_case("link_window_exceeded", 2, 1, 66, 1);

    // a replay after 40 ahead starts the run again, so 40 more do not resynchronise
    start_case();
    start = link.next_seq;
    queue_ltp(1'b1);
    repeat (40) queue_ltp();
    link.resend(start - 8'd1);
    repeat (40) queue_ltp();
    link.replay_from(start);
    send_queued();
    end_case("replay inside the run", 81, 1, 1, 0);

    // a bad LTP inside the run neither counts nor ends it, so the 65th good one resynchronises
    start_case();
    start = link.next_seq;
    queue_ltp(1'b1);
    repeat (32) queue_ltp();
    link.resend(start + 8'd20, 1'b1);
    for (int index = 0; index < AHEAD_LIMIT - 32; index++) begin
      if (index == 4) scheduler.starts_enabled = 1'b0;
      queue_ltp();
    end
    if (!scheduler.all_closed()) fail("bench: packets still open at the resynchronisation");
    scheduler.starts_enabled = 1'b1;
    queue_ltp();
    link.replay_from(start);
    send_queued();
    end_case("bad LTP inside the run", 1, 2, 66, 1);
    send_ltps(12);

    // TAP OUTAGES
    // link_tap_outage_alias: 0, 1 to 128 bad at the tap alone, 129 to 255, 0, 1. The LTPs after the
    // loss look like replays until the number comes round, so 256 are lost and no gap is counted.
    start_case();
    queue_ltp();
    repeat (128) queue_ltp(1'b1);
    repeat (128) queue_ltp();
    queue_ltp();
    send_queued();
    end_case("link_tap_outage_alias", 2, 128, 128, 0);
    send_ltps(6);

    // sd_vld low over 63 LTPs that the link accepted: the next 64 are ahead, so the 65th
    // resynchronises and counts a gap
    start_case();
    repeat (63) begin
      queue_ltp();
      void'(link.pop());
    end
    drive_quiet(16);
    for (int index = 0; index < AHEAD_LIMIT; index++) begin
      if (index == 30) scheduler.starts_enabled = 1'b0;
      queue_ltp();
    end
    send_queued();
    if (!scheduler.all_closed()) fail("bench: packets still open at the resynchronisation");
    scheduler.starts_enabled = 1'b1;
    send_ltps(1);
    end_case("tap outage of 63", 1, 0, 0, 1);
    send_ltps(6);

    // sd_vld low over 64 LTPs: the 64th ahead is 127 ahead, so the next looks like a replay, and the
    // port waits for the number to come round without a gap
    start_case();
    repeat (64) begin
      queue_ltp();
      void'(link.pop());
    end
    drive_quiet(16);
    repeat (AHEAD_LIMIT + 128) queue_ltp();
    send_queued();
    send_ltps(1);
    end_case("tap outage of 64", 1, 0, 128, 0);
    send_ltps(6);

    // sd_vld low over 256 LTPs: the next one has the expected number and nothing is counted
    start_case();
    repeat (256) begin
      queue_ltp();
      void'(link.pop());
    end
    drive_quiet(16);
    send_ltps(1);
    end_case("tap outage of 256", 1, 0, 0, 0);
    send_ltps(12);
  endtask

  // Event FIFO overflow with ev_ready held low, then the drain.
  task automatic run_overflow();
    ready_percent = 100;
    min_length = 3;
    max_length = 4;
    lane_mask = 16'h00f0;
    send_ltps(6);
    quiesce();
    wait_drained();
    ready_percent = 0;
    repeat (4) @(posedge core_clk);
    model.fifo_room = FIFO_DEPTH;
    scheduler.idle_percent = 0;
    send_ltps(12);
    drive_quiet(60);
    check_status(EV_DROP);
    check_status(EV_SENT);
    model.fifo_room = -1;
    ready_percent = 50;
    wait_drained();
    check_counters();
    ready_percent = 75;
    min_length = 8;
    max_length = 30;
    lane_mask = 16'h3fff;
    send_ltps(30);
  endtask

  // A held capture is read while later packets of its lane keep arriving.
  task automatic run_capture();
    ready_percent = 90;
    scheduler.preempt_percent = 10;
    scheduler.idle_percent = 5;
    max_length = 20;
    lane_mask = 16'h00ff;
    send_ltps(10);
    capture_lane(3, 21, 1'b1, 40);
    status_write(CAP_CTRL, 32'h200 | 3);
    check_status(CAP_STATUS);
    check_status(CAP_DATA);
    capture_lane(7, 5, 1'b0, 24);
    send_ltps(10);
    check_capture_words();

    // An arm while lane 7 is held waits for the release. Lane 3 then holds the slot that it took
    // at the first capture, and must move again to the slot that lane 7 gave back.
    status_write(CAP_CTRL, 32'h100 | 3);
    send_ltps(6);
    check_status(CAP_STATUS);
    check_capture_words();
    quiesce();
    wait_drained();
    status_write(CAP_CTRL, 32'h200 | 7);
    check_status(CAP_STATUS);
    read_capture_in_traffic(12);
    status_write(CAP_CTRL, 32'h200 | 3);
    check_status(CAP_STATUS);

    // writes through the queue into a slot of the upper half, beside traffic on the lower lanes
    capture_through_queue(13, 2);
    status_write(CAP_CTRL, 32'h200 | 13);
    check_status(CAP_STATUS);
    send_ltps(6);
  endtask

  task automatic run_softreset();
    ready_percent = 80;
    gap_percent = 5;
    scheduler.preempt_percent = 10;
    scheduler.idle_percent = 5;
    send_ltps(12);
    reset_in_traffic(0, 1 + $urandom() % 6);
    send_ltps(12);
    quiesce();
    wait_drained();
    check_counters();

    // status reads that a soft reset overtakes, or that it meets already answered
    for (int edges = 1; edges <= 3; edges++) begin
      status_read_across_reset(edges);
      send_idle_ltp();
      send_ltps(2);
      quiesce();
      wait_drained();
    end
    ready_percent = 10;
    send_ltps(8);
    reset_in_traffic(0, $urandom() % 8);
    ready_percent = 80;
    send_ltps(12);
  endtask

  task automatic run_hardreset();
    ready_percent = 80;
    gap_percent = 5;
    scheduler.preempt_percent = 10;
    scheduler.idle_percent = 5;
    send_ltps(12);

    // events wait at the output, so the reset must withdraw one
    ready_percent = 0;
    send_ltps(1);
    reset_in_traffic(1, 1 + $urandom() % 6);
    ready_percent = 80;
    send_ltps(12);
    quiesce();
    wait_drained();
    check_counters();
    ready_percent = 20;
    send_ltps(8);
    reset_in_traffic(2, $urandom() % 8);
    ready_percent = 80;
    send_ltps(12);
  endtask

  // Both receive clocks run throughout. The first switch goes through a disable, the second keeps the port enabled.
  task automatic run_rateswitch();
    ready_percent = 80;
    scheduler.preempt_percent = 10;
    scheduler.idle_percent = 5;
    send_ltps(12);
    set_port_enable(1'b0);
    scheduler.starts_enabled = 1'b0;
    send_ltps(2);
    while (!scheduler.all_closed()) send_ltps(1);
    scheduler.starts_enabled = 1'b1;
    cfg_rate = 1'b1;
    #41ns;
    set_port_enable(1'b1);
    send_ltps(12);
    drive_quiet(30);
    cfg_rate = 1'b0;
    #41ns;
    send_ltps(12);
    quiesce();
    wait_drained();
    check_counters();
    cfg_rate = 1'b1;
    #41ns;
    send_ltps(8);

    // at 50G the acknowledge of a read answered before a soft reset may come later into the reset
    quiesce();
    wait_drained();
    status_read_across_reset(3);
    send_idle_ltp();
    send_ltps(4);
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    idle_bus();
    cfg_rate = test == "rate50";

    // first reset, 100 ns with every clock running
    #100ns;
    check_outputs = 1'b1;
    rst_n = 1'b1;
    repeat (20) @(posedge core_clk);
    cfg_en = 1'b1;
    model.set_enable(1'b1);
    drive_quiet(30);
    if (test == "replay") link = new(8'd199);
    if (test == "gap") link = new(8'd235);
    send_idle_ltp();

    case (test)
      "mixed":      run_mixed();
      "rate50":     run_rate50();
      "b2b":        run_b2b();
      "preempt":    run_preempt();
      "errors":     run_errors();
      "replay":     run_replay();
      "gap":        run_gap();
      "overflow":   run_overflow();
      "capture":    run_capture();
      "softreset":  run_softreset();
      "hardreset":  run_hardreset();
      "rateswitch": run_rateswitch();
      default:      fail({"unknown test ", test});
    endcase

    // end of run: everything expected has left and the counters agree
    quiesce();
    ready_percent = 100;
    wait_drained();
    check_counters();
    repeat (100) @(posedge core_clk);
    if (ev_valid !== 1'b0) fail("ev_valid is 1 with no event left");
    $display("RUN %s seed %0d: %0d LTPs, %0d events, %0d status accesses, %0.1f ns", test, seed,
             ltps_driven, events_taken, status_accesses, $realtime / 1ns);
    finish_run();
  end

endmodule
