// APB completer for the configuration registers, bank counters and port status words.
module fpc_apb
  import fpc_pkg::*;
(
  input  logic         pclk,
  input  logic         pclk_rst_n,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]  apb_paddr,       // bits 1:0 are ignored
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic [7:0]   port_en,
  output logic [7:0]   port_rate,
  output logic [7:0]   port_reset,
  input  logic         core_clk,
  input  logic         core_rst_n,
  output logic         age_enable,
  output logic [4:0]   age_shift,
  output logic [3:0]   count_addr,
  input  logic [127:0] count_data,
  output logic [47:0]  st_addr,         // port p in bits 6p+5:6p
  output logic [7:0]   st_write,
  output logic [255:0] st_wdata,        // port p in bits 32p+31:32p
  output logic [7:0]   st_req,
  input  logic [7:0]   st_ack,
  input  logic [255:0] st_rdata
);

  localparam logic [1:0] KIND_AGE  = 2'd0;
  localparam logic [1:0] KIND_BANK = 2'd1;
  localparam logic [1:0] KIND_PORT = 2'd2;

  localparam logic [4:0] AGE_SHIFT_RESET = 5'd10;
  localparam int NUM_COUNTERS = 10;
  localparam int TIMER_BITS = 10;              // STATUS_TIMEOUT cycles
  localparam logic [TIMER_BITS-1:0] TIMER_LAST = TIMER_BITS'(STATUS_TIMEOUT - 1);
  localparam logic [TIMER_BITS-1:0] BANK_WAIT  = TIMER_BITS'(2);

  // pclk side
  logic        transfer_start;
  logic        transfer_taken;                 // this transfer has been decoded and waits for pready
  logic        is_id;
  logic        is_port_en;
  logic        is_port_rate;
  logic        is_port_reset;
  logic        is_age_ctrl;
  logic        is_bank;
  logic        is_status;
  logic [2:0]  status_port;
  logic        port_blocked;
  logic        needs_core;
  logic        core_wait;                      // this transfer waits for the core side
  logic [4:0]  age_shift_reg;
  logic        age_enable_reg;
  logic        age_dirty;                      // core copy of AGE_CTRL is out of date
  logic        cmd_req;
  logic [1:0]  cmd_kind;
  logic [8:0]  cmd_addr;                       // apb_paddr[10:2]
  logic        cmd_write;
  logic [31:0] cmd_wdata;
  logic        cmd_ack_at_pclk;
  logic        channel_free;
  logic        cmd_done;

  // core_clk side
  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_BANK,
    CORE_PORT,
    CORE_DONE
  } core_state_t;

  core_state_t           core_state;
  logic                  cmd_at_core;
  logic                  cmd_ack;
  logic                  cmd_abandoned;        // pclk side dropped the request while it ran
  logic [31:0]           resp_data;
  logic                  resp_error;
  logic [TIMER_BITS-1:0] timer;
  logic                  timer_done;
  logic [1:0]            cmd_bank;
  logic [2:0]            cmd_port;
  logic [7:0]            ack_seen;             // st_ack, one cycle late
  logic [31:0]           status_data;          // st_rdata of the addressed port, one cycle late
  logic                  port_ack;
  logic                  port_busy;
  logic [7:0]            port_stuck;           // a request timed out and has not cleared
  logic                  port_issued;
  logic                  port_issue;
  logic                  issue_now;            // port_issue, one cycle late
  logic                  port_answered;

  // ADDRESS DECODE
  // A transfer is taken in its setup phase, or in its access phase when the
  // setup phase fell in the last cycle of a reset.
  assign transfer_start = apb_psel && !transfer_taken;
  assign is_id = apb_paddr[11:2] == 10'h000;
  assign is_port_en = apb_paddr[11:2] == 10'h001;
  assign is_port_rate = apb_paddr[11:2] == 10'h002;
  assign is_port_reset = apb_paddr[11:2] == 10'h003;
  assign is_age_ctrl = apb_paddr[11:2] == 10'h004;
  assign is_bank = apb_paddr[11:8] == 4'h1 && apb_paddr[5:2] < 4'(NUM_COUNTERS);
  assign is_status = apb_paddr[11];
  assign status_port = apb_paddr[10:8];
  assign port_blocked = port_reset[status_port] || !port_en[status_port];
  assign needs_core = (is_bank && !apb_pwrite) || (is_status && !port_blocked);

  // COMMAND CHANNEL TO core_clk
  // The acknowledge synchroniser starts high, so after an APB reset alone the
  // pclk side waits to see the core finish any command it still holds.
  fpc_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_sync_cmd_ack (
    .clk      (pclk),
    .rst_n    (pclk_rst_n),
    .data_in  (cmd_ack),
    .data_out (cmd_ack_at_pclk)
  );

  assign channel_free = !cmd_req && !cmd_ack_at_pclk;
  assign cmd_done = cmd_req && cmd_ack_at_pclk;

  // AGE_CTRL is copied to core_clk through the channel after every write and
  // after an APB reset, since that reset leaves the core side's copy alone.
  always_ff @(posedge pclk) begin
    if (!pclk_rst_n) begin
      age_dirty <= 1'b1;
    end else if (transfer_start && is_age_ctrl && apb_pwrite) begin
      age_dirty <= 1'b1;
    end else if (channel_free) begin
      age_dirty <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (!pclk_rst_n) begin
      cmd_req <= 1'b0;
    end else if (cmd_done) begin
      cmd_req <= 1'b0;
    end else if (channel_free && (age_dirty || core_wait)) begin
      cmd_req <= 1'b1;
    end
  end

  // Command fields are held while cmd_req is high and read there on core_clk.
  always_ff @(posedge pclk) begin
    if (channel_free && age_dirty) begin
      cmd_kind <= KIND_AGE;
      cmd_write <= 1'b1;
      cmd_wdata <= {23'd0, age_enable_reg, 3'd0, age_shift_reg};
    end else if (channel_free && core_wait) begin
      cmd_kind <= is_status ? KIND_PORT : KIND_BANK;
      cmd_addr <= apb_paddr[10:2];
      cmd_write <= apb_pwrite;
      cmd_wdata <= apb_pwdata;
    end
  end

  always_ff @(posedge pclk) begin
    if (!pclk_rst_n) begin
      transfer_taken <= 1'b0;
    end else if (transfer_start) begin
      transfer_taken <= 1'b1;
    end else if (apb_psel && apb_penable && apb_pready) begin
      transfer_taken <= 1'b0;
    end
  end

  // REGISTERS AND RESPONSE
  always_ff @(posedge pclk) begin
    if (!pclk_rst_n) begin
      port_en <= '0;
      port_rate <= '0;
      port_reset <= '0;
      age_shift_reg <= AGE_SHIFT_RESET;
      age_enable_reg <= 1'b0;
      core_wait <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_pready <= 1'b0;

      if (transfer_start && needs_core) begin
        core_wait <= 1'b1;
      end else if (transfer_start) begin
        apb_pready <= 1'b1;
        apb_pslverr <= !(is_id || is_port_en || is_port_rate || is_port_reset || is_age_ctrl || is_bank);
        apb_prdata <= '0;
        if (!apb_pwrite && is_id) begin
          apb_prdata <= FPC_ID;
        end
        if (!apb_pwrite && is_port_en) begin
          apb_prdata <= {24'd0, port_en};
        end
        if (!apb_pwrite && is_port_rate) begin
          apb_prdata <= {24'd0, port_rate};
        end
        if (!apb_pwrite && is_port_reset) begin
          apb_prdata <= {24'd0, port_reset};
        end
        if (!apb_pwrite && is_age_ctrl) begin
          apb_prdata <= {23'd0, age_enable_reg, 3'd0, age_shift_reg};
        end
        if (apb_pwrite && is_port_en) begin
          port_en <= apb_pwdata[7:0];
        end
        if (apb_pwrite && is_port_rate) begin
          port_rate <= apb_pwdata[7:0];
        end
        if (apb_pwrite && is_port_reset) begin
          port_reset <= apb_pwdata[7:0];
        end
        if (apb_pwrite && is_age_ctrl) begin
          age_shift_reg <= apb_pwdata[4:0];
          age_enable_reg <= apb_pwdata[8];
        end
      end

      if (cmd_done && cmd_kind != KIND_AGE) begin
        core_wait <= 1'b0;
        apb_pready <= 1'b1;
        apb_pslverr <= resp_error;
        apb_prdata <= cmd_write ? 32'd0 : resp_data;
      end
    end
  end

  // CORE SIDE COMMANDS
  fpc_sync u_sync_cmd_req (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .data_in  (cmd_req),
    .data_out (cmd_at_core)
  );

  assign cmd_bank = cmd_addr[5:4];
  assign cmd_port = cmd_addr[8:6];
  assign timer_done = timer == TIMER_LAST;

  // STATUS RETURN
  // The partitions' st_ack and st_rdata come from flops at their inner edges,
  // up to 400 um away, so both are registered before any decision. st_rdata
  // is taken one cycle after st_ack rises and stays stable while st_ack is 1.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ack_seen <= '0;
    end else begin
      ack_seen <= st_ack;
    end
  end

  always_ff @(posedge core_clk) begin
    status_data <= st_rdata[32*cmd_port +: 32];
  end

  // Port status requests. Each port has its own request, address and data
  // registers, held while its request is high, because a port reads them
  // whenever its synchronised request arrives. After a timeout, or an APB
  // reset that abandons the access, that port's request stays high, and
  // accesses to that port alone fail until it clears.
  assign port_ack = ack_seen[cmd_port];
  assign port_busy = st_req[cmd_port] || port_ack;
  assign port_issue = core_state == CORE_PORT && cmd_at_core && !port_issued && !port_busy && !timer_done;
  assign port_answered = core_state == CORE_PORT && port_issued && port_ack;

  // The request registers sit beside their partitions, so they are loaded
  // from a flop a cycle after the decision. The command fields hold until the
  // core side returns to idle.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      issue_now <= 1'b0;
    end else begin
      issue_now <= port_issue;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      st_req <= '0;
    end else begin
      for (int port = 0; port < NUM_PORTS; port++) begin
        if (issue_now && cmd_port == 3'(port)) begin
          st_req[port] <= 1'b1;
        end else if (ack_seen[port]) begin
          st_req[port] <= 1'b0;
        end
      end
    end
  end

  // Each port's fields are written under a constant index, since some
  // readers of the RTL mis-simulate a part-select write at a variable base.
  always_ff @(posedge core_clk) begin
    for (int port = 0; port < NUM_PORTS; port++) begin
      if (issue_now && cmd_port == 3'(port)) begin
        st_addr[6*port +: 6] <= cmd_addr[5:0];
        st_write[port] <= cmd_write;
        st_wdata[32*port +: 32] <= cmd_wdata;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      port_stuck <= '0;
    end else begin
      for (int port = 0; port < NUM_PORTS; port++) begin
        if (core_state == CORE_PORT && cmd_port == 3'(port) && (timer_done || !cmd_at_core) && !port_answered) begin
          port_stuck[port] <= 1'b1;
        end else if (!st_req[port] && !ack_seen[port]) begin
          port_stuck[port] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_state <= CORE_IDLE;
      cmd_ack <= 1'b0;
      cmd_abandoned <= 1'b0;
      port_issued <= 1'b0;
      timer <= '0;
      count_addr <= '0;
      age_enable <= 1'b0;
      age_shift <= AGE_SHIFT_RESET;
      resp_error <= 1'b0;
    end else begin
      if (core_state != CORE_IDLE && !cmd_at_core) begin
        cmd_abandoned <= 1'b1;
      end

      unique case (core_state)
        CORE_IDLE: begin
          timer <= '0;
          port_issued <= 1'b0;
          if (!cmd_at_core) begin
            cmd_ack <= 1'b0;
          end else if (!cmd_ack && cmd_kind == KIND_AGE) begin
            age_enable <= cmd_wdata[8];
            age_shift <= cmd_wdata[4:0];
            resp_error <= 1'b0;
            core_state <= CORE_DONE;
          end else if (!cmd_ack && cmd_kind == KIND_BANK) begin
            count_addr <= cmd_addr[3:0];
            core_state <= CORE_BANK;
          end else if (!cmd_ack && port_stuck[cmd_port]) begin
            resp_error <= 1'b1;
            core_state <= CORE_DONE;
          end else if (!cmd_ack) begin
            core_state <= CORE_PORT;
          end
        end

        // count_data follows count_addr two cycles later.
        CORE_BANK: begin
          timer <= timer + 1'b1;
          if (timer == BANK_WAIT) begin
            resp_error <= 1'b0;
            core_state <= CORE_DONE;
          end
        end

        CORE_PORT: begin
          timer <= timer + 1'b1;
          if (port_issue) begin
            port_issued <= 1'b1;
          end
          if (port_answered) begin
            resp_error <= 1'b0;
            core_state <= CORE_DONE;
          end else if (timer_done || !cmd_at_core) begin
            resp_error <= 1'b1;
            core_state <= CORE_DONE;
          end
        end

        CORE_DONE: begin
          cmd_ack <= cmd_at_core && !cmd_abandoned;
          cmd_abandoned <= 1'b0;
          core_state <= CORE_IDLE;
        end

        default: begin
          core_state <= CORE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_state == CORE_BANK && timer == BANK_WAIT) begin
      resp_data <= count_data[32*cmd_bank +: 32];
    end else if (port_answered) begin
      resp_data <= status_data;
    end
  end

  // CHECKS
  // The registered copy still equals the port's data when it is taken.
  status_data_stable : assert property (@(posedge core_clk) disable iff (!core_rst_n)
    port_answered |-> status_data == st_rdata[32*cmd_port +: 32]);

endmodule
