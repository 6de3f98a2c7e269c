// Event crossbar from the eight ports to the four banks, with per-bank queues at each input.
module fpc_xbar
  import fpc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [31:0]        core_time,

  // PORT EVENTS
  input  logic [7:0]         in_valid,
  output logic [7:0]         in_ready,
  input  logic [7:0][3:0]    in_opcode,
  input  logic [7:0][9:0]    in_context,
  input  logic [7:0][15:0]   in_tag,
  input  logic [7:0][15:0]   in_seq,
  input  logic [7:0][3:0]    in_lane,

  // BANK EVENTS
  output logic [3:0]         out_valid,
  input  logic [3:0]         out_ready,
  output logic [3:0][3:0]    out_opcode,
  output logic [3:0][9:0]    out_context,
  output logic [3:0][15:0]   out_tag,
  output logic [3:0][15:0]   out_seq,
  output logic [3:0][3:0]    out_lane,
  output logic [3:0][2:0]    out_port,
  output logic [3:0][31:0]   out_time
);

  // Four entries per queue keep a port's event FIFO below 7 of its 8 entries
  // with all ports at 100G, 3-flit packets and random contexts.
  localparam int DEPTH = 4;

  // An event waits at most 9 cycles in the skid register, 9 at the edge and
  // 8 cycles for each entry ahead of it (round robin over eight queues, a
  // bank that never stalls), 51 in all, so 6 low bits of its stamp are
  // enough to rebuild the full core time.
  localparam int STAMP_BITS = 6;

  // Queue entry: opcode, context bits 9:2, lane, tag, seq and stamp. The
  // bank number restores context bits 1:0, and the queue gives the port.
  localparam int ENTRY_BITS = 4 + 8 + 4 + 16 + 16 + STAMP_BITS;

  typedef logic [ENTRY_BITS-1:0] entry_t;

  logic [7:0][3:0] queue_waiting;       // [port][bank], holds an event in the next cycle if not popped
  logic [7:0][3:0] queue_staying;       // holds an event in the next cycle if popped
  logic [7:0][3:0] queue_pop;
  logic [7:0][3:0] queue_full;
  entry_t [7:0][3:0] queue_head;

  // INPUTS
  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_input

    // Edge and skid registers
    // The ready to the partition is a flop. An event taken while the edge
    // register is held goes to the skid register, and ready falls until the
    // skid register has moved on, so no event is lost and none waits for a
    // ready that depends on the queues.
    logic       edge_valid;
    logic [1:0] edge_bank;
    entry_t     edge_entry;
    logic       edge_leave;
    logic       edge_load;
    logic       edge_clk;
    logic       skid_valid;
    logic       skid_valid_next;
    logic [1:0] skid_bank;
    entry_t     skid_entry;
    logic       skid_clk;
    logic       take;
    logic       ready;

    assign edge_leave = edge_valid & ~queue_full[port][edge_bank];
    assign edge_load = ~edge_valid | edge_leave;
    assign take = in_valid[port] & ready;
    assign skid_valid_next = skid_valid ? ~edge_load : take & ~edge_load;
    assign in_ready[port] = ready;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        edge_valid <= 1'b0;
        skid_valid <= 1'b0;
        ready <= 1'b0;
      end else begin
        edge_valid <= ~edge_load | skid_valid | take;
        skid_valid <= skid_valid_next;
        ready <= ~skid_valid_next;
      end
    end

    fpc_clkgate u_skid_gate (
      .clk_in      (clk),
      .enable      (~skid_valid),
      .test_enable (scan_en),
      .clk_out     (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
      skid_bank <= bank_of(in_context[port]);
      skid_entry <= {in_opcode[port], in_context[port][9:2], in_lane[port], in_tag[port], in_seq[port],
                     core_time[STAMP_BITS-1:0]};
    end

    fpc_clkgate u_edge_gate (
      .clk_in      (clk),
      .enable      (edge_load),
      .test_enable (scan_en),
      .clk_out     (edge_clk)
    );

    always_ff @(posedge edge_clk) begin
      if (skid_valid) begin
        edge_bank <= skid_bank;
        edge_entry <= skid_entry;
      end else begin
        edge_bank <= bank_of(in_context[port]);
        edge_entry <= {in_opcode[port], in_context[port][9:2], in_lane[port], in_tag[port], in_seq[port],
                       core_time[STAMP_BITS-1:0]};
      end
    end

    // Per-bank queues
    for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_queue
      logic [1:0] write_ptr;
      logic [1:0] read_ptr;
      logic [2:0] count;
      logic [2:0] count_next;
      logic       write;
      entry_t     storage [DEPTH];

      assign write = edge_valid & (edge_bank == 2'(bank)) & ~count[2];
      assign count_next = count + {2'b0, write} - {2'b0, queue_pop[port][bank]};

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          write_ptr <= '0;
          read_ptr <= '0;
          count <= '0;
        end else begin
          write_ptr <= write_ptr + {1'b0, write};
          read_ptr <= read_ptr + {1'b0, queue_pop[port][bank]};
          count <= count_next;
        end
      end

      for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
        logic   slot_clk;
        entry_t slot_entry;

        fpc_clkgate u_slot_gate (
          .clk_in      (clk),
          .enable      (write & (write_ptr == 2'(slot))),
          .test_enable (scan_en),
          .clk_out     (slot_clk)
        );

        always_ff @(posedge slot_clk) begin
          slot_entry <= edge_entry;
        end

        assign storage[slot] = slot_entry;
      end

      // Both outcomes of the bank's pop are decoded ahead of the grant.
      assign queue_waiting[port][bank] = (count != 3'd0) | write;
      assign queue_staying[port][bank] = count[2] | count[1] | (count[0] & write);
      assign queue_full[port][bank] = count[2];
      assign queue_head[port][bank] = storage[read_ptr];
    end
  end

  // Upper part of the core time as it stood before the low bits last wrapped,
  // for stamps taken before that wrap. It is saved rather than computed, to
  // keep a borrow chain off the bank output path.
  logic [31:STAMP_BITS] time_high;
  logic [31:STAMP_BITS] time_high_before;

  assign time_high = core_time[31:STAMP_BITS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      time_high_before <= '1;
    end else if (&core_time[STAMP_BITS-1:0]) begin
      time_high_before <= time_high;
    end
  end

  // The full time of a held event is rebuilt after the output register, from
  // the time as it stood when the event was taken. This is exact because a
  // bank takes its event in every cycle that one is held.
  logic [STAMP_BITS-1:0] taken_low;
  logic [31:STAMP_BITS]  taken_high;
  logic [31:STAMP_BITS]  taken_high_before;

  always_ff @(posedge clk) begin
    taken_low <= core_time[STAMP_BITS-1:0];
    taken_high <= time_high;
    taken_high_before <= time_high_before;
  end

  // BANK ARBITERS
  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    logic [7:0]  request_next;
    logic [7:0]  pointer_mask;
    logic [7:0]  request_after;
    logic [7:0]  pick_after;
    logic [7:0]  pick_any;
    logic [7:0]  grant_next;
    logic [7:0]  grant_after_next;
    logic [2:0]  grant_port_next;
    logic [2:0]  port_after;
    logic [2:0]  port_any;
    logic [7:0]  grant;                  // one-hot, decided in the cycle before
    logic [7:0]  grant_after;            // ports above the granted one
    logic [7:0]  last_after;             // ports above the last one that was taken
    logic [2:0]  grant_port;
    logic        out_free;
    logic        out_clk;
    entry_t      selected;

    for (genvar port = 0; port < NUM_PORTS; port++) begin : g_request
      assign queue_pop[port][bank] = grant[port] & out_free;
      assign request_next[port] = queue_pop[port][bank] ? queue_staying[port][bank] : queue_waiting[port][bank];
    end

    assign out_free = ~out_valid[bank] | out_ready[bank];

    // Round robin: the first requester above the last one taken, else the
    // lowest. The grant is decided a cycle ahead, from the queue counts and
    // last port that the next cycle will have, so the output register sees
    // only a select. The last port is kept as a mask of the ports above it.
    assign pointer_mask = ((|grant) & out_free) ? grant_after : last_after;
    assign request_after = request_next & pointer_mask;

    always_comb begin
      pick_after = '0;
      pick_any = '0;
      port_after = '0;
      port_any = '0;
      for (int port = NUM_PORTS - 1; port >= 0; port--) begin
        if (request_after[port]) begin
          pick_after = '0;
          pick_after[port] = 1'b1;
          port_after = 3'(port);
        end
        if (request_next[port]) begin
          pick_any = '0;
          pick_any[port] = 1'b1;
          port_any = 3'(port);
        end
      end
    end

    assign grant_next = (|request_after) ? pick_after : pick_any;
    assign grant_port_next = (|request_after) ? port_after : port_any;

    always_comb begin
      grant_after_next = '0;
      for (int port = 0; port < NUM_PORTS; port++) begin
        if (port > 0) begin
          grant_after_next[port] = grant_after_next[port - 1] | grant_next[port - 1];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        grant <= '0;
        grant_after <= '0;
        grant_port <= '0;
        last_after <= 8'hfe;
      end else begin
        grant <= grant_next;
        grant_after <= grant_after_next;
        grant_port <= grant_port_next;
        last_after <= pointer_mask;
      end
    end

    always_comb begin
      selected = '0;
      for (int port = 0; port < NUM_PORTS; port++) begin
        selected = selected | (queue_head[port][bank] & {ENTRY_BITS{grant[port]}});
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_valid[bank] <= 1'b0;
      end else if (out_free) begin
        out_valid[bank] <= |grant;
      end
    end

    fpc_clkgate u_out_gate (
      .clk_in      (clk),
      .enable      (out_free),
      .test_enable (scan_en),
      .clk_out     (out_clk)
    );

    logic [3:0]  held_opcode;
    logic [9:2]  held_context;          // bits 1:0 follow from the bank
    logic [3:0]  held_lane;
    logic [15:0] held_tag;
    logic [15:0] held_seq;
    logic [2:0]  held_port;
    logic [STAMP_BITS-1:0] held_stamp;

    always_ff @(posedge out_clk) begin
      held_opcode <= selected[ENTRY_BITS-1 -: 4];
      held_context <= selected[ENTRY_BITS-5 -: 8];
      held_lane <= selected[ENTRY_BITS-13 -: 4];
      held_tag <= selected[ENTRY_BITS-17 -: 16];
      held_seq <= selected[ENTRY_BITS-33 -: 16];
      held_port <= grant_port;
      held_stamp <= selected[STAMP_BITS-1:0];
    end

    assign out_opcode[bank] = held_opcode;
    assign out_context[bank] = {held_context, 2'(bank) ^ bank_of({held_context, 2'b00})};
    assign out_lane[bank] = held_lane;
    assign out_tag[bank] = held_tag;
    assign out_seq[bank] = held_seq;
    assign out_port[bank] = held_port;
    assign out_time[bank] = {(held_stamp > taken_low) ? taken_high_before : taken_high, held_stamp};

    // The stamp rebuilds rely on the bank taking an event every cycle.
    bank_never_stalls : assert property (@(posedge clk) disable iff (!rst_n) out_valid[bank] |-> out_ready[bank]);
  end

endmodule
