module ncd_pcm_fifo (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        pcm_clk,
  input  logic        pcm_rst_n,
  input  logic        test_mode,

  input  logic        pcm_word_valid,
  input  logic [63:0] pcm_word,
  input  logic        frame_start,
  input  logic [5:0]  frame_call,
  output logic [7:0]  pcm_credit_words,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  output logic [5:0]  m_axis_tid,
  input  logic        m_axis_tready
);

  localparam logic [7:0] PACKET_WORDS = 8'd160;

  // write side state
  logic       flush_request;
  logic       release_wait;
  logic       write_open;
  logic       discard;
  logic       first_pending;
  logic [5:0] call;
  logic       accept;
  logic       descriptor_push;
  logic [6:0] wbin;
  logic [6:0] wbin_next;
  logic [6:0] wgray;
  logic [6:0] rgray_sync;
  logic [6:0] rgray_late;
  logic [6:0] rgray_seen;
  logic [6:0] rbin_seen;
  logic [6:0] used;
  logic [7:0] free;
  logic [1:0] read_flags_sync;
  logic       ack_seen;
  logic       closed_seen;
  logic [1:0] descriptor_used;

  // read side state
  logic       read_closed;
  logic       read_ack;
  logic       read_open;
  logic       request_sync;
  logic       request_seen;
  logic       fill;
  logic       in_packet;
  logic       fetch;
  logic       out_valid;
  logic       out_last;
  logic [63:0] out_data;
  logic [5:0] out_id;
  logic [7:0] loaded;
  logic       slot_free;
  logic       read_issue;
  logic       fill_load;
  logic       packet_start;
  logic       packet_end;
  logic       read_clear;
  logic [6:0] rbin;
  logic [6:0] rbin_next;
  logic [6:0] rgray;
  logic [6:0] wgray_sync;
  logic [6:0] wgray_late;
  logic [6:0] wgray_seen;
  logic       data_available;
  logic [1:0] descriptor_available;
  logic [5:0] descriptor_call;
  logic [63:0] macro_rdata;

  // flush handshake, write side
  ncd_synchronizer #(
    .WIDTH(2)
  ) u_read_flags_sync (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    ({read_ack, read_closed}),
    .q    (read_flags_sync)
  );

  // scan capture must not depend on the other domain
  assign ack_seen    = test_mode ? !core_rst_n : read_flags_sync[1];
  assign closed_seen = test_mode ? !core_rst_n : read_flags_sync[0];

  assign write_open = !flush_request && !release_wait;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      flush_request <= 1'b1;
      release_wait  <= 1'b0;
    end else if (write_open && closed_seen) begin
      flush_request <= 1'b1;
    end else if (flush_request && ack_seen) begin
      flush_request <= 1'b0;
      release_wait  <= 1'b1;
    end else if (release_wait && !ack_seen) begin
      release_wait  <= 1'b0;
    end
  end

  // frame tracking
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      discard       <= 1'b0;
      first_pending <= 1'b0;
    end else if (write_open && closed_seen) begin
      discard       <= 1'b1;
      first_pending <= 1'b0;
    end else if (frame_start) begin
      if (write_open) begin
        discard <= 1'b0;
      end
      first_pending <= write_open || !discard;
    end else if (descriptor_push) begin
      first_pending <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (frame_start) begin
      call <= frame_call;
    end
  end

  // data write
  assign accept          = pcm_word_valid && write_open && !discard && !closed_seen;
  assign descriptor_push = accept && first_pending;
  assign wbin_next       = wbin + 1'b1;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || flush_request) begin
      wbin  <= '0;
      wgray <= '0;
    end else if (accept) begin
      wbin  <= wbin_next;
      wgray <= wbin_next ^ (wbin_next >> 1);
    end
  end

  ncd_synchronizer #(
    .WIDTH(7)
  ) u_rgray_sync (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (rgray),
    .q    (rgray_sync)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      rgray_late <= '0;
      rgray_seen <= '0;
    end else begin
      rgray_late <= rgray_sync;
      rgray_seen <= rgray_late;
    end
  end

  always_comb begin
    for (int i = 0; i <= 6; i++) begin
      rbin_seen[i] = ^(rgray_seen >> i);
    end
  end

  assign used = wbin - rbin_seen;
  assign free = 8'd64 - {1'b0, used} - {7'd0, accept};

  // writes dropped while discarding cost nothing, so the full count is offered
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      pcm_credit_words <= '0;
    end else if (discard || (write_open && closed_seen)) begin
      pcm_credit_words <= 8'd64;
    end else if (write_open) begin
      pcm_credit_words <= free;
    end else begin
      pcm_credit_words <= '0;
    end
  end

  // the checks wait for the first core reset, because the state before it is arbitrary
  // only the checks read this flag, so synthesis removes it
  logic core_reset_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst_n && core_reset_seen) begin
      assert (!(accept && used[6]));
      assert (!(descriptor_push && descriptor_used == 2'd2));
      assert (!(pcm_word_valid && !write_open && !discard));
    end
  end

  // storage
  ncd_sram_2clk_64x64 u_data (
    .wclk (core_clk),
    .wen  (accept),
    .waddr(wbin[5:0]),
    .wdata(pcm_word),
    .rclk (pcm_clk),
    .ren  (read_issue),
    .raddr(rbin[5:0]),
    .rdata(macro_rdata)
  );

  ncd_async_fifo #(
    .WIDTH    (6),
    .ADDR_BITS(1)
  ) u_descriptor (
    .wclk  (core_clk),
    .wrst_n(core_rst_n),
    .wclear(flush_request),
    .wen   (descriptor_push),
    .wdata (call),
    .wused (descriptor_used),
    .rclk  (pcm_clk),
    .rrst_n(pcm_rst_n),
    .rclear(read_clear),
    .ren   (packet_start),
    .rdata (descriptor_call),
    .ravail(descriptor_available)
  );

  // flush handshake, read side
  ncd_synchronizer #(
    .WIDTH(1)
  ) u_request_sync (
    .clk  (pcm_clk),
    .rst_n(pcm_rst_n),
    .d    (flush_request),
    .q    (request_sync)
  );

  assign request_seen = test_mode ? !pcm_rst_n : request_sync;
  assign read_open    = !read_closed && !read_ack;
  assign packet_end   = out_valid && m_axis_tready && out_last;
  assign read_clear   = request_seen && (read_closed || (read_open && (!in_packet || packet_end)));

  always_ff @(posedge pcm_clk) begin
    if (!pcm_rst_n) begin
      read_closed <= 1'b1;
      read_ack    <= 1'b0;
      fill        <= 1'b0;
    end else if (read_clear) begin
      read_closed <= 1'b0;
      read_ack    <= 1'b1;
      fill        <= 1'b0;
    end else if (read_ack && !request_seen) begin
      read_ack    <= 1'b0;
    end else if (read_open && request_seen) begin
      fill        <= 1'b1;
    end
  end

  // packet engine
  always_ff @(posedge pcm_clk) begin
    if (!pcm_rst_n || read_clear) begin
      rbin  <= '0;
      rgray <= '0;
    end else if (read_issue) begin
      rbin  <= rbin_next;
      rgray <= rbin_next ^ (rbin_next >> 1);
    end
  end

  assign rbin_next = rbin + 1'b1;

  ncd_synchronizer #(
    .WIDTH(7)
  ) u_wgray_sync (
    .clk  (pcm_clk),
    .rst_n(pcm_rst_n),
    .d    (wgray),
    .q    (wgray_sync)
  );

  always_ff @(posedge pcm_clk) begin
    if (!pcm_rst_n) begin
      wgray_late <= '0;
      wgray_seen <= '0;
    end else begin
      wgray_late <= wgray_sync;
      wgray_seen <= wgray_late;
    end
  end

  assign data_available = wgray_seen != rgray;
  assign slot_free      = !fetch && (!out_valid || m_axis_tready) && loaded != PACKET_WORDS;
  assign packet_start   = read_open && !request_seen && !in_packet && descriptor_available != '0;
  assign read_issue     = read_open && !request_seen && in_packet && slot_free && data_available;
  assign fill_load      = in_packet && (fill || request_seen) && slot_free;

  always_ff @(posedge pcm_clk) begin
    if (!pcm_rst_n) begin
      in_packet <= 1'b0;
      fetch     <= 1'b0;
      out_valid <= 1'b0;
      out_last  <= 1'b0;
      loaded    <= '0;
    end else begin
      fetch <= read_issue;

      if (packet_start) begin
        in_packet <= 1'b1;
        loaded    <= '0;
      end else if (packet_end) begin
        in_packet <= 1'b0;
      end

      if (read_issue || fill_load) begin
        loaded   <= loaded + 1'b1;
        out_last <= loaded == PACKET_WORDS - 1'b1;
      end

      if (fetch || fill_load) begin
        out_valid <= 1'b1;
      end else if (m_axis_tready) begin
        out_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge pcm_clk) begin
    if (packet_start) begin
      out_id <= descriptor_call;
    end
    if (fetch) begin
      out_data <= macro_rdata;
    end else if (fill_load) begin
      out_data <= '0;
    end
  end

  assign m_axis_tvalid = out_valid;
  assign m_axis_tdata  = out_data;
  assign m_axis_tlast  = out_last;
  assign m_axis_tid    = out_id;

endmodule
