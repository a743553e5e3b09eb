`timescale 1ns / 1ps

module tb_march_monitor #(
  parameter int WORDS = 256,
  parameter int AW = $clog2(WORDS),
  parameter int BITS = 128,
  parameter string NAME = "group"
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            restart,
  input  logic            write_enable,
  input  logic            read_enable,
  input  logic [AW-1:0]   write_address,
  input  logic [AW-1:0]   read_address,
  input  logic [BITS-1:0] write_data,
  output int              operations,
  output int              errors
);

  typedef struct {
    bit write;
    bit value;
    int address;
  } operation_t;

  // March C-: 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 up(r0)
  operation_t reference[$];

  initial begin
    for (int element = 0; element < 6; element++) begin
      for (int step = 0; step < WORDS; step++) begin
        int address;
        address = (element == 3 || element == 4) ? WORDS - 1 - step : step;
        if (element != 0) begin
          reference.push_back('{write: 1'b0, value: (element % 2) == 0, address: address});
        end
        if (element != 5) begin
          reference.push_back('{write: 1'b1, value: (element % 2) == 1, address: address});
        end
      end
    end
  end

  // every operation in order, one a cycle without gaps
  int cycle = 0;
  int last_cycle = 0;

  initial begin
    operations = 0;
    errors = 0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n || restart) begin
      operations <= 0;
    end else if (write_enable !== 1'b0 || read_enable !== 1'b0) begin
      if (operations >= reference.size()) begin
        errors <= errors + 1;
        $display("ERROR %s: operation %0d beyond the sequence", NAME, operations);
      end else if (write_enable === read_enable
                   || write_enable !== reference[operations].write
                   || (write_enable && write_address !== AW'(reference[operations].address))
                   || (read_enable && read_address !== AW'(reference[operations].address))
                   || (write_enable && write_data !== {BITS{reference[operations].value}})
                   || (operations > 0 && cycle != last_cycle + 1)) begin
        errors <= errors + 1;
        $display("ERROR %s: operation %0d is write %b read %b address %0d/%0d data bit %b at cycle %0d",
                 NAME, operations, write_enable, read_enable, write_address, read_address, write_data[0], cycle);
      end
      operations <= operations + 1;
      last_cycle <= cycle;
    end
  end

endmodule
