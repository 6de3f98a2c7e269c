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
  input  logic       update_aged,     // the stored entry was aged out and not yet counted

  output logic [1:0] aged_count       // entries aged out, counted for AGED_OUT
);

  // Each entry is free (valid 0, mark 0), live (1, 0), marked (1, 1) or
  // aged out and still to be counted (0, 1).
  logic [255:0][1:0] entry_valid;
  logic [255:0][1:0] entry_mark;

  // TICK
  // A tick comes when the count's low (age_shift + 10) bits are all ones.
  logic [40:0] age_count;
  logic [40:0] age_mask;
  logic [5:0]  age_bit;

  assign age_bit = {1'b0, age_shift} + 6'd9;

  always_comb begin
    for (int index = 0; index < 41; index++) begin
      age_mask[index] = 6'(index) <= age_bit;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !age_enable) begin
      age_count <= '0;
      age_tick <= 1'b0;
    end else begin
      age_count <= age_count + 41'd1;
      age_tick <= &(age_count | ~age_mask);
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
          entry_mark[set][way] <= update_store & age_tick;
        end else if (age_tick) begin
          entry_valid[set][way] <= entry_valid[set][way] & ~entry_mark[set][way];
          entry_mark[set][way] <= entry_valid[set][way];
        end
      end
    end
  end

  assign read_valid = entry_valid[read_set];
  assign read_mark = entry_mark[read_set];

  // AGED-OUT COUNT
  // A sweep after each tick counts the entries that the tick freed, one set a
  // cycle. Ticks are at least 1024 cycles apart, so the sweep of 256 cycles is
  // over before the next tick clears the marks it counts. A message stored
  // into such an entry ahead of the sweep counts it instead. The sweep skips
  // an entry that is updated in the same cycle, since a tick can leave a
  // matched entry aged out for the cycle before its free.
  logic       sweep_active;
  logic [7:0] sweep_set;
  logic [1:0] sweep_hit;
  logic       store_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b0;
      sweep_set <= '0;
    end else if (age_tick) begin
      sweep_active <= 1'b1;
      sweep_set <= '0;
    end else if (sweep_active) begin
      sweep_active <= sweep_set != 8'd255;
      sweep_set <= sweep_set + 8'd1;
    end
  end

  always_comb begin
    for (int way = 0; way < 2; way++) begin
      sweep_hit[way] = sweep_active
                     & ~entry_valid[sweep_set][way]
                     & entry_mark[sweep_set][way]
                     & ~(update_valid & update_set == sweep_set & update_way == 1'(way));
    end
  end

  assign store_hit = update_valid & update_store & update_aged & sweep_active & (update_set >= sweep_set);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aged_count <= '0;
    end else begin
      aged_count <= {1'b0, sweep_hit[0]} + {1'b0, sweep_hit[1]} + {1'b0, store_hit};
    end
  end

  // CHECKS
  tick_after_sweep : assert property (@(posedge clk) disable iff (!rst_n) age_tick |-> !sweep_active);

endmodule
