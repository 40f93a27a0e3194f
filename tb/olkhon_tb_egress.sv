module olkhon_tb_egress (
  input  logic         clk,
  input  logic         rst_core_n,
  input  logic [127:0] tdata,
  input  logic         tvalid,
  input  logic         tlast,
  output logic         tready,
  input  logic         s_tready
);

  int  errors;
  int  ready_percent;        // chance of tready high in a cycle
  real period;

  // EXPECTED SLOTS
  // Each slot whose frame the block must capture, in order, with the edge of
  // its last ingest beat (negative until the frame has ended).
  int  expected_case [$];
  real frame_end [$];

  // CURRENT SLOT
  int  beat;
  bit  stalled;              // a beat waited for tready in this slot
  longint unsigned pa_sum [32];
  logic [127:0] captured [1024];
  int  slots_done;
  int  last_case;
  real last_beat_time;
  int  max_update_cycles;
  int  measured_slots;
  int  stray_beats;          // beats with no slot expected
  int  mismatches;
  logic [127:0] expected;
  bit  zf_checked [64];      // cases whose model stream has had the zero-forcing check

  // AXI4-STREAM STABILITY
  bit           holding;
  logic [127:0] held_data;
  logic         held_last;
  bit           checking;     // cleared by the bench across a core reset

  logic [31:0] random_state;

  initial begin
    tready = 0;
    errors = 0;
    ready_percent = 100;
    period = 1.0;
    beat = 0;
    stalled = 0;
    slots_done = 0;
    last_case = -1;
    last_beat_time = 0.0;
    max_update_cycles = 0;
    measured_slots = 0;
    stray_beats = 0;
    mismatches = 0;
    expected = '0;
    holding = 0;
    held_data = '0;
    held_last = 0;
    checking = 1;
    foreach (zf_checked[c]) zf_checked[c] = 0;
    random_state = 32'h9E37_79B9;
    for (int a = 0; a < 32; a++) pa_sum[a] = 0;
  end

  function automatic int random_below(int limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return int'(random_state % limit);
  endfunction

  // BENCH CALLS
  function automatic void expect_slot(int c);
    expected_case.push_back(c);
    frame_end.push_back(-1.0);
  endfunction

  function automatic void frame_ended(real time_ns);
    if (frame_end.size() > 0) frame_end[frame_end.size() - 1] = time_ns;
  endfunction

  // Drops every expected slot, for a core reset.
  function automatic void flush();
    expected_case.delete();
    frame_end.delete();
    beat = 0;
    stalled = 0;
    holding = 0;
    mismatches = 0;
    for (int a = 0; a < 32; a++) pa_sum[a] = 0;
  endfunction

  function automatic void fail(string text);
    $display("ERROR: %0t egress: %s", $realtime, text);
    errors++;
  endfunction

  // ZERO FORCING
  // Every slot of a case is checked against H in floating point, with the
  // model's final gains and scales. A stream equal to the model's gives the
  // same figures every time, so such a case is checked once a run.
  function automatic void check_zero_forcing(int c, bit exact);
    logic [127:0] ingest_beats [1280];
    logic [31:0] gains [8];
    if (exact && zf_checked[c]) return;
    for (int n = 0; n < 1280; n++) ingest_beats[n] = cases.ingest_beat(c, n);
    for (int l = 0; l < 8; l++) gains[l] = cases.result(c, 5 + l);
    zf.worst_weight = 0.0;
    zf.worst_weight_lsb = 0.0;
    zf.worst_offdiag = 0.0;
    zf.worst_identity = 0.0;
    zf.largest_offdiag = 0.0;
    zf.clipped = 0;
    zf.check(ingest_beats, captured, gains, cases.layer_scale(c), cases.result(c, 4), cases.names[c]);
    $display("slot %0d %s: H^H W largest off-diagonal %.3g, weight error up to %.1f LSB, %0d parts clipped at egress; use of the bounds: weights %.2f, off-diagonal %.2f, H^H W %.2f",
             slots_done, cases.names[c], zf.largest_offdiag, zf.worst_weight_lsb, zf.clipped, zf.worst_weight, zf.worst_offdiag, zf.worst_identity);
    if (exact) zf_checked[c] = 1;
  endfunction

  // SLOT END
  function automatic void end_slot();
    longint unsigned limit;
    int cycles;
    int power_mismatches;
    if (expected_case[0] >= 0) check_zero_forcing(expected_case[0], mismatches == 0);
    if (mismatches > 0) fail($sformatf("slot %0d: %0d of 1,024 beats differ from the model", slots_done, mismatches));
    mismatches = 0;
    power_mismatches = 0;
    for (int a = 0; a < 32; a++) begin
      limit = expected_case[0] < 0 ? 64'hFFFF_FFFF : longint'(cases.limit(expected_case[0], a));
      if (pa_sum[a] > limit)
        fail($sformatf("slot %0d PA %0d streams %0d LSB^2, over its limit %0d",
                       slots_done, a, pa_sum[a], limit));
      if (expected_case[0] >= 0 && pa_sum[a] != longint'(cases.pa_power(expected_case[0], a))) begin
        if (power_mismatches == 0)
          fail($sformatf("slot %0d PA %0d streams %0d LSB^2, model %0d",
                         slots_done, a, pa_sum[a], cases.pa_power(expected_case[0], a)));
        power_mismatches++;
      end
      pa_sum[a] = 0;
    end
    if (power_mismatches > 1) $display("slot %0d: %0d PAs differ from the model's power", slots_done, power_mismatches);
    if (!stalled && frame_end[0] >= 0.0) begin
      cycles = int'(($realtime - frame_end[0]) / period + 0.5);
      if (cycles > 71000) fail($sformatf("slot %0d took %0d cycles, over the 71,000-cycle deadline", slots_done, cycles));
      if (cycles > max_update_cycles) max_update_cycles = cycles;
      measured_slots++;
      $display("slot %0d (case %0d): %0d cycles from the last channel beat to the last egress beat",
               slots_done, expected_case[0], cycles);
    end
    last_case = expected_case[0];
    last_beat_time = $realtime;
    void'(expected_case.pop_front());
    void'(frame_end.pop_front());
    beat = 0;
    stalled = 0;
    slots_done++;
  endfunction

  // EDGE
  always @(posedge clk) begin
    if (checking && rst_core_n === 1'b1) begin
      if (holding && tvalid !== 1'b1)
        fail("m_axis_tvalid fell before the beat was taken");
      else if (holding && (tdata !== held_data || tlast !== held_last))
        fail("m_axis_tdata or m_axis_tlast changed while tready was low");
      if (beat > 0 && tvalid !== 1'b1)
        fail($sformatf("m_axis_tvalid low in the middle of a slot, after beat %0d", beat));
      if (tvalid === 1'b1 && s_tready === 1'b1)
        fail("s_axis_tready high during egress");
      if (frame_end.size() > 0 && frame_end[0] >= 0.0 && $realtime > frame_end[0] + 0.01
          && s_tready === 1'b1)
        fail("s_axis_tready high between the last channel beat and the end of egress");
    end

    if (tvalid === 1'b1 && tready === 1'b1) begin
      if (expected_case.size() == 0) begin
        // While rst_core_n is low the reset watch judges handshakes: the
        // specification lets the port hold begin at the third edge after the
        // pin falls, so from an unknown power-on state a beat may be taken in
        // the first edges of the power-on reset, before any slot exists.
        if (checking && rst_core_n === 1'b1) fail("egress beat with no slot expected");
        stray_beats++;
      end else begin
        // A slot on the reset configuration has no vectors: only the framing is checked.
        expected = expected_case[0] < 0 ? tdata : cases.egress_beat(expected_case[0], beat);
        if (tdata !== expected) begin
          if (mismatches < 4) fail($sformatf("slot %0d beat %0d: %h, model %h", slots_done, beat, tdata, expected));
          mismatches++;
        end
        if (tlast !== (beat == 1023))
          fail($sformatf("slot %0d beat %0d: tlast %b", slots_done, beat, tlast));
        for (int k = 0; k < 4; k++) begin
          automatic int antenna = 8 * ((beat / 2) % 4) + 4 * (beat % 2) + k;
          automatic longint re = longint'($signed(tdata[32*k +: 16]));
          automatic longint im = longint'($signed(tdata[32*k + 16 +: 16]));
          pa_sum[antenna] += longint'(re * re + im * im);
        end
        captured[beat] = tdata;
        beat++;
        if (beat == 1024) end_slot();
      end
    end
    if (tvalid === 1'b1 && tready !== 1'b1 && expected_case.size() > 0) stalled = 1;

    holding = tvalid === 1'b1 && tready !== 1'b1;
    held_data = tdata;
    held_last = tlast;
    tready <= random_below(100) < ready_percent;
  end

endmodule
