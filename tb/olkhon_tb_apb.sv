module olkhon_tb_apb (
  input  logic        pclk,
  input  logic        rst_apb_n,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  // LAST ACCESS
  logic [31:0] rdata;
  logic        slverr;
  bit          done;         // pready was seen
  bit          aborted;      // rst_apb_n fell before pready
  int          waits;        // access-phase edges with pready low
  real         setup_time;   // the setup edge
  real         end_time;     // the edge that ended the access

  initial begin
    psel = 0;
    penable = 0;
    pwrite = 0;
    paddr = '0;
    pwdata = '0;
    rdata = '0;
    slverr = 0;
    done = 0;
    aborted = 0;
    waits = 0;
    setup_time = 0.0;
    end_time = 0.0;
  end

  // REQUESTS
  // Transfers queue here. One that is queued when the previous one ends
  // follows it with no idle cycle, as back-to-back APB transfers do.
  bit          queue_write [$];
  logic [11:0] queue_address [$];
  logic [31:0] queue_data [$];
  int          queue_waits [$];
  bit          queue_stop [$];
  bit          queue_now [$];
  int          issued;
  int          completed;
  int          error_count;     // transfers ended with pslverr
  logic [31:0] read_log [$];    // data of every read, in order

  initial begin
    issued = 0;
    completed = 0;
    error_count = 0;
  end

  // One transfer. Signals change 1 ns after a pclk edge, so no edge sees them
  // change. With now set the setup phase starts at once, and the caller must be
  // clear of an edge; otherwise it starts after the next edge. With
  // stop_on_reset a fall of rst_apb_n ends the transfer, as a reset master would.
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        input int max_waits, input bit stop_on_reset, input bit now = 0);
    launch(write, address, data, max_waits, stop_on_reset, now);
    finish();
  endtask

  // A transfer that goes on while the caller does something else; finish waits
  // for the end of every transfer launched.
  function automatic void launch(input bit write, input logic [11:0] address, input logic [31:0] data,
                                 input int max_waits, input bit stop_on_reset, input bit now = 0);
    queue_write.push_back(write);
    queue_address.push_back(address);
    queue_data.push_back(data);
    queue_waits.push_back(max_waits);
    queue_stop.push_back(stop_on_reset);
    queue_now.push_back(now);
    issued++;
  endfunction

  task automatic finish();
    wait (completed == issued);
  endtask

  function automatic bit idle();
    return completed == issued;
  endfunction

  // The protocol runs in this one process, so that it is compiled once.
  initial begin
    bit chained;
    bit write;
    int max_waits;
    bit stop;
    chained = 0;
    forever begin
      wait (queue_write.size() > 0);
      write = queue_write.pop_front();
      max_waits = queue_waits.pop_front();
      stop = queue_stop.pop_front();
      if (!queue_now.pop_front() && !chained) begin
        @(posedge pclk);
        #1.0;
      end
      done = 0;
      aborted = 0;
      slverr = 0;
      waits = 0;
      psel = 1;
      penable = 0;
      pwrite = write;
      paddr = queue_address.pop_front();
      pwdata = queue_data.pop_front();
      @(posedge pclk);
      setup_time = $realtime;
      #1.0;
      penable = 1;
      forever begin
        @(posedge pclk);
        if (pready === 1'b1) begin
          done = 1;
          rdata = prdata;
          slverr = pslverr;
          break;
        end
        if (stop && rst_apb_n === 1'b0) begin
          aborted = 1;
          break;
        end
        if (waits >= max_waits) break;
        waits++;
      end
      end_time = $realtime;
      if (done && slverr) error_count++;
      if (done && !write) read_log.push_back(rdata);
      #1.0;
      chained = queue_write.size() > 0 && !aborted && rst_apb_n === 1'b1;
      if (!chained) psel = 0;
      penable = 0;
      pwdata = ~pwdata;
      completed++;
    end
  end

endmodule
