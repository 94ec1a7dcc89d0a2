// Random sources and rule generation for the rve_top testbench
package rve_tb_pkg;

  import rve_pkg::*;
  import rve_model_pkg::*;

  function automatic bit is_letter(logic [7:0] b);
    /* verilator no_inline_task */
    return (b >= 8'h41 && b <= 8'h5A) || (b >= 8'h61 && b <= 8'h7A);
  endfunction

  // One random stream (xorshift32); each driver owns one, so that a change
  // in one leaves the others' choices as they were
  // An unused content slot
  function automatic content_t empty_content();
    content_t content;
    content.length = 0;
    content.distance = 0;
    content.within_limit = 0;
    for (int j = 0; j < 16; j++) begin
      content.bytes[j] = 8'h00;
      content.fold[j] = 0;
      content.wild[j] = 0;
    end
    return content;
  endfunction

  class rve_random;

    int unsigned state;

    function new(int unsigned seed, int stream);
      state = (seed * 32'h9E3779B9) ^ (32'h85EBCA6B * (stream + 1)) ^ 32'h2545F491;
      if (state == 0) begin
        state = 32'h1234567;
      end
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int below(int n);
      if (n <= 1) begin
        return 0;
      end
      return int'(next() % n);
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    // Letters of both cases, digits, 00 and FF, and any byte now and then
    function logic [7:0] pattern_byte();
      case (below(8))
        0, 1, 2: return 8'h61 + 8'(below(4));
        3, 4: return 8'h41 + 8'(below(4));
        5: return 8'h30 + 8'(below(3));
        6: return below(2) ? 8'h00 : 8'hFF;
        default: return 8'(next());
      endcase
    endfunction

    // Gap limits at their edges now and then, a few that cannot be met,
    // else small
    function void random_limits(bit first, output int distance, output int within_limit);
      int kind;
      kind = below(12);
      if (kind == 10) begin
        within_limit = between(0, 40);
        distance = within_limit + between(1, 8);
        return;
      end
      if (kind == 11) begin
        distance = between(16, 300);
        within_limit = distance + between(0, 24);
        return;
      end
      if (first) begin
        if (kind < 6) begin
          distance = 0;
          within_limit = 2047;
        end else if (kind < 9) begin
          distance = between(0, 24);
          within_limit = distance + between(0, 40);
        end else begin
          distance = 2047;
          within_limit = 2047;
        end
        return;
      end
      case (kind)
        0: begin
          distance = 0;
          within_limit = 0;
        end
        1: begin
          distance = 0;
          within_limit = 2047;
        end
        2: begin
          distance = between(0, 3);
          within_limit = distance + between(0, 3);
        end
        3: begin
          distance = 2047;
          within_limit = 2047;
        end
        default: begin
          distance = between(0, 12);
          within_limit = distance + between(0, 16);
        end
      endcase
    endfunction

    // A well-formed rule: 1 to 4 contents of 1 to 16 positions, 32 at most
    function void random_contents(output content_t contents [CONTENTS], output int count);
      int left;
      count = between(1, CONTENTS);
      left = POSITIONS;
      for (int k = 0; k < CONTENTS; k++) begin
        contents[k] = empty_content();
      end
      for (int k = 0; k < count; k++) begin
        int most;
        int length;
        most = left - (count - 1 - k);
        if (most > 16) begin
          most = 16;
        end
        case (below(4))
          0: length = 1;
          1: length = most;
          default: length = between(1, (most < 6) ? most : 6);
        endcase
        contents[k].length = length;
        left -= length;
        for (int j = 0; j < length; j++) begin
          contents[k].bytes[j] = pattern_byte();
          contents[k].fold[j] = is_letter(contents[k].bytes[j]) && chance(50);
          contents[k].wild[j] = (length > 1) && chance(8);
        end
        random_limits(k == 0, contents[k].distance, contents[k].within_limit);
      end
    endfunction

    // Mostly a and b, some c, now and then a dot
    function logic [7:0] dense_byte();
      case (below(20))
        0: return 8'h2E;
        1, 2, 3: return 8'h63;
        default: return 8'h61 + 8'(below(2));
      endcase
    endfunction

    // Rules over the dense alphabet. Early contents end often and most gaps
    // are too long for the two groups that open starts directly, so the
    // pending intervals merge, fill and overflow. Wildcards between a
    // content's first and last byte spread the ends over every position.
    function void dense_contents(output content_t contents [CONTENTS], output int count);
      int left;
      bit long_rule;
      count = between(2, CONTENTS);
      long_rule = chance(35);
      left = POSITIONS;
      for (int k = 0; k < CONTENTS; k++) begin
        contents[k] = empty_content();
      end
      for (int k = 0; k < count; k++) begin
        int most;
        int length;
        bit last;
        last = (k == count - 1);
        most = left - (count - 1 - k);
        if (most > 16) begin
          most = 16;
        end
        if (long_rule && !last) begin
          length = between((most < 4) ? most : 4, most);
        end else if (chance(25) && most >= 3) begin
          length = between(3, (most < 10) ? most : 10);
        end else begin
          length = between(1, last ? 3 : 2);
          length = (length > most) ? most : length;
        end
        contents[k].length = length;
        left -= length;
        for (int j = 0; j < length; j++) begin
          if (last && below(3) == 0) begin
            contents[k].bytes[j] = 8'h63;
          end else begin
            contents[k].bytes[j] = 8'h61 + 8'(below(2));
          end
          contents[k].wild[j] = (j > 0) && (j < length - 1) && chance(80);
        end
        if (k == 0) begin
          if (chance(80)) begin
            contents[k].distance = 0;
            contents[k].within_limit = 2047;
          end else begin
            contents[k].distance = between(0, 6);
            contents[k].within_limit = contents[k].distance + between(0, 40);
          end
          continue;
        end
        case (below(10))
          0, 1, 2, 3: begin
            contents[k].distance = between(2, 20);
            contents[k].within_limit = contents[k].distance + between(0, 3);
          end
          4, 5: begin
            contents[k].distance = between(2, 12);
            contents[k].within_limit = contents[k].distance + between(4, 16);
          end
          6: begin
            contents[k].distance = between(0, 1);
            contents[k].within_limit = contents[k].distance + between(0, 3);
          end
          7: begin
            contents[k].distance = between(3, 6);
            contents[k].within_limit = contents[k].distance;
          end
          8: begin
            contents[k].distance = 0;
            contents[k].within_limit = 2047;
          end
          default: begin
            contents[k].distance = between(21, 40);
            contents[k].within_limit = contents[k].distance + between(0, 8);
          end
        endcase
      end
    endfunction

    // Mostly dots, with the single letters that sparse rules are made of;
    // a comes at the given rate in percent, b at half and c at a quarter
    function logic [7:0] sparse_byte(int rate);
      int draw;
      draw = below(400);
      if (draw < 4 * rate) begin
        return 8'h61;
      end else if (draw < 6 * rate) begin
        return 8'h62;
      end else if (draw < 7 * rate) begin
        return 8'h63;
      end
      return 8'h2E;
    endfunction

    // Rules of one-letter contents with gaps of a few groups, so that ends
    // of one content fall into every lane while the two entries of the next
    // are still pending. Few of them overflow, so the verdict shows where
    // the intervals open.
    function void sparse_contents(output content_t contents [CONTENTS], output int count);
      count = between(2, CONTENTS);
      for (int k = 0; k < CONTENTS; k++) begin
        contents[k] = empty_content();
        contents[k].length = (k < count) ? 1 : 0;
      end
      for (int k = 0; k < count; k++) begin
        if (k > 0 && chance(20)) begin
          contents[k].length = 2;
        end
        for (int j = 0; j < contents[k].length; j++) begin
          contents[k].bytes[j] = (k == 0) ? 8'h61 : 8'h61 + 8'(below(3));
        end
        if (k == 0) begin
          contents[k].distance = 0;
          contents[k].within_limit = chance(80) ? 2047 : between(8, 60);
          continue;
        end
        case (below(8))
          0: begin
            contents[k].distance = between(0, 2);
            contents[k].within_limit = contents[k].distance + between(0, 3);
          end
          1, 2: begin
            contents[k].distance = between(3, 14);
            contents[k].within_limit = contents[k].distance + between(0, 1);
          end
          3, 4: begin
            contents[k].distance = between(8, 30);
            contents[k].within_limit = contents[k].distance + between(6, 20);
          end
          default: begin
            contents[k].distance = between(3, 24);
            contents[k].within_limit = contents[k].distance + between(2, 10);
          end
        endcase
      end
    endfunction

  endclass

  // One content of fixed text, for directed cases
  function automatic content_t text_content(string text, int distance, int within_limit, bit fold);
    /* verilator no_inline_task */
    content_t content;
    content.length = text.len();
    content.distance = distance;
    content.within_limit = within_limit;
    for (int j = 0; j < 16; j++) begin
      content.bytes[j] = (j < text.len()) ? text[j] : 8'h00;
      content.fold[j] = (j < text.len()) && fold && is_letter(text[j]);
      content.wild[j] = 0;
    end
    return content;
  endfunction

endpackage
