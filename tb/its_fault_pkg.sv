`timescale 1ns / 1ps

package its_fault_pkg;

  typedef struct {
    int macro;
    int address;
    int position;
  } flip_t;

  // bit flips that wait for the next clock edge of their translation macro
  flip_t flips[$];

  // words of the eight translation macros, as written and flipped
  bit [63:0] stored [8][256];

  // writes are checked once the clk reset has acted, since a random start can write anything
  bit parity_checks = 0;

  function automatic void flip(int macro, int address, int position);
    flip_t item;
    item.macro = macro;
    item.address = address;
    item.position = position;
    flips.push_back(item);
  endfunction

  // a flip waits while its macro writes the same word
  function automatic bit take(int macro, int written, output int address, output int position);
    foreach (flips[i])
      if (flips[i].macro == macro && flips[i].address != written) begin
        address = flips[i].address;
        position = flips[i].position;
        flips.delete(i);
        return 1;
      end
    return 0;
  endfunction

endpackage
