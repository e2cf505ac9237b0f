`timescale 1ns/1ps

// Wraps the top-level bench and measures encode sub-block times of revision B0 on the workload run.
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
  longint idle_buffer;
  longint idle_close;
  longint idle_empty;
  longint starved;

  // WRITER IN THE MEASURED INTERVALS
  bit     steady;
  longint steady_cycles;
  longint steady_writes;
  longint steady_done_gap;
  longint steady_coder;
  longint steady_close;
  longint steady_level2;
  longint steady_front_waits;
  longint steady_front_starved;
  longint steady_front_other;
  longint coder_step;
  longint coder_packet_end;
  longint coder_output;
  longint coder_idle;
  longint coder_by_index [4];
  longint index_sum   [2][4];   // after a base pass or a refinement pass, by sub-block
  int     index_count [2][4];
  int     previous_kind;
  int     finished_kind;
  int     subblock_number;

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
        if (tb.dut.u_wavelet.fill_full && tb.dut.u_wavelet.l1_busy && tb.dut.u_wavelet.l1_done_in_subblock)
          wait_close++;
        else if (tb.dut.u_wavelet.fill_full)
          wait_collection++;
        else
          wait_level2++;
      end
      // Writer idle, by cause
      if (!tb.dut.u_wavelet.write_now) begin
        if (tb.dut.u_wavelet.l1_ready || tb.dut.u_wavelet.l2_busy)
          idle_buffer++;
        else if (tb.dut.u_wavelet.l1_busy)
          idle_close++;
        else
          idle_empty++;
      end
      if (tb.dut.u_wavelet.go && !tb.dut.u_wavelet.px_valid)
        starved++;
      if (steady) begin
        steady_cycles++;
        if (tb.dut.u_wavelet.write_now)
          steady_writes++;
        else if (tb.dut.u_wavelet.l1_ready || tb.dut.u_wavelet.l2_busy) begin
          if (tb.dut.u_wavelet.wr_done)
            steady_done_gap++;
          else begin
            steady_coder++;
            coder_by_index[tb.dut.u_wavelet.written_subblocks]++;
            if (!tb.dut.u_plane_coder.active)
              coder_idle++;
            else if (tb.dut.u_plane_coder.step)
              coder_step++;
            else if (tb.dut.u_bit_packer.end_seen)
              coder_packet_end++;
            else
              coder_output++;
          end
        end else if (tb.dut.u_wavelet.l1_busy)
          steady_close++;
        else if (tb.dut.u_wavelet.low_full || tb.dut.u_wavelet.e1_valid || tb.dut.u_wavelet.e2_valid ||
                 tb.dut.u_wavelet.f1_valid)
          steady_level2++;
        else if (tb.dut.u_wavelet.c_valid && !tb.dut.u_wavelet.go)
          steady_front_waits++;
        else if (!tb.dut.u_wavelet.px_valid)
          steady_front_starved++;
        else
          steady_front_other++;
      end
    end

    // Sub-blocks after the first of a pass
    if (tb.dut.u_wavelet.wr_done && open_passes.size() > 0) begin
      if (!tb.dut.u_wavelet.wr_first) begin
        interval_sum[open_passes[0].kind][open_passes[0].planes] += cycle - last_done;
        interval_count[open_passes[0].kind][open_passes[0].planes]++;
        subblock_number++;
        if (open_passes[0].kind == 1 && open_passes[0].planes == refine_planes) begin
          index_sum[previous_kind][subblock_number] += cycle - last_done;
          index_count[previous_kind][subblock_number]++;
        end
      end else begin
        subblock_number = 0;
        previous_kind   = finished_kind;
      end
      if (tb.dut.u_wavelet.wr_last)
        finished_kind = open_passes[0].kind;
      if (tb.dut.u_wavelet.wr_last)
        void'(open_passes.pop_front());
      steady = !tb.dut.u_wavelet.wr_last;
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
    $display("RATE refinement passes of %0d planes: writer idle %0d with the buffer not free, %0d behind the sub-block close, %0d with no job; %0d cycles without a beat offered",
             refine_planes, idle_buffer, idle_close, idle_empty, starved);
    $display("RATE measured intervals of %0d planes: %0d cycles, %0d writes; writer idle %0d at the buffer hand-over, %0d waiting for the coder, %0d behind the close with no level-2 job, %0d with level-2 work in flight, %0d with the front stalled, %0d with no beat offered, %0d otherwise",
             refine_planes, steady_cycles, steady_writes, steady_done_gap, steady_coder, steady_close, steady_level2,
             steady_front_waits, steady_front_starved, steady_front_other);
    $display("RATE waits for the coder: coder stepping %0d, behind the end of a packet %0d, behind the output %0d, not started %0d; by sub-block being written %0d %0d %0d %0d",
             coder_step, coder_packet_end, coder_output, coder_idle,
             coder_by_index[0], coder_by_index[1], coder_by_index[2], coder_by_index[3]);
    for (int kind = 0; kind < 2; kind++)
      for (int index = 1; index < 4; index++)
        if (index_count[kind][index] > 0)
          $display("RATE refinement sub-block %0d after a %s pass: %0d sub-blocks, mean interval %0.1f cycles", index,
                   kind ? "refinement" : "base", index_count[kind][index],
                   real'(index_sum[kind][index]) / index_count[kind][index]);
    if (encode_bursts > 0)
      $display("RATE %0d encode bursts issued behind %0.2f outstanding bursts on average", encode_bursts,
               real'(ahead_sum) / encode_bursts);
  end
endmodule
