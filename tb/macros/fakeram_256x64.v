module fakeram_256x64 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [7:0]  addr_in,
  input  wire [63:0] wd_in,
  output reg  [63:0] rd_out
);

  reg [63:0] memory [0:255];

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

  // a read returns the stored word, with the injected fault applied
  function automatic [63:0] stored(input [7:0] address);
    stored = memory[address];
    if (fault && 32'(address) == fault_word) begin
      stored = stored & ~(64'd1 << fault_bit);
    end
  endfunction

  // An unknown enable, or an unknown address or write enable while enabled, wipes the array, as the PDK's
  // model does, so that a missing reset shows in a four-state run.
  always @(posedge clk) begin
    if (ce_in !== 1'b0 && (ce_in !== 1'b1 || ^{we_in, addr_in} === 1'bx)) begin
      for (int w = 0; w < 256; w++) begin
        memory[w] <= 'x;
      end
      rd_out <= 'x;
    end else if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end else begin
        rd_out <= stored(addr_in);
      end
    end
  end

endmodule
