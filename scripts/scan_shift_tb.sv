// Shift bench that clocks every scan chain of a stitched netlist at once.
`timescale 1ns/1ps

module scan_shift_tb;

`ifdef FPC_TOP
  localparam int CHAINS = 20;
`else
  localparam int CHAINS = 2;
`endif
  localparam int GAP = 16;         // zeros behind the walking one
  localparam int SURPLUS = 64;     // random bits beyond the longest chain

  logic              scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  int   length [CHAINS];
  bit   stream [CHAINS][];
  logic seen   [CHAINS][];
  int   longest;
  int   word;
  int   cycles;
  int   failures;

  // scan_clk at 100 MHz, first rising edge at 5 ns
  always #5ns scan_clk = !scan_clk;

  // DESIGN IN SHIFT MODE
`ifdef FPC_TOP
  // The test muxes at the clock roots put scan_clk on the core_clk and pclk trees.
  fpc_top dut (
    .rx_hi_0 (1'b0), .rx_lo_0 (1'b0), .rx_hi_1 (1'b0), .rx_lo_1 (1'b0),
    .rx_hi_2 (1'b0), .rx_lo_2 (1'b0), .rx_hi_3 (1'b0), .rx_lo_3 (1'b0),
    .rx_hi_4 (1'b0), .rx_lo_4 (1'b0), .rx_hi_5 (1'b0), .rx_lo_5 (1'b0),
    .rx_hi_6 (1'b0), .rx_lo_6 (1'b0), .rx_hi_7 (1'b0), .rx_lo_7 (1'b0),
    .pclk        (1'b0),
    .apb_presetn (1'b1),
    .core_clk    (1'b0),
    .rst_n       (1'b1),
    .scan_clk    (scan_clk),
    .scan_en     (1'b1),
    .scan_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`else
  // In shift the top's test mux drives the partition's core_clk pin from scan_clk.
  fpc_port dut (
    .sd_flit        ('0),
    .sd_vld         (1'b0),
    .sd_ltp_end     (1'b0),
    .sd_ltp_crc     ('0),
    .sd_ltp_seq     ('0),
    .rx_hi          (1'b0),
    .rx_lo          (1'b0),
    .ev_data        (),
    .ev_valid       (),
    .ev_ready       (1'b0),
    .st_addr        ('0),
    .st_write       (1'b0),
    .st_wdata       ('0),
    .st_req         (1'b0),
    .st_ack         (),
    .st_rdata       (),
    .cfg_en         (1'b0),
    .cfg_rate       (1'b0),
    .cfg_port_reset (1'b0),
    .core_clk       (scan_clk),
    .scan_clk       (scan_clk),
    .rst_n          (1'b1),
    .scan_en        (1'b1),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`endif

  initial begin
    // CHAIN LENGTHS
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $display("SCAN FAIL chain %0d: no length given (+length%0d=N)", chain, chain);
        $error("chain length missing");
        $finish;
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
    end
    word = longest + SURPLUS;
    cycles = 1 + GAP + word + longest;

    // PATTERNS
    // A lone one, GAP zeros, then a random word longer than every chain.
    for (int chain = 0; chain < CHAINS; chain++) begin
      stream[chain] = new[cycles];
      seen[chain] = new[cycles];
      for (int cycle = 0; cycle < cycles; cycle++) begin
        if (cycle == 0) begin
          stream[chain][cycle] = 1'b1;
        end else if (cycle <= GAP || cycle > GAP + word) begin
          stream[chain][cycle] = 1'b0;
        end else begin
          stream[chain][cycle] = 1'($urandom);
        end
      end
    end

    // SHIFT
    // scan_in changes and scan_out is read while scan_clk is low, midway between a falling
    // and a rising edge, so that flops of either edge see a stable bit.
    #2.5ns;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        scan_in[chain] = stream[chain][cycle];
      end
      #10ns;
    end

    // CHECK
    // A bit driven before scan_clk pulse k leaves the chain after pulse k + length - 1, and
    // every scan flop drives its successor from QN, so an odd chain returns it inverted.
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic bit inverted = length[chain][0];
      automatic int wrong = 0;
      automatic int unknown = 0;
      automatic int first_wrong = -1;
      automatic int walking = -1;

      automatic bit walking_inverted = 1'b0;

      // The chain shows X until it is flushed, so its first known bit should be the lone one.
      for (int cycle = 0; cycle < cycles - GAP && walking < 0; cycle++) begin
        if (!$isunknown(seen[chain][cycle])) begin
          automatic bit lone = 1'b1;
          for (int next = cycle + 1; next <= cycle + GAP; next++) begin
            lone &= seen[chain][next] === !seen[chain][cycle];
          end
          walking = lone ? cycle : -2;
          walking_inverted = !seen[chain][cycle];
        end
      end
      for (int cycle = length[chain]; cycle < cycles; cycle++) begin
        automatic logic expected = stream[chain][cycle - length[chain]] ^ inverted;
        if ($isunknown(seen[chain][cycle])) begin
          unknown++;
        end else if (seen[chain][cycle] !== expected) begin
          wrong++;
        end
        if (seen[chain][cycle] !== expected && first_wrong < 0) begin
          first_wrong = cycle;
        end
      end

      if (wrong == 0 && unknown == 0 && walking == length[chain] && walking_inverted == inverted) begin
        $display("SCAN chain %0d: %0d flops, %0d bits out after %0d cycles%s", chain, length[chain],
                 cycles - length[chain], length[chain], inverted ? ", inverted" : "");
      end else begin
        failures++;
        $display("SCAN FAIL chain %0d: %0d flops%s, walking one %s, %0d wrong and %0d unknown of %0d bits, first at cycle %0d",
                 chain, length[chain], inverted ? " (inverting)" : "",
                 walking < 0 ? "not seen" : $sformatf("out after %0d cycles%s", walking, walking_inverted ? ", inverted" : ""),
                 wrong, unknown, cycles - length[chain], first_wrong);
      end
    end

    $display("FIGURE scan_chains %0d", CHAINS);
    $display("FIGURE scan_longest_chain %0d", longest);
    $display("FIGURE scan_failed_chains %0d", failures);
    if (failures == 0) begin
      $display("SCAN PASS: %0d chains, %0d shift cycles", CHAINS, cycles);
    end else begin
      $display("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
