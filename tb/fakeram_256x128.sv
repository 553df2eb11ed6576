// Behavioural model of the 256 x 128 SRAM macro, with writes that replace the word.

// WRITE RECORD
// The top-level testbench turns the record on and takes every write from it. Other benches
// that use this model leave it off, so nothing is kept.
package emt_sram_record;

  typedef struct {
    int number;                 // way * 8 + SRAM of the way, or -1
    logic [7:0] address;
    logic [127:0] word;
    bit whole;                  // every word of the SRAM was lost
    realtime time_ns;
  } write_t;

  bit enabled = 1'b0;
  string names [$];
  int numbers [$];
  write_t writes [$];

  // Number of an SRAM from its instance name: the digit after "way", then "sram_p" or
  // "sram_m" and the slot. A netlist may add prefixes or escape the names around these.
  function automatic int enrol(string path);
    int way;
    int number;
    way = -1;
    number = -1;
    for (int i = 0; i + 3 < path.len(); i++) begin
      if (path.substr(i, i + 2) == "way" && path.getc(i + 3) >= "0" && path.getc(i + 3) <= "3") begin
        way = path.getc(i + 3) - "0";
      end
    end
    for (int i = 0; i + 6 < path.len(); i++) begin
      if (path.substr(i, i + 4) == "sram_" && path.getc(i + 6) >= "0" && path.getc(i + 6) <= "3") begin
        if (path.getc(i + 5) == "p") begin
          number = 2 * (path.getc(i + 6) - "0");
        end
        if (path.getc(i + 5) == "m") begin
          number = 2 * (path.getc(i + 6) - "0") + 1;
        end
      end
    end
    if (way >= 0 && number >= 0) begin
      number = 8 * way + number;
    end else begin
      number = -1;
    end
    names.push_back(path);
    numbers.push_back(number);
    return number;
  endfunction

  function automatic void note(int number, logic [7:0] address, logic [127:0] word, bit whole);
    write_t write;
    if (!enabled) begin
      return;
    end
    write.number = number;
    write.address = address;
    write.word = word;
    write.whole = whole;
    write.time_ns = $realtime;
    writes.push_back(write);
  endfunction

endpackage

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] memory [256];
  int number;

  initial begin
    number = emt_sram_record::enrol($sformatf("%m"));
  end

  // An unknown address or write enable while selected corrupts the whole array, as the kit's model does.
  always @(posedge clk) begin
    if (ce_in) begin
      if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
        for (int i = 0; i < 256; i++) begin
          memory[i] <= 'x;
        end
        rd_out <= 'x;
        emt_sram_record::note(number, '0, 'x, 1'b1);
      end else begin
        if (we_in) begin
          memory[addr_in] <= wd_in;
          emt_sram_record::note(number, addr_in, wd_in, 1'b0);
        end
        rd_out <= memory[addr_in];
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
