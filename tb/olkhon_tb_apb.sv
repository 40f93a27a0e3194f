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

  // REQUEST
  bit          request;
  bit          request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;
  int          request_waits;
  bit          request_stop;
  bit          request_now;

  initial begin
    request = 0;
    request_write = 0;
    request_address = '0;
    request_data = '0;
    request_waits = 0;
    request_stop = 0;
    request_now = 0;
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

  // A transfer that goes on while the caller does something else; finish waits for its end.
  task automatic launch(input bit write, input logic [11:0] address, input logic [31:0] data,
                        input int max_waits, input bit stop_on_reset, input bit now = 0);
    wait (request == 0);
    request_write = write;
    request_address = address;
    request_data = data;
    request_waits = max_waits;
    request_stop = stop_on_reset;
    request_now = now;
    request = 1;
  endtask

  task automatic finish();
    wait (request == 0);
  endtask

  // The protocol runs in this one process, so that it is compiled once.
  initial forever begin
    wait (request == 1);
    done = 0;
    aborted = 0;
    slverr = 0;
    waits = 0;
    if (!request_now) begin
      @(posedge pclk);
      #1.0;
    end
    psel = 1;
    penable = 0;
    pwrite = request_write;
    paddr = request_address;
    pwdata = request_data;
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
      if (request_stop && rst_apb_n === 1'b0) begin
        aborted = 1;
        break;
      end
      if (waits >= request_waits) break;
      waits++;
    end
    end_time = $realtime;
    #1.0;
    psel = 0;
    penable = 0;
    pwdata = ~pwdata;
    request = 0;
  end

endmodule
