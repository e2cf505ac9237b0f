`timescale 1ns/1ps

// Wraps the top-level bench and measures encode sub-block times on the workload run.
module pxe_rate_probe;
  pxe_tb tb ();

  // SETTINGS
  int refine_planes;
  int sweep_off;

  initial begin
    if ($value$plusargs("refine_planes=%d", refine_planes))
      pxe_tb_pkg::refine_planes = refine_planes;
    else
      refine_planes = pxe_tb_pkg::refine_planes;
    // Holding off the detect bursts leaves the fetch to encode passes, so the wavelet sets the pace
    if ($value$plusargs("sweep_off=%d", sweep_off) && sweep_off)
      force tb.dut.u_fetch.det_want = 1'b0;
  end

  wire clk = tb.dut.u_wavelet.clk;

  // PASSES
  typedef struct {
    int     kind;
    int     planes;
    longint start;
  } pass_t;

  pass_t  open_passes [$];
  longint cycle;
  longint last_done;
  int     sub_index;
  longint interval_sum   [2][12];
  int     interval_count [2][12];
  longint start_gap_sum  [2];
  int     start_gap_count [2];
  longint last_start;
  int     last_kind;

  // WAVELET STALLS IN REFINEMENT PASSES
  longint refine_cycles;
  longint beats;
  longint writes;
  longint wait_collection;
  longint wait_level2;
  longint wait_close;

  // FETCH
  longint encode_bursts;
  longint ahead_sum;

  always @(posedge clk) begin
    cycle++;

    if (tb.dut.u_wavelet.desc_ready) begin
      pass_t pass;
      pass.kind   = tb.dut.u_wavelet.desc[12];
      pass.planes = tb.dut.u_wavelet.desc[16:13] - tb.dut.u_wavelet.desc[20:17] + 1;
      pass.start  = cycle;
      open_passes.push_back(pass);
      if (last_start > 0 && pass.kind == last_kind) begin
        start_gap_sum[pass.kind] += cycle - last_start;
        start_gap_count[pass.kind]++;
      end
      last_start = cycle;
      last_kind  = pass.kind;
    end

    if (open_passes.size() > 0 && open_passes[0].kind == 1 && open_passes[0].planes == refine_planes) begin
      refine_cycles++;
      if (tb.dut.u_wavelet.beat_take)
        beats++;
      if (tb.dut.u_wavelet.write_now)
        writes++;
      if (tb.dut.u_wavelet.c_valid && !tb.dut.u_wavelet.go) begin
        if (tb.dut.u_wavelet.l1_busy && tb.dut.u_wavelet.l1_done_in_subblock)
          wait_close++;
        else if (tb.dut.u_wavelet.l1_busy)
          wait_collection++;
        else
          wait_level2++;
      end
    end

    // Sub-blocks after the first of a pass
    if (tb.dut.u_wavelet.wr_done && open_passes.size() > 0) begin
      if (!tb.dut.u_wavelet.wr_first) begin
        interval_sum[open_passes[0].kind][open_passes[0].planes] += cycle - last_done;
        interval_count[open_passes[0].kind][open_passes[0].planes]++;
      end
      if (tb.dut.u_wavelet.wr_last)
        void'(open_passes.pop_front());
      last_done = cycle;
    end

    if (tb.dut.u_fetch.issue_enc) begin
      encode_bursts++;
      ahead_sum += 5'(tb.dut.u_fetch.tag_wr - tb.dut.u_fetch.tag_rd);
    end
  end

  // REPORT
  final begin
    for (int kind = 0; kind < 2; kind++)
      for (int planes = 0; planes < 12; planes++)
        if (interval_count[kind][planes] > 0)
          $display("RATE %s planes %0d: %0d sub-blocks after the first of a pass, mean interval %0.1f cycles",
                   kind ? "refinement" : "base", planes, interval_count[kind][planes],
                   real'(interval_sum[kind][planes]) / interval_count[kind][planes]);
    for (int kind = 0; kind < 2; kind++)
      if (start_gap_count[kind] > 0)
        $display("RATE %s passes start every %0.1f cycles (%0d gaps)", kind ? "refinement" : "base",
                 real'(start_gap_sum[kind]) / start_gap_count[kind], start_gap_count[kind]);
    $display("RATE refinement passes of %0d planes: %0d cycles, %0d beats, %0d writes, wavelet waits %0d on the level-1 collection, %0d on the level-2 intake, %0d on the sub-block close",
             refine_planes, refine_cycles, beats, writes, wait_collection, wait_level2, wait_close);
    if (encode_bursts > 0)
      $display("RATE %0d encode bursts issued behind %0.2f outstanding bursts on average", encode_bursts,
               real'(ahead_sum) / encode_bursts);
  end
endmodule
