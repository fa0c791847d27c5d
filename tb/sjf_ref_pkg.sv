package sjf_ref_pkg;

  localparam int SLICES = 4;
  localparam int ROWS_PER_SLICE = 1024;
  localparam int HASH_BITS = 46;

  localparam logic [1:0] KIND_PROBE = 2'd0;
  localparam logic [1:0] KIND_BUILD = 2'd1;
  localparam logic [1:0] KIND_CLEAR = 2'd2;
  localparam logic [1:0] KIND_RESERVED = 2'd3;

  // signatures searched for by the bench
  localparam int SIGNATURE_BUCKET = 0;
  localparam int SIGNATURE_SHARED_WORDS = 1;
  localparam int SIGNATURE_FILTER_WORD = 2;
  localparam int SIGNATURE_WORD_BUCKET = 3;
  localparam int SIGNATURE_LOW_POSITIONS = 4;
  localparam int SIGNATURE_HIGH_POSITIONS = 5;

  // Random streams, one per bench process, so that the draws of one process do not depend on the
  // order in which the simulator runs the others.
  class random_source;

    static logic [63:0] state [8];

    static function void seed(int unsigned value);
      for (int stream = 0; stream < 8; stream++)
        state[stream] = {32'h9E37_79B9 ^ value, 32'h7F4A_7C15 + 32'(stream) * 32'h6A09_E667} | 64'd1;
      for (int stream = 0; stream < 8; stream++)
        repeat (16)
          void'(next(stream));
    endfunction

    static function logic [31:0] next(int stream);
      logic [63:0] x;
      x = state[stream];
      x = x ^ (x << 13);
      x = x ^ (x >> 7);
      x = x ^ (x << 17);
      state[stream] = x;
      return x[63:32] ^ x[31:0];
    endfunction

    static function int below(int stream, int limit);
      if (limit <= 1)
        return 0;
      return int'(next(stream) % 32'(limit));
    endfunction

    static function int range(int stream, int low, int high);
      return low + below(stream, high - low + 1);
    endfunction

    static function bit chance(int stream, int percent);
      return below(stream, 100) < percent;
    endfunction

  endclass

  // the hash of the specification and the table that it selects
  class reference;

    static logic [31:0] masks [HASH_BITS];
    static int rows_used [SLICES];
    static bit overflow [SLICES];
    static logic [31:0] latest_row [logic [31:0]];

    static function void make_masks();
      logic [31:0] state;
      state = 32'h2545_F491;
      for (int j = 0; j < HASH_BITS; j++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        masks[j] = state;
        if (j < 2)
          masks[j] = masks[j] & 32'h0000_0FFC;
      end
    endfunction

    static function logic [45:0] hash(logic [31:0] key);
      logic [45:0] bits;
      for (int j = 0; j < HASH_BITS; j++)
        bits[j] = ^(key & masks[j]);
      return bits;
    endfunction

    static function int slice_of(logic [31:0] key);
      logic [45:0] bits;
      bits = hash(key);
      return int'(key[1:0] ^ bits[1:0]);
    endfunction

    // {slice, bucket}
    static function logic [12:0] bucket_of(logic [31:0] key);
      logic [45:0] bits;
      bits = hash(key);
      return {key[1:0] ^ bits[1:0], bits[45:35]};
    endfunction

    // {slice, filter bank and word, head bank and word}
    static function logic [18:0] shared_words_of(logic [31:0] key);
      logic [45:0] bits;
      bits = hash(key);
      return {key[1:0] ^ bits[1:0], bits[10:2], bits[45:37]};
    endfunction

    // {slice, filter bank and word}
    static function logic [10:0] filter_word_of(logic [31:0] key);
      logic [45:0] bits;
      bits = hash(key);
      return {key[1:0] ^ bits[1:0], bits[10:2]};
    endfunction

    // {slice, filter bank and word, bucket}
    static function logic [21:0] word_bucket_of(logic [31:0] key);
      logic [45:0] bits;
      bits = hash(key);
      return {key[1:0] ^ bits[1:0], bits[10:2], bits[45:35]};
    endfunction

    // {slice, filter bank and word, two of the four bit positions}
    static function logic [22:0] positions_of(logic [31:0] key, bit high);
      logic [45:0] bits;
      bits = hash(key);
      return {key[1:0] ^ bits[1:0], bits[10:2], high ? bits[34:23] : bits[22:11]};
    endfunction

    static function logic [63:0] filter_bits_of(logic [31:0] key);
      logic [45:0] bits;
      logic [63:0] word;
      bits = hash(key);
      word = '0;
      for (int i = 0; i < 4; i++)
        word = word | (64'd1 << bits[11 + 6 * i +: 6]);
      return word;
    endfunction

    static function logic [63:0] signature(logic [31:0] key, int kind);
      case (kind)
        SIGNATURE_BUCKET: return 64'(bucket_of(key));
        SIGNATURE_SHARED_WORDS: return 64'(shared_words_of(key));
        SIGNATURE_FILTER_WORD: return 64'(filter_word_of(key));
        SIGNATURE_LOW_POSITIONS: return 64'(positions_of(key, 1'b0));
        SIGNATURE_HIGH_POSITIONS: return 64'(positions_of(key, 1'b1));
        default: return 64'(word_bucket_of(key));
      endcase
    endfunction

    // The hash is linear over GF(2), so keys with equal signatures differ by a vector of the null
    // space of the signature map. Gaussian elimination of the 32 unit keys gives a basis of it.
    static function void null_space(int kind, ref logic [31:0] vectors [$]);
      logic [63:0] basis_signature [64];
      logic [31:0] basis_key [64];
      bit basis_used [64];
      logic [63:0] reduced;
      logic [31:0] combination;
      bit placed;
      vectors.delete();
      for (int b = 0; b < 64; b++)
        basis_used[b] = 1'b0;
      for (int i = 0; i < 32; i++) begin
        reduced = signature(32'd1 << i, kind);
        combination = 32'd1 << i;
        placed = 1'b0;
        for (int b = 63; b >= 0 && !placed; b--) begin
          if (reduced[b]) begin
            if (basis_used[b]) begin
              reduced = reduced ^ basis_signature[b];
              combination = combination ^ basis_key[b];
            end else begin
              basis_used[b] = 1'b1;
              basis_signature[b] = reduced;
              basis_key[b] = combination;
              placed = 1'b1;
            end
          end
        end
        if (!placed)
          vectors.push_back(combination);
      end
    endfunction

    // whether the filter passes key once the keys given are built
    static function bit passes(logic [31:0] key, ref logic [31:0] built_keys [$]);
      logic [63:0] word;
      word = '0;
      foreach (built_keys[i])
        if (filter_word_of(built_keys[i]) == filter_word_of(key))
          word = word | filter_bits_of(built_keys[i]);
      return (filter_bits_of(key) & ~word) == 64'd0;
    endfunction

    static function void clear();
      for (int s = 0; s < SLICES; s++) begin
        rows_used[s] = 0;
        overflow[s] = 1'b0;
      end
      latest_row.delete();
    endfunction

    // returns 1 when the insert is dropped
    static function bit insert(logic [31:0] key, logic [31:0] row);
      int s;
      s = slice_of(key);
      if (rows_used[s] >= ROWS_PER_SLICE) begin
        overflow[s] = 1'b1;
        return 1'b1;
      end
      rows_used[s]++;
      latest_row[key] = row;
      return 1'b0;
    endfunction

    static function bit lookup(logic [31:0] key, output logic [31:0] row);
      row = '0;
      if (!latest_row.exists(key))
        return 1'b0;
      row = latest_row[key];
      return 1'b1;
    endfunction

    static function bit built(logic [31:0] key);
      return latest_row.exists(key);
    endfunction

    static function bit overflowed();
      for (int s = 0; s < SLICES; s++)
        if (overflow[s])
          return 1'b1;
      return 1'b0;
    endfunction

    static function void init();
      make_masks();
      clear();
    endfunction

  endclass

endpackage
