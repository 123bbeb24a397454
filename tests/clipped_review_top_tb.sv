`timescale 1ns/1ps

module clipped_review_top_tb;

  ncd_tb bench ();

  wire clk = bench.core_clk;
  wire rst_n = bench.dut.core_rst_n_sync;
  wire frame_start = bench.dut.frame_start;
  wire frame_done = bench.dut.frame_done;
  wire [2:0] pcm_clipped = bench.dut.pcm_clipped;
  wire [15:0] clipped_samples = bench.dut.u_registers.clipped_samples;
  wire counter_write = bench.dut.u_registers.write_now && bench.dut.u_registers.in_misc
                       && bench.dut.u_registers.cmd_low[3:0] == 4'hA;

  // no case of the bench clips a sample, so the fit flags of the four requantizers are held low and every
  // pcm sample counts. The count then follows the samples' timing, 640 for each frame
  bit every_sample = 1'b0;

  initial begin
    every_sample = $test$plusargs("every_sample");
    if (every_sample)
      force bench.dut.u_post.fits = 4'h0;
  end

  // a frame is open from its start to the edge at which FRAMES_DONE counts it
  bit open = 1'b0;
  bit reset_seen = 1'b0;
  int frames = 0;
  int frames_clipping = 0;
  int frame_clipped = 0;
  longint clipped_total = 0;
  int cut_frames = 0;
  logic [15:0] counter_expected = '0;
  bit stopped = 1'b0;
  longint cycle = 0;
  longint last_clip = 0;
  longint margin = -1;

  task automatic stop(string message);
    stopped = 1'b1;
    $fatal(1, "clipped_review_top: FAIL, %s", message);
  endtask

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      if (open)
        cut_frames++;
      open = 1'b0;
      frame_clipped = 0;
      reset_seen = 1'b1;
      counter_expected = '0;
    end else if (reset_seen) begin
      if ($isunknown(pcm_clipped))
        stop($sformatf("pcm_clipped is %b at %0t", pcm_clipped, $time));
      if (pcm_clipped != 3'd0) begin
        if (!open || frame_done)
          stop($sformatf("%0d clipped samples counted at %0t, outside a frame or with its FRAMES_DONE", pcm_clipped, $time));
        frame_clipped += int'(pcm_clipped);
        last_clip = cycle;
        clipped_total += longint'(pcm_clipped);
      end
      if (frame_done) begin
        if (clipped_samples !== counter_expected)
          stop($sformatf("CLIPPED_SAMPLES is %0d when FRAMES_DONE counts frame %0d, %0d expected", clipped_samples, frames,
                         counter_expected));
        if (every_sample && frame_clipped != 640)
          stop($sformatf("frame %0d counted %0d samples, 640 expected", frames, frame_clipped));
        frames++;
        if (frame_clipped > 0) begin
          frames_clipping++;
          if (margin < 0 || cycle - last_clip < margin)
            margin = cycle - last_clip;
        end
        open = 1'b0;
        frame_clipped = 0;
      end
      if (frame_start)
        open = 1'b1;
      counter_expected = counter_write ? 16'd0 : counter_expected + 16'(pcm_clipped);
    end
  end

  // the bench ends the run, so the verdict is given here; a run in which no frame clipped proves nothing
  final begin
    if (stopped)
      ;
    else if (frames_clipping == 0)
      $fatal(1, "clipped_review_top: FAIL, no frame clipped (%0d frames), the order was not exercised", frames);
    else if (bench.error_count != 0)
      $fatal(1, "clipped_review_top: FAIL, the bench reported %0d errors", bench.error_count);
    else
      $display("clipped_review_top: PASS, %0d frames, %0d of them clipping, %0d clipped samples, %0d frames cut by core reset, none counted after FRAMES_DONE (%0d cycles at least from the last count to FRAMES_DONE)",
               frames, frames_clipping, clipped_total, cut_frames, margin);
  end

endmodule
