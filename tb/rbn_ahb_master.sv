module rbn_ahb_master (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic        hready,
  input  logic [31:0] hrdata,
  input  logic        hresp
);

  int failures = 0;
  bit judge = 1'b0;
  bit last_error_first = 1'b0;

  initial begin
    hsel = 1'b0;
    haddr = 12'd0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = 32'd0;
  end

  // ERROR RESPONSE SHAPE
  // Bench signals change at the falling edge of hclk and slave outputs are read 1 ns later.
  always @(negedge hclk) begin
    #(1ns);
    if (judge && hresetn && hresp && hready && !last_error_first) begin
      failures++;
      $display("BENCH FAIL ahb: one-cycle ERROR response at %0.1f ns", $realtime);
    end
    if (judge && !hresetn && !hready) begin
      failures++;
      $display("BENCH FAIL ahb: hreadyout low while hresetn is low at %0.1f ns", $realtime);
    end
    last_error_first = hresp && !hready;
  end

  // One single transfer. The address phase is driven at the next falling edge, so the slave
  // takes it at the rising edge after.
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          input logic [2:0] size, output logic [31:0] read_data, output bit error,
                          output int waits);
    @(negedge hclk);
    drive_address(write, address, size);
    finish_transfer(data, read_data, error, waits);
  endtask

  // First transfer after hresetn. The address phase is driven 1 ns after the first rising
  // edge at which hresetn is seen high, as a master leaving reset with the slave would, so
  // the slave takes it at the next edge.
  task automatic transfer_after_reset(input bit write, input logic [11:0] address, input logic [31:0] data,
                                      input logic [2:0] size, output logic [31:0] read_data,
                                      output bit error, output int waits);
    @(posedge hclk);
    while (!hresetn)
      @(posedge hclk);
    #(1ns);
    drive_address(write, address, size);
    @(negedge hclk);
    finish_transfer(data, read_data, error, waits);
  endtask

  task automatic drive_address(input bit write, input logic [11:0] address, input logic [2:0] size);
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    hsize = size;
  endtask

  // Address phase held until hready, then the data phase from the next falling edge
  task automatic finish_transfer(input logic [31:0] data, output logic [31:0] read_data, output bit error,
                                 output int waits);
    bit ready;
    #(1ns);
    ready = hready;
    while (!ready) begin
      @(negedge hclk);
      #(1ns);
      ready = hready;
    end

    // data phase
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    waits = 0;
    #(1ns);
    ready = hready;
    while (!ready) begin
      waits++;
      @(negedge hclk);
      #(1ns);
      ready = hready;
    end
    read_data = hrdata;
    error = hresp;
  endtask

endmodule
