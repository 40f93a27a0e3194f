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
  int low_cycles;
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
    low_cycles = 0;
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

  // One error a frame, with the count of cycles, for tready low during a
  // frame that the block must capture.

  function automatic void low_ready(int beat);
    if (low_cycles == 0) begin
      $display("ERROR: %0t s_axis_tready low during ingest, before beat %0d", $realtime, beat);
      errors++;
    end
    low_cycles++;
  endfunction

  // The stream runs in this one process, so that it is compiled once.
  initial forever begin
    wait (request == 1);
    low_cycles = 0;
    @(posedge clk);
    #(skew);
    for (int beat = request_first; beat < request_first + request_count; beat++) begin
      while (gap_percent > 0 && random_below(100) < gap_percent && !stop) begin
        tvalid = 0;
        @(posedge clk);
        if (request_ready && tready !== 1'b1) low_ready(beat);
        #(skew);
      end
      if (stop) break;
      tvalid = 1;
      tdata = beat < 1280 && request_case >= 0 ? cases.ingest_beat(request_case, beat) : extra_beat(beat);
      tlast = beat == request_last;
      if (request_strobe >= 0) slot_start = beat == request_strobe;
      forever begin
        @(posedge clk);
        if (tready === 1'b1) break;
        if (request_ready) low_ready(beat);
        if (stop) break;
        #(skew);
        if (request_strobe >= 0) slot_start = 0;
      end
      if (tready !== 1'b1) break;
      accepted++;
      frame_taken++;
      last_accept_time = $realtime;
      #(skew);
      if (request_strobe >= 0) slot_start = 0;
    end
    tvalid = 0;
    tlast = 0;
    tdata = ~tdata;
    if (low_cycles > 0) $display("%0t: s_axis_tready was low in %0d cycles of that frame", $realtime, low_cycles);
    stop = 0;
    sending = 0;
    request = 0;
  end

endmodule
