`timescale 1ns/1ps
// Seeded xorshift generator, the same in every simulator
package agg_random_pkg;

  class agg_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0)
        state = 1;
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32];
    endfunction

    function int below(int limit);
      return int'(next() % unsigned'(limit));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function void shuffle(ref int items[$]);
      for (int i = items.size() - 1; i > 0; i--) begin
        int j;
        int swap;
        j = below(i + 1);
        swap = items[i];
        items[i] = items[j];
        items[j] = swap;
      end
    endfunction
  endclass

endpackage
