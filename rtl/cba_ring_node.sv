// Register ring node with its handshake into the main domain.
module cba_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  output logic        reg_req,
  output logic        reg_write,
  output logic [7:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  input  logic        reg_known
);

  localparam logic [1:0] MODE_FORWARD = 2'd0;
  localparam logic [1:0] MODE_TAKE = 2'd1;
  localparam logic [1:0] MODE_DISCARD = 2'd2;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_CHECK,
    STATE_WAIT,
    STATE_RESPOND
  } state_t;

  localparam logic [1:0] STATUS_DONE = 2'd0;
  localparam logic [1:0] STATUS_REFUSED = 2'd1;
  localparam logic [1:0] STATUS_BAD_COMMAND = 2'd2;
  localparam logic [1:0] STATUS_NO_REGISTER = 2'd3;

  // CROSSINGS
  logic request;          // ring domain
  logic acknowledge;      // main domain
  logic main_ready;       // main domain, out of reset and armed
  logic request_sync;
  logic acknowledge_sync;
  logic main_ready_sync;
  logic ready_seen;       // ring domain, main_ready_sync two ring cycles later
  logic ready_echo_sync;  // main domain, the ring side's view of main_ready

  cba_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  cba_sync u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  cba_sync u_main_ready_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (main_ready),
    .q     (main_ready_sync)
  );

  cba_sync u_ready_echo_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ready_seen),
    .q     (ready_echo_sync)
  );

  // The echo leaves the ring domain one ring cycle after the state machine has acted on the same value
  // of main_ready_sync, so a request that the ring side drops on seeing the main side down reaches the
  // main side before the echo of that view does.
  logic ready_seen_early;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ready_seen_early <= 1'b0;
      ready_seen       <= 1'b0;
    end else begin
      ready_seen_early <= main_ready_sync;
      ready_seen       <= ready_seen_early;
    end
  end

  // RING INPUT
  // The previous valid has no reset and samples the input during a ring reset as well, so a packet
  // already under way when the node leaves reset is not taken for a new one and is discarded whole.
  logic       previous_valid;
  logic [2:0] byte_count;    // index of the next byte of the current packet, saturating
  logic [2:0] position;
  logic [1:0] mode;
  logic [1:0] start_mode;
  logic [1:0] mode_now;
  state_t     state;
  logic       sending;
  logic [2:0] send_position;
  logic       packet_start;
  logic       take_byte;
  logic       taken;

  always_ff @(posedge ring_clk) begin
    previous_valid <= ring_in_valid;
  end

  assign packet_start = ring_in_valid & ~previous_valid;
  assign position = packet_start ? 3'd0 : byte_count;

  always_comb begin
    if (sending) begin
      start_mode = MODE_DISCARD;
    end else if (ring_in_data[7] | (ring_in_data[6:0] != 7'd0)) begin
      start_mode = MODE_FORWARD;
    end else if (state == STATE_IDLE) begin
      start_mode = MODE_TAKE;
    end else begin
      start_mode = MODE_DISCARD;
    end
  end

  assign mode_now = packet_start ? start_mode : mode;
  assign take_byte = ring_in_valid & (mode_now == MODE_TAKE);
  assign taken = take_byte & (position == 3'd6);

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      byte_count <= '0;
      mode       <= MODE_DISCARD;
    end else begin
      if (!ring_in_valid) begin
        byte_count <= '0;
      end else if (position != 3'd7) begin
        byte_count <= position + 3'd1;
      end
      if (ring_in_valid) begin
        mode <= mode_now;
      end
    end
  end

  // HELD REQUEST
  // These registers have no reset and load only while a new request is taken, so a transfer that
  // outlives a ring reset still sees the values it started with.
  logic        held_bad;
  logic        held_write;
  logic [7:0]  held_address;
  logic [31:0] held_data;

  always_ff @(posedge ring_clk) begin
    if (take_byte) begin
      case (position)
        3'd1: begin
          held_bad   <= ring_in_data[7:1] != 7'd0;
          held_write <= ring_in_data[0];
        end
        3'd2: held_address <= ring_in_data;
        3'd3: held_data[31:24] <= ring_in_data;
        3'd4: held_data[23:16] <= ring_in_data;
        3'd5: held_data[15:8] <= ring_in_data;
        3'd6: held_data[7:0] <= ring_in_data;
        default: ;
      endcase
    end
  end

  // ACCESS CONTROL
  logic [1:0]  status;
  logic [31:0] response_data;
  logic [31:0] main_data;
  logic        main_known;
  logic        send_start;

  assign send_start = (state == STATE_RESPOND) & ~sending & ~ring_in_valid & ~ring_out_valid;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      state         <= STATE_IDLE;
      request       <= 1'b0;
      status        <= STATUS_DONE;
      sending       <= 1'b0;
      send_position <= '0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (taken) begin
            state <= STATE_CHECK;
          end
        end
        STATE_CHECK: begin
          if (held_bad) begin
            status <= STATUS_BAD_COMMAND;
            state  <= STATE_RESPOND;
          end else if (!main_ready_sync) begin
            status <= STATUS_REFUSED;
            state  <= STATE_RESPOND;
          end else if (!acknowledge_sync) begin
            request <= 1'b1;
            state   <= STATE_WAIT;
          end
        end
        STATE_WAIT: begin
          if (acknowledge_sync) begin
            request <= 1'b0;
            status  <= main_known ? STATUS_DONE : STATUS_NO_REGISTER;
            state   <= STATE_RESPOND;
          end else if (!main_ready_sync) begin
            request <= 1'b0;
            status  <= STATUS_REFUSED;
            state   <= STATE_RESPOND;
          end
        end
        default: begin
          if (send_start) begin
            sending       <= 1'b1;
            send_position <= 3'd1;
          end else if (sending) begin
            send_position <= send_position + 3'd1;
            if (send_position == 3'd7) begin
              sending <= 1'b0;
              state   <= STATE_IDLE;
            end
          end
        end
      endcase
    end
  end

  // The read data crosses here, qualified by the synchronized acknowledge.
  always_ff @(posedge ring_clk) begin
    if (state == STATE_WAIT && acknowledge_sync && main_known && !held_write) begin
      response_data <= main_data;
    end else if (state == STATE_CHECK || state == STATE_WAIT) begin
      response_data <= held_data;
    end
  end

  // RING OUTPUT
  logic       out_valid_next;
  logic [7:0] out_data_next;

  always_comb begin
    out_valid_next = 1'b0;
    out_data_next = ring_in_data;
    if (send_start) begin
      out_valid_next = 1'b1;
      out_data_next = 8'h80;
    end else if (sending) begin
      out_valid_next = send_position != 3'd7;
      case (send_position)
        3'd1: out_data_next = {6'd0, status};
        3'd2: out_data_next = held_address;
        3'd3: out_data_next = response_data[31:24];
        3'd4: out_data_next = response_data[23:16];
        3'd5: out_data_next = response_data[15:8];
        3'd6: out_data_next = response_data[7:0];
        default: out_data_next = 8'h00;
      endcase
    end else if (ring_in_valid & (mode_now == MODE_FORWARD)) begin
      out_valid_next = 1'b1;
      if (packet_start & ~ring_in_data[7]) begin
        out_data_next = {1'b0, ring_in_data[6:0] - 7'd1};
      end
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
    end else begin
      ring_out_valid <= out_valid_next;
      ring_out_data  <= out_data_next;
    end
  end

  // MAIN SIDE
  // After its reset the main side waits SETTLE_CYCLES, long enough for any view of main_ready that the
  // ring side took before the reset to come back as the echo. It arms only once the echo reads low (the
  // ring side has seen it down, so it raises no request on a stale view and has dropped any request it
  // had raised) and the request reads low. It so never takes a request that was raised or already
  // pending before its reset. The echo trails main_ready by four ring_clk and two clk edges at most,
  // so the wait covers ring_clk periods up to 70 ns (the specification's is 40 ns).
  localparam int SETTLE_CYCLES = 31;
  logic [4:0] settle;
  logic       settled;
  logic       access;

  assign settled = settle == 5'(SETTLE_CYCLES);
  assign access = settled & main_ready & request_sync & ~acknowledge;
  assign reg_req = access;
  assign reg_write = held_write;
  assign reg_addr = held_address;
  assign reg_wdata = held_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle      <= '0;
      main_ready  <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (!settled) begin
        settle <= settle + 5'd1;
      end
      if (settled & ~request_sync & ~ready_echo_sync) begin
        main_ready <= 1'b1;
      end
      if (access) begin
        acknowledge <= 1'b1;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      main_data  <= reg_rdata;
      main_known <= reg_known;
    end
  end

  // CHECKS
  assert property (@(posedge ring_clk) disable iff (!ring_rst_n) !(request && !$past(request)) || !$past(acknowledge_sync));
  assert property (@(posedge ring_clk) disable iff (!ring_rst_n) !(request && $past(request)) || {held_write, held_address, held_data} == $past({held_write, held_address, held_data}));
  assert property (@(posedge ring_clk) disable iff (!ring_rst_n) !sending || !ring_in_valid || mode_now != MODE_FORWARD);
  assert property (@(posedge clk) disable iff (!rst_n) !(reg_req && $past(reg_req)));
  assert property (@(posedge clk) disable iff (!rst_n) !(acknowledge && $past(acknowledge)) || {main_data, main_known} == $past({main_data, main_known}));

endmodule
