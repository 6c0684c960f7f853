// Simulation model of the 64x21 single-port routing table macro.
module fakeram7_64x21 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [5:0]  addr_in,
  input  logic [20:0] wd_in,
  output logic [20:0] rd_out
);

  localparam int WORDS = 64;
  localparam int BITS = 21;

  logic [BITS-1:0] memory [WORDS];
  logic [BITS-1:0] read_word;

  // STUCK BIT
  // +sram_stuck=SUFFIX +sram_stuck_bit=N +sram_stuck_value=V. SUFFIX is
  // compared with the end of this instance's path, both kept to letters and
  // digits in lower case, so RTL and flattened netlist names match alike.
  bit          stuck;
  int unsigned stuck_bit;
  logic        stuck_value;
  string       stuck_suffix;
  string       instance_path;
  int          stuck_value_arg;

  function automatic string plain_name(input string name);
    string result;
    byte   character;
    result = "";
    for (int index = 0; index < name.len(); index++) begin
      character = name[index];
      if (character >= "A" && character <= "Z") begin
        character = character + 8'd32;
      end
      if ((character >= "a" && character <= "z") || (character >= "0" && character <= "9")) begin
        result = {result, string'(character)};
      end
    end
    return result;
  endfunction

  // Locals here would put a block name into %m in some simulators
  initial begin
    stuck = 1'b0;
    stuck_bit = 0;
    stuck_value = 1'b0;
    instance_path = plain_name($sformatf("%m"));
    if ($value$plusargs("sram_stuck=%s", stuck_suffix)) begin
      stuck_suffix = plain_name(stuck_suffix);
      if (stuck_suffix.len() > 0 && stuck_suffix.len() <= instance_path.len()) begin
        stuck = instance_path.substr(instance_path.len() - stuck_suffix.len(), instance_path.len() - 1) == stuck_suffix;
      end
    end
    if (stuck) begin
      if (!$value$plusargs("sram_stuck_bit=%d", stuck_bit)) begin
        stuck_bit = 0;
      end
      if (!$value$plusargs("sram_stuck_value=%d", stuck_value_arg)) begin
        stuck_value_arg = 0;
      end
      stuck_value = stuck_value_arg != 0;
      if (stuck_bit >= BITS) begin
        $error("%m: sram_stuck_bit %0d is outside the word", stuck_bit);
        stuck = 1'b0;
      end else begin
        $display("%m: bit %0d stuck at %0d", stuck_bit, stuck_value);
      end
    end
  end

  // ACCESS
  // Data is valid only in the cycle after a read, so a user that reads
  // without the enable, or in a write cycle, sees X. Unknown controls spoil
  // what they might have written.
  always_comb begin
    read_word = memory[addr_in];
    if (stuck) begin
      read_word[stuck_bit] = stuck_value;
    end
  end

  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0 && !$isunknown(addr_in)) begin
      rd_out <= read_word;
    end else begin
      rd_out <= 'x;
    end
    if (ce_in === 1'b1 && we_in === 1'b1 && !$isunknown(addr_in)) begin
      memory[addr_in] <= wd_in;
    end else if (ce_in !== 1'b0 && we_in !== 1'b0 && !$isunknown(addr_in)) begin
      memory[addr_in] <= 'x;
    end else if (ce_in !== 1'b0 && we_in !== 1'b0) begin
      for (int index = 0; index < WORDS; index++) begin
        memory[index] <= 'x;
      end
    end
  end

endmodule
