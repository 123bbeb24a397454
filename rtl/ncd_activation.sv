module ncd_activation #(
  parameter int LANES = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             issue_valid,
  input  logic [9:0]       issue_act_addr,
  input  logic [2:0]       issue_act_byte,
  input  logic             issue_act_fetch,
  input  logic             post_write_valid,
  input  logic [9:0]       post_write_addr,
  input  logic [63:0]      post_write_data,
  input  logic             post_write_commit,
  input  logic [3:0]       post_write_layer,
  output logic             commit_valid,
  output logic [3:0]       commit_layer,
  input  logic             ctl_write_valid,
  input  logic [9:0]       ctl_write_addr,
  input  logic [63:0]      ctl_write_data,
  input  logic             ctl_read_valid,
  input  logic [9:0]       ctl_read_addr,
  output logic [63:0]      ctl_read_data,
  output logic             ctl_read_data_valid,
  output logic [LANES-1:0] act_group
);

  localparam int GROUPS = LANES / 8;

  // control port registered beside the macros, because the sequencer sits across the band
  logic        control_read_valid;
  logic [9:0]  control_read_addr;
  logic        control_write_valid;
  logic [9:0]  control_write_addr;
  logic [63:0] control_write_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_read_valid <= 1'b0;
      control_write_valid <= 1'b0;
    end else begin
      control_read_valid <= ctl_read_valid;
      control_write_valid <= ctl_write_valid;
    end
  end

  always_ff @(posedge clk) begin
    control_read_addr <= ctl_read_addr;
    control_write_addr <= ctl_write_addr;
    control_write_data <= ctl_write_data;
  end

  // write queue, two entries
  // writes arrive at most every second cycle and a fetch blocks one macro for one cycle in eight
  logic [1:0] queue_valid;
  logic [9:0] queue_addr [2];
  logic [63:0] queue_data [2];
  logic       queue_commit [2];
  logic [3:0] queue_layer [2];
  logic       queue_head;
  logic       queue_tail;
  logic       queue_pop;
  logic [1:0] head_macro;

  assign head_macro = queue_addr[queue_head][9:8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid[0] <= 1'b0;
      queue_valid[1] <= 1'b0;
      queue_head <= 1'b0;
      queue_tail <= 1'b0;
    end else begin
      if (queue_pop) begin
        queue_valid[queue_head] <= 1'b0;
        queue_head <= ~queue_head;
      end
      if (post_write_valid) begin
        queue_valid[queue_tail] <= 1'b1;
        queue_tail <= ~queue_tail;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (post_write_valid) begin
      queue_addr[queue_tail] <= post_write_addr;
      queue_data[queue_tail] <= post_write_data;
      queue_commit[queue_tail] <= post_write_commit;
      queue_layer[queue_tail] <= post_write_layer;
    end
  end

  // the check waits for the first reset, because the state before it is arbitrary
  // only the check reads this flag, so synthesis removes it
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // the flag is used in the property, where it is sampled before the clock edge. disable iff reads current
  // values, so after a one-cycle reset (which the reset synchronizer can give from a random start) it would
  // arm the check on the state from before that reset
  assert property (@(posedge clk) disable iff (!rst_n)
    reset_seen |-> !(post_write_valid && queue_valid[queue_tail] && !(queue_pop && queue_head == queue_tail)));

  // macro ports: lane fetch first, then the control port, then the queue
  logic       fetch;
  logic [3:0] fetch_macro;
  logic [3:0] control_macro;
  logic       control_busy;

  assign fetch = issue_valid & issue_act_fetch;
  assign control_busy = control_read_valid | control_write_valid;
  assign queue_pop = queue_valid[queue_head] & ~control_busy & ~(fetch & (issue_act_addr[9:8] == head_macro));

  for (genvar m = 0; m < 4; m++) begin : gen_decode
    assign fetch_macro[m] = fetch & (issue_act_addr[9:8] == 2'(m));
    assign control_macro[m] = (control_read_valid & (control_read_addr[9:8] == 2'(m)))
                            | (control_write_valid & (control_write_addr[9:8] == 2'(m)));
  end

  logic [7:0]  port_addr;
  logic [63:0] port_wdata;
  logic [63:0] macro_rdata [4];

  always_comb begin
    if (fetch) begin
      port_addr = issue_act_addr[7:0];
    end else if (control_read_valid) begin
      port_addr = control_read_addr[7:0];
    end else if (control_write_valid) begin
      port_addr = control_write_addr[7:0];
    end else begin
      port_addr = queue_addr[queue_head][7:0];
    end
  end

  assign port_wdata = control_write_valid ? control_write_data : queue_data[queue_head];

  // a queued write may share a cycle with a fetch of another macro, so addresses are per macro
  for (genvar m = 0; m < 4; m++) begin : gen_macro
    logic       queue_write;
    logic       write;
    logic [7:0] addr;

    assign queue_write = queue_pop & (head_macro == 2'(m));
    assign write = (control_write_valid & control_macro[m]) | queue_write;
    assign addr = queue_write ? queue_addr[queue_head][7:0] : port_addr;

    ncd_sram_256x64 u_sram (
      .clk  (clk),
      .ce   (fetch_macro[m] | control_macro[m] | queue_write),
      .we   (write),
      .addr (addr),
      .wdata(port_wdata),
      .rdata(macro_rdata[m])
    );
  end

  // commit pulse once the word is in the macro
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_valid <= 1'b0;
    end else begin
      commit_valid <= queue_pop & queue_commit[queue_head];
    end
  end

  always_ff @(posedge clk) begin
    commit_layer <= queue_layer[queue_head];
  end

  // edge 1
  logic [1:0] read_macro;
  logic [2:0] byte_1;
  logic       fetch_1;
  logic       control_read_1;

  always_ff @(posedge clk) begin
    read_macro <= fetch ? issue_act_addr[9:8] : control_read_addr[9:8];
    byte_1 <= issue_act_byte;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_1 <= 1'b0;
      control_read_1 <= 1'b0;
      ctl_read_data_valid <= 1'b0;
    end else begin
      fetch_1 <= fetch;
      control_read_1 <= control_read_valid & ~fetch;
      ctl_read_data_valid <= control_read_1;
    end
  end

  // edge 2: held word, byte select, control read data
  logic [63:0] read_word;
  logic [63:0] held_word;
  logic [63:0] lane_word;
  logic [7:0]  byte_2;
  logic [7:0]  byte_3;

  assign read_word = macro_rdata[read_macro];
  assign lane_word = fetch_1 ? read_word : held_word;

  always_ff @(posedge clk) begin
    if (fetch_1) begin
      held_word <= read_word;
    end
    byte_2 <= lane_word[8*byte_1 +: 8];
    ctl_read_data <= read_word;
  end

  // edge 3 delay, edge 4 group registers
  always_ff @(posedge clk) begin
    byte_3 <= byte_2;
  end

  for (genvar g = 0; g < GROUPS; g++) begin : gen_group
    always_ff @(posedge clk) begin
      act_group[8*g +: 8] <= byte_3;
    end
  end

endmodule
