// Testbench functions

package its_tb_pkg;

  import its_pkg::*;

  typedef logic [24:0][63:0] keccak_state_t;
  typedef logic [25:0] node_key_t;

  // Keccak-f[1600] round constants
  localparam logic [63:0] ROUND_CONSTANT [24] = '{
    64'h0000000000000001, 64'h0000000000008082, 64'h800000000000808A, 64'h8000000080008000,
    64'h000000000000808B, 64'h0000000080000001, 64'h8000000080008081, 64'h8000000000008009,
    64'h000000000000008A, 64'h0000000000000088, 64'h0000000080008009, 64'h000000008000000A,
    64'h000000008000808B, 64'h800000000000008B, 64'h8000000000008089, 64'h8000000000008003,
    64'h8000000000008002, 64'h8000000000000080, 64'h000000000000800A, 64'h800000008000000A,
    64'h8000000080008081, 64'h8000000000008080, 64'h0000000080000001, 64'h8000000080008008};

  // rotation of lane x + 5y
  localparam int ROTATION [25] = '{
    0, 1, 62, 28, 27,
    36, 44, 6, 55, 20,
    3, 10, 43, 25, 39,
    41, 45, 15, 21, 8,
    18, 2, 61, 56, 14};

  function automatic logic [63:0] rotate_left(logic [63:0] value, int amount);
    if (amount == 0) begin
      return value;
    end
    return (value << amount) | (value >> (64 - amount));
  endfunction

  // Keep one copy of the permutation; inlined at every call it made the bench's C++ over 100 MB.
  function automatic keccak_state_t keccak_f1600(keccak_state_t state);
    /* verilator no_inline_task */
    keccak_state_t a;
    keccak_state_t b;
    logic [4:0][63:0] c;
    logic [4:0][63:0] d;
    a = state;
    /* verilator unroll_disable */
    for (int round = 0; round < 24; round++) begin
      // theta
      for (int x = 0; x < 5; x++) begin
        c[x] = a[x] ^ a[x + 5] ^ a[x + 10] ^ a[x + 15] ^ a[x + 20];
      end
      for (int x = 0; x < 5; x++) begin
        d[x] = c[(x + 4) % 5] ^ rotate_left(c[(x + 1) % 5], 1);
      end
      for (int k = 0; k < 25; k++) begin
        a[k] = a[k] ^ d[k % 5];
      end

      // rho and pi
      for (int x = 0; x < 5; x++) begin
        for (int y = 0; y < 5; y++) begin
          b[y + 5 * ((2 * x + 3 * y) % 5)] = rotate_left(a[x + 5 * y], ROTATION[x + 5 * y]);
        end
      end

      // chi
      for (int x = 0; x < 5; x++) begin
        for (int y = 0; y < 5; y++) begin
          a[x + 5 * y] = b[x + 5 * y] ^ (~b[(x + 1) % 5 + 5 * y] & b[(x + 2) % 5 + 5 * y]);
        end
      end

      // iota
      a[0] = a[0] ^ ROUND_CONSTANT[round];
    end
    return a;
  endfunction

  // First 8 bytes of SHA3-256 over a 103-byte message, little-endian
  function automatic logic [63:0] sha3_tag(logic [823:0] message);
    /* verilator no_inline_task */
    logic [1087:0] block;
    keccak_state_t state;
    block = '0;
    block[823:0] = message;
    block[831:824] = 8'h06;
    block[1087:1080] = 8'h80;
    state = '0;
    for (int k = 0; k < 17; k++) begin
      state[k] = block[64 * k +: 64];
    end
    state = keccak_f1600(state);
    return state[0];
  endfunction

  function automatic logic [823:0] tag_message(logic [255:0] key, logic [39:0] address,
                                               logic [55:0] parent_counter, logic [447:0] counters);
    /* verilator no_inline_task */
    return {counters, parent_counter, 24'd0, address, key};
  endfunction

  function automatic logic [511:0] node_image(logic [255:0] key, logic [39:0] address,
                                              logic [55:0] parent_counter, logic [447:0] counters);
    /* verilator no_inline_task */
    return {sha3_tag(tag_message(key, address, parent_counter, counters)), counters};
  endfunction

  function automatic bit image_consistent(logic [255:0] key, logic [39:0] address,
                                          logic [55:0] parent_counter, logic [511:0] image);
    /* verilator no_inline_task */
    return sha3_tag(tag_message(key, address, parent_counter, image[447:0])) == image[511:448];
  endfunction

  // tree geometry
  function automatic longint unsigned tree_level_start(int level);
    /* verilator no_inline_task */
    longint unsigned offset;
    longint unsigned width;
    offset = 0;
    width = 8;
    for (int l = 1; l < level; l++) begin
      offset += width;
      width *= 8;
    end
    return offset;
  endfunction

  function automatic longint unsigned level_width(int level);
    return longint'(1) << (3 * level);
  endfunction

  function automatic logic [39:0] tree_address(logic [39:0] base, int level, longint unsigned index);
    /* verilator no_inline_task */
    return base + 40'(64 * (tree_level_start(level) + index));
  endfunction

  function automatic longint unsigned tree_nodes(int depth);
    return tree_level_start(depth + 1);
  endfunction

  function automatic node_key_t node_key(int region, int level, longint unsigned index);
    return {2'(region), 3'(level), 21'(index)};
  endfunction

  function automatic int key_region(node_key_t id);
    return int'(id[25:24]);
  endfunction

  function automatic int key_level(node_key_t id);
    return int'(id[23:21]);
  endfunction

  function automatic longint unsigned key_index(node_key_t id);
    return longint'(id[20:0]);
  endfunction

  function automatic node_key_t parent_key(node_key_t id);
    return node_key(key_region(id), key_level(id) - 1, key_index(id) >> 3);
  endfunction

  function automatic string node_name(node_key_t id);
    /* verilator no_inline_task */
    return $sformatf("r%0d/l%0d/i%0d", key_region(id), key_level(id), key_index(id));
  endfunction

  // splitmix64 output function, for seeded values
  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] x;
    x = value + 64'h9E3779B97F4A7C15;
    x = (x ^ (x >> 30)) * 64'hBF58476D1CE4E5B9;
    x = (x ^ (x >> 27)) * 64'h94D049BB133111EB;
    return x ^ (x >> 31);
  endfunction

  // the trees before any write: seeded counters, and tags under the seeded parent counters
  function automatic logic [447:0] tree_counters(logic [63:0] seed, node_key_t id);
    /* verilator no_inline_task */
    logic [447:0] value;
    logic [63:0] word;
    for (int j = 0; j < 8; j++) begin
      word = mix64(seed ^ {35'd0, id, 3'(j)});
      value[56 * j +: 56] = word[55:0];
    end
    return value;
  endfunction

  // Counter 0 of each root starts at its largest value, so that the first root notice to it wraps.
  // The others hold their region and number above 50 ones, so that they differ and the first root
  // notice to each carries through bit 50.
  function automatic logic [447:0] tree_root(logic [63:0] seed, int region);
    /* verilator no_inline_task */
    logic [447:0] value;
    value[55:0] = '1;
    /* verilator unroll_disable */
    for (int j = 1; j < 8; j++) begin
      value[56 * j +: 56] = {2'(region), 3'(j), 1'b0, {50{1'b1}}};
    end
    return value;
  endfunction

  function automatic logic [511:0] tree_image(logic [63:0] seed, logic [255:0] key, logic [39:0] base, node_key_t id);
    /* verilator no_inline_task */
    logic [447:0] parent;
    int child;
    if (key_level(id) == 1) begin
      parent = tree_root(seed, key_region(id));
      child = int'(key_index(id));
    end else begin
      parent = tree_counters(seed, parent_key(id));
      child = int'(key_index(id) % 8);
    end
    return node_image(key, tree_address(base, key_level(id), key_index(id)), parent[56 * child +: 56],
                      tree_counters(seed, id));
  endfunction

  // record fields
  function automatic logic [3:0] record_code(logic [63:0] record);
    return record[63:60];
  endfunction

  function automatic node_key_t record_node(logic [63:0] record);
    return {record[59:58], record[57:55], record[54:34]};
  endfunction

  function automatic string code_name(logic [3:0] code);
    /* verilator no_inline_task */
    case (code)
      CODE_PASS: return "PASS";
      CODE_FAIL: return "FAIL";
      CODE_STALE: return "STALE";
      CODE_BUS_ERROR: return "BUS_ERROR";
      CODE_ROOT_FIX: return "ROOT_FIX";
      CODE_NOTICE_DROP: return "NOTICE_DROP";
      default: return $sformatf("code%0d", code);
    endcase
  endfunction

  // notice words
  function automatic logic [47:0] node_notice(node_key_t id);
    return {NOTICE_NODE, id[25:24], id[23:21], id[20:0], 20'd0};
  endfunction

  function automatic logic [47:0] root_notice(int region, int counter);
    return {NOTICE_ROOT, 2'(region), 3'd0, 21'(counter), 20'd0};
  endfunction

  // An opening notice names the deepest node of an update before its first write.
  localparam logic [1:0] NOTICE_OPENING = 2'd2;

  function automatic logic [47:0] opening_notice(node_key_t id);
    return {NOTICE_OPENING, id[25:24], id[23:21], id[20:0], 20'd0};
  endfunction

  function automatic node_key_t level1_ancestor(node_key_t id);
    return node_key(key_region(id), 1, key_index(id) >> (3 * (key_level(id) - 1)));
  endfunction

endpackage
