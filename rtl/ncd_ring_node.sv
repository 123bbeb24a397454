module ncd_ring_node #(
  parameter logic [3:0] RING_NODE = 4'd1
) (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        test_mode,

  input  logic [15:0] ring_in_data,
  input  logic        ring_in_valid,
  input  logic        ring_in_start,
  output logic [15:0] ring_out_data,
  output logic        ring_out_valid,
  output logic        ring_out_start,

  output logic        req_valid,
  output logic [1:0]  req_kind,
  output logic [15:0] req_addr,
  output logic [15:0] req_data,
  input  logic        req_ready,
  input  logic        resp_valid,
  input  logic        resp_kind,
  input  logic [15:0] resp_data,
  input  logic        resp_error,
  output logic        resp_ready
);

  // request entries, tag in bits 17:16
  localparam logic [1:0] TAG_ADDR  = 2'd0;
  localparam logic [1:0] TAG_WRITE = 2'd1;
  localparam logic [1:0] TAG_READ  = 2'd2;
  localparam logic [1:0] TAG_END   = 2'd3;

  localparam logic [1:0] KIND_WRITE = 2'd0;
  localparam logic [1:0] KIND_READ  = 2'd1;
  localparam logic [1:0] KIND_END   = 2'd2;

  localparam logic [1:0] TX_IDLE = 2'd0;
  localparam logic [1:0] TX_ADDR = 2'd1;
  localparam logic [1:0] TX_DATA = 2'd2;
  localparam logic [1:0] TX_END  = 2'd3;

  // ring side
  logic [1:0]  core_flags_sync;
  logic        request_seen;
  logic        core_reset_seen;
  logic        core_reset_before;
  logic        link_closed;
  logic        link_ack;
  logic        core_down;
  logic        link_open;
  logic        core_down_trigger;
  logic        core_usable;
  logic        ring_clear;

  logic [1:0]  in_op;
  logic        in_own_header;
  logic        forward_now;
  logic        message_end;
  logic        rx_forward;
  logic        rx_wait_addr;
  logic        rx_data;
  logic [5:0]  remaining;
  logic        hdr_write;
  logic [5:0]  hdr_len;
  logic [15:0] address;
  logic        truncated;
  logic        accept_request;
  logic        data_word;
  logic        pending;
  logic        pending_local;

  logic        push_read;
  logic        push_end;
  logic        push;
  logic [17:0] push_entry;
  logic [4:0]  request_used;

  logic [1:0]  tx_state;
  logic [5:0]  tx_count;
  logic        tx_start;
  logic        tx_busy;
  logic        tx_done;
  logic        tx_ready;
  logic        rx_done;
  logic        response_error;
  logic        pop;
  logic [15:0] response_head;
  logic [6:0]  response_available;
  logic        from_core;

  logic        out_valid;
  logic        out_start;
  logic [15:0] out_data;

  // core side
  logic [1:0]  ring_flags_sync;
  logic        ack_seen;
  logic        closed_seen;
  logic        core_in_reset;
  logic        flush_request;
  logic        release_wait;
  logic        closing;
  logic        core_open;
  logic [17:0] request_head;
  logic [4:0]  request_available;
  logic        take;
  logic        take_pop;
  logic        inject_end;
  logic [15:0] core_address;
  logic [5:0]  read_index;
  logic        in_request;
  logic [6:0]  outstanding;
  logic        response_push;
  logic [15:0] response_entry;
  logic [6:0]  response_used;
  logic        response_room;

  // link state, ring side
  ncd_synchronizer #(
    .WIDTH(2)
  ) u_core_flags_sync (
    .clk  (ring_clk),
    .rst_n(ring_rst_n),
    .d    ({flush_request, core_in_reset}),
    .q    (core_flags_sync)
  );

  // scan capture must not depend on the other domain
  assign request_seen    = test_mode ? !ring_rst_n : core_flags_sync[1];
  assign core_reset_seen = test_mode ? !ring_rst_n : core_flags_sync[0];

  assign link_open         = !link_closed && !link_ack && !core_down;
  assign core_down_trigger = (core_reset_seen && !core_reset_before) || (link_open && request_seen);
  assign core_usable       = !core_down_trigger && (!core_down || (link_ack && !core_reset_seen));
  assign ring_clear        = core_down && !link_ack && request_seen && !pending;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      core_reset_before <= 1'b0;
    end else begin
      core_reset_before <= core_reset_seen;
    end
  end

  // once both sides are cleared and the core is out of reset, requests may queue before the handshake ends
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      link_closed <= 1'b1;
      link_ack    <= 1'b0;
      core_down   <= 1'b0;
    end else if (!core_down && core_down_trigger) begin
      link_closed <= 1'b0;
      link_ack    <= 1'b0;
      core_down   <= 1'b1;
    end else if (ring_clear) begin
      link_ack    <= 1'b1;
    end else if (link_closed && request_seen) begin
      link_closed <= 1'b0;
      link_ack    <= 1'b1;
    end else if (link_ack && !request_seen) begin
      link_ack    <= 1'b0;
      core_down   <= 1'b0;
    end
  end

  // receive
  assign in_op         = ring_in_data[15:14];
  assign in_own_header = ring_in_start && (in_op == 2'b01 || in_op == 2'b10) && ring_in_data[13:10] == RING_NODE;
  assign forward_now   = ring_in_valid && (ring_in_start ? !in_own_header : rx_forward);
  assign message_end   = !ring_in_valid || ring_in_start;
  assign data_word     = ring_in_valid && !ring_in_start;

  assign accept_request = data_word && rx_wait_addr;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      rx_forward   <= 1'b0;
      rx_wait_addr <= 1'b0;
      rx_data      <= 1'b0;
    end else if (ring_in_valid && ring_in_start) begin
      rx_forward   <= !in_own_header;
      rx_wait_addr <= in_own_header && ring_in_data[5:0] != '0 && !pending;
      rx_data      <= 1'b0;
    end else if (!ring_in_valid) begin
      rx_forward   <= 1'b0;
      rx_wait_addr <= 1'b0;
      rx_data      <= 1'b0;
    end else if (rx_wait_addr) begin
      rx_wait_addr <= 1'b0;
      rx_data      <= hdr_write;
    end else if (rx_data && remaining == 6'd1) begin
      rx_data      <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_in_valid && ring_in_start && in_own_header && !pending) begin
      hdr_write <= in_op == 2'b01;
      hdr_len   <= ring_in_data[5:0];
    end
    if (accept_request) begin
      address   <= ring_in_data;
      remaining <= hdr_len;
    end else if (data_word && rx_data) begin
      remaining <= remaining - 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (accept_request) begin
      truncated <= 1'b0;
    end else if (rx_data && message_end) begin
      truncated <= 1'b1;
    end
  end

  // request queue
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      push_read <= 1'b0;
      push_end  <= 1'b0;
    end else begin
      push_read <= accept_request && !hdr_write;
      push_end  <= push_read || (rx_data && (message_end || remaining == 6'd1));
    end
  end

  always_comb begin
    if (accept_request) begin
      push_entry = {TAG_ADDR, ring_in_data};
    end else if (push_read) begin
      push_entry = {TAG_READ, 10'd0, hdr_len};
    end else if (push_end) begin
      push_entry = {TAG_END, 16'd0};
    end else begin
      push_entry = {TAG_WRITE, ring_in_data};
    end
  end

  assign push = core_usable && !pending_local && (accept_request || push_read || push_end || (data_word && rx_data));

  ncd_async_fifo #(
    .WIDTH    (18),
    .ADDR_BITS(4)
  ) u_request_fifo (
    .wclk  (ring_clk),
    .wrst_n(ring_rst_n),
    .wclear(ring_clear),
    .wen   (push),
    .wdata (push_entry),
    .wused (request_used),
    .rclk  (core_clk),
    .rrst_n(core_rst_n),
    .rclear(flush_request),
    .ren   (take_pop),
    .rdata (request_head),
    .ravail(request_available)
  );

  // the ring side checks wait for the first ring reset, because the state before it is arbitrary
  // only the checks read this flag, so synthesis removes it
  logic ring_reset_seen = 1'b0;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst_n && ring_reset_seen) begin
      assert (!(push && request_used == 5'd16));
    end
  end

  // response
  // hold the header until all read data and the end status are in the fifo,
  // so its error bit is final. a core reset seen later leaves the entries in
  // place, because ring_clear waits for the end of the response
  assign from_core      = core_usable && !pending_local;
  assign rx_done        = !rx_wait_addr && !rx_data;
  assign response_error = pending_local || (hdr_write && (response_head[0] || truncated));

  always_comb begin
    if (pending_local) begin
      tx_ready = rx_done;
    end else if (hdr_write) begin
      tx_ready = from_core && response_available != '0;
    end else begin
      tx_ready = from_core && response_available > {1'b0, hdr_len};
    end
  end

  assign tx_busy  = tx_state == TX_ADDR || tx_state == TX_DATA;
  assign tx_start = pending && tx_state == TX_IDLE && tx_ready && !forward_now;

  always_comb begin
    case (tx_state)
      TX_IDLE: pop = tx_start && hdr_write && !pending_local;
      TX_DATA: pop = !pending_local;
      TX_END:  pop = 1'b1;
      default: pop = 1'b0;
    endcase
  end

  always_comb begin
    case (tx_state)
      TX_ADDR: tx_done = hdr_write;
      TX_DATA: tx_done = tx_count == 6'd1 && pending_local;
      TX_END:  tx_done = 1'b1;
      default: tx_done = 1'b0;
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      pending       <= 1'b0;
      pending_local <= 1'b0;
      tx_state      <= TX_IDLE;
    end else begin
      if (accept_request) begin
        pending       <= 1'b1;
        pending_local <= !core_usable;
      end else if (tx_done) begin
        pending       <= 1'b0;
        pending_local <= 1'b0;
      end else if (pending && core_down_trigger && tx_state == TX_IDLE) begin
        pending_local <= 1'b1;
      end

      case (tx_state)
        TX_IDLE: begin
          if (tx_start) begin
            tx_state <= TX_ADDR;
          end
        end
        TX_ADDR: begin
          tx_state <= hdr_write ? TX_IDLE : TX_DATA;
        end
        TX_DATA: begin
          if (tx_count == 6'd1) begin
            tx_state <= pending_local ? TX_IDLE : TX_END;
          end
        end
        default: begin
          if (tx_done) begin
            tx_state <= TX_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge ring_clk) begin
    if (tx_state == TX_ADDR) begin
      tx_count <= hdr_len;
    end else if (tx_state == TX_DATA) begin
      tx_count <= tx_count - 1'b1;
    end
  end

  // one read of 63 words and its end status fill the fifo exactly
  ncd_async_fifo #(
    .WIDTH    (16),
    .ADDR_BITS(6)
  ) u_response_fifo (
    .wclk  (core_clk),
    .wrst_n(core_rst_n),
    .wclear(flush_request),
    .wen   (response_push),
    .wdata (response_entry),
    .wused (response_used),
    .rclk  (ring_clk),
    .rrst_n(ring_rst_n),
    .rclear(ring_clear),
    .ren   (pop),
    .rdata (response_head),
    .ravail(response_available)
  );

  // ring output, a response holds the ring until its last word
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      out_valid <= 1'b0;
      out_start <= 1'b0;
    end else begin
      out_valid <= tx_busy || forward_now || tx_start;
      out_start <= !tx_busy && (forward_now ? ring_in_start : tx_start);
    end
  end

  always_ff @(posedge ring_clk) begin
    case (tx_state)
      TX_IDLE: begin
        if (forward_now) begin
          out_data <= ring_in_data;
        end else begin
          out_data <= {2'b11, RING_NODE, response_error, 3'b000, hdr_len};
        end
      end
      TX_ADDR: out_data <= address;
      TX_DATA: out_data <= pop ? response_head : 16'd0;
      default: out_data <= ring_in_data;
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst_n && ring_reset_seen) begin
      assert (!(forward_now && tx_busy));
      assert (!(tx_state == TX_DATA && from_core && response_available == '0));
    end
  end

  assign ring_out_valid = out_valid;
  assign ring_out_start = out_start;
  assign ring_out_data  = out_data;

  // link state, core side
  ncd_synchronizer #(
    .WIDTH(2)
  ) u_ring_flags_sync (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    ({link_ack, link_closed}),
    .q    (ring_flags_sync)
  );

  assign ack_seen    = test_mode ? !core_rst_n : ring_flags_sync[1];
  assign closed_seen = test_mode ? !core_rst_n : ring_flags_sync[0];
  assign core_open   = !flush_request && !release_wait && !closing;

  always_ff @(posedge core_clk) begin
    core_in_reset <= !core_rst_n;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      flush_request <= 1'b1;
      release_wait  <= 1'b0;
      closing       <= 1'b0;
    end else if (core_open && closed_seen) begin
      closing       <= 1'b1;
    end else if (closing && !req_valid && !in_request && outstanding == '0) begin
      closing       <= 1'b0;
      flush_request <= 1'b1;
    end else if (flush_request && ack_seen) begin
      flush_request <= 1'b0;
      release_wait  <= 1'b1;
    end else if (release_wait && !ack_seen) begin
      release_wait  <= 1'b0;
    end
  end

  // register requests
  assign take       = core_open && !closed_seen && request_available != '0 && (!req_valid || req_ready);
  assign take_pop   = take && (request_head[17:16] != TAG_READ || read_index == request_head[5:0] - 1'b1);
  assign inject_end = closing && in_request && !req_valid;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      req_valid  <= 1'b0;
      read_index <= '0;
    end else begin
      if (inject_end || (take && request_head[17:16] != TAG_ADDR)) begin
        req_valid <= 1'b1;
      end else if (req_ready) begin
        req_valid <= 1'b0;
      end

      if (take && request_head[17:16] == TAG_READ) begin
        read_index <= take_pop ? 6'd0 : read_index + 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (inject_end) begin
      req_kind <= KIND_END;
    end else if (take) begin
      case (request_head[17:16])
        TAG_WRITE: req_kind <= KIND_WRITE;
        TAG_READ:  req_kind <= KIND_READ;
        default:   req_kind <= KIND_END;
      endcase
      req_addr <= core_address;
      req_data <= request_head[15:0];
    end

    if (take && request_head[17:16] == TAG_ADDR) begin
      core_address <= request_head[15:0];
    end else if (take && request_head[17:16] != TAG_END) begin
      core_address <= core_address + 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      in_request  <= 1'b0;
      outstanding <= '0;
    end else begin
      if (req_valid && req_ready) begin
        in_request <= req_kind != KIND_END;
      end

      case ({req_valid && req_ready && req_kind != KIND_WRITE, resp_valid && resp_ready})
        2'b10:   outstanding <= outstanding + 1'b1;
        2'b01:   outstanding <= outstanding - 1'b1;
        default: outstanding <= outstanding;
      endcase
    end
  end

  // room is registered to keep the pointer arithmetic out of the fifo write enables
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      response_room <= 1'b0;
    end else begin
      response_room <= response_push ? response_used < 7'd63 : response_used < 7'd64;
    end
  end

  // responses are dropped while the link is down, an end status keeps its error flag in bit 0
  assign resp_ready     = !core_open || response_room;
  assign response_push  = core_open && resp_valid && response_room;
  assign response_entry = resp_kind ? {15'd0, resp_error} : resp_data;

  // the core side check waits for the first core reset in the same way
  logic core_side_reset_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_side_reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst_n && core_side_reset_seen) begin
      assert (!(response_push && response_used == 7'd64));
    end
  end

endmodule
