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

  logic [7:0][3:0] queue_nonempty;      // [port][bank]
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
      logic       write;
      entry_t     storage [DEPTH];

      assign write = edge_leave & (edge_bank == 2'(bank));

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          write_ptr <= '0;
          read_ptr <= '0;
          count <= '0;
        end else begin
          write_ptr <= write_ptr + {1'b0, write};
          read_ptr <= read_ptr + {1'b0, queue_pop[port][bank]};
          count <= count + {2'b0, write} - {2'b0, queue_pop[port][bank]};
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

      assign queue_nonempty[port][bank] = count != 3'd0;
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

  // BANK ARBITERS
  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    logic [7:0]  request;
    logic [7:0]  grant;
    logic [2:0]  grant_port;
    logic [2:0]  last_port;
    logic        out_free;
    logic        out_clk;
    entry_t      selected;
    logic [STAMP_BITS-1:0] stamp;
    logic [1:0]  low_context;

    for (genvar port = 0; port < NUM_PORTS; port++) begin : g_request
      assign request[port] = queue_nonempty[port][bank];
      assign queue_pop[port][bank] = grant[port] & out_free;
    end

    assign out_free = ~out_valid[bank] | out_ready[bank];

    // Round robin: the first requester after the last one granted.
    always_comb begin
      grant = '0;
      grant_port = '0;
      for (int step = 8; step >= 1; step--) begin
        if (request[3'(last_port + 3'(step))]) begin
          grant = '0;
          grant[3'(last_port + 3'(step))] = 1'b1;
          grant_port = 3'(last_port + 3'(step));
        end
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
        last_port <= '0;
      end else if (out_free) begin
        out_valid[bank] <= |request;
        last_port <= (|request) ? grant_port : last_port;
      end
    end

    fpc_clkgate u_out_gate (
      .clk_in      (clk),
      .enable      (out_free),
      .test_enable (scan_en),
      .clk_out     (out_clk)
    );

    assign stamp = selected[STAMP_BITS-1:0];
    assign low_context = 2'(bank) ^ bank_of({selected[ENTRY_BITS-5 -: 8], 2'b00});

    logic [3:0]  held_opcode;
    logic [9:0]  held_context;
    logic [3:0]  held_lane;
    logic [15:0] held_tag;
    logic [15:0] held_seq;
    logic [2:0]  held_port;
    logic [31:0] held_time;

    always_ff @(posedge out_clk) begin
      held_opcode <= selected[ENTRY_BITS-1 -: 4];
      held_context <= {selected[ENTRY_BITS-5 -: 8], low_context};
      held_lane <= selected[ENTRY_BITS-13 -: 4];
      held_tag <= selected[ENTRY_BITS-17 -: 16];
      held_seq <= selected[ENTRY_BITS-33 -: 16];
      held_port <= grant_port;
      held_time <= {(stamp > core_time[STAMP_BITS-1:0]) ? time_high_before : time_high, stamp};
    end

    assign out_opcode[bank] = held_opcode;
    assign out_context[bank] = held_context;
    assign out_lane[bank] = held_lane;
    assign out_tag[bank] = held_tag;
    assign out_seq[bank] = held_seq;
    assign out_port[bank] = held_port;
    assign out_time[bank] = held_time;

    // The stamp rebuild above relies on the bank taking an event every cycle.
    bank_never_stalls : assert property (@(posedge clk) disable iff (!rst_n) out_valid[bank] |-> out_ready[bank]);
  end

endmodule
