// Valid and age flags of the outstanding-message table, with the age tick.
module fpc_bank_table (
  input  logic       clk,
  input  logic       rst_n,

  // AGEING CONTROL
  input  logic       age_enable,
  input  logic [4:0] age_shift,
  output logic       age_tick,        // the tick acts on the flags at the end of this cycle

  // LOOKUP
  input  logic [7:0] read_set,
  output logic [1:0] read_valid,
  output logic [1:0] read_mark,

  // UPDATE BY ONE EVENT A CYCLE
  input  logic       update_valid,
  input  logic [7:0] update_set,
  input  logic       update_way,
  input  logic       update_store,    // 1 stores a message, 0 frees a matched entry
  input  logic       update_live,     // the freed entry is still valid as the free lands
  input  logic       update_marked,   // and is marked

  output logic [9:0] aged_count       // entries aged out, counted for AGED_OUT
);

  // Each entry is free (valid 0, mark 0), live (1, 0), marked (1, 1) or
  // aged out (0, 1) until the next tick or store.
  logic [255:0][1:0] entry_valid;
  logic [255:0][1:0] entry_mark;

  // TICK
  // A tick comes when the count's low (age_shift + 10) bits are all ones.
  // Each group of 16 sets has its own copy of the tick, to keep the fanout
  // of one flop off the 1,024 flags.
  logic [40:0] age_count;
  logic [40:0] age_mask;
  logic [5:0]  age_bit;
  logic        tick_next;
  logic [15:0] group_tick;

  assign age_bit = {1'b0, age_shift} + 6'd9;

  always_comb begin
    for (int index = 0; index < 41; index++) begin
      age_mask[index] = 6'(index) <= age_bit;
    end
  end

  assign tick_next = &(age_count | ~age_mask);

  always_ff @(posedge clk) begin
    if (!rst_n || !age_enable) begin
      age_count <= '0;
      age_tick <= 1'b0;
      group_tick <= '0;
    end else begin
      age_count <= age_count + 41'd1;
      age_tick <= tick_next;
      group_tick <= {16{tick_next}};
    end
  end

  // FLAGS
  // An update comes from an event that is older than a tick in the same
  // cycle, so the tick then marks a stored entry.
  always_ff @(posedge clk) begin
    for (int set = 0; set < 256; set++) begin
      for (int way = 0; way < 2; way++) begin
        if (!rst_n) begin
          entry_valid[set][way] <= 1'b0;
          entry_mark[set][way] <= 1'b0;
        end else if (update_valid && update_set == 8'(set) && update_way == 1'(way)) begin
          entry_valid[set][way] <= update_store;
          entry_mark[set][way] <= update_store & group_tick[set / 16];
        end else if (group_tick[set / 16]) begin
          entry_valid[set][way] <= entry_valid[set][way] & ~entry_mark[set][way];
          entry_mark[set][way] <= entry_valid[set][way];
        end
      end
    end
  end

  assign read_valid = entry_valid[read_set];
  assign read_mark = entry_mark[read_set];

  // ENTRY COUNTS
  // The live and marked entries are counted as the flags change, so that a
  // tick frees the marked count at once. The count of the tick is taken one
  // cycle later, less a matched entry that the tick aged out the cycle
  // before its free landed, because its acknowledgment came first.
  logic [9:0] live_count;               // valid and not marked
  logic [9:0] marked_count;             // valid and marked
  logic [9:0] live_left;
  logic [9:0] marked_left;
  logic       free_live;
  logic       free_marked;
  logic       free_aged;
  logic       store;
  logic [9:0] tick_aged;

  assign store = update_valid & update_store;
  assign free_live = update_valid & ~update_store & update_live & ~update_marked;
  assign free_marked = update_valid & ~update_store & update_live & update_marked;
  assign free_aged = update_valid & ~update_store & ~update_live;
  assign live_left = live_count - {9'd0, free_live};
  assign marked_left = marked_count - {9'd0, free_marked};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live_count <= '0;
      marked_count <= '0;
      tick_aged <= '0;
      aged_count <= '0;
    end else begin
      if (age_tick) begin
        live_count <= '0;
        marked_count <= live_left + {9'd0, store};
        tick_aged <= marked_left;
      end else begin
        live_count <= live_left + {9'd0, store};
        marked_count <= marked_left;
        tick_aged <= '0;
      end
      aged_count <= tick_aged - {9'd0, free_aged};
    end
  end

  // CHECKS
  live_counted : assert property (@(posedge clk) disable iff (!rst_n)
    live_count == 10'($countones(entry_valid & ~entry_mark)));
  marked_counted : assert property (@(posedge clk) disable iff (!rst_n)
    marked_count == 10'($countones(entry_valid & entry_mark)));
  aged_after_tick : assert property (@(posedge clk) disable iff (!rst_n)
    free_aged |-> tick_aged != '0);

endmodule
