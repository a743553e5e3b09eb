module fakeregfile_64x64 (
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [5:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [5:0]  raddr_in,
  output reg  [63:0] rdata_out
);

  reg [63:0] memory [0:63];

  // fault injection: +mbist_fault=TEXT makes bit +mbist_fault_bit (default 0) of word +mbist_fault_word
  // (default 5) read as 0 in every instance whose hierarchical name contains TEXT
  reg     fault;
  integer fault_word;
  integer fault_bit;
  string  fault_pattern;
  string  instance_name;

  initial begin
    fault = 1'b0;
    fault_word = 5;
    fault_bit = 0;
    instance_name = $sformatf("%m");
    // a flattened netlist names the instance with escaped identifiers, so backslashes and spaces are dropped
    for (int i = instance_name.len() - 1; i >= 0; i--) begin
      if (instance_name[i] == "\\" || instance_name[i] == " ") begin
        instance_name = {instance_name.substr(0, i - 1), instance_name.substr(i + 1, instance_name.len() - 1)};
      end
    end
    // the pattern's dot-separated parts must appear in the name in order, because the sign-off's flattened
    // netlist gives each escaped instance name a prefix of its own
    if ($value$plusargs("mbist_fault=%s", fault_pattern) && fault_pattern.len() > 0) begin
      int from;
      int part_start;
      fault = 1'b1;
      from = 0;
      part_start = 0;
      for (int end_at = 0; end_at <= fault_pattern.len(); end_at++) begin
        if (end_at == fault_pattern.len() || fault_pattern[end_at] == ".") begin
          string part;
          bit found;
          part = fault_pattern.substr(part_start, end_at - 1);
          found = 1'b0;
          for (int i = from; !found && i + part.len() <= instance_name.len(); i++) begin
            if (instance_name.substr(i, i + part.len() - 1) == part) begin
              found = 1'b1;
              from = i + part.len();
            end
          end
          fault = fault && found;
          part_start = end_at + 1;
        end
      end
    end
    if (!$value$plusargs("mbist_fault_word=%d", fault_word)) begin
      fault_word = 5;
    end
    if (!$value$plusargs("mbist_fault_bit=%d", fault_bit)) begin
      fault_bit = 0;
    end
  end

  function automatic [63:0] stored(input [5:0] address);
    stored = memory[address];
    if (fault && 32'(address) == fault_word) begin
      stored = stored & ~(64'd1 << fault_bit);
    end
  endfunction

  // write port: mask bit 1 writes
  always @(posedge wclk) begin
    if (wen_in !== 1'b0 && (wen_in !== 1'b1 || ^waddr_in === 1'bx)) begin
      for (int w = 0; w < 64; w++) begin
        memory[w] <= 'x;
      end
    end else if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // read port: a read of the word written in the same cycle returns the old data
  always @(posedge rclk) begin
    if (ren_in !== 1'b0 && (ren_in !== 1'b1 || ^raddr_in === 1'bx)) begin
      rdata_out <= 'x;
    end else if (ren_in) begin
      rdata_out <= stored(raddr_in);
    end
  end

endmodule
