module ncd #(
  parameter int LANES = 64,
  parameter logic [3:0] RING_NODE = 4'd1
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        pcm_clk,
  input  logic        pcm_rst_n,

  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  output logic [5:0]  m_axis_tid,
  input  logic        m_axis_tready,

  input  logic [15:0] ring_in_data,
  input  logic        ring_in_valid,
  input  logic        ring_in_start,
  output logic [15:0] ring_out_data,
  output logic        ring_out_valid,
  output logic        ring_out_start,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [71:0] scan_in,
  output logic [71:0] scan_out
);

  // resets
  logic core_rst_n_sync;
  logic ring_rst_n_sync;
  logic pcm_rst_n_sync;

  ncd_reset_sync u_core_reset (
    .clk      (core_clk),
    .rst_n_in (core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n_sync)
  );

  ncd_reset_sync u_ring_reset (
    .clk      (ring_clk),
    .rst_n_in (ring_rst_n),
    .test_mode(test_mode),
    .rst_n_out(ring_rst_n_sync)
  );

  ncd_reset_sync u_pcm_reset (
    .clk      (pcm_clk),
    .rst_n_in (pcm_rst_n),
    .test_mode(test_mode),
    .rst_n_out(pcm_rst_n_sync)
  );

  // chains are stitched in layout, which replaces these ties
  assign scan_out = '0;

  // issue bus
  logic        issue_valid;
  logic [10:0] issue_weight_row;
  logic [9:0]  issue_act_addr;
  logic [2:0]  issue_act_byte;
  logic        issue_act_fetch;
  logic        issue_first;
  logic        issue_last;

  // group descriptors
  logic        desc_valid;
  logic [3:0]  desc_layer;
  logic [1:0]  desc_kind;
  logic [1:0]  desc_func;
  logic [15:0] desc_mult;
  logic [4:0]  desc_shift;
  logic [3:0]  desc_group;
  logic        desc_last_group;
  logic [9:0]  desc_out_addr;
  logic [9:0]  desc_ring_base;
  logic [9:0]  desc_ring_end;
  logic [6:0]  desc_samples;

  // activation memory
  logic        post_write_valid;
  logic [9:0]  post_write_addr;
  logic [63:0] post_write_data;
  logic        post_write_commit;
  logic [3:0]  post_write_layer;
  logic        commit_valid;
  logic [3:0]  commit_layer;
  logic        ctl_write_valid;
  logic [9:0]  ctl_write_addr;
  logic [63:0] ctl_write_data;
  logic        ctl_read_valid;
  logic [9:0]  ctl_read_addr;
  logic [63:0] ctl_read_data;
  logic        ctl_read_data_valid;

  // hidden state, gather, loads
  logic        hidden_write_valid;
  logic [2:0]  hidden_write_index;
  logic [63:0] hidden_write_data;
  logic        gather_start;
  logic [47:0] gather_indices;
  logic        gather_word_valid;
  logic [63:0] gather_word;
  logic         wrow_write_valid;
  logic [10:0]  wrow_write_row;
  logic [511:0] wrow_write_data;
  logic         cb_write_valid;
  logic [2:0]   cb_write_stage;
  logic [7:0]   cb_write_index;
  logic [255:0] cb_write_data;
  logic [5:0][15:0] stage_scale;
  logic [3:0]  gather_shift;

  // pcm path
  logic        pcm_word_valid;
  logic [63:0] pcm_word;
  logic        frame_start;
  logic [5:0]  frame_call;
  logic [7:0]  pcm_credit_words;

  // ring requests
  logic        req_valid;
  logic [1:0]  req_kind;
  logic [15:0] req_addr;
  logic [15:0] req_data;
  logic        req_ready;
  logic        resp_valid;
  logic        resp_kind;
  logic [15:0] resp_data;
  logic        resp_error;
  logic        resp_ready;

  // control units: register file, frame intake, sequencer, state memory
  // core_rst_n_sync is the synchronized core reset from ncd_reset_sync

  logic              control_run;
  logic              call_open_valid;
  logic [5:0]        call_open_call;
  logic              frame_busy;
  logic              frame_done;
  logic              frame_error;
  logic              frame_overrun;

  logic [4:0]        layer_count;
  logic [9:0]        latent_addr;
  logic [15:0][9:0]  context_addr;
  logic [15:0][7:0]  context_words;
  logic [15:0]       context_hidden;
  logic [15:0][1:0]  layer_kind;
  logic [15:0][1:0]  layer_func;
  logic [15:0][2:0]  layer_taps;
  logic [15:0][3:0]  layer_stride;
  logic [15:0][3:0]  layer_groups;
  logic [15:0][9:0]  layer_rate;
  logic [15:0][9:0]  layer_a_base;
  logic [15:0][3:0]  layer_a_vec;
  logic [15:0][9:0]  layer_a_ring;
  logic [15:0][9:0]  layer_b_base;
  logic [15:0][3:0]  layer_b_vec;
  logic [15:0][9:0]  layer_out_base;
  logic [15:0][9:0]  layer_out_ring;
  logic [15:0][3:0]  layer_out_len_log2;
  logic [15:0][15:0] layer_mult;
  logic [15:0][4:0]  layer_shift;
  logic [15:0][10:0] layer_wbase;
  logic [15:0][6:0]  layer_samples;

  logic              take_valid;
  logic [5:0]        take_call;
  logic              take_ok;
  logic [47:0]       take_indices;
  logic [63:0]       pending;
  logic              fresh_clear;
  logic [5:0]        fresh_call;
  logic [63:0]       fresh;

  logic              state_valid;
  logic              state_write;
  logic [5:0]        state_call;
  logic [4:0]        state_word;
  logic [1:0]        state_slice;
  logic [255:0]      state_wdata;
  logic [63:0]       state_rdata;

  ncd_registers u_registers (
    .scan_en           (scan_en),
    .clk               (core_clk),
    .rst_n             (core_rst_n_sync),
    .req_valid         (req_valid),
    .req_kind          (req_kind),
    .req_addr          (req_addr),
    .req_data          (req_data),
    .req_ready         (req_ready),
    .resp_valid        (resp_valid),
    .resp_kind         (resp_kind),
    .resp_data         (resp_data),
    .resp_error        (resp_error),
    .resp_ready        (resp_ready),
    .frame_busy        (frame_busy),
    .frame_done        (frame_done),
    .frame_error       (frame_error),
    .frame_overrun     (frame_overrun),
    .control_run       (control_run),
    .call_open_valid   (call_open_valid),
    .call_open_call    (call_open_call),
    .layer_count       (layer_count),
    .gather_shift      (gather_shift),
    .latent_addr       (latent_addr),
    .stage_scale       (stage_scale),
    .context_addr      (context_addr),
    .context_words     (context_words),
    .context_hidden    (context_hidden),
    .layer_kind        (layer_kind),
    .layer_func        (layer_func),
    .layer_taps        (layer_taps),
    .layer_stride      (layer_stride),
    .layer_groups      (layer_groups),
    .layer_rate        (layer_rate),
    .layer_a_base      (layer_a_base),
    .layer_a_vec       (layer_a_vec),
    .layer_a_ring      (layer_a_ring),
    .layer_b_base      (layer_b_base),
    .layer_b_vec       (layer_b_vec),
    .layer_out_base    (layer_out_base),
    .layer_out_ring    (layer_out_ring),
    .layer_out_len_log2(layer_out_len_log2),
    .layer_mult        (layer_mult),
    .layer_shift       (layer_shift),
    .layer_wbase       (layer_wbase),
    .layer_samples     (layer_samples),
    .wrow_write_valid  (wrow_write_valid),
    .wrow_write_row    (wrow_write_row),
    .wrow_write_data   (wrow_write_data),
    .cb_write_valid    (cb_write_valid),
    .cb_write_stage    (cb_write_stage),
    .cb_write_index    (cb_write_index),
    .cb_write_data     (cb_write_data)
  );

  ncd_frame_in u_frame_in (
    .scan_en        (scan_en),
    .clk            (core_clk),
    .rst_n          (core_rst_n_sync),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tready  (s_axis_tready),
    .call_open_valid(call_open_valid),
    .call_open_call (call_open_call),
    .take_valid     (take_valid),
    .take_call      (take_call),
    .take_ok        (take_ok),
    .take_indices   (take_indices),
    .pending        (pending),
    .fresh_clear    (fresh_clear),
    .fresh_call     (fresh_call),
    .fresh          (fresh),
    .frame_error    (frame_error),
    .frame_overrun  (frame_overrun)
  );

  ncd_sequencer #(
    .LANES(LANES)
  ) u_sequencer (
    .clk                (core_clk),
    .rst_n              (core_rst_n_sync),
    .control_run        (control_run),
    .layer_count        (layer_count),
    .latent_addr        (latent_addr),
    .context_addr       (context_addr),
    .context_words      (context_words),
    .context_hidden     (context_hidden),
    .layer_kind         (layer_kind),
    .layer_func         (layer_func),
    .layer_taps         (layer_taps),
    .layer_stride       (layer_stride),
    .layer_groups       (layer_groups),
    .layer_rate         (layer_rate),
    .layer_a_base       (layer_a_base),
    .layer_a_vec        (layer_a_vec),
    .layer_a_ring       (layer_a_ring),
    .layer_b_base       (layer_b_base),
    .layer_b_vec        (layer_b_vec),
    .layer_out_base     (layer_out_base),
    .layer_out_ring     (layer_out_ring),
    .layer_out_len_log2 (layer_out_len_log2),
    .layer_mult         (layer_mult),
    .layer_shift        (layer_shift),
    .layer_wbase        (layer_wbase),
    .layer_samples      (layer_samples),
    .frame_busy         (frame_busy),
    .frame_done         (frame_done),
    .pending            (pending),
    .fresh              (fresh),
    .take_valid         (take_valid),
    .take_call          (take_call),
    .take_ok            (take_ok),
    .take_indices       (take_indices),
    .fresh_clear        (fresh_clear),
    .fresh_call         (fresh_call),
    .state_valid        (state_valid),
    .state_write        (state_write),
    .state_call         (state_call),
    .state_word         (state_word),
    .state_slice        (state_slice),
    .state_wdata        (state_wdata),
    .state_rdata        (state_rdata),
    .gather_start       (gather_start),
    .gather_indices     (gather_indices),
    .gather_word_valid  (gather_word_valid),
    .gather_word        (gather_word),
    .ctl_write_valid    (ctl_write_valid),
    .ctl_write_addr     (ctl_write_addr),
    .ctl_write_data     (ctl_write_data),
    .ctl_read_valid     (ctl_read_valid),
    .ctl_read_addr      (ctl_read_addr),
    .ctl_read_data      (ctl_read_data),
    .ctl_read_data_valid(ctl_read_data_valid),
    .commit_valid       (commit_valid),
    .commit_layer       (commit_layer),
    .hidden_write_valid (hidden_write_valid),
    .hidden_write_index (hidden_write_index),
    .hidden_write_data  (hidden_write_data),
    .desc_valid         (desc_valid),
    .desc_layer         (desc_layer),
    .desc_kind          (desc_kind),
    .desc_func          (desc_func),
    .desc_mult          (desc_mult),
    .desc_shift         (desc_shift),
    .desc_group         (desc_group),
    .desc_last_group    (desc_last_group),
    .desc_out_addr      (desc_out_addr),
    .desc_ring_base     (desc_ring_base),
    .desc_ring_end      (desc_ring_end),
    .desc_samples       (desc_samples),
    .issue_valid        (issue_valid),
    .issue_weight_row   (issue_weight_row),
    .issue_act_addr     (issue_act_addr),
    .issue_act_byte     (issue_act_byte),
    .issue_act_fetch    (issue_act_fetch),
    .issue_first        (issue_first),
    .issue_last         (issue_last),
    .frame_start        (frame_start),
    .frame_call         (frame_call),
    .pcm_credit_words   (pcm_credit_words),
    .pcm_word_valid     (pcm_word_valid)
  );

  ncd_state_memory u_state_memory (
    .clk        (core_clk),
    .state_valid(state_valid),
    .state_write(state_write),
    .state_call (state_call),
    .state_word (state_word),
    .state_slice(state_slice),
    .state_wdata(state_wdata),
    .state_rdata(state_rdata)
  );

  // datapath
  logic [LANES*8-1:0] weight_group;
  logic [LANES-1:0]   act_group;
  logic               drain_valid;
  logic [3:0][31:0]   drain_data;

  ncd_weight_read #(
    .LANES(LANES)
  ) u_weight_read (
    .clk             (core_clk),
    .issue_valid     (issue_valid),
    .issue_weight_row(issue_weight_row),
    .wrow_write_valid(wrow_write_valid),
    .wrow_write_row  (wrow_write_row),
    .wrow_write_data (wrow_write_data),
    .weight_group    (weight_group)
  );

  ncd_activation #(
    .LANES(LANES)
  ) u_activation (
    .clk                (core_clk),
    .rst_n              (core_rst_n_sync),
    .issue_valid        (issue_valid),
    .issue_act_addr     (issue_act_addr),
    .issue_act_byte     (issue_act_byte),
    .issue_act_fetch    (issue_act_fetch),
    .post_write_valid   (post_write_valid),
    .post_write_addr    (post_write_addr),
    .post_write_data    (post_write_data),
    .post_write_commit  (post_write_commit),
    .post_write_layer   (post_write_layer),
    .commit_valid       (commit_valid),
    .commit_layer       (commit_layer),
    .ctl_write_valid    (ctl_write_valid),
    .ctl_write_addr     (ctl_write_addr),
    .ctl_write_data     (ctl_write_data),
    .ctl_read_valid     (ctl_read_valid),
    .ctl_read_addr      (ctl_read_addr),
    .ctl_read_data      (ctl_read_data),
    .ctl_read_data_valid(ctl_read_data_valid),
    .act_group          (act_group)
  );

  ncd_mac_array #(
    .LANES(LANES)
  ) u_mac_array (
    .clk         (core_clk),
    .rst_n       (core_rst_n_sync),
    .scan_en     (scan_en),
    .issue_valid (issue_valid),
    .issue_first (issue_first),
    .issue_last  (issue_last),
    .weight_group(weight_group),
    .act_group   (act_group),
    .drain_valid (drain_valid),
    .drain_data  (drain_data)
  );

  ncd_post #(
    .LANES(LANES)
  ) u_post (
    .clk               (core_clk),
    .rst_n             (core_rst_n_sync),
    .scan_en           (scan_en),
    .drain_valid       (drain_valid),
    .drain_data        (drain_data),
    .desc_valid        (desc_valid),
    .desc_layer        (desc_layer),
    .desc_kind         (desc_kind),
    .desc_func         (desc_func),
    .desc_mult         (desc_mult),
    .desc_shift        (desc_shift),
    .desc_group        (desc_group),
    .desc_last_group   (desc_last_group),
    .desc_out_addr     (desc_out_addr),
    .desc_ring_base    (desc_ring_base),
    .desc_ring_end     (desc_ring_end),
    .desc_samples      (desc_samples),
    .hidden_write_valid(hidden_write_valid),
    .hidden_write_index(hidden_write_index),
    .hidden_write_data (hidden_write_data),
    .post_write_valid  (post_write_valid),
    .post_write_addr   (post_write_addr),
    .post_write_data   (post_write_data),
    .post_write_commit (post_write_commit),
    .post_write_layer  (post_write_layer),
    .pcm_word_valid    (pcm_word_valid),
    .pcm_word          (pcm_word)
  );

  ncd_codebook u_codebook (
    .clk              (core_clk),
    .rst_n            (core_rst_n_sync),
    .scan_en          (scan_en),
    .gather_start     (gather_start),
    .gather_indices   (gather_indices),
    .gather_word_valid(gather_word_valid),
    .gather_word      (gather_word),
    .cb_write_valid   (cb_write_valid),
    .cb_write_stage   (cb_write_stage),
    .cb_write_index   (cb_write_index),
    .cb_write_data    (cb_write_data),
    .stage_scale      (stage_scale),
    .gather_shift     (gather_shift)
  );

  // ring node
  ncd_ring_node #(
    .RING_NODE(RING_NODE)
  ) u_ring_node (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n_sync),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n_sync),
    .test_mode     (test_mode),
    .ring_in_data  (ring_in_data),
    .ring_in_valid (ring_in_valid),
    .ring_in_start (ring_in_start),
    .ring_out_data (ring_out_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_start(ring_out_start),
    .req_valid     (req_valid),
    .req_kind      (req_kind),
    .req_addr      (req_addr),
    .req_data      (req_data),
    .req_ready     (req_ready),
    .resp_valid    (resp_valid),
    .resp_kind     (resp_kind),
    .resp_data     (resp_data),
    .resp_error    (resp_error),
    .resp_ready    (resp_ready)
  );

  // pcm output
  ncd_pcm_fifo u_pcm_fifo (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n_sync),
    .pcm_clk         (pcm_clk),
    .pcm_rst_n       (pcm_rst_n_sync),
    .test_mode       (test_mode),
    .pcm_word_valid  (pcm_word_valid),
    .pcm_word        (pcm_word),
    .frame_start     (frame_start),
    .frame_call      (frame_call),
    .pcm_credit_words(pcm_credit_words),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tid      (m_axis_tid),
    .m_axis_tready   (m_axis_tready)
  );

endmodule
