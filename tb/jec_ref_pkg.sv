// Reference model of the tile function and stimulus helpers for the top testbench.
package jec_ref_pkg;

  // SIZES
  localparam int TREE_DEPTH = jec_pkg::TREE_DEPTH;
  localparam int NODE_COUNT = (1 << TREE_DEPTH) - 1;
  localparam int TREE_COUNT = 24;
  localparam int WORD_COUNT = (16 * (2 * NODE_COUNT + 1) + 255) / 256;
  localparam int LANE_COUNT = 8 * WORD_COUNT;
  localparam int ENERGY_MAX = 16383;

  typedef logic [256*WORD_COUNT-1:0] tree_t;

  typedef struct packed {
    logic [8:0]   position;
    logic [8:0]   veto;
    logic [24:0]  overflow;
    logic [249:0] energy;
  } candidate_t;

  // REGIONS AND FEATURES
  function automatic int region_value(candidate_t cand, int row, int column);
    int index;
    index = 5 * row + column;
    if (cand.overflow[index]) return 1023;
    return int'(cand.energy[10*index +: 10]);
  endfunction

  function automatic int saturate(int value);
    return (value > 4095) ? 4095 : value;
  endfunction

  function automatic bit is_ring(int row, int column);
    return row == 0 || row == 4 || column == 0 || column == 4;
  endfunction

  function automatic int ring_density(candidate_t cand);
    int ring [16];
    int count;
    int held;
    count = 0;
    for (int row = 0; row < 5; row++)
      for (int column = 0; column < 5; column++)
        if (is_ring(row, column)) begin
          ring[count] = region_value(cand, row, column);
          count++;
        end

    for (int i = 1; i < 16; i++)
      for (int j = i; j > 0 && ring[j-1] > ring[j]; j--) begin
        held = ring[j];
        ring[j] = ring[j-1];
        ring[j-1] = held;
      end

    return (ring[7] + ring[8]) / 2;
  endfunction

  function automatic void compute_features(input candidate_t cand, output int feature [16],
                                           output int subtracted);
    int value [5][5];
    int density;
    int core_sum;
    int ring_sum;
    int window_sum;
    int north_south;
    int west_east;
    int largest;
    int above;
    int vetoes;

    for (int row = 0; row < 5; row++)
      for (int column = 0; column < 5; column++)
        value[row][column] = region_value(cand, row, column);
    density = ring_density(cand);

    core_sum = 0;
    largest = 0;
    above = 0;
    for (int row = 1; row < 4; row++)
      for (int column = 1; column < 4; column++) begin
        core_sum += value[row][column];
        if (value[row][column] > density) above++;
        if ((row != 2 || column != 2) && value[row][column] > largest) largest = value[row][column];
      end

    ring_sum = 0;
    window_sum = 0;
    north_south = 0;
    west_east = 0;
    for (int row = 0; row < 5; row++)
      for (int column = 0; column < 5; column++) begin
        window_sum += value[row][column];
        if (is_ring(row, column)) ring_sum += value[row][column];
        if (row == 0 || row == 4) north_south += value[row][column];
        else if (column == 0 || column == 4) west_east += value[row][column];
      end

    vetoes = $countones(cand.veto);
    subtracted = core_sum - 9 * density;
    if (subtracted < 0) subtracted = 0;

    feature[0] = saturate(subtracted);
    feature[1] = saturate(core_sum);
    feature[2] = density;
    feature[3] = value[2][2];
    feature[4] = largest;
    feature[5] = saturate(ring_sum);
    feature[6] = saturate(window_sum);
    feature[7] = saturate(value[1][1] + value[1][2] + value[2][1] + value[2][2]);
    feature[8] = saturate(value[1][2] + value[1][3] + value[2][2] + value[2][3]);
    feature[9] = saturate(value[2][1] + value[2][2] + value[3][1] + value[3][2]);
    feature[10] = saturate(value[2][2] + value[2][3] + value[3][2] + value[3][3]);
    feature[11] = saturate(north_south);
    feature[12] = saturate(west_east);
    feature[13] = above;
    feature[14] = vetoes;
    feature[15] = int'(cand.position);
  endfunction

  // TREES
  function automatic int tree_leaf(tree_t tree, int feature [16]);
    int node;
    logic [15:0] entry;
    logic signed [15:0] leaf;
    node = 0;
    for (int level = 0; level < TREE_DEPTH; level++) begin
      entry = tree[16*node +: 16];
      node = 2 * node + ((feature[entry[15:12]] > int'(entry[11:0])) ? 2 : 1);
    end

    // The leaf index is node - NODE_COUNT, and leaf j sits after the nodes
    leaf = tree[16*node +: 16];
    return int'(leaf);
  endfunction

  // Returns {tau, position, energy}; the crossing mark is added by the bench.
  function automatic logic [23:0] calibrate(candidate_t cand, tree_t trees [TREE_COUNT]);
    int feature [16];
    int subtracted;
    int leaf_sum;
    int energy;

    compute_features(cand, feature, subtracted);
    leaf_sum = 0;
    for (int tree = 0; tree < TREE_COUNT; tree++) leaf_sum += tree_leaf(trees[tree], feature);

    energy = (4 * subtracted + leaf_sum + 2) >>> 2;
    if (energy < 0) energy = 0;
    if (energy > ENERGY_MAX) energy = ENERGY_MAX;
    for (int row = 1; row < 4; row++)
      for (int column = 1; column < 4; column++)
        if (cand.overflow[5*row+column]) energy = ENERGY_MAX;

    return {cand.veto == 9'd0, cand.position, 14'(energy)};
  endfunction

  // RANDOM NUMBERS
  // Every random value comes from one of these xorshift64* streams, one for each process that
  // draws, so that a run repeats exactly in every simulator and +seed means the same everywhere.
  typedef enum int {RANDOM_TREES, RANDOM_CANDIDATES, RANDOM_TRAFFIC, RANDOM_BUS} random_stream_t;

  longint unsigned random_state [4] = '{64'h9E37_79B9_7F4A_7C15, 64'hD1B5_4A32_D192_ED03,
                                        64'h8CB9_2BA7_2F3D_8DD7, 64'hABC9_8388_FB8F_AC03};

  function automatic void seed_random(int unsigned seed);
    for (int stream = 0; stream < 4; stream++)
      random_state[stream] ^= 64'(seed) * 64'hBF58_476D_1CE4_E5B9 + 64'(stream);
  endfunction

  function automatic int unsigned random_bits(random_stream_t stream);
    longint unsigned state;
    state = random_state[stream];
    state ^= state >> 12;
    state ^= state << 25;
    state ^= state >> 27;
    random_state[stream] = state;
    return 32'((state * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  // A value between the two limits, both included, given in either order
  function automatic int unsigned random_range(random_stream_t stream, int unsigned limit, int unsigned other = 0);
    int unsigned low;
    int unsigned high;
    low = (limit < other) ? limit : other;
    high = (limit < other) ? other : limit;
    if (high - low == 32'hFFFF_FFFF) return random_bits(stream);
    return low + random_bits(stream) % (high - low + 1);
  endfunction

  // STIMULUS
  typedef enum int {STYLE_NORMAL, STYLE_HOT, STYLE_OVERFLOW, STYLE_QUIET, STYLE_MEDIAN, STYLE_MIXED} style_t;

  function automatic candidate_t random_candidate(style_t style);
    candidate_t cand;
    int ring_order [16];
    int count;
    int held;
    int pick;
    int scale;
    int core_limit;
    int ring_limit;

    if (style == STYLE_MIXED) begin
      pick = random_range(RANDOM_CANDIDATES, 99);
      style = (pick < 60) ? STYLE_NORMAL : (pick < 75) ? STYLE_HOT : (pick < 85) ? STYLE_OVERFLOW :
              (pick < 92) ? STYLE_MEDIAN : STYLE_QUIET;
    end

    cand = '0;
    cand.position = 9'(random_bits(RANDOM_CANDIDATES));
    for (int bit_index = 0; bit_index < 9; bit_index++)
      cand.veto[bit_index] = (random_range(RANDOM_CANDIDATES, 99) < 12);

    core_limit = (style == STYLE_HOT) ? 1023 : (style == STYLE_QUIET) ? 8 : 400;
    ring_limit = (style == STYLE_HOT) ? 1023 : (style == STYLE_QUIET) ? 4 : 90;
    for (int row = 0; row < 5; row++)
      for (int column = 0; column < 5; column++)
        cand.energy[10*(5*row+column) +: 10] =
          10'(random_range(RANDOM_CANDIDATES, is_ring(row, column) ? ring_limit : core_limit));

    if (style == STYLE_HOT)
      for (int index = 0; index < 25; index++)
        if (random_range(RANDOM_CANDIDATES, 3) == 0)
          cand.energy[10*index +: 10] = 10'(1023 - random_range(RANDOM_CANDIDATES, 40));

    if (style == STYLE_OVERFLOW)
      for (int index = 0; index < 25; index++)
        cand.overflow[index] = (random_range(RANDOM_CANDIDATES, 99) < 15);

    // Distinct ring values, so that s[6] to s[9] of the sorted ring all differ
    if (style == STYLE_MEDIAN) begin
      scale = random_range(RANDOM_CANDIDATES, 1, 12);
      for (int i = 0; i < 16; i++) ring_order[i] = i * scale + random_range(RANDOM_CANDIDATES, scale - 1);
      for (int i = 15; i > 0; i--) begin
        pick = random_range(RANDOM_CANDIDATES, i);
        held = ring_order[i];
        ring_order[i] = ring_order[pick];
        ring_order[pick] = held;
      end
      count = 0;
      for (int row = 0; row < 5; row++)
        for (int column = 0; column < 5; column++)
          if (is_ring(row, column)) begin
            cand.energy[10*(5*row+column) +: 10] = 10'(ring_order[count]);
            count++;
          end
          else cand.energy[10*(5*row+column) +: 10] = 10'(random_range(RANDOM_CANDIDATES, 8 * scale, 2 * scale));
    end

    return cand;
  endfunction

  // Thresholds are drawn up to about the largest value that a feature takes on random
  // candidates, so that both branches of most nodes are taken.
  localparam int FEATURE_SPAN [16] = '{1500, 2400, 120, 700, 700, 1500, 4095, 1800, 1800, 1800, 1800,
                                       900, 600, 9, 4, 511};

  function automatic tree_t random_tree();
    tree_t tree;
    int select;
    int leaf;

    // The bits past the last leaf are stored but never read, so they get noise
    for (int i = 0; i < $bits(tree_t); i += 32) tree[i +: 32] = random_bits(RANDOM_TREES);
    for (int node = 0; node < NODE_COUNT; node++) begin
      select = random_range(RANDOM_TREES, 15);
      tree[16*node +: 16] = {4'(select), 12'(random_range(RANDOM_TREES, FEATURE_SPAN[select]))};
    end

    for (int node = NODE_COUNT; node < 2 * NODE_COUNT + 1; node++) begin
      if (random_range(RANDOM_TREES, 99) < 6) leaf = int'(random_range(RANDOM_TREES, 65535)) - 32768;
      else leaf = int'(random_range(RANDOM_TREES, 3000)) - 1500;
      tree[16*node +: 16] = 16'(leaf);
    end
    return tree;
  endfunction

endpackage
