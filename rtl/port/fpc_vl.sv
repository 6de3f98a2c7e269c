// Virtual lane tracking: tags each flit of a released pair with its lane, index, head and tail.
module fpc_vl
  import fpc_pkg::*;
#(
  parameter int NUM_VL = 12
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              pair_valid,
  input  logic [129:0]      pair_data,
  input  logic              pair_damage,     // marks every open packet, before this pair

  output logic [1:0]        flit_pkt,        // head or data flit of an open packet
  output logic [1:0]        flit_head,
  output logic [1:0]        flit_tail,       // tail of an undamaged packet, to be checked
  output logic [1:0][3:0]   flit_lane,
  output logic [1:0][4:0]   flit_index,      // 16 stands for every flit past the buffer
  output logic [1:0]        flit_head_pos,   // pair position of the packet's head
  output logic [1:0][63:0]  flit_word,
  output logic [1:0]        frame_errors
);

  typedef struct packed {
    logic       open;
    logic       damaged;
    logic [7:0] remain;     // flits still to come, this one included
    logic [4:0] index;      // index of the next flit, held at 16
    logic       head_pos;
  } lane_state_t;

  typedef struct packed {
    logic       touch;      // the flit writes its lane's state
    logic [3:0] lane;
    logic       cur_valid;
    logic [3:0] cur_lane;
    logic       frame_error;
  } route_t;

  typedef struct packed {
    lane_state_t state;
    logic        pkt;
    logic        head;
    logic        tail;
    logic [4:0]  index;
    logic        head_pos;
    logic        frame_error;
  } update_t;

  // FLIT DECODE
  // A flit takes the current lane unless it is a head or a marker. The lane of
  // either comes from the flit itself, so the route is known before any state
  // is read.
  function automatic route_t route_flit(input logic [64:61] kind, input logic [3:0] head_lane, input logic [3:0] marker_lane,
                                        input logic cur_valid, input logic [3:0] cur_lane);
    route_t     route;
    logic       is_head;
    logic       is_marker;
    logic       is_data;
    logic [3:0] named_lane;
    logic       named_ok;

    is_head = kind[64] && kind[63:61] == KIND_HEAD;
    is_marker = kind[64] && kind[63:61] == KIND_MARKER;
    is_data = !kind[64];
    named_lane = is_head ? head_lane : marker_lane;
    named_ok = named_lane < 4'(NUM_VL);

    route.cur_valid = cur_valid;
    route.cur_lane = cur_lane;
    route.frame_error = (kind[64] && kind[63:61] != KIND_IDLE && !is_head && !is_marker) || (is_data && !cur_valid);
    if (is_head || is_marker) begin
      route.cur_valid = named_ok;
      route.cur_lane = named_lane;
      route.frame_error = !named_ok;
    end
    route.lane = route.cur_lane;
    route.touch = (is_head && named_ok) || (is_data && cur_valid);
    return route;
  endfunction

  // LANE UPDATE
  function automatic update_t update_flit(input logic control, input logic [7:0] length, input logic position,
                                          input lane_state_t state);
    update_t    update;
    logic       length_ok;
    logic       last;

    length_ok = length >= 8'(MIN_LENGTH);
    last = state.remain == 8'd1;

    update.state = state;
    update.pkt = 1'b0;
    update.head = 1'b0;
    update.tail = 1'b0;
    update.index = state.index;
    update.head_pos = state.head_pos;
    update.frame_error = 1'b0;

    if (control) begin
      // One framing error is counted for the flit, also when its head
      // both cuts an open packet and has a bad length.
      update.state.open = length_ok;
      update.state.damaged = 1'b0;
      update.state.remain = length - 8'd1;
      update.state.index = 5'd1;
      update.state.head_pos = position;
      update.pkt = length_ok;
      update.head = length_ok;
      update.index = 5'd0;
      update.head_pos = position;
      update.frame_error = state.open || !length_ok;
    end else if (state.open) begin
      update.state.open = !last;
      update.state.remain = state.remain - 8'd1;
      update.state.index = state.index + 5'(!state.index[4]);
      update.pkt = 1'b1;
      update.tail = last && !state.damaged;
      update.frame_error = last && state.damaged;
    end else begin
      update.frame_error = 1'b1;
    end
    return update;
  endfunction

  lane_state_t lanes [NUM_VL];
  logic        cur_valid;
  logic [3:0]  cur_lane;

  route_t      route0;
  route_t      route1;

  logic [129:0]      step_data;
  logic              step_valid;
  logic              step_damage;
  logic [1:0][3:0]   step_lane;
  logic [1:0]        step_touch;
  logic [1:0]        step_route_error;
  logic [NUM_VL-1:0] step_select0;      // one-hot lane of flit 0, if it touches one
  logic [NUM_VL-1:0] step_select1;
  logic              step_same;         // both flits touch one lane

  logic [64:0] flit0;
  logic [64:0] flit1;
  lane_state_t read0;
  lane_state_t read1;
  lane_state_t state1;
  update_t     update0;
  update_t     update1;

  // ROUTES
  // The current lane follows heads and markers alone, so it runs a cycle
  // ahead of the lane records and keeps the lane decode off their loop.
  assign route0 = route_flit(pair_data[64:61], pair_data[H0_LANE_LSB +: 4], pair_data[3:0], cur_valid, cur_lane);
  assign route1 = route_flit(pair_data[129:126], pair_data[65 + H0_LANE_LSB +: 4], pair_data[68:65],
                             route0.cur_valid, route0.cur_lane);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_valid <= 1'b0;
      step_valid <= 1'b0;
      step_damage <= 1'b0;
      step_touch <= '0;
      step_select0 <= '0;
      step_select1 <= '0;
    end else begin
      if (pair_valid) begin
        cur_valid <= route1.cur_valid;
      end
      step_valid <= pair_valid;
      step_damage <= pair_damage;
      step_touch <= {pair_valid && route1.touch, pair_valid && route0.touch};
      for (int lane = 0; lane < NUM_VL; lane++) begin
        step_select0[lane] <= pair_valid && route0.touch && route0.lane == 4'(lane);
        step_select1[lane] <= pair_valid && route1.touch && route1.lane == 4'(lane);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pair_valid) begin
      cur_lane <= route1.cur_lane;
    end
    step_data <= pair_data;
    step_lane <= {route1.lane, route0.lane};
    step_route_error <= {route1.frame_error, route0.frame_error};
    step_same <= route0.touch && route1.lane == route0.lane;
  end

  assign flit0 = step_data[64:0];
  assign flit1 = step_data[129:65];

  // STATE READS
  // A damage mark applies before the pair, so it is folded into the reads.
  always_comb begin
    read0 = '0;
    read1 = '0;
    for (int lane = 0; lane < NUM_VL; lane++) begin
      read0 = read0 | (step_select0[lane] ? lanes[lane] : '0);
      read1 = read1 | (step_select1[lane] ? lanes[lane] : '0);
    end
    read0.damaged = read0.damaged || step_damage;
    read1.damaged = read1.damaged || step_damage;
  end

  assign update0 = update_flit(flit0[64], flit0[H0_LEN_LSB +: 8], 1'b0, read0);

  // Flit 1 sees flit 0's update when both touch one lane.
  assign state1 = step_same ? update0.state : read1;
  assign update1 = update_flit(flit1[64], flit1[H0_LEN_LSB +: 8], 1'b1, state1);

  // STATE WRITES
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < NUM_VL; lane++) begin
      if (!rst_n) begin
        lanes[lane].open <= 1'b0;
      end else if (step_select1[lane]) begin
        lanes[lane] <= update1.state;
      end else if (step_select0[lane]) begin
        lanes[lane] <= update0.state;
      end else if (step_damage) begin
        lanes[lane].damaged <= 1'b1;
      end
    end
  end

  // FLIT TAGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flit_pkt <= '0;
      flit_head <= '0;
      flit_tail <= '0;
      frame_errors <= '0;
    end else begin
      flit_pkt <= {step_touch[1] && update1.pkt, step_touch[0] && update0.pkt};
      flit_head <= {step_touch[1] && update1.head, step_touch[0] && update0.head};
      flit_tail <= {step_touch[1] && update1.tail, step_touch[0] && update0.tail};
      frame_errors <= 2'(step_valid && (step_touch[0] ? update0.frame_error : step_route_error[0]))
                    + 2'(step_valid && (step_touch[1] ? update1.frame_error : step_route_error[1]));
    end
  end

  always_ff @(posedge clk) begin
    flit_lane <= step_lane;
    flit_index <= {update1.index, update0.index};
    flit_head_pos <= {update1.head_pos, update0.head_pos};
    flit_word <= {flit1[63:0], flit0[63:0]};
  end

endmodule
