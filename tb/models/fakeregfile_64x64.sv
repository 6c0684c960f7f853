// Simulation model of the 64x64 two-port register file macro.
module fakeregfile_64x64 (
  input  logic        wclk,
  input  logic        rclk,
  input  logic        wen_in,
  input  logic        ren_in,
  input  logic [5:0]  waddr_in,
  input  logic [5:0]  raddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  localparam int WORDS = 64;
  localparam int BITS = 64;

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

  // WRITE
  // Unknown enable or address spoils what it might have written.
  always @(posedge wclk) begin
    if (wen_in === 1'b1 && !$isunknown(waddr_in)) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end else if (wen_in !== 1'b0 && !$isunknown(waddr_in)) begin
      memory[waddr_in] <= 'x;
    end else if (wen_in !== 1'b0) begin
      for (int index = 0; index < WORDS; index++) begin
        memory[index] <= 'x;
      end
    end
  end

  // READ
  // Data is valid only in the cycle after a read, so a user that reads
  // without the enable sees X. Both clocks are one net in this design, and a
  // word written at the same edge reads X in its written bits.
  always_comb begin
    read_word = memory[raddr_in];
    if (wen_in !== 1'b0 && waddr_in === raddr_in) begin
      read_word = (read_word & ~wmask_in) | ({BITS{1'bx}} & wmask_in);
    end
    if (stuck) begin
      read_word[stuck_bit] = stuck_value;
    end
  end

  always @(posedge rclk) begin
    if (ren_in === 1'b1 && !$isunknown(raddr_in)) begin
      rdata_out <= read_word;
    end else begin
      rdata_out <= 'x;
    end
  end

endmodule
