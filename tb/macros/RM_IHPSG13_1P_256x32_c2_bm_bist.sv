// Behaves as the kit's functional model. With +sram_fault=NAME, the instance whose
// path contains NAME reads bit +sram_fault_bit=N of every word as 0, for the MBIST
// fault run.
module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input A_CLK,
  input A_MEN,
  input A_WEN,
  input A_REN,
  input [7:0] A_ADDR,
  input [31:0] A_DIN,
  input A_DLY,
  output [31:0] A_DOUT,
  input [31:0] A_BM,
  input A_BIST_CLK,
  input A_BIST_EN,
  input A_BIST_MEN,
  input A_BIST_WEN,
  input A_BIST_REN,
  input [7:0] A_BIST_ADDR,
  input [31:0] A_BIST_DIN,
  input [31:0] A_BIST_BM
);

  reg [31:0] memory [0:255];
  reg [31:0] read_data;
  reg [31:0] stuck_low;

  wire clock;
  wire enable;
  wire write;
  wire read;
  wire [7:0] address;
  wire [31:0] data;
  wire [31:0] mask;
  wire [31:0] written;

  // bist port in front of the functional port
  assign clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  assign enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  assign write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  assign read = A_BIST_EN ? A_BIST_REN : A_REN;
  assign address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  assign mask = A_BIST_EN ? A_BIST_BM : A_BM;
  assign written = (memory[address] & ~mask) | (data & mask);

  // a write with read enabled passes the written word through
  always @(posedge clock) begin
    if (enable && write) begin
      memory[address] <= written;
      if (read) begin
        read_data <= written;
      end
    end else if (enable && read) begin
      read_data <= memory[address];
    end
  end

  assign A_DOUT = read_data & ~stuck_low;

  // fault selection
  string target;
  string path;
  int fault_bit;

  initial begin
    stuck_low = '0;
    path = $sformatf("%m");
    if ($value$plusargs("sram_fault=%s", target)) begin
      if (!$value$plusargs("sram_fault_bit=%d", fault_bit)) begin
        fault_bit = 0;
      end
      for (int i = 0; i + target.len() <= path.len(); i++) begin
        if (path.substr(i, i + target.len() - 1) == target) begin
          stuck_low[fault_bit] = 1'b1;
        end
      end
      if (stuck_low != '0) begin
        $display("note: %m reads data bit %0d as 0", fault_bit);
      end
    end
  end

endmodule
