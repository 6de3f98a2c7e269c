// Flit buffer: the first 16 flits of each packet in two register files, with the capture slot.
module fpc_flitbuf
  import fpc_pkg::*;
#(
  parameter int NUM_VL = 12
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [1:0]       flit_pkt,
  input  logic [1:0]       flit_tail,
  input  logic [1:0][3:0]  flit_lane,
  input  logic [1:0][4:0]  flit_index,
  input  logic [1:0]       flit_head_pos,
  input  logic [1:0][63:0] flit_word,

  input  logic             tail_good,
  input  logic [7:0]       tail_length,
  input  logic             tail_long,

  input  logic [3:0]       cap_lane,
  input  logic             cap_arm,
  input  logic             cap_release,
  output logic             cap_armed,
  output logic             cap_held,
  output logic [3:0]       cap_held_lane,
  output logic [7:0]       cap_length,
  output logic             cap_long,
  input  logic             cap_read_en,
  input  logic [3:0]       cap_read_flit,
  output logic [63:0]      cap_read_data
);

  localparam int SRAMS = 2;

  logic [3:0]             lane_slot [NUM_VL];
  logic [3:0]             spare_slot;
  logic [3:0]             armed_lane;
  logic [3:0]             held_slot;
  logic                   held_head_pos;

  logic                   tail_at0;
  logic [3:0]             tail_lane;
  logic [3:0]             tail_slot;
  logic                   capture;
  logic [1:0]             write_flit;
  logic [1:0]             write_sram;
  logic [1:0][3:0]        write_slot;
  logic [1:0][6:0]        write_addr;

  logic [SRAMS-1:0]       pend_valid;
  logic [SRAMS-1:0][6:0]  pend_addr;
  logic [SRAMS-1:0][63:0] pend_data;
  logic [SRAMS-1:0]       want0;
  logic [SRAMS-1:0]       want1;
  logic [SRAMS-1:0]       ram_write;
  logic [SRAMS-1:0][6:0]  ram_write_addr;
  logic [SRAMS-1:0][63:0] ram_write_data;
  logic [SRAMS-1:0][63:0] ram_read_data;
  logic [6:0]             ram_read_addr;

  logic                   read_pending;
  logic                   read_select;
  logic                   read_zero;

  // CAPTURE
  // A good tail on the armed lane hands the lane's slot to the capture and
  // gives the lane the spare. A head behind that tail in the same pair
  // already goes to the new slot.
  assign tail_at0 = flit_tail[0];
  assign tail_lane = tail_at0 ? flit_lane[0] : flit_lane[1];
  assign capture = cap_armed && !cap_held && (flit_tail[0] || flit_tail[1]) && tail_good && tail_lane == armed_lane;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cap_armed <= 1'b0;
    end else if (cap_arm) begin
      cap_armed <= 1'b1;
    end else if (capture) begin
      cap_armed <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cap_arm) begin
      armed_lane <= cap_lane;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cap_held <= 1'b0;
      cap_held_lane <= '0;
      cap_length <= '0;
      cap_long <= 1'b0;
    end else if (capture) begin
      cap_held <= 1'b1;
      cap_held_lane <= tail_lane;
      cap_length <= tail_length;
      cap_long <= tail_long;
    end else if (cap_release) begin
      cap_held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      held_head_pos <= tail_at0 ? flit_head_pos[0] : flit_head_pos[1];
    end
  end

  // SLOTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int lane = 0; lane < NUM_VL; lane++) begin
        lane_slot[lane] <= 4'(lane);
      end
      spare_slot <= 4'(NUM_VL);
    end else if (capture) begin
      for (int lane = 0; lane < NUM_VL; lane++) begin
        if (tail_lane == 4'(lane)) begin
          lane_slot[lane] <= spare_slot;
        end
      end
    end else if (cap_release && cap_held) begin
      spare_slot <= held_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      held_slot <= tail_slot;
    end
  end

  // WRITE ADDRESSES
  // Flit i of a packet whose head came in pair position h goes to SRAM
  // (i + h) mod 2, word i / 2 of the lane's slot.
  always_comb begin
    for (int flit = 0; flit < 2; flit++) begin
      write_flit[flit] = flit_pkt[flit] && !flit_index[flit][4];
      write_sram[flit] = flit_index[flit][0] ^ flit_head_pos[flit];
      write_slot[flit] = '0;
      for (int lane = 0; lane < NUM_VL; lane++) begin
        if (flit_lane[flit] == 4'(lane)) begin
          write_slot[flit] = lane_slot[lane];
        end
      end
    end
    tail_slot = tail_at0 ? write_slot[0] : write_slot[1];
    if (capture && tail_at0 && flit_lane[1] == flit_lane[0]) begin
      write_slot[1] = spare_slot;
    end
    for (int flit = 0; flit < 2; flit++) begin
      write_addr[flit] = {write_slot[flit], flit_index[flit][3:1]};
    end
  end

  // WRITE QUEUES
  // A pair can bring two flits for one SRAM only where it changes lane. Every
  // run of flits that is out of step with the pair positions follows an empty
  // slot, so no window of n cycles brings more than n + 1 writes to one SRAM
  // and a single waiting entry is enough. The waiting entry goes first, so
  // writes to a word keep their order.
  always_comb begin
    for (int sram = 0; sram < SRAMS; sram++) begin
      want0[sram] = write_flit[0] && write_sram[0] == 1'(sram);
      want1[sram] = write_flit[1] && write_sram[1] == 1'(sram);
      ram_write[sram] = pend_valid[sram] || want0[sram] || want1[sram];
      if (pend_valid[sram]) begin
        ram_write_addr[sram] = pend_addr[sram];
        ram_write_data[sram] = pend_data[sram];
      end else if (want0[sram]) begin
        ram_write_addr[sram] = write_addr[0];
        ram_write_data[sram] = flit_word[0];
      end else begin
        ram_write_addr[sram] = write_addr[1];
        ram_write_data[sram] = flit_word[1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int sram = 0; sram < SRAMS; sram++) begin
      if (!rst_n) begin
        pend_valid[sram] <= 1'b0;
      end else begin
        pend_valid[sram] <= pend_valid[sram] ? (want0[sram] || want1[sram]) : (want0[sram] && want1[sram]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int sram = 0; sram < SRAMS; sram++) begin
      if (want1[sram] && (pend_valid[sram] || want0[sram])) begin
        pend_addr[sram] <= write_addr[1];
        pend_data[sram] <= flit_word[1];
      end else if (want0[sram]) begin
        pend_addr[sram] <= write_addr[0];
        pend_data[sram] <= flit_word[0];
      end
    end
  end

  // MEMORIES
  assign ram_read_addr = {held_slot, cap_read_flit[3:1]};

  fpc_rf128x64 u_ram0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .write_en   (ram_write[0]),
    .write_addr (ram_write_addr[0]),
    .write_data (ram_write_data[0]),
    .read_en    (cap_read_en),
    .read_addr  (ram_read_addr),
    .read_data  (ram_read_data[0])
  );

  fpc_rf128x64 u_ram1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .write_en   (ram_write[1]),
    .write_addr (ram_write_addr[1]),
    .write_data (ram_write_data[1]),
    .read_en    (cap_read_en),
    .read_addr  (ram_read_addr),
    .read_data  (ram_read_data[1])
  );

  // CAPTURE READ
  // Both SRAMs read the word, and the flit's SRAM is picked when the data
  // arrives. Flits past the held length read as zero.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= cap_read_en;
    end
  end

  always_ff @(posedge clk) begin
    if (cap_read_en) begin
      read_select <= cap_read_flit[0] ^ held_head_pos;
      read_zero <= !cap_held || cap_length <= {4'd0, cap_read_flit};
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      cap_read_data <= read_zero ? 64'h0 : ram_read_data[read_select];
    end
  end

  // WRITE RULES
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int sram = 0; sram < SRAMS; sram++) begin
        assert (!(pend_valid[sram] && want0[sram] && want1[sram]));
      end
    end
  end

endmodule
