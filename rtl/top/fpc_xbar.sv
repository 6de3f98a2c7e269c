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

  // An event waits at most 9 cycles at the edge and 8 cycles for each entry
  // ahead of it (round robin over eight queues, a bank that never stalls), so
  // 6 low bits of its stamp are enough to rebuild the full core time.
  localparam int STAMP_BITS = 6;

  // Queue entry: opcode, context bits 9:2, lane, tag, seq and stamp. The
  // bank number restores context bits 1:0, and the queue gives the port.
  localparam int ENTRY_BITS = 4 + 8 + 4 + 16 + 16 + STAMP_BITS;

  typedef logic [ENTRY_BITS-1:0] entry_t;

  logic [7:0][3:0] queue_waiting;       // [port][bank], holds an event in the next cycle
  logic [7:0][3:0] queue_pop;
  logic [7:0][3:0] queue_full;
  entry_t [7:0][3:0] queue_head;

  // INPUTS
  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_input

    // Edge register
    logic       edge_valid;
    logic [1:0] edge_bank;
    entry_t     edge_entry;
    logic       edge_leave;
    logic       edge_clk;

    assign edge_leave = edge_valid & ~queue_full[port][edge_bank];
    assign in_ready[port] = ~edge_valid | edge_leave;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        edge_valid <= 1'b0;
      end else begin
        edge_valid <= (in_valid[port] & in_ready[port]) | (edge_valid & ~edge_leave);
      end
    end

    fpc_clkgate u_edge_gate (
      .clk_in      (clk),
      .enable      (in_ready[port]),
      .test_enable (scan_en),
      .clk_out     (edge_clk)
    );

    always_ff @(posedge edge_clk) begin
      edge_bank <= bank_of(in_context[port]);
      edge_entry <= {in_opcode[port], in_context[port][9:2], in_lane[port], in_tag[port], in_seq[port],
                     core_time[STAMP_BITS-1:0]};
    end

    // Per-bank queues
    for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_queue
      logic [1:0] write_ptr;
      logic [1:0] read_ptr;
      logic [2:0] count;
      logic [2:0] count_next;
      logic       write;
      entry_t     storage [DEPTH];

      assign write = edge_leave & (edge_bank == 2'(bank));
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

      assign queue_waiting[port][bank] = count_next != 3'd0;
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
    logic [7:0]  grant_next;
    logic [2:0]  grant_port_next;
    logic [2:0]  last_next;
    logic [7:0]  grant;                  // one-hot, decided in the cycle before
    logic [2:0]  grant_port;
    logic [2:0]  last_port;
    logic        out_free;
    logic        out_clk;
    entry_t      selected;
    logic [1:0]  low_context;

    for (genvar port = 0; port < NUM_PORTS; port++) begin : g_request
      assign request_next[port] = queue_waiting[port][bank];
      assign queue_pop[port][bank] = grant[port] & out_free;
    end

    assign out_free = ~out_valid[bank] | out_ready[bank];

    // Round robin: the first requester after the last one granted. The grant
    // is decided a cycle ahead, from the queue counts and last port that the
    // next cycle will have, so the output register sees only a select.
    assign last_next = ((|grant) & out_free) ? grant_port : last_port;

    always_comb begin
      grant_next = '0;
      grant_port_next = '0;
      for (int step = 8; step >= 1; step--) begin
        if (request_next[3'(last_next + 3'(step))]) begin
          grant_next = '0;
          grant_next[3'(last_next + 3'(step))] = 1'b1;
          grant_port_next = 3'(last_next + 3'(step));
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        grant <= '0;
        grant_port <= '0;
        last_port <= '0;
      end else begin
        grant <= grant_next;
        grant_port <= grant_port_next;
        last_port <= last_next;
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

    assign low_context = 2'(bank) ^ bank_of({selected[ENTRY_BITS-5 -: 8], 2'b00});

    logic [3:0]  held_opcode;
    logic [9:0]  held_context;
    logic [3:0]  held_lane;
    logic [15:0] held_tag;
    logic [15:0] held_seq;
    logic [2:0]  held_port;
    logic [STAMP_BITS-1:0] held_stamp;

    always_ff @(posedge out_clk) begin
      held_opcode <= selected[ENTRY_BITS-1 -: 4];
      held_context <= {selected[ENTRY_BITS-5 -: 8], low_context};
      held_lane <= selected[ENTRY_BITS-13 -: 4];
      held_tag <= selected[ENTRY_BITS-17 -: 16];
      held_seq <= selected[ENTRY_BITS-33 -: 16];
      held_port <= grant_port;
      held_stamp <= selected[STAMP_BITS-1:0];
    end

    assign out_opcode[bank] = held_opcode;
    assign out_context[bank] = held_context;
    assign out_lane[bank] = held_lane;
    assign out_tag[bank] = held_tag;
    assign out_seq[bank] = held_seq;
    assign out_port[bank] = held_port;
    assign out_time[bank] = {(held_stamp > taken_low) ? taken_high_before : taken_high, held_stamp};

    // The stamp rebuilds rely on the bank taking an event every cycle.
    bank_never_stalls : assert property (@(posedge clk) disable iff (!rst_n) out_valid[bank] |-> out_ready[bank]);
  end

endmodule
