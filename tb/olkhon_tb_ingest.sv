module olkhon_tb_ingest (
  input  logic         clk,
  output logic [127:0] tdata,
  output logic         tvalid,
  output logic         tlast,
  input  logic         tready,
  output logic         slot_start
);

  int  errors;
  real skew;               // inputs change this long after an edge
  int  gap_percent;        // chance of an idle cycle before each beat
  int  accepted;           // beats taken since time 0
  real last_accept_time;   // edge of the last beat taken
  int  frame_taken;        // beats of the current frame taken
  bit  stop;               // ends the current frame at the next edge
  bit  sending;
  logic [31:0] random_state;

  initial begin
    tdata = '0;
    tvalid = 0;
    tlast = 0;
    slot_start = 0;
    errors = 0;
    skew = 0.25;
    gap_percent = 0;
    accepted = 0;
    last_accept_time = 0.0;
    frame_taken = 0;
    stop = 0;
    sending = 0;
    random_state = 32'h1234_5678;
  end

  function automatic int random_below(int limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return int'(random_state % limit);
  endfunction

  // Filler for beats past the end of a slot's vectors.
  function automatic logic [127:0] extra_beat(int beat);
    return {4{32'hA5C3_0000 | 32'(beat)}};
  endfunction

  // STROBE
  task automatic strobe();
    @(posedge clk);
    #(skew);
    slot_start = 1;
    @(posedge clk);
    #(skew);
    slot_start = 0;
  endtask

  // Strobe at the first edge that sees tready high, with no beat then.
  task automatic strobe_when_ready();
    @(negedge clk);
    while (tready !== 1'b1) @(negedge clk);
    slot_start = 1;
    @(posedge clk);
    #(skew);
    slot_start = 0;
  endtask

  // FRAME
  // Sends beats first to first + count - 1 of slot c's vectors, with tlast on
  // beat last_beat, and slot_start with beat strobe_beat. A frame that the block
  // must capture has tready high from its first beat to its last. The first
  // beat is presented at the next edge.
  int request_case;
  int request_first;
  int request_count;
  int request_last;
  bit request_ready;
  int request_strobe;
  bit request;

  initial begin
    request_case = 0;
    request_first = 0;
    request_count = 0;
    request_last = 0;
    request_ready = 0;
    request_strobe = -1;
    request = 0;
  end

  task automatic send(input int c, input int first, input int count, input int last_beat,
                      input bit expect_ready, input int strobe_beat);
    launch(c, first, count, last_beat, expect_ready, strobe_beat);
    finish();
  endtask

  // A frame that goes on while the caller does something else; finish waits for its end.
  task automatic launch(input int c, input int first, input int count, input int last_beat,
                        input bit expect_ready, input int strobe_beat);
    wait (request == 0);
    request_case = c;
    request_first = first;
    request_count = count;
    request_last = last_beat;
    request_ready = expect_ready;
    request_strobe = strobe_beat;
    sending = 1;
    frame_taken = 0;
    request = 1;
  endtask

  task automatic finish();
    wait (request == 0);
  endtask

  // READY RULE OF A FRAME THAT THE BLOCK MUST TAKE
  // Ready is high at every edge until beat 1,278 is taken. The input register
  // on the handshake then lets it be high only at every other edge, from the
  // first edge after that beat, until beat 1,279 is taken. After beat 1,279
  // without tlast it may be low for two edges, then idle takes the rest.
  int since_penultimate;   // edges since beat 1,278 was taken, 0 before
  int since_error;         // edges since beat 1,279 was taken without tlast, 0 before
  int wrong_cycles;

  function automatic void check_ready(int beat, logic ready);
    bit expected;
    bit either;
    if (!request_ready) return;
    either = since_error > 0 && since_error <= 2;
    if (since_error > 0) expected = 1;
    else if (since_penultimate > 0) expected = since_penultimate % 2 == 1;
    else expected = 1;
    if (either || ready === expected) return;
    if (wrong_cycles == 0) begin
      $display("ERROR: %0t s_axis_tready %b during ingest, before beat %0d (%0d edges after beat 1,278, %0d after beat 1,279)",
               $realtime, ready, beat, since_penultimate, since_error);
      errors++;
    end
    wrong_cycles++;
  endfunction

  // Counts one edge of the frame, after its check.
  function automatic void count_edge();
    if (since_error > 0) since_error++;
    else if (since_penultimate > 0) since_penultimate++;
  endfunction

  function automatic void beat_taken(bit with_last);
    if (frame_taken == 1279) since_penultimate = 1;
    if (frame_taken == 1280 && !with_last) since_error = 1;
  endfunction

  // The stream runs in this one process, so that it is compiled once.
  initial forever begin
    wait (request == 1);
    wrong_cycles = 0;
    since_penultimate = 0;
    since_error = 0;
    @(posedge clk);
    #(skew);
    for (int beat = request_first; beat < request_first + request_count; beat++) begin
      while (gap_percent > 0 && random_below(100) < gap_percent && !stop) begin
        tvalid = 0;
        @(posedge clk);
        check_ready(beat, tready);
        count_edge();
        #(skew);
      end
      if (stop) break;
      tvalid = 1;
      tdata = beat < 1280 && request_case >= 0 ? cases.ingest_beat(request_case, beat) : extra_beat(beat);
      tlast = beat == request_last;
      if (request_strobe >= 0) slot_start = beat == request_strobe;
      forever begin
        @(posedge clk);
        check_ready(beat, tready);
        if (tready === 1'b1) break;
        count_edge();
        if (stop) break;
        #(skew);
        if (request_strobe >= 0) slot_start = 0;
      end
      if (tready !== 1'b1) break;
      accepted++;
      frame_taken++;
      last_accept_time = $realtime;
      count_edge();
      beat_taken(tlast);
      #(skew);
      if (request_strobe >= 0) slot_start = 0;
    end
    tvalid = 0;
    tlast = 0;
    tdata = ~tdata;
    if (wrong_cycles > 0) $display("%0t: s_axis_tready broke its rule in %0d cycles of that frame", $realtime, wrong_cycles);
    stop = 0;
    sending = 0;
    request = 0;
  end

endmodule
